BM_PE choice
============

BM_PE is the smallest value from 9 to 25 that keeps every workload of the partition at one byte
per cycle. With the buffer of commit db1d043 (fixed 64-word regions with a five-word staging FIFO
per path) that value is 25, for two reasons that each hold on their own:

- the array rule: N = 20, R = 16 (the floor R + 4) and the bench's N = 32, R = 16 need one
  iteration per cycle (F = 1), since the array is busy R x ceil((R+9)/BM_PE) + 1 cycles per
  codeword, 33 cycles at BM_PE 13 to 24 and 49 at 9 to 12;
- the buffer: one path alone at N = 255, R = 16 needs L <= 40 cycles, and L is 30 at F = 1, 46 at
  F = 2 and 62 at F = 3 (specification of commit db1d043, "Buffer and rate").

The partition bench was run on commit db1d043 in scratch copies of the repository with only the
default of ``BM_PE`` in ``fec_part`` changed (``signoff run signoff/fec_part.toml --only bench
-j 3``). BM_PE = 25 is the committed RTL (``--only lock,design,bench,coverage``, the same
commit). The rates are bytes per kilocycle over the middle three quarters of each case.

=================================== ====== ====== ====== ======
Workload (run, case)                25     24, 13 12     9
=================================== ====== ====== ====== ======
four aligned R = 16 (workload)      1000   1000   955    955
four aligned N = 32, R = 16 (short) 1000   969    653    653
one path alone R = 16 (p_one_r16)   1000   977    920    920
parked mix R = 16 (p_parked_r16)    1000   978    926    926
four aligned R = 2 and R = 0        1000   1000   1000   1000
one path alone R = 2 and R = 0      1000   1000   1000   1000
burst orders R = 4 and R = 6        1000   1000   1000   1000
parked mix R = 2                    1000   1000   1000   1000
bench verdict                       pass   rates  rates  rates
                                           fails  fails  fails
=================================== ====== ====== ====== ======

BM_PE 24 and 13 give the same figures, as do 12 and 9, because only F changes the timing
(F = 2 from 13 to 24, F = 3 from 9 to 12). Every other run, the ``edges`` run included, passes at
each value.

The cycle count set to the buffer of commit db1d043 (specification, "Peak occupancy and the pool
size") agrees: 977 and 978 for one path alone and the parked mix at R = 16 with F = 2, 925 and
921 with F = 3, and 959 for four aligned paths at R = 16 with F = 3. It also shows that the
parked mix at R = 16 cannot run at full rate below BM_PE = 13 with any arrangement of the
1,024-byte SRAM, since path 0 then needs 301 bytes where 268 are left beside the three parked
codewords.

Folding would save about 3,200 cells of ``rs_engine`` at BM_PE = 9 (12,015 against 8,812 generic
cells in an earlier comparison on commit 4af31ae), but every value below 25 loses rate on legal
mixes, so BM_PE stays 25.
