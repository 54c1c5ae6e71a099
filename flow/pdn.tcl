# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# straps sit in every fifth gap between reserved met4 tracks, VDD and VSS by turns
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
set first_strap [expr {$reserved_offset + $reserved_pitch / 2.0}]
define_pdn_grid -name core -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {fmod($first_strap - $core_left, $strap_pitch)}] -starts_with POWER

# macro ring straps
# a pair of straps runs in line with each macro's east ring sides, which lie in the two gaps beside one
# reserved track
set ring_width 1.74
set ring_spacing 1.66
proc ring_power {inst} {
  global dbu ring_width ring_spacing
  expr {[[$inst getBBox] xMin] / double($dbu) + [ring_gap [$inst getMaster]] / double($dbu) - ($ring_width + $ring_spacing) / 2.0}
}
foreach inst [concat $north $south] {
  add_pdn_stripe -grid core -layer met4 -width $ring_width -spacing $ring_spacing -pitch $strap_pitch \
    -offset [expr {[ring_power $inst] - $core_left}] -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# macro rings
# the ring pairs are carried over each macro on its ring sides, through the ring ends that the run-time LEF
# opens, so that the straps above and below join the ring
set met4 [[ord::get_db_tech] findLayer met4]
foreach inst [concat $north $south] {
  set box [$inst getBBox]
  set power [ring_power $inst]
  foreach net {VDD VSS} centre [list $power [expr {$power + $ring_width + $ring_spacing}]] {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $met4 [expr {round(($centre - $ring_width / 2.0) * $dbu)}] [$box yMin] \
      [expr {round(($centre + $ring_width / 2.0) * $dbu)}] [$box yMax] STRIPE
  }
}
