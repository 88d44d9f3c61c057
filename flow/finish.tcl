# Fill, final database and sign-off views of a routed level

source $::env(FEC_ROOT)/flow/load.tcl
# A level can leave out the long path reports (SKIP_REPORT_METRICS = 1) to save time.
set skip_reports [expr {[info exists ::env(SKIP_REPORT_METRICS)] && $::env(SKIP_REPORT_METRICS)}]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

# Fill
# Decap cells are left out, because after routing their Metal1 can fall against the signal wires (rule M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement
source $::env(FEC_ROOT)/flow/supply_connect.tcl
write_db $out_dir/6_final.odb

# Views
# Obstructions are taken off the DEF only, so that the stream-out does not draw them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_cells $out_dir/6_final.v

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

# Report
report_design_area
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 3
if {!$skip_reports} {
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -digits 3 -fields {fanout cap slew} > $out_dir/6_final_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -digits 3 -fields {fanout cap slew} > $out_dir/6_final_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.rpt
