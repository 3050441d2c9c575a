Workload throughput
===================

Run ``bench-workload``: the top-level bench's ``+test=workload +seed=1`` at an 85.48 ns loop (the bench calibrates
the partner's delay so that one sector credit circulating alone takes 85 ns), sectors counted over an 8,851-cycle
steady window. The specification asks for 1,000 sectors per 1,000 core cycles each way.

Before and after
----------------

=============================================  ====================  ====================
Change                                         outgoing              arriving
=============================================  ====================  ====================
RTL of commit 30b248b                          969                   954
command queue room at three free entries       980                   954
tile-limit check counts crossed acks           964                   952
acknowledgements cross a core cycle sooner     975                   966
deliver_done a cycle earlier                   970                   953
returns leave in the beat of their own cycle   962                   956
all five, commit a7cfb9e                       977                   962
all five, loop at 75 ns                        996                   994
=============================================  ====================  ====================

Each single row is that fix alone; seed-to-seed spread is about 7, so single rows are indicative only. Over seeds 1
to 6 the mean went from 968/961 to 973/967.

Cause
-----

Counters in a debug copy of the bench (build only) showed the west edge stalling on a full command queue in every
lost cycle, behind issue blocked by the tile limit (599 cycles) and by metadata bank conflicts with the arriving
lookup (340). On the arriving side the partner lacked tile credits for 586 link cycles and sector credits for 444.

Under load a tile credit is held 14.8 ns from its header to its acknowledgement, against 8.7 ns for one credit
alone, while a sector credit is held 8.9 ns against 7.3 ns. A tile credit therefore circulates in about 93 ns
(137 core cycles) under load, and 68 tiles of two sectors cover 136. The derivation of the floor of 66 assumed a
tile is held 4 cycles longer than a sector; under load it is about 11, because headers travel up to four tiles
ahead of their sectors, 3- and 4-sector tiles spread the hold, and sectors queue in the arriving buffer.

======================  ==================  ==================  ==================
TILES_IN_FLIGHT         seed 1              seed 2              seed 3
======================  ==================  ==================  ==================
68                      977 / 962           971 / 970           982 / 963
72                      996 / 985           985 / 992           987 / 976
76                      997 / 994           998 / 997           996 / 992
80                      998 / 1000          998 / 999           996 / 998
======================  ==================  ==================  ==================

The variants were built with the default changed in a build copy only, with the bench's partner model sized to
match. From 76 up the sector slots bind rather than the tile credits. Outgoing stays at 996 to 998 even at 80,
held by about 20 cycles of full command queue that come from bank conflicts.

Open after the first round
--------------------------

The goal is missed, and the pending list carries it. At 80 tiles the design would be about 117,000 synthesized
cells, above what one level fits in this machine's sign-off, so the header queues must shrink first; the bank
priority between the outgoing and arriving lookups is the other change to try. The partner model returns sector
credits for a whole tile at its last sector rather than per slot; that does not bind here.

Second round: header queues, 80 tiles and the command queue
------------------------------------------------------------

Commit 14f54c2 sizes the arriving header queue to ``TILES_IN_FLIGHT`` (the partner's tile credits bound it) and
the outgoing one to 16, raises ``TILES_IN_FLIGHT`` to 80 and lengthens the command queue from 8 to 12 entries. It
also registers the crossed acknowledgement count once more before retirement, for timing. Synthesis with the same
script went from 111,570 cells (68 tiles, old queues, the RTL of flow-3) to 89,655 (68 tiles, new queues) and
101,196 (80 tiles, command queue 12). A trial placement at 80 tiles gives 118,480 cells.

The bench of that commit still expects 68 tiles in its SYNC check and partner model. Every run below therefore
used a build copy with the bench's tile count and partner model set to the engine's, and each variant changed
the RTL in its copy only. The loop is 85.48 ns (118 link cycles of partner delay) and the window 8,851 cycles
throughout, except in the last row.

==========================================================  ===========  ===========  ==========  ==========
Variant (outgoing / arriving)                               seed 1       seed 2       seed 3      seed 4
==========================================================  ===========  ===========  ==========  ==========
68 tiles, command queue 8, outgoing header queue 16 or 64   977 / 962    971 / 970    982 / 963
80 tiles, command queue 8                                   998 / 1000   998 / 999    996 / 998
80 tiles, command queue 12                                  1001 / 999   1000 / 997   1001 / 998  1001 / 998
80 tiles, command queue 16                                  1001 / 999   1001 / 997   1001 / 998  1001 / 998
80 / 12, a tile starts on fab_out with one sector buffered  1000 / 999   1000 / 997   1001 / 998  1001 / 999
80 / 12, the arriving lookup always wins a bank conflict    1001 / 999   1000 / 999   1000 / 998  1001 / 998
commit 14f54c2                                              1000 / 998   1000 / 999   1001 / 997  1000 / 999
commit 14f54c2, ``+loop_ns=84.5`` (loop 84.74 ns)           1001 / 1000  1001 / 1000  1001 / 998  1001 / 999
==========================================================  ===========  ===========  ==========  ==========

The two experiment rows are not candidate designs. The early start breaks the rule that a tile is never cut
short at a link reset, and the fixed priority was tried only to see whether bank conflicts hold the arriving
side. The
commit differs from the queue-of-12 row by the acknowledgement register and the restart fix in retirement. In
seed 1 of the commit the partner goes 742 link cycles without a sector credit, and ``fab_out_`` has 13 cycles
with no offer and 11 with no sector in the window.

Reading
~~~~~~~

Outgoing now meets 1,000. The 12-entry command queue rides out the bank conflicts that held it at 996 to 998, and
16 entries do no better.

Arriving stays at 997 to 999, and the 128 sector slots bind. Seed 1 delivers a sector in 8,836 of the 8,851
cycles, so a slot comes back every 128.2 core cycles (86.9 ns) under load, against the 86.8 ns that 128 slots
cover. That is about 1.4 ns of hold that depends on load, on top of the 85.48 ns loop of one credit alone. The
whole-tile start on ``fab_out_`` is not the main cause. Starting a tile with one sector buffered changes nothing
beyond the seed spread, and neither does the bank priority.

The bench sets the partner's delay in whole link cycles, to the first loop at or above 85 ns. That is 85.48 ns
here, and one link cycle less of delay measures 84.74 ns. Whether it should take the largest loop not above
85 ns instead is a question for the testbench. The last row shows that at 84.74 ns arriving gives 998 to 1,000.

Open
~~~~

The workload run still fails on its arriving figure, and the pending list carries it. The source of the extra
slot hold under load has not been found. The outgoing header queue held at most 9 headers in the bench runs
measured, and the arriving one sits at the bound that the partner's tile credits set, so neither depth was
explored further.

Third round: where the load-dependent hold sits
-----------------------------------------------

This round measured the loop piece by piece on the frozen RTL (commit d824e93, bench of 46fdf86) and tried the
one change that the measurements pointed to. The counters were in a debug copy of the bench, bound to the
arriving side of ``rxe_fabric_out``, ``rxe_coherence`` and ``rxe_tile_buffer`` and to the east ports, built in
the build folder only. Figures are seed 1 at the 85.48 ns loop unless a row says otherwise.

What the counters showed
~~~~~~~~~~~~~~~~~~~~~~~~

* ``fab_out_`` lost 37 cycles over the whole run: 13 transfers that carried only a clear tile's command and 24
  cycles with the delivery queue empty while sectors sat in the buffer. No RESEND took a transfer of its own,
  and the issue logic never waited on the buffer, the tiles in progress or completions. Sectors wait for their
  headers, not the other way round: 1 to 4 buffered sectors were unclaimed in most cycles.
* The arriving header at the queue head waited 1,960 cycles for its acknowledgement stamp (distance 1 or 2 in
  1,832 of them) and 553 cycles on a metadata bank conflict. The stamp waits come from the acknowledgement count
  crossing: its Gray register follows the unpacker's registered count, so it steps a link cycle after the header
  queue's write count, and the core side registers the crossed count once more before retiring.
* A sector is held in the arriving buffer 6.53 ns from write to read under load, against 6.14 ns for one
  credit alone, so the engine adds 0.4 ns of hold under load. The engine returns a freed slot 3.49 ns after its
  read, loaded or not. The partner held 1.1 sector credits on average, the one that arrived in the cycle
  included, and sat idle with a credit in only 31 link cycles of the window (25 on a tile credit, 6 on a clear
  tile's header).

Trials
~~~~~~

Each trial is a build copy with one change. The stamp trials change the RTL, the others change only the bench's
partner model or the loop.

==========================================================  ===========================================  ======
Variant, arriving sectors per 1,000 cycles                   seeds 1 to 8                                 mean
==========================================================  ===========================================  ======
frozen RTL, loop 85.48 ns                                    998 999 997 999 997 998 1000 1000            998.5
frozen RTL, loop 84.74 ns (``+loop_ns=84.5``)                1000 1000 998 999 997 1000 998 1000          999.0
count crossing from the unpacker's next count, crossed       998 999 999 1000 999 1000 999 999            999.1
count used without the extra register
stamp hold removed (not a valid design, ownership unsafe)    999 998 999 1000 996 1000 1000 1000          999.0
partner headers ahead up to 8, 16 or 80 tiles, not 4         seeds 1 to 3 only: 997 to 1000               \-
frozen RTL, loop 60.39 ns (``+loop_ns=60``)                  1000 1000 1000 (seeds 1 to 3)                \-
==========================================================  ===========================================  ======

The crossing change removes almost every stamp wait (1,960 cycles to 58) and moves the mean by 0.6, within the
seed spread. Removing the stamp altogether does no better. At 60 ns the slots no longer bind and the arriving
side delivers 1,000, so the arriving path itself can sustain the rate.

Reading
~~~~~~~

No single mechanism holds the arriving side. The 128 slots cover 86.8 ns, the bench's loop is 85.48 ns, and
under load the slot loop grows by about 1.5 ns, spread over the engine's buffer hold (headers processed after
their sectors, bank conflicts, clear tiles that find no spare command field) and the partner's send. The mean
over eight seeds is 998.5 at 85.48 ns and 999.0 at 84.74 ns, with a spread of about three either way. The
frozen RTL stays as it is: the only candidate change moves the figure by less than the spread, so a failing
test gives it no reason. This is the third round of well-founded changes that leaves the goal missed, and the
pending list carries it with its best figure and this cause.

Fourth round: loop rule, per-slot partner credits and the acknowledgement crossing
----------------------------------------------------------------------------------

This round changed the bench twice and then tried the engine once more, in one build copy. Every figure is the workload
run over its 8,851-cycle window. The counters were again in a debug copy of the bench, built in the build folder
only, and seeds 9 to 24 were run on that copy alone.

Bench
~~~~~

The requirement asks for one sector per core cycle for a round trip of up to 85 ns. The bench used to set the
partner's delay to the first loop at or above 85 ns, 85.48 ns at 118 link cycles. Commit 89a4559 takes the largest
loop that does not exceed 85 ns instead, 84.74 ns at 117 link cycles, and fails the run when the calibrated loop is
above 85 ns or more than one link period below it. The check was seen to fail with ``+loop_ns=5``, below the 11.77
ns that the partner gives with no delay at all. The shorter loop alone did not move the mean over eight seeds.

The partner model returned a tile's sector credits together when its last sector arrived. Commit 6bde56d frees each
slot as the partner's fabric takes its sector, one a link cycle once the whole tile is in, as the engine does, and
sends the acknowledgement with the last sector. Seed 1 went from 997 to 1,000 arriving and the eight-seed mean from
998.5 to 999.0. Outgoing stayed at 1,000 to 1,001, and the latency run still gives 6.509 and 6.706 ns.

Engine
~~~~~~

The engine trial changes the acknowledgement crossing, in a build copy of the RTL. The unpacker gives the crossing its count of the coming edge,
so the Gray register steps with the arriving header queue's write count, and retirement compares the synchronized
Gray code with a Gray copy of the retired count, so the core register behind the decode goes. That register was
there because a decoded compare started the bank arbitration path (-10.9 ps at placement). The Gray compare is no
deeper than the registered one. The stamp waits of the header at the queue head fall from 1,344 to 34 cycles per
window (mean of 24 seeds), but the throughput does not move.

The counters show why. With the bench of commit 6bde56d, each cycle in which ``rxe_fabric_out`` issued no
sector was sorted by what held it:

===========================================  ==============  ==============
Cycles per window, mean of seeds 1 to 24     RTL of d824e93  crossing trial
===========================================  ==============  ==============
no sector issued                             13.1            12.4
of them, a clear tile alone                  4.5             3.7
of them, the next header not yet queued      8.0             8.2
stamp waits at the queue head                1,344           34
arriving lookup losing a bank conflict       414             420
write buffer almost full                     130             136
partner without a tile credit (link cycles)  17.2            19.7
===========================================  ==============  ==============

The tile at the head of the delivery queue never waited for its sectors, so the sector slots did not bind at this
loop. Of the other lost cycles, all but 15 over the 24 seeds had the next tile's sectors in the buffer and its
header between its grant and the delivery queue. These are headers that the partner sent together with their first
sector rather than ahead of it, because it had run out of tile credits, and the header path (lookup, decision, skid
and delivery queue) is several core cycles longer than the sector path. With the crossing change, the seeds that
give 997 or 998 have 27 to 45 link cycles without a tile credit in the window, and those that give 1,000 have 1 to
15. Granting headers sooner does not shorten the tile credit's hold either. In seed 1 the mean from a header's
registration to its grant fell from 3.02 to 2.57 ns, and from grant to retirement it grew from 12.72 to 13.37 ns,
because the header then waits that much longer for its sectors. The clear tiles that go alone follow a
single-sector tile, whose only transfer carries its own command, so there is no spare command field for them.

Trials not taken
~~~~~~~~~~~~~~~~

Each trial is a build copy on top of the crossing change and the clear-tile variant (which never fired in the
workload), measured over seeds 1 to 8 (arriving mean).

===============================================================  ======  ============================
Variant                                                          Mean    Outcome
===============================================================  ======  ============================
a clear tile joins the sector-only transfer of the cycle before  999.25  no change, never fired
the arriving lookup always wins a bank conflict                  998.1   worse
lookups not held by the almost-full write buffer (unsafe)        998.8   buffer overflowed in 3 seeds
a decided header skips the empty skid                            998.6   no gain
===============================================================  ======  ============================

The clear-tile variant gave the same figures as the crossing change in all 24 seeds. With it, synthesis gave
101,510 cells, and the worst path of its timing report ran from the delivery queue's read pointer to the landing
register at -285.5 ps, against -275.1 ps for the worst path of the frozen RTL.

Figures
~~~~~~~

Arriving sectors per 1,000 core cycles, with outgoing in brackets for seed 1. The spread is the lowest and highest
of the eight seeds.

===============================================  =============  ===========================  =============
Step                                             Seed 1         Seeds 1 to 8, mean (spread)  Outgoing mean
===============================================  =============  ===========================  =============
RTL of d824e93, loop 85.48 ns, credits per tile  998 (1,000)    998.5 (997 to 1,000)         1,000.4
loop rule, 84.74 ns (89a4559)                    997 (1,000)    998.5 (997 to 1,000)         1,000.5
sector credits per slot (6bde56d)                1,000 (1,001)  999.0 (997 to 1,000)         1,000.5
acknowledgement crossing trial                   1,000 (1,001)  999.25 (998 to 1,000)        1,000.9
===============================================  =============  ===========================  =============

Over seeds 1 to 24 the last two rows give 999.04 (995 to 1,001) and 999.00 (997 to 1,000), so the crossing change
is within the seed spread.

Synthesis ran with the same script and thread count for each column. The layout estimate is the synthesis step's
own estimate of wires, clock trees and port buffers, and the timing report times the netlist with longer wires and
less repair.

======================================  ==============  ==============  ===========================
Synthesis                               RTL of d824e93  crossing trial  trial with a spare guard
======================================  ==============  ==============  ===========================
cells                                   101,231         101,287         100,925
registers                               21,707          21,715          21,715
layout estimate, core_clk               -100 ps         -92 ps          -80 ps
layout estimate, link_clk               -5 ps           -3 ps           met
layout estimate with the clock trees    -1 ps           -2 ps           +3 ps
worst path of the timing report         -275.1 ps       -367.6 ps       -268.2 ps
======================================  ==============  ==============  ===========================

The new link path, from the beat register to the crossing's Gray register, is not among the four worst link paths
of the estimate, which run from the arriving buffer's read count to the packer's adapter credits (+3.2 ps). The
spare guard kept the issue estimate at zero should retirement pass its register, which it cannot, and the trial
leaves it out. Synthesis moves with such small edits. The trial's worst path in the timing report is a ripple
adder in the outgoing buffer's room count, in a module that the change does not touch. Whether the layout closes
was not checked.

Reading
~~~~~~~

At the loop of the rule, with the partner returning credits as the engine does, seed 1 gives 1,000 arriving, and
eight seeds give 997 to 1,000. What still costs cycles is the tile credits at 80 tiles, the top of the parameter's
range, in stretches of small and clear tiles, and the engine's pipeline does not set that. The crossing change is a
valid design and removes the stamp waits, but it moves the figure by less than the seed spread, and over 24 seeds
not at all (999.04 against 999.00). The frozen RTL therefore stays as it is: a change to the frozen design needs a
failing test or a measured gain, and this one has neither. The crossing change was not taken, so it needed no
design review, and its layout was not run.

Sign-off's design and bench checks (``--only design,bench``) pass on the crossing trial, 17 of 17 bench items, with
``bench_loop_ns`` 84.74, ``bench_arriving_sectors_per_kcycle`` 1,000, ``bench_outgoing_sectors_per_kcycle`` 1,001
and the latency figures 6.509 and 6.706 ns. The unit benches pass, 10 of 10. Not checked: the layout of the
crossing change (the flow was not run), ``make model``, mutants and coverage, and a whole sign-off.
