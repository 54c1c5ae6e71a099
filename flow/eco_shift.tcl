# hold in shift
# the ECO of the release repaired hold in func only; here the scan shift constraints alone time the
# layout, so that hold at ff in shift gets the same margin as func
if {[catch extract_corners message]} {
  error "eco shift: the router's extraction of $::env(LOAD_DB) failed ($message)"
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
proc figure_line {} {
  format "setup %.3f ns (%d ends), hold %.3f ns (%d ends)" [worst_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]
}
puts "eco shift: before, extracted: [figure_line]"
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_before.rpt

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

remove_fillers
set cells_before [cell_places]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}
foreach hook [expr {[info exists ::env(ROUTE_HOOKS)] ? $::env(ROUTE_HOOKS) : {}}] {
  source $hook
}
global_route -start_incremental

source $flow/../scripts/clock_network.tcl
lassign [clock_network $block {clk clk_cfg}] trunk leaves
set held {}
foreach net [concat $trunk $leaves] {
  set objects [list $net]
  if {[$net getFirstOutput] ne "NULL"} { lappend objects [[$net getFirstOutput] getInst] }
  foreach object $objects {
    if {[$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $flow/padding.tcl
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) {*}$::env(ECO1_HOLD_OPTIONS)
foreach object $held {
  $object setDoNotTouch 0
}

# only the new hold cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
dict for {name place} [cell_places] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $place} continue
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco shift: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "eco shift: repaired, global routes: [figure_line]"
eco1_detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# fill
# the release's ECO stage follows and keeps the fill where it finds nothing to repair
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
