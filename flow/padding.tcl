# padding
# scan flops, 4:1 muxes and every cell with four or more inputs get one site on each side; the padding
# lives in the session only, so every stage sets it again before it legalizes
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} continue
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    if {$inputs >= 4 || [string match *__mux4_* [$master getName]] || [string match *__sdf* [$master getName]]} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
# conb_1 and and2_0 beside some cells (o21ai_0 and o21ai_1 among them) break the kit's npc.2 spacing
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
