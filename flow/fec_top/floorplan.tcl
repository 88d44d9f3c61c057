# fec_top floorplan: outline, partitions, banks, tone stages, keep-outs and pins

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(FLOW_SRAMS) {
    read_lef $sram_dir/lef/$macro.lef
}
foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
}
source $::env(FEC_ROOT)/flow/load.tcl
read_verilog $::env(FLOW_NETLIST)
link_design fec_top
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Synthesis buffers and ties
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 -max_fanout 8 $library/$cell/$port
}

# Blocks by query
# Both lists are sorted by name, so u_part0 comes first and u_bank10 follows u_bank9.
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fec_part"} { dict set partitions [$inst getName] $inst }
    if {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { dict set banks [$inst getName] $inst }
}
set partitions [lmap name [lsort -dictionary [dict keys $partitions]] { dict get $partitions $name }]
set banks [lmap name [lsort -dictionary [dict keys $banks]] { dict get $banks $name }]
set part_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 1000.0}]
set part_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / 1000.0}]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / 1000.0}]

# Outline
# The partition row sets the width. The die is 2:1, so its height is half of that unless the
# partitions, the middle band and two banks stacked on end need more, in which case the width
# follows.
set margin $::env(TOP_EDGE_MARGIN)
set plain $::env(TOP_PLAIN_CHANNEL)
set bus $::env(TOP_BUS_CHANNEL)
set band $::env(TOP_BAND)
set stack [expr {$part_height + $band + 2 * $bank_width + $::env(TOP_BANK_STACK_GAP)}]
set row_width [expr {4 * $part_width + 2 * $plain + $bus}]
set die_width [expr {max($row_width + 2 * $margin, 2 * ($stack + 2 * $margin))}]
set die_width [expr {ceil($die_width / 0.96) * 0.96}]
set die_height [expr {$die_width / 2}]
set die_height [expr {floor($die_height / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin [expr {3 * 3.78}] [expr {$die_width - $margin}] [expr {$die_height - 3 * 3.78}]]
puts "FLOORPLAN outline [format %.2f $die_width] x [format %.2f $die_height] um"

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)

# Partitions
# Four in a row along the north edge, west to east, with the bus channel between parts 1 and 2.
set row_x [expr {round(($die_width - $row_width) / 2 / 0.48) * 0.48}]
set part_y [expr {$die_height - 3 * 3.78 - $part_height}]
set part_x [list $row_x \
    [expr {$row_x + $part_width + $plain}] \
    [expr {$row_x + 2 * $part_width + $plain + $bus}] \
    [expr {$row_x + 3 * $part_width + 2 * $plain + $bus}]]
foreach inst $partitions x $part_x {
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    $inst setPlacementStatus LOCKED
}
set bus_west [expr {$row_x + 2 * $part_width + $plain}]
set bus_east [expr {$bus_west + $bus}]
set bus_middle [expr {($bus_west + $bus_east) / 2}]

# Banks
# Turned on end (R90 and R270) in six columns of two, from the south edge of the core up to the
# middle band: one column at each side edge and two back-to-back pairs, with a narrow field
# between each edge column and its pair for the banks' own registers and a wide middle field for
# the rest of the logic. Each field has four banks' pin edges facing into it, the middle field
# holds the bus channel's line down to the south edge, and nothing blocks the way from a field to
# the middle band, where the crossbar and the partitions' pins are. (In the first plan, two bank
# rows faced each other across a 70 um channel and the logic south of the banks reached the band
# through 40 um gaps between bank columns, which global routing could not pass.)
# A bank's pins are on its long bottom edge, which R90 turns to the east and R270 to the west.
set core_west $margin
set core_east [expr {$die_width - $margin}]
set core_south [expr {3 * 3.78}]
set pair_gap $::env(TOP_BANK_PAIR_GAP)
set side $::env(TOP_SIDE_FIELD)
set field [expr {$core_east - $core_west - 6 * $bank_height - 2 * $pair_gap - 2 * $side}]
set column_x [list $core_west \
    [expr {$core_west + $bank_height + $side}] \
    [expr {$core_west + 2 * $bank_height + $side + $pair_gap}] \
    [expr {$core_east - 3 * $bank_height - $side - $pair_gap}] \
    [expr {$core_east - 2 * $bank_height - $side}] \
    [expr {$core_east - $bank_height}]]
set column_orient {R90 R270 R90 R270 R90 R270}
set row_y [list $core_south \
    [expr {ceil(($core_south + $bank_width + $::env(TOP_BANK_STACK_GAP)) / 3.78) * 3.78}]]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst $banks {
    set column [expr {$index / 2}]
    set x [expr {round([lindex $column_x $column] / 0.48) * 0.48}]
    if {$column == 5} { set x [expr {floor([lindex $column_x $column] / 0.48) * 0.48}] }
    set y [lindex $row_y [expr {$index % 2}]]
    # place_macro checks the east edge with the unturned width, so the banks go in through the database.
    $inst setOrient [lindex $column_orient $column]
    $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts "FLOORPLAN [$inst getName] [lindex $column_orient $column] [format %.2f [expr {[$box xMin] / double($dbu)}]] [format %.2f [expr {[$box yMin] / double($dbu)}]] [format %.2f [expr {[$box xMax] / double($dbu)}]] [format %.2f [expr {[$box yMax] / double($dbu)}]]"
    incr index
}
set band_top $part_y
set band_bottom [expr {[lindex $row_y 1] + $bank_width}]
puts "FLOORPLAN bus channel [format %.2f $bus_west] to [format %.2f $bus_east], band [format %.2f $band_bottom] to [format %.2f $band_top], middle field [format %.2f $field] um wide"
foreach column {0 1 2 3 4 5} {
    puts "FLOORPLAN bank column $column at x [format %.2f [lindex $column_x $column]], [lindex $column_orient $column]"
}

# Keep-outs
set halo $::env(TOP_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels through the bank pairs
# The gap between the two banks of each back-to-back pair is a routing channel from the side
# field to the middle field. Without it, nets from the side field's logic to the address
# generator in the middle field went round the pair through the band, up to 1,600 um and back
# (top route 3). A soft blockage keeps the global placer's cells out of it, as over the channels
# between SRAMs, so that its tracks stay free for the crossing.
set channel_south [expr {$core_south + $bank_width}]
set channel_north [lindex $row_y 1]
foreach {west east} [list [lindex $column_x 1] [expr {[lindex $column_x 2] + $bank_height}] \
    [lindex $column_x 3] [expr {[lindex $column_x 4] + $bank_height}]] {
    set blockage [odb::dbBlockage_create $block [expr {int(round($west * $dbu))}] [expr {int(round($channel_south * $dbu))}] \
        [expr {int(round($east * $dbu))}] [expr {int(round($channel_north * $dbu))}]]
    $blockage setSoft
    puts "FLOORPLAN channel [format %.2f $west] to [format %.2f $east], [format %.2f $channel_south] to [format %.2f $channel_north]"
}

# Tone stages
# The first stage sits at the north end of the bus channel and the second at its south end, so
# the middle band keeps its room for the crossbar. Synthesis names the second stage after the
# port it drives, so both stages are found by what they connect to.
set dbu [$block getDbUnitsPerMicron]
set north_stage {}
set south_stage {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match tone_in* $name] && [[$iterm getMTerm] getName] eq "D"} { lappend north_stage $inst }
        if {[string match tone_out* $name] && [[$iterm getMTerm] getName] eq "Q"} { lappend south_stage $inst }
    }
}
# The flops go in by hand, seven to a row on a pitch that still holds them once they are scan
# flops, because a placement region this small made the global placer diverge.
set pitch [expr {36 * 0.48}]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach {stage members first_row step} [list north $north_stage [expr {int(($die_height - 30) / 3.78) - 1}] -1 \
    south $south_stage 8 1] {
    set index 0
    foreach name [lsort -dictionary [lmap inst $members {$inst getName}]] {
        set inst [$block findInst $name]
        set row [expr {$first_row + $step * ($index / 7)}]
        set x [expr {round(($bus_west + 10) / 0.48) * 0.48 + ($index % 7) * $pitch}]
        set y [expr {int(round($row * 3.78 * $dbu))}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation [expr {int(round($x * $dbu))}] $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "FLOORPLAN [llength $members] tone flops at the $stage end of the bus channel"
}

# Pins
# Streams run west to east along the middle band, the tone bus crosses north to south in the
# bus channel, and the ring and its clock and reset sit on the south edge of the west field.
set_io_pin_constraint -region left:[expr {$band_bottom + 10}]-[expr {$band_top - 10}] \
    -pin_names [get_ports {in_*}] -group
set_io_pin_constraint -region right:[expr {$band_bottom + 10}]-[expr {$band_top - 10}] \
    -pin_names [get_ports {out_*}] -group
set_io_pin_constraint -region top:[expr {$bus_west + 15}]-[expr {$bus_east - 15}] \
    -pin_names [get_ports {tone_in[*]}] -group -order
set_io_pin_constraint -region bottom:[expr {$bus_west + 10}]-[expr {$bus_east - 30}] \
    -pin_names [get_ports {tone_out[*]}] -group -order
set_io_pin_constraint -region bottom:[expr {$bus_east - 25}]-[expr {$bus_east - 5}] \
    -pin_names [get_ports core_clk]
set ring_west [expr {$core_west + $bank_height + 40}]
set_io_pin_constraint -region bottom:$ring_west-[expr {$ring_west + 400}] \
    -pin_names [get_ports {ring_in_* ring_out_* ring_clk ring_rst_n}]
set_io_pin_constraint -region bottom:[expr {$bus_west - 260}]-[expr {$bus_west - 10}] \
    -pin_names [get_ports {dmt_clk scan_clk core_rst_n dmt_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $::env(TOP_PIN_LAYER_H) -ver_layers $::env(TOP_PIN_LAYER_V)

write_db $out_dir/2_floorplan.odb
