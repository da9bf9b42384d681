# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# Metal1 rails, Metal5 across and TopMetal1 upright, with the block pins on TopMetal1.
# TopMetal2 stays free for the chip.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Each rail climbs to TopMetal1 through one row of nine 20 ohm cuts per via level, so the drop
# follows the TopMetal1 pitch. At 75.6 um a dense cluster dropped 6.3% in a trial estimate and
# at 25.2 um 1.4%.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.6 -pitch 25.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The Metal5 straps join the TopMetal1 straps only. Joined to a rail below, a strap becomes a via
# bar along its whole length that cuts every Metal2 and Metal4 track, which overflowed global
# routing by 60,000 tracks. Each strap is 1 um wide and stands midway between a VDD and a VSS
# rail, clear of the via stacks on both.
set strap_width 1.0
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch [expr {20 * $row_height}] \
    -offset [expr {5.5 * $row_height - $strap_width / 2}] -spacing [expr {9 * $row_height - $strap_width}] \
    -starts_with POWER
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID

# The SRAM supply pins run upright on Metal4 along part of the macro height, so Metal5 straps
# cross them every 15 um and are taken up to the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

