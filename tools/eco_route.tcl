# PLACEMENT AND ROUTING OF A LAYOUT ECO

# follow_edits places the cells that an edit adds and routes the nets that it changes, taking
# fillers out where a cell needs room. Its first call opens the incremental session.
proc eco_open {} {
    follow_edits
}

proc eco_place {} {
    set result [follow_edits]
    puts "ECO: placed the edits: $result"
}

proc eco_route {} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
    set result [follow_edits -detailed -route_args $route_args \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
    puts "ECO: routed the edits: $result"
}

proc eco_repair {} {
    # Setup, load and slew of the edited paths are repaired on extracted wires with the margins of
    # the released route. Hold is left to the check that follows, because the repair pads every
    # endpoint it finds narrow, released ones too.
    set_propagated_clock [all_clocks]
    repair_routed_timing -skip_hold -more_rounds -setup_margin $::env(FC_ROUTED_SETUP_MARGIN) \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -design_args [list -cap_margin $::env(FC_ROUTED_LIMIT_MARGIN) -slew_margin $::env(FC_ROUTED_LIMIT_MARGIN)]
}
