=========================
Poolet-RXE specification
=========================

Poolet-RXE moves boundary tiles between the two dies of a split-frame GPU. Each die renders half of every
frame and carries four engines, one per die-to-die link. Tiles cross in delta color compression form and are
never decompressed. Outgoing tiles come from the L2 fabric on the west edge and leave as link beats on the
east edge, and arriving tiles take the reverse path. On the way the engine keeps a metadata entry for each
boundary tile and a table of the tiles in flight, so that metadata, payload sectors and pending local writes
never disagree.

The block is one level, ``poolet_rxe``, timed and signed off flat in ASAP7. Its ports, encodings and registers
are given in *Poolet-RXE interface*. Figures that rest on the kit's typical-only SRAM views are estimates and
are marked so.

Clocks and domains
==================

=============  =========  ==========  ======  ===============  ============================
Clock          Frequency  Period      Enters  Reset            Source
=============  =========  ==========  ======  ===============  ============================
``core_clk``   1.475 GHz  677.9 ps    west    ``core_rst_n``   GPU core PLL
``link_clk``   1.6 GHz    625 ps      east    ``link_rst_n``   die-to-die adapter
``ring_clk``   250 MHz    4 ns        north   ``ring_rst_n``   register ring
``scan_clk``   100 MHz    10 ns       south   none             test controller
=============  =========  ==========  ======  ===============  ============================

The three functional clocks are asynchronous to each other. Most of the design runs on ``core_clk``. The
flit packer and unpacker and the link session run on ``link_clk``, and the ring node on ``ring_clk``. The
tile buffers and header queues are written in one fast domain and read in the other.

Normal operation
================

A tile is named by its 32-bit tile address and carries 0 to 4 compressed sectors of 64 bytes. A tile with no
sectors is a clear tile and travels as metadata alone. Every west transfer and every link beat has a 64-bit
command (or header) word and a 512-bit sector, and each is marked valid on its own inside the word. A tile's
command normally rides with its first sector. A command without a sector of its own rides in the command
field of any later transfer, so clear tiles cost no sector slot. The sector ownership rule decides which tile
a sector belongs to: the oldest command, counting the one in the same transfer, that still lacks sectors.

Outgoing path
-------------

1. ``rxe_fabric_in`` registers the transfer at the west edge, decodes the command, writes the sector into the
   outgoing tile buffer and passes the command to the coherence pipeline.
2. ``rxe_coherence`` queues the command, searches the arriving table for the same tile (rule 2), reads the
   tile's metadata entry and builds the header with the next version (rule 1). It allocates an outgoing
   tracker entry and writes the metadata back through the write buffer.
3. The header enters the outgoing header queue. The queue's write pointer and the tile buffer's write pointer
   cross to the link domain as Gray counts.
4. ``rxe_flit_pack`` pops the header, reads the sector slots from the buffer and launches beats on
   ``d2d_tx_``, one per adapter credit and one partner sector credit per sector.

Arriving path
-------------

1. ``rxe_flit_unpack`` registers every beat at the east edge and returns its adapter credit on
   ``d2d_rx_credit`` one cycle later. A TILE header enters the arriving header queue with its acknowledgement
   stamp, and a sector is written into the arriving tile buffer. Returned credits and acknowledgements are
   taken from the header's count fields.
2. On the core side the header is searched against both tracker tables, leaving out the outgoing entries that
   its stamp acknowledges (rule 10), and has its version checked (rules 3 and 6). It then allocates an arriving
   entry.
3. ``rxe_fabric_out`` starts the tile on ``fab_out_`` only once all of its sectors are in the buffer, so a
   tile is never cut short on the west edge. A tile that is stale or in ownership error is drained, that is,
   its slots are read and dropped. Sectors are read one per cycle into the ``fab_out_`` register or a
   two-entry skid behind it.
4. When the fabric has taken the last sector, the metadata is written (or invalidated, rule 5), the entry
   retires and its acknowledgement goes back to the partner.

Metadata
--------

The metadata cache holds 1,024 entries in four banks of ``fakeram_256x64``, direct mapped. Bank and row come
from a fold of the 32-bit tile address to 10 bits, chosen so that boundary columns (strides of 240, 480 and
1,920 tiles) and powers of two spread over all four banks. A testbench needs the fold to predict misses, so
its formula is given in *Poolet-RXE interface*. The entry stores the full address, so an alias reads as a
miss. An entry holds the valid bit, the tile address, compression mode, sector count, clear-color
index and an 8-bit version.

Write-backs wait in a small write buffer for a free bank cycle, and every lookup is bypassed from the write
buffer by bank and row, so a lookup always sees the latest write. When an arriving write and an outgoing
write-back reach one index at the same edge, the outgoing write-back wins. An outgoing and an arriving lookup
on one bank in one cycle are a bank conflict, and one of them waits a cycle. After every reset the cache is
swept in 256 cycles, all four banks at once.

Pending-write tracker
---------------------

``rxe_tracker`` holds two tables of ``TILES_IN_FLIGHT`` entries, one outgoing and one arriving. An entry holds
the tile address, its version and a stale flag. Both tables allocate and retire in order, so acknowledgements
are plain counts. Four searches run every core cycle:

* the outgoing key against the arriving table (rule 2),
* the arriving key against both tables and the command queue (rules 3 and 6),
* the snoop key against both tables and against every accepted command that has no entry yet (rules 4 and 5),
* the key of a newly accepted command against the outgoing table, the older queued commands and the RESENDs
  not yet handed to ``rxe_fabric_out`` (rule 12).

Each search compares its key with every entry and registers one match bit per entry in the same cycle. The
match bits are reduced in the next cycle. Each search also compares with entries allocated in the same and
the previous cycle, which are not yet in the registered match bits. Every key register is replicated, one
copy for each group of at most 17 entries (five groups of 16 at 80 entries), because one copy cannot drive
the 160 comparators of two 80-entry tables in a cycle.

Coherence rules
---------------

1. An outgoing tile reads its metadata entry. Its header carries the old version plus one, or version zero
   with ``fresh`` set on a miss. The entry is written back with the command's metadata and that version.
2. An outgoing command whose tile has a live arriving entry waits until that entry retires. Its lookup is then
   replayed, so it reads the metadata that the arriving tile wrote.
3. An arriving tile allocates an arriving entry when its header reaches the core side, and its version is
   checked then. A tile that is neither ``fresh`` nor newer than the cached version is drained without any
   ``fab_out_`` transfer and acknowledged. A newer tile is delivered on ``fab_out_``, and its metadata is
   written once the fabric has taken its last sector. The entry then retires and is acknowledged.
4. A snoop that hits an outgoing entry marks it stale. When a stale entry retires, the engine sends a
   ``RESEND`` command for the tile on ``fab_out_``.
5. A snoop that hits an arriving entry cancels that tile's metadata write, and the cache entry at the tile's
   index is invalidated when the arriving entry retires, whatever tile it holds and whether the copy was
   delivered or drained. A snoop registered at the edge before the entry's retirement edge, or at any later
   edge, no longer applies. For a delivered tile with no earlier completion pending, that is the edge at which
   the fabric takes the tile's last transfer.
6. An arriving tile whose address hits a live outgoing entry is an ownership error. It is drained without any
   ``fab_out_`` transfer, acknowledged and counted, so sectors and metadata are delivered together or not at
   all. An outgoing command counts as owned from the cycle it enters the command queue, so an arriving tile
   that meets it there is drained as an ownership error too, and the command goes ahead. Otherwise the tile
   would be delivered, the command would wait under rule 2 and then write back metadata that describes the
   sectors it captured before the delivery.

The following rules complete them.

7. A snoop also compares with every accepted command that has no tracker entry yet (input stage, command
   queue, lookup pipeline and a rule 2 wait). A hit sets the stale flag that the entry gets when it is
   allocated. A snoop registered in the same cycle as a command applies to it, and one registered earlier
   does not.
8. An arriving tile that hits live arriving entries of the same tile is checked against the youngest of them
   instead of the cached entry, because their metadata is not written yet. The reference of an entry is what
   the cache will hold after it retires: a delivered entry gives its own version, a drained entry keeps the
   version it was checked against, because it writes nothing, and a stale entry gives none.
9. Versions compare in serial-number arithmetic on 8 bits: a version is newer when (new - old) mod 256 lies in
   1 to 127. A ``fresh`` tile is always newer.
10. The arriving header queue stores with each TILE header the cumulative count, modulo 256, of
    acknowledgements received up to and including its beat. The header's owner search leaves out the outgoing
    entries that this count acknowledges and that have not retired yet, so the header need not wait for their
    retirement. The core side retires no outgoing entry beyond the stamp of the header at the head of the
    queue until that header has been searched, so a header that waits behind ``fab_out_`` is not overtaken by
    the acknowledgements of later beats. Without the first half, a tile that the partner took, updated and
    sent back could overtake its own acknowledgement and be dropped as an ownership error. That also needs each sender to keep the
    acknowledgement order given in *Poolet-RXE interface*, section Credits and acknowledgements. The packer
    keeps it by sending a header only in a beat that carries every acknowledgement owed when the header
    reached the head of the outgoing queue. An arrival retired before the command is among them, because its
    count crosses from the retirement edge and the command spends at least five core edges in the coherence
    pipeline before its header is queued.
11. A count that crosses between the clocks (acknowledgements received, arrivals retired, buffer and queue
    pointers) crosses as a Gray counter that steps by at most one per source cycle toward a pending total kept
    in the source domain. A header that returns several acknowledgements at once therefore never changes more
    than one bit of a crossing bus on one edge.
12. A command accepted for a tile carries the newest data of that tile, so it supersedes every older copy.
    When it enters the command queue, the stale flags of older live outgoing entries and older queued commands
    for its tile are cleared, and every RESEND for the tile not yet offered on ``fab_out_`` is dropped, in the
    coherence pipeline and in ``rxe_fabric_out`` alike. A RESEND already offered is not withdrawn, and the
    fabric takes the command as its answer. Without this rule a RESEND from an older copy can reach the
    fabric after the partner has updated the tile from the newer copy, and the fabric then sends old data over
    the partner's update. A snoop compared after the clear marks the copies again, and where a clear and a
    snoop meet one entry in a cycle the clear wins, because the snoop also marks the new command.

An arriving entry advances the count of retired arrivals (``arrivals_retired``, which gives the
acknowledgements) at its retirement edge, one edge before its metadata write enters the write buffer. The
crossing is given the count of the coming edge, so its Gray register steps at that same edge. This shortens
the tile-credit loop, and no lookup misses the write, because every lookup merges the write buffer one cycle
after its read.

These rules are a protocol of the block, so they are model-checked before the tracker and metadata RTL is
written. *Protocol models* gives what the two models cover, what they leave out and what they found. Rule 12
and the answer to SYNC(1) in HEARD (section Link session) come from faults that the message model found.

Decisions taken with the models
-------------------------------

The models needed some behaviour that the rules above leave open. These decisions are part of the
specification.

D1
    The reference of the youngest live arriving entry is what the cache will hold after it retires (rule 8).
D2
    A metadata miss accepts any arriving version, since there is nothing to compare it with.
D3
    After a restart the tiles in flight are dropped without a RESEND. The GPU must send again every boundary
    tile that it wrote last, once ``fab_in_ready`` rises (see *Poolet-RXE integration notes*). Without that
    the dies can disagree for good.
D4
    A die writes a tile only when it holds the newest data and no copy of that tile is on its way to it.
    Under this ownership rule, with both engines keeping the acknowledgement order of rule 10, rule 6 never
    fires. With one write that breaks it, sectors and metadata still stay together, but the two dies may keep
    different data for that tile.
D5
    The stale bit that removes an arriving entry's reference is set two edges after its snoop key is loaded,
    so a check in between can still use that reference. Under D4 either outcome is safe, and the pipeline
    model accepts both.

Flow control
------------

There are two layers. The adapter grants beats by pulses on ``d2d_tx_credit``, and the engine returns
``d2d_rx_credit`` for every beat it registers, which it always can, because every beat is taken.

End to end, the sender holds two kinds of credit for the partner's arriving side:

* sector credits, one per free arriving sector slot (128 at session start),
* tile credits, at most min(own ``TILES_IN_FLIGHT``, the partner's advertised tile count, ``OUT_TILE_LIMIT``)
  outgoing tiles unacknowledged.

A sector slot is freed when the core side reads it, delivered or drained, and a tile credit comes back when
the arriving entry retires. Both return in the 3-bit count fields of any beat going the other way, starting
with the beat of the link cycle in which their crossed count steps. When there is nothing else to send, a
header-only NONE beat carries them. The link runs 8.5% faster than the core (1.6 / 1.475 = 1.085), so at one
sector per core cycle about 7.8% of link cycles are free for NONE and SYNC beats.

Link session
------------

The link session (``rxe_link_session``, link domain) makes both engines agree on when credits start. Each
engine repeats SYNC beats until it has heard the partner and the partner has heard it, and only then goes to
UP, where tiles and returns flow. A SYNC advertises the sender's arriving slots and its ``TILES_IN_FLIGHT``,
and the credits start from that advertisement. A SYNC with the heard bit clear received in UP means that the
partner has restarted, so the engine drops to QUIET and restarts its own core side. After entering QUIET an
engine waits 256 link cycles (160 ns) before it listens. That is longer than any beat's one-way flight, so
every beat sent before its restart is gone by then. After a session has been UP, the engine also waits to
see ``core_ready`` low, that is, for its core side to restart, before it leaves QUIET.

An engine that goes UP from LISTEN or HEARD on a SYNC with heard set sends one SYNC(1) ahead of anything
else. The partner may have gone UP on our SYNC(0) before its own periodic SYNC(1) left, and without this
answer our engine would wait in HEARD for ever while the partner, in UP, sends no more SYNC beats. The states
and beats are given in *Poolet-RXE interface*, section Link session.

The session state crosses to the core as the synchronized level ``link_up``, and the core's readiness crosses
to the link as ``core_ready``. ``link_up`` is held high for at least four link cycles, longer than three core
cycles, so the core always sees a session that rose and restarts after it. Each side starts nothing new
while the other side's synchronized level is low: ``rxe_fabric_out`` starts no tile or RESEND and the
arriving header queue offers no header without ``link_up``, and the packer sends no TILE or NONE beat
without ``core_ready``. A reset of one side restarts the crossed counts, and the level falls before the
invalid counts can reach this logic.

The hold shows at the ports when the session leaves UP. Take the link edge on which the state register leaves
UP as edge 1. The SYNC(0) of the QUIET entry is on ``d2d_tx_`` from edge 3, and ``link_up`` falls on edge 5,
two link edges later. With the west edge at a tile boundary, ``fab_in_ready`` then falls on the fifth core
edge after link edge 5: two synchronizer flops, the core's own ``link_up`` flop, the restart state and
``west_open``, and ``fab_in_ready`` itself. The testbench clears ``LINK_CTRL.enable`` with the west edge idle and
checks that core edge exactly.

Resets and restart
==================

Each reset port is asserted asynchronously and released through a two-flop reset bridge in its own domain, so
a domain leaves reset on the second rising edge of its clock after its port rises. Every other flop has a
synchronous reset from its bridge, or none where its value does not matter after reset (data pipelines and
SRAM data). The output data registers (``fab_out_data`` and ``d2d_tx_payload``) are reset to 0 all the same,
so that every output is 0 in reset. Logic that faces a port is reset only by that port's own domain, because
the neighbour on that port keeps running. No port takes a transfer while the logic behind it is in reset.

Core restart
------------

The core side restarts after a core reset and whenever ``link_up`` falls.

1. ``rxe_fabric_in`` keeps taking transfers, and drops them, only while an accepted command still lacks
   sectors. ``fab_in_ready`` goes low at the first tile boundary where none does. Clearing
   ``CORE_CTRL.west_enable`` closes the west edge the same way. A fabric that always sends the next command
   ahead of the last sectors of the tile before it never reaches such a boundary, so it must let one through
   (see *Poolet-RXE integration notes*).
2. ``rxe_fabric_out`` still sends the transfer offered on ``fab_out_`` and up to two transfers already read
   behind it, with the tiles and RESENDs they start, and finishes the tiles in progress. Step 3 waits until
   they have gone. Nothing else starts until ``link_up`` rises again, and queued ``RESEND`` commands are
   dropped.
3. Once ``link_up`` is low and the link side requests no restart, both tracker tables, the command queue and
   the delivery and resend queues are cleared. The arriving header queue and tile buffer are drained by moving
   their read pointers to their write pointers.
4. The metadata cache is swept in 256 cycles with ``fab_in_ready`` low.
5. ``core_ready`` rises. When ``link_up`` rises, ``fab_in_ready`` may rise.

A core reset alone starts at step 3, because the west logic is reset with it. Tiles that were in flight when
a restart began are dropped without ``RESEND``, in both directions (decision D3).

A link reset returns the link side's counts of the arriving header queue and tile buffer to zero, while the
core keeps its read counts. So from its reset the session raises a restart request. The core answers it while
it waits before step 3, draining, and stays there until the request falls. A core that is past step 3, or
waits for ``link_up`` after step 5, goes back to wait before step 3. The session leaves QUIET only once it
has seen ``core_ready`` low after the answer. The sweep that follows outlasts the 255 core cycles in which a
drained read count crosses back to the link side, so no such step is taken for a freed slot once the session
is UP.

After a core reset alone every step takes a fixed number of core cycles. Counting core edges from the one after
``core_rst_n`` rises, the domain leaves reset on edge 2, the west edge reports idle on edge 3, the restart
clears on edge 4 and starts the sweep on edge 5, the sweep writes its 256 rows on edges 6 to 261, and
``core_ready`` rises on edge 262. If the session has already spent its 256 cycles in QUIET by then, as it has
after a core reset of 20 cycles, it enters LISTEN on the third link edge after core edge 262 (two synchronizer
flops and the state register) and sends its SYNC(0) from the fifth (the SYNC request and the beat's stage
register). So ``d2d_tx_`` shows that SYNC(0) from link edge 5 after core edge 262, and the testbench checks that
edge exactly. A synchronizer on silicon can add one link cycle.

Reset of one domain alone
-------------------------

Core reset alone
    The core side, the core-facing half of every crossing and the west ports are reset. ``core_ready`` falls,
    so the session goes to QUIET and sends SYNC(0), and the partner's session drops to QUIET and restarts its
    own core side. The link side keeps taking beats from the adapter, drops them and returns their
    ``d2d_rx_credit``. After the release the core runs steps 3 to 5, and the two sessions come up again
    through LISTEN and HEARD.

Link reset alone
    The link side and the link-facing half of every crossing are reset. ``link_up`` falls in the core, which
    restarts from step 1. The west edge finishes the transfer sequence in progress, so the fabric never sees
    a tile cut short. Beats and adapter credits that arrive while the link domain is in reset are not taken.

Ring reset alone
    Only the ring node is reset. Configuration lives in the fast domains, so traffic goes on with the
    configuration it had. Ring words that arrive while the node is in reset are lost.

Two engines need not leave reset together. The one that comes up first stays in LISTEN and repeats SYNC(0)
until the other one answers, and neither takes credits or tiles from before the other's restart.

Test modes and clock controllers
================================

============  =================  ===============  ===============================================================
Mode          ``dft_test_mode``  ``dft_scan_en``  Clocks seen by flops and SRAMs
============  =================  ===============  ===============================================================
func          0                  0                core, link and ring domains on their own clocks
shift         1                  1                every flop and SRAM on ``scan_clk``
capture       1                  0                core and link get two full-rate pulses per ``dft_trigger``
                                                  edge, ring flops capture on ``scan_clk``
============  =================  ===============  ===============================================================

Each fast clock passes through its own controller, ``rxe_occ``, placed at the clock's entry. The controller
is a glitch-free mux between the functional clock and ``scan_clk``. Each side has one of the kit's integrated
clock gates, and the two gate outputs meet in one OR cell, so the clock path holds one gate and one OR, about
31 ps at SS. A side's gate opens only while its own request is high and the other side has been seen off
through a synchronizer in this side's clock. In capture the functional side's request is high for exactly
two functional cycles after each rising edge of ``dft_trigger``, which is synchronized into the functional
clock by two flops, so the same gate that selects the clock also cuts the two pulses. No pulse starts while
``dft_scan_en`` is high. ``ring_clk`` has the same mux, selected by ``dft_test_mode`` alone. So in capture the ring
node runs on ``scan_clk``, and it forwards a word for another node one ``scan_clk`` cycle after it registers it. In test mode
each reset bridge passes its reset port straight through, so the tester controls resets.

``scan_clk`` has a tree of its own from the south port to the scan side of the three multiplexers. It is built
in shift mode, where every multiplexer passes ``scan_clk``, so its branches into the core, link and ring
controllers are balanced by the trees behind each multiplexer. The ring's tree is the shortest, so its branch is
delayed on purpose.

Because each side waits to see the other side off in its own clock, ``scan_clk`` must keep running in
capture. The rules that this sets for the tester are given in *Poolet-RXE integration notes*, section Scan
and test.

The two controllers pulse with no fixed alignment, so core-to-link and link-to-core paths are not captured at
speed. In capture they keep the bounded crossing constraint of functional mode, with that reason written
beside it.

The flow stitches 32 scan chains by location onto ``dft_scan_in`` and ``dft_scan_out``. A chain does not end
on the first flop of a synchronizer, and a lockup latch is placed where a chain passes from one clock tree to
another.

Memories
========

=======================  ==========================  =====  ==============  =======================
Use                      Macro                       Count  Size (um)       Clocks
=======================  ==========================  =====  ==============  =======================
metadata cache           ``fakeram_256x64``          4      16.72 x 42.0    core
outgoing tile buffer     ``fakeregfile_128x64``      8      8.36 x 33.6     write core, read link
arriving tile buffer     ``fakeregfile_128x64``      8      8.36 x 33.6     write link, read core
=======================  ==========================  =====  ==============  =======================

Each macro sits behind a wrapper, ``rxe_sram_sp_256x64`` or ``rxe_sram_2c_128x64``. Sector slot k of a tile
buffer is address k of its eight SRAMs, and SRAM j holds bytes 8j to 8j+7 of every sector. The write mask
pins are tied high. A slot is read only after its write pointer has crossed, so the write and read clocks
never meet on one address.

The kit gives both macros a typical-only timing view: 218 ps clock-to-output and 50 ps setup and hold. We
budget them at 240 ps, and the constraints derate the two-clock macro by 10%. Every figure that rests on these
views is an estimate. The kit's simulation models do not fit (the single-port one ORs writes, and the
two-clock one has other ports), so the project has its own.

Floorplan
=========

The outline is a rectangle whose west and east edges are 1.5 times the north and south edges. The plan is
145 um wide and 217.5 um tall (31,540 um2). It holds about 12,400 um2 of cells and 7,300 um2 of macros
(4 x 702 plus 16 x 281), so utilization starts at 62.5%, against the 63% that sets the outline. The design
came out larger than planned (section Cell count), and the outline is frozen at 165.456 x 248.130 um (section
RTL freeze and outline).

The die is split into two lanes. The outgoing lane runs west to east in the north half, and the arriving lane
runs east to west in the south half.

=============  ========  =====================================================================================
Band           Width     Contents
=============  ========  =====================================================================================
west           15 um     ``fab_in_`` registers in the north half, ``fab_out_`` in the south half, the core
                         clock controller at the middle of the edge
centre-west    70 um     tracker and metadata pipeline between the lanes, two metadata SRAMs on each side with
                         their pin edges facing the tracker
centre-east    45 um     buffer column: sixteen 128x64 SRAMs in four rows of four, outgoing in the two north
                         rows and arriving in the two south rows
east           15 um     packer in the north half by ``d2d_tx_``, unpacker in the south half by ``d2d_rx_``,
                         the link clock controller at the middle of the edge
=============  ========  =====================================================================================

The ring node sits near the ``cfg_`` pins on the north edge, and the scan ports are on the south edge.

In the buffer column each row is two mirrored pairs. A pair stands back to back, so its pins face outward:
the west pair's west pins face the centre-west logic, the east pair's east pins face the east band, and the
inner pins face a channel of at least 10 um between the pairs. A row is then 4 x 8.36 + 10 = 43.4 um wide.
Four rows of 33.6 um with 2 to 3 um of M4 channel between them take about 141 um of height. Only M6 crosses the
macros east to west, so the supply grid puts no straps on M6, only the landings of its stacks from M5 to M8.
Global routing still ends with a few tracks of overflow, in the strip between the metadata flanks and not over
the column (section IR drop).

Pins and layers
---------------

=====  =======================================  =====  ======
Edge   Ports                                    Pins   Layers
=====  =======================================  =====  ======
west   ``fab_*``, ``core_clk``, ``core_rst_n``  1,191  M4, M6
east   ``d2d_*``, ``link_clk``, ``link_rst_n``  1,158  M4, M6
north  ``cfg_*``, ``ring_clk``, ``ring_rst_n``  36     M5, M7
south  ``dft_*``, ``scan_clk``                  68     M5, M7
=====  =======================================  =====  ======

The west edge offers 4,531 M4 tracks and 3,398 M6 tracks over its 217.5 um, so 1,191 pins on the two layers
take about one track in six. West and east pin order follows the SRAM that each byte lane feeds, so the
512-bit buses do not cross one another.

Signals route on M1 to M7. The supply grid has rails on M1 and M2, straps on M5, and the main grid on M8 and
M9, which carry no signals. Each SRAM has a grid of its own, wide M5 straps over the macro that meet every M4
supply bar and drop onto each M8 strap that crosses it. M6 and M7 carry no straps. The block's supply pins are
on M9.

Timing budget
=============

All figures are at SS (0.63 V, 100 C), in ps. An RVT scan flop has 80 to 110 ps clock-to-output and about
35 ps setup, LVT 60 to 85 ps and SLVT 48 to 70 ps. The table takes a typical load on the launching flop.

========================  =========  =========  =========  =========
Item                      Core, RVT  Core, LVT  Link, RVT  Link, LVT
========================  =========  =========  =========  =========
period                    677.9      677.9      625        625
flop clock-to-output      95         60         95         60
flop setup                35         30         35         30
setup uncertainty         20         20         20         20
OCV on the unshared tree  15         15         15         15
5% OCV on the rest        24         26         22         24
left for logic and wire   489        527        438        476
========================  =========  =========  =========  =========

The paths that decide the design:

* Tracker search. A 32-bit compare and a reduction to one match bit per entry, registered in the same cycle,
  behind a replicated key register.
* Metadata read. The SRAM's 240 ps clock-to-output goes straight into a register, leaving about 370 ps of
  wire and setup margin. Compare, bypass and version increment take the next cycle.
* Buffer column. West input registers to the SRAM write pins (50 ps setup) and SRAM read data to the
  packer's payload register, each crossing up to 90 um. The read side leaves about 300 ps for the wire at the
  link period.
* ``fab_out_ready``. It drives the load enable of the ``fab_out_`` registers and the skid pointers directly,
  and is the only input that is not registered at its port. A ready registered one cycle late would let the
  fabric take the same transfer twice. Its 300 ps input budget leaves about 330 ps, before OCV, to fan out to
  some 580 enables.
* Hold into the SRAM pins at every corner (below).

The tracker and metadata cones are mapped in LVT first. SLVT is used only where a path needs it, against the
35% limit.

Crossings
---------

Payload crosses inside the tile buffer SRAMs. Pointers and counts cross as Gray counters through two-flop
synchronizers, and header queues are flop arrays with Gray pointers. Configuration registers live in the
domain that uses them, and the ring node reaches them through a four-phase request and acknowledge handshake,
in which the target refuses a request that it saw raised across its own reset.
Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. A Gray
bus is bounded at 500 ps, below the faster period less skew (625 - 60 = 565 ps), so that of two successive
steps, launched at least one source period apart, the first has landed before the second can. Only one bit
of the bus can then be in flight at a sampling edge. Rule 11 keeps every Gray count to one step per source
cycle, which the bound relies on. No clock groups and no false paths are set between functional clocks.

The header queues and tile buffers step the Gray register of their write count on the same edge that writes
the entry or slot. The reader reads the entry only after the new count has passed both synchronizer flops,
so the entry is stable well before it is read.

A reset of the source domain alone sends a count crossing's destination back to 0, while the destination
keeps its own counts. Its users allow for this. The tile buffers show no room and nothing to read while the
two counts disagree by more than the buffer holds, the packer and ``rxe_fabric_out`` stop on the synchronized
``core_ready`` or ``link_up`` before the invalid count reaches them, and the restart drain lines the counts
up again.

Sizes and margins
=================

Round trip and loop cover
-------------------------

The round trip is measured with one credit circulating alone, on single-sector tiles. It runs from the cycle
our fabric accepts the sector whose slot frees the credit to the cycle it accepts the sector that used the
credit next. It therefore includes our own pipelines in both directions and the partner's. The requirement is
one sector per core cycle for a loop of up to 85 ns, that is 85 / 0.6779 = 125.4 core cycles.

The testbench's partner model adds the flight between the dies in whole link cycles, the same each way to
within one cycle, so the loop can only be set in steps of about one link period. The workload run takes the
largest arriving loop that does not exceed 85 ns, and it fails when the loop it measures is above 85 ns or more
than one link period (0.625 ns) below it. The outgoing loop is measured the same way on our sectors, with the
partner keeping back all but one of its sector credits, and is set to the largest value within 85 ns by the
time the partner's fabric waits before it takes a sector. The workload run fails when that loop is more than
one link period below 85 ns, or above it with no wait at all. The bench gives 62 link cycles of flight each way
(adapter included), an arriving loop of 84.74 ns, a wait of 8 link cycles and an outgoing loop of 85.00 ns
(bench-28).

A sector credit circulates in exactly the loop. 128 sector slots therefore cover 128 cycles, or 86.8 ns,
which leaves 2.6 cycles (1.8 ns) of margin over 85 ns. That margin is why no stage can be added to either
path: one more core stage on each side would eat most of it.

A tile credit is held longer than a sector credit by the time E from the tile's first delivered sector to the
retirement of its arriving entry:

* its later sectors on ``fab_out_``, one cycle for a two-sector tile,
* after the last sector is taken, the delivery-done pulse, the metadata write into the write buffer and the
  retirement, three cycles as planned.

So E = 4 cycles, and with the 85 ns loop a tile credit comes back every 129.4 cycles. At an average of two
sectors a tile, one sector per cycle needs half a tile per cycle, so T tile credits carry 2T / 129.4 sectors
per cycle. With 64 that is 0.989, which is why the first plan's 64 entries fell short.

We size the tile table so that it is never the tighter of the two credits: it must cover the same 128-cycle
loop as the sector slots, plus E. That gives ``TILES_IN_FLIGHT`` >= (128 + 4) / 2 = 66, the floor for one
credit alone. At 66 the tile credits cover 86.8 ns, the same as the slots, and the plan set 68 to leave four
cycles in case E grew. The size is chosen between the floor and 80 to come nearest 82,000 placed cells. If the
design is over 82,000 at the floor, the planned size is corrected and the tables stay at the floor. Measured
under load the floor is 80 (below), so ``TILES_IN_FLIGHT`` is 80.

Measured loop cover
~~~~~~~~~~~~~~~~~~~

The workload run of the testbench (``+test=workload``, seed 1) keeps both fabrics full and counts sectors over a
steady window of 8,851 core cycles. Its partner sends a TILE header only once the tile before it has sent its
last sector, in the beat of its own first sector when it holds a sector credit and alone otherwise, and returns
credits and acknowledgements in its next beat. Its fabric takes our tiles in order, one sector per core cycle,
and acknowledges a tile 4 link cycles after taking its last sector. Our fabric sends each command with its first
sector. The judged run sends tiles of two sectors, at boundary-tile addresses with local writes in 1% of the
cycles, and gives 1,001 outgoing and 1,000 arriving sectors per 1,000 core cycles (bench-28).

The derivation above holds for one credit alone but not under load. An earlier version of the bench, whose
partner sent headers up to four tiles ahead of their sectors, measured the credits' hold at our own ports at 68
entries, from the registered header (or sector) to the beat that returns its acknowledgement (or sector credit):

======  ================  ===============================
Credit  One credit alone  Workload
======  ================  ===============================
tile    8.67 ns           14.83 ns (21.9 core cycles)
sector  7.34 ns           8.93 ns
======  ================  ===============================

Under load a tile credit is held about 11 core cycles longer than a sector credit, not the 4 of E. Headers go
out ahead of their sectors, tiles of three and four sectors spread the hold, and sectors queue in the arriving
buffer. A tile credit then comes back about every 137 core cycles, while 68 tiles of two sectors cover 136, so
the floor of 66 is too low. The same bench with other table sizes, at a loop of 85.48 ns (outgoing / arriving):

===================  ==========  ==========  ==========
``TILES_IN_FLIGHT``  seed 1      seed 2      seed 3
===================  ==========  ==========  ==========
68                   977 / 962   971 / 970   982 / 963
72                   996 / 985   985 / 992   987 / 976
76                   997 / 994   998 / 997   996 / 992
80                   998 / 1000  998 / 999   996 / 998
===================  ==========  ==========  ==========

From 76 entries up, the sector slots bind rather than the tile credits, so the measured floor is 80 entries, the
top of the parameter's range, and ``TILES_IN_FLIGHT`` is 80. The design is over 82,000 placed cells at that floor
(section Cell count), so the planned size is corrected and the tables stay at 80. Metadata bank conflicts between
the two lookups filled the command queue at 80, so it has 12 entries, with room still signalled at three free.

With the partner of the workload run, the sector slots are what binds. The loop is set with one credit alone,
and the partner then sends each header alone, ahead of its sector. Under load it more often holds a credit when
a tile is done, and the header rides with its first sector, whose slot is then held along the header's path: the
lookup, the decision and the delivery queue, two core cycles longer than the sector's own path to ``fab_out``.
128 slots cover 128 core cycles against a loop of 125, so the header path must add no wait of its own. It has
none without contention. The header does not wait for outgoing retirement to reach its stamp (rule 10), a
decided header goes straight to the delivery queue when the skid is empty, and on a bank conflict the arriving
lookup goes first unless the outgoing one has lost three conflicts in a row or the command queue is more than
half full.

With both directions offered at full rate, the figure depends on the mix and on whether the fabrics send a
command with its first sector, as above, or up to four tiles ahead of it. With its first sector, a clear tile's
command goes with the next sector or alone (with sectors), or with a later sector of another tile, the next tile
with sectors going first at a tile boundary (clear filled); the partner's fabric takes a clear tile's command
at its next transfer and spends no transfer on it. Every row but zero to four with sectors has the west fabric
fill every transfer (``make throughput-mixes``: the loop set as above, random tile addresses or the
boundary-column strides, a 10,000-cycle window after 4,000 cycles, seeds 1 to 8, mix-29):

=========================  =================  =====================  =====================
tile sizes                 commands           outgoing, mean (low)   arriving, mean (low)
=========================  =================  =====================  =====================
one to three sectors       with sectors       999.9 (999.5)          999.0 (998.1)
one to three sectors       ahead of sectors   999.7 (999.1)          1,000.0 (1,000.0)
two sectors                with sectors       1,000.0 (1,000.0)      999.6 (999.0)
two sectors                ahead of sectors   1,000.0 (1,000.0)      1,000.0 (1,000.0)
boundary-column strides    with sectors       999.8 (999.4)          999.0 (997.9)
boundary-column strides    ahead of sectors   999.8 (998.6)          1,000.0 (1,000.0)
zero to four sectors       with sectors       969.3 (967.9)          988.3 (986.9)
zero to four sectors       clear filled       992.6 (989.1)          988.6 (987.4)
zero to four sectors       ahead of sectors   991.8 (986.6)          996.6 (995.5)
arriving alone             either             \-                     1,000.0 (1,000.0)
=========================  =================  =====================  =====================

So tiles of two sectors reach 1,000 in both directions on the judged run and within 1 of it in the mixes, and
commands sent ahead of their sectors give 1,000 arriving for every mix but zero to four. With commands on their
first sectors, tiles of one to three sectors fall 1 to 2 short arriving. The buffer then runs empty now and
then, and a header that arrives with its first sector shows the two cycles of its path. Tiles of zero to four
sectors give 992.6 outgoing and 988.6 arriving with a west fabric that fills every transfer (clear filled).
Outgoing, the engine is held at its tile limit: 80 tiles in flight cover the loop of 125 core cycles at one
sector a cycle only while tiles average 1.56 sectors or more, and stretches of clear and one-sector tiles fall
below that. ``TILE_CREDIT_WAITS`` counts 93 cycles a window, and ``fab_in_ready`` is low under an offer in 78;
commands sent ahead of their sectors are held the same way (991.8). Arriving loses the ``fab_out`` transfers
that carry a clear tile's command alone, when no arriving tile is in progress for it to ride with (66 a
window), and the waits of the partner at the advertised tile count (25 link cycles a window). The 969.3
outgoing of the row with sectors is the figure of a west fabric that sends such a command in a transfer of its
own, not the engine's bound. The run record *Throughput with headers sent with their first sector* gives the
steps.

Header bit budget
-----------------

The link header is exactly 64 bits: kind 2, sector valid 1, unused 3, heard 1, sector credits 3,
acknowledgements 3, fresh 1, version 8 and the 42 tile field bits (address 32, mode 3, sector count 3,
clear-color index 4). The fabric command word uses the same 42 tile field bits, with command valid, sector
valid and a 2-bit opcode, and 18 bits unused.

* An 8-bit version is enough because newer means a difference of 1 to 127. One sender has at most 80
  unacknowledged copies of a tile, the top of the parameter range, so live versions of one tile never span
  half the circle.
* The 8-bit acknowledgement stamp compares with the retired count modulo 256 for the same reason: the two
  never differ by more than 80.
* Three bits of returns per beat carry up to 7 credits and 7 acknowledgements. Sector credits come back at
  most one per core cycle, 0.92 per link cycle, so one beat in eight is enough to keep up. Returns that pile
  up during a transmit stall wait in a pending total and go out at 7 a beat.

Header queue depths
-------------------

The outgoing header queue has 16 entries. It only fills when the link side cannot send, and a full queue
holds ``fab_in_ready`` low, which is ordinary backpressure. The workload run gives the same figures with 16
entries as with 64 (977 / 962, 971 / 970 and 982 / 963 at 68 tiles, seeds 1 to 3), and it held at most 9
headers in the testbench runs measured.

The arriving header queue has ``TILES_IN_FLIGHT`` entries. It cannot stall the link, because every beat is
taken, so it must hold every header that can arrive. The partner's tile credits bound it. The partner counts
a tile from its header until our acknowledgement reaches it, and all that time the tile is either in the
queue or a live arriving entry, because a header leaves the queue in the cycle its entry is allocated.
Headers queued plus live arriving entries therefore never exceed the partner's tile credit, min(partner's
``TILES_IN_FLIGHT``, our advertised count, its ``OUT_TILE_LIMIT``), which is at most our own
``TILES_IN_FLIGHT``. The testbench runs use far less (at most 50 headers, in backpressure), but a smaller
queue would rest on the fabric taking ``fab_out_`` transfers promptly, which the interface does not require.

Both queues count reads and writes modulo twice their depth, so a full queue and an empty one differ, and the
depth need not be a power of two. The counts cross as Gray codes (rule 11). A count modulo M on W bits, with M
below 2\ :sup:`W`, is coded from the middle of the W-bit reflected Gray sequence, positions
(2\ :sup:`W` - M) / 2 to (2\ :sup:`W` + M) / 2 - 1. The two ends of that stretch differ in the top bit alone, so
the wrap from M - 1 to 0 changes one bit, as every other step does. The code is then XORed with the code of
count 0, so both sides of the crossing reset to all zeros. For the arriving queue at 80 entries, M = 160 on 8
bits. Count 0 takes position 48 and count 159 position 207, whose Gray codes 0x28 and 0xA8 differ in bit 7
only. The outgoing queue's modulus of 32 fills its 5 bits and uses the plain Gray code.

Latency budget per stage
------------------------

The requirement is at most 6 core plus 8 link cycles (6 x 0.6779 + 8 x 0.625 = 9.067 ns) from the edge that
accepts a transfer on ``fab_in_`` to the edge that launches its beat on ``d2d_tx_``, and at most 7 link plus 7
core cycles (7 x 0.625 + 7 x 0.6779 = 9.120 ns) from the edge that registers a beat on ``d2d_rx_`` to the edge
that launches it on ``fab_out_``. The first sector of a tile is measured, on single-sector tiles without
contention. The tables below are the plan. The core cycles as built are given edge by edge in *Core coherence
pipeline*, section Latency.

The latency run of the testbench (``+test=latency``, seed 2) measured at most 6.50 ns west to east and
6.02 ns east to west over 24 tiles each way, against 9.067 ns and 9.120 ns (bench-28). A header whose beat
carries seven acknowledgements of our tiles took 6.40 ns, and the run fails if it takes more than one core cycle
longer than the others, or if any east-to-west figure exceeds one link and eight core cycles (6.05 ns), the
pipeline as built.

West to east:

========  ======  ================================================================
Cycle     Clock   At the closing edge
========  ======  ================================================================
1         core    input registers take the transfer
2         core    sector written into the buffer, command in the queue or its bypass
3         core    tracker match bits registered, metadata bank read
4         core    SRAM read data registered
5         core    header written into the outgoing queue, write pointer stepped
1 and 2   link    the two synchronizer flops of the queue pointer
3         link    header popped, slot address presented
4         link    slot read in the SRAM
5         link    read data and header into the beat registers, beat launched
========  ======  ================================================================

That is 5 core plus 5 link cycles (6.51 ns), and up to one more link cycle of phase at the crossing (7.14 ns),
against 9.067 ns.

East to west:

========  ======  ================================================================
Cycle     Clock   At the closing edge
========  ======  ================================================================
1         link    input registers take the beat
2         link    sector written into the buffer, header into the arriving queue
3         link    write pointers stepped
1 and 2   core    the two synchronizer flops
3         core    header taken from the queue head
4         core    tracker match bits registered, metadata bank read
5         core    SRAM read data registered
6         core    version checked, tile queued for delivery, first slot read
7         core    read data into the ``fab_out_`` registers, transfer launched
========  ======  ================================================================

That is 3 link plus 7 core cycles (6.62 ns), and up to one more core cycle of phase (7.30 ns), against
9.120 ns.

Hold buffers at the SRAM pins
-----------------------------

The macros have typical-only views with 50 ps hold, which the fast corner does not shorten, and the
constraints add 10% on the two-clock macro. A flop at FF launches in about 35 ps. With 8 ps hold uncertainty
and some 20 ps of skew between a flop and the SRAM clock pin it feeds, each SRAM input needs about 45 to 60 ps
of added delay, that is one to four hold cells (HB1xp67 gives about 13 ps at FF, HB4xp67 about 35 to 45 ps).
There are 1,576 SRAM inputs to fix: 4 x 74 on the metadata macros and 16 x 80 on the tile buffers (the write
masks are tied). So we expect 3,000 to 8,000 hold cells, on top of the logic. This is an estimate until the
first clock tree.

Insertion delay and skew
------------------------

Insertion delay must stay within 380 ps from the clock port, through its controller, to every flop and SRAM
pin, in ``func`` and ``capture``. We give 110 ps to the controller (its mux and gate) and 250 ps to the tree,
which leaves 20 ps. The controller's and tree's cells are SLVT or LVT, and the trunk runs on wide M7. Skew must
stay within 60 ps in each domain. SRAM clock pins are on the same tree as the flops of their domain, so the
buffer column sits on both fast trees.

In ``shift`` every flop and SRAM pin is one domain on ``scan_clk``, reached through all three controllers, and
we hold it to the same two bounds. In run checks-12 it has 27.3 ps of skew and 307.9 ps of insertion at SS, and
the sinks behind each of the three controllers lie between 280.6 and 307.9 ps.

IR drop
-------

The limit is 3% static drop on each rail, 21 mV at the typical 0.7 V. For IR analysis the SRAMs count 5 mW for
each 256x64 and 4 mW for each 128x64, 84 mW in all, and 64 mW of that is in the buffer column. The standard
cells' share comes from the workload run's activity. We plan with up to 80 mW for them, so the block draws
about 0.23 A. The buffer column is the worst spot, because it has the highest power density and no M6 straps
can cross it, so the SRAMs are fed from above through M5 straps of their own.

Sign-off counts more than that. It takes each SRAM at its Liberty power and adds the estimates above, so a
two-clock SRAM draws about 12.6 mW (8.6 mW from the kit's view, where both clocks toggle at full rate, plus 4) and
a 256x64 about 9.1 mW, and the block 322 mW on the workload's traffic at TT. Its first analysis (run ir-4) gave
9.27% on VDD and 8.86% on VSS, because the grid then reached the SRAMs' M4 bars only through the core's M5 straps,
0.12 um wide every 5.4 um, with M8 landing on them once or twice a macro.

The grid now has these parts, all placed from the positions of the tile buffer SRAMs:

* over each tile buffer, three pairs of 0.984 um M5 straps, and over each metadata bank four, each meeting every
  M4 bar;
* M8 pairs 0.7 um wide at half the column's row pitch (18.05 um), crossing each tile buffer at a quarter and
  three quarters of its height, with the SRAM straps dropping onto them;
* M9 pairs 1.6 um wide every 5.4 um, so M8 carries a macro's current only a few microns;
* core M5 straps 0.312 um wide, a pair every 9 um, so every short row segment between macros has a pair.

On that grid sign-off gives 2.59% on VDD and 2.55% on VSS (run ir-G4), worst in the west band where the port
registers and a core clock leaf sit 5 to 6 um from the nearest strap pair, and 2.50% and 2.31% on the layout of
the final flow (run ir-8), whose via stacks from M5 to M8 are held to two rows, and to eight columns under the
SRAM straps, to keep their M6 and M7 landings within the deck's 0.64 um. The SRAMs drop 7.9 mV. The figure
rests on the SRAMs' Liberty power and the estimates, so it is an estimate too.

Cell count
----------

==============================================  ========
Unit                                            Estimate
==============================================  ========
``rxe_tracker`` (2 x 68) and ``rxe_coherence``  32,000
``rxe_header_queue`` (x2)                       15,000
``rxe_fabric_in``, ``rxe_fabric_out``           6,000
``rxe_flit_pack``, ``rxe_flit_unpack``          5,000
``rxe_meta_cache``                              4,000
``rxe_reg_ring``                                3,000
``rxe_tile_buffer`` (x2)                        1,500
clock controllers, synchronizers, bridges       500
==============================================  ========

Synthesis is expected near 65,000 cells, and about 82,000 as placed with clock tree, repair and hold cells.
These are the plan's figures, at 68 entries.

The first full synthesis at ``TILES_IN_FLIGHT`` = 68 gives 110,397 cells. The largest units are:

========================================  ======
Unit                                      Cells
========================================  ======
``rxe_tracker``                           40,557
arriving ``rxe_header_queue``             27,658
outgoing ``rxe_header_queue``             12,107
``rxe_coherence``, control only           8,434
``rxe_fabric_out``                        6,182
``rxe_meta_cache``                        4,611
========================================  ======

The header queues are flop arrays of 128 x 59 and 64 x 51 bits, 39,765 cells against the 15,000 planned. The
first full layout pass places 127,144 standard cells, and 135,088 after the clock tree and hold buffers,
against 82,000.

The header queues were then cut to the depths of section Header queue depths, and the tables and the command
queue grew to their present sizes. Synthesis with one script for all three gives:

==========================  ===================  ==========================  =============  =======
RTL                         ``TILES_IN_FLIGHT``  header queues, out and arr  command queue  cells
==========================  ===================  ==========================  =============  =======
of the flow-3 run           68                   64 and 128                  8              111,570
header queues cut           68                   16 and 68                   8              89,655
as built                    80                   16 and 80                   12             101,196
==========================  ===================  ==========================  =============  =======

The flow-3 run is in the run records. The design as built is within the 110,000 synthesized cells that one
level can have in sign-off on our build machine. A trial placement at 80 entries gives 118,480 cells, against
the 82,000 planned. The counts at RTL freeze are in the next section.

RTL freeze and outline
======================

The RTL is frozen at commit d824e93. Its last change came from sign-off's crossing check, which found the first
stage of each ring request synchronizer fed by a gate of two ring registers. Each request is now a register of
its own. From here on the RTL changes only for a reason from a report, a review or a failing test, and each change
names its reason.

The frozen design has ``TILES_IN_FLIGHT`` = 80. The layout run flow-4, on the RTL just before the ring request
registers, synthesizes 101,124 cells (21,706 of them registers) and routes 124,663. The frozen RTL itself, in the
CI run flow-5, synthesizes 101,231 cells (21,707 registers), places 119,904 and routes 125,829.

The outline comes from the placed area of the 80-tile netlist in run l2b: 25,202 um2 of standard cells, taps and
macros, at 63% of the core, with the west and east edges 1.5 times the north and south. The margin of 1.08 um
(four rows) keeps the die edge clear for pins.

===========  ==============================================  =====================
Item         Rule                                            Value
===========  ==============================================  =====================
core area    25,202 / 0.63                                   40,003 um2
core width   sqrt(40,003 / 1.5)                              163.30 um
die width    core width + 2 x 1.08, to the 0.054 um sites    165.456 um
die height   1.5 x die width, to the 0.27 um rows            248.130 um
core         die less 1.08 um on each side                   163.296 x 245.970 um
die area     165.456 x 248.130                               41,055 um2
===========  ==============================================  =====================

This outline is a goal of the specification from now on, and the floorplan check that CI runs on the placed
design fails any other. In flow-4 the design fills 62% of the core after placement and 63.6% after routing.

The plan froze the outline only on a global route without overflow. flow-4 still ends global routing with 98
tracks over, mostly M6 at the pin bands of the buffer column and in the tracker strip between the metadata banks,
while detailed routing closes with no violation. The trials on this are in the run records.

Release 1.1
===========

Release 1.0 meets the arriving throughput on the judged seed with no margin, and the cycles it still loses
follow the partner's tile credits (section Measured loop cover). Nothing in it shows on silicon how close either
credit loop runs to its cover. Release 1.1 adds six status registers that measure this, and changes nothing
else.

What changed
------------

The registers are two live-count peaks (``OUT_LIVE_PEAK``, ``ARR_LIVE_PEAK``), a tile-credit wait counter with
its window of core cycles (``TILE_CREDIT_WAITS``, ``CORE_WINDOW``), and a sector-credit wait counter with its
window of link cycles (``SECTOR_CREDIT_WAITS``, ``LINK_WINDOW``). Their addresses, events and examples are in
*Poolet-RXE interface*, sections Registers, Live-count peaks and Wait counters and windows. Release 1.0 maps the
six addresses without listing them, so they read as 0 there, and software written for 1.0 sees no other
difference.

In hardware this is 78 counting flops (two 7-bit peaks and two 16-bit counters in the core domain, two 16-bit
counters in the link domain) with their compare, increment and saturation logic, and two flops that register
the wait events. The core register block in ``rxe_coherence`` gains four entries in its read multiplexer and the
link's, ``rxe_link_regs``, two. The packer passes its wait to the link registers on one new signal. No datapath,
pipeline stage or crossing changes, and each register is read and written in its own domain through the
existing handshake.

The tile counter is defined at the commit and not at ``fab_in_ready``. The tile limit holds commits in the
coherence pipeline, behind the 12-entry command queue, and the west port stops only once that queue has
filled, so a short wait would never show at the port. The sector counter is defined on the packer's own wait,
because header-only, NONE and SYNC beats go without a sector credit. Both events are counted a cycle late from
a registered copy, as ``BANK_CONFLICTS`` is, so each counter's adder starts from a flop.

How it was made
---------------

Release 1.1 was made as a functional ECO on the released 1.0 layout: a patch to the frozen RTL and bench, and an
ECO stage that copied the new cones into the rebuilt 1.0 database with every 1.0 cell locked (``eco/``, with its
sign-off configuration ``signoff/poolet_rxe_eco.toml``; these run at commit 5df932b). From release 2.0 on, the
registers are part of ``rtl/`` and the flow lays them out with the rest of the design.

The reference model knows the six registers. The bench checks them exactly in directed cases in which the events
are stopped, and in the workload run against bounds from the partner model's own count of cycles without credit.
The directed cases are named in *Poolet-RXE design review* (E1 to E6).

Release 1.2
===========

Release 1.2 added 176 spare modules of 24 cells to the release 1.1 layout as a placement-preserving ECO, so that a
later fix could change metal and vias only (``spare/``, with ``signoff/poolet_rxe_spare.toml``; these run at commit
5df932b). It passed its record run but was never released, and its radius goal was missed in the full rows of the
coherence pipeline. The release 2.0 layout is a new layout of every mask and has no spare cells.

Release 2.0
===========

Release 2.0 is a new layout of every mask, built by the flow from RTL that carries the registers of release 1.1
and the mends below. The outline, floorplan, pins and limits are those of release 1.0. What each mend does at the
ports is in *Poolet-RXE interface*.

* A restart with ``fab_in_`` held in mid-tile. In a restart the west edge takes the sectors still owed without
  asking for command-queue or buffer room, and drops them, so the restart no longer waits on an edge that waits
  on the restart (section Core restart, step 1).
* A link reset during the core's restart or while it waits in READY. From its own reset the session asks the
  core for a restart and stays in QUIET until the core has answered from STOP. The core leaves READY for STOP on
  the request, so the clear and the 256-cycle sweep that follow drain the arriving queue and outlast the 255 steps
  of the read-count crossing before the session can rise (sections Link session and Core restart).
* Acknowledgements ahead of a returned tile. A TILE header leaves only in a beat that carries every
  acknowledgement owed when it reached the head of the outgoing queue, and a partner must keep the same order.
  Outgoing entries stop retiring at the stamp of the arriving header at the head of its queue, so every header is
  judged against the acknowledgements of its own and earlier beats, whatever the backlog behind ``fab_out_``
  (rule 10 and decision D4). Both cases are in the protocol models.
* Throughput when the partner sends each TILE header in the beat of its first sector. That sector's slot is then
  held along the header's path, so the path was shortened in three places. The header no longer waits for
  outgoing retirement to reach its stamp: its owner search leaves out the entries that the stamp acknowledges
  (rule 10). A decided header enters the delivery queue at once when the skid is empty. On a metadata bank
  conflict the arriving lookup goes first, unless the outgoing lookup has lost three conflicts in a row or the
  command queue is more than half full. Section Measured loop cover gives the figures.
* A ring access racing a reset of its domain. The request synchronizers reset to 1, and a target takes a request
  only after it has seen it low since its reset, so a request left raised across the reset is not carried out
  after it. The target refuses such a request once its synchronizer holds a real sample, two cycles after the
  reset; the refusal is a register of the target's domain that crosses back through a two-flop synchronizer like
  the acknowledge, and stays until the request falls. Once it has raised a request, the node ends the access only
  on the acknowledge, the refusal or the 64-cycle time-out, since its in-reset flag lags the reset by up to two
  ring edges. A write that is carried out is therefore never answered with an error, and a short reset is
  answered by the refusal, not by the time-out. The link register block keeps its read data through a link
  reset, as the core block does.
* ``TILE_CREDIT_WAITS`` leaves out a head command held at the tile limit whose tile still has a live arriving
  entry, since rule 2 holds it.
* ``dft_scan_en`` is timed in shift with the south budget at every scan flop and at the scan-side clock gates
  (*Poolet-RXE timing exceptions*).
