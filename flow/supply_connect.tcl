# Supply connections of every cell
# A database read in a later session can come without the grid step's connection rules
# (ODB-0378), and global_connect then leaves each cell added since on no supply net, so the
# rules are set again before it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
