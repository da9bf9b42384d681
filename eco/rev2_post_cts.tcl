# LEAVES ON ONE SIDE OF A MACRO ROW

# The tree builder groups flops by straight distance, so a leaf can take a flop on the far side of
# a macro row, which its routed net then reaches only round the row's end or through a gap (see
# the pre-tree script). In run r27 a leaf of the core tree with seven policer flops took one
# ingress flop 257 um away across a row, at 0.32 ns of slew at the typical corner.
# Such a flop moves to the nearest leaf of the same tree on its own side whose way up is the same,
# so it stays behind the same gate, which drives fewer than the constraints' 8 pins and stands
# within 80 um. A leaf farther off, with a buf_1, gave a moved flop 0.26 ns of slew at the slow
# corner. Where no such leaf stands, a copy of the nearest leaf on its side, hung on the same net
# as that leaf, takes the flop, so the flop keeps the depth and the cells of its neighbours.
proc leaf_rows {tree_block} {
    set halo [expr {$::env(FC_MACRO_HALO) * [$tree_block getDbUnitsPerMicron]}]
    set rows {}
    foreach inst [$tree_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $rows
}

proc leaf_across {rows a b} {
    lassign $a ax ay
    lassign $b bx by
    foreach box $rows {
        lassign $box x0 y0 x1 y1
        if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && min($ax, $bx) < $x1 && max($ax, $bx) > $x0} { return 1 }
    }
    return 0
}

# the first cell above a leaf that is not a tree buffer: its gate, mux or root gate
proc leaf_root {inst} {
    while {[string match clkbuf_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set inst $driver
    }
    return [$inst getName]
}

proc rehome_leaf_flops {tree_block} {
    set rows [leaf_rows $tree_block]
    set reach [expr {80 * [$tree_block getDbUnitsPerMicron]}]
    set leaves {}
    foreach inst [$tree_block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set flops {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                set flops {}
                break
            }
            lappend flops $iterm
        }
        if {![llength $flops]} continue
        lappend leaves [list $inst [$output getNet] [leaf_root $inst] [llength $flops] $flops]
    }
    set rehomed 0
    set added 0
    set kept 0
    foreach leaf $leaves {
        lassign $leaf inst net root count flops
        set place [$inst getLocation]
        foreach iterm $flops {
            set flop_place [[$iterm getInst] getLocation]
            if {![leaf_across $rows $place $flop_place]} continue
            set best ""
            set best_distance 0
            set model ""
            set model_distance 0
            foreach other $leaves {
                lassign $other other_inst other_net other_root
                if {$other_root ne $root || $other_inst eq $inst} continue
                set other_place [$other_inst getLocation]
                if {[leaf_across $rows $other_place $flop_place]} continue
                set distance [expr {abs([lindex $other_place 0] - [lindex $flop_place 0]) + abs([lindex $other_place 1] - [lindex $flop_place 1])}]
                if {$distance <= $reach && [$other_net getITermCount] <= 8 && ($best eq "" || $distance < $best_distance)} {
                    set best $other_net
                    set best_distance $distance
                }
                set parent [[$other_inst findITerm A] getNet]
                if {$parent ne "NULL" && [$parent getITermCount] <= 8 && ($model eq "" || $distance < $model_distance)} {
                    set model $other_inst
                    set model_distance $distance
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                incr rehomed
                continue
            }
            if {$model eq ""} {
                incr kept
                continue
            }

            # a copy of the nearest leaf on this side, hung on the same net, takes the flop
            set copy [odb::dbInst_create $tree_block [$model getMaster] clkbuf_side_$added]
            set side_net [odb::dbNet_create $tree_block clknet_side_$added]
            $side_net setSigType CLOCK
            [$copy findITerm A] connect [[$model findITerm A] getNet]
            [expr {[$copy findITerm X] ne "NULL" ? [$copy findITerm X] : [$copy findITerm Y]}] connect $side_net
            $copy setLocation {*}$flop_place
            $copy setPlacementStatus PLACED
            $iterm disconnect
            $iterm connect $side_net
            lappend leaves [list $copy $side_net $root 1 [list $iterm]]
            incr added
        }
    }
    return [list $rehomed $added $kept]
}

set tree_block [ord::get_db_block]
lassign [rehome_leaf_flops $tree_block] rehomed added kept
global_connect
utl::info FLW 936 "moved $rehomed flops across a macro row to a leaf on their side and $added to new leaves; $kept have none"

# TREE LEAVES IN THEIR REGION

# The legalizer keeps a cell out of a region that it is not a member of, so the leaf inverters of
# the time tree stood up to 340 um east of the time window, away from their registers, and 152
# register clock pins there saw up to 194 ps of slew at the typical corner. A tree cell whose loads
# all stand in one region joins that region, at the centre of its loads, from the leaves up, before
# the tree's timing is repaired.
set joined 0
set moved 1
while {$moved > 0} {
    set moved 0
    foreach inst [$tree_block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[$inst getRegion] ne "NULL"} continue
        set output "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "NULL"} continue
        set regions {}
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set region [$load getRegion]
            lappend regions [expr {$region eq "NULL" ? "" : [$region getName]}]
            lassign [$load getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
        set regions [lsort -unique $regions]
        if {$loads == 0 || [llength $regions] != 1 || [lindex $regions 0] eq ""} continue
        [$tree_block findRegion [lindex $regions 0]] addInst $inst
        $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    incr joined $moved
}
detailed_placement
utl::info FLW 933 "moved $joined tree cells into the region of their loads"

source [file join [file dirname [info script]] .. flow cts_repair.tcl]
