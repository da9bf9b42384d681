# SCAN FLOP SWAP

# Every flop becomes its scan twin, with D, clock, reset and outputs kept and SCE on scan_en. The
# swap is made in the database, because scan_replace crashes on this kit once the grid is built.
# SCD stays open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 910 "the netlist has no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(df[a-z]+)_([0-9]+)$} $master_name -> kind drive]} continue
    set scan_master [$db findMaster sg13g2_s${kind}_${drive}]
    if {$scan_master eq "NULL"} { utl::error FLW 911 "$master_name has no scan twin" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 912 "swapped $swapped flops for scan flops"

set left [llength [get_cells -filter "ref_name =~ sg13g2_df*" *]]
if {$left != 0} { utl::error FLW 913 "$left flops were not swapped" }
