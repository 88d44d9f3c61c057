# Sizing on global-route parasitics (GRT_SIZE = 1), sourced by route.tcl after the global route

# The global route's congestion rounds send some nets round the hot spots, so their wires come
# out far longer than the placement estimate that the tree step repaired on: in top trial 24 an
# or3_1 on the worst path drove a net whose pins lie 8 x 385 um apart through guides 655 x 424 um
# wide (270 fF, 1.70 ns of slew), and global-route setup read -1.794 ns against the tree step's
# -0.764. The repair with buffers does not end on the top (GRT_REPAIR, config.mk), so a level
# may instead resize on the global route's parasitics, as the routed size round does
# (flow/eco_size.tcl): drivers over their share of the Liberty limits, then the worst path's
# cells a size up (GRT_SIZE_MOVES, 400 unless set) while the worst slack stays under the margin
# (GRT_SIZE_MARGIN in ns, 0.3 unless set). No net is made; the resized cells are legalized and
# their nets global-routed again. It times in sign-off's functional view where the level repairs
# in it (CTS_REPAIR_VIEW = signoff).
if {[info exists ::env(CTS_REPAIR_VIEW)] && $::env(CTS_REPAIR_VIEW) eq "signoff"} {
    unset -nocomplain ::flow_times_scan
    read_sdc $::env(FLOW_SDC)
}
# The timer re-estimates a resized cell's nets, and in this session it did so without their global
# routes (the placement estimate, no detour): on trial 24 the sizing read +0.097 ns, and -1.340 ns
# once the global route's parasitics were estimated again. So the global route's parasitics are
# written to SPEF and read back at each corner, where a resize changes only pin capacitance, as
# in the routed round's repair session.
estimate_parasitics -global_routing -spef_file $out_dir/5_1_grt_size.spef
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_1_grt_size_$corner.spef
}
source $::env(FEC_ROOT)/flow/eco_size.tcl
set grt_size_margin 0.3
if {[info exists ::env(GRT_SIZE_MARGIN)] && $::env(GRT_SIZE_MARGIN) ne ""} { set grt_size_margin $::env(GRT_SIZE_MARGIN) }
set ::env(ECO_SIZE_SETUP_MOVES) 400
if {[info exists ::env(GRT_SIZE_MOVES)] && $::env(GRT_SIZE_MOVES) ne ""} { set ::env(ECO_SIZE_SETUP_MOVES) $::env(GRT_SIZE_MOVES) }
report_worst_slack -max -digits 3
eco_size_electrical
eco_size_setup $grt_size_margin
puts "Global-route sizing: [dict size $::eco_size_resized] cells resized"
report_worst_slack -max -digits 3
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_size.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
