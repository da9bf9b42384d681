# The kit has no tap or end cap cells. Rows are cut back from each SRAM by its halo, which keeps
# cells off the macro edges and leaves room for the wires into the pins.
cut_rows -halo_width_x $::env(FC_MACRO_HALO) -halo_width_y $::env(FC_MACRO_HALO)

# HALO BLOCKAGES

# Global placement does not see the cut rows, and cells that it leaves in a halo or in the gap
# between the spine rows are legalized up to 250 um away. A hard blockage over each macro and
# its halo keeps them out.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(FC_MACRO_HALO)]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# A gap between two facing macros that is too narrow for a useful band of cells, such as the one
# between the spine rows above the shorter macros, is blocked whole.
set narrow [expr {2 * $halo + [ord::microns_to_dbu 20]}]
foreach lower $macros {
    lassign $lower ax0 ay0 ax1 ay1
    foreach upper $macros {
        lassign $upper bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$x1 > $x0 && $by0 > $ay1 && $by0 - $ay1 < $narrow} { odb::dbBlockage_create $block $x0 $ay1 $x1 $by0 }
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$y1 > $y0 && $bx0 > $ax1 && $bx0 - $ax1 < $narrow} { odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1 }
    }
}

# CORE CLOCK ROOT

# The core clock enters at the middle of the east edge, so its root mux and gate stand there, in
# the row at mid height, and the trunk runs west to the die centre. They are placed after the rows
# are cut, because cut_rows leaves a row whole where a fixed cell stands on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set root_y [snap [expr {($core_y0 + $core_y1) / 2}] $row_height $core_y0]
set root_x [snap [expr {$core_x1 - 40}] $site_width $core_x0]
set root_row ""
foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {abs([$box yMin] / double($dbu) - $root_y) < 0.01 && [$box xMax] / double($dbu) >= $core_x1 - 1} {
        set root_row $candidate
    }
}
if {$root_row eq ""} { utl::error FLW 907 "no row at y $root_y for the core clock root" }
set orient [$root_row getOrient]
foreach pattern {u_core_clk_mux*u_mux u_core_clk_gate*u_gate} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} { utl::error FLW 906 "expected one cell for $pattern, found [llength $cells]" }
    set inst [$block findInst [get_full_name $cells]]
    place_inst -name [$inst getName] -location [list $root_x $root_y] -orientation $orient -status FIRM
    set root_x [snap [expr {$root_x - 20}] $site_width $core_x0]
}
