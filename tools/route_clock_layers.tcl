# the router's own per-net layer range keeps the clock trunk on met3 and met4, apart from the ways into
# pins; set_routing_layers -clock covers only nets that reach no clock pin, which leaves out the nets
# into the clock gates
source $flow/../scripts/clock_network.tcl
lassign [clock_network $block {clk clk_cfg}] trunk leaves
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) [get_nets [lmap net $trunk {$net getName}]]
puts "clock trunk layers: [llength $trunk] nets on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_CLK_ROUTING_LAYER)"
