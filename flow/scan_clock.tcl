# SCAN CLOCK TRUNK

# scan_clk is no clock in the func constraints, so placement buffered it as data, with up to
# 4 ns to the core root mux. It is built again here as a trunk of clock buffers from its pin
# beside the core root to the four root muxes.
# The flow sources this inside a procedure, so the names that the procedures below share are global.
global block dbu trunk_master trunk_step muxes trunk_buffers row_of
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

# The trunk runs west through the transmit band, between rows T and U, to the west channel that
# rows R, T and U leave at the core edge. The rx, tx and time branches leave it there.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set row_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {![regexp {(?:^|[./])([A-Z][A-Z0-9_]*)[./]u_sram$} [$inst getName] -> wrapper]} continue
    dict set row_of $wrapper [$inst getBBox]
}
foreach wrapper {TX_EB FB3 ING3} {
    if {![dict exists $row_of $wrapper]} { utl::error FLW 927 "no SRAM $wrapper to find the trunk's channels by" }
}
set transmit_y [expr {([um [[dict get $row_of TX_EB] yMax]] + [um [[dict get $row_of FB3] yMin]]) / 2}]
set channel_x1 [expr {min([um [[dict get $row_of FB3] xMin]], [um [[dict get $row_of ING3] xMin]]) - $::env(FC_MACRO_HALO)}]
set west_x [expr {($core_x0 + $channel_x1) / 2}]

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

# The core mux stands beside the pin and hangs on the root. In shift every sink of the four trees
# is one domain, so each branch can end in a chain of buffers beside its mux (FC_SCAN_STAGES, a
# count for each domain) that holds its tree back towards the latest one.
set pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_buffers 1
set root_net [trunk_buffer scan_clk_root [expr {$core_x1 - 20}] $pin_y $port_net]

proc hold_back {domain net} {
    lassign [mux_point $domain] x y
    for {set stage 1} {$stage <= [dict get $::env(FC_SCAN_STAGES) $domain]} {incr stage} {
        set net [trunk_buffer scan_clk_${domain}_stage_$stage [expr {$x + 12 * $stage}] $y $net]
        incr ::trunk_buffers
    }
    [dict get $::muxes $domain] connect $net
}

# A branch turns off the trunk right at its mux where the way there crosses no macro, and in the
# west channel otherwise.
proc clear_column {x y0 y1} {
    set halo $::env(FC_MACRO_HALO)
    dict for {wrapper box} $::row_of {
        if {$x > [um [$box xMin]] - $halo && $x < [um [$box xMax]] + $halo \
            && max($y0, $y1) > [um [$box yMin]] - $halo && min($y0, $y1) < [um [$box yMax]] + $halo} { return 0 }
    }
    return 1
}

hold_back core $root_net
set root_x [expr {$core_x1 - 20}]
set start [list $root_x $pin_y $root_x $transmit_y]
set direct {}
set through_channel {}
foreach domain {rx tx time} {
    lassign [mux_point $domain] mux_x mux_y
    if {[clear_column $mux_x $transmit_y $mux_y]} { lappend direct $domain } else { lappend through_channel $domain }
}
foreach domain $direct {
    lassign [mux_point $domain] mux_x mux_y
    hold_back $domain [trunk_path $domain [concat $start [list $mux_x $transmit_y $mux_x $mux_y]] $root_net]
}
if {[llength $through_channel]} {
    set west_net [trunk_path west [concat $start [list $west_x $transmit_y]] $root_net]
    foreach domain $through_channel {
        lassign [mux_point $domain] mux_x mux_y
        hold_back $domain [trunk_path $domain [list $west_x $transmit_y $west_x $mux_y $mux_x $mux_y] $west_net]
    }
}
utl::info FLW 924 "scan_clk branches: direct to [join $direct {, }]; through the west channel to [join $through_channel {, }]"

# A trunk buffer on a macro or in its halo would be legalized far off its line.
set halo $::env(FC_MACRO_HALO)
foreach inst [$block getInsts] {
    if {![string match scan_clk_* [$inst getName]]} continue
    lassign [lmap value [$inst getLocation] { um $value }] x y
    dict for {wrapper box} $row_of {
        if {$x > [um [$box xMin]] - $halo && $x < [um [$box xMax]] + $halo && $y > [um [$box yMin]] - $halo && $y < [um [$box yMax]] + $halo} {
            utl::error FLW 928 [format "trunk buffer %s at %.1f %.1f lies on %s" [$inst getName] $x $y $wrapper]
        }
    }
}

global_connect
utl::info FLW 923 [format "scan_clk trunk: %d buffers, transmit band at y %.1f, west channel at x %.1f" \
    $trunk_buffers $transmit_y $west_x]

# The trunk is sized for shift mode, which the flow does not time, so repair must leave it alone.
set trunk_nets {}
foreach net [$block getNets] {
    if {[string match scan_clk_* [$net getName]]} { lappend trunk_nets [$net getName] }
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells scan_clk_*]
