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

