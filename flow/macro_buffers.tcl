# SRAM input buffers
# an SRAM input has 0.06 um2 of gate, so a few tens of um of met3 or met4 break its antenna ratio. Diodes
# on those nets did not serve: the router's repair finds no row beside the pins on the macros' east and
# west edges, and the sign-off credited no diode to a top or bottom pin whose net ran 34 um on met4 (771
# against 400). Every input but the clocks is therefore driven by a buffer of its own at the nearest row
# site, so that the net into the pin stays short; constants from tie cells are left as they are.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_INPUT_BUFFER)]
foreach mterm [$buffer_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT { set buffer_input [$mterm getName] }
    OUTPUT { set buffer_output [$mterm getName] }
  }
}
set rows [lmap row [$block getRows] {$row getBBox}]
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "INPUT" || [string match clk* [[$iterm getMTerm] getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    foreach box $rows {
      set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [$buffer_master getWidth])}]
      set y [$box yMin]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    set index [expr {[llength $buffers] + 1}]
    set buffer [odb::dbInst_create $block $buffer_master macro_input_buffer_$index]
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_input_$index]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm $buffer_input] connect $net
    [$buffer findITerm $buffer_output] connect $output
    lappend buffers $buffer
  }
}
global_connect
set_dont_touch [lmap buffer $buffers {get_cells [$buffer getName]}]
puts "macro input buffers: [llength $buffers]"
