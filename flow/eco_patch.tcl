# corners
if {![info exists ::env(CORNERS)] || "slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  error "eco patch: the slow and fast corners must both be loaded (CORNERS=\"slow fast\")"
}

proc figures {} {
  dict create \
    setup [worst_slack -max] setup_ends [sta::endpoint_violation_count max] \
    hold [worst_slack -min] hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc figure_line {figures} {
  format "setup %.3f ns (%d ends), hold %.3f ns (%d ends), slew %d, capacitance %d, fanout %d" {*}[dict values $figures]
}

# the constraints after the tree are read once the parasitics are in, since the port budgets' register is
# chosen then
proc constrain {mode} {
  set ::clock_tree_built 1
  read_sdc $::env([dict get {func SDC_FILE shift SHIFT_SDC_FILE} $mode])
  set_propagated_clock [all_clocks]
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

# only new and resized cells may move; every other placed cell is locked for the legalizer and released
# after it
proc legalize {places} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# routed start
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  error "eco patch: $::env(LOAD_DB) is not routed, $unrouted signal nets have no detailed wiring"
}

# timing of the start
if {[catch extract_corners message]} {
  error "eco patch: the router's extraction of $::env(LOAD_DB) failed ($message)"
}
constrain func
set start_func [figures]
puts "eco patch: start, func, extracted: [figure_line $start_func]"

remove_fillers
set cells_before [cell_places]
set pins_before [net_pins]

foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}
foreach hook [expr {[info exists ::env(ROUTE_HOOKS)] ? $::env(ROUTE_HOOKS) : {}}] {
  source $hook
}
global_route -start_incremental

# setup slack of every driver at the start, for the load isolation below
set start_slacks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins -quiet "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1} continue
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $::env(ECO_ISOLATE_SLACK)} { dict set start_slacks [$net getName] $slack }
}
puts "eco patch: [dict size $start_slacks] nets have under $::env(ECO_ISOLATE_SLACK) ns of setup slack at the start"

# clock leaves at the start: the slew at each leaf buffer's output (slow corner), and the leaves that clock
# a register whose output is under ECO_LEAF_SLACK of setup slack, since a sink more on such a leaf
# launches that register's paths later; in run r15 the worst path started at u_evict.try_line[4], on a
# leaf that had taken two new registers, and missed by 0.160 ns at ss. At 1 ns, 101 leaves counted, and
# every new register found only such leaves within reach
source $flow/../scripts/clock_network.tcl
set leaf_slews {}
set critical_leaves {}
foreach net [lindex [clock_network $block {clk clk_cfg}] 1] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [get_pins -quiet "[string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]"]
  if {[llength $pin] != 1} { error "eco patch: timing finds no driver pin of the clock leaf [$net getName]" }
  dict set leaf_slews [$net getName] [get_property $pin slew_max]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set name [[$output getNet] getName]
    if {[dict exists $start_slacks $name] && [dict get $start_slacks $name] < $::env(ECO_LEAF_SLACK)} {
      dict set critical_leaves [$net getName] 1
    }
  }
}
puts "eco patch: [dict size $leaf_slews] clock leaves, [dict size $critical_leaves] of them clock registers under $::env(ECO_LEAF_SLACK) ns"

# patch
source $::env(ECO_PATCH)

proc find_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco patch: no port $name" }
      set net [$bterm getNet]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} { error "eco patch: the patch reads $name, which the layout lacks" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco patch: $name/$pin drives no net in the layout" }
    }
  }
  return $net
}

set new_cells {}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master_name connections clock
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco patch: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "eco patch: $name exists already" }
  lappend new_cells $inst
  if {[llength $cell] > 3} { lappend new_registers [list $inst $clock] }
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [find_net $reference]
  }
}
set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire target reference
  set net [find_net $reference]
  lassign $target kind name pin
  if {$kind eq "port"} {
    error "eco patch: an output port would change, which the frozen pins forbid"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  incr rewired
}
foreach name $eco_removed_registers {
  odb::dbInst_destroy [$block findInst $name]
}
puts "eco patch: [llength $new_cells] cells added ([llength $new_registers] registers), $rewired pins rewired"

# dead logic
# gates whose outputs no longer reach a load are removed, down the old cones; an antenna diode is no load,
# and goes with its net
proc is_kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 1 }
  foreach pin {Q GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} { return 1 }
  }
  return [$inst isDoNotTouch]
}

proc loads {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sky130_fd_sc_hd__diode_* [[[$iterm getInst] getMaster] getName]]} continue
    incr count
  }
  return $count
}

set removed {}
set candidates [lmap inst [$block getInsts] {$inst getName}]
while {[llength $candidates] > 0} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [is_kept $inst]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} continue
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [loads $net] > 0} { set dead 0; break }
    }
    if {!$dead} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} { lappend inputs $net }
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell ne $inst && [string match sky130_fd_sc_hd__diode_* [[$cell getMaster] getName]]} {
          lappend removed [$cell getName]
          odb::dbInst_destroy $cell
        }
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend next [[$iterm getInst] getName] }
      }
    }
  }
  set candidates [lsort -unique $next]
}
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco patch: [llength $removed] cells removed, $emptied nets left empty and removed"

# first places
# each new cell starts at the mean of the placed pins that it shares nets with, the new cells' own
# estimates included after the first round
set core [$block getCoreArea]
set places {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getITermCount] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $places $cell]} {
          lassign [dict get $places $cell] cx cy
        } elseif {[$cell getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
          lassign [$cell getLocation] cx cy
        } else {
          continue
        }
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} { error "eco patch: [$inst getName] shares no net with a placed cell" }
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 10000))}] [expr {max([$core yMin], min($y, [$core yMax] - 10000))}]
  $inst setPlacementStatus PLACED
}

# clock and scan of new registers
# each new register takes the clock leaf of a register on the same clock near its first place, chosen as
# below, and joins that register's scan chain just ahead of it; a leaf that takes many more sinks than its
# neighbours arrives late and spends the skew of the mode.
# The new register is then held beside that register while its logic is spread, so that its logic follows
# it. In run r15 the new registers were moved there only after the spreading; the patched layout stood at
# -5.9 ns of setup (-3.0 ns in run r14), and the repair resized 7,316 cells and took out 432 of the
# release's buffers
set leaf_adds {}
set scan_joins {}
proc leaf_has_room {leaf} {
  set adds [expr {[dict exists $::leaf_adds [$leaf getName]] ? [dict get $::leaf_adds [$leaf getName]] : 0}]
  # the leaf's sinks, new ones included, are its pins less the driver's
  expr {$adds < $::env(ECO_LEAF_ADDS) && [$leaf getITermCount] - 1 < $::env(ECO_LEAF_SINKS)}
}
set new_leaf_sinks [expr {[info exists ::env(ECO_NEW_LEAF_SINKS)] ? $::env(ECO_NEW_LEAF_SINKS) : 0}]
set leaf_groups {}
foreach entry $new_registers {
  lassign $entry inst clock
  if {![dict exists $eco_clock_peers $clock]} { error "eco patch: no register of the layout is clocked by $clock" }
  lassign [$inst getLocation] x y
  set ranked {}
  foreach name [dict get $eco_clock_peers $clock] {
    set peer [$block findInst $name]
    if {$peer eq "NULL" || [$peer findITerm SCD] eq "NULL"} continue
    lassign [$peer getLocation] px py
    lappend ranked [list [expr {abs($px - $x) + abs($py - $y)}] $peer]
  }
  # with ECO_NEW_LEAF_SINKS, the new registers stay at their logic and get clock leaves of their own (below);
  # each joins the scan chain of the nearest register
  if {$new_leaf_sinks > 0} {
    set best [lindex [lsort -real -index 0 $ranked] 0 1]
    if {$best eq ""} { error "eco patch: no scan register on clock $clock for [$inst getName]" }
    dict lappend leaf_groups $clock $inst
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    set chain_in [$best findITerm SCD]
    set previous [$chain_in getNet]
    [$inst findITerm SCD] connect $previous
    $chain_in disconnect
    $chain_in connect [[$inst findITerm Q] getNet]
    lappend scan_joins [list [$inst getName] [$best getName]]
    continue
  }
  # among the registers within ECO_LEAF_REACH um of the nearest, the one whose leaf had the least slew at the
  # start, has room (fewer than ECO_LEAF_ADDS new registers and fewer than ECO_LEAF_SINKS sinks in all) and
  # clocks no register near missing setup; the release's leaves hold up to 20 sinks, and some near the
  # ECO's logic hold one or two
  set best ""
  set best_slew 1e9
  set reach [expr {$::env(ECO_LEAF_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set ranked [lsort -real -index 0 $ranked]
  set nearest [lindex $ranked 0 0]
  foreach pair $ranked {
    lassign $pair distance peer
    if {$distance > $nearest + $reach} break
    set leaf [[$peer findITerm CLK] getNet]
    set name [$leaf getName]
    if {![leaf_has_room $leaf]} continue
    if {[dict exists $critical_leaves $name] || ![dict exists $leaf_slews $name]} continue
    if {[dict get $leaf_slews $name] < $best_slew} {
      set best $peer
      set best_slew [dict get $leaf_slews $name]
    }
  }
  # beyond that reach, the nearest leaf with room that clocks no register near missing setup, and only
  # then the nearest leaf with room
  foreach critical_too {0 1} {
    if {$best ne ""} break
    foreach pair $ranked {
      set peer [lindex $pair 1]
      set name [[[$peer findITerm CLK] getNet] getName]
      if {![leaf_has_room [[$peer findITerm CLK] getNet]]} continue
      if {!$critical_too && [dict exists $critical_leaves $name]} continue
      set best $peer
      puts "eco patch: [$inst getName] takes $name, [format %.1f [expr {([lindex $pair 0] - $nearest) / 1000.0}]] um beyond the nearest register[expr {$critical_too ? {, a leaf of critical registers} : {}}]"
      break
    }
  }
  if {$best eq ""} { error "eco patch: no scan register on clock $clock for [$inst getName]" }
  set leaf [[$best findITerm CLK] getNet]
  # the new register goes beside the register whose leaf it takes, so that the leaf's wire grows by a few
  # microns; placed at its logic, three new registers stretched one leaf from 430 to 760 um and its clock
  # pin slew from 133 to 220 ps at the typical corner
  $inst setLocation {*}[$best getLocation]
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_adds [$leaf getName]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set chain_in [$best findITerm SCD]
  set previous [$chain_in getNet]
  [$inst findITerm SCD] connect $previous
  $chain_in disconnect
  $chain_in connect [[$inst findITerm Q] getNet]
  lappend scan_joins [list [$inst getName] [$best getName]]
}
dict for {leaf count} $leaf_adds {
  puts "eco patch: clock leaf $leaf takes $count new registers"
}

# new clock leaves
# the leaves beside the patch's logic hold 18 to 20 sinks or clock registers near missing setup, and on
# them the new registers lay 100 to 290 um from their logic. So the new registers of each clock are split
# into groups of at most ECO_NEW_LEAF_SINKS by their places (k-means), and each group gets a leaf buffer
# of the release's leaf cell at its centre, driven from the net that drives the release's leaf buffer
# nearest to it, so that it sits at the same depth of the tree as its neighbours
set new_leaves {}
set clock_peer_sets {}
dict for {clock group} $leaf_groups {
  set count [expr {int(ceil([llength $group] / double($new_leaf_sinks)))}]
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $group]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [[lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] getLocation]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach inst $group {
      lassign [$inst getLocation] x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance && [llength [lindex $members $k]] < $new_leaf_sinks} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $inst]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set xs [lmap inst [lindex $members $k] {lindex [$inst getLocation] 0}]
      set ys [lmap inst [lindex $members $k] {lindex [$inst getLocation] 1}]
      if {[llength $xs] == 0} continue
      lset centres $k [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    if {[llength [lindex $members $k]] == 0} continue
    lassign [lindex $centres $k] cx cy
    # the release's leaf buffer nearest to the centre, on this clock
    set sibling ""
    set best_distance 1e18
    if {![dict exists $clock_peer_sets $clock]} {
      dict set clock_peer_sets $clock [dict create {*}[concat {*}[lmap name [dict get $eco_clock_peers $clock] {list $name 1}]]]
    }
    set peer_set [dict get $clock_peer_sets $clock]
    foreach leaf [dict keys $leaf_slews] {
      set net [$block findNet $leaf]
      set driver [[$net getFirstOutput] getInst]
      set sink ""
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set sink [$iterm getInst]; break } }
      # the patch names registers without the escapes that the database shows
      if {$sink eq "" || ![dict exists $peer_set [string map {\\ {}} [$sink getName]]]} continue
      lassign [$driver getLocation] lx ly
      set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$distance < $best_distance} {
        set sibling $driver
        set best_distance $distance
      }
    }
    if {$sibling eq ""} { error "eco patch: no clock leaf of $clock to stand beside" }
    set index [expr {[llength $new_leaves] + 1}]
    set buffer [odb::dbInst_create $block [$sibling getMaster] ${eco_prefix}clk_leaf_$index]
    set output [odb::dbNet_create $block ${eco_prefix}clk_net_leaf_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    [$buffer findITerm X] connect $output
    foreach inst [lindex $members $k] {
      [$inst findITerm CLK] connect $output
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend new_leaves $buffer
    puts "eco patch: new clock leaf [$output getName] of [llength [lindex $members $k]] registers at\
[format {%.1f %.1f} [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]] um, driven beside [$sibling getName]\
([format %.1f [expr {$best_distance / 1000.0}]] um away) from [[[$sibling findITerm A] getNet] getName]"
  }
}


# spreading
# at the means the new cells crowd the channel beside the write buffer's control, where global routing then
# asked for more than three times its tracks; a global placement of the new cells alone, with every other
# cell fixed, spreads them by density and congestion
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set new_register_names {}
foreach entry $new_registers { dict set new_register_names [[lindex $entry 0] getName] 1 }
set held_places {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] && ![dict exists $new_register_names [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED LOCKED}} {
    lappend held_places $inst $status
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -routability_driven -density $::env(ECO_PLACE_DENSITY) -pad_left $::env(ECO_PLACE_PAD) -pad_right $::env(ECO_PLACE_PAD)
foreach {inst status} $held_places {
  $inst setPlacementStatus $status
}

# nearest branch
# a net that the layout has buffered (a reset, a wide select) is met by each new input at the branch of its
# buffer tree nearest to the new cell, not at the root
proc buffer_family {net} {
  set family [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} continue
      set output [[$cell findITerm X] getNet]
      if {$output eq "NULL" || $output in $family} continue
      lappend family $output
      lappend queue $output
    }
  }
  return $family
}

set moved_inputs 0
set families {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match $eco_prefix* [$net getName]]} continue
    set key [$net getName]
    if {![dict exists $families $key]} { dict set families $key [buffer_family $net] }
    set family [dict get $families $key]
    if {[llength $family] < 2} continue
    set best $net
    set best_distance 1e18
    foreach member $family {
      foreach other [$member getITerms] {
        set cell [$other getInst]
        if {[dict exists $new_names [$cell getName]]} continue
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $member
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco patch: $moved_inputs new inputs taken from a nearer branch of a buffered net"

# load isolation
# an old net whose setup slack at its driver was under ECO_ISOLATE_SLACK at the start gives all its new
# loads, on every branch of its buffer tree, to one buffer beside that driver, so that the release's paths
# through it see one small input more and no new wire; in the first ECO layouts the copied close-attempt
# compares loaded u_evict.try_line, the start of the release's worst path, and took 0.55 ns from it
set isolated 0
dict for {key family} $families {
  if {![dict exists $start_slacks $key]} continue
  set slack [dict get $start_slacks $key]
  set root [$block findNet $key]
  if {$root eq "NULL"} continue
  set driver [$root getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach member $family {
    foreach iterm [$member getITerms] {
      if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
  }
  if {[llength $loads] == 0} continue
  incr isolated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_ISOLATE_CELL)] ${eco_prefix}isolate$isolated]
  set output [odb::dbNet_create $block ${eco_prefix}isolated$isolated]
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set new_names [$buffer getName] 1
  puts "eco patch: [llength $loads] new loads of $key (setup slack [format %.3f $slack] ns) behind [$buffer getName]"
}
puts "eco patch: $isolated nets give their new loads to a buffer"

legalize $cells_before

# nets whose pins changed lose their wires and are routed globally, so that every net is timed on its global
# route, as at the route stage
proc changed_nets {cells_before pins_before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed $name 1 }
  }
  dict for {name place} [cell_places] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
  }
  foreach name [dict keys $changed] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict keys $changed]
}
set patched_nets [changed_nets $cells_before $pins_before]
global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
estimate_parasitics -global_routing
constrain func
set patched_func [figures]
puts "eco patch: patched, [llength $patched_nets] nets routed globally, func: [figure_line $patched_func]"
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/setup_patched.rpt

# repair
# the clock nets and their drivers are held, so that the repair neither buffers nor sizes them
source $flow/../scripts/clock_network.tcl
lassign [clock_network $block {clk clk_cfg}] trunk leaves
set clock_nets [concat $trunk $leaves]
set held {}
foreach net $clock_nets {
  set objects [list $net]
  if {[$net getFirstOutput] ne "NULL"} { lappend objects [[$net getFirstOutput] getInst] }
  foreach object $objects {
    if {[$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $flow/padding.tcl
set cells_patched [cell_places]
set pins_patched [net_pins]
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 0 -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
# the setup repair neither takes out the release's buffers nor sizes its cells down, which the frozen
# figures would count as removed and resized start cells
# it aims ECO_SETUP_MARGIN above zero on global routes: in run r15 a layout read +0.364 ns there, and
# -0.160 ns at the sign-off after the two repair rounds of the release's ECO stage
# the repairs' options come from the make settings (ECO1_PATCH_SETUP_OPTIONS, ECO1_HOLD_OPTIONS): no pin swaps
# or copied gates, no cell moved that the repair does not change, and the clock tree as it is
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO1_PATCH_SETUP_OPTIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO1_HOLD_OPTIONS)
foreach object $held {
  $object setDoNotTouch 0
}
legalize $cells_before
set repaired_nets [changed_nets $cells_patched $pins_patched]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set repaired_func [figures]
puts "eco patch: repaired, func, global routes: [figure_line $repaired_func]"
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/setup_repaired.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 3 > $reports/setup_ends.rpt
set pins_repaired [net_pins]
foreach net $clock_nets {
  set name [$net getName]
  if {[dict exists $leaf_adds $name] || ![dict exists $pins_patched $name]} continue
  if {[dict get $pins_patched $name] ne [dict get $pins_repaired $name]} {
    error "eco patch: the repair changed the clock net [$net getName]"
  }
}

# detailed route
# a call that leaves violations is called again from its wires while the count falls
source $flow/eco_markers.tcl
set markers -1
for {set call 0} {$call < $::env(ECO_ROUTE_CALLS)} {incr call} {
  eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set left [route_markers $reports/route_drc.rpt]
  puts "eco patch: detailed route call $call leaves $left violations"
  if {$left == 0 || ($markers >= 0 && $left >= $markers)} break
  set markers $left
}

set left [marker_rounds $reports $left "eco patch"]

# cells changed
set added {}
set resized {}
set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}
set removed_cells {}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { lappend removed_cells $name }
}

# lists for the frozen check
set listing [open $out/changes.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed_cells] {
  foreach name [lsort $names] { puts $listing "$kind $name" }
}
dict for {leaf count} $leaf_adds { puts $listing "clock_leaf $leaf $count" }
foreach join $scan_joins { puts $listing "scan_join [lindex $join 0] [lindex $join 1]" }
close $listing

global_connect
check_placement -verbose
