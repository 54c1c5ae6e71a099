# scan flops
# each flop is replaced by the scan flop of the same function and drive under its own name, so that the
# equivalence proof still pairs it with the RTL's register; scan data stays open until stitching
set scan_enable [$block findNet scan_en]
set libraries [[ord::get_db] getLibs]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df(xtp|rtp|stp|rtn))_(\d+)$} [$master getName] -> kind - drive]} continue
  set scan_master ""
  foreach library $libraries {
    set found [$library findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$found ne "NULL"} { set scan_master $found }
  }
  if {$scan_master eq ""} {
    foreach library $libraries {
      set found [$library findMaster sky130_fd_sc_hd__s${kind}_1]
      if {$found ne "NULL"} { set scan_master $found }
    }
  }
  if {$scan_master eq ""} { error "no scan flop for [$master getName]" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"
