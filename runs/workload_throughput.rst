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

Open
----

The goal is missed, and the pending list carries it. At 80 tiles the design would be about 117,000 synthesized
cells, above what one level fits in this machine's sign-off, so the header queues must shrink first; the bank
priority between the outgoing and arriving lookups is the other change to try. The partner model returns sector
credits for a whole tile at its last sector rather than per slot; that does not bind here.
