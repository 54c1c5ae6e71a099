# clock wires held through the ECO's detailed routes
# The router moves the wires of nets that it does not route when they stand in the way of those it routes, and
# marking them fixed or untouchable changes nothing. In run r18 the detailed routes of the patch stage and the
# repair rounds had moved 178 clock nets of the release, among them clk_net_tap_0110 (1,018 to 1,445 um, and
# onto met2), which made the leaves below it about 0.13 ns later at ss and the clock skew 0.60 ns in func and
# 0.73 ns in shift against 0.6 ns. So every clock net that keeps its wire into a detailed route is made special
# for it, its shapes copied as special wires, which the router keeps and routes round; its own wire is taken
# off the net meanwhile and put back unchanged afterwards. Clock nets whose pins changed have lost their wire
# before the route and are routed as any other net.

# the shapes of a routed wire: {layer x1 y1 x2 y2} for metal, {via x y} for a via at its origin
proc eco1_wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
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
        lappend shapes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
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
    lappend shapes [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# every clock net of clk and clk_cfg that has a detailed wire: net, its wire (taken off), the special wire
# A clock net with a shape on met1 or met2 (or a via that reaches them) within ECO1_CLOCK_HOLD_ROOM um of a pin
# on a net to route, of a cell that is new, moved or resized since the release, is not held, since held metal
# would shut that pin in: in run r19 the patch stage's route stopped on 13 pins of new and repair cells without
# an access point. The router may move such a net as before. A cell of the release in its place had its pins
# reached beside the same wires in the release.
proc eco1_hold_clock_wires {block} {
  source [file join $::flow .. scripts clock_network.tcl]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [clock_network $block {clk clk_cfg}] trunk leaves
  set keepout_nets [eco1_keepout_nets $block $trunk $leaves]
  # room round the cells with nets to route
  set room [expr {int(([info exists ::env(ECO1_CLOCK_HOLD_ROOM)] ? $::env(ECO1_CLOCK_HOLD_ROOM) : 1) * $dbu)}]
  set ::eco1_changed [eco1_changed_cells $block]
  array set rooms {}
  set open_pins 0
  foreach name [dict keys $::eco1_changed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} continue
      if {[$net getITermCount] + [$net getBTermCount] < 2} continue
      set box [$iterm getBBox]
      foreach layer {met1 met2} {
        eco1_bucket_add rooms $layer [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
          [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]] [$net getName]
      }
      incr open_pins
    }
  }
  # clock nets of the release put back on their own wires (ECO1_RELEASE_CLOCK_WIRES)
  array set restored_shapes {}
  set restored [eco1_restore_clock_wires $block rooms restored_shapes $room]
  set segments {}
  set held {}
  set freed {}
  set count 0
  foreach net [concat $trunk $leaves] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getSWires]] > 0} { error "eco1 clock hold: [$net getName] has special wires already" }
    set shapes [eco1_wire_shapes $net]
    set near 0
    foreach shape $shapes {
      set object [lindex $shape 0]
      if {[llength $shape] == 7} {
        set layers [list [[$object getBottomLayer] getName] [[$object getTopLayer] getName]]
        set box [lrange $shape 3 6]
      } else {
        set layers [list [$object getName]]
        set box [lrange $shape 1 4]
      }
      foreach layer $layers {
        if {$layer in {met1 met2} && [eco1_bucket_hits rooms $layer $box [$net getName]]} { set near 1 }
        # a changed clock net across the wires that a net of the release got back is left to the router too
        if {![dict exists $restored [$net getName]] && [eco1_bucket_hits restored_shapes $layer $box [$net getName]]} { set near 1 }
      }
      if {$near} break
    }
    if {$near} {
      lappend freed [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[llength $shape] == 7} {
        lassign $shape via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        if {[dict exists $keepout_nets [$net getName]] && [$layer getName] in {met3 met4}} {
          lappend segments $swire $layer $x1 $y1 $x2 $y2
        }
      }
      incr count
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire
  }
  set trunk_names [lmap net $trunk {$net getName}]
  set freed_trunk [lmap name $freed {expr {$name in $trunk_names ? $name : [continue]}}]
  if {[llength $freed_trunk] > 0} { puts "eco1 clock hold: trunk nets left to the router: [join [lsort $freed_trunk] {, }]" }
  set freed_trunk [llength $freed_trunk]
  puts [format "eco1 clock hold: %d clock nets held as special wires (%d shapes); %d left to the router (%d of the trunk), with metal within %.1f um of %d pins on nets to route%s" \
    [expr {[llength $held] / 3}] $count [llength $freed] $freed_trunk [expr {$room / double($dbu)}] $open_pins \
    [expr {[llength $freed] > 0 ? " ([join [lrange [lsort $freed] 0 9] {, }][expr {[llength $freed] > 10 ? ", ..." : ""}])" : ""}]]
  if {[llength $segments] > 0} { eco1_keepout $block $segments }
  return $held
}

# clock nets of the release put back on their own wires
# With ECO1_RELEASE_CLOCK_WIRES naming the table of scripts/clock_wires.py from the release's layout, each clock net
# whose pins are those that it had in the release (antenna diodes included) gets the release's wire again, in place of
# the one it has, before the route; the router then moves what lies in its way. In run r18 the patch stage had routed
# clk_net_tap_01101 again for the patch's clock leaves, and the sixth round again once they had left it; and nets of the
# trunk that came near pins of new cells had been moved. A net is left as it is where a shape of its release wire on
# li1, met1 or met2 would come within the room of a pin on a net to route, or of a pin of a cell that is new, moved or
# resized since the release, which the wire could shut in.
proc eco1_release_clock_table {} {
  if {[info exists ::eco1_release_nets]} { return }
  set path $::env(ECO1_RELEASE_CLOCK_WIRES)
  if {![file readable $path]} { error "eco1 clock hold: the release's clock wires $path cannot be read" }
  set file [open $path]
  set ::eco1_release_nets {}
  set name ""
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      cell { set ::eco1_release_cells([lindex $fields 1]) [lrange $fields 2 end] }
      net {
        set name [lindex $fields 1]
        lappend ::eco1_release_nets $name
        set ::eco1_release_pins($name) {}
        set ::eco1_release_items($name) {}
      }
      pin { lappend ::eco1_release_pins($name) [join [lrange $fields 1 2] /] }
      path - via - rect { lappend ::eco1_release_items($name) $fields }
      default {
        close $file
        error "eco1 clock hold: unparsed line in $path: $line"
      }
    }
  }
  close $file
}

# cells that are new, moved or resized since the release (all cells but fill, decap and taps without the table)
proc eco1_changed_cells {block} {
  set changed {}
  set table [expr {[info exists ::env(ECO1_RELEASE_CLOCK_WIRES)] && $::env(ECO1_RELEASE_CLOCK_WIRES) ne ""}]
  if {$table} { eco1_release_clock_table }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_(fd|ef)_sc_hd__(fill|decap|tapvpwrvgnd)_} $master]} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {$table && [info exists ::eco1_release_cells($name)] && $::eco1_release_cells($name) eq [list $master $x $y [$inst getOrient]]} continue
    dict set changed $name 1
  }
  return $changed
}

proc eco1_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins PIN/[$bterm getName] }
  lsort $pins
}

proc eco1_restore_clock_wires {block rooms_name shapes_name room} {
  upvar $rooms_name rooms
  upvar $shapes_name shapes
  set restored {}
  if {![info exists ::env(ECO1_RELEASE_CLOCK_WIRES)] || $::env(ECO1_RELEASE_CLOCK_WIRES) eq ""} { return $restored }
  eco1_release_clock_table
  set tech [ord::get_db_tech]
  # pins of cells that are new, moved or resized since the release
  array set changed {}
  set changed_cells [dict size $::eco1_changed]
  foreach name [dict keys $::eco1_changed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      foreach layer {li1 met1 met2} {
        eco1_bucket_add changed $layer [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
          [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]] [[$iterm getNet] getName]
      }
    }
  }
  set kept_pins 0
  set blocked 0
  set blocked_names {}
  foreach name $::eco1_release_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[eco1_net_pins $net] ne [lsort $::eco1_release_pins($name)]} {
      if {[eco1_net_pins $net] ne [lsort [string map {\\ {}} $::eco1_release_pins($name)]]} continue
    }
    incr kept_pins
    # the release's shapes: {layer x1 y1 x2 y2}
    set boxes {}
    foreach item $::eco1_release_items($name) {
      switch -- [lindex $item 0] {
        path {
          lassign $item kind layer x1 y1 x2 y2
          set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
          lappend boxes [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        }
        via {
          lassign $item kind layer x y via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} { error "eco1 clock hold: the release's net $name has via $via_name, which is no via of the technology" }
          foreach box [$via getBoxes] {
            set viaLayer [$box getTechLayer]
            if {[$viaLayer getType] ne "ROUTING"} continue
            lappend boxes [list [$viaLayer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
        rect {
          lassign $item kind layer x y dx1 dy1 dx2 dy2
          lappend boxes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
      }
    }
    set near 0
    foreach box $boxes {
      set layer [lindex $box 0]
      if {$layer ni {li1 met1 met2}} continue
      if {[eco1_bucket_hits rooms $layer [lrange $box 1 4] [$net getName]] || [eco1_bucket_hits changed $layer [lrange $box 1 4] [$net getName]]} {
        set near 1
        break
      }
    }
    if {$near} {
      incr blocked
      lappend blocked_names [$net getName]
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $::eco1_release_items($name) {
      set layer [$tech findLayer [lindex $item 1]]
      $encoder newPath $layer ROUTED
      switch -- [lindex $item 0] {
        path {
          lassign $item kind layer_name x1 y1 x2 y2
          $encoder addPoint $x1 $y1
          $encoder addPoint $x2 $y2
        }
        via {
          lassign $item kind layer_name x y via
          $encoder addPoint $x $y
          $encoder addTechVia [$tech findVia $via]
        }
        rect {
          lassign $item kind layer_name x y dx1 dy1 dx2 dy2
          $encoder addPoint $x $y
          $encoder addRect $dx1 $dy1 $dx2 $dy2
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set gap [[$tech findLayer $layer] getSpacing]
      eco1_bucket_add shapes $layer [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]] [$net getName]
    }
    dict set restored [$net getName] 1
  }
  puts "eco1 clock hold: $kept_pins clock nets have the release's pins; [dict size $restored] of them are on the release's wires,\
$blocked left as they are, near a pin on a net to route or of one of $changed_cells cells new, moved or resized since the release\
[expr {$blocked > 0 ? "([join [lrange [lsort $blocked_names] 0 9] {, }][expr {$blocked > 10 ? ", ..." : ""}])" : ""}]"
  return $restored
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

# keepout beside the trunk of clk
# The held wires keep their own length, but the ECO's routes can still take the tracks beside them: in run r18
# the coupling capacitance of clk_net_tap_01101 rose from 0.107 to 0.149 pF and that of clk_net_tap_0110 from
# 0.087 to 0.121 pF at ss, while their capacitance to ground rose 2 to 4%, and the leaves below them were
# 0.175 ns later than in the release. With ECO1_CLOCK_KEEPOUT at 1, each met3 and met4 segment of a trunk net
# of clk, and of the leaf nets of clk that ECO1_CLOCK_SPACING_NETS names (clk_cfg, which holds the earliest
# registers, is left out), gets strips of the same net
# on either side, out to the centre of the next track, for the route, where that track is free; the track is
# free again once the route is done. A piece of strip (ECO1_CLOCK_KEEPOUT_PIECE um)
# that would touch another net's wire or held shape, a supply or obstruction shape, a pin of the block or come
# within 2 um of a macro is left out, so that the strips add no marker that the router cannot clear.
proc eco1_keepout_nets {block trunk leaves} {
  set nets {}
  if {![info exists ::env(ECO1_CLOCK_KEEPOUT)] || !$::env(ECO1_CLOCK_KEEPOUT)} { return $nets }
  lassign [clock_network $block {clk_cfg}] cfg_trunk cfg_leaves
  set cfg {}
  foreach net [concat $cfg_trunk $cfg_leaves] { dict set cfg [$net getName] 1 }
  set patterns [expr {[info exists ::env(ECO1_CLOCK_SPACING_NETS)] ? $::env(ECO1_CLOCK_SPACING_NETS) : {}}]
  foreach net [concat $trunk $leaves] {
    if {[dict exists $cfg [$net getName]]} continue
    set take [expr {$net in $trunk}]
    foreach pattern $patterns {
      if {[string match $pattern [$net getName]]} { set take 1 }
    }
    if {$take} { dict set nets [$net getName] 1 }
  }
  return $nets
}

# a grid of 20 um buckets of boxes on a layer, each with its net and a tag: a box hits the boxes of other nets,
# and those of its own net with another tag (a strip and the segment that it flanks share their tag)
proc eco1_bucket_add {index_name layer box net {tag ""}} {
  upvar $index_name index
  set size 20000
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
    for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
      lappend index($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $net $tag]
    }
  }
}

set ::eco1_over_signals 0
proc eco1_bucket_hits {index_name layer box net {tag ""}} {
  upvar $index_name index
  set size 20000
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $size}]} {$bx <= $x2 / $size} {incr bx} {
    for {set by [expr {$y1 / $size}]} {$by <= $y2 / $size} {incr by} {
      if {![info exists index($layer,$bx,$by)]} continue
      foreach other $index($layer,$bx,$by) {
        lassign $other ox1 oy1 ox2 oy2 onet otag
        if {$onet eq $net && ($tag eq "" || $otag eq $tag)} continue
        if {$otag eq "signal" && $::eco1_over_signals} continue
        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} { return 1 }
      }
    }
  }
  return 0
}

proc eco1_keepout {block segments} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set piece [expr {int([expr {[info exists ::env(ECO1_CLOCK_KEEPOUT_PIECE)] ? $::env(ECO1_CLOCK_KEEPOUT_PIECE) : 10}] * $dbu)}]
  set spacing [dict create met3 [[$tech findLayer met3] getSpacing] met4 [[$tech findLayer met4] getSpacing]]
  array set index {}
  # what a strip must not touch: every special shape on met3 and met4 (the held clock wires and the supplies),
  # obstructions, the block's pins and the macros with 2 um round them; a held shape counts as its own net's
  set tags {}
  set id 0
  foreach {swire layer x1 y1 x2 y2} $segments {
    dict set tags [list [[$swire getNet] getName] [$layer getName] $x1 $y1 $x2 $y2] segment$id
    incr id
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set tag ""
        if {![$box isVia]} {
          set key [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[dict exists $tags $key]} { set tag [dict get $tags $key] }
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layers [expr {$via eq "NULL" ? {met3 met4} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer ni {met3 met4}} continue
          set gap [dict get $spacing $layer]
          eco1_bucket_add index $layer [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
            [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]] [$net getName] $tag
        }
      }
    }
  }
  # and the wires of other nets, so that a strip only takes a free track: a wire already there stays, and only
  # the routes of this call keep off. Strips that moved the wires beside them (run r19, a trial on the fifth
  # round's layout of run r18) left the router at 400 violations after its last iteration, from 6,773
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [expr {$via eq "NULL" ? {met3 met4} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer ni {met3 met4}} continue
          set gap [dict get $spacing $layer]
          eco1_bucket_add index $layer [list [expr {[$shape xMin] - $gap}] [expr {[$shape yMin] - $gap}] \
            [expr {[$shape xMax] + $gap}] [expr {[$shape yMax] + $gap}]] [$net getName] signal
        }
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $pshape
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {met3 met4}} continue
    set gap [dict get $spacing $layer]
    eco1_bucket_add index $layer [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
      [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]] ""
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {met3 met4}} continue
        set gap [dict get $spacing $layer]
        eco1_bucket_add index $layer [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
          [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]] [[$bterm getNet] getName]
      }
    }
  }
  set margin [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {met3 met4} {
      eco1_bucket_add index $layer [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] ""
    }
  }
  # strips on the manufacturing grid, inside the core, beside segments of at least ECO1_CLOCK_KEEPOUT_MIN um
  # (not the jogs and stubs), in pieces of about ECO1_CLOCK_KEEPOUT_PIECE um; on the fifth round's layout of run
  # r18, strips off the grid and short end pieces gave the router 552 markers on fixed shapes that it cannot clear
  set grid [$tech getManufacturingGrid]
  if {$grid <= 0} { set grid 1 }
  set shortest [expr {int(([info exists ::env(ECO1_CLOCK_KEEPOUT_MIN)] ? $::env(ECO1_CLOCK_KEEPOUT_MIN) : 5) * $dbu)}]
  set core [$block getCoreArea]
  set cx1 [$core xMin]
  set cy1 [$core yMin]
  set cx2 [$core xMax]
  set cy2 [$core yMax]
  set added 0
  set left_out 0
  set skipped 0
  # strips beside the nets of ECO1_CLOCK_SPACING_NETS (glob patterns) take tracks that wires of other nets hold too,
  # and the router moves those wires
  set spacing_patterns [expr {[info exists ::env(ECO1_CLOCK_SPACING_NETS)] ? $::env(ECO1_CLOCK_SPACING_NETS) : {}}]
  set spaced {}
  set id -1
  foreach {swire layer x1 y1 x2 y2} $segments {
    incr id
    set name [$layer getName]
    set net [[$swire getNet] getName]
    set ::eco1_over_signals 0
    foreach pattern $spacing_patterns {
      if {[string match $pattern $net]} {
        set ::eco1_over_signals 1
        dict set spaced $net 1
      }
    }
    set gap [dict get $spacing $name]
    set pitch [$layer getPitch]
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    if {$along_x} {
      lassign [list $x1 $x2 $y1 $y2] a1 a2 b1 b2
    } else {
      lassign [list $y1 $y2 $x1 $x2] a1 a2 b1 b2
    }
    if {$a2 - $a1 < $shortest} {
      incr skipped
      continue
    }
    # across: from the wire's edge out to the centre of the next track, rounded in to the grid
    set centre [expr {($b1 + $b2) / 2.0}]
    set outer_high [expr {int(floor(($centre + $pitch) / $grid)) * $grid}]
    set outer_low [expr {int(ceil(($centre - $pitch) / $grid)) * $grid}]
    set strips [list [list $b2 $outer_high] [list $outer_low $b1]]
    # along: pieces of equal length on the grid
    set count [expr {max(1, ($a2 - $a1) / $piece)}]
    set bounds {}
    for {set i 0} {$i <= $count} {incr i} {
      lappend bounds [expr {$i == $count ? $a2 : $a1 + (($a2 - $a1) * $i / $count) / $grid * $grid}]
    }
    foreach start [lrange $bounds 0 end-1] end [lrange $bounds 1 end] {
      foreach strip $strips {
        lassign $strip low high
        if {$high <= $low} continue
        set box [expr {$along_x ? [list $start $low $end $high] : [list $low $start $high $end]}]
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $cx1 || $by1 < $cy1 || $bx2 > $cx2 || $by2 > $cy2 || [eco1_bucket_hits index $name $box $net segment$id]} {
          incr left_out
          continue
        }
        odb::dbSBox_create $swire $layer $bx1 $by1 $bx2 $by2 NONE
        eco1_bucket_add index $name [list [expr {$bx1 - $gap}] [expr {$by1 - $gap}] [expr {$bx2 + $gap}] [expr {$by2 + $gap}]] \
          $net segment$id
        incr added
      }
    }
  }
  set ::eco1_over_signals 0
  puts "eco1 clock hold: [dict size $spaced] nets of ECO1_CLOCK_SPACING_NETS have strips over other nets' wires too\
([join [lrange [lsort [dict keys $spaced]] 0 19] {, }][expr {[dict size $spaced] > 20 ? ", ..." : ""}])"
  puts "eco1 clock hold: keepout strips beside [expr {[llength $segments] / 6 - $skipped}] trunk segments of clk on met3 and met4\
($skipped shorter ones without): $added pieces, $left_out left out where they would leave the core or touch another net's wire,\
a supply, an obstruction, a pin or a macro"
}

# trunk nets of the clock with wire below met3 away from their pins
# the rule audit allows a trunk net on met1 and met2 (and their vias) only within ECO1_CLOCK_PIN_ACCESS um of one
# of its pins. A trunk net that a route left to the router can be moved onto met2: in run r19 the sixth round's
# route put a met2 jog on the tag CAM's clock gate net _000663_ beside the crowded corner
proc eco1_trunk_layer_offenders {block} {
  source [file join $::flow .. scripts clock_network.tcl]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {int($::env(ECO1_CLOCK_PIN_ACCESS) * $dbu)}]
  set offenders {}
  foreach net [lindex [clock_network $block {clk clk_cfg}] 0] {
    if {[$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    foreach shape [eco1_wire_shapes $net] {
      if {[llength $shape] == 7} {
        set low [[[lindex $shape 0] getBottomLayer] getName]
        set box [lrange $shape 3 6]
      } else {
        set low [[lindex $shape 0] getName]
        set box [lrange $shape 1 4]
      }
      if {$low ni {li1 met1 met2}} continue
      lassign $box bx1 by1 bx2 by2
      set steps [expr {max(1, int(max($bx2 - $bx1, $by2 - $by1) / 100))}]
      set near 1
      for {set step 0} {$step <= $steps && $near} {incr step} {
        set px [expr {$bx1 + ($bx2 - $bx1) * $step / $steps}]
        set py [expr {$by1 + ($by2 - $by1) * $step / $steps}]
        set near 0
        foreach pin $pins {
          if {$px >= [$pin xMin] - $reach && $py >= [$pin yMin] - $reach && $px <= [$pin xMax] + $reach && $py <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
      }
      if {!$near} {
        lappend offenders $net
        break
      }
    }
  }
  return $offenders
}

# a detailed route with the clock wires held
proc eco1_detailed_route {args} {
  set held [eco1_hold_clock_wires $::block]
  detailed_route {*}$args
  eco1_release_clock_wires $held
}
