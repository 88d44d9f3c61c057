# Clock offsets at clock gates, and buffers at the far end of long clock leaves, in a routed round
#
# gate_offsets: a clock gate whose registers (or its own enable) miss setup at their inputs while
# every path from those registers has slack to spare takes delay cells ahead of its CLK pin, so
# that its whole branch is clocked later (useful skew). On top-trial-24-eco3 the address
# generator's write gate copies held 134 w_context registers that missed at D by up to 0.551 ns
# with 4.444 ns or more on every path from their Q, and the path table's derived gates missed
# their enable check by up to 0.347 ns with over 5 ns after them (design review B19).
# A gate is left alone when a register below it is on a port path (sign-off holds those within
# 0.5 ns of the clock's mean arrival) or connects to a macro pin (the SRAM offsets of the skew
# schedule are planned against those registers). The gates are taken worst first and each one's
# slack is read again after the gates before it moved, since gates sit inside gated branches.
# Each offset is written to the round's report (<round>_offsets.txt), which the hand-off schedule
# lists beside the planned rows.
#
# Settings: CLOCK_OFFSET_MARGIN (ns past the worst input miss, 0.10), CLOCK_OFFSET_KEEP (ns left on
# the worst path from the gate's registers, 0.20), CLOCK_OFFSET_MAX (ns, 1.2).

proc co_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc co_is_gate {master} { return [string match "*lgcp*" $master] }
proc co_is_repeater {master} {
    return [expr {[string match "sg13g2_buf*" $master] || [string match "sg13g2_inv*" $master]
                  || [string match "sg13g2_dlygate*" $master]}]
}

# Registers and gates below a gate's output, through repeaters and further gates
proc co_below {inst} {
    set regs {}
    set gates {}
    set todo [list [[$inst findITerm GCLK] getNet]]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || $net eq ""} continue
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set i [$it getInst]
            set m [[$i getMaster] getName]
            if {[co_is_gate $m]} {
                lappend gates $i
                lappend todo [[$i findITerm GCLK] getNet]
            } elseif {[co_is_repeater $m]} {
                foreach o [$i getITerms] { if {[$o isOutputSignal]} { lappend todo [$o getNet] } }
            } elseif {[[$it getMTerm] getName] eq "CLK"} {
                lappend regs $i
            }
        }
    }
    return [list $regs $gates]
}

proc co_slack {pin key} {
    set p [get_pins -quiet $pin]
    if {$p eq ""} { return 1e9 }
    set s [get_property $p $key]
    if {$s eq "" || $s eq "INF"} { return 1e9 }
    return $s
}

# Worst setup slack at the inputs below a gate and on the paths from its registers
proc co_slacks {inst} {
    lassign [co_below $inst] regs gates
    set name [$inst getName]
    set at_inputs [co_slack $name/GATE slack_max]
    set after 1e9
    foreach r $regs {
        set rn [$r getName]
        foreach pin {D} {
            set s [co_slack $rn/$pin slack_max]
            if {$s < $at_inputs} { set at_inputs $s }
        }
        foreach pin {Q Q_N} {
            set s [co_slack $rn/$pin slack_max]
            if {$s < $after} { set after $s }
        }
    }
    foreach g $gates {
        set s [co_slack [$g getName]/GATE slack_max]
        if {$s < $at_inputs} { set at_inputs $s }
    }
    return [list $at_inputs $after]
}

# Registers on port paths of every clock and both modes, traced through the netlist
# (pa_port_registers). Top trial 28's round used the timer's paths with one path to each output,
# which missed the scan chain's last register behind scan_out[18], and took the functional view
# only, which missed the chains' first registers; the gate above both took 0.308 ns, and the
# shift mode's port skew read 1.392 ns against 1.2 at sign-off.
proc co_port_registers {regs} {
    set ports [dict create]
    foreach clock [lmap c [all_clocks] {get_full_name $c}] {
        foreach {r kind} [pa_port_registers $clock] { dict set ports $r 1 }
    }
    return $ports
}

proc co_touches_macro {reg} {
    foreach it [$reg getITerms] {
        if {![$it isInputSignal] && ![$it isOutputSignal]} continue
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach o [$net getITerms] {
            if {[[[$o getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

proc co_insert_ahead {inst master_name index} {
    set block [ord::get_db_block]
    set clk [$inst findITerm CLK]
    set feed [$clk getNet]
    set master [[ord::get_db] findMaster $master_name]
    set base "clock_offset_[string map {/ _ \\ {} [ _ ] _} [$inst getName]]_$index"
    # Names stay unique across rounds
    while {[$block findInst $base] ne "NULL" || [$block findNet ${base}_net] ne "NULL"} {
        incr index
        set base "clock_offset_[string map {/ _ \\ {} [ _ ] _} [$inst getName]]_$index"
    }
    set cell [odb::dbInst_create $block $master $base]
    set net [odb::dbNet_create $block ${base}_net]
    $net setSigType CLOCK
    $clk disconnect
    $clk connect $net
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

proc co_take_back {inst feed made} {
    set block [ord::get_db_block]
    set clk [$inst findITerm CLK]
    $clk disconnect
    $clk connect $feed
    foreach cell $made {
        set out [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
}

proc gate_offsets {report} {
    set block [ord::get_db_block]
    set margin [co_setting CLOCK_OFFSET_MARGIN 0.10]
    set keep [co_setting CLOCK_OFFSET_KEEP 0.20]
    set most [co_setting CLOCK_OFFSET_MAX 1.2]
    # Delay cells by their slow-corner delay into one gate pin, largest first (estimates: each
    # insertion is timed and the next cell chosen from what is left)
    set cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.10}

    set candidates {}
    set all_regs {}
    foreach inst [$block getInsts] {
        if {![co_is_gate [[$inst getMaster] getName]]} continue
        lassign [co_slacks $inst] at_inputs after
        if {$at_inputs >= 0} continue
        lappend candidates [list $at_inputs $inst]
        lassign [co_below $inst] regs gates
        lappend all_regs {*}$regs
    }
    set ports [co_port_registers [lsort -unique $all_regs]]
    set out [open $report w]
    puts $out "# Clock offsets at clock gates (flow/clock_offsets.tcl): pass, gate, offset at the slow corner"
    puts $out "# (ns, both passes), worst input slack before and after the pass, worst slack after the gate's"
    puts $out "# registers before the pass, delay cells of the pass"
    set start [dict create]
    set chain [dict create]
    # Two passes: a gate's inputs often come from registers below another gate that the first pass
    # moved as well, so the second pass reads every candidate's slack again.
    foreach pass {1 2} {
        foreach entry [lsort -real -index 0 $candidates] {
            set inst [lindex $entry 1]
            set name [$inst getName]
            lassign [co_below $inst] regs gates
            set skip ""
            foreach r $regs {
                if {[dict exists $ports [$r getName]]} { set skip "port register [$r getName]"; break }
                if {[co_touches_macro $r]} { set skip "macro pin at [$r getName]"; break }
            }
            if {$skip ne "" && $pass == 2} continue
            lassign [co_slacks $inst] at_inputs after
            if {$at_inputs >= 0} {
                if {$pass == 1 && $skip eq ""} { puts $out [format "# %s left: met after earlier offsets" $name] }
                continue
            }
            if {![dict exists $start $name]} {
                dict set start $name [get_property [get_pins $name/CLK] arrival_max_rise]
                dict set chain $name {}
            }
            set so_far [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [dict get $start $name]}]
            set need [expr {-$at_inputs + $margin}]
            set room [expr {min($after - $keep, $most - $so_far)}]
            if {$skip eq "" && $room < 0.05} { set skip "no room after its registers ([format %.3f $after] ns)" }
            if {$skip ne ""} {
                puts $out [format "# %s left in pass %d: %s" $name $pass $skip]
                continue
            }
            set target [expr {min($need, $room)}]
            set feed [[$inst findITerm CLK] getNet]
            set here [get_property [get_pins $name/CLK] arrival_max_rise]
            set used {}
            set made {}
            while {[llength $used] < 4} {
                set now [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $here}]
                set left [expr {$target - $now}]
                if {$left < 0.03} break
                set pick ""
                foreach {m d} $cells {
                    if {$d <= $left + 0.02} { set pick $m; break }
                }
                # The smallest cell closes a short remainder when the room allows it
                if {$pick eq "" && $now + 0.10 <= $room} { set pick sg13g2_buf_2 }
                if {$pick eq ""} break
                lappend made [co_insert_ahead $inst $pick [llength [dict get $chain $name]]]
                dict lappend chain $name $pick
                lappend used $pick
            }
            set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - [dict get $start $name]}]
            lassign [co_slacks $inst] at_after after_after
            # An offset that leaves a path from the gate's registers failing is taken back
            if {[llength $made] > 0 && $after_after < 0} {
                co_take_back $inst $feed $made
                dict set chain $name [lrange [dict get $chain $name] 0 end-[llength $made]]
                puts $out [format "# %s left in pass %d: %.3f ns more left %.3f ns after its registers" $name $pass \
                               [expr {$offset - $so_far}] $after_after]
                continue
            }
            if {[llength $used] > 0} {
                puts $out [format "%d %s %.3f %.3f %.3f %.3f %s" $pass $name $offset $at_inputs $at_after $after [join $used ,]]
            }
        }
    }
    set moved 0
    dict for {name cells_used} $chain { if {[llength $cells_used] > 0} { incr moved } }
    close $out
    puts "Clock offsets: $moved of [llength $candidates] gates with a failing input took delay cells ($report)"
    return $moved
}

# Clock leaves whose driver is already the largest size and whose registers see too much slew get
# a buffer at their registers' centre (top-trial-24-eco3: a ring_clk buf_16 660 um from its seven
# ring node registers, 194.7 ps at the typical corner).
proc leaf_buffers {limit} {
    set block [ord::get_db_block]
    set done [dict create]
    set added 0
    foreach pin [get_pins [all_registers -clock_pins]] {
        if {[get_property $pin slew_max] <= $limit} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set net [sta::sta_to_db_net $sta_net]
        if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1
        set driver ""
        set sinks {}
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver $it } else { lappend sinks $it }
        }
        if {$driver eq "" || [llength $sinks] == 0} continue
        # SRAM and partition clock pins keep their scheduled branch
        set on_macro 0
        foreach it $sinks { if {[[[$it getInst] getMaster] isBlock]} { set on_macro 1 } }
        if {$on_macro} continue
        set slew [get_property $pin slew_max]
        set master [[[$driver getInst] getMaster] getName]
        if {$master ni {sg13g2_buf_16 sg13g2_inv_16}} continue
        set sx 0
        set sy 0
        foreach it $sinks {
            lassign [[$it getInst] getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $sinks]}]
        set cy [expr {$sy / [llength $sinks]}]
        set base "clock_leaf_[string map {/ _ \\ {} [ _ ] _} [$net getName]]"
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $base]
        set new [odb::dbNet_create $block ${base}_net]
        $new setSigType CLOCK
        foreach it $sinks { $it disconnect; $it connect $new }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $new
        $cell setLocation $cx $cy
        $cell setPlacementStatus PLACED
        incr added
        puts "Clock leaf [$net getName] ($master, [llength $sinks] loads, slew [format %.3f $slew] ns): buf_8 at [expr {$cx / 1000}] [expr {$cy / 1000}] um"
    }
    return $added
}

# Port registers near their clock's mean arrival
# Sign-off holds each clock's port registers within 0.5 ns of their mean at every corner (with
# macros). On top-trial-24-eco3 core_clk's missed by 0.848 ns: the scan chain's last register
# (u_addr_gen/l_step[555], scan_out[18]) sits below two gates, 0.85 ns after the mean, and the
# registers beside the clock port (out_merge's valid, in_port's ready) 0.6 to 0.8 ns before it.
# An early register takes delay cells ahead of its own clock pin, as far as the paths from it
# allow; a late one below a gate gets a copy of that gate of its own, fed from the net before the
# repeaters above the gate, so that its branch skips them. Arrivals are read with the SDC's
# derates and the bar is PORT_ALIGN_WINDOW (ns, 0.35 by default) on that reading.
# Registers on port paths, traced through the netlist: D pins reached from an input port through
# logic, and registers whose output reaches an output port through logic (the timer's path
# queries stopped with signal 11 in a session with two corners loaded). Clock ports are left out.
proc pa_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach name {CLK GATE_N GATE} { if {[$master findMTerm $name] ne "NULL"} { return 1 } }
    return 0
}

proc pa_port_registers {clock} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach c [all_clocks] { foreach src [get_property $c sources] { lappend clock_ports [get_full_name $src] } }
    set regs [dict create]
    # Forward from the inputs
    set seen [dict create]
    set todo {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend todo $net }
    }
    while {[llength $todo] > 0} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set seen [$net getName] 1
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            set inst [$it getInst]
            if {[pa_sequential $inst]} {
                # D pins, and SCD pins: the scan chains' first registers are port registers of
                # the shift mode (top trial 28: l_step[554], 1.39 ns after the mean)
                set pin_name [[$it getMTerm] getName]
                if {$pin_name eq "D"} { dict set regs [$inst getName] data }
                if {$pin_name eq "SCD" && ![dict exists $regs [$inst getName]]} { dict set regs [$inst getName] scan }
                continue
            }
            foreach o [$inst getITerms] {
                if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] }
            }
        }
    }
    # Backward from the outputs
    set seen [dict create]
    set todo {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend todo $net }
    }
    while {[llength $todo] > 0} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[dict exists $seen [$net getName]] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        dict set seen [$net getName] 1
        foreach it [$net getITerms] {
            if {![$it isOutputSignal]} continue
            set inst [$it getInst]
            if {[pa_sequential $inst]} {
                if {![[$inst getMaster] isBlock]} { dict set regs [$inst getName] data }
                continue
            }
            foreach i [$inst getITerms] {
                if {[$i isInputSignal] && [$i getNet] ne "NULL"} { lappend todo [$i getNet] }
            }
        }
    }
    # Registers of this clock, with their kind: data (a functional port path) or scan (a chain's
    # first register only)
    set mine {}
    dict for {name kind} $regs {
        set ck [get_pins -quiet $name/CLK]
        if {$ck eq ""} continue
        if {[lsearch -exact [lmap c [get_property $ck clocks] {get_full_name $c}] $clock] < 0} continue
        lappend mine $name $kind
    }
    return $mine
}

# The enable net for a gate copy: the gate's own, or the net ahead of its buffer when the gate's is
# at the fanout limit (top trial 29: nine gates on one buf_8 against 8)
proc pa_enable_net {net} {
    set limit [co_setting PORT_ALIGN_FANOUT 8]
    set loads [llength [$net getBTerms]]
    foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads } }
    if {$loads < $limit} { return $net }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} { return $net }
    set up [[$inst findITerm A] getNet]
    if {$up eq "NULL"} { return $net }
    return [pa_enable_net $up]
}

# Gate copies of earlier rounds on an enable net over the limit move ahead of its buffer
proc pa_enable_fanout {} {
    set block [ord::get_db_block]
    set limit [co_setting PORT_ALIGN_FANOUT 8]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match port_gate_* [$inst getName]]} continue
        set it [$inst findITerm GATE]
        set net [$it getNet]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
        if {$loads <= $limit} continue
        $it disconnect
        set up [pa_enable_net $net]
        $it connect $up
        if {$up ne $net} { incr moved; puts "Gate copy [$inst getName] enable from [$net getName] to [$up getName]" }
    }
    return $moved
}

proc pa_arrival {reg} { return [get_property [get_pins $reg/CLK] arrival_max_rise] }

proc port_align {report} {
    set block [ord::get_db_block]
    set window [co_setting PORT_ALIGN_WINDOW 0.35]
    set keep [co_setting CLOCK_OFFSET_KEEP 0.20]
    set cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.40 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_2 0.10}
    set out [open $report a]
    puts $out "# Port registers (flow/clock_offsets.tcl port_align): clock, register, arrival before and after"
    puts $out "# against the mean, change"
    set changed [pa_enable_fanout]
    foreach clock [lmap c [all_clocks] {get_full_name $c}] {
        set kinds [pa_port_registers $clock]
        set regs [dict keys $kinds]
        if {[llength $regs] == 0} continue
        # The mean of the functional port registers; a chain's first register is held to the shift
        # mode's wider bar (1.2 ns at sign-off) by PORT_ALIGN_SHIFT_WINDOW (0.9 ns)
        set sum 0.0
        set n 0
        foreach r $regs {
            if {[dict get $kinds $r] ne "data"} continue
            set sum [expr {$sum + [pa_arrival $r]}]
            incr n
        }
        if {$n == 0} continue
        set mean [expr {$sum / $n}]
        puts $out [format "# %s: %d port registers (%d functional), mean %.3f ns" $clock [llength $regs] $n $mean]
        foreach r $regs {
            set window [expr {[dict get $kinds $r] eq "data" ? [co_setting PORT_ALIGN_WINDOW 0.35] : [co_setting PORT_ALIGN_SHIFT_WINDOW 0.9]}]
            set a [pa_arrival $r]
            set inst [$block findInst $r]
            if {$inst eq "NULL"} continue
            if {$a < $mean - $window} {
                # Early: delay cells ahead of the register's clock pin, within the room after it
                set room [expr {[co_slack $r/Q slack_max] - $keep}]
                set target [expr {min($mean - $a, $room)}]
                set used {}
                while {[llength $used] < 4} {
                    set left [expr {$target - ([pa_arrival $r] - $a)}]
                    if {$left < 0.03} break
                    set pick ""
                    foreach {m d} $cells { if {$d <= $left + 0.02} { set pick $m; break } }
                    if {$pick eq ""} break
                    co_insert_ahead $inst $pick [llength $used]
                    lappend used $pick
                }
                puts $out [format "%s %s %.3f %.3f %s" $clock $r [expr {$a - $mean}] [expr {[pa_arrival $r] - $mean}] \
                               [expr {[llength $used] ? [join $used ,] : "left: no room after it"}]]
                if {[llength $used]} { incr changed }
            } elseif {$a > $mean + $window} {
                # Late: a gate copy of its own, fed from before the repeaters above its gate
                set clk [$inst findITerm CLK]
                set net [$clk getNet]
                set net_at_pin $net
                set gate ""
                for {set i 0} {$i < 8} {incr i} {
                    set drv ""
                    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
                    if {$drv eq ""} break
                    set di [$drv getInst]
                    set m [[$di getMaster] getName]
                    if {[co_is_gate $m]} { set gate $di; break }
                    if {![co_is_repeater $m]} break
                    set net [[$di findITerm A] getNet]
                }
                if {$gate eq ""} {
                    puts $out [format "%s %s %.3f left: no gate above it" $clock $r [expr {$a - $mean}]]
                    continue
                }
                if {[string match port_gate_* [$gate getName]]} {
                    puts $out [format "%s %s %.3f left: on a gate copy of its own already" $clock $r [expr {$a - $mean}]]
                    continue
                }
                # The net above the gate's repeaters
                set feed [[$gate findITerm CLK] getNet]
                for {set i 0} {$i < 8} {incr i} {
                    set drv ""
                    foreach it [$feed getITerms] { if {[$it isOutputSignal]} { set drv $it } }
                    if {$drv eq ""} break
                    set di [$drv getInst]
                    if {![co_is_repeater [[$di getMaster] getName]]} break
                    set feed [[$di findITerm A] getNet]
                }
                set base "port_gate_[string map {/ _ \\ {} [ _ ] _ $ _} $r]"
                set suffix 1
                while {[$block findInst $base] ne "NULL" || [$block findNet ${base}_net] ne "NULL"} {
                    set base "port_gate_[string map {/ _ \\ {} [ _ ] _ $ _} $r]_$suffix"
                    incr suffix
                }
                set copy [odb::dbInst_create $block [$gate getMaster] $base]
                set gclk [odb::dbNet_create $block ${base}_net]
                $gclk setSigType CLOCK
                [$copy findITerm CLK] connect $feed
                [$copy findITerm GATE] connect [pa_enable_net [[$gate findITerm GATE] getNet]]
                foreach pin {SCE} {
                    set it [$gate findITerm $pin]
                    if {$it ne "NULL" && [$it getNet] ne "NULL"} { [$copy findITerm $pin] connect [$it getNet] }
                }
                $clk disconnect
                $clk connect $gclk
                [$copy findITerm GCLK] connect $gclk
                lassign [$inst getLocation] x y
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
                set now [pa_arrival $r]
                # A copy that lands too early is taken back
                if {$now < $mean - $window} {
                    $clk disconnect
                    $clk connect $net_at_pin
                    odb::dbInst_destroy $copy
                    odb::dbNet_destroy $gclk
                    puts $out [format "%s %s %.3f left: a gate copy fed from %s lands at %.3f" $clock $r [expr {$a - $mean}] \
                                   [$feed getName] [expr {$now - $mean}]]
                    continue
                }
                puts $out [format "%s %s %.3f %.3f gate copy of %s fed from %s" $clock $r [expr {$a - $mean}] [expr {$now - $mean}] \
                               [$gate getName] [$feed getName]]
                incr changed
            }
        }
    }
    close $out
    puts "Port registers: $changed moved toward their clock's mean ($report)"
    return $changed
}
