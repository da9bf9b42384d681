lassign $argv netlist wrapper

# The wrapper takes the block's port declarations from the head of its netlist.
set handle [open $netlist]
set declarations {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|\w+\s+\S+\s*\()} $line]} {
        break
    }
}
close $handle
if {![llength $declarations]} { error "$netlist: no port declarations" }

set names [lmap declaration $declarations { lindex $declaration 2 }]
set out [open $wrapper w]
puts $out "module fc_port_chip ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $out "  $direction [string trim "$range $name"];"
}
puts $out "  fc_port u_port ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out
