set corner $::env(FC_CORNER)
set mode $::env(FC_MODE)
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "FAIL: $message"
    incr failures
}

# DESIGN AT ONE CORNER AND MODE

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$sram_corner.lib
}
read_db $::env(FC_ODB)
source $platform/setRC.tcl

# CONSTRAINTS THAT MATCH NOTHING

# The constraints are sourced through wrappers of the object queries, so that each pattern that
# finds nothing is named, also where others in the same list do match.
set ::unmatched 0
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hierarchical_separator}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::original_QUERY -quiet {*}[lsearch -all -inline -not -exact $options -quiet] $pattern]]} {
                    puts "FAIL: QUERY $pattern matches nothing"
                    incr ::unmatched
                }
            }
        }
        ::original_QUERY {*}$args
    }]
}
set ::clock_tree_built 1
source $::env(FC_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::original_$query $query
}
if {$::unmatched} { fail "$::unmatched patterns of the $mode constraints match nothing" }
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [file dirname $::env(FC_ODB)] ci_${corner}_$mode.spef]
write_spef $spef
read_spef $spef

# UNCONSTRAINED ENDPOINTS

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained [regexp -all -line {unconstrained} $setup_report]
if {$unconstrained} {
    fail "unconstrained endpoints in $mode:\n[string trim $setup_report]"
}

# SLACK AGAINST THE OPEN ITEMS

# A negative slack passes only where signoff/pending lists its check or item, in the keys of the
# sign-off command (NAME:CHECK or NAME:CHECK:ITEM, with * allowed).
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $handle
}
proc listed {item} {
    foreach key $::pending {
        if {[string match $key "fc_port:slack"] || [string match $key "fc_port:slack:$item"]} { return 1 }
    }
    return 0
}
foreach {kind side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set item "$kind/$mode/$corner"
    puts [format "slack %-22s %8.3f ns" $item $slack]
    if {$slack < 0} {
        if {[listed $item]} {
            puts "  listed in signoff/pending"
        } else {
            fail [format "%s slack %.3f ns is not listed in signoff/pending" $item $slack]
        }
    }
}

if {![info exists ::env(FC_LAYOUT_CHECKS)]} { exit [expr {$failures > 0}] }

# MACROS

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { fail "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { fail "macros $name and $other overlap" }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 70} { fail "[expr {[llength $boxes] / 5}] macros, not 14" }
if {[catch { check_placement -verbose } message]} { fail "check_placement: $message" }

# SUPPLY PINS

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            if {$open_supplies < 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
            incr open_supplies
        }
    }
}
if {$open_supplies} { fail "$open_supplies supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { fail "check_power_grid $net: $message" }
}

# UNROUTED NETS

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} { puts "  [$net getName] has no wire" }
        incr unrouted
    }
}
if {$unrouted} { fail "$unrouted nets are not routed" }

# ROUTER CHECK

set drc_report $::env(FC_DRC_REPORT)
if {![file exists $drc_report]} {
    fail "no router violation report at $drc_report"
} elseif {[file size $drc_report] > 0} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    fail "the router left violations ($violations entries in $drc_report)"
}

# NETLIST FOR EQUIVALENCE

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FC_NETLIST)

exit [expr {$failures > 0}]
