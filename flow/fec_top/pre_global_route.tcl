# Diodes at the partition edges, before global routing of the top

# The partition abstract carries no antenna areas, so check_antennas cannot see a long top wire
# that ends on a partition input or starts at a partition output. A diode goes beside every
# partition input and beside every gate that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {int(($::env(TOP_HALO) + 2) * $dbu)}]

proc place_diode {block master name net x y} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Partition inputs
# The diode starts just outside the keep-out on the pin's own side and is legalized below.
set inputs 0
set loads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_part"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set io [[$iterm getMTerm] getIoType]

        if {$io eq "INPUT"} {
            lassign [$iterm getAvgXY] ok x y
            if {$y <= [$box yMin] + 1000} {
                set y [expr {[$box yMin] - $clearance}]
            } elseif {$x <= [$box xMin] + 1000} {
                set x [expr {[$box xMin] - $clearance}]
            } elseif {$x >= [$box xMax] - 1000} {
                set x [expr {[$box xMax] + $clearance}]
            } else {
                set y [expr {[$box yMax] + $clearance}]
            }
            place_diode $block $diode_master partition_diode_$inputs $net $x $y
            incr inputs
        }

        # Gates driven by a partition output
        if {$io eq "OUTPUT"} {
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] isBlock] || ![$load isInputSignal]} continue
                lassign [$load_inst getLocation] x y
                place_diode $block $diode_master partition_load_diode_$loads $net $x $y
                incr loads
            }
        }
    }
}
puts "Partition diodes: $inputs at inputs, $loads at driven gates"

source $::env(FEC_ROOT)/flow/supply_connect.tcl
detailed_placement
check_placement -verbose
