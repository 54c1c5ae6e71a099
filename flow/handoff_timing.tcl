# one corner only: with two loaded, the fast view takes the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set views $::env(VIEWS_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob $views/*_TT_1p8V_25C.lib]] {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIBERTY)

# port timing of the block for the read-back
# for each interface, the inputs with the least setup and hold slack and the outputs with the latest
# and earliest arrival, in the model's own constraints and again with the clock ports' driving cells
proc path_figures {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set clock [get_property $end endpoint_clock]
  set period [expr {$clock eq "" ? 0 : [get_property $clock period]}]
  list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] [get_property $end slack] $period
}

proc port_rows {ports label} {
  set rows {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set figures [path_figures -from $port -path_delay $delay]
      } else {
        set figures [path_figures -to $port -path_delay $delay]
      }
      if {$figures eq {}} {
        lappend rows [list $label $name $direction $delay - - - -]
      } else {
        lappend rows [list $label $name $direction $delay {*}[lmap value $figures {format %.3f $value}]]
      }
    }
  }
  return $rows
}

proc pick {rows direction delay column order} {
  set chosen [lsearch -all -inline -index 3 [lsearch -all -inline -index 2 $rows $direction] $delay]
  set chosen [lsearch -all -inline -not -index $column $chosen -]
  lindex [lsort -real -$order -index $column $chosen] 0 1
}

set samples {}
foreach prefix $::env(HANDOFF_PORT_GROUPS) {
  set rows [port_rows [get_ports ${prefix}*] model]
  foreach {direction delay column order} {input max 6 increasing input min 6 increasing output max 5 decreasing output min 5 increasing} {
    set name [pick $rows $direction $delay $column $order]
    if {$name ne "" && $name ni $samples} {
      lappend samples $name
    }
  }
}

set report [open $::env(HANDOFF_PORTS) w]
puts $report "# corner $corner: case port direction delay port_arrival end_arrival slack capture_period (ns)"
foreach row [port_rows [get_ports $samples] model] {
  puts $report [join $row " "]
}
source $::env(HANDOFF_CLOCK_DRIVERS)
foreach row [port_rows [get_ports $samples] block] {
  puts $report [join $row " "]
}
close $report
