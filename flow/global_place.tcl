# Global placement and scan chains

source $::env(FEC_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}

source $::env(FEC_ROOT)/flow/scan_timing.tcl

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Scan chains
source $::env(FEC_ROOT)/flow/scan_stitch.tcl

# Port buffers
# They come after stitching, so that the scan ports are buffered along with the rest.
buffer_ports -inputs -outputs

# Supplies of the new cells
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out_dir/5_1_global.odb
