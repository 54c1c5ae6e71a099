# manufacturability rules on the routed database
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_db $::env(AUDIT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set pin_access [expr {round($::env(AUDIT_PIN_ACCESS) * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]
set counts [dict create clock_layer 0 padding 0 reserved_met4 0 met5 0]
set examples {}

proc fault {rule text} {
  global counts examples
  dict incr counts $rule
  if {[dict get $counts $rule] <= $::env(AUDIT_EXAMPLES)} { lappend examples "$rule: $text" }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc microns {box} {
  join [lmap value $box {format %.2f [expr {$value / double($::dbu)}]}] " "
}

# every routed shape of a net, with its layer: segments and both layers of each via
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
        if {$via ne "NULL" && $via ne ""} {
          lassign [$shape getViaXY] x y
          foreach via_box [$via getBoxes] {
            lappend shapes [list [[$via_box getTechLayer] getName] \
              [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]]
          }
          continue
        }
      }
      lappend shapes [list [[$shape getTechLayer] getName] $box]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [[$sbox getBlockVia] getTechVia] }
        if {$via ne "NULL" && $via ne ""} {
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend shapes [list [$layer getName] $box]
          }
        } else {
          lappend shapes [list via $box]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] $box]
      }
    }
  }
  return $shapes
}

source [file dirname [info script]]/clock_network.tcl
lassign [clock_network $block $::env(AUDIT_CLOCKS)] trunk leaf_nets
set leaves [llength $leaf_nets]
puts "rule audit: clock network of [llength $trunk] trunk and $leaves leaf nets"
if {[llength $trunk] == 0} { fault clock_layer "no clock trunk net was found" }

# clock trunk layers
# below met3 only near a pin of the net; above met4 never
foreach net $trunk {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_access}] [expr {[$box yMin] - $pin_access}] \
      [expr {[$box xMax] + $pin_access}] [expr {[$box yMax] + $pin_access}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $pin_access}] [expr {[$box yMin] - $pin_access}] \
      [expr {[$box xMax] + $pin_access}] [expr {[$box yMax] + $pin_access}]]
  }
  if {[$net getWire] eq "NULL"} {
    fault clock_layer "[$net getName] has no routed wire"
    continue
  }
  foreach item [net_shapes $net] {
    lassign $item layer box
    if {$layer in {met3 via3 met4}} continue
    if {$layer in {met5 via4}} {
      fault clock_layer "[$net getName] on $layer at [microns $box]"
      continue
    }
    # pin access: every point of the shape lies within AUDIT_PIN_ACCESS of some pin of the net, so that a
    # short hop between two pins side by side counts too
    lassign $box bx1 by1 bx2 by2
    set steps [expr {max(1, int(max($bx2 - $bx1, $by2 - $by1) / 100))}]
    set near 1
    for {set step 0} {$step <= $steps && $near} {incr step} {
      set px [expr {$bx1 + ($bx2 - $bx1) * $step / $steps}]
      set py [expr {$by1 + ($by2 - $by1) * $step / $steps}]
      set near 0
      foreach pin $pins {
        lassign $pin x1 y1 x2 y2
        if {$px >= $x1 && $py >= $y1 && $px <= $x2 && $py <= $y2} {
          set near 1
          break
        }
      }
    }
    if {!$near} { fault clock_layer "[$net getName] on $layer away from its pins at [microns $box]" }
  }
}

# padding
# a padded cell keeps one free site on each side in its row; only fill without devices may stand there
set padded_names {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs >= 4 || [string match *__mux4_* [$master getName]] || [string match *__sdf* [$master getName]]} {
      dict set padded_names [$master getName] 1
    }
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
dict for {row cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set previous ""
  foreach cell $cells {
    lassign $cell x1 x2 inst
    if {$previous ne ""} {
      lassign $previous px1 px2 pinst
      set gap [expr {$x1 - $px2}]
      set left_padded [dict exists $padded_names [[$pinst getMaster] getName]]
      set right_padded [dict exists $padded_names [[$inst getMaster] getName]]
      if {$gap < $site_width && ($left_padded || $right_padded)} {
        fault padding "[$pinst getName] and [$inst getName] stand [format %.2f [expr {$gap / double($dbu)}]] um apart"
      }
    }
    if {[dict exists $padded_names [[$inst getMaster] getName]]} { incr padded_count }
    set previous $cell
  }
}
puts "rule audit: $padded_count padded cells"
if {$padded_count == 0} { fault padding "no padded cell was found" }

# reserved met4 tracks and met5
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set met4 [$tech findLayer met4]
set half_width [expr {[$met4 getWidth] / 2}]
set track_pitch [expr {round($::env(RESERVED_TRACK_PITCH) * $dbu)}]
set track_offset [expr {round($::env(RESERVED_TRACK_OFFSET) * $dbu)}]
set checked 0
foreach net [$block getNets] {
  foreach item [net_shapes $net] {
    lassign $item layer box
    incr checked
    if {$layer in {met5 via4}} {
      fault met5 "[$net getName] on $layer at [microns $box]"
      continue
    }
    if {$layer ne "met4"} continue
    lassign $box x1 y1 x2 y2
    set first [expr {int(ceil(double($x1 - $half_width - $track_offset) / $track_pitch))}]
    for {set track $first} {$track_offset + $track * $track_pitch - $half_width < $x2} {incr track} {
      set x [expr {$track_offset + $track * $track_pitch}]
      set band [list [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2]
      if {![overlaps $band $box]} continue
      set inside 0
      foreach footprint $footprints {
        lassign $footprint fx1 fy1 fx2 fy2
        if {$x - $half_width >= $fx1 && $x + $half_width <= $fx2 && $y1 >= $fy1 && $y2 <= $fy2} { set inside 1 }
      }
      if {!$inside} { fault reserved_met4 "[$net getName] on the track at x [format %.2f [expr {$x / double($dbu)}]] um, [microns $box]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {met5 via4}} { fault met5 "pin [$bterm getName] on met5" }
    }
  }
}
puts "rule audit: $checked routed shapes checked"
if {$checked == 0} { fault met5 "the database holds no routed shape" }

# verdict
dict for {rule count} $counts { puts [format "rule audit: %-14s %d" $rule $count] }
foreach example $examples { puts "  $example" }
if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
  puts "RULE AUDIT FAIL"
  exit 1
}
puts "RULE AUDIT PASS"
