# fec_part power grid on Metal5 and TopMetal1

source $::env(FEC_ROOT)/flow/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins, where the top lands its TopMetal2 lines.
# Metal1 rails and Metal5 both run horizontally, so the rails climb straight to TopMetal1 and
# Metal5 stays free for signals outside the SRAM.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PART_TM1_WIDTH) -pitch $::env(PART_TM1_PITCH) \
    -offset $::env(PART_TM1_OFFSET) -extend_to_boundary
# The stacks from the rails are two cuts wide. Full-width stacks under each 4 um strap blocked
# about ten Metal2 and Metal4 tracks at every row, 12% of the vertical layers that the block's
# middle runs short of, while a rail crossing carries only microamps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Codeword buffer
# Its supply pins are Metal4 columns, so denser Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name cwbuf -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid cwbuf -layer Metal5 -width $::env(PART_SRAM_M5_WIDTH) -pitch $::env(PART_SRAM_M5_PITCH) \
    -offset $::env(PART_SRAM_M5_OFFSET)
add_pdn_connect -grid cwbuf -layers {Metal4 Metal5}
add_pdn_connect -grid cwbuf -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out_dir/4_grid.odb
