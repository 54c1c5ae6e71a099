# the repair round of the ECO of release 1.1, made from the release's ECO stage (eco.tcl, which release
# 1.0 keeps as it was). It differs in three ways:
# - the slow corner is extracted with the kit's maximum RC rules and the fast one with its minimum rules,
#   as the sign-off extracts them; the release's stage took the platform's pattern rules at the slow
#   corner, and read setup about 0.13 ns better than the sign-off did on layout A of run r15
# - the repair's options come from ECO1_SETUP_OPTIONS and ECO1_HOLD_OPTIONS, and ECO1_OPT_CONFIG steers
#   it, so that it moves no cell that it does not change, leaves the clock tree as it is and goes on where
#   more area buys slack; in run r15 a repair of the release's stage moved a held register by one site,
#   which the clock-net check below refused, and twice gave up with area to spare
# - it aims ECO1_SETUP_MARGIN above zero
proc extract_corners {} {
  set tech [ord::get_db_tech]
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  set kept {}
  foreach {layer ohms} $::env(CUT_OHMS) {
    set cut [$tech findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  foreach corner $::env(CORNERS) {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $::out/$::env(DESIGN)_$corner.spef
    read_spef -corner $corner $::out/$::env(DESIGN)_$corner.spef
  }
  foreach {cut ohms} $kept {
    $cut setResistance $ohms
  }
}
foreach name {ECO1_SETUP_OPTIONS ECO1_HOLD_OPTIONS ECO1_OPT_CONFIG ECO1_SETUP_MARGIN} {
  if {![info exists ::env($name)]} { error "eco1 round: $name is not set" }
}

# corners
if {![info exists ::env(CORNERS)] || "slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  error "eco: the slow and fast corners must both be loaded (CORNERS=\"slow fast\")"
}

# routed input
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  error "eco: $::env(LOAD_DB) is not routed, $unrouted signal nets have no detailed wiring"
}

# nets in the router's markers
# the route stage can leave a few markers, among them shorts between two nets, which also stop the
# extraction; every net that a marker names is routed again
set marker_nets {}
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
  if {![file readable $::env(ECO_MARKERS)]} {
    error "eco: the router's marker report $::env(ECO_MARKERS) cannot be read"
  }
  set report [open $::env(ECO_MARKERS)]
  foreach name [regexp -all -inline {net:(\S+)} [read $report]] {
    if {[string match net:* $name]} continue
    if {$name in {VDD VSS}} continue
    if {[$block findNet $name] eq "NULL"} {
      error "eco: the marker report names $name, which is no net of the design"
    }
    dict set marker_nets $name 1
  }
  close $report
  set marker_nets [dict keys $marker_nets]
}

# parasitics
# the edited layout is compared with the router's extraction of its input. Where ECO_SPEF_DIR names the
# sign-off's SPEF files, these decide what is left and drive the repair.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_files {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef}
foreach {corner file} $spef_files {
  if {$spef_dir ne "" && ![file readable $spef_dir/$file]} {
    error "eco: ECO_SPEF_DIR has no readable $file ($spef_dir/$file)"
  }
}

proc eco_figures {} {
  dict create \
    setup [worst_slack -max] setup_ends [sta::endpoint_violation_count max] \
    hold [worst_slack -min] hold_ends [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] antennas [check_antennas]
}

proc figure_line {figures} {
  format "setup %.3f ns (%d ends), hold %.3f ns (%d ends), slew %d, capacitance %d, fanout %d, antennas %d" \
    {*}[dict values $figures]
}

# the constraints after the tree are read once the first parasitics are in, since the register that the
# port budgets count from is chosen then
proc constrain_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ECO_MAX_SLEW)]} {
    set_max_transition $::env(ECO_MAX_SLEW) [current_design]
  }
}

set extracted {}
if {![catch extract_corners message]} {
  constrain_tree
  set extracted [eco_figures]
  puts "eco: before, from the router's extraction: [figure_line $extracted]"
} elseif {$spef_dir eq ""} {
  estimate_parasitics -placement
  constrain_tree
  set extracted [eco_figures]
  puts "eco: the router's extraction failed ($message), so the figures before are estimated from placement: [figure_line $extracted]"
} else {
  puts "eco: the router's extraction of $::env(LOAD_DB) failed ($message), so only the sign-off's SPEF files are read"
}
set before $extracted
if {$spef_dir ne ""} {
  foreach {corner file} $spef_files {
    read_spef -corner $corner $spef_dir/$file
  }
  if {[dict size $extracted] == 0} { constrain_tree }
  set before [eco_figures]
  puts "eco: before, from the sign-off's SPEF in $spef_dir: [figure_line $before]"
}

# what is left
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_before.rpt
report_checks -path_delay min_max -format end -group_path_count 20 -digits 3 > $reports/ends_before.rpt

# nets that go round
# with ECO1_DETOUR_RATIO above 0, a net with a pin over the slew limit whose routed wire is longer than that many
# times the half perimeter of its pins plus ECO1_DETOUR_ALLOWANCE um is routed again, and the router is asked
# to keep it within that length (ECO1_NET_LENGTH_HOOK). In run r18 the slew misses of the third round's layout
# lay on nets of 52 to 330 um across whose routes ran 450 to 1,350 um round the crowded corner near the close
# attempt's logic; a clock net among them lengthened when the detailed route moved it out of the way
proc slew_pins {report} {
  set pins {}
  set section ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
      set section $name
      continue
    }
    if {$section ne "slew" || [string trim $line] eq "" || [regexp {^(Pin\s+Limit|-+$)} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      close $file
      error "eco: unparsed line in $report: $line"
    }
    lappend pins $pin
  }
  close $file
  return $pins
}
proc net_of_pin {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL"} { error "eco: the slew report names $pin, which is no pin of the design" }
    return [$bterm getNet]
  }
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: the slew report names $pin, whose cell is not in the design" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: the slew report names $pin, which its cell does not have" }
  return [$iterm getNet]
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName] has no shape" }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}
set detour_limits {}
if {[info exists ::env(ECO1_DETOUR_RATIO)] && $::env(ECO1_DETOUR_RATIO) > 0} {
  foreach pin [slew_pins $reports/electrical_before.rpt] {
    set net [net_of_pin $pin]
    if {$net eq "NULL" || [dict exists $detour_limits [$net getName]]} continue
    if {[$net getWire] eq "NULL"} { error "eco: [$net getName], which has a pin over the slew limit, has no wire" }
    set length [[$net getWire] getLength]
    set limit [expr {int($::env(ECO1_DETOUR_RATIO) * [half_perimeter $net] + $::env(ECO1_DETOUR_ALLOWANCE) * $dbu)}]
    if {$length <= $limit} continue
    dict set detour_limits [$net getName] $limit
    puts [format "eco: %s (pin %s over the slew limit) has %.1f um of wire, over %.1f um; routed again within that" \
      [$net getName] $pin [expr {$length / double($dbu)}] [expr {$limit / double($dbu)}]]
  }
  puts "eco: [dict size $detour_limits] nets over the slew limit go round"
}

# clock nets that the detailed route lengthened
# with ECO1_CLOCK_LENGTHS naming the table that scripts/clock_lengths.py writes from the release's layout, a
# clock net with the release's pins (antenna diodes aside) whose wire is longer than in the release by over
# ECO1_CLOCK_GROWTH percent plus ECO1_CLOCK_ALLOWANCE um is routed again within that length, as a net that goes
# round. In run r18 the detailed routes of the repair rounds had moved clk_net_tap_0110 out of the way of other
# wires, from 1,018 to 1,445 um, which made the leaves behind clk_tree_tap_01101 about 0.13 ns later at ss
if {[info exists ::env(ECO1_CLOCK_LENGTHS)] && $::env(ECO1_CLOCK_LENGTHS) ne ""} {
  set file [open $::env(ECO1_CLOCK_LENGTHS)]
  set lengthened 0
  set kept 0
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is integer [lindex $line 2]]} {
      close $file
      error "eco: unparsed line in $::env(ECO1_CLOCK_LENGTHS): $line"
    }
    lassign $line name release_um release_pins
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} {
      close $file
      error "eco: the clock net $name of the release is not in the design"
    }
    set pins [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "DIODE"} { incr pins }
    }
    if {$pins != $release_pins || [dict exists $detour_limits [$net getName]] || [$net getWire] eq "NULL"} continue
    set length [[$net getWire] getLength]
    set limit [expr {int(($release_um * (1 + $::env(ECO1_CLOCK_GROWTH) / 100.0) + $::env(ECO1_CLOCK_ALLOWANCE)) * $dbu)}]
    if {$length <= $limit} {
      incr kept
      continue
    }
    dict set detour_limits [$net getName] $limit
    incr lengthened
    puts [format "eco: clock net %s has %.1f um of wire, %.1f um in the release; routed again within %.1f um" \
      [$net getName] [expr {$length / double($dbu)}] $release_um [expr {$limit / double($dbu)}]]
  }
  close $file
  puts "eco: $lengthened clock nets of the release routed again, $kept within their length"
}

# clock nets of the release that drive leaf buffers of the ECO
# with ECO1_LEAF_DRIVERS at 1, a clock net of the release that drives leaf buffers of the ECO (eco1_clk_leaf_*)
# besides cells of the release gives those leaves a driver of their own below (drivers of the ECO's leaves)
set shared_leaf_nets {}
if {[info exists ::env(ECO1_LEAF_DRIVERS)] && $::env(ECO1_LEAF_DRIVERS)} {
  foreach inst [$block getInsts] {
    if {![string match eco1_clk_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { error "eco: the clock leaf buffer [$inst getName] has no input net" }
    set release_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![string match eco1_clk_leaf_* [[$iterm getInst] getName]]} { incr release_loads }
    }
    if {$release_loads > 0} { dict lappend shared_leaf_nets [$net getName] $inst }
  }
  puts "eco: [dict size $shared_leaf_nets] clock nets of the release drive leaf buffers of the ECO"
}

# with ECO1_REPAIRS at 0 the round only routes nets again: those that go round, those in the router's markers and
# those of new drivers of the ECO's clock leaves
set repairs [expr {![info exists ::env(ECO1_REPAIRS)] || $::env(ECO1_REPAIRS)}]
if {$repairs} {
  set left [expr {[dict get $before setup] < $::env(ECO1_SETUP_MARGIN) || [dict get $before hold] < 0}]
  foreach check {slew capacitance fanout antennas} {
    if {[dict get $before $check] > 0} { set left 1 }
  }
} else {
  set left [expr {[dict size $detour_limits] > 0 || [dict size $shared_leaf_nets] > 0 || \
    ([info exists ::env(ECO1_CLOCK_INSERTS)] && [llength $::env(ECO1_CLOCK_INSERTS)] > 0)}]
}
if {[llength $marker_nets] > 0} {
  puts "eco: [llength $marker_nets] nets in the router's markers"
  set left 1
}

if {!$left} {
  puts "eco: nothing to repair"
  set added {}
  set resized {}
  set removed {}
  return
}

# cells and pins before the edits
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

# legalization
# only cells that are new or changed may move; the others are locked for the legalizer and released after it,
# while taps, macros and anything already fixed keep their own status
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

remove_fillers
set cells_before [cell_places]
set pins_before [net_pins]

# global route
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}
foreach hook [expr {[info exists ::env(ROUTE_HOOKS)] ? $::env(ROUTE_HOOKS) : {}}] {
  source $hook
}
global_route -start_incremental

# outlying registers of the ECO's own clock leaves
# with ECO1_LEAF_REACH (um) above 0, a register on a leaf of the ECO (eco1_clk_net_leaf_*) that lies farther
# than that from its leaf buffer gets a new leaf buffer of the same cell beside it, driven from the net that
# drives the nearest leaf buffer of the release on clk alone; the nets of these leaves may change in this
# round. In run r17 one register 190 um from its leaf brought that leaf's clock pins to 154 ps at the
# typical corner
set leaf_changes {}
set leaf_reach [expr {[info exists ::env(ECO1_LEAF_REACH)] ? $::env(ECO1_LEAF_REACH) * $dbu : 0}]
if {$leaf_reach > 0} {
  source $flow/../scripts/clock_network.tcl
  set cfg_leaves {}
  foreach net [lindex [clock_network $block {clk_cfg}] 1] { dict set cfg_leaves [$net getName] 1 }
  set siblings {}
  foreach net [lindex [clock_network $block {clk}] 1] {
    if {[dict exists $cfg_leaves [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {[string match clk_tree_leaf_* [$driver getName]]} { lappend siblings $driver }
  }
  if {[llength $siblings] == 0} { error "eco: no leaf buffer of the release on clk alone" }
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[string match eco1_clk_net_leaf_* [$net getName]]} { lappend leaf_nets $net }
  }
  set index [llength $leaf_nets]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $leaf_nets] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] bx by
    set outliers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $bx) + abs($y - $by) > $leaf_reach} { lappend outliers $iterm }
    }
    foreach iterm $outliers {
      set sink [$iterm getInst]
      lassign [$sink getLocation] x y
      set sibling ""
      set best 1e18
      foreach leaf $siblings {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best} {
          set sibling $leaf
          set best $distance
        }
      }
      incr index
      set buffer [odb::dbInst_create $block [$driver getMaster] eco1_clk_leaf_$index]
      set output [odb::dbNet_create $block eco1_clk_net_leaf_$index]
      $output setSigType CLOCK
      set tap [[$sibling findITerm A] getNet]
      [$buffer findITerm A] connect $tap
      [$buffer findITerm X] connect $output
      # the registers are held for the repair; the move to the new leaf is not a repair
      set sink_held [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $sink setDoNotTouch $sink_held
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach name [list [$net getName] [$tap getName] [$output getName]] { dict set leaf_changes $name 1 }
      puts [format "eco: register %s lies %.1f um from its leaf buffer; new leaf %s driven from %s beside %s (%.1f um away)" \
        [$sink getName] [expr {(abs($x - $bx) + abs($y - $by)) / double($dbu)}] [$output getName] [$tap getName] \
        [$sibling getName] [expr {$best / double($dbu)}]]
    }
  }
}

# sibling nets of the ECO's clock leaves
# ECO1_LEAF_MOVES lists pairs of clock nets of the release, "from to": the ECO's leaf buffers on the first move to
# the second, whose driver must be of the same cell as the first's and driven from the same net, so that the
# leaves keep their polarity and level in the tree
foreach {from to} [expr {[info exists ::env(ECO1_LEAF_MOVES)] ? $::env(ECO1_LEAF_MOVES) : {}}] {
  set nets {}
  foreach name [list $from $to] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      error "eco: ECO1_LEAF_MOVES names $name, which is no driven clock net"
    }
    set driver [[$net getFirstOutput] getInst]
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} { error "eco: the driver [$driver getName] of $name has [llength $inputs] connected inputs" }
    lappend nets $net [[$driver getMaster] getName] [[lindex $inputs 0] getName]
  }
  lassign $nets from_net from_cell from_input to_net to_cell to_input
  if {$from_cell ne $to_cell || $from_input ne $to_input} {
    error "eco: ECO1_LEAF_MOVES pairs $from ($from_cell from $from_input) with $to ($to_cell from $to_input), which is no sibling"
  }
  if {![dict exists $shared_leaf_nets $from]} { error "eco: ECO1_LEAF_MOVES names $from, which drives no leaf buffer of the ECO" }
  set held [list $from_net [$from_net isDoNotTouch] $to_net [$to_net isDoNotTouch]]
  $from_net setDoNotTouch 0
  $to_net setDoNotTouch 0
  foreach leaf [dict get $shared_leaf_nets $from] {
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect $to_net
  }
  foreach {object was} $held { $object setDoNotTouch $was }
  foreach changed [list $from $to] { dict set leaf_changes $changed 1 }
  puts "eco: [llength [dict get $shared_leaf_nets $from]] clock leaves of the ECO move from $from to $to, driven by a sibling ($to_cell from $to_input)"
  dict unset shared_leaf_nets $from
}

# drivers of the ECO's clock leaves
# each clock net of the release that drives leaf buffers of the ECO as well as its own cells (above) hands those
# leaves to a new cell of the same kind as its driver, placed beside it and driven from the driver's input net,
# so that the net of the release keeps the loads that it had in the release. In run r18 the three leaves of the
# patch on the tap net clk_net_tap_01101 made that tap's 27 leaves of the release about 0.2 ns later at ss,
# and the skew of clk 0.68 ns in func and 0.81 ns in shift against 0.6 ns
dict for {name leaves} $shared_leaf_nets {
  set net [$block findNet $name]
  set output_pin [$net getFirstOutput]
  if {$output_pin eq "NULL"} { error "eco: the clock net $name has no driver" }
  set driver [$output_pin getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { error "eco: the driver [$driver getName] of $name has [llength $inputs] connected inputs" }
  set input_pin [lindex $inputs 0]
  set source [$input_pin getNet]
  set index 1
  while {[$block findInst eco1_clk_drive_$index] ne "NULL" || [$block findNet eco1_clk_net_drive_$index] ne "NULL"} { incr index }
  set master [$driver getMaster]
  if {[info exists ::env(ECO1_LEAF_DRIVER_CELLS)] && [dict exists $::env(ECO1_LEAF_DRIVER_CELLS) [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $::env(ECO1_LEAF_DRIVER_CELLS) [$master getName]]]
    if {$master eq "NULL"} { error "eco: ECO1_LEAF_DRIVER_CELLS names a cell that is not in the library" }
  }
  set copy [odb::dbInst_create $block $master eco1_clk_drive_$index]
  set output [odb::dbNet_create $block eco1_clk_net_drive_$index]
  $output setSigType CLOCK
  set nets_held {}
  foreach object [list $source $net] {
    lappend nets_held $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  [$copy findITerm [[$input_pin getMTerm] getName]] connect $source
  [$copy findITerm [[$output_pin getMTerm] getName]] connect $output
  foreach leaf $leaves {
    set pin [$leaf findITerm A]
    $pin disconnect
    $pin connect $output
  }
  foreach {object was} $nets_held {
    $object setDoNotTouch $was
  }
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set x [expr {$x + $lx / [llength $leaves]}]
    set y [expr {$y + $ly / [llength $leaves]}]
  }
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  foreach changed [list $name [$source getName] [$output getName]] { dict set leaf_changes $changed 1 }
  puts "eco: [llength $leaves] clock leaves of the ECO on $name ([join [lmap leaf $leaves {$leaf getName}] {, }]) get their own\
driver [$copy getName] ([$master getName]) amid them, from [$source getName], the input net of [$driver getName]"
}

# delays on a branch of the clock tree
# ECO1_CLOCK_INSERTS lists pairs "pin cell": a new cell of that kind (eco1_clk_insert_N) takes the pin's net at
# its input and drives the pin. In run r18 the configuration registers were the earliest in shift mode at ss,
# where the clock reaches them through the test input of the clock mux u_cfg_clock (2.57 ns in the router's
# extraction, against 2.65 ns for the earliest other register and 2.76 ns in func); once the ECO's branches above
# the latest registers reached 3.16 ns, the skew of shift mode stayed 0.08 ns over that of func
set inserted 0
foreach {pin_name cell_name} [expr {[info exists ::env(ECO1_CLOCK_INSERTS)] ? $::env(ECO1_CLOCK_INSERTS) : {}}] {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: ECO1_CLOCK_INSERTS names $pin_name, whose cell is not in the design" }
  set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
    error "eco: ECO1_CLOCK_INSERTS names $pin_name, which is no pin on a clock net"
  }
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} { error "eco: ECO1_CLOCK_INSERTS names $cell_name, which is not in the library" }
  set source [$pin getNet]
  incr inserted
  set cell [odb::dbInst_create $block $master eco1_clk_insert_$inserted]
  set output [odb::dbNet_create $block eco1_clk_net_insert_$inserted]
  $output setSigType CLOCK
  set held_objects {}
  foreach object [list $source $inst] {
    lappend held_objects $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $output
  set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}]
  set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} { error "eco: $cell_name is no buffer" }
  [$cell findITerm [lindex $inputs 0]] connect $source
  [$cell findITerm [lindex $outputs 0]] connect $output
  foreach {object was} $held_objects { $object setDoNotTouch $was }
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach changed [list [$source getName] [$output getName]] { dict set leaf_changes $changed 1 }
  puts "eco: $cell_name eco1_clk_insert_$inserted put between [$source getName] and $pin_name"
}

# clock network
# the repair may neither buffer nor size anything on the clock nets or their drivers, so both are held
# for it and released after it (the clk_tree_* cells are held already)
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

# repair
# no pin swaps and no rebuilt logic, since the scan chains are traced through cells
set_dont_use $::env(DONT_USE_CELLS)
source $flow/padding.tcl
if {$::env(ECO1_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(ECO1_OPT_CONFIG)
}
# each repair runs only for a miss, since the earlier stages already keep their margins
if {$repairs && [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin [expr {[info exists ::env(ECO1_SLEW_MARGIN)] ? $::env(ECO1_SLEW_MARGIN) : 0}] \
    -cap_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$repairs && [dict get $before setup] < $::env(ECO1_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) {*}$::env(ECO1_SETUP_OPTIONS)
}
if {$repairs && [dict get $before hold] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO1_HOLD_OPTIONS)
}
foreach object $held {
  $object setDoNotTouch 0
}

legalize $cells_before

# nets to route again
set changed_cells {}
dict for {name place} [cell_places] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} { lappend changed_cells $name }
}
set changed_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set changed_nets $name 1 }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
  }
}
foreach net $clock_nets {
  if {[dict exists $changed_nets [$net getName]] && ![dict exists $leaf_changes [$net getName]]} {
    error "eco: the repair changed the clock net [$net getName]"
  }
}
foreach name $marker_nets {
  dict set changed_nets $name 1
}
foreach name [dict keys $detour_limits] {
  dict set changed_nets $name 1
}
if {[dict size $detour_limits] > 0} {
  if {![info exists ::env(ECO1_NET_LENGTH_HOOK)] || ![file readable $::env(ECO1_NET_LENGTH_HOOK)]} {
    error "eco: nets that go round are to be routed within a length, and ECO1_NET_LENGTH_HOOK names no readable script"
  }
  source $::env(ECO1_NET_LENGTH_HOOK)
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed_cells] cells new or changed, [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# detailed route
eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antennas
# a round that cures nothing ends the repair, since the nets left then are mostly those into the macros,
# where no diode finds room
set violations [check_antennas]
for {set round 0} {$round < $::env(ANTENNA_ROUNDS) && $violations > 0} {incr round} {
  set cells [cell_places]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
  legalize $cells
  eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  set remaining [check_antennas]
  puts "eco: antenna round $round, $violations -> $remaining nets over their ratio"
  if {$remaining >= $violations} break
  set violations $remaining
}

# clock trunk layers
# with ECO1_CLOCK_LAYER_PASSES above 0, a trunk net of the clock with wire on met1 or met2 away from its pins is
# routed again, that many times at most, with the trunk's layer range of the route hooks; one left so is reported
# here, and the rule audit fails on it
set layer_passes [expr {[info exists ::env(ECO1_CLOCK_LAYER_PASSES)] ? $::env(ECO1_CLOCK_LAYER_PASSES) : 0}]
for {set pass 0} {$pass < $layer_passes} {incr pass} {
  set offenders [eco1_trunk_layer_offenders $block]
  if {[llength $offenders] == 0} break
  puts "eco: clock layer pass $pass: [llength $offenders] trunk nets on met1 or met2 away from their pins routed again\
([join [lmap net $offenders {$net getName}] {, }])"
  global_route -start_incremental
  foreach net $offenders { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental -congestion_report_file $reports/congestion_clock_layers.rpt
  eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
set offenders [eco1_trunk_layer_offenders $block]
if {[llength $offenders] > 0} {
  puts "eco: [llength $offenders] clock trunk nets are still on met1 or met2 away from their pins\
([join [lmap net $offenders {$net getName}] {, }])"
}

# cells changed
set added {}
set resized {}
dict for {name place} [cell_places] {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
