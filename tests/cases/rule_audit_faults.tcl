# makes one copy of the routed database for each audited rule, broken in that rule alone
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set out $::env(BAD_DIR)

proc stripe {net_name layer x1 y1 x2 y2} {
  global block tech dbu
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  return $swire
}

# a met4 wire on the reserved track nearest x = 1000 um, in the channel at y = 900 um
set track ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met4" || [$box yMin] > 900 * $dbu || [$box yMax] < 920 * $dbu} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box xMax] - [$box xMin] < $dbu && ($track eq "" || abs($x - 1000) < abs($track - 1000))} { set track $x }
}
if {$track eq ""} { error "no reserved met4 track found" }
set swire [stripe VSS met4 [expr {$track - 0.15}] 900.0 [expr {$track + 0.15}] 920.0]
write_db $out/reserved_track.odb
odb::dbSWire_destroy $swire

# a met5 shape
set swire [stripe VSS met5 1000.0 900.0 1010.0 901.6]
write_db $out/met5.odb
odb::dbSWire_destroy $swire

# a met2 wire on a trunk net of the clock, far from its pins
set net [$block findNet clk_net_centre]
set box [[$net getWire] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set swire [stripe clk_net_centre met2 $x $y [expr {$x + 0.14}] [expr {$y + 10.0}]]
write_db $out/clock_met2.odb
odb::dbSWire_destroy $swire

# a padded scan flop moved to abut its right-hand neighbour
set done 0
foreach inst [$block getInsts] {
  if {$done || ![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax] || [$other_box xMin] > [$box xMax] + 3 * 460} continue
    if {[string match sky130_fd_sc_hd__fill_* [[$other getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$other_box xMin] - [$box xMax]}] $y
    puts "moved [$inst getName] against [$other getName]"
    set done 1
    break
  }
}
if {!$done} { error "no scan flop with a near neighbour" }
write_db $out/padding.odb
