# PORT BUFFERS

# The stock port buffering leaves out inputs under case analysis (test_mode and scan_en), so
# every data input whose pin still drives more than one cell gets its own buffer here. Clock
# ports keep their root muxes as the only load.
set block [ord::get_db_block]
foreach port [all_inputs] {
    set name [get_name $port]
    if {[string match *_clk $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {[llength $loads] == 0} continue
    set label [regsub -all {\W} $name _]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_4 -buffer_name ${label}_port -net_name ${label}_port
}

# SETUP REPAIR AT PLACEMENT

# The stock placement stage repairs only slew, capacitance and fanout. Setup is repaired here too,
# so that long wires across the spine and into the SRAM pins are buffered before the clock tree.
# New buffers can land over a macro and be legalized far away, so the repair runs a second time
# on the legal placement.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
