# fec_part floorplan: outline, codeword buffer, keep-outs and pins

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(FLOW_SRAMS) {
    read_lef $sram_dir/lef/$macro.lef
}
source $::env(FEC_ROOT)/flow/load.tcl
read_verilog $::env(FLOW_NETLIST)
link_design fec_part
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Synthesis buffers
# The resizer buffers again from placement on, so the outline is sized on logic alone.
remove_buffers

# Ties
# Synthesis leaves one tie cell for each constant, which the placer cannot spread, so each tie serves at most eight loads.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0 -max_fanout 8 $library/$cell/$port
}

# Outline
# The width follows the codeword buffer plus two side strips of logic. The height gives the
# utilization that the floorplan targets, counting the cells and the SRAM over the core.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$::env(PART_SITES_X) * $site_width + 2 * $margin_x}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
if {$::env(PART_ROWS) ne ""} {
    set rows $::env(PART_ROWS)
} else {
    set core_area [expr {$area / ($::env(PART_UTILIZATION) / 100.0)}]
    set rows [expr {int(ceil($core_area / ($::env(PART_SITES_X) * $site_width) / $row_height))}]
}
set die_height [expr {$rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts "FLOORPLAN outline [format %.2f $die_width] x [format %.2f $die_height] um, $rows rows, cell and macro area [format %.0f $area] um2"

# Tracks
# Metal1 to Metal5 share one grid of 0.48 um in x and 0.42 um in y, which lines up with the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)

# Codeword buffer
# It spans the north edge with its pins facing south into the decoder, so it keeps orientation R0.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set sram $inst
    }
}
set sram_master [$sram getMaster]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]
set sram_x [expr {round(($die_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$die_height - $margin_y - $::env(PART_SRAM_TOP_GAP) - $sram_height}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus LOCKED

# Keep-outs
# No rows run within the halo, so no cell blocks the SRAM's pin edge or its supply columns.
set halo $::env(PART_SRAM_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Stream pins sit on the south edge, dl_ west of cw_, beside the core clock and the test inputs.
# The ring enters on the west edge and leaves on the east edge, low down, towards the middle band.
set south_mid [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$south_mid - 330}]-[expr {$south_mid - 60}] \
    -pin_names [get_ports {dl_valid dl_data[*] dl_keep[*] dl_path[*] dl_credit}] -group
set_io_pin_constraint -region bottom:[expr {$south_mid + 60}]-[expr {$south_mid + 330}] \
    -pin_names [get_ports {cw_valid cw_ready cw_data[*] cw_path[*] cw_last[*] cw_status[*]}] -group
set_io_pin_constraint -region bottom:[expr {$south_mid - 50}]-[expr {$south_mid + 50}] \
    -pin_names [get_ports {core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:20-260 -pin_names [get_ports ring_in_*] -group
set_io_pin_constraint -region right:20-260 -pin_names [get_ports ring_out_*] -group
place_pins -hor_layers $::env(PART_PIN_LAYER_H) -ver_layers $::env(PART_PIN_LAYER_V)

write_db $out_dir/2_floorplan.odb
