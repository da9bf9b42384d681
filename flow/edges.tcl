# OPEN STRETCHES

# The longest stretch of a die edge (top, bottom, left or right) outside the shadow of the
# macros that stand within two halos of it, as {from to} in microns along the edge.
proc open_stretch {edge} {
    set block [ord::get_db_block]
    set halo $::env(FC_MACRO_HALO)
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set shadows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
        switch $edge {
            top    { set near [expr {$die_height - $y1 < 2 * $halo}]; set span [list $x0 $x1] }
            bottom { set near [expr {$y0 < 2 * $halo}]; set span [list $x0 $x1] }
            left   { set near [expr {$x0 < 2 * $halo}]; set span [list $y0 $y1] }
            right  { set near [expr {$die_width - $x1 < 2 * $halo}]; set span [list $y0 $y1] }
        }
        if {$near} { lappend shadows [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]] }
    }
    set best {0 0}
    set start 0.0
    foreach shadow [concat [lsort -real -index 0 $shadows] [list [list $length $length]]] {
        lassign $shadow from to
        if {$from - $start > [lindex $best 1] - [lindex $best 0]} { set best [list $start $from] }
        set start [expr {max($start, $to)}]
    }
    return $best
}
