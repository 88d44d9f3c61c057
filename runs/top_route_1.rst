Top route 1: the top's clock tree and a first global route
==========================================================

The top placed in trial 4's outline (5,920 x 2,960 um) from commit 706516d, with the
path_table change that stores I*D and D*DINV (trial 5: 62,622 logic cells, placed WNS -0.132 ns, TNS -1.1 ns; the partition
abstract came from route 2's placed partition with a trial tree). Its tree and global route ran
with the flow of commit 92dd2cb (tree and repair) and 7442b52 (global route), at 6 threads::

    make -f flow/route.mk LEVEL=fec_top detail_route

The run was stopped during the global route stage's repairs, so there is no detailed route, no
GDS and no sign-off run of the top.

Clock tree
----------

The 12 bank clock pins are taken off the tree and driven from chains off early taps, one per
bank column, and each partition's ``core_clk`` pin is tapped so that the middle of the
partition's own tree meets the top's flop mean. ``checks/clock_tree.tcl`` on the tree database
(placement parasitics, partition views from their trial tree)::

    slow: 10152 flops, arrival 4.549 to 5.364 ns, mean 4.935 ns
    ITEM slow insertion_ns 5.364 3.0 FAIL
    ITEM slow top_skew_ns 0.815 0.8 FAIL
    ITEM slow level_skew_ns 0.835 0.8 FAIL
    ITEM slow tone_skew_ns 0.228 0.3 PASS
    fast: 10152 flops, arrival 2.272 to 2.874 ns, mean 2.509 ns
    ITEM fast level_skew_ns 0.988 0.8 FAIL
    CHECK clock_tree FAIL fec_top 19 items over; insertion_ns=5.364 ... offset_error_ns=0.574

All 12 bank offsets lie within 0.05 ns of -1.2 ns at the slow corner, and at about half of it at
the fast corner, as in the partition. Reaching the partition pins alone takes about 2.3 ns, so
the 3.0 ns insertion target needs a designed trunk on TopMetal1 rather than the tree builder's
buffering across a 5.9 mm die. The repair after the tree added 1,549 hold buffers; setup read
-7.123 ns, but its worst paths run from ``scan_en`` into the tone registers on ``dmt_clk``, which
the flow leaves untimed by case analysis only for hold repair and which sign-off's func mode
holds at 0.

Global route
------------

After five congestion rounds 20,509 tracks of overflow remained, 14,126 of them on Metal4,
while the whole top used 21% of its tracks::

    Metal2         1653210        439405           26.58%             0 /  4 / 3453
    Metal4         1978364        470604           23.79%             1 /  6 / 14126
    TopMetal1       391852        116176           29.65%             1 /  3 / 2224
    Total          9104791       1904822           20.92%             8 / 15 / 20509

The congested cells (10,456) all lie in the bank region, x from 1,000 to 4,000 um and y from
1,000 to 1,800 um. The banks block Metal1 to Metal4, their pins face the channels between bank
rows, and the top's logic, far above its plan's estimate of 12,000 cells, fills the space south of
the banks, so the bank nets climb through the 40 um gaps between bank columns. Wider gaps (120
and 80 um, tried on the trial-3 outline) left 23,700 of overflow. The cure is in the floorplan:
the bank scheduler's and crossbar's registers placed by bank column in fenced regions next to
the bank pins, or banks turned so that their pins face the logic.

Not run: detailed route, fill, GDS, the top's sign-off run, flat timing across the hierarchy,
the TopMetal2 spacing check on a top GDS and the IR sum over both levels.
