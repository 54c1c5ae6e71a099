# marker rounds of an ECO's detailed route
# what a detailed route leaves is routed again with the wires of every net that a marker names taken off,
# and the rounds end after three rounds without a new low. In run r15 one round went from 91 to 95
# violations in a crowded corner of u_evict, where the stage had stopped before; from there the marker nets
# alone went to 22 and 0. A round that does not lower the count can take off, in the next round, the wires
# of every net with a pin within ECO_MARKER_HALO um of a marker too (twice that after a second such
# round), which made things worse at 3 um.

proc route_markers {file} {
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

proc marker_nets {file halo} {
  set report [open $file]
  set text [read $report]
  close $report
  set names {}
  foreach name [regexp -all -inline {net:(\S+)} $text] {
    if {[string match net:* $name] || $name in {VDD VSS}} continue
    dict set names $name 1
  }
  if {$halo > 0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set boxes {}
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend boxes [list [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
        [expr {round(($x2 + $halo) * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}]]
    }
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area ax1 ay1 ax2 ay2
        if {[$box xMax] < $ax1 || [$box xMin] > $ax2 || [$box yMax] < $ay1 || [$box yMin] > $ay2} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          dict set names [$net getName] 1
        }
        break
      }
    }
  }
  return [dict keys $names]
}

proc marker_rounds {reports left prefix} {
  set low $left
  set stalls 0
  for {set round 0} {$round < $::env(ECO_MARKER_ROUNDS) && $left > 0} {incr round} {
    global_route -start_incremental
    set names [marker_nets $reports/route_drc.rpt [expr {$stalls * $::env(ECO_MARKER_HALO)}]]
    foreach name $names {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_markers.rpt
    eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set before $left
    set left [route_markers $reports/route_drc.rpt]
    puts "$prefix: marker round $round routes [llength $names] nets again, $before -> $left violations"
    if {$left < $low} {
      set low $left
      set stalls 0
    } else {
      incr stalls
      if {$stalls >= 3} break
    }
  }
  return $left
}
