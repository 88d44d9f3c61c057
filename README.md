# Busselton-FEC

Busselton-FEC is the receive deinterleaver and Reed-Solomon decoder of an eight-line VDSL2 line
card in IHP SG13G2. The top level `fec_top` deinterleaves 16 latency paths through one shared
48 KB memory of twelve 512x64 SRAMs; four identical hardened partitions `fec_part` decode them
(RS over GF(256), up to 255 bytes with up to 16 check bytes) and return corrected bytes on one
32-bit stream. It is built for 118 MHz (8.47 ns) with a planned clock skew schedule.

The design is not signed off. The table below gives each target against what has been
measured, with the commit and run behind each figure; `signoff/pending` and `tb/pending` list
every open item with its reason.

## Status

| target | limit | measured | commit, run |
|---|---|---|---|
| partition sustained rate (`bench_bytes_per_kcycle`, four aligned paths N=255 R=16) | >= 1000 | 1000 | 98aafc7, `signoff run signoff/fec_part.toml --only lock,design,bench` |
| partition rate, one path alone at N=255 R=16 | 1000 | 956 (open) | c72814c, bring-up bench |
| partition bench (11 runs) | pass | pass | 98aafc7, same run |
| top bench (10 runs) | pass | pass, `top_bytes_per_kcycle` 3302 | 06fc762, `signoff run signoff/fec_top.toml --only lock,design,bench` |
| partition logic cells | about 16,000 | 48,952 (open) | trial-1 (runs/trial_1.rst) |
| top logic cells | about 12,000 | 79,129 (open) | trial-1 |
| placed WNS, slow corner, fec_part | >= -0.42 ns | -0.328 ns | trial-1 |
| placed WNS, slow corner, fec_top | >= -0.42 ns | -9.751 ns (open) | trial-1 |
| bank read cycles, no contention | <= 5 | 5 (RTL simulation) | `checks/bank_read_latency.sh` on 112cf94 |
| control outputs known after reset (Icarus) | none unknown | 0 unknown at both levels | `checks/four_state_reset.sh` |
| clock tree, routing, hold, IR drop, DRC, LVS | see targets | not run yet | |

## Repository

| folder | content |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| model/ | Python reference model and the case generator |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking testbenches and unit benches |
| tests/ | model tests (`tests/model`), generated bench cases (`tests/cases`) |
| constraints/ | SDC for each level and mode |
| flow/ | synthesis settings and the team's Tcl stages |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and layout pictures |

## Testing

The test command is `make ci`. It runs the model's unit tests, the sign-off command's `lock`,
`design` and `bench` groups at both levels, the flow of `fec_part` through global placement, the
early sign-off at both levels and the floorplan check. `.ci/run` installs what these use and
calls it.

Tools used: the `signoff` command of this machine (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with its built-in slang frontend, Verilator 5, Icarus Verilog,
KLayout, Python 3, and rumur for the Murphi models (`make model`, outside CI). The only process
kit is IHP SG13G2 in `$PDK_ROOT`.
