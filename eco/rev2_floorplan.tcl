source [file dirname [info script]]/../flow/scan_swap.tcl

# TEST ENABLE OF THE INFERRED GATES

# Synthesis ties the test enable of each gate that it infers low. Every local gate must pass the
# clock while the chains shift, so its test enable joins scan_en like the flops' scan enable.
# The root gates keep test_mode, which the RTL gives them.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set joined 0
set old_ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {[regexp {^u_(core|tx)_clk_gate\.u_gate$} [$inst getName]]} continue
    set test_enable [$inst findITerm SCE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        lappend old_ties $old_net
    }
    $test_enable connect $scan_enable
    incr joined
}

# Tie cells left without a load go.
set removed 0
foreach net [lsort -unique $old_ties] {
    if {[$net getName] eq "scan_en"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        if {[regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    odb::dbNet_destroy $net
}
utl::info FLW 930 "joined the test enable of $joined inferred clock gates to scan_en, removed $removed tie cells"
