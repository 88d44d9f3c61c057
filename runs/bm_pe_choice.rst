BM_PE choice
============

The partition's workload (four aligned paths at N = 255, R = 16) was run through the sign-off
bench on the RTL of commit 4af31ae with only the default of ``BM_PE`` in ``fec_part`` changed, each in a
scratch copy of the repository (``signoff run signoff/fec_part.toml --only bench``). The cell
counts of ``rs_engine`` come from one Yosys script (``synth -flatten`` and ``abc`` to simple
gates) on the RS core alone.

======= ====================== =========================== ===================
BM_PE   bench_bytes_per_kcycle rs_engine cells (generic)   all runs pass
======= ====================== =========================== ===================
25      1000                   12,015                      yes
13      946                    9,392                       yes
9       885                    8,812                       yes
======= ====================== =========================== ===================

Folding saves at most 3,200 cells of a partition of about 29,000, so no BM_PE comes near the
estimate of 16,000. With fold factors of 2 and 3 the fourth of four aligned results arrives
after each path's 64-word region has filled, and the input stalls; the locked goal of 1000
bytes per kilocycle then fails. We keep BM_PE = 25, whose shortest full-rate codeword at
R = 16 is N = 20 (the floor of R + 4).
