# detailed route
# met1 to met4 only, since met5 belongs to the chip; the reserved met4 tracks are blockages
set_thread_count $::env(THREADS)
source $flow/padding.tcl
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antennas
# the router's own cure leaves long runs over their side-area ratio, so diodes go in on the routed wires,
# are legalized with the padding before fill, and the nets they touch are routed again, for at most
# ANTENNA_ROUNDS rounds
for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas]
  puts "antennas: round $round, $violations nets over their ratio"
  if {$violations == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
puts "antennas: [check_antennas] nets over their ratio after repair"

# fill
# fill cells without devices only, so that the padding beside the padded cells stays free of them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
