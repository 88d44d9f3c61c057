# Hold-repair buffer area as a share of standard-cell area, for one level
#
# Run from the project root: CHECK_ODB=build/flow/fec_part/6_final.odb \
#   openroad -no_splash -exit checks/hold_buffer_area.tcl
# CHECK_HOLD_PATTERN (default "hold*") is a glob on instance names. The resizer names the
# buffers that repair_timing -hold inserts hold1, hold2 and so on, and the full hierarchical
# name is matched, so "*hold*" also takes buffers inside a hierarchy.

set limit_pct 10.0

proc fail_run {message} {
    puts "CHECK hold_buffer_area FAIL $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} { fail_run "CHECK_ODB is not set" }
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} { fail_run "missing $odb_file" }
set pattern hold*
if {[info exists ::env(CHECK_HOLD_PATTERN)] && $::env(CHECK_HOLD_PATTERN) ne ""} {
    set pattern $::env(CHECK_HOLD_PATTERN)
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} { fail_run "no block in $odb_file" }
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cell area
# Macros, fill, decap and tap cells are left out, as in the placement figure of the sign-off.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters $name
    }
}
if {$cell_area == 0.0} { fail_run "$level has no standard cells" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d instances match '%s', %.1f of %.1f um2" $level $hold_count $pattern $hold_area $cell_area]
dict for {name count} $hold_masters {
    puts "  $name $count"
}
if {$hold_count > 0} {
    set others [dict filter $hold_masters script {name count} {
        expr {![string match sg13g2_buf* $name] && ![string match sg13g2_dly* $name]}
    }]
    if {[dict size $others] > 0} {
        fail_run "$level: '$pattern' matches cells that are not buffers: [dict keys $others]"
    }
}

set figure [format "%s hold_buffer_pct=%.2f (%d cells)" $level $share $hold_count]
if {$share > $limit_pct} {
    puts "CHECK hold_buffer_area FAIL $figure"
    exit 1
}
puts "CHECK hold_buffer_area PASS $figure"
