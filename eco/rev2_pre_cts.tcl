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
detailed_placement
utl::info FLW 931 "placed $moved inferred clock gates at the centre of their flops"

