# balance
# the gate branch and the configuration clock are brought up to the latest tap leaves by delay cells
# ahead of their first cell, and then every leaf buffer whose registers see the clock early gets delay
# cells ahead of it; the target stays that of the latest tap leaves, so balancing adds no insertion delay
set_propagated_clock [all_clocks]

proc net_arrival {net} {
  set latest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc latest_arrival {nets} {
  set latest 0
  foreach net $nets { set latest [expr {max($latest, [net_arrival $net])}] }
  return $latest
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc add_delay {iterm} {
  global delay_master
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect [clock_cell $delay_master delay_[incr ::delay_count] $x $y $source]
}

set delay_count 0
set leaf_names [lmap net $leaf_nets {$net getName}]
foreach kind {leaf gated config} {
  set branch_nets($kind) [lmap name [lsearch -all -inline -glob $leaf_names clk_net_${kind}_*] {$block findNet $name}]
}
set gate_input [[[$gate_root getFirstOutput] getInst] findITerm A]
set config_input [$clock_mux findITerm A0]
set shift_input [$clock_mux findITerm A1]
set step $::env(CLOCK_DELAY_STEP)

estimate_parasitics -placement
set target [latest_arrival $branch_nets(leaf)]
puts [format "balance: latest tap leaf %.3f ns" $target]

# branches
foreach branch [list [list $gate_input $branch_nets(gated)] [list $config_input $branch_nets(config)]] {
  lassign $branch input leaves
  for {set added 0} {$added < 40} {incr added} {
    if {$target - [latest_arrival $leaves] < $step} break
    add_delay $input
    estimate_parasitics -placement
  }
  puts "balance: [[$input getInst] getName]/[[$input getMTerm] getName] takes $added delay cells"
}

# the shift path of the clock mux follows the functional one to within half a step. Within a whole step
# the configuration registers were the earliest of clk in shift, 0.16 ns ahead of their func arrival, and
# set its skew at 0.603 ns at ss (run r20)
for {set added 0} {$added < 40} {incr added} {
  if {[pin_arrival $config_input] - [pin_arrival $shift_input] < $step / 2.0} break
  add_delay $shift_input
  estimate_parasitics -placement
}
puts "balance: [$clock_mux getName]/A1 takes $added delay cells"

# early leaves
for {set round 0} {$round < 3} {incr round} {
  set delayed 0
  foreach net [concat $branch_nets(leaf) $branch_nets(gated) $branch_nets(config)] {
    if {$target - [net_arrival $net] < $step} continue
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
      if {[$iterm isInputSignal]} { add_delay $iterm }
    }
    incr delayed
  }
  estimate_parasitics -placement
  puts "balance: round $round delayed $delayed leaf buffers"
  if {$delayed == 0} break
}

global_connect
set_dont_touch [lmap inst $clock_cells {get_cells [$inst getName]}]
