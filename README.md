# Busselton-FEC

Busselton-FEC is the receive deinterleaver and Reed-Solomon decoder of an eight-line VDSL2 line
card in IHP SG13G2. The top level `fec_top` deinterleaves 16 latency paths through one shared
48 KB memory of twelve 512x64 SRAMs; four identical hardened partitions `fec_part` decode them
(RS over GF(256), up to 255 bytes with up to 16 check bytes) and return corrected bytes on one
32-bit stream. It is built for 118 MHz (8.47 ns) with a planned clock skew schedule.

The design is not signed off. The table below gives each target against what has been
measured, with the commit and run behind each figure; `signoff/pending` lists every open item
with its reason.

![fec_top after placement: partitions north, banks south](runs/fec_top_place.png)

The top after placement in trial 2 (4,820 x 2,408 um): the four partitions along the north half,
the twelve banks in two columns of three rows each side of the bus channel, and the top's own
cells in the middle band and around the banks.

## Status

Figures at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty, scan flops
and clock gates in place. Most rest on ideal clocks and placement parasitics, so none is a
sign-off figure; the partition has been taken through its clock tree and global route once
(route-1).

| target | limit | measured | commit, run |
|---|---|---|---|
| partition sustained rate (`bench_bytes_per_kcycle`, four aligned paths N=255 R=16) | >= 1000 | 1000 | 30ff792, `signoff run signoff/fec_part.toml --only lock,design,bench` |
| partition rate, four aligned paths N=255 R=2 | 1000 | 999 (open) | 30ff792, same run, `test=r2` |
| partition rate, one path alone at N=255 R=16 | 1000 | 956 (open) | c72814c, bring-up bench |
| partition bench (11 runs) | pass | pass | 30ff792, same run |
| top bench (10 runs) | pass | pass, `top_bytes_per_kcycle` 3302 | 0be0520, `signoff run signoff/fec_top.toml --only lock,design,bench` |
| mutants, fec_part | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | 30ff792, `--only mutants` |
| mutants, fec_top | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 070309b, `--only mutants` |
| coverage, lines and branches | 90%, 90% | fec_part 99.9%, 97.6%; fec_top 99.8%, 98.3% | 0be0520, `--only coverage` |
| partition logic cells | about 16,000 | 28,923 (open) | trial-2 (runs/trial_2.rst) |
| top logic cells | about 12,000 | 57,130 (open) | trial-3 (runs/trial_3.rst) |
| placed WNS, fec_part | >= -0.42 ns (trial) | +0.109 ns | trial-2 |
| placed WNS, fec_top | >= -0.42 ns (trial) | -1.820 ns on 39fd27f (trial-3), -0.776 ns on 332a805 (trial-2) (open) | trial-3, trial-2 |
| bank read cycles, no contention | <= 5 | 5 (RTL simulation) | 0be0520, `checks/bank_read_latency.sh` |
| control outputs known after reset (Icarus) | none unknown | 0 unknown at both levels | 0be0520, `checks/four_state_reset.sh` |
| scan shift through every partition chain | all chains | 4 of 4 chains, 6,518 flops | trial-2 partition, `checks/scan_shift.sh` |
| partition clock tree: insertion delay, skew | <= 5.1 ns, <= 0.6 ns | 2.57 ns, 0.33 ns (slow, global route) | route-1 (runs/part_route_1.rst) |
| SRAM clock offset against the -1.2 ns plan | within 0.15 ns | -1.244 ns slow, -0.586 ns fast (open) | route-1 |
| partition hold buffers | <= 10% of cell area | 0.19% | route-1 |
| top clock tree, routing at both levels, IR drop, TopMetal2 spacing, DRC, LVS | see the specification | not run yet | |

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
