# SCAN DOMAINS

# The domain of a flop is the root clock mux that its clock pin traces back to, through clock
# gates and buffers. Chains are numbered by domain in the order of FC_SCAN_CHAINS.
set block [ord::get_db_block]
set chain_plan $::env(FC_SCAN_CHAINS)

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

set flops_of {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    set domain [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_plan $domain]} {
        utl::error FLW 920 "[$inst getName] has no clock from a root mux (found '$domain')"
    }
    dict lappend flops_of $domain $inst
}

# CHAIN ORDER

# A domain with several chains is cut into upright strips of equal flop count, and each strip is
# walked in rows of 40 um, turning at each row end.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {insts} {
    set band [ord::microns_to_dbu 40]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
dict for {domain count} $chain_plan {
    if {![dict exists $flops_of $domain]} { utl::error FLW 921 "no flops in the $domain domain" }
    set by_x [lsort -integer -index 0 [lmap inst [dict get $flops_of $domain] { list [lindex [location $inst] 0] $inst }]]
    set total [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set chain [serpentine [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]]

        # A chain must not end on the first stage of a synchronizer, which would then drive scan_out
        # and fail the crossing rule. The last other flop is moved to the end instead.
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match *meta_q* [[lindex $chain $index] getName]]} break
        }
        if {$index < 0} { utl::error FLW 922 "a $domain chain holds synchronizer stages only" }
        set tail [lindex $chain $index]
        set chain [linsert [lreplace $chain $index $index] end $tail]
        lappend chains [list $domain $chain]
    }
}
if {[llength $chains] != 8} { utl::error FLW 923 "planned [llength $chains] chains, not 8" }

# STITCH

set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set number 0
foreach entry $chains {
    lassign $entry domain chain
    set scan_in [$block findNet "scan_in\[$number\]"]
    set scan_out [$block findNet "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 924 "no scan_in or scan_out net for chain $number" }

    set previous $scan_in
    foreach flop $chain {
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [[$flop findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[string map {. _ / _ [ _ ] _ $ _} [$flop getName]]"]
            [$flop findITerm Q] connect $previous
        }
    }

    # The scan output was tied low until now: the tie goes and a buffer drives the port from the
    # last flop of the chain.
    foreach iterm [$scan_out getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] getName] in $tie_masters} { odb::dbInst_destroy $inst }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    lassign [location [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 925 "chain $number ($domain): [llength $chain] flops, ends on [[lindex $chain end] getName]"
    incr number
}
