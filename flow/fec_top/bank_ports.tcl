# Bank port cells beside their pins, after global placement

# Each bank's pins lie along one edge, and in top trial 19 bank 6's lane registers and tie cells
# were placed on the far side of the bank, so their nets went round it (0.3 pF and 4.8 ns of slew
# at its inputs at global route). A placement region for them, a strip 40 um deep along each
# bank's pin edge, made the global placer diverge (GPL-0305, top trial 20). So once global
# placement is done, each register or tie cell on a bank's pins goes beside the middle of the pins
# it connects to, just outside the bank's halo, and the detailed placer spreads them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int($::env(TOP_HALO) * $dbu)}]
set gap [expr {int(2 * $dbu)}]

# Repeaters of the timing-driven global placer
# The global placer keeps the buffers of its own design repair, so by now some bank pins reach
# their register through a chain of them, and such a register was not seen as the pin's: in top
# trial 23, 27 of bank 8's 91 port registers (its row, read, write and data registers) stayed
# 1.2 to 1.6 mm away in the middle field, and the bank's own clock tap built leaves of six
# registers over 2 mm (up to 680 ps of clock slew at the typical corner). The buffers on a bank
# pin's net, and on the nets behind them, are taken out first, so that each register sits on the
# pin's net again; the placement repair buffers the moved nets anew.
set repeaters {}
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $::env(FLOW_SRAMS)} continue
    set queue {}
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend queue $net }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        # A wide net (a test or reset tree) is no bank port's own.
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[lsearch -exact $repeaters $inst] >= 0} continue
            lappend repeaters $inst
            foreach pin [$inst getITerms] {
                if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
                set next [$pin getNet]
                if {$next ne "NULL" && $next ne $net} { lappend queue $next }
            }
        }
    }
}
puts "Bank ports: [llength $repeaters] repeaters of the global placer taken off the banks' nets"
if {[llength $repeaters] > 0} {
    remove_buffers {*}[lmap inst $repeaters { $inst getName }]
}
set moved 0
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $::env(FLOW_SRAMS)} continue
    set box [$bank getBBox]
    set pins [dict create]
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$bank getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] ok x y
        incr x_sum $x
        incr y_sum $y
        incr count
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $bank || [[$inst getMaster] isBlock]} continue
            if {[$inst findITerm CLK] eq "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
            dict lappend pins [$inst getName] [list $x $y]
        }
    }
    if {$count == 0} continue
    set pin_x [expr {$x_sum / $count}]
    set pin_y [expr {$y_sum / $count}]
    set side [lindex [lsort -integer -stride 2 -index 1 [list west [expr {$pin_x - [$box xMin]}] \
        east [expr {[$box xMax] - $pin_x}] south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]] 0]
    dict for {name points} $pins {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        switch $side {
            west  { set x [expr {[$box xMin] - $halo - $gap - $width}] }
            east  { set x [expr {[$box xMax] + $halo + $gap}] }
            south { set y [expr {[$box yMin] - $halo - $gap - $height}] }
            north { set y [expr {[$box yMax] + $halo + $gap}] }
        }
        $inst setLocation $x $y
        incr moved
    }
    puts "Bank ports [$bank getName]: [dict size $pins] cells beside its $side edge"
}
puts "Bank ports: $moved cells moved"
