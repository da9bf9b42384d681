# MACRO ROWS

# Each row lists its wrappers west to east, from the north edge down. N and S stand on the core
# edges. U faces N across the buffer band, R faces S across the receive band, and T stands back
# to back with R, facing the transmit band. R0 leaves the pins on the south edge and MX turns them
# north, to the logic. U holds two macros only, so that the buffer and transmit bands meet over
# 930 um east of it: about 1400 nets pass between them.
set rows {
    N {orient R0 wrappers {FB1 FB0 SCHED_A}}
    U {orient MX wrappers {FB3 FB2}}
    T {orient MX wrappers {TX_EB DESC SCHED_B}}
    R {orient R0 wrappers {ING3 POL_PARAM POL_STATE}}
    S {orient MX wrappers {ING0 ING1 ING2}}
}

# Units whose cells fill each band. The transmit band takes all others but the west framing and
# the time window.
set receive_units {ingress_buf policer fabric_out}
set buffer_units {buf_mgr sched_walk fabric_in}
set edge_units {rx_frame tx_frame time_base rst_ctrl}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set halo $::env(FC_MACRO_HALO)
set gap $::env(FC_MACRO_GAP)
set channel $::env(FC_CHANNEL_MIN)
set band_min $::env(FC_BAND_MIN)
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
proc snap_up {value step origin} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# FIND MACROS

set ::macro_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {![regexp {(?:^|[./])([A-Z][A-Z0-9_]*)[./]u_sram$} [$inst getName] -> wrapper]} {
        utl::error FLW 901 "macro [$inst getName] is not inside a named SRAM wrapper"
    }
    dict set ::macro_of $wrapper $inst
}
dict for {name spec} $rows {
    foreach wrapper [dict get $spec wrappers] {
        if {![dict exists $::macro_of $wrapper]} { utl::error FLW 902 "no SRAM wrapper $wrapper in the netlist" }
    }
}
if {[dict size $::macro_of] != 14} { utl::error FLW 903 "expected 14 SRAMs, found [dict size $::macro_of]" }

proc macro_width {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc row_height_of {wrappers} {
    set tallest 0
    foreach wrapper $wrappers { set tallest [expr {max($tallest, [macro_height [dict get $::macro_of $wrapper]])}] }
    return $tallest
}
proc row_width_of {wrappers gap} {
    set width [expr {$gap * ([llength $wrappers] - 1)}]
    foreach wrapper $wrappers { set width [expr {$width + [macro_width [dict get $::macro_of $wrapper]]}] }
    return $width
}
foreach name {N U T R S} {
    set wrappers [dict get $rows $name wrappers]
    set height_of($name) [row_height_of $wrappers]
    set width_of($name) [row_width_of $wrappers $gap]
}

# BAND HEIGHTS

# The free height between the rows goes to three bands: receive (S to R), transmit (T to U) and
# buffer (U to N). Each band gets the height that fills it to the same density as the others,
# counting the free end of row S towards the receive band, the free part of row T and the
# opening east of row U towards the transmit band, and the time window out of the buffer band.
# The receive band keeps at least band_min for the two facing pin rows and their capture strips,
# taken from the transmit band.
set area(receive) 0.0
set area(transmit) 0.0
set area(buffer) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set unit [lindex [split [$inst getName] ./] 0]
    regsub {^u_} $unit {} unit
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {$unit in $receive_units} {
        set area(receive) [expr {$area(receive) + $cell_area}]
    } elseif {$unit in $buffer_units} {
        set area(buffer) [expr {$area(buffer) + $cell_area}]
    } elseif {$unit ni $edge_units} {
        set area(transmit) [expr {$area(transmit) + $cell_area}]
    }
}
set free [expr {$core_y1 - $core_y0 - $height_of(N) - $height_of(U) - $height_of(T) - $height_of(R) - $height_of(S) \
    - 6 * $halo - $gap}]
set window_width [expr {$core_width - $width_of(N) - $halo}]
set extra(receive) [expr {($core_width - $width_of(S) - $halo) * ($height_of(S) + $halo)}]
set extra(transmit) [expr {($width_of(R) - $width_of(T) - 2 * $halo) * $height_of(T) \
    + ($core_width - $channel - $width_of(U) - $halo) * ($height_of(U) + 2 * $halo)}]
set extra(buffer) 0.0
set band_width(receive) $core_width
set band_width(transmit) $core_width
set band_width(buffer) [expr {$core_width - $window_width}]
set density [expr {($area(receive) + $area(transmit) + $area(buffer)) / \
    ($free * $core_width + $extra(receive) + $extra(transmit))}]
for {set round 0} {$round < 20} {incr round} {
    foreach band {receive transmit buffer} {
        set band_height($band) [expr {max(0.0, $area($band) / $density - $extra($band)) / $band_width($band)}]
    }
    set total [expr {$band_height(receive) + $band_height(transmit) + $band_height(buffer)}]
    set density [expr {$density * $total / $free}]
}
if {$band_height(receive) < $band_min} {
    set band_height(transmit) [expr {$band_height(transmit) - ($band_min - $band_height(receive))}]
    set band_height(receive) $band_min
}
utl::info FLW 904 [format "bands at %.0f%%: receive %.0f um (%.0f um2), transmit %.0f um (%.0f um2), buffer %.0f um (%.0f um2)" \
    [expr {100 * $density}] $band_height(receive) $area(receive) $band_height(transmit) $area(transmit) \
    $band_height(buffer) $area(buffer)]

# PLACE ROWS

proc place_row {wrappers x y orient gap site_width core_x0} {
    foreach wrapper $wrappers {
        set inst [dict get $::macro_of $wrapper]
        set x [snap $x $site_width $core_x0]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [macro_width $inst] + $gap}]
    }
}

# S stands flush west on the south edge, so that its free end opens the receive band to the
# east edge. R is centred. T starts at its west end, with SCHED_B flush with its east end under
# SCHED_A. U leaves a channel at its west end beside the time window and the opening to the east,
# and N stands flush east, leaving the north-west corner to the time window.
set r_x0 [expr {$core_x0 + ($core_width - $width_of(R)) / 2}]
set u_x0 [expr {$core_x0 + $channel + 2 * $halo}]
foreach {name x0} [list R $r_x0 U $u_x0] {
    if {$x0 - $core_x0 < $channel} {
        utl::error FLW 905 [format "row %s leaves only %.1f um of channel" $name [expr {$x0 - $core_x0}]]
    }
}
set r_y [snap_up [expr {$core_y0 + $height_of(S) + 2 * $halo + $band_height(receive)}] $row_height $core_y0]
set t_y [snap_up [expr {$r_y + $height_of(R) + $gap}] $row_height $core_y0]
set u_y [snap_up [expr {$t_y + $height_of(T) + 2 * $halo + $band_height(transmit)}] $row_height $core_y0]
set n_y [snap [expr {$core_y1 - $height_of(N)}] $row_height $core_y0]
if {$n_y - ($u_y + $height_of(U)) < 2 * $halo + $band_min} {
    utl::error FLW 915 [format "the buffer band is only %.1f um high" [expr {$n_y - $u_y - $height_of(U) - 2 * $halo}]]
}

place_row [dict get $rows S wrappers] $core_x0 $core_y0 MX $gap $site_width $core_x0
place_row [dict get $rows R wrappers] $r_x0 $r_y R0 $gap $site_width $core_x0
set t_wrappers [dict get $rows T wrappers]
place_row [lrange $t_wrappers 0 end-1] $r_x0 $t_y MX $gap $site_width $core_x0
place_row [lrange $t_wrappers end end] [expr {$r_x0 + $width_of(R) - [macro_width [dict get $::macro_of [lindex $t_wrappers end]]]}] \
    $t_y MX $gap $site_width $core_x0
place_row [dict get $rows U wrappers] $u_x0 $u_y MX $gap $site_width $core_x0
set n_wrappers [dict get $rows N wrappers]
set n_height $height_of(N)
place_row $n_wrappers [expr {$core_x1 - $width_of(N)}] $n_y R0 $gap $site_width $core_x0
utl::info FLW 916 [format "rows at y: S %.2f, R %.2f, T %.2f, U %.2f, N %.2f um" $core_y0 $r_y $t_y $u_y $n_y]

# TIME WINDOW

# time_base and rst_ctrl are held to the window west of row N, beside the north control pins.
# The window spans the core top down past row N far enough for the two units at half density.
set window_units {time_base rst_ctrl}
set window_insts {}
set window_area 0.0
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] ./] 0]
    regsub {^u_} $unit {} unit
    if {$unit ni $window_units} continue
    set master [$inst getMaster]
    lappend window_insts $inst
    set window_area [expr {$window_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set window_x1 [expr {[[[dict get $::macro_of [lindex $n_wrappers 0]] getBBox] xMin] / double($dbu) - $halo}]
set window_width [expr {$window_x1 - $core_x0}]
set window_height [expr {max($n_height + $halo, 2.0 * $window_area / $window_width)}]
set window_y0 [snap [expr {$core_y1 - $window_height}] $row_height $core_y0]
# It stays clear of the read-capture strip over row U.
set window_y0 [expr {max($window_y0, [snap_up [expr {$u_y + $height_of(U) + $halo + 25}] $row_height $core_y0])}]
set window [odb::dbRegion_create $block time_window]
odb::dbBox_create $window [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $window_y0] \
    [ord::microns_to_dbu $window_x1] [ord::microns_to_dbu $core_y1]
$window setRegionType INCLUSIVE
foreach inst $window_insts { $window addInst $inst }
utl::info FLW 908 [format "time window %.0f x %.0f um for %d cells" $window_width [expr {$core_y1 - $window_y0}] [llength $window_insts]]

# PORT REGISTERS

# The fabric port registers stand in a strip along the east edge and the PCS port registers in
# one along the west edge, so that the long wire of each port lies between registers and not
# in the port budget (2.51 ns left of a crossbar period). A register is a port register if it
# drives an output through buffers, or takes an input through buffers and at most one gate.
source [file dirname [info script]]/edges.tcl

proc is_flop {inst} { regexp {^sg13g2_s?df} [[$inst getMaster] getName] }
proc is_buffer {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return "NULL"
}

proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            for {set depth 0} {$depth < 4} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                if {[is_flop $driver]} { lappend found $driver; break }
                if {![is_buffer $driver]} break
                set net [[$driver findITerm A] getNet]
            }
            continue
        }
        set nets [list $net]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach current $nets {
                foreach iterm [net_loads $current] {
                    set inst [$iterm getInst]
                    if {[is_flop $inst]} {
                        lappend found $inst
                    } elseif {[is_buffer $inst]} {
                        lappend next [output_net $inst]
                    } elseif {[output_net $inst] ne "NULL"} {
                        set gate_nets [list [output_net $inst]]
                        set gate_cells [list $inst]
                        for {set step 0} {$step < 3 && [llength $gate_nets]} {incr step} {
                            set further {}
                            foreach gate_net $gate_nets {
                                foreach load [net_loads $gate_net] {
                                    set cell [$load getInst]
                                    if {[is_flop $cell] && [[$load getMTerm] getName] eq "D"} {
                                        lappend found {*}$gate_cells $cell
                                    } elseif {[is_buffer $cell]} {
                                        lappend gate_cells $cell
                                        lappend further [output_net $cell]
                                    }
                                }
                            }
                            set gate_nets $further
                        }
                    }
                }
            }
            set nets $next
        }
    }
    lsort -unique $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Each strip runs along the open stretch of its edge and is as wide as its registers need at a
# quarter density, at least 40 um (over twice the widest scan flop) and within the channel that
# the spine leaves beside it.
proc port_strip {name insts edge y_low y_high} {
    upvar core_x0 core_x0 core_x1 core_x1 channel channel halo halo
    set y0 [expr {max($y_low, [lindex [open_stretch $edge] 0])}]
    set y1 [expr {min($y_high, [lindex [open_stretch $edge] 1])}]
    set width [expr {min($channel - $halo, max(40.0, 4.0 * [cell_area $insts] / ($y1 - $y0)))}]
    set x0 [expr {$edge eq "left" ? $core_x0 : $core_x1 - $width}]
    set x1 [expr {$edge eq "left" ? $core_x0 + $width : $core_x1}]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $region setRegionType INCLUSIVE
    foreach inst $insts { $region addInst $inst }
    utl::info FLW 909 [format "%s: %d cells in %.0f x %.0f um" $name [llength $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# The strips stay clear of the read-capture strips of rows S and N, and the PCS strip ends below
# row U, as the west pins do.
set capture_clear 25
port_strip fabric_ports [port_registers {fab_*}] right $core_y0 [expr {$n_y - $halo - $capture_clear}]
port_strip pcs_ports [port_registers {rx_data* rx_k* rx_cv tx_data* tx_k*}] left \
    [expr {$core_y0 + $height_of(S) + $halo + $capture_clear}] [expr {$u_y - $halo}]

# SRAM READ CAPTURE

# An SRAM read leaves about 0.3 ns at the slow corner after the macro's 6.6 to 7.0 ns clock to
# output, so the registers that take a read port's data stand in a strip along that macro's pin
# edge, just outside its halo. Placement had pulled one ingress capture register 900 um away
# towards its fanout, and that read path missed setup by 0.052 ns after the tree.
proc read_capture_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] ok pin_x
        if {!$ok} { utl::error FLW 917 "[$macro getName]/[[$iterm getMTerm] getName] has no pin shape" }
        set nets [list [$iterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [net_loads $net] {
                    set inst [$load getInst]
                    if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] [list $inst [expr {[ord::dbu_to_microns $pin_x]}]]
                    } elseif {[is_buffer $inst]} {
                        lappend next [output_net $inst]
                    }
                }
            }
            set nets $next
        }
    }
    dict values $found
}

# Each strip is cut into segments of about capture_segment um, and each register goes to the
# segment over the pin that drives it, so that it cannot drift along the macro's whole edge.
set capture_segment 100.0
set capture_strips 0
dict for {wrapper macro} $::macro_of {
    set registers [read_capture_registers $macro]
    if {![llength $registers]} continue
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set width [expr {$x1 - $x0}]
    set depth [expr {max(15.0, 4.0 * [cell_area [lmap entry $registers {lindex $entry 0}]] / $width)}]
    # The pins face the logic: north for a macro turned MX, south for one in R0.
    if {[$macro getOrient] eq "MX"} {
        set y0 [expr {[$box yMax] / double($dbu) + $halo}]
        set y1 [expr {$y0 + $depth}]
    } else {
        set y1 [expr {[$box yMin] / double($dbu) - $halo}]
        set y0 [expr {$y1 - $depth}]
    }
    set segments [expr {max(1, round($width / $capture_segment))}]
    set step [expr {$width / $segments}]
    set members {}
    foreach entry $registers {
        lassign $entry inst pin_x
        set index [expr {min($segments - 1, max(0, int(($pin_x - $x0) / $step)))}]
        dict lappend members $index $inst
    }
    dict for {index insts} $members {
        set region [odb::dbRegion_create $block read_capture_${wrapper}_$index]
        odb::dbBox_create $region [ord::microns_to_dbu [expr {$x0 + $index * $step}]] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu [expr {$x0 + ($index + 1) * $step}]] [ord::microns_to_dbu $y1]
        $region setRegionType INCLUSIVE
        foreach inst $insts { $region addInst $inst }
    }
    incr capture_strips
    utl::info FLW 914 [format "read_capture_%s: %d registers in %d segments of %.0f x %.0f um" $wrapper \
        [llength $registers] [dict size $members] $step $depth]
}
