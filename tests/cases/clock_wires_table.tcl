# reads the clock wire table named by ECO1_RELEASE_CLOCK_WIRES as the ECO's detailed routes do
set flow [file join [pwd] flow]
source $flow/eco1_clock_hold.tcl
eco1_release_clock_table
puts "clock wires table: [llength $::eco1_release_nets] nets"
