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

# Clock gates
# Synthesis ties the test enable of the gates that it inserts low. Each one joins scan_en, so
# the flops behind it shift, and a tie left without loads goes. Gates of the RTL's own wrapper
# already have a live test enable and stay as they are.
set joined 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    set tie ""
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
    }
    if {$old ne "NULL" && $tie eq ""} continue
    $enable disconnect
    $enable connect $scan_enable
    incr joined
    if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}
puts "SCAN $joined of $gates clock gates joined to scan_en"

write_db $out_dir/3_scan.odb
