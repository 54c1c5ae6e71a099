source $flow/padding.tcl

# scan enable
# the functional mode's case analysis holds scan_en and test_mode constant, which leaves their nets out of
# design repair, so they are freed for one repair and held again after it
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# port buffers
# every port that switches meets a buffer, which the repairs keep
buffer_ports -inputs -outputs

# repair
# no repair swaps pins or rebuilds logic: under the functional mode's case analysis the rebuilt cones
# reached the scan data pins through other gates, and two of the eight chains no longer traced
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement

source $flow/macro_buffers.tcl

# legalization moves cells away from dense spots, which can leave a slew or load over its limit
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
