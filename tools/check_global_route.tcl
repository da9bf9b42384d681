lassign $argv log_file timing_file slack_floor
set failures 0

# OVERFLOW

# The last word of the router on capacity decides. Edges over the derated capacity that still
# have free tracks are counted but pass, and any other overflow fails.
set handle [open $log_file]
set log [read $handle]
close $handle
set last ""
set lines [split $log \n]
foreach line $lines {
    if {[regexp {GRT-9010|GRT-9038\] Overflow:|GRT-0096} $line]} { set last $line }
}
# Where the final congestion table speaks last, its total row gives the overflow.
set table_overflow ""
if {[string match *GRT-0096* $last]} {
    set start [lsearch -exact $lines $last]
    foreach line [lrange $lines $start end] {
        if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+) / +([0-9]+) / +([0-9]+)} $line -> - - total]} {
            set table_overflow $total
            break
        }
    }
}
if {$last eq ""} {
    puts "FAIL: no overflow figure in $log_file"
    incr failures
} elseif {$table_overflow ne ""} {
    if {$table_overflow == 0} {
        puts "overflow: none (final congestion report)"
    } else {
        puts "FAIL: overflow left: $table_overflow tracks in the final congestion report"
        incr failures
    }
} elseif {[regexp {GRT-9010\] ([0-9]+) gcell edges.*all have free tracks} $last -> edges]} {
    puts "overflow: none ($edges gcell edges over the derated capacity, all with free tracks)"
} elseif {[regexp {GRT-9038\] Overflow: ([0-9]+) tracks} $last -> tracks] && $tracks == 0} {
    puts "overflow: none"
} else {
    puts "FAIL: overflow left: [string trim $last]"
    incr failures
}
if {![regexp {Routed nets: [0-9]+} $log]} {
    puts "FAIL: the global route did not finish"
    incr failures
}

# TIMING

set handle [open $timing_file]
set report [read $handle]
close $handle
set clocks 0
foreach {match clock slack} [regexp -all -inline -line {^([a-z_]+_clk)\s+(-?[0-9.]+)$} $report] {
    incr clocks
    if {$slack < $slack_floor} {
        puts [format "FAIL: %s setup slack %.3f ns is under %.3f ns" $clock $slack $slack_floor]
        incr failures
    } else {
        puts [format "%-10s setup slack %.3f ns" $clock $slack]
    }
}
if {[regexp -line {worst slack min (-?[0-9.]+)} $report -> hold]} {
    if {$hold < $slack_floor} {
        puts [format "FAIL: hold slack %.3f ns is under %.3f ns" $hold $slack_floor]
        incr failures
    } else {
        puts [format "hold       slack %.3f ns" $hold]
    }
} else {
    puts "FAIL: no hold slack in $timing_file"
    incr failures
}
if {$clocks != 4} {
    puts "FAIL: $clocks clocks in $timing_file, not 4"
    incr failures
}

exit [expr {$failures > 0}]
