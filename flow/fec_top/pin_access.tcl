# Copy of the top's database with partition obstructions that leave the pins reachable

# The partition abstract blocks every layer over the whole outline and 1 um beyond its south
# edge, over its own pins as well, so the detailed router found no access point on any partition
# pin (DRT-0073). The pin layers' obstructions are pulled inside the outline by
# TOP_ACCESS_INSET, and the database is rebuilt from DEF, because a master in the database
# cannot be changed once it is read.
set out_dir $::env(FLOW_OUT)
set inset $::env(TOP_ACCESS_INSET)
# The stream-out reads every LEF in the level's folder, and a second fec_part stops it, so this
# copy is kept in a folder of its own.
file mkdir $out_dir/access
set access_lef $out_dir/access/fec_part_access.lef

if {$::env(FLOW_STEP) eq "def"} {
    source $::env(FEC_ROOT)/flow/load.tcl
    set block [ord::get_db_block]
    puts "Database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
    write_def $out_dir/4_2_access.def

    # Obstructions on the pin layers
    set stream [open [lindex $::env(FLOW_BLOCK_LEFS) 0]]
    set lines [split [read $stream] "\n"]
    close $stream
    regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [join $lines "\n"] _ width height
    set in_obs 0
    set layer ""
    set result {}
    foreach line $lines {
        if {[regexp {^\s*OBS\y} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line _ layer]} {}
        if {$in_obs && [regexp {^\s*END\y} $line]} { set in_obs 0 }
        if {$in_obs && $layer in $::env(TOP_ACCESS_LAYERS) && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line _ indent]} {
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $inset $inset \
                [expr {$width - $inset}] [expr {$height - $inset}]]
        }
        lappend result $line
    }
    set stream [open $access_lef w]
    puts -nonewline $stream [join $result "\n"]
    close $stream
    exit
}

# Rebuilt database
source $::env(FEC_ROOT)/flow/load.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(FLOW_SRAMS) {
    read_lef $sram_dir/lef/$macro.lef
}
read_lef $access_lef
read_def $out_dir/4_2_access.def
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Unchanged design
# The rebuilt database must hold the same instances and nets as the one it copies.
set block [ord::get_db_block]
puts "Rebuilt database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
    foreach box [$master getObstructions] {
        puts "[$master getName] obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
write_db $out_dir/4_2_access.odb
