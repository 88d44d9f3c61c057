# Busselton-FEC

Busselton-FEC is the receive deinterleaver and Reed-Solomon decoder of an eight-line VDSL2 line
card in IHP SG13G2. The top level `fec_top` deinterleaves 16 latency paths through one shared
48 KB memory of twelve 512x64 SRAMs; four identical hardened partitions `fec_part` decode them
(RS over GF(256), up to 255 bytes with up to 16 check bytes) and return corrected bytes on one
32-bit stream. It is built for 118 MHz (8.47 ns) with a planned clock skew schedule.

The design is not signed off. The RTL is frozen (commit 706516d, see the specification's "RTL
freeze"). Both levels are routed to GDS at their frozen outlines and have been through a full
sign-off run in both modes. The partition (route-4, built from a clean clone with
`make part-views`) is SIGNOFF OPEN with 26 groups passing; setup, shift hold, clock-pin slew
and capacitance are open (runs/part_route_4.rst). The top (top-route-4) now has a routing channel through each
back-to-back bank pair, which took global routing from 24.6 to 20.3 m of wire, routes to zero
detailed-route violations and holds four copies of partition route-4; its first complete
sign-off run passes 19 groups and is far from closed in timing, electrical limits, antennas and
the clock tree, with one marker each in drc and routing and 14 faults at the partitions' edges
in lvs (runs/top_route_4.rst). The table below gives each target against what has been measured,
with the commit and run behind each figure; `signoff/pending` lists every open item with its
reason.

![fec_top after routing (top-route-4): four partitions along the north edge, twelve banks on end with a channel through each column](runs/fec_top_route4.png)

The top after routing in top-route-4 (5,920 x 2,960 um): the four partitions along the north
edge, the middle band below them, the twelve banks on end in six columns with the routing
channel between the two banks of each column, and the logic in the fields between (cells and
fill are drawn, routes are not). The placement is in `runs/fec_top_place_route4.png`, and the
partition's routed layout (route-4, 1,412 x 1,002 um, the buffer SRAM at the north edge) in
`runs/fec_part_route4.png`.

## Status

Figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, scan flops
and clock gates in place. Sign-off figures come from `signoff run signoff/fec_part.toml` on the
partition route-4 databases (runs/part_route_4.rst) and `signoff run signoff/fec_top.toml` on the
top-route-4 layout (runs/top_route_4.rst); the others from the flow's own reports or the
project's scripts.

| target | limit | measured | commit, run |
|---|---|---|---|
| partition sustained rate (`bench_bytes_per_kcycle`, four aligned paths N=255 R=16) | >= 1000 | 1000 | 3ed3649, `make ci` (bench group) |
| partition rate, four aligned paths N=255 R=2 | 1000 | 999 (open) | 30ff792, `signoff run signoff/fec_part.toml --only lock,design,bench`, `test=r2` |
| partition rate, one path alone at N=255 R=16 | 1000 | 956 (open) | c72814c, bring-up bench |
| partition bench (11 runs) | pass | pass | 3ed3649, `make ci` |
| top bench (10 runs) | pass | pass, `top_bytes_per_kcycle` 3301 | 706516d, `signoff run signoff/fec_top.toml --only lock,design,bench,coverage` |
| mutants, fec_part | 26 of 30, 14 of 20 | pass (six survivors listed) | 3ed3649, `make ci`; partition route-4 sign-off run (68c3c0f) |
| mutants, fec_top | 26 of 30, 14 of 20 | pass | top-route-4 sign-off run (68c3c0f); 28 of 30, 18 of 20 at 706516d, `--only mutants` |
| coverage, lines and branches | 90%, 90% | fec_part 99.9%, 97.6%; fec_top 99.8%, 98.3% | 706516d, `--only coverage` (in CI) |
| partition logic cells | about 16,000 | 28,918 (open) | route-2 |
| top logic cells | about 12,000 | 62,622 (open) | trial-5 (runs/top_route_1.rst) |
| placed WNS, fec_part | >= -0.42 ns (trial) | +0.445 ns | route-2 placement |
| placed WNS, fec_top | >= -0.42 ns (trial) | -0.132 ns | trial-5 on 706516d (-0.363 ns in trial-4) |
| fec_part full sign-off run, both modes | SIGNOFF PASS | SIGNOFF OPEN: 26 groups pass; slack, clocks, electrical open | route-4, `signoff run signoff/fec_part.toml -j 8 --record` at 68c3c0f, 19 minutes (runs/part_route_4.rst) |
| fec_part routed: DRC, LVS, antenna, IR, grid | clean | pass | partition route-4 sign-off run (68c3c0f) |
| fec_part setup, sign-off | >= 0 | -0.468 ns, 14 endpoints (open; -0.204 ns in route-3) | partition route-4 sign-off run (68c3c0f) |
| fec_part hold, sign-off | >= 0 | func pass; shift -0.082 ns at the fast corner on 2 endpoints (open) | partition route-4 sign-off run (68c3c0f) |
| fec_part slew, capacitance | Liberty limits | no slew miss, 8 pins over 300 fF (open; 4 and 3 in route-3) | partition route-4 sign-off run (68c3c0f) |
| partition clock tree: insertion, skew | <= 5.1 ns, <= 0.6 ns | 3.512 ns, 0.736 ns slow (skew open); 1.451 ns, 0.341 ns fast | route-4, `checks/clock_tree.tcl` on its sign-off parasitics |
| SRAM clock offset against the -1.2 ns plan | within 0.15 ns | partition -1.294 ns slow (pass), -0.531 ns fast (open); top banks -0.655 to -2.338 ns slow, -0.172 to -1.013 ns fast (8 of 12 pass at the slow corner, none at the fast) | route-4 and top-route-4, `checks/clock_tree.tcl` |
| partition hold buffers | <= 10% of cell area | 0.52% (258 cells) | route-4, `checks/hold_buffer_area.tcl` |
| top clock tree: insertion, level skew | <= 3.0 ns, <= 0.8 ns | 6.091 ns, 2.457 ns slow; 2.669 ns, 1.072 ns fast (open); partition flops up to 5.934 ns against 5.1 | top-route-4, `checks/clock_tree.tcl` with sign-off parasitics |
| top global route overflow | 0 | 115 tracks, 2 at most in a tile, on Metal5 over the west pair (open; 6 in top-route-3), with 20.3 m of wire against 24.6 m | 9814523, top-route-4 |
| bank read cycles, no contention | <= 5 | 5 (RTL simulation) | 0be0520, `checks/bank_read_latency.sh` |
| control outputs known after reset (Icarus) | none unknown | 0 unknown at both levels | 706516d, `checks/four_state_reset.sh` |
| scan shift through every chain | all chains | partition: 4 of 4 chains, 6,513 of 6,513 flops on the route-4 netlist; top: 20 chains, 36,563 of 36,563 on the top-route-4 routed netlist with route-4's partition | af8fbe4, `checks/scan_shift.sh` (flop outputs delayed 0.1 ns), run at 68c3c0f |
| scan enable of every scan flop from scan_en (proof of the SCD false path) | all flops | partition 6,513 of 6,513 (route-4); top with its partitions 36,563 of 36,563 (top-route-4) | 032d50b, `checks/scan_enable.py`, run at 68c3c0f |
| top sign-off run, both modes | SIGNOFF PASS | SIGNOFF FAIL: 19 groups pass; macros fails only on its stale pending row (removed); size, routing, antenna, drc, lvs, slack, clocks, electrical and levels open | top-route-4, `signoff run signoff/fec_top.toml -j 6 --record` at 68c3c0f, one hour (runs/top_route_4.rst) |
| top setup and hold, sign-off | >= 0 | setup -5.932 ns on 1,560 endpoints; functional hold -0.498 ns (bank 5's SRAM inputs, fast corner); shift output hold -3.153 ns (open) | top-route-4, sign-off timing groups at 990162e (`--only`, runs/top_route_4.rst); full run at 68c3c0f: hold -1.808 ns on a scan link that 990162e bounds |
| top detailed route | 0 violations | 0 after 36 passes | 9814523, top-route-4 |
| flat timing across the hierarchy | >= 0 | boundary setup -1.350 ns (scan input into a partition's ring node), hold -0.157 ns; overall setup -5.932 ns, hold -3.513 ns (open) | top-route-4, `checks/flat_timing.tcl` on sign-off's netlists and parasitics |
| TopMetal2 spacing on the top GDS | no violation | pass (59 lines) | top-route-4, `checks/tm2_spacing.py` |
| top hold buffers | <= 10% of cell area | 1.03% (1,016 cells) | top-route-4, `checks/hold_buffer_area.tcl` |
| IR drop summed over both levels | <= 2.5% | 0.169% (VDD; top 1.64 mV at 136.2 mW, partition 0.39 mV) | top-route-4 and route-4 sign-off runs, `checks/ir_sum.py` |
| `make signoff` end to end | one run | not run end to end (open): in this session the partition was built with `make part-views` from a clean clone (2 h 43 min) and the top through its stages (about 2 h 20 min), and both full sign-off runs and the own checks were run on them | 3c88763 and 9814523, route-4 and top-route-4 |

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

The test command is `make ci`. It runs the model's unit tests, the check scripts' bad-input
tests, the sign-off command's `lock`, `design`, `bench` and `coverage` groups and the mutants at
both levels, the flow of `fec_part` through global placement with the floorplan check, and the
early sign-off at both levels. `.ci/run` installs what these use and calls it. `make signoff`
rebuilds every level to GDS and runs the full sign-off and the project's own target scripts; it
takes several hours and has not yet been run end to end.

Tools used: the `signoff` command of this machine (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with its built-in slang frontend, Verilator 5, Icarus Verilog,
KLayout, Python 3, and rumur for the Murphi models (`make model`, outside CI). The only process
kit is IHP SG13G2 in `$PDK_ROOT`.
