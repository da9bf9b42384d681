# SPARE CELLS OF RELEASE 1.2

# Clusters of spare cells go into the free sites of the release 1.1 routed layout. Every released
# cell stays fixed where it is; only the spares' own tie nets are routed, and the rows are filled
# again. The plan (cluster mix, band lines and domain counts) is read from FC_SPARE_PLAN, and its
# derivation is in the floorplan notes, section Spare cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_log {}

proc spare_note {text} {
    lappend ::spare_log $text
    puts "SPARE: $text"
}

proc um {dbu} { format %.2f [expr {$dbu / 1000.0}] }

# PLAN

set lines {}
set domains {}
set groups {}
set plan [open $::env(FC_SPARE_PLAN)]
foreach line [split [read $plan] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    switch [lindex $words 0] {
        line { lappend lines [lrange $words 1 2] }
        domain { lappend domains [lrange $words 1 end] }
        group { lappend groups [lrange $words 1 end] }
        reach_cluster_um - reach_flop_um - cluster_extent_um {}
        default { utl::error FLW 970 "unknown plan line: $line" }
    }
}
close $plan
if {[llength $lines] == 0 || [llength $groups] == 0} { utl::error FLW 971 "the plan needs lines and groups" }

# Every input of a group's cells is tied to the group's own tie-low cell, which the kit's
# fanout limit of 8 binds.
set tie_master [$db findMaster sg13g2_tielo]
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
    }
    return $pins
}
foreach group $groups {
    set loads 0
    foreach name $group {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 972 "no cell $name" }
        incr loads [llength [input_pins $master]]
    }
    if {$loads > 8} { utl::error FLW 973 "group $group ties $loads inputs to one cell, over the fanout limit of 8" }
}

# CLOCK DOMAINS

# A register's domain is the root clock mux that its clock pin traces back to, through clock
# gates, buffers and inverters, as in the scan stitch.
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

set registers_of {}
set register_names_of {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain eq ""} { utl::error FLW 974 "[$inst getName] has no clock from a root mux" }
    dict lappend registers_of $domain [centre $inst]
    dict lappend register_names_of $domain [$inst getName]
}
dict for {domain places} $registers_of { spare_note "registers of $domain: [llength $places]" }

# CLUSTER PLACES

# A domain's clusters go among its registers. Those anchored to a unit all aim at the unit's
# register nearest to the mean of its registers, and take the free runs nearest to it. The rest
# go farthest first: each at the register farthest from the clusters so far (the first, with no
# anchor, at the register nearest to the domain's mean). The core's clusters go evenly along the
# centre line of each logic band.
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc nearest_to_mean {places} {
    set sx 0
    set sy 0
    foreach place $places { set sx [expr {$sx + [lindex $place 0]}]; set sy [expr {$sy + [lindex $place 1]}] }
    set mean [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
    set best [lindex $places 0]
    foreach place $places { if {[manhattan $place $mean] < [manhattan $best $mean]} { set best $place } }
    return $best
}

set targets {}
foreach entry $domains {
    lassign $entry domain count anchor anchored
    if {![dict exists $registers_of $domain]} { utl::error FLW 975 "no registers in the $domain domain" }
    set places [dict get $registers_of $domain]
    set chosen {}
    if {$anchor ne ""} {
        set unit {}
        foreach place $places name [dict get $register_names_of $domain] {
            if {[string match ${anchor}* $name]} { lappend unit $place }
        }
        if {[llength $unit] == 0} { utl::error FLW 969 "no $domain register of $anchor" }
        set centre_place [nearest_to_mean $unit]
        for {set i 0} {$i < $anchored} {incr i} { lappend chosen $centre_place }
        spare_note "anchor of $domain: $anchored clusters at [um [lindex $centre_place 0]] [um [lindex $centre_place 1]] ($anchor)"
    } else {
        lappend chosen [nearest_to_mean $places]
    }
    set reach [lmap place $places { manhattan $place [lindex $chosen 0] }]
    while {[llength $chosen] < $count} {
        set far 0
        for {set i 1} {$i < [llength $places]} {incr i} { if {[lindex $reach $i] > [lindex $reach $far]} { set far $i } }
        set next [lindex $places $far]
        lappend chosen $next
        set reach [lmap place $places distance $reach { expr {min($distance, [manhattan $place $next])} }]
    }
    set number 0
    foreach place $chosen { lappend targets [list spare_${domain}_$number $domain $place]; incr number }
}

set core [$block getCoreArea]
set number 0
foreach line $lines {
    lassign $line y_um count
    set pitch [expr {([$core xMax] - [$core xMin]) / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        set place [list [expr {int([$core xMin] + ($i + 0.5) * $pitch)}] [ord::microns_to_dbu $y_um]]
        lappend targets [list spare_core_$number core $place]
        incr number
    }
    spare_note "line at $y_um um: $count clusters, [um [expr {int($pitch)}]] um apart"
}

# FREE SITES

# The free sites are those that fill cells hold: each row's fill cells, merged into runs of
# touching cells. A group takes the run nearest to its cluster's place that is long enough, and
# the fill cells under it are removed.
set rows_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    dict set rows_at $ry [list $row [$row getOrient] [[$row getSite] getWidth]]
}
set fillers_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend fillers_at [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
# runs: row y -> list of {x0 x1}
set runs {}
dict for {y fillers} $fillers_at {
    set merged {}
    foreach filler [lsort -integer -index 0 $fillers] {
        lassign $filler x0 x1
        if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set runs $y $merged
}
set row_ys [lsort -integer [dict keys $runs]]

proc take_run {place width} {
    # The run nearest to the place, by the distance from the place to the span the group would
    # take in it; returns {y x} of the group's west end.
    lassign $place px py
    set best ""
    set best_distance 0
    set half_row [expr {[[[lindex [dict get $::rows_at [lindex $::row_ys 0]] 0] getSite] getHeight] / 2}]
    foreach entry [lsort -integer -index 0 [lmap y $::row_ys { list [expr {abs($y + $half_row - $py)}] $y }]] {
        lassign $entry dy y
        if {$best ne "" && $dy >= $best_distance} break
        set site [lindex [dict get $::rows_at $y] 2]
        foreach run [dict get $::runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 < $width} continue
            set x [expr {$px - $width / 2}]
            set x [expr {max($x0, min($x, $x1 - $width))}]
            set x [expr {$x0 + (($x - $x0) / $site) * $site}]
            set distance [expr {$dy + abs($x + $width / 2 - $px)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $y $x]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 976 "no free run of [um $width] um for a spare group" }
    lassign $best y x
    set kept {}
    foreach run [dict get $::runs $y] {
        lassign $run x0 x1
        if {$x >= $x0 && $x + $width <= $x1} {
            if {$x > $x0} { lappend kept [list $x0 $x] }
            if {$x + $width < $x1} { lappend kept [list [expr {$x + $width}] $x1] }
        } else {
            lappend kept $run
        }
    }
    dict set ::runs $y $kept
    return $best
}

# HELD LAYOUT

# Every released cell is fixed for the whole stage, and untouchable while the tie nets are
# routed, so that the router neither moves, sizes nor removes one. Its place is kept for the
# count of moved cells at the end.
source $::env(FASTROUTE_TCL)
source $::env(FC_ECO_ROUTE)
set released_places {}
set held_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held_cells [$inst getName]
}
proc hold_released {untouchable} {
    foreach name $::held_cells { [[ord::get_db_block] findInst $name] setDoNotTouch $untouchable }
}
spare_note "released cells held: [llength $held_cells]"
eco_open

# CLUSTERS

set spare_cells {}
set spare_nets {}
set report_rows {}
foreach target $targets {
    lassign $target cluster domain place
    set cell_number 0
    set xs {}
    set ys {}
    set group_number 0
    foreach group $groups {
        set masters [concat [list $tie_master] [lmap name $group { $db findMaster $name }]]
        set width 0
        foreach master $masters { incr width [$master getWidth] }
        lassign [take_run $place $width] y x
        lassign [dict get $rows_at $y] row orient
        set orient [expr {$orient eq "MX" ? "MX" : "R0"}]
        # The fill cells under the group's span go, if the incremental session has left any.
        foreach filler [dict get $fillers_at $y] {
            lassign $filler x0 x1 name
            if {$x1 <= $x || $x0 >= $x + $width} continue
            set inst [$block findInst $name]
            if {$inst ne "NULL"} { odb::dbInst_destroy $inst }
        }
        set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$group_number]
        set tie_net [odb::dbNet_create $block ${cluster}_tie_${group_number}_net]
        [$tie findITerm L_LO] connect $tie_net
        set at $x
        foreach master $masters {
            if {$master eq $tie_master} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block $master [format %s_c%02d $cluster $cell_number]]
                incr cell_number
                foreach pin [input_pins $master] { [$inst findITerm $pin] connect $tie_net }
            }
            $inst setOrient $orient
            $inst setLocation $at $y
            $inst setPlacementStatus FIRM
            lappend spare_cells $inst
            lappend xs [expr {$at + [$master getWidth] / 2}]
            lappend ys [expr {$y + [$master getHeight] / 2}]
            incr at [$master getWidth]
        }
        lappend spare_nets $tie_net
        incr group_number
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend report_rows [list $cluster $domain [um [lindex $place 0]] [um [lindex $place 1]] [um $cx] [um $cy] [expr {[llength $xs]}]]
    spare_note "cluster $cluster ($domain): [llength $xs] cells at [um $cx] [um $cy], asked [um [lindex $place 0]] [um [lindex $place 1]]"
}
global_connect

# Spares and their tie nets are untouchable, so that no later repair uses, sizes or removes them.
foreach inst $spare_cells { $inst setDoNotTouch 1 }
foreach net $spare_nets { $net setDoNotTouch 1 }
spare_note "spare cells placed: [llength $spare_cells] in [llength $targets] clusters, tie nets [llength $spare_nets]"

# ROUTES AND FILL

write_db $::env(RESULTS_DIR)/5_0_spared.odb
hold_released 1
eco_route
hold_released 0
filler_placement $::env(FILL_CELLS)
global_connect
foreach name $held_cells { [$block findInst $name] setPlacementStatus PLACED }
check_placement
if {![design_is_routed]} { utl::error FLW 977 "the spare stage left unrouted nets" }

set moved {}
dict for {name place} $released_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 978 "released cell $name was removed" }
    if {[concat [$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
}
spare_note "released cells moved: [llength $moved] [lrange $moved 0 19]"
if {[llength $moved] > 0} { utl::error FLW 979 "the spare stage moved released cells" }

set report [open $::env(FC_SPARE_REPORT) w]
puts $report [join $::spare_log \n]
puts $report "\ncluster\tdomain\tasked_x\tasked_y\tx\ty\tcells"
foreach row $report_rows { puts $report [join $row \t] }
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
