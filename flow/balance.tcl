# Delay at the root of a small clock tree, so that its registers meet the core tree's
# A net never takes its cell's name: the netlist then holds a cell and a wire of one name, which
# the sign-off netlist reader refuses.
# In scan shift and capture one scan_clk drives every tree. The ring tree alone reaches its
# registers about 1.9 ns before the core tree, which broke hold from ring to core registers and
# the port skew of the shift mode, so a chain of buffers at its root brings it level.

proc clock_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[[[ord::get_db] findMaster [[[$pin instance] cell] name]] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "clock $clock reaches no register" }
    return [expr {$sum / $count}]
}

proc balance_root {port clock reference {max_stages 40}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set root_net [[$block findBTerm $port] getNet]
    set loads [$root_net getITerms]
    lassign [[$block findBTerm $port] getFirstPinLocation] ok start_x start_y
    set x_sum 0
    set y_sum 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        incr x_sum $x
        incr y_sum $y
    }
    set end_x [expr {$x_sum / [llength $loads]}]
    set end_y [expr {$y_sum / [llength $loads]}]
    foreach iterm $loads { $iterm disconnect }

    # Grow the chain one stage at a time until the clock reaches the reference
    set driven $root_net
    set target [clock_mean_arrival $reference]
    for {set stage 1} {$stage <= $max_stages} {incr stage} {
        set inst [odb::dbInst_create $block $master ${port}_balance_$stage]
        set net [odb::dbNet_create $block ${port}_balance_net_$stage]
        $net setSigType CLOCK
        [$inst findITerm A] connect $driven
        [$inst findITerm X] connect $net
        $inst setLocation [expr {round($start_x + ($end_x - $start_x) * $stage / double($max_stages))}] \
            [expr {round($start_y + ($end_y - $start_y) * $stage / double($max_stages))}]
        $inst setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        set driven $net
        estimate_parasitics -placement
        set arrival [clock_mean_arrival $clock]
        puts [format "Balance %s with %d stages: %.3f ns against %s at %.3f ns" $clock $stage $arrival $reference $target]
        if {$arrival >= $target - 0.05} break
    }
}
