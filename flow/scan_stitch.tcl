# Scan chains, stitched by location after global placement
#
# Flops are ordered per clock tree in a serpentine over horizontal strips, the trees are put one
# after the other, and the sequence is cut into equal chains on the level's own scan_in bits.
# The largest tree comes last, so that every chain ends on a core_clk flop, the clock that times
# the scan outputs.
# A lockup latch on the earlier tree's clock sits wherever a chain passes from one tree to the next.

set block [ord::get_db_block]
set strip_height $::env(SCAN_STRIP_HEIGHT)

# The clock port behind a clock pin, through buffers, gates and the functional leg of a mux
proc clock_root {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A A0} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan outputs low, and the tie goes once the port takes the chain's last flop.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set iterms [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $iterms] == 1} {
            set tie [[lindex $iterms 0] getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

# Flops by clock tree
set trees {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend trees $root $inst
}

# Synchronizer pairs
# A first stage is always followed by the flop that its output feeds, so no chain ends on one.
set follower {}
foreach inst [dict values $trees] {
    foreach flop $inst {
        if {![string match *stage1_q* [$flop getName]]} continue
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]]} {
                dict set follower [$flop getName] [$iterm getInst]
            }
        }
    }
}
set followers [lmap flop [dict values $follower] { $flop getName }]

# Serpentine order
set sequence {}
set order [lsort -integer -index 1 [lmap root [dict keys $trees] {list $root [llength [dict get $trees $root]]}]]
foreach root [lmap entry $order {lindex $entry 0}] {
    set keyed {}
    foreach flop [dict get $trees $root] {
        if {[$flop getName] in $followers} continue
        lassign [$flop getLocation] x y
        set strip [expr {int($y / ($strip_height * 1000.0))}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $key $flop]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        set flop [lindex $entry 2]
        lappend sequence [list $root $flop]
        if {[dict exists $follower [$flop getName]]} {
            lappend sequence [list $root [dict get $follower [$flop getName]]]
        }
    }
}
puts "SCAN [llength $sequence] flops on [dict size $trees] trees: [dict keys $trees]"

# Chains
set chains [llength $::env(SCAN_CHAINS)]
set total [llength $sequence]
set chain_index 0
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set lockups 0
foreach chain $::env(SCAN_CHAINS) {
    # Lengths differ by one at most; a chain that would end on a synchronizer's first stage takes its follower too.
    set length [expr {$total / $chains + ($chain_index < $total % $chains ? 1 : 0)}]
    if {$chain_index == $chains - 1 || $length >= [llength $sequence]} {
        set length [llength $sequence]
    } elseif {[string match *stage1_q* [[lindex $sequence [expr {$length - 1}] 1] getName]]} {
        incr length
    }
    set members [lrange $sequence 0 [expr {$length - 1}]]
    set sequence [lrange $sequence $length end]
    incr chain_index
    set previous [port_net scan_in\[$chain\]]
    set previous_root ""
    set previous_clock ""
    foreach member $members {
        lassign $member root flop
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
            set high [odb::dbNet_create $block scan_lockup_high_$lockups]
            set out [odb::dbNet_create $block scan_lockup_q_$lockups]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock
            [$latch findITerm Q] connect $out
            lassign [$flop getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $out
            incr lockups
        }
        [$flop findITerm SCD] connect $previous
        set previous [net_of [$flop findITerm Q] [$flop getName]_scan_q]
        set previous_root $root
        set previous_clock [[$flop findITerm CLK] getNet]
    }
    drive_port scan_out\[$chain\] $previous
    puts "SCAN chain $chain: [llength $members] flops"
}
puts "SCAN $lockups lockup latches"
