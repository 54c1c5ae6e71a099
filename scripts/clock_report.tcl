# insertion delay and skew over every register clock pin and macro clock pin, for one mode and corner
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS_DIR)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# design
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__[dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner].lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $views/${macro}_TT_1p8V_25C.lib
}
# the layout is read as DEF, and the parasitics are the sign-off's own where its SPEF is given, else
# extracted here with the kit's rules for the corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef $views/$macro.lef
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# a SPEF is read with its own divider; an extraction is written out and read back, since only a SPEF
# that is read annotates the timer
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_parasitics $::env(CLOCK_SPEF)
} elseif {$::env(CLOCK_PARASITICS) eq "extracted"} {
  foreach {layer ohms} $::env(CLOCK_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
  set spef [file join $::env(CLOCK_DIR) $mode-$corner.spef]
  write_spef $spef
  read_parasitics $spef
} else {
  estimate_parasitics -placement
}

# arrivals
# insertion is the late arrival of the rising edge at the pin, with the constraints' derates; skew is
# the spread of those arrivals over all clocks of the mode, since every path between them is timed
set failures {}
set registers 0
set macros 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {[$master isBlock]} {
    incr macros
  } else {
    incr registers
  }
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $late eq "" || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    set name [get_full_name $clock]
    if {![info exists latest($name)] || $late > $latest($name)} {
      set latest($name) $late
      set latest_pin($name) [get_full_name $pin]
    }
    if {![info exists earliest($name)] || $late < $earliest($name)} {
      set earliest($name) $late
      set earliest_pin($name) [get_full_name $pin]
    }
  }
}

puts "clock report: mode $mode, corner $corner, $registers register clock pins, $macros macro clock pins"
if {$registers == 0 || $macros == 0} {
  lappend failures "no register or no macro clock pin was found"
}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] clock pins see no clock, the first [lindex $unclocked 0]"
}

set mode_latest -1e9
set mode_earliest 1e9
foreach name [lsort [array names latest]] {
  puts [format "  %-8s insertion %.3f ns at %s" $name $latest($name) $latest_pin($name)]
  puts [format "  %-8s earliest  %.3f ns at %s" $name $earliest($name) $earliest_pin($name)]
  puts [format "  %-8s skew      %.3f ns" $name [expr {$latest($name) - $earliest($name)}]]
  if {$latest($name) > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns is over the limit of %.3f ns" $name $latest($name) $max_insertion]
  }
  set mode_latest [expr {max($mode_latest, $latest($name))}]
  set mode_earliest [expr {min($mode_earliest, $earliest($name))}]
}
if {[array size latest] == 0} {
  lappend failures "no clock arrives at any register"
} else {
  set skew [expr {$mode_latest - $mode_earliest}]
  puts [format "  all      skew      %.3f ns (limit %.3f ns), insertion %.3f ns (limit %.3f ns)" $skew $max_skew $mode_latest $max_insertion]
  if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns is over the limit of %.3f ns" $skew $max_skew]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures { puts "CLOCK REPORT FAIL: $failure" }
  exit 1
}
puts "CLOCK REPORT PASS: mode $mode, corner $corner"
