# clock tree
# clk runs from its pin through an H-tree of inverters to taps in the channel, where the sinks are, and each
# tap drives a level of leaf buffers over clusters of sinks. At the slow corner every clock cell costs
# 0.3 to 0.45 ns whatever its wire, so the stages, not the wires, set the insertion delay: the tree
# builder's own trees were 10 to 12 levels deep, and 4 below a tap.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set clock_cells {}

proc clock_cell {master name x y input} {
  global block clock_cells
  set inst [odb::dbInst_create $block $master clk_tree_$name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT { [$inst findITerm [$mterm getName]] connect $input }
      OUTPUT {
        set output [odb::dbNet_create $block clk_net_$name]
        $output setSigType CLOCK
        [$inst findITerm [$mterm getName]] connect $output
      }
    }
  }
  lappend clock_cells $inst
  return $output
}

proc driver_input {net} {
  set inst [[$net getFirstOutput] getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] isBlock]} { set box [$iterm getBBox] }
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# geometry from the core and the macro rows
set core [$block getCoreArea]
set south_top 0
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMax] / 2} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {($south_top + $north_bottom) / 2.0}]
set clock_port [$block findBTerm clk]
set pin_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set clock_mux [$block findInst $::env(CLOCK_MUX)]

# root
# the root sits in the south strip by the pin, and the rise stands at the mouth of the macro gap
set clock_net [$block findNet clk]
set sinks [lmap iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq $clock_mux} continue
  set iterm
}]
set net [clock_cell $trunk_master root $pin_x [expr {[$core yMin] + 20 * $dbu}] $clock_net]
set net [clock_cell $trunk_master rise $pin_x [expr {$south_top + 20 * $dbu}] $net]
set rise $net
set net [clock_cell $trunk_master centre $centre_x $centre_y $net]

# H-tree to the taps
# each level halves the region along its longer side; a cell stands at the centre of each half only on
# the levels in CLOCK_TRUNK_BUFFERED (0 for the taps), and the count of inverters from the pin is even.
# With CLOCK_TRUNK_AT_SPLIT the cells of a level stand together at the point where their branches part,
# so that each drives one branch of wire and not two.
proc trunk_split {name input x0 y0 x1 y1 levels} {
  global taps trunk_master
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$levels == 0} {
    lappend taps [list $input $x $y]
    return
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
  } else {
    set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
  }
  foreach half $halves suffix {0 1} {
    lassign $half hx0 hy0 hx1 hy1
    set net $input
    if {$levels - 1 in $::env(CLOCK_TRUNK_BUFFERED)} {
      set cell_x [expr {($hx0 + $hx1) / 2.0}]
      set cell_y [expr {($hy0 + $hy1) / 2.0}]
      if {$levels > 1 && $::env(CLOCK_TRUNK_AT_SPLIT)} {
        set cell_x $x
        set cell_y $y
      }
      set net [clock_cell $trunk_master $name$suffix $cell_x $cell_y $input]
    }
    trunk_split $name$suffix $net $hx0 $hy0 $hx1 $hy1 [expr {$levels - 1}]
  }
}
set taps {}
trunk_split tap_ $net [$core xMin] $south_top [$core xMax] $north_bottom $::env(CLOCK_TRUNK_LEVELS)

# sinks to the taps
# each tap takes at most CLOCK_TAP_LOAD times an even share of the sinks, so that no tap drives more leaf
# buffers than the others; the sinks that lose most by a farther tap choose first, and each tap then
# moves to the middle of its own sinks before the next round
set points {}
set gates {}
foreach iterm $sinks {
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } else {
    lappend points [sink_point $iterm]
  }
}
set capacity [expr {int(ceil($::env(CLOCK_TAP_LOAD) * [llength $points] / [llength $taps]))}]
for {set round 0} {$round < $::env(CLOCK_TAP_ROUNDS)} {incr round} {
  set ranked {}
  foreach point $points {
    lassign $point iterm x y
    set distances [lmap tap $taps {expr {abs($x - [lindex $tap 1]) + abs($y - [lindex $tap 2])}}]
    set order [lsort -real -indices $distances]
    set regret [expr {[lindex $distances [lindex $order 1]] - [lindex $distances [lindex $order 0]]}]
    lappend ranked [list $regret $order $point]
  }
  set loads [lrepeat [llength $taps] 0]
  set sums [lrepeat [llength $taps] {0 0}]
  set chosen {}
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item - order point
    foreach index $order {
      if {[lindex $loads $index] < $capacity} break
    }
    lset loads $index [expr {[lindex $loads $index] + 1}]
    lassign [lindex $sums $index] sum_x sum_y
    lset sums $index [list [expr {$sum_x + [lindex $point 1]}] [expr {$sum_y + [lindex $point 2]}]]
    lappend chosen [list $point $index]
  }
  set taps [lmap tap $taps load $loads sum $sums {
    expr {$load == 0 ? $tap : [list [lindex $tap 0] [expr {[lindex $sum 0] / $load}] [expr {[lindex $sum 1] / $load}]]}
  }]
}
foreach tap $taps {
  lassign $tap net x y
  [[$net getFirstOutput] getInst] setLocation [expr {round($x)}] [expr {round($y)}]
}

# leaf buffers
# the sinks of a net are cut along the longer side of their box into as many groups as CLOCK_LEAF_SIZE
# asks, and further while a group spans more than CLOCK_LEAF_SPAN; each group gets a leaf buffer at its
# middle, and each macro clock pin a leaf buffer of its own, since the pins lie far apart on the macro
# edges and a shared leaf net left its registers' clock slew over 150 ps at the typical corner
proc leaf_groups {points size {count 0} {span ""}} {
  if {$span eq ""} { set span $::env(CLOCK_LEAF_SPAN) }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 0} { set count [expr {int(ceil([llength $points] / double($size)))}] }
  if {$count <= 1 && [llength $points] > 1 && $width + $height > $span * $::dbu} { set count 2 }
  if {$count <= 1} { return [list $points] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $first $span] \
    [leaf_groups [lrange $sorted $cut end] $size [expr {$count - $first}] $span]
}
proc leaf_level {name net points {driver {}}} {
  global leaf_master leaf_nets
  set group_index 0
  foreach group [leaf_groups $points $::env(CLOCK_LEAF_SIZE)] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    if {[llength $driver]} {
      set x [expr {($x + [lindex $driver 0]) / 2.0}]
      set y [expr {($y + [lindex $driver 1]) / 2.0}]
    }
    set leaf [clock_cell $leaf_master ${name}_[incr group_index] $x $y $net]
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $leaf
    }
    lappend leaf_nets $leaf
  }
}
set leaf_nets {}
set tap_points {}
set macro_index 0
foreach item $chosen {
  lassign $item point index
  dict lappend tap_points $index $point
}
dict for {index group} $tap_points {
  set net [lindex $taps $index 0]
  set registers {}
  set macro_pins {}
  foreach point $group {
    if {[[[lindex $point 0] getInst] isBlock]} { lappend macro_pins $point } else { lappend registers $point }
  }
  # a tap can be given macro clock pins alone, which get their own leaves below
  if {[llength $registers]} {
    leaf_level leaf_[string range [$net getName] 12 end] $net $registers
  }
  foreach point $macro_pins {
    leaf_level leaf_[string range [$net getName] 12 end]_macro[incr macro_index] $net [list $point]
  }
}

# a tap that the neighbours' sinks left empty would drive nothing, so it is removed (run r20)
set used_taps {}
foreach tap $taps index [lsearch -all $taps *] {
  if {[dict exists $tap_points $index]} {
    lappend used_taps $tap
    continue
  }
  set net [lindex $tap 0]
  set inst [[$net getFirstOutput] getInst]
  puts "clock tree: tap [$inst getName] takes no sinks and is removed"
  set clock_cells [lsearch -all -inline -not -exact $clock_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set taps $used_taps

# tap twins
# a tap whose leaf buffers lie far apart drives a long net, and its leaves then see a slow edge; routed and
# extracted, such a tap left 36 leaf inputs over the 0.75 ns slew limit. Every tap whose leaves see more
# than CLOCK_TAP_SLEW by the placement estimate is split by location into one part for each CLOCK_TAP_SLEW
# of that slew, up to CLOCK_TAP_PARTS, and each part after the first gets an inverter of its own on the
# tap's input, at its middle, so that the count of stages stays the same. Halves alone left a tap of the
# crowded south middle with leaves 1,100 um apart and 0.4 ns later than the others (run r20)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set twins 0
foreach tap $taps {
  set net [lindex $tap 0]
  set tap_inst [[$net getFirstOutput] getInst]
  set leaves {}
  set slew 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend leaves [sink_point $iterm]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$slew <= $::env(CLOCK_TAP_SLEW)} continue
  set input [driver_input $net]
  set parts [expr {min($::env(CLOCK_TAP_PARTS), int(ceil($slew / $::env(CLOCK_TAP_SLEW))))}]
  puts [format "tap twins: %s with %.2f ns of leaf slew in %d parts" [$net getName] $slew $parts]
  set groups [leaf_groups $leaves 1 $parts inf]
  set index -1
  foreach group $groups {
    incr index
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
    if {$index == 0} {
      $tap_inst setLocation [expr {round($x)}] [expr {round($y)}]
      continue
    }
    set twin [clock_cell $trunk_master [string range [$net getName] 8 end]_twin$index $x $y $input]
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $twin
    }
    incr twins
  }
}

# clock gates
# a gate and its leaves take longer than a tap and its leaves, so the gates get a branch of their own from
# the rise, with a buffer for each group of CLOCK_GATE_GROUP gates; the balancing below adds what it lacks
# each gate stands at the middle of its registers, and its leaf buffers halfway between it and their
# groups. With the leaves at their groups, a gate of a spread tag CAM entry drove about 700 um of net,
# whose load its output could not turn within the 0.75 ns slew limit (run r20); the leaves drive the
# longer wires instead
foreach iterm $gates {
  set gate [$iterm getInst]
  set registers {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} { lappend registers [sink_point $sink] }
  }
  if {[llength $registers] == 0} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 1}]] / double([llength $registers])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $registers {lindex $point 2}]] / double([llength $registers])}]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
}
set gate_points [lmap iterm $gates {sink_point $iterm}]
set gate_x [expr {[tcl::mathop::+ 0 {*}[lmap point $gate_points {lindex $point 1}]] / double(max(1, [llength $gates]))}]
set gate_y [expr {[tcl::mathop::+ 0 {*}[lmap point $gate_points {lindex $point 2}]] / double(max(1, [llength $gates]))}]
set gate_root [clock_cell $leaf_master gates $gate_x $gate_y $rise]
set gate_taps 0
foreach chunk [leaf_groups $gate_points $::env(CLOCK_GATE_GROUP)] {
  set x [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 1}]] / double([llength $chunk])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $chunk {lindex $point 2}]] / double([llength $chunk])}]
  set gate_net [clock_cell $leaf_master gates_[incr gate_taps] $x $y $gate_root]
  foreach point $chunk {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $gate_net
    set gate [$iterm getInst]
    $gate swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    set gated [[$gate findITerm GCLK] getNet]
    leaf_level gated_[$gate getId] $gated [lmap sink [$gated getITerms] {
      if {[$sink isOutputSignal]} continue
      sink_point $sink
    }] [lrange [sink_point [$gate findITerm GCLK]] 1 2]
  }
}

# configuration clock
# clk_cfg reaches the configuration registers through the clock mux, a head buffer and leaf buffers, and
# clk takes the same way in shift; each mux input gets a chain of delay cells from its port, so that
# both clocks arrive there as late as clk does at its own registers
set mux_output [[$clock_mux findITerm X] getNet]
lassign [$clock_mux getLocation] mux_x mux_y
set head [clock_cell $leaf_master config_head $mux_x $mux_y $mux_output]
set configuration_points {}
foreach iterm [$mux_output getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [[$head getFirstOutput] getInst]} {
    lappend configuration_points [sink_point $iterm]
  }
}
leaf_level config $head $configuration_points
set chains {}
foreach pin {A0 A1} port {clk_cfg clk} {
  set input [$clock_mux findITerm $pin]
  $input disconnect
  set net [clock_cell $delay_master ${port}_delay_0 $mux_x $mux_y [$block findNet $port]]
  $input connect $net
  lappend chains [list $input $net 0]
}

global_connect
puts "clock tree: [llength $clock_cells] cells, [llength $taps] taps of at most $capacity sinks and $twins tap twins, [llength $leaf_nets] leaf nets, $gate_taps gate buffers"
