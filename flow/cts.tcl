# Clock tree, SRAM clock offset and timing repair of a placed level

source $::env(FEC_ROOT)/flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set sram_pins {A_CLK B_CLK}

if {$::env(FLOW_STEP) eq "tree"} {

    # SRAM clock pins off the tree
    # The tree builder would balance the SRAM against the flops, and it ignores set_clock_latency
    # on pins, so its clock pins are taken off now and hung on an early tap in the repair step.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term $sram_pins {
            set iterm [$inst findITerm $term]
            puts "SRAM [$inst getName]/$term taken off [[$iterm getNet] getName]"
            $iterm disconnect
        }
    }

    # Tree
    # The kit's fanout limit of 8 binds the tree, so leaves are clustered by 8 at most.
    repair_clock_inverters
    clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
        -distance_between_buffers 100 -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
        -sink_clustering_buffer $::env(CTS_LEAF_BUF) \
        -repair_clock_nets -apply_ndr none

    # Legalization
    detailed_placement
    check_placement -verbose

    # Report
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    report_clock_latency
    report_design_area
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    write_db $out_dir/4_1_tree.odb
    exit
}

# SRAM clock chain
# The chain of buf_8 starts at the output of the tree's root buffer, the first buffered point of the
# tree. Its length is chosen by measurement at the slow corner, where the SRAM's input hold (1.06 ns)
# binds. The offset then scales with the corner, so the fast corner reads about half of it.
proc flop_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sram_chain {tap_net iterms stages} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set x_sum 0
    set y_sum 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        incr x_sum $x
        incr y_sum $y
    }
    set end_x [expr {$x_sum / [llength $iterms]}]
    set end_y [expr {$y_sum / [llength $iterms] - 5000}]
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] start_x start_y
    set names {}
    set driven $tap_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst [odb::dbInst_create $block $master sram_clkbuf_$stage]
        set net [odb::dbNet_create $block sram_clk_$stage]
        $net setSigType CLOCK
        [$inst findITerm A] connect $driven
        [$inst findITerm X] connect $net
        $inst setLocation [expr {round($start_x + ($end_x - $start_x) * $stage / double($stages))}] \
            [expr {round($start_y + ($end_y - $start_y) * $stage / double($stages))}]
        $inst setPlacementStatus PLACED
        set driven $net
        lappend names sram_clkbuf_$stage
    }
    foreach iterm $iterms { $iterm connect $driven }
    return $names
}

proc sram_unchain {tap_net iterms names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set inst [$block findInst $name]
        lappend nets [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
    }
    foreach iterm $iterms { $iterm disconnect }
    foreach net $nets { odb::dbNet_destroy $net }
}

if {$::env(FLOW_STEP) eq "repair"} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement

    # SRAM clock chain
    set target_offset -1.2
    # The tree builder names its root buffer after the clock.
    set tap_net [[[$block findInst clkbuf_0_core_clk] findITerm X] getNet]
    set iterms {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term $sram_pins { lappend iterms [$inst findITerm $term] }
    }
    set best_error 99.0
    for {set stages 1} {$stages <= 8} {incr stages} {
        set names [sram_chain $tap_net $iterms $stages]
        estimate_parasitics -placement
        set offset [expr {[get_property [sta_pin [lindex $iterms 0]] arrival_max_rise] - [flop_mean_arrival core_clk]}]
        puts [format "SRAM clock chain of %d stages: offset %.3f ns" $stages $offset]
        sram_unchain $tap_net $iterms $names
        if {abs($offset - $target_offset) < $best_error} {
            set best_error [expr {abs($offset - $target_offset)}]
            set best_stages $stages
        }
        if {$offset > $target_offset} break
    }
    sram_chain $tap_net $iterms $best_stages
    detailed_placement
    puts "SRAM clock chain: $best_stages stages"

    # Constraints again
    # The port budgets follow the mean register arrival, which the chain leaves as it was.
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement

    # Repair
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

    # Legalization
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    # Report
    estimate_parasitics -placement
    report_clock_latency
    report_design_area
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/4_cts_electrical.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
        -fields {fanout cap slew} > $out_dir/4_cts_paths.rpt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 \
        -fields {fanout cap slew} > $out_dir/4_cts_hold_paths.rpt

    write_db $out_dir/4_cts.odb
}
