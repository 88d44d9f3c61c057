# Scan paths in the functional timing of the flow

# Scan enable is left free, so shift paths are timed and repaired along with the functional ones.
unset_case_analysis [get_ports scan_en]

# Scan enable moves only while every tree runs on scan_clk, so it is timed into the core_clk
# flops alone. Without this the timer pairs core_clk with dmt_clk edges a few picoseconds apart
# and the repair spends itself on the tone flops.
foreach clock [all_clocks] {
    if {[get_name $clock] ne "core_clk"} {
        set_false_path -from [get_ports scan_en] -to $clock
    }
}

# A lockup latch joins two trees, and that hop shifts only on scan_clk, which the shift mode times.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
    set_false_path -through [get_pins -of_objects $lockups -filter "direction == output"]
}
