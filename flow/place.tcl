# padding
# scan flops, 4:1 muxes and every cell with four or more inputs get one site on each side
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
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global placement
set_dont_use $::env(DONT_USE_CELLS)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan stitching
source $flow/scan_stitch.tcl
