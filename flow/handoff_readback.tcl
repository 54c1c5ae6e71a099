# the block's abstract and one corner's timing model, read as the chip will read them
set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner $::env(HANDOFF_CORNER)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design [file rootname [file tail $::env(HANDOFF_WRAPPER)]]

# abstract
set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
if {$master eq "NULL"} {
  error "readback: $::env(HANDOFF_LEF) has no macro $::env(HANDOFF_TOP)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "readback lef: %s %s, %.3f x %.3f um, %d pins" [$master getName] [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]
set pin_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr pin_layers "[$mterm getSigType] [[$box getTechLayer] getName]"
    }
  }
}
dict for {key count} $pin_layers {
  puts "readback lef: pin shapes $key $count"
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
dict for {layer count} $obstruction_layers {
  puts "readback lef: obstruction $layer $count"
}

# timing model
set block [get_full_name [lindex [get_cells *] 0]]
set_load $::env(HANDOFF_LOAD) [all_outputs]
set_input_transition 0 [all_inputs]

# arcs at the ports that the block's own timing sampled: the largest setup and hold check, and the latest
# and earliest clock-to-output, from every clock pin
proc port_arcs {port} {
  set found {}
  foreach clock $::env(HANDOFF_CLOCK_PORTS) {
    sta::redirect_string_begin
    report_edges -from $::block/$clock -to $::block/$port -digits 3
    set text [sta::redirect_string_end]
    set role ""
    foreach line [split $text "\n"] {
      if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} continue
      if {![regexp {^\s+\S+ -> \S+ ([-0-9.]+):([-0-9.]+)} $line -> early late]} continue
      switch -- $role {
        setup { dict lappend found setup $late }
        hold { dict lappend found hold $late }
        default { dict lappend found output_max $late; dict lappend found output_min $early }
      }
    }
  }
  return $found
}

set samples [open $::env(HANDOFF_PORTS)]
while {[gets $samples line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line case port direction delay
  if {$case ne "model"} continue
  set arcs [port_arcs $port]
  set key [dict get {input,max setup input,min hold output,max output_max output,min output_min} $direction,$delay]
  if {![dict exists $arcs $key]} {
    puts "readback liberty: $corner $port $direction $delay no arc"
    continue
  }
  set value [tcl::mathfunc::[expr {$key eq "output_min" ? "min" : "max"}] {*}[dict get $arcs $key]]
  puts [format "readback liberty: %s %s %s %s %.3f" $corner $port $direction $delay $value]
}
close $samples

# the same outputs with an ideal clock at the block's clock pins, as a chip sees them before its tree
foreach clock $::env(HANDOFF_CLOCK_PORTS) {
  create_clock -name $clock -period 100 [get_ports $clock]
}
set_output_delay 0 -clock [lindex $::env(HANDOFF_CLOCK_PORTS) 0] [all_outputs]
set samples [open $::env(HANDOFF_PORTS)]
while {[gets $samples line] >= 0} {
  lassign $line case port direction delay
  if {$case ne "model" || $direction ne "output"} continue
  set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "readback ideal clock: $corner $port $delay no path"
    continue
  }
  set points [get_property [lindex $ends 0] points]
  puts [format "readback ideal clock: %s %s %s arrival %.3f" $corner $port $delay [get_property [lindex $points end] arrival]]
}
close $samples
