set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS_DIR)
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# timing views
# the SRAMs have a typical view only, which both corners read; the constraints derate it
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__[dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner].lib
    foreach macro $macros {
      read_liberty -corner $corner $views/${macro}_TT_1p8V_25C.lib
    }
  }
} else {
  read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach macro $macros {
    read_liberty $views/${macro}_TT_1p8V_25C.lib
  }
}

# layout views and design
if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
} else {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro $macros {
    read_lef $views/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design pesaro_wcb
}

# constraints and parasitics
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)

# extraction
# each corner is extracted on its own and read for that corner alone. The fast corner takes the kit's
# minimum rules with the sign-off's via resistances, which brought hold at ff to within 5 ps of the sign-off
# on run r11; the kit's maximum rules put setup at ss 245 ps below the sign-off there, so the slow corner
# keeps the platform's rules, 127 ps below. The via resistances are put back after the extraction.
proc extract_corners {} {
  set tech [ord::get_db_tech]
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  foreach corner $::env(CORNERS) {
    set kept {}
    if {$corner eq "fast"} {
      set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
      foreach {layer ohms} $::env(CUT_OHMS) {
        set cut [$tech findLayer $layer]
        lappend kept $cut [$cut getResistance]
        $cut setResistance $ohms
      }
    } else {
      set rules $::platform/rcx_patterns.rules
    }
    extract_parasitics -ext_model_file $rules
    write_spef $::out/$::env(DESIGN)_$corner.spef
    read_spef -corner $corner $::out/$::env(DESIGN)_$corner.spef
    foreach {cut ohms} $kept {
      $cut setResistance $ohms
    }
  }
}
