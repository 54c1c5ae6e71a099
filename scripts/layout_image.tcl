# picture of a placed or routed layout for the README
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $views/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the reserved-track blockages would cover the whole picture, so this copy of the layout drops them
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# so do the supply straps and rails, which hide the cells
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# each macro is labelled with its wrapper's instance name, which fits in its outline
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst rename [regsub {\.u_macro$} [$inst getName] ""]
  }
}

save_image -resolution 4 $::env(LAYOUT_IMAGE)
