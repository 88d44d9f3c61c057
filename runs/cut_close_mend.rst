Close request held until the close byte goes
============================================

``byte_feed`` took a path's close request from the live EN (``!cfg_en[p]`` with the path's
position not 0). The close byte is a last byte, so it waits while eight ended codewords hold the
result slots, while 68 blocks are counted if its word starts a block, and while the byte stage is
stalled. A rise of EN during that wait took the request away. Nothing then ended the cut codeword,
and the position counter went on counting it for the new stream, so every later codeword of the
path came out framed off by the cut codeword's length.

Now each path has a flop that holds its close request from the first cycle in which EN reads 0
inside a codeword until its close byte is sent (6108c68). The request is the flop or the live
condition, so a close that can go at once still goes in that cycle, and the new stream's bytes
wait behind the close byte as before.

Test
----

``p_cut_wait`` (``model/casegen.py``, run in the partition bench's ``edges`` run after
``p_block_stage``): path 1 at N = 255, R = 16 takes three beats (12 bytes), then path 0 at N = 6,
R = 2 takes beats with ``cw_ready`` held low until the partition stops. The bench then clears
path 1's EN, sets it again 200 cycles later, raises ``cw_ready`` and lets beats of both paths
follow in random order. It checks every beat of path 1 against the model, with the cut codeword's
bytes and status not judged, and expects ``CW_COUNT`` to count the cut codeword with the new
stream's codewords, since it leaves after the rise.

The bench is ``signoff run signoff/fec_part.toml --only bench``:

=============== ================================================ ================================
Bench item      7640665's RTL                                    6108c68
=============== ================================================ ================================
``edges``       fail at path 1 beat 2 (last 0000, expected 1000) pass, 40 beats taken before
                                                                 the cut
other 15 items  pass                                             pass
=============== ================================================ ================================

On 6108c68 (run s17) the partition's coverage is 99.9% of lines and 98.5% of branches and its
mutants reach 30 of 30 and 17 of 20 (survivors 105, 106 and 108 as before); the top's bench passes
18 of 18 items, its coverage is 99.8% and 98.6%, and its mutants reach 29 of 30 and 19 of 20
(survivors 29 and 107 as before). Not run on this RTL: the gate-level runs and a layout, which
partition trial 10 builds.
