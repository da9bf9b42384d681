# LIMITS

set insertion_limit {core 3.0 rx 2.7 tx 2.7 time 2.7}
set skew_limit 0.6
set corner $::env(FC_CORNER)
set mode $::env(FC_MODE)
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "FAIL: $message"
    incr failures
}

source [file dirname [info script]]/../flow/read_corner.tcl

# DOMAIN OF EACH SINK

# A sink belongs to the root clock mux that its clock pin traces back to, through tree buffers
# and clock gates. In shift mode scan_clk passes the same muxes, and the trees are also
# judged together below.
set block [ord::get_db_block]
set ::domain_of_net {}
proc domain_of {net} {
    set name [$net getName]
    if {[dict exists $::domain_of_net $name]} { return [dict get $::domain_of_net $name] }
    set domain ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {u_([a-z]+)_clk_mux} [$inst getName] -> domain]} break
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set domain [domain_of [$input getNet]] }
    }
    dict set ::domain_of_net $name $domain
    return $domain
}

# LATENCY AND SKEW

# Every register clock pin and every SRAM port clock counts. The register list holds the SRAM
# clocks already; the BIST clocks are tied off and have no arrival.
set clock_pins [all_registers -clock_pins -edge_triggered]

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set arrivals {}
set sink_slews {}
set sinks 0
set macro_sinks 0
set spare_sinks 0
foreach pin $clock_pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[regexp {lgcp} [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
        incr macro_sinks
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[get_full_name $pin] has no clock net"; continue }
    # A spare register is untouchable and holds its clock pin on a tie cell, so it has no clock.
    if {[$inst isDoNotTouch] && [tied $net]} { incr spare_sinks; continue }
    set domain [domain_of $net]
    if {$domain eq ""} { fail "[get_full_name $pin] traces back to no root clock mux"; continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        fail "[get_full_name $pin] has no clock arrival"
        continue
    }
    dict lappend arrivals $domain [list $early $late [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { dict lappend sink_slews $domain [list $slew [get_full_name $pin]] }
    incr sinks
}
if {$sinks == 0} { fail "no clock sinks found" }
if {$spare_sinks > 0} { puts "spare registers with a tied clock, not judged: $spare_sinks" }

if {$macro_sinks != 19} { fail "found $macro_sinks SRAM clock pins, not 19" }

# In shift mode scan_clk reaches the four trees through their root muxes, and all its sinks form
# one domain, held to the limit of a domain other than core.
if {$mode eq "shift"} {
    dict set insertion_limit scan 2.7
    dict set arrivals scan [concat {*}[dict values $arrivals]]
}

puts [format "%-6s %-6s %-6s %7s %9s %9s %9s  %s" corner mode domain sinks first_ns last_ns skew_ns "latest sink"]
foreach domain [lsort [dict keys $insertion_limit]] {
    if {![dict exists $arrivals $domain]} { fail "no sinks in the $domain domain"; continue }
    set entries [dict get $arrivals $domain]
    set by_late [lsort -real -index 1 $entries]
    set first [lindex $by_late 0 1]
    set last [lindex $by_late end 1]
    set skew [expr {$last - $first}]
    puts [format "%-6s %-6s %-6s %7d %9.3f %9.3f %9.3f  %s" $corner $mode $domain [llength $entries] $first $last $skew [lindex $by_late end 2]]
    if {$last > [dict get $insertion_limit $domain]} {
        fail [format "%s insertion %.3f ns is over %.1f ns (%s %s)" $domain $last [dict get $insertion_limit $domain] $corner $mode]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns is over %.1f ns (%s %s)" $domain $skew $skew_limit $corner $mode]
    }
}

# CLOCK PIN SLEW

# Every judged sink's clock pin slew is held to the cell library's transition limit of the
# corner, the binding rule where the constraints set none, and the tree's slow-corner aim is
# printed beside it.
set library [open $platform/lib/sg13g2_stdcell_$cell_corner.lib]
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [read $library] -> library_limit]} {
    fail "no default_max_transition in the cell library of $corner"
    set library_limit 0
}
close $library
# A lower limit can be given for a test of this check.
if {[info exists ::env(FC_CLOCK_PIN_SLEW_LIMIT)]} { set library_limit $::env(FC_CLOCK_PIN_SLEW_LIMIT) }
foreach domain [lsort [dict keys $sink_slews]] {
    set worst [lindex [lsort -real -index 0 [dict get $sink_slews $domain]] end]
    puts [format "clock pin slew: %-6s worst %.3f ns at %s, limit %.3f ns (tree aim 0.20 ns at slow)" \
        $domain [lindex $worst 0] [lindex $worst 1] $library_limit]
    if {[lindex $worst 0] > $library_limit} {
        fail [format "%s clock pin slew %.3f ns at %s is over %.3f ns" $domain [lindex $worst 0] [lindex $worst 1] $library_limit]
    }
}

# LOCAL CLOCK GATES

# Every gate below the root gates is judged at its clock pin like a sink, with its arrival and
# slew printed for each domain. Its test enable must be scan_en, so that the chains shift
# through it, and its enable must not be tied, since a tied-low gate stops its bank.
# A test enable reaches scan_en through the buffers and inverter pairs that repair put on that net.
proc from_port {net port} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [expr {!$inverted}] } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set gates {}
set wrong_test_enable {}
foreach inst [$block getInsts] {
    if {![regexp {lgcp} [[$inst getMaster] getName]]} continue
    if {[regexp {^u_(core|tx)_clk_gate\.u_gate$} [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { fail "clock gate [$inst getName] has no clock"; continue }
    # An untouchable spare gate holds its clock on a tie cell.
    if {[$inst isDoNotTouch] && [tied $clock_net]} continue
    set domain [domain_of $clock_net]
    if {$domain eq ""} { fail "clock gate [$inst getName] traces back to no root clock mux"; continue }
    if {![from_port [[$inst findITerm SCE] getNet] scan_en]} { lappend wrong_test_enable [$inst getName] }
    set enable [[$inst findITerm GATE] getNet]
    if {$enable eq "NULL" || [tied $enable]} { fail "clock gate [$inst getName] has a tied or open enable" }
    set pin [get_pins [$inst getName]/CLK]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $late] || abs($late) > 1e6} { fail "clock gate [$inst getName] has no clock arrival"; continue }
    dict lappend gates $domain [list $late $slew [$inst getName]]
}
foreach domain [lsort [dict keys $gates]] {
    set entries [dict get $gates $domain]
    set by_late [lsort -real -index 0 $entries]
    set by_slew [lsort -real -index 1 $entries]
    puts [format "clock gates: %-6s %5d, clock pin arrival %.3f to %.3f ns, worst slew %.3f ns at %s" $domain [llength $entries] \
        [lindex $by_late 0 0] [lindex $by_late end 0] [lindex $by_slew end 1] [lindex $by_slew end 2]]
    if {[lindex $by_slew end 1] > $library_limit} {
        fail [format "%s clock gate pin slew %.3f ns at %s is over %.3f ns" $domain [lindex $by_slew end 1] [lindex $by_slew end 2] $library_limit]
    }
}
if {[dict size $gates] == 0} { puts "clock gates: none below the root gates" }
if {[llength $wrong_test_enable] > 0} {
    fail "[llength $wrong_test_enable] clock gates have a test enable that scan_en does not drive, such as [lindex $wrong_test_enable 0]"
}

# CLOCK SLEW

# A limit that the constraints set on clock paths is checked here, at every pin of the tree.
set handle [open $::env(FC_SDC)]
set constraints [read $handle]
close $handle
if {[regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $constraints -> slew_limit]} {
    set worst 0.0
    set worst_pin ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
    }
    puts [format "clock slew: worst %.3f ns at %s, limit %.3f ns" $worst $worst_pin $slew_limit]
    if {$worst > $slew_limit} { fail [format "clock slew %.3f ns at %s is over %.3f ns" $worst $worst_pin $slew_limit] }
} else {
    puts "clock slew: the constraints set no clock-path limit"
}

exit [expr {$failures > 0}]
