# Sizing-only repair for an incremental ECO round (ECO_ROUND_REPAIR = size)
# Cells are only resized, so the round makes no net; the nets of a resized cell are routed again
# by the round's route session. Sourced by eco_round.tcl in its repair session, where the slow
# and fast corners carry the extracted parasitics.

# Liberty's limits
# Sign-off holds each driver to its Liberty max_capacitance (0.3 pF for a buf_1 or sdfrbpq_1,
# 0.6 pF for their _2) and each pin to the library's max_transition, at every corner. The slow
# corner is the hardest, and its Liberty gives the limits here.
proc eco_size_limits {} {
    set file [open $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set text [read $file]
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> ::eco_size_max_slew]} {
        puts "FLOW-ERROR no default_max_transition in the slow Liberty"
        exit 1
    }
    set ::eco_size_cap_limit [dict create]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(sg13g2_[A-Za-z0-9_]+)"?\s*\)} $text]
    set count [llength $starts]
    for {set i 0} {$i < $count} {incr i 2} {
        lassign [lindex $starts $i] from
        lassign [lindex $starts [expr {$i + 1}]] name_from name_to
        set name [string range $text $name_from $name_to]
        set to [expr {$i + 2 < $count ? [lindex [lindex $starts [expr {$i + 2}]] 0] : [string length $text]}]
        set body [string range $text $from $to]
        set limits [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} $body]
        set smallest ""
        foreach {- value} $limits {
            if {$smallest eq "" || $value < $smallest} { set smallest $value }
        }
        if {$smallest ne ""} { dict set ::eco_size_cap_limit $name [expr {$smallest * 1e-12}] }
    }
    if {[dict size $::eco_size_cap_limit] < 50} {
        puts "FLOW-ERROR read max_capacitance of only [dict size $::eco_size_cap_limit] cells from the slow Liberty"
        exit 1
    }

    # Families: the same cell at each drive strength that the flow may use
    set ::eco_size_family [dict create]
    # The flow's dont-use list (eco_round.tcl)
    set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dllrq_1}
    dict for {name limit} $::eco_size_cap_limit {
        if {![regexp {^(.*)_([0-9]+)$} $name -> base strength]} continue
        if {$name in $dont_use || [[ord::get_db] findMaster $name] eq "NULL"} continue
        dict lappend ::eco_size_family $base [list $strength $name]
    }
    dict for {base members} $::eco_size_family {
        dict set ::eco_size_family $base [lmap m [lsort -integer -index 0 $members] { lindex $m 1 }]
    }
}

# The next larger member of a master's family, or "" at the top
proc eco_size_larger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base strength]} { return "" }
    if {![dict exists $::eco_size_family $base]} { return "" }
    set members [dict get $::eco_size_family $base]
    set at [lsearch -exact $members $master]
    if {$at < 0 || $at == [llength $members] - 1} { return "" }
    return [lindex $members [expr {$at + 1}]]
}

# Cells that the round resized (timer's cells), with their master before it
set ::eco_size_resized [dict create]
proc eco_size_swap {cell master} {
    set name [get_full_name $cell]
    if {![dict exists $::eco_size_resized $name]} {
        dict set ::eco_size_resized $name [get_property $cell ref_name]
    }
    replace_cell $cell $master
}

# Slew and capacitance
# Each driver whose net is over ECO_SIZE_CAP_SHARE of its Liberty limit (0.85 unless set), or
# whose net has a pin over that share of max_transition, goes up to the smallest member of its
# family that carries the net's capacitance within the share, and at least a size, for up to
# four passes at each corner. Clock nets are left to the clock driver step of eco_round.tcl.
# A pin with a limit of its own below the cells' max_transition (a bank SRAM's inputs at 0.595
# ns, top trial 23) counts when the timer reports it over that limit.
proc eco_size_timer_slew_nets {} {
    set text ""
    with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
    return $nets
}
proc eco_size_electrical {} {
    if {![info exists ::eco_size_family]} { eco_size_limits }
    set share 0.85
    if {[info exists ::env(ECO_SIZE_CAP_SHARE)] && $::env(ECO_SIZE_CAP_SHARE) ne ""} { set share $::env(ECO_SIZE_CAP_SHARE) }
    set slew_bar [expr {$share * $::eco_size_max_slew}]
    foreach scene_name {slow fast} {
        set scene [sta::find_scene $scene_name]
        for {set pass 1} {$pass <= 4} {incr pass} {
            set resized 0
            set left 0
            set checked 0
            set timer_slew [eco_size_timer_slew_nets]
            foreach net [get_nets *] {
                set db_net [sta::sta_to_db_net $net]
                if {[$db_net isSpecial]} continue
                set type [$db_net getSigType]
                if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} continue
                set pins [get_pins -quiet -of_objects $net]
                set driver ""
                foreach pin $pins {
                    if {[get_property $pin direction] eq "output"} { set driver $pin; break }
                }
                if {$driver eq ""} continue
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                if {![dict exists $::eco_size_cap_limit $master]} continue
                incr checked
                set cap [$net capacitance $scene max]
                set limit [dict get $::eco_size_cap_limit $master]
                set over_cap [expr {$cap > $share * $limit}]
                set worst_slew 0.0
                if {$over_cap || $cap > 0.1e-12 || [dict exists $timer_slew [get_full_name $net]]} {
                    foreach pin $pins {
                        set slew [get_property $pin slew_max]
                        if {$slew > $worst_slew} { set worst_slew $slew }
                    }
                }
                set over_slew [expr {$worst_slew > $slew_bar || [dict exists $timer_slew [get_full_name $net]]}]
                if {!$over_cap && !$over_slew} continue
                set target [eco_size_larger $master]
                while {$target ne "" && $cap > $share * [dict get $::eco_size_cap_limit $target]} {
                    set next [eco_size_larger $target]
                    if {$next eq ""} break
                    set target $next
                }
                if {$target eq ""} {
                    incr left
                    puts [format "ECO size: %s (%s) left at %.1f fF, %.3f ns, no larger cell" [get_full_name $cell] $master [expr {$cap * 1e15}] $worst_slew]
                    continue
                }
                puts [format "ECO size: %s %s to %s, %.1f fF of %.1f, %.3f ns (%s pass %d)" [get_full_name $cell] $master $target [expr {$cap * 1e15}] [expr {$limit * 1e15}] $worst_slew $scene_name $pass]
                eco_size_swap $cell $target
                incr resized
            }
            puts "ECO size: electrical at the $scene_name corner, pass $pass: $checked nets checked, $resized resized, $left left"
            if {$checked == 0} {
                puts "FLOW-ERROR the electrical sizing read no net"
                exit 1
            }
            if {$resized == 0} break
        }
    }
}

# Setup
# The worst path's cells go up a size, the one with the largest stage delay first; a move that
# does not raise the worst slack is taken back. Registers, latches, clock gates and clock cells
# stay, since a larger register moves in the locked legalizer (trial 7's second round moved one
# 187 um). Bounded by ECO_SIZE_SETUP_MOVES (40 unless set).
proc eco_size_worst {} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { return "" }
    return $path
}
proc eco_size_setup {margin} {
    if {![info exists ::eco_size_family]} { eco_size_limits }
    set moves 40
    if {[info exists ::env(ECO_SIZE_SETUP_MOVES)] && $::env(ECO_SIZE_SETUP_MOVES) ne ""} { set moves $::env(ECO_SIZE_SETUP_MOVES) }
    set tried [dict create]
    set kept 0
    for {set move 0} {$move < $moves} {incr move} {
        set path [eco_size_worst]
        if {$path eq ""} break
        set wns [get_property $path slack]
        if {$wns >= $margin} break
        # Stage delays: from a cell's input pin to the next cell's input pin
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "input"} {
                if {$previous ne ""} {
                    lassign $previous prev_pin prev_arrival
                    lappend stages [list [expr {$arrival - $prev_arrival}] [get_cells -of_objects $prev_pin]]
                }
                set previous [list $pin $arrival]
            }
        }
        set candidate ""
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay cell
            set name [get_full_name $cell]
            if {[dict exists $tried $name]} continue
            set master [get_property $cell ref_name]
            if {[regexp {dfrb|sdfr|dll|lgcp|antenna|fill} $master]} continue
            if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} continue
            set larger [eco_size_larger $master]
            if {$larger eq ""} { dict set tried $name 1; continue }
            set candidate [list $cell $master $larger $delay]
            break
        }
        if {$candidate eq ""} {
            puts [format "ECO size: setup %.3f ns, no cell left to size on the worst path" $wns]
            break
        }
        lassign $candidate cell master larger delay
        set name [get_full_name $cell]
        dict set tried $name 1
        set had [dict exists $::eco_size_resized $name]
        eco_size_swap $cell $larger
        set after [get_property [eco_size_worst] slack]
        if {$after > $wns} {
            incr kept
            puts [format "ECO size: setup %s %s to %s (stage %.3f ns), worst %.3f to %.3f ns" $name $master $larger $delay $wns $after]
        } else {
            replace_cell $cell $master
            if {!$had} { dict unset ::eco_size_resized $name }
            puts [format "ECO size: setup %s %s to %s taken back (worst %.3f to %.3f ns)" $name $master $larger $wns $after]
        }
    }
    puts "ECO size: setup, $kept cells resized"
}
