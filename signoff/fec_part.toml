# Busselton-FEC decoder partition as implemented
include = "signoff/fec_part.limits.toml"
design = "designs/fec_part.json"

# Build folder of the flow, which CI replaces with its own by -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/fec_part/results/ihp-sg13g2/fec_part/base/1_2_yosys.v"
odb = "$flow/fec_part/6_final.odb"
gds = "$flow/fec_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_part_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets. The top's crossbar and output merge registers sit in the middle band right
# under the partitions, so each side of a stream port gets about half the core period.
[[timing.port]]
name = ["dl_*"]                # deinterleaved beats from the crossbar register, credit back
modes = ["func"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["cw_ready"]            # the output merge's select, late because it follows out_ready
modes = ["func"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = ["cw_*"]                # corrected beats, straight from the output registers
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_*"]              # ring packet stages of the neighbouring nodes
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]              # scan ports seen from core_clk
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]                   # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]                   # the top's buffers drive every port and load every output
driver = "sg13g2_buf_2"
load_ff = 10.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets from the top, released by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle_q", "u_ring_node.ack_toggle_q"]
reason = "request and acknowledge toggles of the ring to core handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst.stage2_q", "u_core_rst.stage2_q"]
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
reason = "lockup latches where a scan chain passes from the ring_clk tree to the core_clk tree"

[[allow]]
what = "unread_input"
names = ["dl_keep[0]"]
reason = "kept bytes are always the lowest ones, so byte 0 is present in every beat and the decoder reads only bits 3 to 1"
