# METAL-ONLY TRIAL ON RELEASE 1.2

# A copy of the release 1.2 database takes one metal-only edit in each clock region: the input
# of the cluster's weak spare buffer leaves its tie net and joins the output net of the nearest
# register of that domain. The buffer's output stays open, so function is unchanged, and no
# cell is added, moved or removed. Only the nets whose pins changed are routed again. A metal
# ECO of a later release starts from this stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_spare.odb 5_0_spare.sdc

set block [ord::get_db_block]
set ::trial_log {}
proc trial_note {text} {
    lappend ::trial_log $text
    puts "TRIAL: $text"
}

# Every cell's place, fill included, is kept for the check at the end.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {u_([a-z]+)_clk_mux[./]} [$inst getName] -> domain]} { return $domain }
        set master [[$inst getMaster] getName]
        if {[regexp {slgcp|lgcp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_|dlygate} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# EDITS

# The register's output net must have room for one more load under the fanout limit of 8, and
# must be no clock, tie or spare net.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set touched {}
foreach domain {core rx tx time} {
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match spare_${domain}_0_c* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} { utl::error FLW 980 "cluster spare_${domain}_0 has no weak spare buffer" }
    lassign [centre $buffer] bx by
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getITerms]] > 8} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[clock_root [$inst findITerm CLK]] ne $domain} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} { utl::error FLW 981 "no register of $domain with room on its output near [$buffer getName]" }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    set net [[$best findITerm Q] getNet]
    $buffer setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend touched $tie_net $net
    trial_note "[$buffer getName]/A: from [$tie_net getName] to [$net getName] ([$best getName], [expr {$best_distance / 1000.0}] um)"
}

# ROUTES

# Only the changed nets lose their wires; the incremental global route and the detailed route
# then route them alone.
foreach net $touched { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed]} { utl::error FLW 982 "the trial left unrouted nets" }

# The database must hold the same cells in the same places.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
            || [dict get $places $name] ne [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $places]} {
    utl::error FLW 983 "the trial changed $changed cells"
}
trial_note "cells changed: 0 of [dict size $places]"

set report [open $::env(FC_TRIAL_REPORT) w]
puts $report [join $::trial_log \n]
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
