source $flow/padding.tcl

# global placement
set_dont_use $::env(DONT_USE_CELLS)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan stitching
source $flow/scan_stitch.tcl
