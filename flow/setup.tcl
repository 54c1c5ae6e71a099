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
