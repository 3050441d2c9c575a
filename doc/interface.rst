====================
Poolet-RXE interface
====================

This is the engine as seen from its ports and registers. A testbench built from it and from the rules and
sizes in *Poolet-RXE specification* needs nothing from the RTL. The top module is
``poolet_rxe #(parameter int TILES_IN_FLIGHT = 80)``, with the parameter in the range 16 to 80.

Every input goes straight into a flop at its edge, except ``fab_out_ready`` (section West edge), and every
output comes straight from a flop. Every output is 0 in reset, the data buses too.

Ports
=====

===================  ===  =====  =====  =====  ==========================================================
Port                 Dir  Width  Clock  Edge   Meaning
===================  ===  =====  =====  =====  ==========================================================
``core_clk``         in   1             west   1.475 GHz, period 677.9 ps
``core_rst_n``       in   1      async  west   core domain reset, active low
``fab_in_valid``     in   1      core   west   the fabric offers a transfer
``fab_in_ready``     out  1      core   west   the engine takes the transfer at an edge where valid and
                                               ready are both high
``fab_in_cmd``       in   64     core   west   command word
``fab_in_data``      in   512    core   west   sector, byte b in bits 8b+7 to 8b
``fab_out_valid``    out  1      core   west   the engine offers a transfer
``fab_out_ready``    in   1      core   west   the fabric takes it, not registered at the port
``fab_out_cmd``      out  64     core   west   command word
``fab_out_data``     out  512    core   west   sector
``fab_snoop_valid``  in   1      core   west   a local write to a tile, never stalled
``fab_snoop_tile``   in   32     core   west   its tile address
``link_clk``         in   1             east   1.6 GHz, period 625 ps, asynchronous to ``core_clk``
``link_rst_n``       in   1      async  east   link domain reset, active low
``d2d_tx_valid``     out  1      link   east   one beat to the adapter
``d2d_tx_header``    out  64     link   east   header word
``d2d_tx_payload``   out  512    link   east   sector
``d2d_tx_credit``    in   1      link   east   the adapter grants one beat for each cycle it is high
``d2d_rx_valid``     in   1      link   east   one beat from the adapter, always taken
``d2d_rx_header``    in   64     link   east   header word
``d2d_rx_payload``   in   512    link   east   sector
``d2d_rx_credit``    out  1      link   east   one pulse for each beat taken, one cycle after it is
                                               registered
``ring_clk``         in   1             north  250 MHz
``ring_rst_n``       in   1      async  north  ring domain reset, active low
``cfg_in_valid``     in   1      ring   north  ring word in
``cfg_in_data``      in   16     ring   north
                                        |
``cfg_out_valid``    out  1      ring   north  ring word out
``cfg_out_data``     out  16     ring   north
                                        |
``scan_clk``         in   1             south  100 MHz, from the test controller
``dft_test_mode``    in   1      scan   south  test mode
``dft_scan_en``      in   1      scan   south  shift when high in test mode
``dft_trigger``      in   1      scan   south  one capture for each rising edge
``dft_scan_in``      in   32     scan   south  scan chain inputs, connected by the flow
``dft_scan_out``     out  32     scan   south  scan chain outputs, 0 in the RTL and connected by the flow
===================  ===  =====  =====  =====  ==========================================================

Clocks and resets
=================

The three functional clocks are asynchronous to each other. Each reset port is asserted asynchronously. A
domain leaves reset on the second rising edge of its clock after its reset port rises, through a two-flop
bridge. The first cycle after a reset is the cycle that ends on the third rising edge, and it is the first
in which the domain takes a transfer. The clocks must run while a reset is asserted, and a reset port should
rise away from its clock's edge, or the release may come one cycle later. Outputs reach 0 on the first
rising edge of their clock after the reset port falls. At power-up, when the clock controllers start in an
unknown state, they reach 0 by the third rising edge. In test mode the bridges are bypassed and each reset
port drives its domain directly.

The table gives, for each reset, the first transfer that each port takes. Edges are the rising edges of the
domain's own clock, counted from the one after the reset port rises. A transfer is registered on the edge that
ends its cycle. In simulation without delays the counts are exact, and the testbench holds them to the edge.

==============  ============================================  ==============================================
Reset           Registered on edge 2 or earlier               Registered on edge 3, the first cycle
==============  ============================================  ==============================================
``core_rst_n``  a snoop is not taken                          a snoop is taken. ``fab_in_ready`` stays low
                                                              until the restart ends (*Poolet-RXE
                                                              specification*, section Core restart)
``link_rst_n``  a beat is not taken and gets no credit        a beat is taken, and ``d2d_rx_credit`` is high
                                                              for it on edge 4
``ring_rst_n``  a word is not taken or forwarded              a word is taken, and one for another node
                                                              leaves on ``cfg_out_`` on edge 4
==============  ============================================  ==============================================

West edge
=========

A transfer is one cycle in which valid and ready are both high. ``fab_in_ready`` comes from a register and
may fall in any cycle. The fabric may change or withdraw an offer that has not been taken. Once
``fab_out_valid`` is high, the engine holds it and the word and sector stable until the fabric takes them.

``fab_out_ready`` is the one input that is not registered at its port. It drives the load enable of the
``fab_out_`` registers directly, because with ready seen a cycle late the fabric would take the same transfer
twice. It has the same 300 ps input budget as the other west inputs.

Command word
------------

=====  ==================================================================
Bits   Field
=====  ==================================================================
63     command valid: the command field carries a command
62     sector valid: the data field carries a sector
61:60  opcode: 00 TILE, 01 RESEND (``fab_out_`` only), 10 and 11 reserved
59:42  zero in a command
41:38  clear-color index
37:35  sector count, 0 to 4 (0 is a clear tile, metadata only)
34:32  compression mode
31:0   tile address
=====  ==================================================================

A transfer with neither valid bit set carries nothing. Without bit 63 the engine ignores bits 61:0. The fabric
must not send a sector count of 5 to 7, a reserved opcode or a RESEND on ``fab_in_``. Such a command is dropped
and not counted.

Sector ownership
----------------

A sector belongs to the oldest command, counting the one in the same transfer, that still lacks sectors. A
command normally rides with its first sector. A command without a sector of its own (a clear tile, a RESEND,
or a tile whose sectors come later) may ride in any transfer. A sector that no command lacks is dropped and
not counted. The same rule holds on the link, with TILE headers as commands.

For example, tiles A (two sectors), B (clear) and C (one sector) can go in three transfers:

========  =======  ======
Transfer  Command  Sector
========  =======  ======
1         A        A0
2         B        A1
3         C        C0
========  =======  ======

They can also go as A with A0, C with A1, then B with C0, since each sector goes to the oldest command that
still lacks one.

Outgoing tiles and snoops
-------------------------

``fab_in_`` carries TILE commands and their sectors. While the engine is running, ``fab_in_ready`` stays high
unless the command queue, the outgoing tile buffer or the outgoing header queue is full, or a rule of the
coherence pipeline holds the queue. Outgoing tiles leave on the link in the order their commands were taken.

The west edge closes for a restart or when ``CORE_CTRL.west_enable`` is cleared. It closes only at a tile
boundary, where no accepted command still lacks sectors, and until then it keeps taking transfers. A fabric
that always sends the next command ahead of the last sectors of the tile before it never reaches such a
boundary, so it must let one through for the edge to close.

A snoop names a tile that the fabric has written locally. It is taken in every cycle in which
``fab_snoop_valid`` is high. A snoop registered in the same cycle as a command for its tile, or later, applies
to that command. A snoop registered earlier does not.

Arriving tiles and RESEND
-------------------------

``fab_out_`` carries arriving tiles as TILE commands, with the tile fields as the partner sent them, and
RESEND commands. A RESEND has the tile address alone, bits 41:32 zero, and no sectors. It asks the fabric to
send the tile again, because a local write may have missed the copy the partner holds. The engine starts a
TILE command only once all of that tile's sectors are in the arriving buffer, so a tile is never cut short.
Arriving tiles go out in the order their headers arrived. RESEND commands go out in the order their outgoing
tiles were acknowledged, and their order against arriving tiles is free. When the core side sees the session
leave UP, the transfer offered on ``fab_out_`` and up to two transfers already read behind it still go out,
with the tiles and RESENDs they start, and a tile started earlier is finished. Nothing else starts until the
session is UP again.

A TILE command taken on ``fab_in_`` for a tile drops every RESEND for that tile that ``fab_out_`` has not
offered by the edge that takes the command. A RESEND offered by that edge is not withdrawn, and the fabric
must take the command as its answer. A dropped RESEND never appears on ``fab_out_``. Where it already had a
transfer of its own, that transfer is still offered with the command field clear, so it may carry nothing.

East edge
=========

Adapter credits
---------------

The engine launches a beat (``d2d_tx_valid`` high) only when it holds an adapter credit. It counts one
credit for each cycle ``d2d_tx_credit`` is high and spends one for each beat. The count is 0 when the link
domain leaves reset, and grants made while it is in reset are lost. A grant and a beat in one cycle both
count. The engine holds at most 255 credits and loses grants beyond that, so the adapter keeps at most 255
grants outstanding.

Every beat on ``d2d_rx_`` is taken once the link domain is out of reset, whatever the session state, and gives
one ``d2d_rx_credit`` pulse exactly one cycle after the beat is registered. Beats presented while the link
domain is in reset are not taken and give no credit.

Header word
-----------

=====  =======================================================================
Bits   Field
=====  =======================================================================
63:62  kind: 00 NONE, 01 TILE, 10 SYNC, 11 reserved
61     sector valid: the payload carries a sector
60:58  zero
57     heard (SYNC only)
56:54  sector credits returned, 0 to 7
53:51  acknowledgements returned, 0 to 7
50     fresh (TILE)
49:42  version (TILE)
41:0   TILE: the tile fields, as bits 41:0 of the command word. SYNC: bits 7:0
       the sender's arriving sector slots (128), bits 15:8 the sender's
       ``TILES_IN_FLIGHT``, the rest zero
=====  =======================================================================

Bits that a beat's kind does not use are sent as 0 and ignored on receipt: ``heard`` outside SYNC, and bits 50:0
of a NONE beat. A TILE beat carries a tile header and may carry a sector. A NONE beat carries no header, and may
carry a sector of an earlier tile and returns. A SYNC beat carries no sector and no returns. A beat of the
reserved kind is dropped and not counted, and its adapter credit is still returned.

Link session
------------

Both engines run the same session on the link. Returns and TILE beats flow only in UP. The state can be read
in ``LINK_STATUS``.

======  ===================================  ==================================================
State   Sends                                Leaves
======  ===================================  ==================================================
QUIET   SYNC(heard 0) every 32 link cycles,  for LISTEN after at least 256 link cycles in QUIET
        when it has an adapter credit        with the core side ready. After UP, the core side
                                             must also have gone not ready in between
LISTEN  SYNC(0) every 32 link cycles         for HEARD on SYNC(0). On SYNC(1) it sends one
                                             SYNC(1) ahead of anything else and goes to UP
HEARD   SYNC(1) every 32 link cycles         for UP on SYNC(1), sending one SYNC(1) ahead of
                                             anything else. SYNC(0) is ignored
UP      TILE and NONE beats                  for QUIET on SYNC(0). SYNC(1) is ignored
======  ===================================  ==================================================

The session also goes to QUIET on a link reset, whenever the core side is not ready, and when
``LINK_CTRL.enable`` is 0. ``LINK_RESTARTS`` counts the entries into QUIET since the link reset, and the reset's
own QUIET is not counted. In QUIET every received beat is dropped, and outgoing tiles are discarded as they reach
the link side. Beats other than SYNC received outside UP are dropped. Every dropped beat still gets its
``d2d_rx_credit``.

Credits and acknowledgements
----------------------------

On entering UP the engine takes its end-to-end credits from the partner's last SYNC. It then sends a sector
only with a sector credit, and has at most min(``TILES_IN_FLIGHT``, the partner's advertised tile count,
``OUT_TILE_LIMIT``) outgoing tiles unacknowledged. The partner must keep to the tile count that the engine
advertises, because the engine has room for exactly that many arriving tiles, headers still queued and live
entries together, and one more would overflow its arriving header queue.

The engine returns one sector credit for each arriving slot its core side has read, whether the sector went
out on ``fab_out_`` or was drained. It returns one acknowledgement for each arriving tile, in arrival order,
once the fabric has taken its last sector (or, for a clear tile, its command) and its metadata is written, or
once it has been drained. Returns go in the count fields of TILE and NONE beats, up to 7 of each in a beat.
When there is nothing else to send, the engine sends a NONE beat for them.

A TILE header never leaves ahead of an acknowledgement that was owed when its command was taken on
``fab_in_``. It goes in the beat that carries the last of them or in a later beat, and the engine sends NONE
beats first where more than 7 are owed. The partner must keep the same rule, because an arriving tile is
checked against the acknowledgements of its own beat and the earlier beats only (section Versions and
drops). Otherwise a partner that takes our tile, updates it and sends it back can send the update ahead of
the acknowledgement of our copy, and the update is drained as an ownership error.

Each acknowledgement received retires the oldest unacknowledged outgoing tile, and each sector credit
received allows one more sector. An acknowledgement retires its tile only once every arriving TILE header of
an earlier beat has been checked, so while ``fab_out_`` holds arriving tiles back, ``OUT_LIVE`` can stay above
the count of tiles unacknowledged at the port and outgoing commands can wait at the tile limit.

Versions and drops
==================

Outgoing headers
    An outgoing TILE header carries the cached version of its tile plus one, modulo 256, with ``fresh`` clear.
    On a miss it carries version 0 with ``fresh`` set. A miss is a tile with no valid entry in the metadata
    cache, which is empty after a restart. The cache is direct mapped over 1,024 entries, so another tile
    that maps to the same entry evicts it. Every outgoing tile writes its version into the cache.

Arriving headers
    A TILE header is newer when ``fresh`` is set, or when (version - reference) mod 256 lies in 1 to 127. The
    reference is the youngest copy of the same tile still in the arriving table, or else the cached entry. A
    delivered copy gives its own version, a drained copy gives the reference it was itself checked against,
    and a copy that a snoop hit gives none. A tile with no reference, a cache miss included, is newer. A newer
    tile goes out on ``fab_out_`` and its version and fields are written into the cache, unless a snoop hit
    it. A tile that is not newer is drained with no ``fab_out_`` transfer, acknowledged and counted in
    ``STALE_DROPS``.

Ownership errors
    An arriving TILE for a tile that has an outgoing copy still unacknowledged, counting the acknowledgements
    of its own beat and all earlier beats, is drained, acknowledged and counted in ``OWNERSHIP_ERRORS``. An
    outgoing copy counts from the cycle after its command is taken on ``fab_in_``, when the command enters
    the command queue, even if its header has not left yet.

RESEND
    A snoop that applies to an outgoing tile marks it stale, and when that tile is acknowledged the engine
    queues a RESEND for it on ``fab_out_`` and counts it in ``RESENDS``. A snoop that hits an arriving tile
    cancels its metadata write, and the cache entry at the tile's index is invalidated instead, whatever tile
    it holds and whether the copy was delivered or drained.

Superseded copies
    A command taken for a tile supersedes the older copies of that tile. Older outgoing copies are no longer
    stale, and a RESEND for the tile not yet offered on ``fab_out_`` is dropped, even after ``RESENDS`` has
    counted it (section Arriving tiles and RESEND). A snoop that applies to the new command marks it stale,
    and its own acknowledgement gives the one RESEND needed.

Metadata index
--------------

The cache is direct mapped over 1,024 entries, four banks of 256 rows, indexed by a fold of the tile address
a[31:0]:

* bank bit 0 is the XOR of every a[i] with i mod 3 equal to 0 or 2,
* bank bit 1 is the XOR of every a[i] with i mod 3 equal to 1 or 2,
* row is a[9:2] XOR a[17:10] XOR a[25:18] XOR a[31:26], the last with two leading zeros.

Two tiles with the same bank and row share an entry. The entry holds the full address, so each evicts the
other, and the next outgoing copy of the evicted tile carries version 0 with ``fresh`` set. For example,
tiles 0x0000_0000 and 0x0000_0405 both fold to bank 0, row 0.

Registers
=========

The registers are reached over the register ring on ``cfg_``. A frame is two valid words, the header and the
data word, which is the next valid word after the header.

=====  =============================================================
Bits   Header word
=====  =============================================================
15:14  op: 01 read, 10 write, 11 response, 00 idle word (ignored and
       forwarded)
13     error, in responses
12:8   node id
7:0    register address
=====  =============================================================

The node registers ``cfg_in_`` at its port and launches ``cfg_out_`` from a register, so a word it forwards
leaves on the edge after it is registered, one ring cycle later. It takes read and write frames with its own
id (parameter ``RING_NODE_ID``, default 0), runs the access, and sends a response frame with the same node
id and address. The response header replaces only an empty slot or an idle word, so it leaves in the first
cycle in which no word or only an idle word is passing, and the data word follows in the next cycle. The
response data word is the read data, or 0 for a write. A read or write frame for this node that arrives
while the node is still busy with an access is not taken and passes on unchanged. Only one access may be
outstanding on the ring.

The mapped ranges are 0x00 to 0x03, the core registers 0x10 to 0x1F and the link registers 0x20 to 0x2F. An
address in a mapped range that the table does not list reads as 0 and ignores writes. An access to a
register whose domain is in reset, one that gets no answer within 64 ring cycles, and one to an address
outside the mapped ranges get a response with error set and data 0. An unlisted address in the core or link
range gets the error response while that domain is in reset, as a listed one does.

A request that its target domain sees raised across a reset of that domain is refused once the domain is out
of reset, and the access gets the error response then. Once a request is raised, only the target's answer, its
refusal or the time-out ends the access, so an access that the target carries out is answered without error,
whenever a reset of its domain comes.

``core_clk`` and ``link_clk`` may stop outside reset. The time-out fires when the target domain's clock is
stopped or far below its rate, and when a reset of the target's domain that begins after the request is raised
lasts longer than the time-out. A write answered by the time-out because its domain's clock stopped may still
take effect once that clock runs again. A write that gets an error response for any other reason has no
effect.

The six registers marked release 1.1 are new in that release. Release 1.0 maps their addresses but does not
list them, so there they read as 0 and ignore writes.

====  =======================  ======  ======  ========  ==================================================
Addr  Name                     Domain  Access  Reset     Meaning
====  =======================  ======  ======  ========  ==================================================
0x00  ``ID``                   ring    RO      0x5258    |
0x01  ``CORE_CTRL``            core    RW      0x0001    bit 0 west_enable: 0 holds ``fab_in_ready`` low
                                                         from the next tile boundary
0x02  ``OUT_TILE_LIMIT``       core    RW      80        at most this many unacknowledged outgoing tiles
                                                         (``TILES_IN_FLIGHT`` at reset)
0x03  ``LINK_CTRL``            link    RW      0x0001    bit 0 enable: 0 holds the session in QUIET
0x10  ``CORE_STATUS``          core    RO                bit 0 running, bit 1 restarting (steps 1 to 4 of
                                                         *Poolet-RXE specification*, section Core
                                                         restart), bit 2 ``link_up`` as the core now sees
                                                         it. All three read 0 while the core waits for
                                                         ``link_up`` after its restart
0x11  ``OUT_LIVE``             core    RO                live outgoing tiles
0x12  ``ARR_LIVE``             core    RO                live arriving tiles
0x13  ``OWNERSHIP_ERRORS``     core    RC      0         arriving tiles dropped as ownership errors
0x14  ``STALE_DROPS``          core    RC      0         arriving tiles dropped by the version check
0x15  ``RESENDS``              core    RC      0         RESEND commands queued for ``fab_out_``,
                                                         including those dropped later by a newer
                                                         command
0x16  ``BANK_CONFLICTS``       core    RC      0         cycles in which a lookup waited, for the other
                                                         lookup on its bank or for room in the metadata
                                                         write buffer
0x17  ``SNOOP_HITS``           core    RC      0         snoops that marked a tile in flight or a pending
                                                         command
0x18  ``OUT_LIVE_PEAK``        core    RW      0         largest ``OUT_LIVE`` since the core reset or the
                                                         last write, which loads the present
                                                         ``OUT_LIVE`` whatever its data (release 1.1)
0x19  ``ARR_LIVE_PEAK``        core    RW      0         the same for ``ARR_LIVE`` (release 1.1)
0x1A  ``TILE_CREDIT_WAITS``    core    RO      0         core cycles of the window in which outgoing
                                                         commits were held by the tile limit alone
                                                         (release 1.1)
0x1B  ``CORE_WINDOW``          core    RC      0         core cycles since the core reset or the last
                                                         write, which also clears ``TILE_CREDIT_WAITS``
                                                         (release 1.1)
0x20  ``LINK_STATUS``          link    RO                bits 1:0 session state (0 QUIET, 1 LISTEN, 2
                                                         HEARD, 3 UP), bits 15:8 sector credits held
0x21  ``LINK_RESTARTS``        link    RC      0         entries into QUIET since the link reset, not
                                                         counting the reset's own QUIET
0x22  ``SECTOR_CREDIT_WAITS``  link    RO      0         link cycles of the window in which a ready
                                                         sector waited for a sector credit (release 1.1)
0x23  ``LINK_WINDOW``          link    RC      0         link cycles since the link reset or the last
                                                         write, which also clears ``SECTOR_CREDIT_WAITS``
                                                         (release 1.1)
====  =======================  ======  ======  ========  ==================================================

RC counters saturate at 0xFFFF and a write of any value clears them. Writes to RO registers are ignored. A
register keeps its value through a reset of any other domain. ``OUT_TILE_LIMIT`` holds bits 7:0, and
``CORE_CTRL`` and ``LINK_CTRL`` bit 0. Their other bits read 0 and ignore writes.

Live-count peaks
----------------

``OUT_LIVE_PEAK`` and ``ARR_LIVE_PEAK`` hold the largest ``OUT_LIVE`` and ``ARR_LIVE`` since the core reset or
since the register was last written. In each core cycle in which the live count is above the peak, the peak
takes the count at the edge that ends the cycle, so it follows a rising count one cycle behind. A write taken
in a cycle loads the live count as it stands in that cycle, whatever the write data, so software starts a new
measurement with a write and later reads the largest count since. Where the count changes at the end of the
write's cycle, this design loads the count before the change, and the interface leaves that order free
(section Where requests meet). A peak is read in bits 6:0 with the upper bits 0, and it never exceeds
``TILES_IN_FLIGHT``.

In the example below a peak of 62 is left from an earlier burst, and a write to 0x18 is taken in cycle 2.
Values are those that a read taken in the cycle returns.

=====  ============  =====================  =================
Cycle  ``OUT_LIVE``  Write to 0x18 taken    ``OUT_LIVE_PEAK``
=====  ============  =====================  =================
1      40                                   62
2      40            yes                    62
3      40                                   40
4      41                                   40
5      42                                   41
6      42                                   42
7      39                                   42
=====  ============  =====================  =================

From cycle 6 on the peak holds 42, the largest count since the write, and it keeps that value while the count
falls. ``ARR_LIVE_PEAK`` reads the same way. Written while ``ARR_LIVE`` is 12 and read later as 80, it shows that
the arriving table was full at least once in between, so the partner had every tile credit we advertise in
use.

Wait counters and windows
-------------------------

Each fast domain has a window and a wait counter. ``CORE_WINDOW`` counts core cycles and ``LINK_WINDOW`` link
cycles, from the domain's reset or from the last write to the window, whatever its data. The write also clears
the domain's wait counter, ``TILE_CREDIT_WAITS`` or ``SECTOR_CREDIT_WAITS``, and a write to the wait counter
itself is ignored. While the window counts, the wait counter adds one for each cycle with a wait. When the
window reaches 0xFFFF it stops, and the wait counter stops with it, so both hold their values until the next
write or reset and can be read at leisure. A window is therefore 65,535 cycles, 44.4 us of core cycles or
41.0 us of link cycles. The wait count never exceeds its window, and the ratio of the two is the fraction of
the window's cycles lost to that credit.

Tile-credit wait
    A core cycle is a tile-credit wait when the oldest command in the command queue could commit in every
    other respect and is held only by the tile limit (*Core coherence pipeline*, section Decision and
    commit). All of these hold in the cycle:

    * the restart sequencer is in RUN (``CORE_STATUS`` bit 0),
    * the command queue holds at least one command,
    * the head of the queue is not in a rule 2 wait, and L3 does not hold a command with a rule 2 hit,
    * the outgoing header queue has room (``ohq_room``),
    * ``OUT_LIVE`` is at or above the tile limit, the least of ``OUT_TILE_LIMIT``, the partner's advertised
      tile count and ``TILES_IN_FLIGHT``.

    The command need not be in L3. Near the tile limit the issue check holds commands back, so the lookup
    stages may be empty, and such a cycle counts too. A head held back this way whose tile has a live
    arriving entry is in a rule 2 wait all the same, and its cycles do not count. The limit holds commits and
    not the west port, which stops only once the command queue has filled behind the held command, so a short
    wait shows here and never at ``fab_in_ready``.

Sector-credit wait
    A link cycle is a sector-credit wait when the packer would send a sector but holds no sector credit. These
    are the conditions under which the packer takes a sector, with the credit count at 0 instead:

    * the session has been UP for more than one cycle (the first UP cycle loads the partner's advertisement),
    * the packer holds an adapter credit,
    * no SYNC beat is requested,
    * the synchronized ``core_ready`` is high,
    * a sector is owed, because a TILE header already sent, or the one taken in this cycle, still lacks
      sectors,
    * the outgoing tile buffer holds a sector that has crossed to the link side and has not been read,
    * the sector credit count (``LINK_STATUS`` bits 15:8) is 0.

    Header-only, NONE and SYNC beats need no sector credit, so they never make a wait. Neither does a cycle
    in which no traffic may go, as outside UP, nor one without an adapter credit, where the adapter and not
    the partner holds the sector back.

Each wait is taken from a registered copy, as ``BANK_CONFLICTS`` is, so a wait in cycle k is counted at the
edge that ends cycle k + 1. In the example below a write to 0x1B is taken in cycle 1, and the values are those
that a read taken in the cycle returns.

=====  =====================  ====================  ===============  =====================
Cycle  Write to 0x1B taken    Tile-credit wait      ``CORE_WINDOW``  ``TILE_CREDIT_WAITS``
=====  =====================  ====================  ===============  =====================
0                             yes                   812              97
1      yes                    yes                   813              97
2                                                   0                0
3                             yes                   1                1
4                             yes                   2                1
5                                                   3                2
6                                                   4                3
=====  =====================  ====================  ===============  =====================

In cycle 6 the window holds 4, for cycles 1 to 4, and the wait count holds 3, for the waits in cycles 1, 3 and
4. The wait in cycle 0 is lost with the write, and the one in the write's own cycle is counted. The write
lands through a synchronizer in a cycle that the ports do not show, so this order is free (section Where
requests meet).

The link side counts the same way. In the next example the sector credits run out while sectors are owed and
ready, and ``LINK_WINDOW`` is not written.

=====  ==============  ======================  ==============  ===================
Cycle  Sector credits  Sector owed and ready   Adapter credit  Sector-credit wait
=====  ==============  ======================  ==============  ===================
1      1               yes                     yes             no, a sector leaves
2      0               yes                     yes             yes
3      0               yes                     no              no
4      0               yes                     yes             yes
5      2               yes                     yes             no, a sector leaves
=====  ==============  ======================  ==============  ===================

``SECTOR_CREDIT_WAITS`` grows by 2, at the edges that end cycles 3 and 5. In cycle 3 the adapter, not the
partner, holds the sector back, and in cycle 5 two credits returned by the partner let it go.

A window is read as a pair once it has saturated. Take these values, read some time after both windows were
started by a write (an example, not a measurement):

=======================  ======  ======
Register                 Read    Cycles
=======================  ======  ======
``CORE_WINDOW``          0xFFFF  65,535
``TILE_CREDIT_WAITS``    0x0A3D  2,621
``LINK_WINDOW``          0xFFFF  65,535
``SECTOR_CREDIT_WAITS``  0x0148  328
=======================  ======  ======

Outgoing commits were held by the tile limit alone in 2,621 / 65,535 = 4.0% of the 44.4 us of core cycles, and
a ready sector waited for a sector credit in 328 / 65,535 = 0.5% of the 41.0 us of link cycles. The two
windows were started by two writes, so they cover slightly different times. A window can also be read before
it saturates. The two reads are then separate ring accesses, so the wait count should be read first and the
window second. The fraction then reads low by no more than the cycles between the two reads divided by the
window.

The four core registers follow ``core_rst_n`` and the two link registers ``link_rst_n``. A reset of any other
domain leaves them as they are, and a window goes on counting through it. After its domain's reset a window
reads 0 in the first cycle and counts from that cycle. A ring access in that first cycle behaves as for the
domain's other registers (section Where requests meet). A restart without a reset of the domain, such as the
core's restart after a link reset, leaves the window counting while no wait can occur, so a window that spans
a restart gives a lower fraction.

Reset of one domain alone
=========================

Core reset alone
    ``fab_in_ready`` and ``fab_out_valid`` fall, no transfer or snoop is taken, and ring accesses to core
    registers get error responses. The link side stays up but its session goes to QUIET and sends SYNC(0),
    so the partner leaves UP too. It keeps taking beats, returns their ``d2d_rx_credit`` and drops them.
    After the core leaves reset it clears its tables, sweeps the metadata cache for 256 core cycles and reports
    ready, and the sessions come up through LISTEN and HEARD. ``fab_in_ready`` stays low until then, so a
    transfer offered in the first cycle after the reset is not taken. Core registers are back at their reset
    values. The west edge forgets the sectors still owed by accepted commands, so after a core reset the
    fabric starts again at a tile boundary and sends no sector owed to a command taken before the reset.

Link reset alone
    ``d2d_tx_valid`` and ``d2d_rx_credit`` fall, and beats and grants are not taken. On the west edge the
    engine keeps taking transfers, and drops them, only while an accepted command still lacks sectors, then
    holds ``fab_in_ready`` low. It does so even when the outgoing path is full. When the core side sees the
    session leave UP, the transfer offered on ``fab_out_`` and up to two transfers already read behind it still
    go out, with the tiles and RESENDs they start, and a tile started earlier is finished. Nothing else starts
    until the session is UP again. Tiles in flight both ways are lost and no RESEND is sent for them. A beat in
    the first cycle after the reset is taken, credited and dropped, because the session is in QUIET. The partner
    leaves UP when it receives our SYNC(0), and the two sessions come up again once both cores have restarted.
    Our core side restarts once more after the reset, even when it had just restarted or was waiting for the
    session, and the session stays in QUIET until that restart is over.

Ring reset alone
    ``cfg_out_valid`` falls and words on ``cfg_in_`` are not taken or forwarded until the node leaves reset.
    An access in progress gets no response, and whether its write took effect is free. A frame in the first
    cycle after the reset is taken. Traffic on the west and east edges goes on, with the configuration it
    had.

A restart for any other reason (``LINK_CTRL.enable`` cleared, or a SYNC(0) received in UP) runs as for a link
reset alone, without the reset of the link registers.

Where requests meet
===================

Each row is a place where two requests can meet on one tile, bank, slot, credit or register. Cycles are
those in which the port registers the request. Where an internal event cannot be seen at the ports, the row
gives the outcome on each side of a window between two port events and says where the order is free.

+--------------------------------+----------------------------------------------------------------------------------+
| Case                           | Outcome                                                                          |
+================================+==================================================================================+
| Snoop in the same cycle as an  | The snoop applies. The tile is stale, and a RESEND follows its acknowledgement.  |
| outgoing command for its tile  |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Snoop one cycle before an      | The snoop does not apply to that command.                                        |
| outgoing command for its tile  |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Snoop while the command is     | The snoop applies, and the tile gets its entry already stale.                    |
| still queued or waiting under  |                                                                                  |
| rule 2                         |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Snoop and retirement of the    | A snoop registered before the beat that acknowledges the tile applies. From that |
| same outgoing tile             | beat until the engine retires the copy the order is free, and a RESEND may       |
|                                | follow or not. Retirement waits while the RESEND queue is full, so behind a      |
|                                | stalled ``fab_out_`` it can come hundreds of cycles later. The engine treats a   |
|                                | snoop and a retirement in one cycle as snoop first.                              |
+--------------------------------+----------------------------------------------------------------------------------+
| Snoop and an arriving tile     | A snoop registered before the tile's header beat does not apply. One registered  |
|                                | from the tile's first transfer on ``fab_out_`` up to the cycle before the        |
|                                | transfer of its last sector (a clear tile: its command) applies, and the tile's  |
|                                | cache entry is invalidated. Between the header beat and the first transfer the   |
|                                | order is free. From the last transfer on, that cycle included, the snoop does    |
|                                | not apply when the engine retires the tile at once. Where a completion of an     |
|                                | earlier tile is still pending, or the metadata write buffer holds retirement     |
|                                | back, the order is free. An invalidated entry shows as a miss (version 0,        |
|                                | ``fresh``) on the next outgoing copy.                                            |
+--------------------------------+----------------------------------------------------------------------------------+
| Outgoing command for a tile    | The command waits until the arriving tile retires and then reads its metadata,   |
| with a live arriving entry     | so its header carries the arriving version plus one. Commands behind it wait     |
|                                | too. This holds for a command taken from the tile's first ``fab_out_`` transfer  |
|                                | on.                                                                              |
+--------------------------------+----------------------------------------------------------------------------------+
| Outgoing command for a tile    | A command taken before the partner's header beat goes out, and the arriving copy |
| that is arriving but not yet   | is then an ownership error unless its beat or an earlier one acknowledges our    |
| delivered                      | copy. This holds while the command is still queued and its header has not left.  |
|                                | A command taken between that beat and the tile's first ``fab_out_`` transfer     |
|                                | meets either outcome, and the order is free.                                     |
+--------------------------------+----------------------------------------------------------------------------------+
| Outgoing command after the     | The header carries the arriving version plus one, whether or not the arriving    |
| arriving tile is delivered     | entry has retired, because every lookup sees the write buffer.                   |
+--------------------------------+----------------------------------------------------------------------------------+
| Same tile sent again 1, 2 or 3 | The versions are consecutive. Each lookup sees the previous write-back.          |
| cycles later                   |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Arriving tile and our outgoing | If our copy is acknowledged in the same beat or an earlier one, the arriving     |
| copy of it                     | tile is checked as usual. Otherwise it is an ownership error.                    |
+--------------------------------+----------------------------------------------------------------------------------+
| Two arriving copies of one     | The second is checked against the first while the first is in the arriving       |
| tile                           | table, otherwise against the cache. Where a snoop has cancelled the first copy's |
|                                | metadata write the two give different outcomes, and the order is free from the   |
|                                | first copy's last ``fab_out_`` transfer until the second copy is delivered or    |
|                                | drained.                                                                         |
+--------------------------------+----------------------------------------------------------------------------------+
| Lookup and write-back on one   | The order is free. The lookup sees the write through the write buffer, so the    |
| metadata bank                  | outcome is the same either way.                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Arriving write and outgoing    | Two tiles that fold to one index (section Metadata index): the outgoing          |
| write-back on one cache index  | write-back wins, and the next outgoing copy of the arriving tile misses. The     |
|                                | writes are internal, so around their edge the order is free.                     |
+--------------------------------+----------------------------------------------------------------------------------+
| Command for a tile with a      | A RESEND offered on ``fab_out_`` by the edge that takes the command stays and is |
| RESEND still pending           | answered by the command. Every other RESEND for the tile is dropped.             |
+--------------------------------+----------------------------------------------------------------------------------+
| Outgoing and arriving lookups  | One waits a cycle, which one is free, and ``BANK_CONFLICTS`` counts it.          |
| on one bank                    |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Grant on ``d2d_tx_credit`` and | Both count, and the credit count is unchanged.                                   |
| a beat in one cycle            |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Sector credit returned and     | Both count.                                                                      |
| used in one cycle              |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Beat in the first cycle after  | Taken, credited one cycle later and dropped, because the session is in QUIET.    |
| the link domain leaves reset   |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Transfer in the first cycle    | Not taken, because ``fab_in_ready`` is low until the restart ends.               |
| after the core domain leaves   |                                                                                  |
| reset                          |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring access to a domain in     | Error response with data 0, and a write has no effect.                           |
| reset                          |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring access while its domain   | Either the access is done or it gets an error response, and a write that gets    |
| enters or leaves reset         | the error response has no effect. The order is free.                             |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring write to an RC counter in | The order is free, so the counter ends at 0 or 1.                                |
| the cycle it counts            |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring read of a counter in the  | The old or the new value. The order is free.                                     |
| cycle it counts                |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring write to ``CORE_WINDOW``  | The order is free, as for an RC counter, so the wait count starts at 0 or 1.     |
| or ``LINK_WINDOW`` in the      |                                                                                  |
| cycle of a wait, or the cycle  |                                                                                  |
| after one                      |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| Ring write to a peak register  | The peak takes the count before or after the change. The order is free.          |
| in the cycle its live count    |                                                                                  |
| changes                        |                                                                                  |
+--------------------------------+----------------------------------------------------------------------------------+
| ``OUT_TILE_LIMIT`` written     | No new outgoing tile is looked up until the live count falls below the limit. No |
| below the live count           | tile is cancelled.                                                               |
+--------------------------------+----------------------------------------------------------------------------------+
| ``CORE_CTRL.west_enable``      | The tile in progress is taken in full, and ``fab_in_ready`` falls at the next    |
| cleared in mid-tile            | tile boundary.                                                                   |
+--------------------------------+----------------------------------------------------------------------------------+
| SYNC(0) received in UP         | The session goes to QUIET and both core sides restart. Tiles in flight are       |
|                                | dropped.                                                                         |
+--------------------------------+----------------------------------------------------------------------------------+
| Slot read and slot write       | Never on one slot. A slot is read only after its write pointer has crossed.      |
+--------------------------------+----------------------------------------------------------------------------------+
