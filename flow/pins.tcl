# PIN SIDES

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    return $names
}

set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

# A pin is never put where an SRAM stands at the edge, because its wire would have to climb over
# the macro.
source [file dirname [info script]]/edges.tcl
proc region_of {edge} { format "%s:%.2f-%.2f" $edge {*}[open_stretch $edge] }

set west_ports [port_names {rx_clk rx_data* rx_k* rx_cv rx_los tx_clk tx_data* tx_k*}]
set east_ports [port_names {fab_*}]
set north_ports [port_names {time_clk por_n port_en sync_* test_mode scan_en scan_in* scan_out*}]

# The PCS pins stay below row U, beside the framing units and the PCS port strip.
set row_u [[ord::get_db_block] findInst u_buf_mgr.FB3.u_sram]
if {$row_u eq "NULL"} { utl::error FLW 929 "no SRAM FB3 to bound the west pins by" }
lassign [open_stretch left] west_low west_high
set west_high [expr {min($west_high, [ord::dbu_to_microns [[$row_u getBBox] yMin]] - $::env(FC_MACRO_HALO))}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" $west_low $west_high]
set_io_pin_constraint -pin_names $east_ports -region [region_of right]
set_io_pin_constraint -pin_names $north_ports -region [region_of top]

# The core clock enters at the middle of the east edge, beside its root mux and gate.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names core_clk -region right:[expr {$middle - 20}]-[expr {$middle + 20}]

# scan_clk enters beside core_clk: the core tree is the deepest, and the other domains' trees
# leave room for the trunk from there in shift mode.
set_io_pin_constraint -pin_names scan_clk -region right:[expr {$middle + 20}]-[expr {$middle + 60}]
