# SRAM side-pin diodes
# an SRAM input has 0.06 um2 of gate, so a few tens of um of met3 break its antenna ratio. The inputs on the
# macros' east and west edges face the gaps between macros, where the router's own repair finds no row
# near the wire, so each of them gets a diode at the nearest row site before the nets are routed.
set diode_master [[ord::get_db] findMaster $::env(MACRO_DIODE_CELL)]
set rows [lmap row [$block getRows] {$row getBBox}]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [string match clk* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] > [$macro xMin] && [$pin xMax] < [$macro xMax]} continue
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach box $rows {
      set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$diode_master getWidth])}]
      set y [$box yMin]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diodes]]
    $diode setLocation [lindex $best 1] [lindex $best 2]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
  }
}
global_connect
puts "macro diodes: $diodes"
