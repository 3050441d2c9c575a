==============================
Poolet-RXE integration notes
==============================

Poolet-RXE is one hardened block, ``poolet_rxe``, placed four times on each die, once per die-to-die link. Its
west edge faces the render backend's L2 fabric, about a millimetre away, and its east edge abuts the
die-to-die adapter. The ports, encodings and registers are in *Poolet-RXE interface*, and the sizes and
budgets in *Poolet-RXE specification*.

Clocks
======

============  =========  ==================  =====  ======================================================
Clock         Frequency  Source              Pin    Notes
============  =========  ==================  =====  ======================================================
``core_clk``  1.475 GHz  GPU core PLL        west   main clock
``link_clk``  1.6 GHz    die-to-die adapter  east   asynchronous to ``core_clk``, no phase relation needed
``ring_clk``  250 MHz    register ring       north  asynchronous
``scan_clk``  100 MHz    test controller     south  used in test mode only, and may be stopped otherwise
============  =========  ==================  =====  ======================================================

The port budgets are taken against the clock at the block's pin. The block's own insertion delay, at most
380 ps from the pin through its clock controller to every flop and SRAM pin, is inside those budgets, so the
chip balances its trees to the block's clock pins and no further. The budgets are 300 ps in and out on the
west edge (core), 220 ps maximum and 25 ps minimum on the east edge (link), 1.8 ns on the north edge (ring)
and 4 ns on the south edge (scan).

Resets
======

Each of ``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` is active low, asserted asynchronously and released
through a two-flop bridge in its own domain. The clock must run while a reset is asserted, and the reset must
stay low for at least two cycles of its clock. There is no required order. At power-up all three may be
released in any order and at any time, and the engine does not need its partner on the other die to leave
reset with it, because the link session waits for both sides. Any one reset may be applied alone while the
others run, with the outcomes given in *Poolet-RXE interface*, section Reset of one domain alone.

The reset values let traffic start with no ring access. To change ``OUT_TILE_LIMIT`` before the first tile,
clear ``LINK_CTRL.enable`` first and set it again afterwards.

A restart of either engine of a link, for a reset, for ``LINK_CTRL.enable`` or for a partner restart, drops
the tiles in flight in both directions without a RESEND. The restart shows in ``LINK_RESTARTS`` and in
``CORE_STATUS``. Once ``fab_in_ready`` rises again, the GPU must send again every boundary tile that it wrote
last, on both dies. The engine cannot do this itself, because the tiles in flight are gone, and without it
the two dies can keep different data for a tile for good.

Die-to-die adapter
==================

* The adapter sends nothing on ``d2d_rx_`` while ``link_rst_n`` is asserted, nor in the two ``link_clk`` cycles
  after it rises, while the bridge still holds the domain.
* It starts granting on ``d2d_tx_credit`` only once the link domain is out of reset, and it grants its full
  credit again after every link reset, because the engine's credit count starts at 0.
* The engine takes every beat and returns one ``d2d_rx_credit`` pulse one cycle after each beat, so the
  adapter may start with any number of credits toward the engine.
* Beats cross in order, and none is lost or repeated once the link domain is running.

The pins on the east edge are ordered by the byte lane of the tile buffer that each bit feeds. The adapter
abuts the block, so its pins follow the block's LEF order, or the gap between them needs a channel.

Partner engine
==============

The engine on the other die must run the same link session, with the same SYNC and count encodings. Both
engines of a link are built alike, or each advertises its sizes in its SYNC beats (128 arriving sector slots
and its ``TILES_IN_FLIGHT``), and each sender then keeps within the smaller of its own and the partner's
sizes. Arriving sector slots are fixed at 128 in this design. The arriving header queue has room for exactly
the advertised tile count, so a partner that keeps more tiles unacknowledged overflows it.

Full throughput needs the round trip, as the specification defines it, to stay within 85 ns. In the
testbench's workload run the loop measured 84.74 ns with 121 link cycles (75.63 ns) of delay added between
our transmit edge and the partner model, so about 9 ns of it lie in this engine and the testbench's partner
model. The adapter, the flight between the dies in both directions and the partner engine together therefore
get about 76 ns. At that loop the arriving direction still gives 997 to 1,000 sectors per 1,000 core cycles
rather than 1,000 (see *Poolet-RXE specification*, section Measured loop cover), so this share may change.

L2 fabric
=========

* The fabric must complete every tile whose command it has sent. A restart, or clearing
  ``CORE_CTRL.west_enable``, closes ``fab_in_`` only at a tile boundary where no accepted command still lacks
  sectors. A fabric that keeps sending the next command ahead of the last sectors of the tile before it must
  let one such boundary through, or the restart never proceeds.
* ``fab_out_ready`` is not registered at the port. It drives the load enable of the ``fab_out_`` registers
  within the cycle, so the fabric must meet its 300 ps input budget like any other west input.
* A RESEND on ``fab_out_`` asks the fabric to send that tile again from its local copy. A command for the
  tile that the fabric sends on ``fab_in_`` at or after the edge at which the RESEND is first offered
  answers it, and the fabric must not send the tile again for that RESEND. The engine drops by itself every
  RESEND that a command overtakes before it is offered.
* The fabric must keep taking transfers on ``fab_out_``. Arriving tiles, their acknowledgements and a restart
  all wait for it.
* Only one die may own a boundary tile at a time. A tile that both dies send at once is an ownership error,
  and both copies are dropped and counted in ``OWNERSHIP_ERRORS``. The engine detects this and does not
  repair it.

Register ring
=============

The node answers to ``RING_NODE_ID`` (default 0), which must be unique on its ring. Only one access may be
outstanding on the ring at a time. A request that reaches the node while it is still busy passes on
unchanged, so the master sees its own request come back instead of a response. The ring master must expect
an error response when the target domain is in reset, when the target does not answer within 64 ring
cycles, and for an unmapped address.

Scan and test
=============

The flow stitches 32 scan chains between ``dft_scan_in[31:0]`` and ``dft_scan_out[31:0]``. In test mode
(``dft_test_mode`` high) each reset port drives its domain directly, and ``scan_clk`` clocks every flop and
SRAM while ``dft_scan_en`` is high. Each clock controller is a glitch-free mux whose two sides hand over
through synchronizers, one in each clock, so the test controller must keep to these rules:

* ``dft_test_mode`` changes only while ``scan_clk`` is low.
* ``scan_clk`` keeps running in capture. Ring flops capture on it.
* ``dft_trigger`` rises at least one ``scan_clk`` cycle after ``dft_scan_en`` falls.
* ``dft_scan_en`` rises at least one ``scan_clk`` cycle after ``dft_trigger`` rises.
* ``core_clk`` and ``link_clk`` run at speed for the whole test.

An at-speed capture then runs as follows:

1. Shift with ``dft_scan_en`` high and ``scan_clk`` at up to 100 MHz.
2. Lower ``dft_scan_en`` and wait at least one ``scan_clk`` cycle.
3. Raise ``dft_trigger``. Each controller gives exactly two pulses at full rate on its domain, a few cycles
   of its clock after the edge (about four link cycles in the testbench's capture run).
4. Wait at least one ``scan_clk`` cycle, raise ``dft_scan_en`` and shift out. ``dft_trigger`` must be low
   again before the next capture.

A controller gives no pulse while ``dft_scan_en`` is high. The two controllers pulse with no fixed alignment,
so paths between the core and link domains, and between the ring and either fast domain, are not captured
at speed. The pattern generator must mask the flops that capture them.

Power and IR drop
=================

The block's supply pins are on M9, and its grid runs on M8 and M9 over the whole outline. For IR analysis the
SRAMs count 5 mW for each of the four 256x64 macros and 4 mW for each of the sixteen 128x64 macros, 84 mW in
all. With the standard cells the block is planned at about 160 mW, about 0.23 A at 0.7 V. These are
estimates until the workload run gives the activity.

The block meets its 3% static drop limit measured from its own M9 pins. The chip's grid adds its own drop
down to those pins, so the chip must share its IR budget between the levels and hold the drop at the block's
pins to what is left of the chip's limit after the block's 3%.

Pins
====

=====  ===========================================  ======  =====
Edge   Ports                                        Layers  Pins
=====  ===========================================  ======  =====
west   ``fab_in_`` in the north half, ``fab_out_``  M4, M6  1,191
       in the south half, ``fab_snoop_``,
       ``core_clk`` and ``core_rst_n`` at the
       middle
east   ``d2d_tx_`` in the north half, ``d2d_rx_``   M4, M6  1,158
       in the south half, ``link_clk`` and
       ``link_rst_n`` at the middle
north  ``cfg_``, ``ring_clk``, ``ring_rst_n``       M5, M7  36
south  ``dft_``, ``scan_clk``                       M5, M7  68
=====  ===========================================  ======  =====

Signals route on M1 to M7 inside the block, and M8 and M9 carry only its supply grid, so chip-level signals
route around the block.

Layout
======

The GDS holds the twenty SRAMs as empty cells under the kit's names (``fakeram_256x64`` and
``fakeregfile_128x64``), with their outlines only. The memories' own layouts take their place at chip assembly,
and the block's wires end on the SRAM pins as the kit's LEF draws them.
