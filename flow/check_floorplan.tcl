# Floorplan, scan and constraint checks on a placed database

source $::env(FEC_ROOT)/flow/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Constraints as read
# The stage's own read already happened, so the file is read once more to catch names that match nothing.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {not found} $sdc_log]
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched names in [file tail $::env(FLOW_SDC)] match nothing"
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
set constrained [check_setup -unconstrained_endpoints -verbose]
set setup_log [sta::redirect_string_end]
verdict constrained $constrained [expr {$constrained ? "no unconstrained endpoint" : [string range [string map {"\n" " "} $setup_log] 0 300]}]

# Supplies
# Cells are checked against the rails only once they are legal, so global placement checks the grid alone.
set legal 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || ![[$inst getMaster] isCore]} continue
    if {([lindex [$inst getLocation] 1] - [$core yMin]) % 3780 != 0} { set legal 0; break }
}
set supply_ok 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]} { set supply_ok 0 }
}
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
verdict supplies [expr {$supply_ok && $floating == 0}] "$floating supply pins on no net"

# Utilization
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
set die [$block getDieArea]
verdict utilization [expr {$utilization >= $::env(CHECK_UTIL_MIN) && $utilization <= $::env(CHECK_UTIL_MAX)}] \
    [format "%.1f%% of the core (%.0f x %.0f um die), allowed %s to %s" $utilization \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $::env(CHECK_UTIL_MIN) $::env(CHECK_UTIL_MAX)]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set on_grid [expr {$x % 5 == 0 && $y % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!($inside && $on_grid && $fixed)} { lappend illegal [$inst getName] }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal "[$inst getName]/[$other getName]"
        }
    }
}
verdict macro_legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, illegal: [lrange $illegal 0 5]"

set wrong {}
foreach inst $macros {
    foreach {pattern orients} $::env(CHECK_MACRO_ORIENT) {
        # Flat netlists keep the hierarchy in escaped names (u_bank1\/u_sram), and patterns use plain slashes.
        set plain [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $plain] || [string match $pattern [[$inst getMaster] getName]]} {
            if {[$inst getOrient] ni [split $orients /]} { lappend wrong "[$inst getName]:[$inst getOrient]" }
            break
        }
    }
}
verdict macro_orient [expr {[llength $wrong] == 0}] "wrong: [lrange $wrong 0 5]"

# Keep-outs
# No row may run into a macro's halo. Cells are held to it too once they are legal, since global
# placement spreads them over the halo and legalization then moves them onto rows.
set halo [expr {int($::env(CHECK_HALO) * $dbu)}]
proc near {box macros halo} {
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set bad_rows 0
foreach row [$block getRows] {
    if {[near [$row getBBox] $macros $halo]} { incr bad_rows }
}
set intruders 0
if {$legal} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [near [$inst getBBox] $macros $halo]} { incr intruders }
    }
}
verdict keepouts [expr {$bad_rows == 0 && $intruders == 0}] \
    "$bad_rows rows and $intruders cells within $::env(CHECK_HALO) um of a macro[expr {$legal ? "" : " (cells not yet legal)"}]"

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        S [expr {$cy - [$die yMin]}] N [expr {[$die yMax] - $cy}] \
        W [expr {$cx - [$die xMin]}] E [expr {[$die xMax] - $cx}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set position [expr {($side in {S N} ? $cx - [$die xMin] : $cy - [$die yMin]) / double($dbu)}]
    set placed 0
    foreach {pattern rule} $::env(CHECK_PIN_SIDES) {
        if {![string match $pattern $name]} continue
        lassign [split $rule :] want low high
        set placed [expr {$side eq $want && ($low eq "" || ($position >= $low && $position <= $high))}]
        break
    }
    if {!$placed} { lappend misplaced "$name:$side" }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] pins, misplaced: [lrange $misplaced 0 5]"

# Routing layers
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high_pins [$bterm getName] }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set limits [read [open $::env(FEC_ROOT)/signoff/$::env(FLOW_LEVEL).limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> locked_signal
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> locked_supply
set top_supply [lindex [lsort -command {apply {{a b} {
    expr {[[[[ord::get_db] getTech] findLayer $a] getRoutingLevel] - [[[[ord::get_db] getTech] findLayer $b] getRoutingLevel]}
}}} $supply_layers] end]
verdict routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $locked_signal && [llength $high_pins] == 0 && $top_supply eq $locked_supply}] \
    "signal to $::env(MAX_ROUTING_LAYER) (limit $locked_signal), pins above it: [llength $high_pins], grid on $supply_layers (limit $locked_supply)"

# Scan chains
# Repair may have put buffers anywhere on a chain, so each hop is followed through them.
proc buffered_nets {net} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        foreach iterm [[lindex $reached $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend reached [[$inst findITerm X] getNet]
            }
        }
    }
    return $reached
}

proc hop {net} {
    set found {}
    set ports {}
    foreach reached [buffered_nets $net] {
        foreach bterm [$reached getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$reached getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdf* $cell]) || ($pin eq "D" && [string match sg13g2_dllrq* $cell])} {
                lappend found [$iterm getInst]
            }
        }
    }
    return [list $found $ports]
}

set chained {}
set chain_lengths {}
set chain_faults {}
foreach chain $::env(SCAN_CHAINS) {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while {1} {
        lassign [hop $net] next ports
        if {[llength $next] != 1} break
        if {[dict exists $chained [$next getName]]} { lappend chain_faults "loop at [$next getName]"; break }
        dict set chained [$next getName] $chain
        if {[string match sg13g2_sdf* [[$next getMaster] getName]]} { incr length }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {[llength $next] > 1} { lappend chain_faults "chain $chain forks" }
    if {"scan_out\[$chain\]" ni $ports} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend chain_faults "chain $chain ends on [$last getName]" }
    lappend chain_lengths $length
}
set enable_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set unchained 0
set unenabled 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} { incr unchained }
    if {[[$inst findITerm SCE] getNet] ni $enable_nets} { incr unenabled }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain }
}
set spread [expr {[llength $chain_lengths] ? [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] : 0}]
verdict scan_chains [expr {[llength $chain_lengths] > 0 && $unchained == 0 && $unenabled == 0 && $plain == 0 && $spread <= 2 && [llength $chain_faults] == 0}] \
    "lengths $chain_lengths, outside chains $unchained scan and $plain plain flops, $unenabled off scan_en [lrange $chain_faults 0 3]"

# Clock gates
# Each gate's test enable must be live, or shift stops the clock of the flops behind it.
set gates 0
set dead_gates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    incr gates
    set enable [[$inst findITerm SCE] getNet]
    set tied [expr {$enable eq "NULL"}]
    if {!$tied} {
        foreach iterm [$enable getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$tied} { lappend dead_gates [$inst getName] }
}
verdict clock_gates [expr {[llength $dead_gates] == 0}] "$gates gates, test enable tied or open: [lrange $dead_gates 0 3]"

if {$failures} {
    puts "CHECK FAIL: $failures checks failed"
    exit 1
}
puts "CHECK PASS"
