# fec_top power grid: TopMetal2 power, TopMetal1 straps over the top's own cells

source $::env(FEC_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 carries the supply across the die. Metal1 and TopMetal2 both run horizontally, so
# vertical TopMetal1 straps bring it down to the rails, and the partitions' obstructions keep
# those straps out of them. Wide TopMetal2 lines stay 5 um apart or more.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_TM1_WIDTH) -pitch $::env(TOP_TM1_PITCH) \
    -offset $::env(TOP_TM1_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP_TM2_WIDTH) -pitch $::env(TOP_TM2_PITCH) \
    -offset $::env(TOP_TM2_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 lines cross and join.
define_pdn_grid -name partition -macro -cells fec_part -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Banks
# A bank's supply pins are Metal4 columns across its short side, which the banks' turn on end
# lays east to west, so TopMetal1 straps cross them and join them by stacked vias through Metal5.
# The straps are closer than the core's so that each of the three supply bands of a bank (VDD!
# by the pins, VDDARRAY! over the array, VSS! throughout) meets several of them.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid bank -layer TopMetal1 -width $::env(TOP_BANK_TM1_WIDTH) -pitch $::env(TOP_BANK_TM1_PITCH) \
    -offset $::env(TOP_BANK_TM1_OFFSET)
add_pdn_connect -grid bank -layers {Metal4 TopMetal1}
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $out_dir/4_grid.odb
