# ORFS synthesis with clock gating ahead of flop mapping

# The kit has no enable flop, so every holding register would cost a mux in front of each bit.
# Flops that share a clock and an enable of at least four bits get one test-enable gate instead.
# Its SCE is tied low here and joined to scan_en in the scan stage, and yosys -import keeps this
# procedure because a command of that name already exists when ORFS imports the rest.
proc dfflibmap {args} {
    yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
