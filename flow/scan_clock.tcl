# SCAN CLOCK TRUNK

# scan_clk is no clock in the func constraints, so placement buffered it as data, with up to
# 4 ns to the core root mux. It is built again here as a trunk of clock buffers from its pin
# beside the core root to the four root muxes. Each branch runs through the macro-free bands and
# the east strip, because a buffer dropped on a macro would be legalised far off its line.
# The flow sources this inside a procedure, so the names that the procedures below share are global.
global block dbu trunk_master trunk_step muxes trunk_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step 600.0
proc um {value} { expr {$value / double($::dbu)} }

# OLD BUFFERS

set port_net [$block findNet scan_clk]
set muxes {}
set old_cells {}
set pending_nets [list $port_net]
while {[llength $pending_nets]} {
    set net [lindex $pending_nets 0]
    set pending_nets [lrange $pending_nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {u_([a-z]+)_clk_mux} [$inst getName] -> domain]} {
            if {[dict exists $muxes $domain]} { utl::error FLW 926 "scan_clk reaches two root muxes of $domain" }
            dict set muxes $domain $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend old_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending_nets [$output getNet] }
            }
        } else {
            utl::error FLW 920 "scan_clk reaches [$inst getName] ($master), which is neither a buffer nor a root mux"
        }
    }
}
if {[lsort [dict keys $muxes]] ne {core rx time tx}} {
    utl::error FLW 921 "scan_clk reaches the root muxes of [dict keys $muxes], not core, rx, tx and time"
}
dict for {domain iterm} $muxes { $iterm disconnect }
set old_nets {}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
}
foreach net $old_nets { odb::dbNet_destroy $net }
utl::info FLW 922 "removed [llength $old_cells] data buffers from scan_clk"

# CHANNELS

# The receive band lies between rows S and M1, the transmit band between M2 and N, and the east
# strip between the spine and the core edge.
set core [$block getCoreArea]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set south_top $core_y0
set spine_bottom $core_y1
set spine_top $core_y0
set north_bottom $core_y1
set spine_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {$y0 - $core_y0 < 1.0} {
        set south_top [expr {max($south_top, $y1)}]
    } elseif {$core_y1 - $y1 < 2 * $::env(FC_MACRO_HALO)} {
        set north_bottom [expr {min($north_bottom, $y0)}]
    } else {
        set spine_bottom [expr {min($spine_bottom, $y0)}]
        set spine_top [expr {max($spine_top, $y1)}]
        set spine_east [expr {max($spine_east, [um [$box xMax]])}]
    }
}
set south_y [expr {($south_top + $spine_bottom) / 2}]
set north_y [expr {($spine_top + $north_bottom) / 2}]
set strip_x [expr {($spine_east + $core_x1) / 2}]

# BUFFERS

proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# One buffer every trunk_step along a path of corner points, and one at its end.
proc trunk_path {name points input} {
    set net $input
    set index 0
    set carry 0.0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 eq ""} break
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set position [expr {$::trunk_step - $carry}]
        while {$position < $length} {
            set fraction [expr {$position / $length}]
            set net [trunk_buffer scan_clk_${name}_[incr index] \
                [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
            set position [expr {$position + $::trunk_step}]
        }
        set carry [expr {$length - ($position - $::trunk_step)}]
    }
    lassign [lrange $points end-1 end] x y
    incr ::trunk_buffers [incr index]
    trunk_buffer scan_clk_${name}_$index $x $y $net
}

proc mux_point {domain} {
    lassign [[[dict get $::muxes $domain] getInst] getLocation] x y
    list [um $x] [um $y]
}

# TRUNK

# The core mux stands beside the pin and hangs on the root itself, since its tree is the
# deepest. The time and transmit branches share the run along the transmit band.
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_buffers 1
set root_net [trunk_buffer scan_clk_root [expr {$core_x1 - 20}] $pin_y $port_net]
[dict get $muxes core] connect $root_net

lassign [mux_point rx] rx_x rx_y
[dict get $muxes rx] connect [trunk_path rx [list $strip_x $pin_y $strip_x $south_y $rx_x $south_y $rx_x $rx_y] $root_net]

lassign [mux_point tx] tx_x tx_y
lassign [mux_point time] time_x time_y
set split_x [expr {max($tx_x, $time_x)}]
set north_net [trunk_path north [list $strip_x $pin_y $strip_x $north_y $split_x $north_y] $root_net]
[dict get $muxes tx] connect [trunk_path tx [list $split_x $north_y $tx_x $north_y $tx_x $tx_y] $north_net]
[dict get $muxes time] connect [trunk_path time [list $split_x $north_y $time_x $north_y $time_x $time_y] $north_net]

global_connect
utl::info FLW 923 [format "scan_clk trunk: %d buffers, receive band at y %.1f, transmit band at y %.1f, east strip at x %.1f" \
    $trunk_buffers $south_y $north_y $strip_x]

# The trunk is sized for shift mode, which the flow does not time, so repair must leave it alone.
set trunk_nets {}
foreach net [$block getNets] {
    if {[string match scan_clk_* [$net getName]]} { lappend trunk_nets [$net getName] }
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells scan_clk_*]
