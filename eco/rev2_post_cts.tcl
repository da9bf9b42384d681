# TREE LEAVES IN THEIR REGION

# The legalizer keeps a cell out of a region that it is not a member of, so the leaf inverters of
# the time tree stood up to 340 um east of the time window, away from their registers, and 152
# register clock pins there saw up to 194 ps of slew at the typical corner. A tree cell whose loads
# all stand in one region joins that region, at the centre of its loads, from the leaves up, before
# the tree's timing is repaired.
set tree_block [ord::get_db_block]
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
