# Scan flop swap

source $::env(FEC_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# Swap
# The kit's scan_replace fails once a power grid exists, so this stage runs ahead of the grid.
set_dft_config -max_chains [llength $::env(SCAN_CHAINS)] -clock_mixing clock_mix
scan_replace

# Scan enable
# Every scan flop takes scan_en now. Chains are stitched after global placement, by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $name]} { incr plain }
    if {[string match sg13g2_sdfrbp* $name]} {
        [$inst findITerm SCE] connect $scan_enable
        incr scan
    }
}
puts "SCAN swapped $scan flops, $plain left plain"

write_db $out_dir/3_scan.odb
