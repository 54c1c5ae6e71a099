set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline
# the margin is rounded up to whole sites and rows, so that the core keeps its exact size
set site_width 0.46
set row_height 2.72
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

# macro rows
# every macro sits where the gap between the east sides of its supply ring falls on a reserved met4 track,
# so that both sides lie between reserved tracks and the straps reach them in line
set reserved_offset $::env(RESERVED_TRACK_OFFSET)
set reserved_pitch $::env(RESERVED_TRACK_PITCH)
set north {}
set south {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  switch -regexp -- [$inst getName] {
    {^u_wb_(be|data[0-3])[./]} { lappend north $inst }
    {^u_rb_data[0-3][./]} { lappend south $inst }
    {^u_ecc_store[./]} { set ecc_store $inst }
    default { error "macro [$inst getName] has no place in the floorplan" }
  }
}
lappend south $ecc_store
if {[llength $north] != 5 || [llength $south] != 5} {
  error "expected five macros in each row, found [llength $north] north and [llength $south] south"
}

proc ring_gap {master} {
  foreach net {vccd1 vssd1} {
    set east($net) {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met4" && ($east($net) eq "" || [$box xMin] > [lindex $east($net) 0])} {
          set east($net) [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  expr {([lindex $east(vccd1) 1] + [lindex $east(vssd1) 0]) / 2.0}
}

# a ring side must not share a gap between reserved tracks with a core strap, which sit in every fifth gap
set strap_gaps [expr {round($::env(STRAP_PITCH) / 2.0 / $reserved_pitch)}]
proc place_row {insts west bottom orientation gap} {
  global dbu reserved_offset reserved_pitch strap_gaps
  set placed {}
  foreach inst $insts {
    set master [$inst getMaster]
    set centre [expr {[ring_gap $master] / double($dbu)}]
    set track [expr {int(ceil(($west + $centre - $reserved_offset) / $reserved_pitch))}]
    while {$track % $strap_gaps in {0 1}} { incr track }
    set x [expr {$reserved_offset + $track * $reserved_pitch - $centre}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list [$inst getName] [format %.2f $x]]
    set west [expr {$x + [$master getWidth] / double($dbu) + $gap}]
  }
  return $placed
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set gap $::env(MACRO_GAP)
set north_height [expr {[[[lindex $north 0] getMaster] getHeight] / double($dbu)}]
set north_bottom [expr {$core_top - $::env(STRIP_NORTH) - $north_height}]
puts "north row: [place_row $north [expr {$core_left + $::env(NORTH_WEST)}] $north_bottom MX $gap]"
set south_bottom [expr {$core_bottom + $::env(STRIP_SOUTH)}]
puts "south row: [place_row $south [expr {$core_left + $::env(SOUTH_WEST)}] $south_bottom R0 $gap]"
set south_top [expr {$south_bottom + [[[lindex $south 0] getMaster] getHeight] / double($dbu)}]

# keep-out for the chip's ring oscillators
set keepout $::env(KEEPOUT_SIZE)
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# rows and taps
# the halo across the rows is over half a macro gap, so the gaps are left to the buses that pass them;
# rows beside the keep-out end at its edge
cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  set site [$row getSite]
  set sites [expr {($x1 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
  }
}
# rows left shorter than a tap distance between the halos of two macros get no tap, so they are removed
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $::env(ROW_MIN_LENGTH) * $dbu} { odb::dbRow_destroy $row }
}
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# pins
set keepout_bottom [expr {$die_height - $keepout}]
set fabric_write [get_ports {axi_aw* axi_w*}]
set fabric_read [get_ports {axi_ar* axi_r* axi_b*}]
set scheduler_read [get_ports {sch_r*}]
set scheduler_write [get_ports {sch_cmd* sch_w*}]
set configuration [get_ports {cfg_*}]
set test [get_ports {clk_cfg rst_n rst_cfg_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $fabric_write -region left:$north_bottom-$die_height
set_io_pin_constraint -pin_names $fabric_read -region left:$south_top-$north_bottom
set_io_pin_constraint -pin_names $scheduler_read -region right:0-$south_top
set_io_pin_constraint -pin_names $scheduler_write -region right:$south_top-$keepout_bottom
set_io_pin_constraint -pin_names $configuration -region bottom:0-[expr {$die_width / 2}]
set_io_pin_constraint -pin_names $test -region bottom:*

# clk enters at the gap between the third and fourth read buffer macros, under the channel
set clock_x [expr {([[[lindex $south 2] getBBox] xMax] + [[[lindex $south 3] getBBox] xMin]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer met2 -location [list [expr {floor($clock_x / 0.46) * 0.46 + 0.23}] 0] -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 1 -min_distance_in_tracks \
  -exclude top:* -exclude right:$keepout_bottom-$die_height
