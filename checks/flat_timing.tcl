# Flat timing of fec_top with every partition's own netlist, across the partition boundaries
#
# Run from the project root: sta -no_splash -exit checks/flat_timing.tcl
# Settings by environment, with their defaults:
#   CHECK_TOP_NETLIST   build/signoff/fec_top/layout/final.v
#   CHECK_PART_NETLIST  build/signoff/fec_part/layout/final.v
#   CHECK_TOP_SPEF_DIR  build/signoff/fec_top/parasitics (holds slow.spef and fast.spef)
#   CHECK_PART_SPEF_DIR build/signoff/fec_part/parasitics
#   CHECK_SDC_FUNC, CHECK_SDC_SHIFT  constraints/fec_top_func.sdc and constraints/fec_top_shift.sdc
#   CHECK_NO_SPEF=1     times the netlists without parasitics and says so; not a sign-off figure
#   CHECK_PARTITIONS    u_part0 u_part1 u_part2 u_part3

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail_run {message} {
    puts "CHECK flat_timing FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set no_spef [expr {[setting CHECK_NO_SPEF 0] eq "1"}]

# One session for each mode
if {[setting CHECK_MODE ""] eq ""} {
    set negative 0
    set worst_setup ""
    set worst_hold ""
    foreach mode {func shift} {
        set ::env(CHECK_MODE) $mode
        set code [catch {exec sta -no_splash -exit $script 2>@1} output]
        puts [regsub -all -line {^(CHECK .*|child process exited abnormally)\n?} $output ""]
        if {![regexp -line {^DONE } $output]} {
            if {[regexp -line {^CHECK flat_timing FAIL (.*)$} $output _ reason]} {
                fail_run "$mode: $reason"
            }
            fail_run "the $mode session ended early"
        }
        foreach line [split $output "\n"] {
            if {[lindex $line 0] ne "BOUNDARY"} continue
            lassign $line _ _ _ _ _ check slack
            if {$slack eq "none"} continue
            if {$slack < 0} { incr negative }
            if {$check eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} { set worst_setup $slack }
            if {$check eq "hold" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
        }
    }
    if {$worst_setup eq "" || $worst_hold eq ""} { fail_run "no path crosses a partition boundary" }
    set figure "worst_setup_ns=$worst_setup worst_hold_ns=$worst_hold"
    if {$no_spef} {
        append figure " (no parasitics, not a sign-off figure)"
    }
    if {$negative > 0} {
        puts "CHECK flat_timing FAIL $negative boundary groups negative; $figure"
        exit 1
    }
    puts "CHECK flat_timing PASS $figure"
    exit 0
}

set mode $::env(CHECK_MODE)
set top_netlist [setting CHECK_TOP_NETLIST $root/build/signoff/fec_top/layout/final.v]
set part_netlist [setting CHECK_PART_NETLIST $root/build/signoff/fec_part/layout/final.v]
set top_spef_dir [setting CHECK_TOP_SPEF_DIR $root/build/signoff/fec_top/parasitics]
set part_spef_dir [setting CHECK_PART_SPEF_DIR $root/build/signoff/fec_part/parasitics]
set sdc_file [setting CHECK_SDC_[string toupper $mode] $root/constraints/fec_top_${mode}.sdc]
set partitions [setting CHECK_PARTITIONS "u_part0 u_part1 u_part2 u_part3"]
foreach file [list $top_netlist $part_netlist $sdc_file] {
    if {![file exists $file]} { fail_run "missing $file" }
}

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $sram_dir/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/${macro}_fast_1p32V_m55C.lib
}

# Netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design fec_top
foreach part $partitions {
    if {[get_cells -quiet $part] eq ""} { fail_run "no instance $part in $top_netlist" }
}

# Parasitics
if {$no_spef} {
    puts "$mode: timed without parasitics"
} else {
    foreach corner {slow fast} {
        set spef $top_spef_dir/$corner.spef
        if {![file exists $spef]} { fail_run "missing $spef" }
        read_spef -corner $corner $spef
        set spef $part_spef_dir/$corner.spef
        if {![file exists $spef]} { fail_run "missing $spef" }
        foreach part $partitions {
            read_spef -corner $corner -path $part $spef
        }
    }
    puts "$mode: parasitics from $top_spef_dir and $part_spef_dir"
}

set ::clock_tree_built [expr {!$no_spef}]
read_sdc $sdc_file

# Boundary paths
# Clock pins are left out, since a path that passes one is a clock path, not a data path.
foreach part $partitions {
    foreach direction {input output} {
        set pins {}
        foreach pin [get_pins -quiet $part/*] {
            if {[get_property $pin direction] ne $direction} continue
            if {[string match *_clk [get_property $pin name]]} continue
            lappend pins $pin
        }
        if {[llength $pins] == 0} { fail_run "no $direction pins on $part" }
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1]
                if {[llength $ends] == 0} {
                    puts "BOUNDARY $mode $corner $part $direction $check none"
                    continue
                }
                set end [lindex $ends 0]
                set slack [format "%.3f" [get_property $end slack]]
                set from [get_full_name [get_property $end startpoint]]
                set to [get_full_name [get_property $end endpoint]]
                puts "BOUNDARY $mode $corner $part $direction $check $slack $from -> $to"
            }
        }
    }
}

puts "DONE $mode"
