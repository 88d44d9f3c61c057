# Clock tree targets of one level on a database with a built tree
#
# Run from the project root: CHECK_LEVEL=fec_part CHECK_ODB=build/flow/fec_part/4_cts.odb \
#   openroad -no_splash -exit checks/clock_tree.tcl
# Optional: CHECK_SDC (default constraints/LEVEL_func.sdc), CHECK_SCHEDULE (default
# constraints/skew_schedule.csv), CHECK_SPEF_SLOW and CHECK_SPEF_FAST (else parasitics are
# estimated from placement), CHECK_BLOCK_LIB_SLOW and CHECK_BLOCK_LIB_FAST (the partition
# abstract's Liberty at the top), CHECK_PART_TREE_SLOW and CHECK_PART_TREE_FAST (the partition's
# own flop arrivals at the top, else its abstract's clock tree paths), CHECK_CLOCK (default core_clk).
#
# The schedule file has a header line "pin,planned_offset_ns,reason" and one row for each
# scheduled clock pin, named from fec_top. A pin's offset is its clock arrival minus the mean
# arrival at the unscheduled flops of its own level. Rows under u_partN/ are measured in the
# partition with the prefix removed, and lines starting with # are comments.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

proc fail_run {message} {
    puts "CHECK clock_tree FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

foreach name {CHECK_LEVEL CHECK_ODB} {
    if {[setting $name ""] eq ""} { fail_run "$name is not set" }
}
set level $::env(CHECK_LEVEL)

# Limits
set limit_top_insertion 3.0
set limit_part_insertion 5.1
set limit_part_skew 0.6
set limit_level_skew 0.8
set limit_offset_error 0.15
set limit_offset 1.5
set limit_tone_skew 0.3

# One session for each corner
# The timer reports a pin's arrival as the worst over every loaded corner, so each corner gets a
# session of its own with only its libraries.
if {[setting CHECK_CORNER ""] eq ""} {
    set failed 0
    set worst {}
    foreach corner {slow fast} {
        set ::env(CHECK_CORNER) $corner
        set code [catch {exec openroad -no_splash -exit $script 2>@1} output]
        puts [regsub -all -line {^(CHECK .*|child process exited abnormally)\n?} $output ""]
        if {![regexp -line {^DONE } $output]} {
            if {[regexp -line {^CHECK clock_tree FAIL (.*)$} $output _ reason]} {
                fail_run "$corner: $reason"
            }
            fail_run "the $corner session ended early"
        }
        foreach line [split $output "\n"] {
            if {[lindex $line 0] ne "ITEM"} continue
            lassign $line _ item_corner item value limit verdict
            if {$verdict ne "PASS"} { incr failed }
            if {$item in {insertion_ns partition_insertion_ns partition_skew_ns top_skew_ns level_skew_ns tone_skew_ns offset_error_ns}} {
                if {![dict exists $worst $item] || $value > [dict get $worst $item]} {
                    dict set worst $item $value
                }
            }
        }
    }
    set figures [join [lmap {key value} $worst {format "%s=%.3f" $key $value}] " "]
    if {$failed > 0} {
        puts "CHECK clock_tree FAIL $level $failed items over; $figures"
        exit 1
    }
    puts "CHECK clock_tree PASS $level $figures"
    exit 0
}

set corner $::env(CHECK_CORNER)
set clock_name [setting CHECK_CLOCK core_clk]
set odb_file [file normalize $::env(CHECK_ODB)]
set sdc_file [file normalize [setting CHECK_SDC $root/constraints/${level}_func.sdc]]
set schedule_file [file normalize [setting CHECK_SCHEDULE $root/constraints/skew_schedule.csv]]
foreach file [list $odb_file $sdc_file $schedule_file] {
    if {![file exists $file]} { fail_run "missing $file" }
}

proc item {name value limit ok} {
    puts [format "ITEM %s %s %.3f %s %s" $::corner $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
    set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_suffix slow_1p08V_125C
    set block_libs [setting CHECK_BLOCK_LIB_SLOW ""]
} else {
    set cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_suffix fast_1p32V_m55C
    set block_libs [setting CHECK_BLOCK_LIB_FAST ""]
}
read_liberty $cell_lib
foreach lib $block_libs {
    if {![file exists $lib]} { fail_run "missing $lib" }
    read_liberty $lib
}
read_db $odb_file
set block [ord::get_db_block]

set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
        lappend macro_masters [$master getName]
    }
}
foreach macro $macro_masters {
    if {[string match RM_IHPSG13_* $macro]} {
        set lib $sram_dir/${macro}_${sram_suffix}.lib
        if {![file exists $lib]} { fail_run "missing $lib" }
        read_liberty $lib
    }
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set spef [setting CHECK_SPEF_[string toupper $corner] ""]
if {$spef ne ""} {
    read_spef $spef
    puts "parasitics: $spef"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}
set clock [get_clocks $clock_name]
if {$clock eq ""} { fail_run "no clock $clock_name in $sdc_file" }
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# Schedule
set schedule {}
set stream [open $schedule_file]
set header ""
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line ","]
    if {$header eq ""} {
        set header $fields
        if {$header ne {pin planned_offset_ns reason}} { fail_run "schedule header is '$line'" }
        continue
    }
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
        fail_run "unreadable schedule row '$line'"
    }
    lassign $fields pin planned reason
    if {[string trim $reason] eq ""} { fail_run "schedule row without a reason: $pin" }
    set in_part [regsub {^u_part[0-9]+/} $pin "" local]
    if {$level eq "fec_part" && $in_part} {
        dict set schedule $local $planned
    } elseif {$level eq "fec_top" && !$in_part} {
        dict set schedule $pin $planned
    }
}
close $stream

# Sinks
set flops {}
set macros {}
foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
    set name [get_full_name $pin]
    if {[dict exists $schedule $name]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] ne "fec_part"} { lappend macros $pin }
    } else {
        lappend flops $pin
    }
}
if {[llength $flops] == 0} { fail_run "no flops on $clock_name" }

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        fail_run "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Clock tree paths of a block's clock pin, from its Liberty abstract
proc tree_latency {lib_file clock_name} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    if {![regexp -indices "pin\\(\"?$clock_name\"?\\)" $text found]} {
        fail_run "no pin $clock_name in $lib_file"
    }
    set text [string range $text [lindex $found 1] end]
    regexp -indices {\n\s*pin\(} $text next
    if {[info exists next]} { set text [string range $text 0 [lindex $next 0]] }
    set result {}
    foreach kind {min max} {
        set start [string first "${kind}_clock_tree_path" $text]
        if {$start < 0 || ![regexp {values\(([^)]*)\)} [string range $text $start end] _ values]} {
            fail_run "no ${kind}_clock_tree_path on $clock_name in $lib_file"
        }
        set numbers [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values]
        lappend result [tcl::mathfunc::$kind {*}$numbers]
    }
    return $result
}

set arrivals [lmap pin $flops { arrival $pin }]
set flop_min [tcl::mathfunc::min {*}$arrivals]
set flop_max [tcl::mathfunc::max {*}$arrivals]
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "%s: %d flops, arrival %.3f to %.3f ns, mean %.3f ns" $corner [llength $flops] $flop_min $flop_max $flop_mean]

# Insertion delay and skew
if {$level eq "fec_part"} {
    item partition_insertion_ns $flop_max $limit_part_insertion [expr {$flop_max <= $limit_part_insertion}]
    set skew [expr {$flop_max - $flop_min}]
    item partition_skew_ns $skew $limit_part_skew [expr {$skew <= $limit_part_skew}]
    foreach pin $macros {
        puts [format "%s: unscheduled macro pin %s at %.3f ns" $corner [get_full_name $pin] [arrival $pin]]
    }
} else {
    set top_max $flop_max
    foreach pin $macros {
        set top_max [expr {max($top_max, [arrival $pin])}]
    }
    item insertion_ns $top_max $limit_top_insertion [expr {$top_max <= $limit_top_insertion}]
    set skew [expr {$flop_max - $flop_min}]
    item top_skew_ns $skew $limit_level_skew [expr {$skew <= $limit_level_skew}]

    # Partition flops
    # A partition flop's arrival is the top's arrival at the partition's clock pin plus the
    # partition's own tree. That tree is CHECK_PART_TREE_SLOW or CHECK_PART_TREE_FAST ("earliest
    # latest" in ns, the flop arrivals that the partition's own run of this check prints) when set,
    # else the clock tree paths that write_timing_model put into the abstract's Liberty.
    set level_min $flop_min
    set level_max $flop_max
    set partitions 0
    set part_tree [setting CHECK_PART_TREE_[string toupper $corner] ""]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fec_part"} continue
        set pin [get_pins [$inst getName]/$clock_name]
        if {$part_tree ne ""} {
            if {[llength $part_tree] != 2} { fail_run "CHECK_PART_TREE_[string toupper $corner] is '$part_tree'" }
            lassign $part_tree internal_min internal_max
            set source CHECK_PART_TREE_[string toupper $corner]
        } else {
            set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            set lib_file [get_property [get_property $lib_cell library] filename]
            lassign [tree_latency $lib_file $clock_name] internal_min internal_max
            set source [file tail $lib_file]
        }
        set at_pin [arrival $pin]
        puts [format "%s: %s/%s at %.3f ns, own tree %.3f to %.3f ns from %s" $corner [$inst getName] \
                  $clock_name $at_pin $internal_min $internal_max $source]
        set level_min [expr {min($level_min, $at_pin + $internal_min)}]
        set level_max [expr {max($level_max, $at_pin + $internal_max)}]
        item partition_insertion_ns [expr {$at_pin + $internal_max}] $limit_part_insertion \
            [expr {$at_pin + $internal_max <= $limit_part_insertion}]
        incr partitions
    }
    if {$partitions == 0} { fail_run "no fec_part instance in the database" }
    set skew [expr {$level_max - $level_min}]
    item level_skew_ns $skew $limit_level_skew [expr {$skew <= $limit_level_skew}]

    # Tone stages
    # Both stages of the tone bus hang on dmt_clk at opposite ends of the bus channel.
    set tone_clock [get_clocks -quiet dmt_clk]
    if {$tone_clock ne ""} {
        set tone_arrivals [lmap pin [get_pins -quiet [all_registers -clock $tone_clock -edge_triggered -clock_pins]] {
            arrival $pin
        }]
        if {[llength $tone_arrivals] == 0} { fail_run "no flops on dmt_clk" }
        set skew [expr {[tcl::mathfunc::max {*}$tone_arrivals] - [tcl::mathfunc::min {*}$tone_arrivals]}]
        puts [format "%s: %d dmt_clk flops, arrival %.3f to %.3f ns" $corner [llength $tone_arrivals] \
                  [tcl::mathfunc::min {*}$tone_arrivals] [tcl::mathfunc::max {*}$tone_arrivals]]
        item tone_skew_ns $skew $limit_tone_skew [expr {$skew <= $limit_tone_skew}]
    }
}

# Scheduled pins
dict for {name planned} $schedule {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail_run "scheduled pin $name is not in the database" }
    set realized [expr {[arrival $pin] - $flop_mean}]
    set error [expr {abs($realized - $planned)}]
    set ok [expr {$error <= $limit_offset_error && abs($realized) <= $limit_offset}]
    puts [format "SCHEDULE %s %s planned %.3f realized %.3f %s" $corner $name $planned $realized \
              [expr {$ok ? "PASS" : "FAIL"}]]
    item offset_error_ns $error $limit_offset_error $ok
}

# Clock-path slew
set slew_limit ""
set stream [open $sdc_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line]} {
        foreach word $line {
            if {[string is double -strict $word]} { set slew_limit $word }
        }
    }
}
close $stream
if {$slew_limit eq ""} {
    puts "$corner: the SDC sets no clock-path slew limit, so none is checked"
} else {
    set worst_slew 0.0
    set tree_pins 0
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            incr tree_pins
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {$tree_pins == 0} { fail_run "no clock tree pins found" }
    puts [format "%s: worst clock-path slew %.3f ns at %s of %d tree pins" $corner $worst_slew $worst_pin $tree_pins]
    item clock_slew_ns $worst_slew $slew_limit [expr {$worst_slew <= $slew_limit}]
}

puts "DONE $corner"
