set work [lindex $argv 0]
set corners [lrange $argv 1 end]

# PORT GROUPS

set groups {
    "fabric inputs"   {fab_in_data* fab_in_be* fab_in_sof fab_in_eof fab_in_qid* fab_in_valid fab_out_credit}
    "fabric outputs"  {fab_out_data* fab_out_be* fab_out_sof fab_out_eof fab_out_qid* fab_out_valid fab_in_credit fab_ready}
    "PCS receive"     {rx_data* rx_k* rx_cv}
    "PCS transmit"    {tx_data* tx_k*}
    "sync inputs"     {sync_corr_valid sync_corr* sync_cycle_start}
    "sync outputs"    {sync_rec_*}
    "control inputs"  {por_n port_en rx_los}
    "scan outputs"    {scan_out*}
}

proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns { if {[string match $pattern $port]} { return $group } }
    }
    return ""
}

proc read_ports {path} {
    set ports {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 6} { error "$path: unparsed line: $line" }
        dict set ports [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    if {![dict size $ports]} { error "$path: no ports" }
    return $ports
}

# Worst of a group: least slack, latest late arrival, earliest early arrival.
proc combine {kind old new} {
    if {$new in {INF -}} { return $old }
    if {$old in {INF -}} { return $new }
    expr {$kind eq "late" ? max($old, $new) : min($old, $new)}
}

# FLAT AGAINST MODEL

# The control inputs are bounded by a maximum delay that ignores the clock's latency, which a
# model folds into its setup arcs, so their difference is given apart.
set bounded {"control inputs"}
set largest {budgets {0.0 ""} bounded {0.0 ""}}
set status 0
puts "=============== ======  ==================  ==================  ==================  =================="
puts "Port group      Corner  Setup slack         Hold slack          Clock to output     Clock to output"
puts "                        flat / model        flat / model        max, flat / model   min, flat / model"
puts "=============== ======  ==================  ==================  ==================  =================="
foreach corner $corners {
    set flat [read_ports $work/flat_$corner.txt]
    set model [read_ports $work/model_$corner.txt]
    set worst {}
    dict for {port figures} $flat {
        set group [group_of $port]
        if {$group eq ""} continue
        if {![dict exists $model $port]} { puts stderr "FAIL: $port is missing from the model's wrapper"; set status 1; continue }
        foreach view {flat model} values [list $figures [dict get $model $port]] {
            foreach kind {setup hold late early} value [lrange $values 1 end] {
                set key [list $group $view $kind]
                dict set worst {*}$key [combine $kind [expr {[dict exists $worst {*}$key] ? [dict get $worst {*}$key] : "-"}] $value]
            }
        }
    }
    foreach {group patterns} $groups {
        if {![dict exists $worst $group]} continue
        set cells {}
        foreach kind {setup hold late early} {
            set from [dict get $worst $group flat $kind]
            set to [dict get $worst $group model $kind]
            if {$from in {INF -} && $to in {INF -}} { lappend cells "-"; continue }
            if {$from in {INF -} || $to in {INF -}} {
                puts stderr "FAIL: $group $kind at $corner: flat $from, model $to"
                set status 1
                lappend cells "$from / $to"
                continue
            }
            set gap [expr {abs($to - $from)}]
            set which [expr {$group in $bounded ? "bounded" : "budgets"}]
            if {$gap > [lindex [dict get $largest $which] 0]} { dict set largest $which [list $gap "$group, $kind, $corner"] }
            lappend cells [format "%.3f / %.3f" $from $to]
        }
        puts [format "%-15s %-6s  %-18s  %-18s  %-18s  %-18s" $group $corner {*}$cells]
    }
}
puts "=============== ======  ==================  ==================  ==================  =================="
puts ""
puts [format "Largest difference on the budgeted ports: %.3f ns (%s)." {*}[dict get $largest budgets]]
puts [format "Largest difference on the bounded control inputs: %.3f ns (%s)." {*}[dict get $largest bounded]]
exit $status
