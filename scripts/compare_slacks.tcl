lassign $argv source_slacks written_slacks label
set tolerance 0.005  ;# ns

proc read_slacks {path} {
    set slacks {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 3} { error "$path: unparsed line: $line" }
        lassign $line pin setup hold
        foreach value [list $setup $hold] {
            if {$value ne "INF" && ![string is double -strict $value]} { error "$path: unparsed slack: $line" }
        }
        if {$setup ne "INF" || $hold ne "INF"} { dict set slacks $pin [list $setup $hold] }
    }
    close $handle
    return $slacks
}

set source [read_slacks $source_slacks]
set written [read_slacks $written_slacks]
if {![dict size $source]} { puts "FAIL: $label: the source constraints time no endpoint"; exit 1 }

# EVERY TIMED ENDPOINT, SETUP AND HOLD

set failures {}
set worst {0.0 ""}
dict for {pin pair} $source {
    if {![dict exists $written $pin]} { lappend failures "$pin is timed by the source constraints only"; continue }
    foreach check {setup hold} from $pair to [dict get $written $pin] {
        if {($from eq "INF") != ($to eq "INF")} { lappend failures "$pin $check: $from against $to"; continue }
        if {$from eq "INF"} continue
        set gap [expr {abs($to - $from)}]
        if {$gap > [lindex $worst 0]} { set worst [list $gap "$pin $check"] }
        if {$gap > $tolerance} { lappend failures [format "%s %s: %.4f ns against %.4f ns" $pin $check $from $to] }
    }
}
dict for {pin pair} $written {
    if {![dict exists $source $pin]} { lappend failures "$pin is timed by the written constraints only" }
}

puts [format "%s: %d endpoints timed, largest slack difference %.4f ns (%s), tolerance %.3f ns" \
    $label [dict size $source] {*}$worst $tolerance]
foreach failure [lrange $failures 0 19] { puts "FAIL: $label: $failure" }
if {[llength $failures] > 20} { puts "FAIL: $label: [expr {[llength $failures] - 20}] more" }
exit [expr {[llength $failures] > 0}]
