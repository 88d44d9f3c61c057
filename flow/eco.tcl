# Timing ECO on a routed level, with parasitics extracted from its wires

source $::env(FEC_ROOT)/flow/load.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Extraction
# Global-route parasitics read 0.1 ns of setup miss on the partition where its wires read 0.83,
# mostly weak gates on long nets, so the repair works on extracted values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_in.spef

# RC corners
# The kit's extraction rules are nominal only, and sign-off reads max and min RC as their
# capacitance times 1.12 and 0.88, so the slow and fast corners get scaled copies.
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::env(FEC_ROOT)/flow/spef_scale.py $out_dir/5_3_eco_in.spef $out_dir/5_3_eco_in_$corner.spef $factor
    read_spef -corner $corner $out_dir/5_3_eco_in_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Netlist before the repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}

# Clock buffers over the fanout limit
# The tree builder left the root buffer of a gated branch driving 16 buffers against the kit's
# limit of 8, so such a buffer gets clones on its input that take eight loads each.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] <= 8} continue
    set input_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    for {set first 8; set part 1} {$first < [llength $loads]} {incr first 8; incr part} {
        set name [$inst getName]_split_$part
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        [$clone findITerm A] connect $input_net
        [$clone findITerm X] connect $clone_net
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach iterm [lrange $loads $first [expr {$first + 7}]] {
            $iterm disconnect
            $iterm connect $clone_net
        }
    }
    puts "Clock buffer [$inst getName] split, [llength $loads] loads"
}
source $::env(FEC_ROOT)/flow/supply_connect.tcl

# Ring tree
# Only needed where the level's config asks for it (CTS_BALANCE, pairs of clock and reference).
# The chain is sized on placement estimates, and the extracted values are read again after it.
if {[info exists ::env(CTS_BALANCE)] && $::env(CTS_BALANCE) ne ""} {
    source $::env(FEC_ROOT)/flow/balance.tcl
    foreach pair $::env(CTS_BALANCE) {
        lassign [split $pair :] clock reference
        balance_root $clock $clock $reference
    }
    detailed_placement
    foreach {corner factor} {slow 1.12 fast 0.88} {
        read_spef -corner $corner $out_dir/5_3_eco_in_$corner.spef
    }
}

# Repair
repair_design -slew_margin 20 -cap_margin 20
set setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set setup_margin $::env(ECO_SETUP_MARGIN) }
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Wires
# The router takes every net that has a guide again and treats wires already in the database as
# obstacles (550,000 violations in a first try that kept the unchanged nets' wires), so every
# signal wire goes and the block is routed again, globally and in detail.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {!([dict exists $before $name] && [dict get $before $name] eq [net_signature $net])} { incr changed }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO nets changed: $changed"

# Global route
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 40 -congestion_report_file $out_dir/5_3_eco_congestion.rpt

# Detailed route
detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $out_dir/5_3_eco_antennas.rpt
source $::env(FEC_ROOT)/flow/supply_connect.tcl

report_design_area
write_db $out_dir/5_3_eco.odb
