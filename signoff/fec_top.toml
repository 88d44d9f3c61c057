# Busselton-FEC top level as implemented
include = "signoff/fec_top.limits.toml"
design = "design.json"
# Four partitions, twelve banks and a 17.5 mm2 die: each tool gets four times its usual time.
patience = 4

# Build folder of the flow, which CI replaces with its own by -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/fec_top/fec_top_synth.v"
odb = "$flow/fec_top/6_final.odb"
gds = "$flow/fec_top/6_final.gds"

# The kit's extra rules are left out at the top, as a release run of over 10,000 cells leaves them
# out. In top route 3's full run they ran as several decks side by side, and the kernel ended one
# of them at 22 GB for want of memory; the partition's runs keep them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/fec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fec_part"
lef = "$flow/fec_part/fec_part.lef"
gds = "$flow/fec_part/6_final.gds"
lib = { slow = "$flow/fec_part/fec_part_slow.lib", typical = "$flow/fec_part/fec_part_typ.lib", fast = "$flow/fec_part/fec_part_fast.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_part*.core_rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "the partitions take the raw resets and release them through their own two-flop synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the partitions' chains move only in shift, when every tree runs on scan_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dmt_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, released by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle_q", "u_ring_node.ack_toggle_q"]
reason = "request and acknowledge toggles of the top node's ring to core handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.u_core_rst_sync.stage2_q", "u_clk_rst.u_ring_rst_sync.stage2_q"]
reason = "each domain's synchronized reset seen from the other end of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_addr", "u_ring_node.reg_wdata", "u_ring_node.core_rdata_q"]
reason = "mailbox and read data are held until the toggle that follows them has been synchronized"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is set before a test and never changes in functional operation"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"
