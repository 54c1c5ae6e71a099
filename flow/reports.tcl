# timing
file mkdir $reports
if {![info exists parasitics]} { set parasitics {estimate_parasitics -placement} }
{*}$parasitics
report_tns > $reports/tns.rpt
report_wns > $reports/wns.rpt
report_worst_slack -max >> $reports/wns.rpt
report_worst_slack -min >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
