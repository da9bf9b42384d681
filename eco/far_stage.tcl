# METAL-ONLY ECO OF RELEASE 1.3

# The change of release 1.3 is made on the release 1.2 routed database from its spare cells alone.
# Each cell of the mapping (FC_FAR_MAP) takes the nearest free spare of its type in the clusters
# that it names, its inputs leave their tie nets, and released pins that the change moves go to
# the new nets. No cell is added, moved, resized or removed, the fill stays, and only the nets
# whose pins changed are routed again. The stage stops on any shortage of spares.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_spare.odb 5_0_spare.sdc

set block [ord::get_db_block]
set ::far_log {}

proc far_note {text} {
    lappend ::far_log $text
    puts "FAR: $text"
}

proc um {dbu} { format %.1f [expr {$dbu / 1000.0}] }

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

# Every cell's master and place, fill included, for the check at the end
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# MAPPING

set cells {}
set moves {}
set chains {}
set registers {}
set map [open $::env(FC_FAR_MAP)]
foreach line [split [read $map] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} continue
    switch [lindex $words 0] {
        cell {
            if {[llength $words] < 5} { utl::error FLW 990 "short mapping line: $line" }
            lappend cells [lrange $words 1 end]
        }
        move { lappend moves [lrange $words 1 end] }
        chain { lappend chains [lrange $words 1 end] }
        register { lappend registers [lrange $words 1 end] }
        default { utl::error FLW 991 "unknown mapping line: $line" }
    }
}
close $map

# CLOCK TREES

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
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

# A net of a tree has room below the kit's fanout limit of 8. A leaf drives registers, a trunk net
# drives the tree's buffers, and a register on a trunk net takes a spare buffer in between, so
# that its clock arrives with the leaves'. A long branch slows the edge at every sink of the
# leaf, so the mapping bounds the distance, and a leaf keeps one load below the limit: a full
# leaf with a new branch 45 um long read 157 ps at the typical corner, over the 150 ps allowed.
proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

proc tree_net_with_room {kind domain place reach} {
    set best ""
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_* [$net getName]]} continue
        if {[string match clknet_leaf* [$net getName]] != ($kind eq "leaf")} continue
        if {[loads_of $net] >= 7} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [clock_root $input] ne $domain} continue
        set distance [manhattan [centre [$driver getInst]] $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 992 "no $kind net of the $domain tree has room" }
    if {$best_distance > $reach * 1000} {
        utl::error FLW 1008 "the nearest $kind of the $domain tree with room is [um $best_distance] um away, over $reach um"
    }
    far_note "clock: [$best getName], $kind of $domain, [um $best_distance] um away, [loads_of $best] loads before"
    return $best
}

# A net of a buffer tree below a released net, such as a reset or scan enable tree, has room
# below the fanout limit of 8; the nearest one of the root's polarity serves. Repair left
# inverter pairs in these trees, so the search counts the inversions.
proc buffered_net_with_room {root place} {
    set best ""
    set best_distance 0
    set front [list [list $root 0]]
    while {[llength $front] > 0} {
        lassign [lindex $front end] net inverted
        set front [lrange $front 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                if {[$output getNet] ne "NULL"} { lappend front [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] }
            }
        }
        if {$inverted || [loads_of $net] >= 8} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set distance [manhattan [centre [$driver getInst]] $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 1005 "no net below [$root getName] has room" }
    far_note "tree: [$best getName] below [$root getName], [um $best_distance] um away, [loads_of $best] loads before"
    return $best
}

# CONES OF THE CHANGED ENDPOINTS

# The combinational cells in the fan-in of the named register inputs, read before any edit
proc cone_of {pattern} {
    set seen {}
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    if {[llength $front] == 0} { utl::error FLW 993 "no register input matches $pattern" }
    while {[llength $front] > 0} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $seen [$inst getName]] || [regexp {^(sg13g2_s?df|RM_)} $master]} continue
        dict set seen [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
        }
    }
    return $seen
}

set cones {}
foreach move $moves {
    set pattern [lindex $move 2]
    if {![dict exists $cones $pattern]} { dict set cones $pattern [cone_of $pattern] }
}

# NETS

proc net_of {reference} {
    set block [ord::get_db_block]
    if {[string index $reference 0] eq "@"} {
        set path [string range $reference 1 end]
        set slash [string last / $path]
        set inst [$block findInst [string range $path 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { utl::error FLW 994 "no cell for $reference" }
        set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 994 "no net on $reference" }
        return [$iterm getNet]
    }
    set net [$block findNet $reference]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $reference] }
    return $net
}

# Every net that gains or loses a pin loses its wires before the incremental route
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

# A tie net stays untouchable once a spare's input has left it.
proc rewire {iterm net} {
    set old [$iterm getNet]
    set kept 0
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        touch $old
    }
    $iterm disconnect
    $iterm connect $net
    if {$kept} { $old setDoNotTouch 1 }
    touch $net
}

# The incremental global route follows every edit from here on.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ASSIGNMENT

# A cell's place is the mean of the released cells that it joins, or else of the assigned cells
# that it joins; a cell that joins neither goes to the first cluster's centre.
set assigned {}
set spare_place {}
proc cluster_centre {cluster} {
    set sx 0
    set sy 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_${cluster}_c* [$inst getName]]} continue
        lassign [centre $inst] x y
        incr sx $x
        incr sy $y
        incr count
    }
    if {$count == 0} { utl::error FLW 995 "no cluster $cluster" }
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

set source_of {}
foreach cell $cells {
    foreach pin [lrange $cell 3 end] {
        lassign [split $pin =] name reference
        if {[regexp {^(X|Y|Q)$} $name]} { dict set source_of $reference [lindex $cell 0] }
    }
}

set rows {}
foreach cell $cells {
    lassign $cell name type clusters
    set pins [lrange $cell 3 end]
    set points {}
    foreach pin $pins {
        lassign [split $pin =] pin_name reference
        if {[string index $reference 0] eq "@"} {
            set driver [driver_of [net_of $reference]]
            if {$driver ne ""} { lappend points [centre [$driver getInst]] }
        }
    }
    if {[llength $points] == 0} {
        foreach pin $pins {
            lassign [split $pin =] pin_name reference
            if {[dict exists $source_of $reference] && [dict exists $spare_place [dict get $source_of $reference]]} {
                lappend points [dict get $spare_place [dict get $source_of $reference]]
            }
        }
    }
    if {[llength $points] == 0} {
        set target [cluster_centre [lindex [split $clusters ,] 0]]
    } else {
        set sx 0
        set sy 0
        foreach point $points { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
        set target [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }

    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_$type" || [dict exists $assigned [$inst getName]]} continue
        if {![regexp {^spare_([a-z]+_[0-9]+)_c[0-9]+$} [$inst getName] -> cluster] || [lsearch -exact [split $clusters ,] $cluster] < 0} continue
        set distance [manhattan [centre $inst] $target]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 996 "no free spare $type in $clusters for $name" }
    dict set assigned [$best getName] $name
    dict set spare_place $name [centre $best]
    $best setDoNotTouch 0

    foreach pin $pins {
        lassign [split $pin =] pin_name reference
        set iterm [$best findITerm $pin_name]
        if {$iterm eq "NULL"} { utl::error FLW 997 "$type has no pin $pin_name" }
        if {$reference eq "tie"} continue
        if {[regexp {^(leaf|trunk):([a-z]+):([0-9]+)$} $reference -> kind domain reach]} {
            set net [tree_net_with_room $kind $domain [centre $best] $reach]
        } elseif {[regexp {^tree:(.+)$} $reference -> root]} {
            set net [buffered_net_with_room [net_of $root] [centre $best]]
        } else {
            set net [net_of $reference]
        }
        if {[$iterm isOutputSignal] && [driver_of $net] ne ""} { utl::error FLW 998 "$reference of $name has a driver already" }
        rewire $iterm $net
    }
    $best setDoNotTouch 1
    lassign [centre $best] x y
    lappend rows [list $name [$best getName] $type [um $x] [um $y] [um $best_distance]]
}

# MOVED LOADS

foreach move $moves {
    lassign $move reference target pattern
    set net [net_of $reference]
    set new_net [net_of $target]
    set cone [dict get $cones $pattern]
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $cone [[$iterm getInst] getName]]} continue
        rewire $iterm $new_net
        incr moved
    }
    if {$moved == 0} { utl::error FLW 999 "no load of $reference lies in the cone of $pattern" }
    far_note "moved $moved loads of [$net getName] to $target"
}

# SCAN CHAINS

# The used flops of a domain join one of its chains between two released flops A and B, where
# B's scan input is on A's output. The link chosen is the one nearest to the first and last of
# them, and each takes its scan enable from the nearest net with room of the scan enable tree.
proc scan_flop {inst} { regexp {^sg13g2_sdf} [[$inst getMaster] getName] }

foreach chain $chains {
    set domain [lindex $chain 0]
    set flops {}
    foreach name [lrange $chain 1 end] {
        set spare ""
        dict for {key value} $assigned { if {$value eq $name} { set spare [$block findInst $key] } }
        if {$spare eq ""} { utl::error FLW 1006 "chain cell $name is not assigned" }
        lappend flops $spare
    }
    set first [centre [lindex $flops 0]]
    set last [centre [lindex $flops end]]
    set best ""
    set best_cost 0
    foreach inst [$block getInsts] {
        if {![scan_flop $inst] || [string match spare_* [$inst getName]]} continue
        set input [$inst findITerm SCD]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set driver [driver_of [$input getNet]]
        if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} continue
        set previous [$driver getInst]
        if {![scan_flop $previous] || [string match spare_* [$previous getName]]} continue
        set cost [expr {[manhattan [centre $previous] $first] + [manhattan $last [centre $inst]]}]
        if {$best ne "" && $cost >= $best_cost} continue
        if {[clock_root [$inst findITerm CLK]] ne $domain || [clock_root [$previous findITerm CLK]] ne $domain} continue
        set best $inst
        set best_cost $cost
    }
    if {$best eq ""} { utl::error FLW 1007 "no chain link of the $domain domain" }
    set link [[$best findITerm SCD] getNet]
    set previous [[driver_of $link] getInst]
    set source $link
    foreach flop $flops {
        $flop setDoNotTouch 0
        rewire [$flop findITerm SCD] $source
        rewire [$flop findITerm SCE] [buffered_net_with_room [net_of scan_en] [centre $flop]]
        set source [[$flop findITerm Q] getNet]
        $flop setDoNotTouch 1
    }
    rewire [$best findITerm SCD] $source
    far_note "chain of $domain: [llength $flops] flops between [$previous getName] and [$best getName], [um $best_cost] um of detour"
}

# CHECKS ON THE EDITS

# Every net of the change has one driver and loads within the fanout limit, and every used
# spare is fixed and untouchable again.
foreach net $touched {
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    if {$drivers != 1 && [llength [$net getITerms]] > 0} { utl::error FLW 1000 "[$net getName] has $drivers drivers" }
    if {[loads_of $net] > 8 && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        utl::error FLW 1001 "[$net getName] has [loads_of $net] loads, over the fanout limit of 8"
    }
}
foreach {spare name} $assigned {
    set inst [$block findInst $spare]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        utl::error FLW 1002 "$spare is no longer fixed"
    }
}
far_note "cells used: [dict size $assigned] of the spares, nets touched: [llength $touched]"

# ROUTES

# Only the changed nets lose their wires; the incremental global route and the detailed route
# then route them alone.
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed]} { utl::error FLW 1003 "the stage left unrouted nets" }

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
    utl::error FLW 1004 "the stage changed $changed cells"
}
far_note "cells changed: 0 of [dict size $places]"

# REPORT

set report [open $::env(FC_FAR_REPORT) w]
puts $report "# cell spare type x_um y_um from_target_um"
foreach row $rows { puts $report [join $row " "] }
foreach entry $registers {
    lassign $entry name rtl_name
    set spare ""
    dict for {key value} $assigned { if {$value eq $name} { set spare $key } }
    puts $report "register $rtl_name $spare"
}
foreach net $touched { puts $report "net [$net getName]" }
puts $report [join $::far_log \n]
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
