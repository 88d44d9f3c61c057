Restart decided at the handshake
================================

The mend of dfc8515 applied ``PATH_CTRL.EN`` at the handshake but still decided a beat's restart
as it left the input register, from the path table's restart flag and a record that EN had been
0 while the beat waited. Two sequences broke it, each with one beat of the path waiting behind a
stalled output:

- EN falls, rises and falls while an ordinary beat of the running stream waits, and the beat
  leaves while EN is 0. The flag set by the rise in between made it a restart beat, so the bytes
  of the old stream that it completed never reached the decoder.
- The first beat after a rise waits while EN falls and rises again. The fall and rise suppressed
  the restart that belonged to it, so it was processed as the old stream's next beat and
  delivered old bytes from the delay lines.

Now ``in_port`` takes the path's pending restart with the beat at the handshake, carries it
through the input register and the skid entry, and clears the flag in the path table in the same
cycle (``restart_clear`` moves from ``addr_gen`` to ``in_port``). A beat dropped as stale after a
settings write loses its restart, which is safe because ``PATH_CFG`` and ``PATH_BASE`` may only be
written while EN is 0, so a later rise arms the restart again.

Test
----

The top bench's ``aligned`` run gets ``check_restart_waits``, after the existing EN checks. The
turn path runs DEGREE_IN data interleaved at I = 5, D = 7 with its decoder on, and each stream
sends 16 beats so that its delivered bytes end on a codeword pair. The fill path of partition 2
is set to N = 4, R = 0, so each of its beats is one codeword and one out beat. It stops the input
behind the held output, one cycle of ``out_ready`` frees room for one beat, and the turn beat is
taken behind the waiting fill beat while the host writes EN twice. The bench checks that the turn
beat did wait (``in_ready`` low four cycles after it was taken) and that every pair comes out as
sent.

Each sequence fails on dfc8515 and passes on the mended RTL (Verilator, ``+test=aligned``):

========================================== ============================================= =======
Sequence                                   dfc8515                                       mended
========================================== ============================================= =======
EN falls, rises and falls while it waits   path 6 wrong from out beat 7 (status 0x80 on  pass
                                           a clean codeword), then no progress
first beat after a rise, EN falls and      path 6 wrong from out beat 0 (run with the    pass
rises again                                first sequence left out of a copy of the
                                           bench)
========================================== ============================================= =======

The full top groups (``signoff run signoff/fec_top.toml --only lock,design,bench,coverage,mutants``)
ran on the mended RTL; their result is in the README's status table.
