Acknowledgement order
=====================

Runs ``bench-acks``: the top-level bench built in Verilator, on the RTL of 03e964e (release 1.1) and on the RTL
with the two changes below, with the same bench. The figures come from builds with ``-CFLAGS -O0`` made outside
``make`` (the optimized build takes about 30 minutes on this machine, the other about one), and the final
``make bench`` repeats them.

Cause
-----

An engine let a TILE header leave in any beat, with at most 7 acknowledgements in it. After a transmit stall
that left more than 7 owed, the acknowledgement of a tile the partner had sent us could go in a later beat than
our update of that tile. The partner counts only the acknowledgements of the header's own beat and the earlier
ones, so it found its copy unacknowledged and drained our update as an ownership error, although both dies kept
decision D4.

On the receiving side a header waited only until the retired count reached its stamp. A header that then waited
longer, behind a stalled ``fab_out_``, was searched after the acknowledgements of later beats had retired our
copy, and a tile that the interface makes an ownership error was delivered. With ``fab_out_`` flowing the header
is searched at its stamp and the outcome was right.

Fix
---

The packer latches the acknowledgement backlog when a header reaches the head of the outgoing queue and sends
the header only in a beat that carries all of it, with NONE beats of 7 ahead of it where needed (6bad627). The
coherence pipeline stops outgoing retirement while the retired count equals the stamp of the arriving header at
the head of the queue, until that header issues (3e6d8cb).

========================================================================  ===========  ==========  ==========
``+test=ownership +test=<case> +seed=4``                                  03e964e      packer      both
                                                                                       only
========================================================================  ===========  ==========  ==========
``acks_ahead``: our header after 10 owed acknowledgements                 FAIL         PASS        PASS
``acks_split``: partner's update with 7, ours in the next beat, 14 ahead  FAIL         FAIL        PASS
``acks_backlog``: ours acknowledged a beat later, 20 tiles ahead          FAIL         FAIL        PASS
========================================================================  ===========  ==========  ==========

With the retirement change alone ``acks_ahead`` fails and the other two pass. The lines on 03e964e::

    BENCH FAIL 4468.921 ns acknowledgements ahead: our header left with 7 of the 10 acknowledgements owed before its command
    BENCH FAIL 4468.921 ns acknowledgements ahead: the partner dropped our update as an ownership error
    BENCH FAIL 4683.205 ns fab_out tile tile 00006600 sectors 1 mode 4 clear 8 with no delivery expected
    BENCH FAIL 4837.371 ns OWNERSHIP_ERRORS after split acknowledgements reads 0000, expected 0001
    BENCH FAIL 5053.208 ns fab_out tile tile 00006e00 sectors 1 mode 4 clear 10 with no delivery expected
    BENCH FAIL 5205.371 ns OWNERSHIP_ERRORS after an acknowledgement behind a backlog reads 0000, expected 0001

A build with the default of ``TILES_IN_FLIGHT`` set to 16 (a copy of the RTL, outside sign-off) gives the same
three failures before and passes after, with 14 tiles ahead in both receiving cases. At 16 the runs ``resets``,
``timing`` and the status run fail on both RTLs alike, and ``session`` fails on 03e964e only, so none of these
comes from the change.

Throughput and latency
----------------------

The workload run, sectors per 1,000 core cycles over its 8,851-cycle window, with the rate before rounding:

================================  ==================  ==================  ==================
RTL                               outgoing            arriving            latency out / in
================================  ==================  ==================  ==================
03e964e, seed 1                   1,001 (1000.00)     1,000 (999.21)      6.509 / 6.706 ns
packer only, seed 1               1,001 (1000.00)     1,000 (999.21)      \-
both, seed 1                      1,000 (999.21)      1,000 (999.44)      6.509 / 6.706 ns
03e964e, mean of seeds 1 to 13    999.74              998.55              \-
both, mean of seeds 1 to 13       999.67              998.54              \-
03e964e at 16 tiles, seed 1       235.11              249.80              \-
both at 16 tiles, seed 1          237.83              249.58              \-
================================  ==================  ==================  ==================

The retirement hold costs the judged seed seven outgoing sectors: ``fab_in_ready`` was low for 6 cycles of the
window, and ``TILE_CREDIT_WAITS`` read 15 where it read 5. Over 13 seeds the means do not move, and single seeds go
either way (arriving 994.92 at seed 5, against 998.53 before). Both FIGURE lines still meet the goal of 1,000, but
with no margin left on the judged seed.

Not done
--------

The stamp wait itself is unchanged: a header still waits for acknowledgements that retire one a cycle behind
the registered crossed count. Searching at once and masking the outgoing entries that the stamp acknowledges
would remove that wait, but needs a range mask in every tracker compare, and was not tried. No synthesis, layout
or timing ran on the change; the new packer condition uses registers only, and the hold adds an 8-bit compare of
registers to the retirement enable.
