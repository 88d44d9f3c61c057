# DEF of a placed level for its picture
read_db $::env(FLOW_INPUT)
write_def $::env(FLOW_OUT)/$::env(FLOW_LEVEL)_place.def
