# top ports from the routed netlist
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set lines {}
foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port direction]"
}
if {![llength $lines]} { error "no ports in $::env(CHECK_NETLIST)" }
set out [open $::env(CHECK_PORTS) w]
puts $out [join [lsort $lines] \n]
close $out
puts "ports of $::env(CHECK_TOP): [llength $lines]"
