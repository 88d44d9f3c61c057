# Scan links and hold delay
# A scan flop's SCD pin takes the Q of the flop before it in the chain, and that Q also feeds its
# own functional loads. In shift mode a link from a register on an early branch of the tree to one
# behind a clock gate misses hold, and hold repair puts its delay cell ahead of the first buffer
# on the way to the violating pin, which may feed functional loads as well. In top trial 24 the
# tree step's shift-mode hold repair put a 0.64 ns delay cell (hold82303, dlygate4sd3_1) ahead of a
# placement repeater that drove one SCD pin (u_addr_gen/rq_row[4]) and two gates of the bank
# scheduler's request decode; 404 of the 1,808 setup misses at sign-off ran through that one cell.
#
# scan_link_split gives each SCD pin that misses hold in the loaded (shift) view, and whose net
# has other loads, a buffer of its own beside it, fed from the net of its first driver that is not
# a repeater, so that the hold repair that follows delays the link alone. hold_off_functional
# takes off delay cells that sit ahead of both SCD pins and functional pins on a path that misses
# setup in the loaded (functional) view; the shift-mode hold repair after scan_link_split then
# puts the link's delay back on the link alone.

# Loads of a net followed through buffers and delay cells
proc scan_links_loads {net} {
    set loads {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master] && ![string match clkbuf* [$inst getName]]} {
                set out [$inst getFirstOutput]
                if {$out ne "NULL" && $out ne "" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                continue
            }
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_link_split {margin prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    set split 0
    set missing 0
    foreach pin [get_pins -quiet [all_registers -edge_triggered -data_pins]] {
        if {[get_property $pin lib_pin_name] ne "SCD"} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
        incr missing
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm SCD]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        # The link is taken from the net of the first driver that is not a repeater: the hold
        # repair puts its delay ahead of the first load on the violating path at the driver, so a
        # link split below a shared repeater had its delay put ahead of that repeater again (top
        # trial 24's third round: four delay cells, one ahead of 61 functional loads).
        set root $net
        for {set depth 0} {$depth < 20} {incr depth} {
            set driver [$root getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} break
            set driver_inst [$driver getInst]
            set driver_master [[$driver_inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate)} $driver_master] || [string match clkbuf* [$driver_inst getName]]} break
            set up [[$driver_inst findITerm A] getNet]
            if {$up eq "NULL"} break
            set root $up
        }
        # A link whose repeaters feed scan pins alone keeps them.
        set functional [llength [$root getBTerms]]
        foreach load [scan_links_loads $root] {
            if {[[$load getMTerm] getName] ne "SCD"} { incr functional }
        }
        if {$functional == 0} continue
        # A root at the fanout limit would take one more load; the link is then split on its own
        # net, whose load count stays (top trial 28: u_addr_gen/base[16] at 9 against 8).
        set fanout_limit [expr {[info exists ::env(SCAN_LINK_FANOUT)] ? $::env(SCAN_LINK_FANOUT) : 8}]
        set root_loads [llength [$root getBTerms]]
        foreach load [$root getITerms] { if {[$load isInputSignal]} { incr root_loads } }
        if {$root ne $net && $root_loads >= $fanout_limit} { set root $net }
        set old_net $net
        set net $root
        set buffer [odb::dbInst_create $block $master ${prefix}_$split]
        if {$buffer eq "NULL"} {
            puts "FLOW-ERROR scan link buffer ${prefix}_$split exists already"
            exit 1
        }
        set link [odb::dbNet_create $block [$buffer getName]_net]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $link
        $iterm connect $link
        # Repeaters left with no load go
        while {$old_net ne $net && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            foreach load [$old_net getITerms] { if {[$load isInputSignal]} { incr loads } }
            if {$loads > 0} break
            set driver_inst [[$old_net getFirstOutput] getInst]
            set up [[$driver_inst findITerm A] getNet]
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $old_net
            set old_net $up
        }
        lassign [$inst getLocation] x y
        # Beside the root's driver, so that the driver's net takes a stub and the buffer the wire
        set root_driver [$net getFirstOutput]
        if {$root_driver ne "NULL" && $root_driver ne "" && [info exists ::env(SCAN_LINK_AT_DRIVER)] && $::env(SCAN_LINK_AT_DRIVER) eq "1"} {
            lassign [[$root_driver getInst] getLocation] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "Scan links missing hold: $missing; given a buffer of their own: $split"
    return $split
}

proc hold_off_functional {margin} {
    set block [ord::get_db_block]
    set removed 0
    set looked 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        if {![string match hold* [$inst getName]]} continue
        incr looked
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL"} continue
        if {[llength [$output getBTerms]] > 0} continue
        set scan 0
        set functional 0
        foreach load [scan_links_loads $output] {
            if {[[$load getMTerm] getName] eq "SCD"} { incr scan } else { incr functional }
        }
        if {$scan == 0 || $functional == 0} continue
        set pin [get_pins -quiet [$inst getName]/X]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads { $iterm disconnect }
        [$inst findITerm A] disconnect
        [$inst findITerm X] disconnect
        foreach iterm $loads { $iterm connect $input }
        puts [format "Delay cell %s off the functional path (setup slack %.3f ns, %d scan and %d functional loads)" \
            [$inst getName] $slack $scan $functional]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "Delay cells ahead of scan and functional loads on setup misses: $removed taken off ($looked delay cells)"
    return $removed
}

# Scan-link buffers of earlier rounds
# scan_link_fanout moves a link buffer off a net over the fanout limit onto the output of a repeater
# of that net with room; scan_link_pull puts a link buffer whose driver is a delay cell beside that
# cell, so that the buffer, which the size repair can resize, drives the wire to the SCD pin (top
# trial 28: hold84360, a dlygate4sd3_1, drove 395 fF of wire to scan_link_5_7_eco_90, 2.618 ns of
# slew at its input).
proc scan_link_net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    return $loads
}

proc scan_link_fanout {limit} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match scan_link_* [$inst getName]]} continue
        set a [$inst findITerm A]
        set net [$a getNet]
        if {$net eq "NULL" || [scan_link_net_loads $net] <= $limit} continue
        set target ""
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {$other eq $inst || [string match scan_link_* [$other getName]]} continue
            if {![regexp {^sg13g2_buf} [[$other getMaster] getName]]} continue
            set out [$other getFirstOutput]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            if {[scan_link_net_loads [$out getNet]] < $limit} { set target [$out getNet]; break }
        }
        if {$target eq ""} {
            puts "Scan link [$inst getName] left on [$net getName] ([scan_link_net_loads $net] loads): no repeater with room"
            continue
        }
        $a disconnect
        $a connect $target
        puts "Scan link [$inst getName] from [$net getName] to [$target getName]"
        incr moved
    }
    return $moved
}

proc scan_link_pull {distance_um} {
    set block [ord::get_db_block]
    set pulled 0
    foreach inst [$block getInsts] {
        if {![string match scan_link_* [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        set from [$driver getInst]
        set from_master [[$from getMaster] getName]
        # Beside a delay cell that feeds it alone, or beside the register or gate that drives the
        # link's net: a buffer at the SCD pin hangs its wire on that driver's net (top trial 29:
        # two bank scheduler registers at 610 fF against 600 with a link buffer far off).
        if {[string match sg13g2_dlygate* $from_master]} {
            if {[scan_link_net_loads $net] != 1} continue
        } elseif {[regexp {^sg13g2_(buf|inv)} $from_master]} {
            continue
        }
        lassign [$from getLocation] fx fy
        lassign [$inst getLocation] x y
        set d [expr {(abs($fx - $x) + abs($fy - $y)) / 1000.0}]
        if {$d < $distance_um} continue
        $inst setLocation $fx $fy
        $inst setPlacementStatus PLACED
        # The buffer now drives the wire that the delay cell drove, and the round's sizing still
        # reads that wire's old extraction, so it takes a buf_4 here (drive for about 0.6 pF).
        set strong [[ord::get_db] findMaster sg13g2_buf_4]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} { $inst swapMaster $strong }
        puts [format "Scan link %s beside its driver %s (%.0f um away)" [$inst getName] [$from getName] $d]
        incr pulled
    }
    return $pulled
}
