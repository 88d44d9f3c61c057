# Global and detailed routing of a level with a built clock tree

source $::env(FEC_ROOT)/flow/load.tcl
# A level can leave out the long path reports (SKIP_REPORT_METRICS = 1) to save time.
set skip_reports [expr {[info exists ::env(SKIP_REPORT_METRICS)] && $::env(SKIP_REPORT_METRICS)}]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FEC_ROOT)/flow/scan_timing.tcl

# Layers
# The derating of each routing layer comes from the level's config.mk (GRT_ADJUSTMENTS), where
# the reasons are given.
# A level can keep its clock nets off the lower layers (GRT_CLOCK_LAYERS).
set clock_layers Metal2-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(GRT_CLOCK_LAYERS)] && $::env(GRT_CLOCK_LAYERS) ne ""} { set clock_layers $::env(GRT_CLOCK_LAYERS) }
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$::env(FLOW_STEP) eq "global"} {

    source $::env(FEC_ROOT)/flow/pre_route_repair.tcl

    # Level hook
    set hook $::env(FEC_ROOT)/flow/$::env(FLOW_LEVEL)/pre_global_route.tcl
    if {[file exists $hook]} {
        source $hook
    }

    # Global route
    pin_access
    # A level may finish with overflow left (GRT_ALLOW_CONGESTION = 1), for a first pass whose
    # detailed route is expected to be dirty.
    set congestion_args {}
    if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} { set congestion_args -allow_congestion }
    set congestion_iterations 40
    if {[info exists ::env(GRT_CONGESTION_ITERATIONS)]} { set congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) }
    # A level may keep its most critical nets off the detours that the congestion rounds make
    # (GRT_CRITICAL_NETS, percent of nets by slack). The slack is then read in sign-off's
    # functional view where the level repairs in it (CTS_REPAIR_VIEW = signoff), since the flow's
    # own view times the scan paths. In top trial 18 a 455 um net of one load went round a loop of
    # about 1.9 mm in the east field, which put 0.336 pF on a buf_1 of the worst path.
    if {[info exists ::env(GRT_CRITICAL_NETS)] && $::env(GRT_CRITICAL_NETS) ne ""} {
        if {[info exists ::env(CTS_REPAIR_VIEW)] && $::env(CTS_REPAIR_VIEW) eq "signoff"} {
            unset -nocomplain ::flow_times_scan
            read_sdc $::env(FLOW_SDC)
        }
        estimate_parasitics -placement
        lappend congestion_args -critical_nets_percentage $::env(GRT_CRITICAL_NETS)
    }
    global_route -congestion_iterations $congestion_iterations -congestion_report_iter_step 5 -congestion_report_file $out_dir/5_1_congestion.rpt -verbose {*}$congestion_args

    # Repair on routed parasitics
    # A level can leave setup alone here (GRT_REPAIR_SETUP = 0), where the estimate reads worse
    # than the extracted layout and what remains is not for buffering, or every repair
    # (GRT_REPAIR = 0), and leave it to the routed ECO.
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    # The margins can be wider here (GRT_SETUP_MARGIN, GRT_CAP_MARGIN), for a level whose routed
    # wires read more capacitance than the router's estimate.
    if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
        set setup_margin $::env(SETUP_MARGIN)
        if {[info exists ::env(GRT_SETUP_MARGIN)]} { set setup_margin $::env(GRT_SETUP_MARGIN) }
        set cap_margin 20
        if {[info exists ::env(GRT_CAP_MARGIN)]} { set cap_margin $::env(GRT_CAP_MARGIN) }
        set wire_args {}
        if {[info exists ::env(REPAIR_MAX_WIRE_LENGTH)]} { set wire_args [list -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)] }
        repair_design -slew_margin 20 -cap_margin $cap_margin {*}$wire_args
        if {![info exists ::env(GRT_REPAIR_SETUP)] || $::env(GRT_REPAIR_SETUP)} {
            source $::env(FEC_ROOT)/flow/setup_repair.tcl
            set ::repair_parasitics -global_routing
            repair_setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
        }
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
    }

    # Antennas
    # A level can leave them to the detailed router's rounds (GRT_ANTENNA_ITERATIONS = 0).
    set antenna_iterations 5
    if {[info exists ::env(GRT_ANTENNA_ITERATIONS)]} { set antenna_iterations $::env(GRT_ANTENNA_ITERATIONS) }
    if {$antenna_iterations > 0} {
        repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 10
    }
    check_placement -verbose

    # Sizing on the global route's parasitics (GRT_SIZE = 1, flow/grt_size.tcl)
    if {[info exists ::env(GRT_SIZE)] && $::env(GRT_SIZE) eq "1"} {
        source $::env(FEC_ROOT)/flow/grt_size.tcl
    }
    check_antennas -report_file $out_dir/5_1_antennas.rpt

    # Report
    estimate_parasitics -global_routing
    report_design_area
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_1_electrical.rpt
    if {!$skip_reports} {
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
            -fields {fanout cap slew} > $out_dir/5_1_paths.rpt
        report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
            -fields {fanout cap slew} > $out_dir/5_1_hold_paths.rpt
    }

    write_guides $out_dir/5_1_route.guide
    write_db $out_dir/5_1_grt.odb
    exit
}

if {$::env(FLOW_STEP) eq "detail"} {

    # Detailed route
    # The saved database keeps the global routes, so the router starts from them.
    # A level may bound the router's passes (DRT_END_ITER) where a dirty first pass is accepted.
    set iteration_args {}
    if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} { set iteration_args [list -droute_end_iter $::env(DRT_END_ITER)] }
    detailed_route -output_drc $out_dir/5_2_route_drc.rpt -output_maze $out_dir/5_2_maze.log \
        -drc_report_iter_step 5 -verbose 1 {*}$iteration_args

    # Antennas
    # Each round of diodes costs another pass of the router, so rounds are few.
    set max_rounds 3
    if {[info exists ::env(DRT_ANTENNA_ROUNDS)]} { set max_rounds $::env(DRT_ANTENNA_ROUNDS) }
    set rounds 0
    while {$rounds < $max_rounds && [check_antennas]} {
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route -output_drc $out_dir/5_2_route_drc.rpt -verbose 1
        incr rounds
    }
    check_antennas -report_file $out_dir/5_2_antennas.rpt

    # Report
    report_design_area
    write_db $out_dir/5_2_route.odb
}
