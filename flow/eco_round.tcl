# Incremental ECO round on a routed level: repair in place, then route only the nets that changed

source $::env(FEC_ROOT)/flow/load.tcl
# File names of this round (ECO_ROUND_NAME, 5_4_eco for the first round and 5_5_eco for the second)
set ::round 5_4_eco
if {[info exists ::env(ECO_ROUND_NAME)] && $::env(ECO_ROUND_NAME) ne ""} { set ::round $::env(ECO_ROUND_NAME) }
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

proc cell_signature {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# Only new and resized cells may move. The others are locked around the legalizer and then set
# back, because a later stage would take LOCKED as fixed. A level may let every cell move
# (ECO_ROUND_LOCK = 0): on partition trial 7 that moved 249 cells at most 32.7 um instead of 89 at
# most 83.6 um, but changed 1,116 nets instead of 604, and the router had 30,107 violations at 80%
# of its first pass against 15,285 after the whole pass, so the lock stays the default. The
# legalizer's moves are reported either way.
proc legalize {block before} {
    # Locations ahead of the legalizer
    set start [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        dict set start [$inst getName] [$inst getLocation]
    }
    set locked {}
    set lock 1
    if {[info exists ::env(ECO_ROUND_LOCK)]} { set lock $::env(ECO_ROUND_LOCK) }
    # Cells within ECO_ROUND_UNLOCK_RADIUS um of a new or resized cell may move as well (0 unless
    # the level sets ECO_ROUND_N_UNLOCK_RADIUS for the round), so that a larger cell finds room
    # beside its old place instead of far off.
    set radius 0.0
    if {[info exists ::env(ECO_ROUND_UNLOCK_RADIUS)] && $::env(ECO_ROUND_UNLOCK_RADIUS) ne ""} {
        set radius $::env(ECO_ROUND_UNLOCK_RADIUS)
    }
    set near [dict create]
    if {$lock && $radius > 0} {
        set step [expr {int($radius * 1000)}]
        set buckets [dict create]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            lassign [$inst getLocation] x y
            dict lappend buckets "[expr {$x / $step}] [expr {$y / $step}]" $inst
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]} continue
            lassign [$inst getLocation] x y
            set bx [expr {$x / $step}]
            set by [expr {$y / $step}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
                    if {![dict exists $buckets $key]} continue
                    foreach other [dict get $buckets $key] {
                        lassign [$other getLocation] ox oy
                        if {abs($ox - $x) + abs($oy - $y) <= $step} { dict set near [$other getName] 1 }
                    }
                }
            }
        }
        puts "ECO legalizer: [dict size $near] cells within $radius um of a changed cell may move"
    }
    if {$lock} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {[dict exists $near $name]} continue
            if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set moved 0
    set worst 0.0
    set worst_name ""
    dict for {name location} $start {
        set inst [$block findInst $name]
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
        if {$d > 0} { incr moved }
        if {$d > $worst} { set worst $d; set worst_name $name }
    }
    puts "ECO legalizer: $moved cells moved, furthest [format %.2f $worst] um ($worst_name)"
}

# Nets that the round changes lose their extracted values and take placement estimates, where
# they would otherwise be timed without any wire.
proc read_corners {out_dir} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${::round}_$corner.spef
    }
}

# Extraction as sign-off does it
# The extractor rewrites the wires it reads and drops their min-area patches, after which the
# detailed router found 1.1 million violations in wires it had left clean, so it runs in a
# session of its own that writes no database.
if {$::env(FLOW_STEP) eq "extract"} {
    # setRC.tcl gives the cut layers a tenth of the technology LEF's resistance, and sign-off
    # extracts with the LEF's values.
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${::round}_typ.spef

    # RC corners
    # Sign-off reads max and min RC as the nominal capacitance times 1.12 and 0.88, by the SPEF's
    # capacitance unit.
    set source [open $out_dir/${::round}_typ.spef]
    set text [read $source]
    close $source
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set target [open $out_dir/${::round}_$corner.spef w]
        puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
        close $target
    }
    exit
}

if {$::env(FLOW_STEP) eq "repair"} {
    # The repair times the scan data pins with scan_en free (::flow_times_scan), unless the level
    # asks for sign-off's functional view (ECO_ROUND_VIEW = signoff), where scan_en is low and no
    # SCD pin is timed: at the top the scan links read -8.3 ns in the flow's view against sign-off's
    # -2.9 ns (top trial 23), and a repair in that view works on paths that sign-off never times.
    if {[info exists ::env(ECO_ROUND_VIEW)] && $::env(ECO_ROUND_VIEW) eq "signoff"} {
        unset -nocomplain ::flow_times_scan
        read_sdc $::env(FLOW_SDC)
        puts "ECO round view: sign-off's functional view"
    } else {
        unset_case_analysis [get_ports scan_en]
    }
    remove_fillers
    read_corners $out_dir
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout

    # Netlist before the round
    set signatures [open $out_dir/${::round}_nets.txt w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        puts $signatures [list [$net getName] [net_signature $net]]
    }
    close $signatures
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [cell_signature $inst] }

    # A round repairs with the resizer (ECO_ROUND_REPAIR = full) or only resizes cells in place
    # (size), which makes no net: the nets that a round makes take their placement estimate in
    # its repair and are routed by the incremental global route through whatever tracks are left,
    # which on partition trial 7 sent three scan links crossing the block's middle 1.4 to 4.9 mm
    # round it (rebuffer22313's 440 um link, 920.7 fF on a buf_1).
    set repair_mode full
    if {[info exists ::env(ECO_ROUND_REPAIR)] && $::env(ECO_ROUND_REPAIR) ne ""} { set repair_mode $::env(ECO_ROUND_REPAIR) }
    if {$repair_mode ni {full size}} {
        puts "FLOW-ERROR ECO_ROUND_REPAIR is $repair_mode, not full or size"
        exit 1
    }
    puts "ECO round repair: $repair_mode"

    # Delay cells ahead of scan links and functional loads
    # A round may take off the shift-mode hold delay that sits on the functional side of a scan
    # link and misses setup here (ECO_ROUND_N_SCAN_LINKS = 1); the route session then gives the
    # link a buffer of its own before its shift-mode hold repair (scan_links.tcl).
    if {[info exists ::env(ECO_ROUND_SCAN_LINKS)] && $::env(ECO_ROUND_SCAN_LINKS) eq "1"} {
        source $::env(FEC_ROOT)/flow/scan_links.tcl
        # The resizer stops with EST-0104 on the edited netlist (top trial 24's fourth round), so
        # the corners are read again.
        if {[hold_off_functional 0.0] > 0} { read_corners $out_dir }
        # Link buffers of earlier rounds on nets over the fanout limit, or far from their delay cell
        set fanout_limit [expr {[info exists ::env(SCAN_LINK_FANOUT)] ? $::env(SCAN_LINK_FANOUT) : 8}]
        if {[scan_link_fanout $fanout_limit] + [scan_link_pull 50] > 0} { read_corners $out_dir }
    }

    # Clock offsets at clock gates
    # A round may clock a gate's branch later where its registers miss setup at their inputs and
    # have slack to spare after them (ECO_ROUND_N_GATE_OFFSETS = 1, clock_offsets.tcl); the
    # offsets are written to <round>_offsets.txt.
    set gate_offsets_on [expr {[info exists ::env(ECO_ROUND_GATE_OFFSETS)] && $::env(ECO_ROUND_GATE_OFFSETS) eq "1"}]
    if {$gate_offsets_on} {
        source $::env(FEC_ROOT)/flow/clock_offsets.tcl
        if {[gate_offsets $out_dir/${::round}_offsets.txt] > 0} { read_corners $out_dir }
        report_worst_slack -max -digits 3
        report_tns -digits 3
    }
    # Port registers toward their clock's mean arrival (ECO_ROUND_N_PORT_ALIGN = 1)
    if {[info exists ::env(ECO_ROUND_PORT_ALIGN)] && $::env(ECO_ROUND_PORT_ALIGN) eq "1"} {
        source $::env(FEC_ROOT)/flow/clock_offsets.tcl
        if {[port_align $out_dir/${::round}_offsets.txt] > 0} { read_corners $out_dir }
        report_worst_slack -max -digits 3
        report_tns -digits 3
    }

    # Slew, capacitance and fanout
    if {$repair_mode eq "full"} {
        repair_design -slew_margin 20 -cap_margin 20
    } else {
        source $::env(FEC_ROOT)/flow/eco_size.tcl
        eco_size_electrical
    }

    # Clock pin slew
    # Sign-off holds clock pins to 150 ps at the typical corner, about 210 ps at the slow one. A
    # leaf driver over ECO_CLOCK_SLEW at the slow corner goes one size up.
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
    set resized {}
    foreach pin [get_pins [all_registers -clock_pins]] {
        if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
        # The database's net, not a lookup by name, which fails on the top's escaped names (top
        # trial 22 stopped here on a NULL net)
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || $net eq ""} continue
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[dict exists $resized [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $sizes $master]
        if {$at < 0 || $at == 3 || $at == 7} {
            puts "Clock pin [get_full_name $pin] slew [get_property $pin slew_max] left, driver $master"
            continue
        }
        set larger [lindex $sizes [expr {$at + 1}]]
        $inst swapMaster [[ord::get_db] findMaster $larger]
        dict set resized [$inst getName] $larger
        puts "Clock driver [$inst getName] $master to $larger for [get_full_name $pin]"
    }

    # A leaf whose driver is already the largest takes a buffer beside its registers (the same
    # setting, clock_offsets.tcl)
    if {$gate_offsets_on && [leaf_buffers $::env(ECO_CLOCK_SLEW)] > 0} { read_corners $out_dir }

    # Setup and hold
    set setup_margin $::env(SETUP_MARGIN)
    if {[info exists ::env(ECO_ROUND_SETUP_MARGIN)]} { set setup_margin $::env(ECO_ROUND_SETUP_MARGIN) }
    set passes {}
    if {[info exists ::env(ECO_ROUND_MAX_PASSES)]} { set passes [list -max_passes $::env(ECO_ROUND_MAX_PASSES)] }
    if {$repair_mode eq "full"} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$passes
        # Rebuffer chains
        # In top trial 24's fourth round the resizer strung 37 buf_1 rebuffer cells in series on
        # one path (rebuffer84602 to rebuffer84638), and sign-off read -1.612 ns at its end,
        # against the round's own -0.477 ns. As at placement (setup_repair.tcl), every chain of
        # FLOW_CHAIN_LIMIT cells or more is taken out and the rest repaired without buffering.
        source $::env(FEC_ROOT)/flow/setup_repair.tcl
        set chain_limit 4
        if {[info exists ::env(FLOW_CHAIN_LIMIT)] && $::env(FLOW_CHAIN_LIMIT) ne ""} { set chain_limit $::env(FLOW_CHAIN_LIMIT) }
        set chain_names {}
        foreach chain [rebuffer_chains $chain_limit] {
            foreach inst $chain { lappend chain_names [$inst getName] }
        }
        puts "ECO round rebuffer chains: [llength $chain_names] cells"
        if {[llength $chain_names] > 0} {
            remove_buffers {*}$chain_names
            read_corners $out_dir
            repair_timing -setup -skip_buffering -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$passes
        }
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

        # Loads that the timing repair made larger
        repair_design -slew_margin 20 -cap_margin 20
    } else {
        eco_size_setup $setup_margin
        eco_size_electrical
        # A level whose functional hold misses may let the size round buffer hold as well
        # (ECO_SIZE_HOLD = 1): these buffers sit beside their loads, and their nets are the only
        # ones that the round makes.
        # The resizer stops with EST-0104 (inconsistent parasitics state) after the cells that
        # replace_cell swapped (top trial 23), so the corners are read again first.
        if {[info exists ::env(ECO_SIZE_HOLD)] && $::env(ECO_SIZE_HOLD) eq "1"} {
            read_corners $out_dir
            repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
        }
    }

    legalize $block $before
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
    report_design_area
    write_db $out_dir/${::round}_repair.odb
    exit
}

# Hold in the second mode
# The ring and core trees share one scan_clk in shift, so paths between them and from scan_in have
# a hold check only in that mode. They are repaired here with its constraints.
# The incremental global route starts ahead of these edits, so that it sees the nets they make.
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Guides of the routed nets
# In top trial 23's size round the route session took up an unchanged net as well: a context-clock
# leaf of the address generator, outside the round's changed nets, came out of the incremental
# global route with new guides and no wire, and was routed again in 3.9 mm against 1.8 mm (1.88 ns
# of clock slew, hold -0.477 ns at the fast corner). A level may keep every unchanged net on the
# guides it was routed in (ECO_ROUND_N_KEEP_GUIDES = 1): they are saved here and put back after
# the incremental global route for each net outside the changed ones whose guides it remade.
proc guide_signature {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isCongested]
    }
    return $guides
}
set keep_guides 0
if {[info exists ::env(ECO_ROUND_KEEP_GUIDES)] && $::env(ECO_ROUND_KEEP_GUIDES) ne ""} { set keep_guides $::env(ECO_ROUND_KEEP_GUIDES) }
set saved_guides [dict create]
set saved_wired [dict create]
if {$keep_guides} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set saved_guides [$net getName] [guide_signature $net]
        if {[$net getWire] ne "NULL"} { dict set saved_wired [$net getName] 1 }
    }
    puts "ECO round guides saved: [dict size $saved_guides] nets"
}
global_route -start_incremental
read_corners $out_dir
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_signature $inst] }
report_worst_slack -min -digits 3
if {[info exists ::env(ECO_ROUND_SCAN_LINKS)] && $::env(ECO_ROUND_SCAN_LINKS) eq "1"} {
    source $::env(FEC_ROOT)/flow/scan_links.tcl
    # The resizer stops with EST-0104 (inconsistent parasitics state) after a netlist edit of its
    # own (top trial 24's third round), so the corners are read again.
    if {[scan_link_split $::env(HOLD_MARGIN) scan_link_$::round] > 0} { read_corners $out_dir }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
legalize $block $before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Changed nets
# The incremental router reroutes only the nets that it sees change while it runs, so every net
# whose pins changed or moved since the round began loses its wire and is touched once. A net
# that the repair session made is unknown to it, so that net is made again here.
set source [open $out_dir/${::round}_nets.txt]
set original [dict create]
while {[gets $source line] >= 0} { dict set original {*}$line }
close $source
set changed 0
set made 0
set changed_names {}
foreach net [lrange [$block getNets] 0 end] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $original $name] && [dict get $original $name] eq [net_signature $net]} continue
    incr changed
    lappend changed_names $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![dict exists $original $name] && [llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        set type [$net getSigType]
        foreach iterm $iterms { $iterm disconnect }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms { $iterm connect $net }
        incr made
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "ECO round nets made again: $made"
puts "ECO round nets changed: $changed"
global_route -end_incremental -congestion_report_file $out_dir/${::round}_congestion.rpt

# Unchanged nets back on their guides
if {$keep_guides} {
    set changed_set [dict create]
    foreach name $changed_names { dict set changed_set $name 1 }
    set restored 0
    set unwired 0
    set clocks 0
    dict for {name guides} $saved_guides {
        if {[dict exists $changed_set $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        if {[dict exists $saved_wired $name] && [$net getWire] eq "NULL"} { incr unwired }
        if {[guide_signature $net] eq $guides} continue
        $net clearGuides
        foreach {layer via_layer x0 y0 x1 y1 term congested} $guides {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
                [odb::Rect x $x0 $y0 $x1 $y1] $congested]
            if {$term} { $guide setIsConnectedToTerm 1 }
        }
        incr restored
        if {[$net getSigType] eq "CLOCK"} { incr clocks }
        if {$restored <= 20} { puts "ECO round guides put back: $name" }
    }
    puts "ECO round unchanged nets put back on their guides: $restored ($clocks clock nets); unchanged nets without their wire: $unwired"
}

# Detours
# The incremental global route fits a changed net into the tracks that the routed nets leave,
# and across a full band it goes round: on partition trial 7 the second round's rebuffer22313
# took a 440 um scan link across the block's middle into guides 1,283 um wide and a wire of
# 4.9 mm (920.7 fF), where the link's own first route had been a column beside its pins. A
# changed net whose guides reach more than twice as far as its pins (and over 200 um) takes
# instead one guide on each routing layer over its pins' box widened by a gcell, within which
# the detailed router finds the tracks that the global route's counts did not show. A level
# turns this on for a round (ECO_ROUND_N_BOX_DETOURS = 1); the rounds that partition trial 7
# took before it was written run without it.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die [$block getDieArea]
set layers {}
set on 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq "Metal1"} { set on 1 }
    if {$on} { lappend layers $layer }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}
proc net_extents {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set gx {}; set gy {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend gx [$box xMin] [$box xMax]
        lappend gy [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4 || [llength $gx] == 0} { return {} }
    set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
    set gx [lsort -integer $gx]; set gy [lsort -integer $gy]
    set pins [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    set guides [expr {([lindex $gx end] - [lindex $gx 0] + [lindex $gy end] - [lindex $gy 0]) / 1000.0}]
    return [list $pins $guides [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}
set boxed 0
set box_detours 0
if {[info exists ::env(ECO_ROUND_BOX_DETOURS)] && $::env(ECO_ROUND_BOX_DETOURS) ne ""} { set box_detours $::env(ECO_ROUND_BOX_DETOURS) }
if {!$box_detours} { set changed_names {} }
foreach name $changed_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set extents [net_extents $net]
    if {$extents eq ""} continue
    lassign $extents pins guides x0 y0 x1 y1
    if {$guides <= 2.0 * ($pins + 30.0) || $guides <= 200.0} continue
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    $net clearGuides
    set count [llength $layers]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers $i]
        set via_layer [lindex $layers [expr {min($i + 1, $count - 1)}]]
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] 0]
        if {$i == 0} { $guide setIsConnectedToTerm 1 }
    }
    incr boxed
    puts [format "ECO round detour: %s pins %.0f um, guides %.0f um, boxed to %.1f x %.1f um" $name $pins $guides \
              [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
}
puts "ECO round nets boxed for their detour: $boxed"

# Guides
# Every net keeps its guide. The router keeps the wires that it finds clean and needs a guide to
# route again a wire that it rips up beside a new cell: route 2's round took the guides off the
# unchanged nets and left 93 of them open.

# Detailed route
# A level can bound the router's passes (ECO_ROUND_DRT_END_ITER).
set iteration_args {}
if {[info exists ::env(ECO_ROUND_DRT_END_ITER)] && $::env(ECO_ROUND_DRT_END_ITER) ne ""} {
    set iteration_args [list -droute_end_iter $::env(ECO_ROUND_DRT_END_ITER)]
}
detailed_route -output_drc $out_dir/${::round}_drc.rpt -verbose 1 {*}$iteration_args
# Each round of diodes sends the router back over the block, so a level may bound the rounds
# (ECO_ROUND_ANTENNA_ROUNDS, 3 unless set).
set antenna_rounds 3
if {[info exists ::env(ECO_ROUND_ANTENNA_ROUNDS)] && $::env(ECO_ROUND_ANTENNA_ROUNDS) ne ""} {
    set antenna_rounds $::env(ECO_ROUND_ANTENNA_ROUNDS)
}
set rounds 0
while {$rounds < $antenna_rounds && [check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $out_dir/${::round}_drc.rpt -verbose 1 {*}$iteration_args
    incr rounds
}
check_antennas -report_file $out_dir/${::round}_antennas.rpt

# Unrouted nets
# The router counts violations in the wires it made, not nets that it never routed: on route 5e
# the round left the 46 nets made by its repair session without a wire, which only LVS showed.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend unrouted [$net getName] }
}
if {[llength $unrouted] > 0} {
    puts "FLOW-ERROR [llength $unrouted] nets without a wire after the ECO round: [lrange $unrouted 0 9]"
    exit 1
}

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
source $::env(FEC_ROOT)/flow/supply_connect.tcl

report_design_area
write_db $out_dir/${::round}.odb
