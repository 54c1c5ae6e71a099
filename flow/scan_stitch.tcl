# scan chains
# the die is cut into as many vertical slices as there are chains, each with the same number of scan flops;
# a chain climbs the west half of its slice and comes back down the east half, so both of its ends lie near
# the scan pins on the south edge
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst isBlock]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops for $chains chains" }

# first stages of synchronizers
# a flop whose data comes straight from a tie cell or a port takes an asynchronous change, so it must
# not be the end of a chain
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { return 1 }
  }
  return 0
}

proc compare_keys {a b} {
  foreach index {1 2 3} {
    set difference [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$difference != 0} { return [expr {$difference < 0 ? -1 : 1}] }
  }
  return 0
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set slice [lrange $flops $first $last]
  set middle [lindex $slice [expr {[llength $slice] / 2}] 1]
  set keys [lmap flop $slice {
    lassign $flop inst x y
    if {$x < $middle} { list $inst 0 [expr {$y / $band}] $x } else { list $inst 1 [expr {-($y / $band)}] [expr {-$x}] }
  }]
  set order [lmap item [lsort -command compare_keys $keys] {lindex $item 0}]

  # keep synchronizer first stages off both ends
  foreach end {0 end} {
    if {[first_stage [lindex $order $end]]} {
      set swap [expr {$end eq "0" ? 1 : [llength $order] - 2}]
      while {[first_stage [lindex $order $swap]]} { incr swap [expr {$end eq "0" ? 1 : -1}] }
      set held [lindex $order $end]
      lset order $end [lindex $order $swap]
      lset order $swap $held
    }
  }

  set scan_in [$block findNet "scan_in\[$chain\]"]
  set previous $scan_in
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the scan output port is driven by a buffer on the last flop's output, in place of the tie cell
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}
global_connect
puts "scan chains: $lengths"
