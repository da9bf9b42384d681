source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
source $::env(FC_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_log {}

proc eco_note {text} {
    lappend ::eco_log $text
    puts "ECO: $text"
}

# The incremental route is opened before the first edit, so that it routes only what the edits
# touch. Every released cell's place is kept for the count of moved cells at the end.
source $::env(FASTROUTE_TCL)
source $::env(FC_ECO_ROUTE)
set released_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# The clock tree is held where it is: its cells are fixed and untouchable for the placement,
# routing and repair of the edits, and placed again before the save.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lappend clock_cells $inst
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
eco_note "clock cells held: [llength $clock_cells]"

# Every other released cell is held too: fixed, so that only the cells that the ECO adds are
# placed, and untouchable while the edits are routed and repaired (cells can be rewired only
# while they are not), so that the repair neither moves, sizes nor removes a released cell.
# Fillers stay free, since added cells take their room.
set held_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held_cells [$inst getName]
}

proc hold_released {untouchable} {
    foreach name $::held_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} { $inst setDoNotTouch $untouchable }
    }
}
eco_note "released cells held: [llength $held_cells]"
eco_open


proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 950 "the layout has no cell $name" }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# REFERENCES

# Every reference to the released layout is read before the first edit.
set ::new_nets {}
set ::tie_count 0

proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference what first second
    switch $what {
        pin {
            set iterm [[find_inst $first] findITerm $second]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 951 "$first/$second has no net" }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL"} { utl::error FLW 952 "no port $first" }
            set net [$bterm getNet]
            # An input port drives its own buffer alone, so logic joins after that buffer.
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [regexp {_buf_} [[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        new {
            if {![dict exists $::new_nets $first]} {
                dict set ::new_nets $first [odb::dbNet_create $block $first]
            }
            return [dict get $::new_nets $first]
        }
        const {
            # Each constant pin gets a tie cell of its own, placed beside it.
            set master [[ord::get_db] findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set name eco_tie_[incr ::tie_count]
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
            lappend ::eco_new_insts $tie
            return $net
        }
    }
    utl::error FLW 953 "unknown reference $reference"
}

set ::eco_new_insts {}
set resolved_connections {}
foreach connection $eco_connections {
    lassign $connection name pin reference
    lappend resolved_connections [list $name $pin [resolve $reference]]
}
set resolved_rewires {}
foreach rewire $eco_rewired {
    lassign $rewire name pin reference
    if {$name eq "port"} { utl::error FLW 954 "an output port changes, which this stage does not rewire" }
    lappend resolved_rewires [list [find_inst $name] $pin [resolve $reference]]
}

# REMOVED REGISTERS

set dead_nets {}
foreach name $eco_removed {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { lappend dead_nets [[$iterm getNet] getName] }
    }
    eco_note "removed register $name"
    odb::dbInst_destroy $inst
}

# ADDED CELLS

foreach cell $eco_cells {
    lassign $cell name master_name outputs
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 955 "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend ::eco_new_insts $inst
    foreach pin $outputs { [$inst findITerm $pin] connect [resolve [list new ${name}_$pin]] }
}

# Added registers are scan flops. Once placed, each takes the clock, reset and scan enable of the
# nearest kept register of its own clock and reset, and joins that register's chain after it.
set added_registers {}
foreach register $eco_registers {
    lassign $register name master_name candidates
    regexp {^sg13g2_(df[a-z]+)_([0-9]+)$} $master_name -> kind drive
    set master [$db findMaster sg13g2_s${kind}_${drive}]
    if {$master eq "NULL"} { utl::error FLW 956 "$master_name has no scan twin" }
    set inst [odb::dbInst_create $block $master $name]
    lappend ::eco_new_insts $inst
    lappend added_registers [list $inst [lmap candidate $candidates { find_inst $candidate }]]
}

foreach connection $resolved_connections {
    lassign $connection name pin net
    set inst [find_inst $name]
    if {$pin in {RESET_B SCE CLK}} continue
    [$inst findITerm $pin] connect $net
}

# REWIRED ENDPOINTS

set touched_nets {}

foreach rewire $resolved_rewires {
    lassign $rewire inst pin net
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend dead_nets [$old_net getName]
        lappend touched_nets [$old_net getName]
    }
    $iterm connect $net
    eco_note "rewired [$inst getName]/$pin"
}

# DEAD LOGIC

# Cells whose outputs no longer reach anything are removed, back to the registers.
set removed_cells 0
while {[llength $dead_nets] > 0} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend dead_nets [[$iterm getNet] getName] }
        }
        eco_note "removed [$inst getName] ([$master getName])"
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    odb::dbNet_destroy $net
}

# FIRST PLACES

# Each added cell starts between the cells that it connects to: the driver of each input and
# the loads of each output, so that a wide net of the layout pulls only from its driver. The
# mean is repeated so that chains of added cells settle between their ends.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            foreach other [loads_of $net] { lappend result [$other getInst] }
        } else {
            set driver [driver_of $net]
            if {$driver ne ""} { lappend result [$driver getInst] }
        }
    }
    return $result
}

set added_set [dict create]
foreach inst $::eco_new_insts { dict set added_set [$inst getName] 1 }
set fixed_xs {}
set fixed_ys {}
foreach inst $::eco_new_insts {
    foreach neighbour [neighbours $inst] {
        if {[dict exists $added_set [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        lappend fixed_xs $x
        lappend fixed_ys $y
    }
}
set mean_x [expr {[tcl::mathop::+ {*}$fixed_xs] / [llength $fixed_xs]}]
set mean_y [expr {[tcl::mathop::+ {*}$fixed_ys] / [llength $fixed_ys]}]
foreach inst $::eco_new_insts {
    $inst setLocation $mean_x $mean_y
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 200} {incr round} {
    foreach inst $::eco_new_insts {
        set xs {}
        set ys {}
        foreach neighbour [neighbours $inst] {
            lassign [centre $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
}

# LEGAL PLACES

# The edits are placed before the added registers take their clocks, so that each takes the
# leaf nearest to its legal place.
eco_place

# CLOCK, RESET AND SCAN OF ADDED REGISTERS

set fanout_limit 8
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set ::clock_leaf_reach [ord::microns_to_dbu 60]
set ::clock_leaf_count 0

proc clock_leaf_for {sibling inst} {
    # The leaf nearest to the added register with room for one more sink, among all leaves
    # of the sibling's clock root (its gate or root mux). The tree holds inverters, so a leaf
    # must sit behind as many of them as the sibling's own. A leaf of a single-strength buffer
    # serves only within 40 um, since a longer wire there moves its other sinks' clock. With
    # no leaf within 60 um, a leaf buffer of the sibling's kind is added beside the register,
    # on the nearest branch net with room at the depth of the sibling's own branch, so that the
    # clock pin keeps a short wire, a sharp edge and about the sibling's insertion delay.
    lassign [centre $inst] x y
    set net [[$sibling findITerm CLK] getNet]
    set leaf_master [[[driver_of $net] getInst] getMaster]
    set inversions 0
    set levels 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} break
        if {$kind eq "inv"} { set inversions [expr {1 - $inversions}] }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
    }
    set best ""
    set best_distance 0
    set branch ""
    set branch_distance 0
    set pending [list [list $net 0 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net parity depth
        set pending [lrange $pending 1 end]
        set sinks 0
        set buffers 0
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            if {[regexp {_(buf|inv)_} [[$load getMaster] getName] -> load_kind]} {
                set next [expr {$load_kind eq "inv" ? 1 - $parity : $parity}]
                lappend pending [list [[output_of $load] getNet] $next [expr {$depth + 1}]]
                incr buffers
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$parity != $inversions || [llength [loads_of $net]] >= $::fanout_limit} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [centre [$driver getInst]] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$sinks == 0} {
            # a branch net at the depth of the sibling's leaf, less one
            if {$buffers > 0 && $depth == $levels - 1 && ($branch eq "" || $distance < $branch_distance)} {
                set branch $net
                set branch_distance $distance
            }
            continue
        }
        if {[regexp {_1$} [[[$driver getInst] getMaster] getName]] && $distance > [ord::microns_to_dbu 40]} continue
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best ne "" && $best_distance <= $::clock_leaf_reach} {
        eco_note "clock of [$inst getName]: [$best getName], [expr {$best_distance / 1000.0}] um away"
        return $best
    }
    if {$branch eq ""} { utl::error FLW 957 "no clock leaf or branch with room near [$inst getName]" }
    set name eco_clkbuf_[incr ::clock_leaf_count]
    set buffer [odb::dbInst_create [ord::get_db_block] $leaf_master $name]
    set leaf [odb::dbNet_create [ord::get_db_block] eco_clknet_$::clock_leaf_count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [output_of $buffer] connect $leaf
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_new_insts $buffer
    eco_note "clock of [$inst getName]: added leaf $name on [$branch getName], [expr {$branch_distance / 1000.0}] um away"
    return $leaf
}

proc chain_successor {register} {
    # The scan input that this register's output reaches, directly or through hold buffers.
    set net [[$register findITerm Q] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
            if {[regexp {_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} { set next [[$iterm getInst] findITerm X] }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    return ""
}

# Each added register takes the nearest candidate that has a chain successor.
foreach pair $added_registers {
    lassign $pair inst candidates
    lassign [centre $inst] x y
    set ranked [lsort -integer -index 0 [lmap candidate $candidates {
        lassign [centre $candidate] cx cy
        list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate
    }]]
    set sibling ""
    foreach entry $ranked {
        if {[chain_successor [lindex $entry 1]] ne ""} {
            set sibling [lindex $entry 1]
            break
        }
    }
    if {$sibling eq ""} { utl::error FLW 958 "no kept register with a chain successor for [$inst getName]" }
    [$inst findITerm CLK] connect [clock_leaf_for $sibling $inst]
    [$inst findITerm RESET_B] connect [[$sibling findITerm RESET_B] getNet]
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    set successor [chain_successor $sibling]
    set chain_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $chain_net
    $successor connect [[$inst findITerm Q] getNet]
    eco_note "added register [$inst getName] after [$sibling getName] in its chain"
}

# PLACES, ROUTES AND REPAIR

proc moved_cells {} {
    set moved {}
    dict for {name place} $::released_places {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [concat [$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
    }
    return $moved
}

eco_note "added [llength $::eco_new_insts] cells, removed $removed_cells cells and [llength $eco_removed] registers"
write_db $::env(RESULTS_DIR)/5_0_edited.odb
hold_released 1
eco_route
eco_note "released cells moved by placement: [llength [moved_cells]]"
eco_repair
hold_released 0

# DRIVERS OF LONG NETS

# Sign-off times the slow corner with 12% more wire capacitance than the repair's extraction,
# and an added gate of the smallest size on a long wire lost 0.5 ns more there than the repair
# saw. An added gate that drives over 150 um of wire takes the next size up, and one that has
# no larger size or drives over 300 um gets a four-strength buffer beside it. The changed nets
# are routed again.
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
eco_open
set resized 0
set buffered 0
set buffer_master [$db findMaster sg13g2_buf_4]
foreach inst $::eco_new_insts {
    set master_name [[$inst getMaster] getName]
    if {[regexp {tie|clkbuf|df} $master_name]} continue
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set span [net_span $net]
    if {$span <= [ord::microns_to_dbu 150]} continue
    set stronger "NULL"
    if {[regexp {^(sg13g2_.*)_1$} $master_name -> base]} { set stronger [$db findMaster ${base}_2] }
    if {$stronger ne "NULL" && $span <= [ord::microns_to_dbu 300]} {
        $inst swapMaster $stronger
        incr resized
        eco_note "sized up [$inst getName] to [$stronger getName], [expr {$span / 1000.0}] um"
        continue
    }
    if {[regexp {_(4|8|16)$} $master_name]} continue
    set name eco_buf_[incr buffered]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach iterm [loads_of $net] {
        $iterm disconnect
        $iterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    lassign [centre $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    eco_note "buffered [$inst getName] with $name, [expr {$span / 1000.0}] um"
}
global_connect
hold_released 1
eco_route
hold_released 0
eco_note "sized up $resized and buffered $buffered added gates on long nets"

# FILL AND SAVE

filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $clock_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement
if {![design_is_routed]} { utl::error FLW 959 "the ECO left unrouted nets" }

set moved [moved_cells]
eco_note "released cells moved: [llength $moved] [lrange $moved 0 19]"

set report [open $::env(FC_ECO_REPORT) w]
puts $report [join $::eco_log \n]
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
