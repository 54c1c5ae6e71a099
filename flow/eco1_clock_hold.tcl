# clock wires held through the ECO's detailed routes
# The router moves the wires of nets that it does not route when they stand in the way of those it routes, and
# marking them fixed or untouchable changes nothing. In run r18 the detailed routes of the patch stage and the
# repair rounds had moved 178 clock nets of the release, among them clk_net_tap_0110 (1,018 to 1,445 um, and
# onto met2), which made the leaves below it about 0.13 ns later at ss and the clock skew 0.60 ns in func and
# 0.73 ns in shift against 0.6 ns. So every clock net that keeps its wire into a detailed route is made special
# for it, its shapes copied as special wires, which the router keeps and routes round; its own wire is taken
# off the net meanwhile and put back unchanged afterwards. Clock nets whose pins changed have lost their wire
# before the route and are routed as any other net.

# every clock net of clk and clk_cfg that has a detailed wire: net, its wire (taken off), the special wire
proc eco1_hold_clock_wires {block} {
  source [file join $::flow .. scripts clock_network.tcl]
  lassign [clock_network $block {clk clk_cfg}] trunk leaves
  set held {}
  set shapes 0
  foreach net [concat $trunk $leaves] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getSWires]] > 0} { error "eco1 clock hold: [$net getName] has special wires already" }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { error "eco1 clock hold: [$net getName] has a via that is no via of the technology" }
          set box [$via getBBox]
          set x [expr {[$shape xMin] - [$box xMin]}]
          set y [expr {[$shape yMin] - [$box yMin]}]
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $pshape
    # the router's patches (rectangles at a path's last point, for minimum area and notches), which the paths
    # leave out; without them the router reports minimum area and spacing on the held wires
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $::odb::dbWireDecoder_RECT} continue
      lassign [$decoder getPoint] x y
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      incr shapes
    }
    odb::delete_dbWireDecoder $decoder
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  puts [format "eco1 clock hold: %d clock nets held as special wires (%d shapes)" [expr {[llength $held] / 3}] $shapes]
  return $held
}

proc eco1_release_clock_wires {held} {
  foreach {net wire swire} $held {
    if {[$net getWire] ne "NULL"} { error "eco1 clock hold: the router gave the held clock net [$net getName] a wire" }
    odb::dbSWire_destroy $swire
    if {[llength [$net getSWires]] > 0} { error "eco1 clock hold: [$net getName] has special wires that were not held" }
    $net clearSpecial
    $wire attach $net
  }
  puts [format "eco1 clock hold: %d clock nets have their own wires back" [expr {[llength $held] / 3}]]
}

# a detailed route with the clock wires held
proc eco1_detailed_route {args} {
  set held [eco1_hold_clock_wires $::block]
  detailed_route {*}$args
  eco1_release_clock_wires $held
}
