# Busselton-FEC decoder partition (fec_part), a hardened block placed four times.
# Estimated at 16,000 standard cells; the ceiling is twice that.
# Port budgets follow the top's floorplan and are the implementation's.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5              # static drop on each supply net: the partition's share of 2.5%

[routing]
top_layer = "Metal5"           # signal and clock nets
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"              # 118 MHz, decoder datapath and codeword buffer
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"              # 25 MHz, register ring node
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"              # 25 MHz, scan shift
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sustained decode rate: one byte per cycle, from the workload run's
# line 'FIGURE bytes_per_kcycle N' (bytes accepted per 1,000 cycles).
[[goal]]
figure = "bench_bytes_per_kcycle"
min = 1000
