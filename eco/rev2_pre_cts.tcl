# BANKS ON ONE SIDE OF A MACRO ROW

# No wire below Metal5 crosses an SRAM, and Metal5 runs east and west, so a leaf net of the tree
# reaches a flop across a macro row only round the row's end or through a gap between its macros.
# The tree builder does not see that, and where the placer put a gated bank on both sides of a
# row it gave the bank one leaf buffer, whose routed net reached the far flops with up to 0.35 ns
# of slew at the typical corner (run r27). The smaller part of such a bank is moved beside the
# larger before the tree is built.
proc bank_centre {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places { incr sum_x [lindex $place 0]; incr sum_y [lindex $place 1] }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

proc bank_distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc rows_between {rows a b} {
    lassign $a ax ay
    lassign $b bx by
    foreach box $rows {
        lassign $box x0 y0 x1 y1
        if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && min($ax, $bx) < $x1 && max($ax, $bx) > $x0} { return 1 }
    }
    return 0
}

proc join_banks {block} {
    set halo [expr {$::env(FC_MACRO_HALO) * [$block getDbUnitsPerMicron]}]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend rows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set moved 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
        if {[regexp {^u_(core|tx)_clk_gate\.u_gate$} [$gate getName]]} continue
        set gated_clock [[$gate findITerm GCLK] getNet]
        if {$gated_clock eq "NULL"} continue
        set flops {}
        set places {}
        foreach iterm [$gated_clock getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend flops [$iterm getInst]
            lappend places [[$iterm getInst] getLocation]
        }
        if {[llength $flops] < 2} continue

        # two groups, seeded by the flop farthest from the centre and the flop farthest from that one
        set centre [bank_centre $places]
        set first [lindex $places 0]
        foreach place $places { if {[bank_distance $place $centre] > [bank_distance $first $centre]} { set first $place } }
        set second $first
        foreach place $places { if {[bank_distance $place $first] > [bank_distance $second $first]} { set second $place } }
        for {set round 0} {$round < 8} {incr round} {
            set near {}
            set far {}
            foreach place $places {
                if {[bank_distance $place $first] <= [bank_distance $place $second]} { lappend near $place } else { lappend far $place }
            }
            if {![llength $near] || ![llength $far]} break
            set first [bank_centre $near]
            set second [bank_centre $far]
        }
        if {![llength $near] || ![llength $far] || ![rows_between $rows $first $second]} continue

        # the smaller group joins the larger
        if {[llength $far] > [llength $near]} { lassign [list $first $second] second first }
        foreach flop $flops place $places {
            if {[bank_distance $place $first] > [bank_distance $place $second]} {
                $flop setLocation {*}$first
                $flop setPlacementStatus PLACED
                incr moved
            }
        }
    }
    return $moved
}

set joined [join_banks [ord::get_db_block]]
detailed_placement
utl::info FLW 935 "moved $joined flops of gated banks beside the rest of their bank across a macro row"

# GATES AMONG THEIR FLOPS

# The placer puts an inferred gate where its enable logic pulls it, up to a few hundred um from
# the bank that it clocks, and the tree builder then cannot balance that branch. Each gate goes to
# the centre of its flops' clock pins before the tree is built, and the rows are legalized again.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^u_(core|tx)_clk_gate\.u_gate$} [$inst getName]]} continue
    if {[$inst isFixed]} continue
    set gated_clock [[$inst findITerm GCLK] getNet]
    if {$gated_clock eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated_clock getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} continue
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
    $inst setPlacementStatus PLACED
    incr moved
}

# PORT BUFFERS

# The setup repair after the stage's own port buffering can take a port buffer out again, which
# left scan_in[5] on a flop's scan input with no buffer. Such an input gets its buffer back here,
# kept from the later repairs.
set restored 0
foreach port [all_inputs] {
    set name [get_name $port]
    if {[string match *_clk $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { lappend loads $iterm }
    }
    if {[llength $loads] == 0} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv|dlygate)} [$first getName]]} continue
    set label [regsub -all {\W} $name _]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 -buffer_name ${label}_port -net_name ${label}_port
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
    incr restored
}
utl::info FLW 932 "restored $restored port buffers"

detailed_placement
utl::info FLW 931 "placed $moved inferred clock gates at the centre of their flops"

