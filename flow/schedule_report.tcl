# Skew schedule with realized offsets, for the hand-off
# Run from the project root: openroad -no_splash -exit flow/schedule_report.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set ::check_name schedule_report
source $root/checks/clock_common.tcl

set schedule_file [file normalize [setting REPORT_SCHEDULE $root/constraints/skew_schedule.csv]]
set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}

# One session for each level and corner
if {[setting REPORT_LEVEL ""] eq ""} {
    set out_file [file normalize [setting REPORT_OUT $root/build/handoff/skew_schedule.csv]]
    if {![file exists $schedule_file]} { fail_run "missing $schedule_file" }
    set measured {}
    set measured_offsets {}
    set sources {}
    foreach level {fec_part fec_top} {
        set key [dict get {fec_part PART fec_top TOP} $level]
        set odb [file normalize [setting REPORT_${key}_ODB $root/build/flow/$level/6_final.odb]]
        set spef_dir [file normalize [setting REPORT_${key}_SPEF_DIR $root/build/signoff/$level/parasitics]]
        lappend sources "$level $odb"
        foreach corner {slow fast} {
            set ::env(REPORT_LEVEL) $level
            set ::env(REPORT_CORNER) $corner
            set ::env(REPORT_ODB) $odb
            set ::env(REPORT_SPEF) $spef_dir/[dict get $spef_names $corner]
            set code [catch {exec openroad -no_splash -exit $script 2>@1} output]
            if {![regexp -line "^DONE $level $corner\$" $output]} {
                puts $output
                if {[regexp -line {^CHECK schedule_report FAIL (.*)$} $output _ reason]} {
                    fail_run "$level $corner: $reason"
                }
                fail_run "the $level $corner session ended early"
            }
            foreach line [split $output "\n"] {
                if {[lindex $line 0] eq "OFFSET"} {
                    lassign $line _ pin cells delay
                    dict set measured_offsets $level $pin $corner [list $cells $delay]
                    continue
                }
                if {[lindex $line 0] ne "ROW"} continue
                lassign $line _ pin offset count spread hold
                dict set measured $level $pin $corner [list $offset $count $spread $hold]
                puts $line
            }
        }
    }

    # Rows in the schedule's own order
    # Every partition instance is the same hardened block, so its rows carry the partition's figures.
    set stream [open $schedule_file]
    set lines [split [read $stream] "\n"]
    close $stream
    set rows {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
        lassign [split $line ","] pin planned reason
        if {[regsub {^u_part[0-9]+/} $pin "" local]} {
            set level fec_part
        } else {
            set level fec_top
            set local $pin
        }
        if {![dict exists $measured $level $local slow] || ![dict exists $measured $level $local fast]} {
            fail_run "no measurement of $pin"
        }
        lassign [dict get $measured $level $local slow] slow count spread
        lassign [dict get $measured $level $local fast] fast _ _ hold
        set error [expr {$slow - $planned}]
        set misses {}
        if {abs($error) > 0.15 || abs($slow) > 1.5} { lappend misses offset }
        if {$spread > 0.10} { lappend misses spread }
        if {$hold < 0.0} { lappend misses hold }
        set verdict [expr {[llength $misses] == 0 ? "met" : "missed: [join $misses { }]"}]
        lappend rows [join [list $pin $planned [format %.3f $slow] [format %+.3f $error] [format %.3f $fast] \
            [format %+.3f [expr {$fast - $planned}]] [format %.3f $hold] $count [format %.3f $spread] \
            $verdict $reason] ","]
    }

    file mkdir [file dirname $out_file]
    set stream [open $out_file w]
    puts $stream "# Skew schedule with realized offsets, written by flow/schedule_report.tcl"
    foreach source $sources {
        puts $stream "# [lindex $source 0]: [lindex $source 1]"
    }
    puts $stream "# Offsets are nominal arrivals against the mean of the SRAM port's own registers, on"
    puts $stream "# sign-off's parasitics. The slow corner is the target: within 0.15 ns of plan and +-1.5 ns,"
    puts $stream "# with the port registers within 0.10 ns of each other. The fast corner's offset is recorded,"
    puts $stream "# and its hold at the port's inputs (worst slack with the SDC's derates) must not be negative."
    puts $stream "# Every partition instance is the same hardened block, so its rows repeat the partition's figures."
    puts $stream "pin,planned_offset_ns,realized_slow_ns,error_slow_ns,realized_fast_ns,error_fast_ns,input_hold_fast_ns,port_registers,register_spread_slow_ns,verdict,reason"
    foreach row $rows {
        puts $stream $row
    }
    close $stream
    puts "REPORT schedule_report [llength $rows] rows in $out_file"

    # Offsets that the routed rounds set from slack (flow/clock_offsets.tcl)
    set offsets_file [file join [file dirname $out_file] clock_offsets.csv]
    set stream [open $offsets_file w]
    puts $stream "# Clock offsets set by the routed rounds (flow/clock_offsets.tcl), written by flow/schedule_report.tcl"
    puts $stream "# The delay of the cells ahead of each clock pin, nominal, on sign-off's parasitics."
    puts $stream "level,clock_pin,cells,delay_slow_ns,delay_fast_ns"
    set count 0
    foreach level {fec_part fec_top} {
        if {![dict exists $measured_offsets $level]} continue
        dict for {pin corners} [dict get $measured_offsets $level] {
            if {![dict exists $corners slow] || ![dict exists $corners fast]} { fail_run "offset at $pin not read at both corners" }
            lassign [dict get $corners slow] cells slow
            lassign [dict get $corners fast] _ fast
            puts $stream [join [list $level [string map {\\ {}} $pin] $cells [format %.3f $slow] [format %.3f $fast]] ","]
            incr count
        }
    }
    close $stream
    puts "REPORT schedule_report $count set offsets in $offsets_file"
    exit 0
}

# Session of one level at one corner
fconfigure stdout -buffering line
set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
set odb_file $::env(REPORT_ODB)
set sdc_file $root/constraints/${level}_func.sdc
foreach file [list $odb_file $sdc_file $::env(REPORT_SPEF)] {
    if {![file exists $file]} { fail_run "missing $file" }
}
set block_libs {}
if {$level eq "fec_top"} {
    set lib_dir [file normalize [setting REPORT_PART_LIB_DIR $root/build/flow/fec_part]]
    set block_libs [list $lib_dir/fec_part_$corner.lib]
}
set block [load_level $corner $odb_file $sdc_file $::env(REPORT_SPEF) $block_libs]
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} { fail_run "no clock core_clk in $sdc_file" }
set schedule [read_schedule $schedule_file $level]
set flops [flop_clock_pins $block $clock]

# Hold with the SDC's derates, then offsets with nominal delays
set holds {}
dict for {name row} $schedule {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail_run "scheduled pin $name is not in $odb_file" }
    set hold [sram_input_hold $pin]
    if {$hold eq ""} { fail_run "no hold path into the inputs of [get_full_name [get_cells -of_objects $pin]]" }
    dict set holds $name [lindex $hold 0]
}
unset_timing_derate
dict for {name row} $schedule {
    set pin [get_pins $name]
    set registers [sram_port_registers $pin $flops]
    if {[llength $registers] == 0} { fail_run "no port registers found for $name" }
    lassign [sram_offset $pin $registers] offset mean spread count
    puts [format "ROW %s %.4f %d %.4f %.4f" $name $offset $count $spread [dict get $holds $name]]
}
# Clock pins behind the routed rounds' offset cells (flow/clock_offsets.tcl names them
# clock_offset_*): the nominal delay from the chain's input to the pin
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set cells 0
        set first ""
        while {1} {
            set driver ""
            foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
            if {$driver eq "" || ![string match clock_offset_* [[$driver getInst] getName]]} break
            set first [$driver getInst]
            incr cells
            set net [[$first findITerm A] getNet]
        }
        if {$cells == 0} continue
        set pin_name "[$inst getName]/CLK"
        set delay [expr {[get_property [get_pins $pin_name] arrival_max_rise]
                         - [get_property [get_pins "[$first getName]/A"] arrival_max_rise]}]
        puts [format "OFFSET {%s} %d %.4f" $pin_name $cells $delay]
    }
}
puts "DONE $level $corner"
