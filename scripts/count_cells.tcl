# Usage: tclsh scripts/count_cells.tcl NETLIST
# Counts the cells of a flat netlist by the unit named in the first level of each instance name.
set netlist [open [lindex $argv 0]]
set count_of {}
set total 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
    set unit top
    if {[regexp {^([^./]+)[./]} $name -> first]} { set unit $first }
    regsub {\[\d+\]$} $unit {} unit
    dict incr count_of $unit
    incr total
}
close $netlist
puts [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $count_of]] { puts [format "%-24s %8d" $unit [dict get $count_of $unit]] }
puts [format "%-24s %8d" total $total]
