# clock network
# walked from the clock ports through buffers, inverters, gates and the clock mux; a net that reaches a
# register or macro clock pin is a leaf net, and every other net of the network is trunk
proc is_register {inst} {
  if {[[$inst getMaster] isBlock]} { return 1 }
  foreach output {Q Q_N} {
    if {[$inst findITerm $output] ne "NULL"} { return 1 }
  }
  return 0
}

proc clock_network {block ports} {
  set trunk {}
  set leaves {}
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set leaf 1
        continue
      }
      set entered [[$iterm getMTerm] getName]
      if {[$inst findITerm GCLK] ne "NULL" && $entered ne "CLK"} continue
      if {[string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]] && $entered eq "S"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$leaf} { lappend leaves $net } else { lappend trunk $net }
  }
  list $trunk $leaves
}
