# SRAM ANTENNA DIODES

# The SRAM abstracts carry no antenna values, so check_antennas sees neither the gates behind
# their inputs nor the missing driver diffusion behind their outputs. A diode is placed next to
# every macro input and next to every gate that a macro output drives, then legalized.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block master net x y name} {
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $block $diode_master $net [$box xMin] [$box yMin] "macro_diode_$count"
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] eq "BLOCK"} continue
                set box [[$load getInst] getBBox]
                add_diode $block $diode_master $net [$box xMax] [$box yMin] "macro_diode_$count"
                incr count
            }
        }
    }
}
utl::info FLW 930 "placed $count antenna diodes at the SRAM pins"

global_connect
detailed_placement
check_placement
