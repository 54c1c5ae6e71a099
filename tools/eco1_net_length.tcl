# the router's own per-net length bound, for the nets that a repair round of the ECO of release 1.1 routes again
# because they go round (flow/eco1_round.tcl, ECO1_DETOUR_RATIO); such nets are routed first and give way last
dict for {name limit} $detour_limits {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} { error "eco: [llength $nets] nets match $name" }
  set_net_routing -max_length [format %.1f [expr {$limit / double($dbu)}]] $nets
}
puts "eco: [dict size $detour_limits] nets routed again within a length"
