Throughput with headers sent with their first sector
=====================================================

Runs ``hp-0`` to ``hp-6``, ``mix-28`` and ``mix-29``: the top-level bench built in Verilator with C++ optimization off. hp-0
is the RTL of cffa841 (release 2.0 as laid out in flow-21) with the bench below, and hp-1 to hp-6 are build copies
of that RTL with the trial changes, each measured on the workload run's mixes (``+mix=``, seed 1, a 10,000-cycle
window after 4,000 cycles of warm-up). A debug copy of the bench counted pipeline events in the window; it was
built in the build folder only. mix-28 is ``make throughput-mixes`` (seeds 1 to 8) on the RTL that was taken.

Bench
-----

The partner model sent a TILE header up to four tiles ahead of its first sector in the workload run, and the
``+headers_with_sectors`` mixes sent it with its first sector only once a sector credit was free. Its whole
flight sat on the way toward the partner, it returned credits and acknowledgements three link cycles after its
fabric took a sector, and its fabric took a tile only once all of its sectors were in.

The partner of the workload run and of the mixes now does what the specification's section Measured loop cover
describes. A header goes once the tile before it has sent its last sector, with its own first sector when a
sector credit allows and alone otherwise, and a clear tile's header no earlier than the beat of that last
sector. The flight is split between the two ways to within one link cycle, and the adapter's latency is on
both. The partner's fabric takes our sectors in order, one per core cycle, no sooner than a set wait after each
came in, frees each slot as it takes the sector and acknowledges a tile 4 link cycles after its last sector. The
west fabric sends each command with its first sector and a clear tile's command with the next sector or alone.
The calibration gives 62 link cycles of flight each way and an arriving loop of 84.68 ns (84.74 ns once the
header path is shorter), and a wait of 8 link cycles with an outgoing loop of 85.00 ns, measured with the partner
keeping back all but one of its sector credits.

On cffa841 this bench reproduces the shortfall (hp-0, seed 1, sectors per 1,000 core cycles):

====================  ==================  ==================
tiles                 outgoing            arriving
====================  ==================  ==================
one to three          1,000.0             987.3
two                   1,000.0             987.4
zero to four          966.2               975.9
====================  ==================  ==================

The judged workload run gave 968 outgoing and 977 arriving with its tiles of zero to four sectors, and 1,001
and 986 with tiles of two sectors, which it now sends.

Cause
-----

The loop is set with one credit circulating alone. The partner then holds no credit once it has sent the
tile's only sector, so it sends the next header alone, and the header path is done before the sector arrives.
Under load the partner holds a credit more often when a tile is done, and the header rides with its first
sector. That sector's slot is then held until the header is decided and ``fab_out`` reads it. On cffa841 the
header path, from the arriving header queue's head register to the slot read, took five core cycles against
one for the sector alone, and three things added cycles under load:

* the header waited until outgoing retirement reached its acknowledgement stamp, and the acknowledgements of
  its own beat cross behind it and retire one per core cycle: 1,718 cycles of the window with a header at the
  queue head that had not reached its stamp (hp-0, tiles of one to three sectors);
* the arriving lookup lost half of its metadata bank conflicts to outgoing lookups (381 cycles);
* a decided header went through the four-entry delivery skid even when the skid was empty.

128 slots cover 128 core cycles against a loop of 125 cycles, so every cycle that a header adds to the slot
hold beyond about three costs throughput.

Trials
------

Each row adds one change to the row above, seed 1:

==========================================================  ===============  ===============  ===============
RTL                                                         one to three     two              zero to four
==========================================================  ===============  ===============  ===============
hp-0: cffa841                                               1,000.0 / 987.3  1,000.0 / 987.4  966.2 / 975.9
hp-1: a decided header bypasses the empty skid              1,000.0 / 991.7  1,000.0 / 998.8  969.1 / 978.1
hp-2: hp-0 with retirement running up to the head's stamp   999.1 / 988.9    1,000.0 / 998.2  971.6 / 976.9
hp-3: hp-1 and hp-2                                         1,000.0 / 993.3  1,000.0 / 999.6  971.9 / 983.0
hp-4: hp-3, arriving lookup first unless three losses       999.9 / 997.8    1,000.0 / 999.8  966.5 / 982.1
hp-5: hp-4, owner search masked instead of the stamp wait   999.9 / 998.8    1,000.0 / 999.8  969.0 / 986.8
hp-6: hp-5, outgoing first while its queue is over half     999.7 / 998.4    1,000.0 / 999.8  968.1 / 989.6
==========================================================  ===============  ===============  ===============

hp-5 over seeds 1 to 4 gave 998.8, 998.9, 999.0 and 999.5 arriving for tiles of one to three sectors. Its judged
workload run with boundary-tile addresses and tiles of one to three sectors gave 999 outgoing on seed 1, with
``fab_in_ready`` low for 13 cycles of the window: the boundary addresses put many lookups of both directions on
one bank, and the outgoing lookup then lost up to three conflicts in a row. hp-6 lets the outgoing lookup win
while its command queue holds more than six commands, and gave 1,000 and 1,001 outgoing on seeds 1 to 4 of that
run. hp-6 is the RTL taken.

With hp-6 the window of seed 1 (one to three sectors) has 12 cycles in which ``fab_out`` issues nothing. In every
one of them the delivery queue was empty and the next header was at the head of its queue or in X1 and X2, with
no bank conflict and no full write buffer. What is left is therefore the header path itself, two core cycles
longer than the sector's (head register, issue, X2 and the decision, against the two registers of the buffer's
write count), which shows whenever the buffer has run empty and a header arrives with its first sector.

Before the last trial, the backpressure run (seed 7) failed on hp-4 and on the taken RTL with a RESEND that the
reference model did not expect. A snoop hit two live copies of one tile, one of which the model had already seen
acknowledged, so it kept one optional and one required RESEND for the tile, and it took the first RESEND as
standing for both. The engine sent one for each copy. The model now lets the next RESEND for the same tile stand
for the second copy when a RESEND has just stood for an optional copy and the next one.

The first version of hp-2 compared the crossed acknowledgement count with the retired count for inequality. Once
retirement had run up to a header's stamp ahead of the crossed count, the next edge then retired an entry that
the partner had not acknowledged. The bench did not show it, since the crossed count caught up within a cycle or
two in its runs, but the pipeline model with a crossed count found it in 11 edges (model-28,
``pipeline_no_serial_retire``), and the coherence unit bench's new ``stamp_ahead`` case fails on that version
(``register 11 reads 0000, expected 0001``, the live outgoing count). The taken RTL compares serially.

Figures
-------

mix-28, seeds 1 to 8, mean (range), sectors per 1,000 core cycles:

==========================  =========  =================================  =================================
tiles                       commands   outgoing                           arriving
==========================  =========  =================================  =================================
one to three                with       999.9 (999.5 to 1,000.0)           999.0 (998.1 to 999.5)
one to three                ahead      999.7 (999.1 to 1,000.0)           1,000.0 (1,000.0 to 1,000.0)
two                         with       1,000.0 (1,000.0 to 1,000.0)       999.6 (999.0 to 999.8)
two                         ahead      1,000.0 (1,000.0 to 1,000.0)       1,000.0 (1,000.0 to 1,000.0)
boundary-column strides     with       999.8 (999.4 to 1,000.0)           999.0 (997.9 to 999.5)
boundary-column strides     ahead      999.8 (998.6 to 1,000.0)           1,000.0 (1,000.0 to 1,000.0)
zero to four                with       969.3 (967.9 to 972.1)             988.3 (986.9 to 989.7)
zero to four                ahead      991.8 (986.6 to 994.6)             996.6 (995.5 to 998.0)
arriving alone              either     \-                                 1,000.0 (1,000.0 to 1,000.0)
==========================  =========  =================================  =================================

Tiles of zero to four sectors stay below 1,000 outgoing for a reason outside the engine: with each command on its
own first sector, a clear tile's command that follows a tile of one sector or another clear tile has no sector
to ride with, and the west fabric sends it alone (about 290 transfers without a sector in a 10,000-cycle
window).

That cause does not hold. The interface lets a command without a sector of its own ride in any later transfer,
so a west fabric can send the next tile with sectors first and put the clear tile's command on one of that
tile's later sectors. mix-29 is ``make throughput-mixes MIX_HEADERS="with ahead filled"`` with the bench of
99b5de6 on the RTL of 113134c (seeds 1 to 8, C++ optimization off, 64 s on 12 threads). Its rows with and
ahead equal mix-28's, and the filled rows equal the rows with sectors for every mix without clear tiles. For
zero to four, per 10,000-cycle window (mean over the seeds):

=================  ==================  ==================  ===========  =========  ==========  ==========
commands           outgoing            arriving            tile waits   not ready  no sector   at tiles
=================  ==================  ==================  ===========  =========  ==========  ==========
with               969.3 (967.9)       988.3 (986.9)       4            1          71          14
filled             992.6 (989.1)       988.6 (987.4)       93           78         66          25
ahead              991.8 (986.6)       996.6 (995.5)       98           83         23          21
=================  ==================  ==================  ===========  =========  ==========  ==========

Tile waits is ``TILE_CREDIT_WAITS`` over the window, not ready the cycles with ``fab_in_ready`` low under an
offer, no sector the ``fab_out`` transfers without a sector, and at tiles the partner's link cycles with a
sector credit and nothing to send but a header held at our advertised tile count. On seed 1 the filled west
fabric offered a sector in every transfer of the window (0 transfers without one, against 319 with sectors).
With every transfer filled, the engine's outgoing direction is held at its tile limit, as it is with commands
ahead of their sectors: 80 tiles in flight cover the loop of 125 core cycles at one sector a cycle only while
tiles average 1.56 sectors or more. The arriving direction loses the transfers that carry a clear tile's
command alone, when no arriving tile is in progress for it to ride with, and the partner's waits at the
advertised tile count. mix-29b, the same filled fabric with a 40,000-cycle window and seeds 1 to 12
(``MIX_filled="+fill_clear +window=40000"``), gave 993.9 (992.7 to 996.0) outgoing and 989.2 (988.1 to 989.9)
arriving.

The partner's fabric of this bench takes a clear tile's command at its next transfer and spends no transfer on
it. mix-29c, a build copy whose partner fabric spends a transfer on each clear tile's command (build folder
only, seeds 1 to 12, 40,000-cycle window), gave 909.4 outgoing and 987.6 arriving, bounded by that fabric. A partner fabric that takes
such a command only on a later sector of another tile lies between the two; it was not built.

The judged workload run now sends tiles of two sectors, boundary-tile addresses and 1% local writes (+test=workload,
seed 1): 1,001 outgoing and 1,000 arriving; seeds 2 to 4 gave 1,001 / 1,000, 1,001 / 1,000 and 1,001 / 999.

Tests
-----

``latency`` (seed 2) gained a header whose beat carries seven acknowledgements of our tiles, which the partner
holds back until all are owed. It must be delivered within one core cycle of the latency of a header without
them. On cffa841 it fails::

    BENCH FAIL 3068.921 ns arriving latency 11.898 ns with seven acknowledgements in the header's beat, against 6.696 ns without

On the taken RTL it passes at 6.399 ns against 6.023 ns. The latency run also gives 6.504 ns west to east and
6.023 ns east to west (6.696 ns before), since the skid bypass removes one core cycle.

The coherence unit bench's ``stamp_mask`` case returns our tile in the beat that acknowledges it and gives the
header's acknowledgement to the pipeline only after the delivery is expected. On cffa841 it fails with ``no
delivery for tile 00008000``; on the taken RTL it passes. It replaces the case that checked that such a header
waits, which the taken RTL no longer does.

The 13 runs of ``tb/runs.txt`` and the eleven unit benches pass on the taken RTL (bench-28), and so does
sign-off's bench check (``signoff run --only lock,design,bench``, 18 of 18 items). ``make model`` passes its 22
runs (model-28, ``doc/protocol_models.rst``).

Mutants
-------

whole-10's mutant check caught 29 of 30 and 18 of 20 control mutants, above its bars, and named three survivors
in the new logic: bit 6 of the wrapped offset in the owner-search mask inverted
(``rtl/rxe_tracker.sv``), the delivery-skid bypass stuck off (``rtl/rxe_coherence.sv``), and bit 0 of the
outgoing-loss count's increment stuck at 1 (``rtl/rxe_meta_cache.sv``). Two got better tests, each seen to
fail on a build copy with the mutant and to pass on 113134c:

* the ownership run repeats the returned-tile case with the six acknowledged copies across the end of the
  outgoing table, our copy the first, third or fifth entry after the wrap (the mutant fails with ``returned tile
  acknowledged in its own beat across the table's end (from entry 75) was not delivered``);
* the latency run fails when an east-to-west figure exceeds one link and eight core cycles, the pipeline as
  built (the mutant gives ``arriving latency 6.696 ns, over one link and eight core cycles (6.048 ns)``).

The third, which lets the outgoing lookup win after two lost conflicts instead of three, changes only which
lookup waits a cycle, and no case of the bench sets up conflicts cycle by cycle to tell the two apart; it has no
test.

ci-23's mutant check, on the bench with both cases (24cdde4), caught 29 of 30 and 19 of 20: the bypass mutant is
now caught, and the other two survive. The mask mutant sits in one entry's offset, not in all 80 as in the build
copy above, and the new case puts our returned copy only on the first entries after the wrap. An entry far from
the head is wrongly masked only with more than 64 tiles live and the head in a window of 16 slots, which no case
sets up, so it stays a survivor without a test that reaches it.

Not done
--------

The header path was not shortened further. Starting a tile's first sector read before its decision, and
dropping it when the tile is drained, would remove one more cycle; it changes the issue and completion order
of ``rxe_fabric_out`` and was not tried.
