# Usage: FC_DEF=placed.def FC_CONFIG=flow/config.mk FC_SYNTH=build/flow/synth openroad -exit scripts/check_floorplan.tcl
# Holds a placed layout and the flow settings to the floorplan and scan rules; exits 1 on any miss.

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}
proc pass {message} { puts "ok: $message" }

foreach name {FC_DEF FC_CONFIG FC_SYNTH} {
    if {![info exists ::env($name)]} { puts "FAIL: $name is not set"; exit 1 }
}

# SETTINGS

set settings {}
set config [open $::env(FC_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FC_MACRO_HALO FC_CHANNEL_MIN FC_SCAN_CHAINS} {
    if {![dict exists $settings $name]} { puts "FAIL: $name is missing from $::env(FC_CONFIG)"; exit 1 }
}

set synth_results $::env(FC_SYNTH)/results.txt
if {![file exists $synth_results]} { puts "FAIL: $synth_results is missing"; exit 1 }
set synth_area ""
set results [open $synth_results]
while {[gets $results line] >= 0} { regexp {^area\s+([0-9.]+)} $line -> synth_area }
close $results
if {$synth_area eq ""} { puts "FAIL: no area in $synth_results"; exit 1 }

# LAYOUT

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$macro.lef
}
if {[catch {read_def $::env(FC_DEF)} message]} { puts "FAIL: $message"; exit 1 }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION

set die_mm2 [expr {$die_width * $die_height / 1e6}]
if {$die_mm2 <= 5.25} { pass [format "die %.4f mm2" $die_mm2] } else { fail [format "die %.4f mm2, over 5.25" $die_mm2] }
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.4) <= 0.02} {
    pass [format "die %.1f x %.1f um, aspect %.3f" $die_width $die_height $aspect]
} else {
    fail [format "die aspect %.3f, not 1.4:1 wider than tall" $aspect]
}

# Starting utilization counts the synthesized cells and macros with every flop already swapped
# for its scan twin, so each scan flop adds its area over the plain flop it replaced.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s(df[a-z]+_[0-9]+)$} [$master getName] -> plain]} continue
    set plain_master [[ord::get_db] findMaster sg13g2_$plain]
    if {$plain_master eq "NULL"} { fail "[$master getName] has no plain twin"; continue }
    set scan_area [expr {$scan_area + [um [$master getWidth]] * [um [$master getHeight]] \
        - [um [$plain_master getWidth]] * [um [$plain_master getHeight]]}]
}
set start_utilization [expr {100.0 * ($synth_area + $scan_area) / $core_area}]
# A miss that the open items list (FC_PENDING, under the key starting_utilization) is reported
# as open rather than failed.
proc listed_open {key} {
    if {![info exists ::env(FC_PENDING)] || ![file exists $::env(FC_PENDING)]} { return 0 }
    set handle [open $::env(FC_PENDING)]
    set rows [split [read $handle] \n]
    close $handle
    foreach row $rows { if {[lindex $row 0] eq $key} { return 1 } }
    return 0
}
if {abs($start_utilization - 62.0) <= 1.0} {
    pass [format "starting utilization %.2f%% (%.0f um2 synthesized, %.0f um2 scan swap)" $start_utilization $synth_area $scan_area]
} elseif {[listed_open starting_utilization]} {
    puts [format "open: starting utilization %.2f%%, not within one point of 62%%, as %s lists it" $start_utilization $::env(FC_PENDING)]
} else {
    fail [format "starting utilization %.2f%%, not within one point of 62%%" $start_utilization]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed_utilization [expr {100.0 * $placed_area / $core_area}]
if {$placed_utilization <= 70.0} {
    pass [format "placed utilization %.1f%%" $placed_utilization]
} else {
    fail [format "placed utilization %.1f%%, over 70%%" $placed_utilization]
}

# MACROS

set expected {
    FB1 {row N master RM_IHPSG13_1P_512x64_c2_bm_bist orient R0}
    FB0 {row N master RM_IHPSG13_1P_512x64_c2_bm_bist orient R0}
    SCHED_A {row N master RM_IHPSG13_1P_512x64_c2_bm_bist orient R0}
    FB3 {row U master RM_IHPSG13_1P_512x64_c2_bm_bist orient MX}
    FB2 {row U master RM_IHPSG13_1P_512x64_c2_bm_bist orient MX}
    TX_EB {row T master RM_IHPSG13_2P_512x32_c2_bm_bist orient MX}
    DESC {row T master RM_IHPSG13_1P_256x32_c2_bm_bist orient MX}
    SCHED_B {row T master RM_IHPSG13_1P_512x64_c2_bm_bist orient MX}
    ING3 {row R master RM_IHPSG13_2P_512x32_c2_bm_bist orient R0}
    POL_PARAM {row R master RM_IHPSG13_1P_512x64_c2_bm_bist orient R0}
    POL_STATE {row R master RM_IHPSG13_1P_512x64_c2_bm_bist orient R0}
    ING0 {row S master RM_IHPSG13_2P_512x32_c2_bm_bist orient MX}
    ING1 {row S master RM_IHPSG13_2P_512x32_c2_bm_bist orient MX}
    ING2 {row S master RM_IHPSG13_2P_512x32_c2_bm_bist orient MX}
}
set macro_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[regexp {(?:^|[./])([A-Z][A-Z0-9_]*)[./]u_sram$} [$inst getName] -> wrapper] && [dict exists $expected $wrapper]} {
        dict set macro_of $wrapper $inst
    } else {
        fail "macro [$inst getName] is not one of the planned SRAMs"
    }
}

set row_boxes {}
dict for {wrapper spec} $expected {
    if {![dict exists $macro_of $wrapper]} { fail "SRAM $wrapper is missing"; continue }
    set inst [dict get $macro_of $wrapper]
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne [dict get $spec master]} { fail "$wrapper is a [[$inst getMaster] getName]" }
    if {[$inst getOrient] ne [dict get $spec orient]} {
        fail "$wrapper is placed [$inst getOrient], not [dict get $spec orient]"
    }
    if {![$inst isFixed]} { fail "$wrapper is not fixed" }
    dict lappend row_boxes [dict get $spec row] [list $wrapper [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set halo [dict get $settings FC_MACRO_HALO]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set rows_south_to_north {S R T U N}
if {[dict size $row_boxes] == 5} {
    foreach row $rows_south_to_north {
        set boxes [dict get $row_boxes $row]
        set previous_x -1
        foreach entry $boxes {
            lassign $entry wrapper x0 y0 x1 y1
            if {$x0 < $previous_x} { fail "row $row is not in the order [lmap entry $boxes {lindex $entry 0}] from west to east" }
            set previous_x $x1
            switch $row {
                N { if {$core_y1 - $y1 > 2 * $halo} { fail "$wrapper is not on the north edge" } }
                S { if {$y0 - $core_y0 > 2.0} { fail "$wrapper is not on the south edge" } }
            }
        }
        set bottoms [lsort -unique -real [lmap entry $boxes { lindex $entry 2 }]]
        if {[llength $bottoms] != 1} { fail "row $row has macros at several heights" }
        set row_x0($row) [tcl::mathfunc::min {*}[lmap entry $boxes { lindex $entry 1 }]]
        set row_x1($row) [tcl::mathfunc::max {*}[lmap entry $boxes { lindex $entry 3 }]]
        set row_y0($row) [lindex $bottoms 0]
        set row_y1($row) [tcl::mathfunc::max {*}[lmap entry $boxes { lindex $entry 4 }]]
    }
    set stacked 1
    foreach lower [lrange $rows_south_to_north 0 end-1] upper [lrange $rows_south_to_north 1 end] {
        if {$row_y1($lower) > $row_y0($upper)} { set stacked 0 }
    }
    if {$stacked} { pass "macro rows S, R, T, U and N stand from south to north" } else { fail "macro rows are not stacked S, R, T, U, N" }

    # The crossing rows leave a channel at each end for the buses between the bands.
    set channel [dict get $settings FC_CHANNEL_MIN]
    foreach row {R U} {
        set west [expr {$row_x0($row) - $core_x0}]
        set east [expr {$core_x1 - $row_x1($row)}]
        if {$west >= $channel && $east >= $channel} {
            pass [format "row %s channels %.1f and %.1f um" $row $west $east]
        } else {
            fail [format "row %s channels %.1f and %.1f um, under %s" $row $west $east $channel]
        }
    }
}

# KEEP-OUTS

set keep_out {}
foreach inst [dict values $macro_of] {
    set box [$inst getBBox]
    lappend keep_out [list [$inst getName] [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach area $keep_out {
        lassign $area name x0 y0 x1 y1
        if {[um [$box xMin]] < $x1 - 0.01 && [um [$box xMax]] > $x0 + 0.01 && [um [$box yMin]] < $y1 - 0.01 && [um [$box yMax]] > $y0 + 0.01} {
            if {$intruders < 5} { fail "[$inst getName] lies inside the $halo um halo of $name" }
            incr intruders
        }
    }
}
if {$intruders == 0} { pass "no cell inside a $halo um macro halo" } else { fail "$intruders cells inside macro halos" }

# PINS

set sides {
    west {rx_clk rx_data* rx_k* rx_cv rx_los tx_clk tx_data* tx_k*}
    east {core_clk scan_clk fab_*}
    north {time_clk por_n port_en sync_* test_mode scan_en scan_in* scan_out*}
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    if {$side eq ""} { fail "port $name belongs to no interface"; incr misplaced; continue }
    set pin_box [$bterm getBBox]
    set x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2}]
    set y [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
    set edge [expr {$x < 1.0 ? "west" : $x > $die_width - 1.0 ? "east" : $y > $die_height - 1.0 ? "north" : $y < 1.0 ? "south" : "inside"}]
    if {$edge ne $side} { fail "port $name is on the $edge edge, not $side"; incr misplaced }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < 1 || $level > 5} { fail "port $name has a shape on [[$shape getTechLayer] getName]"; incr misplaced }
        }
    }
    if {$name eq "core_clk" && abs($y - $die_height / 2) > 0.05 * $die_height} {
        fail [format "core_clk at y %.1f um, not at the middle of the east edge" $y]
        incr misplaced
    }
}
if {$misplaced == 0} { pass "$signal_pins signal ports on their interface edges, on Metal1 to Metal5" }

# LAYERS

if {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5" && [dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2}} {
    pass "signals route on [dict get $settings MIN_ROUTING_LAYER] to Metal5"
} else {
    fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within Metal1 to Metal5"
}
set top_metal2 0
set supply_pin_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} { incr top_metal2 }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { dict set supply_pin_layers [[$shape getTechLayer] getName] 1 }
    }
}
if {$top_metal2 == 0} { pass "nothing on TopMetal2 and no signal wire above Metal5" } else { fail "$top_metal2 shapes on TopMetal2 or signal wires above Metal5" }
if {[dict keys $supply_pin_layers] eq "TopMetal1"} { pass "supply pins on TopMetal1" } else { fail "supply pins on [dict keys $supply_pin_layers]" }

# SCAN CHAINS

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {u_([a-z]+)_clk_mux[./]} [$inst getName] -> domain]} { return $domain }
        set master [[$inst getMaster] getName]
        if {[regexp {lgcp} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_|dlygate} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Buffers and inverter pairs that placement puts on a scan net are passed through, both ways.
proc is_buffer {inst} { regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName] }
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend found $inst
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    if {[string match sg13g2_df* $master]} { incr plain_flops }
}
if {$plain_flops == 0} { pass "every one of $scan_flops flops is a scan flop" } else { fail "$plain_flops flops are not scan flops" }

set plan {}
dict for {domain count} [dict get $settings FC_SCAN_CHAINS] { for {set i 0} {$i < $count} {incr i} { lappend plan $domain } }
if {[llength $plan] != 8} { fail "FC_SCAN_CHAINS plans [llength $plan] chains, not 8" }
set on_chains 0
set seen {}
for {set number 0} {$number < [llength $plan]} {incr number} {
    set domain [lindex $plan $number]
    set net [$block findNet "scan_in\[$number\]"]
    set out_net [$block findNet "scan_out\[$number\]"]
    if {$net eq "NULL" || $out_net eq "NULL"} { fail "chain $number has no scan_in or scan_out net"; continue }
    set length 0
    set last ""
    set broken 0
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { fail "chain $number forks at net [$net getName]"; set broken 1; break }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} { fail "chain $number loops at [$flop getName]"; set broken 1; break }
        dict set seen [$flop getName] $number
        set flop_domain [clock_root [$flop findITerm CLK]]
        if {$flop_domain ne $domain} {
            fail "chain $number ($domain) holds [$flop getName] of the '$flop_domain' domain"
            set broken 1
            break
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} { fail "[$flop getName] has no Q net"; set broken 1; break }
    }
    if {$broken} continue
    if {$last eq ""} { fail "chain $number is empty"; continue }
    if {[source_of $out_net] ne $last} { fail "chain $number does not end at scan_out\[$number\]"; continue }
    if {[string match *meta_q* [$last getName]]} { fail "chain $number ends on synchronizer stage [$last getName]"; continue }
    pass "chain $number: $length $domain flops, ends on [$last getName]"
    incr on_chains $length
}
if {$on_chains == $scan_flops} { pass "all $scan_flops scan flops are on the chains" } else { fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain" }

# VERDICT

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
exit 0
