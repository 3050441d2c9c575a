==============================
Poolet-RXE integration notes
==============================

Poolet-RXE is one hardened block, ``poolet_rxe``, placed four times on each die, once per die-to-die link. Its
west edge faces the render backend's L2 fabric, about a millimetre away, and its east edge abuts the
die-to-die adapter. The ports, encodings and registers are in *Poolet-RXE interface*, the sizes and budgets in
*Poolet-RXE specification*, and every timing exception with its reason in *Poolet-RXE timing exceptions*.

The block is delivered as release 2.0, a new layout of every mask built by the flow from the RTL that carries
release 1.1's status registers (section Status registers) and the mends of release 2.0 (*Poolet-RXE
specification*, section Release 2.0). The README gives its sign-off verdict. Figures below name the run that
gave them, and those of layout runs before release 2.0 are estimates for it.

Clocks
======

============  =========  ==================  =====  ======================================================
Clock         Frequency  Source              Pin    Notes
============  =========  ==================  =====  ======================================================
``core_clk``  1.475 GHz  GPU core PLL        west   main clock
``link_clk``  1.6 GHz    die-to-die adapter  east   asynchronous to ``core_clk``, no phase relation needed
``ring_clk``  250 MHz    register ring       north  asynchronous
``scan_clk``  100 MHz    test controller     south  used in test mode only, and may be stopped otherwise;
                                                    in shift it reaches every flop and SRAM pin within
                                                    307.9 ps, with 27.3 ps of skew (run checks-13)
============  =========  ==================  =====  ======================================================

``core_clk`` and ``link_clk`` may stop outside reset.

Port budgets count from the clock at the block's registers, not at its clock pins. Each budget is taken against
the register whose clock arrives nearest the mean of its domain, so the chip must balance its clock tree to the
block's sinks, with the block's insertion delay as part of its own tree. The timing views carry that delay as
the clock pins' clock-tree arcs (at a sharp edge, 231.9 ps on ``core_clk`` and 205.2 ps on ``link_clk`` at SS,
146.3 ps and 131.0 ps at FF, to the latest sink). A chip that instead clocks the block's pins at the same time as
the neighbouring registers misses setup on the block's outputs by up to 97 ps at SS and hold on its inputs by up
to 100 ps at FF (views-2 on the released layout, ``runs/handoff_views.rst``).

Insertion delay and skew
------------------------

Insertion runs from the clock port, through its controller, to the latest flop or SRAM clock pin, and skew is the
spread between the earliest and the latest. Both are at SS from the project's clock-tree check on the routed
layout, with the port driven as the constraints drive it. The specification allows 380 ps and 60 ps.

=======  =========================  =========  ========  ================================  =========
Mode     Clock                      Insertion  Skew      Sinks                             Run
                                    (ps)       (ps)
=======  =========================  =========  ========  ================================  =========
func     ``core_clk``               275.8      24.9      15,269 flops, 20 SRAM clock pins  checks-13
func     ``link_clk``               249.3      27.1      6,310 flops, 16 SRAM clock pins   checks-13
func     ``ring_clk``               186.0      3.2       92 flops                          checks-13
capture  ``core_clk``               275.8      24.9      as in func                        checks-13
capture  ``link_clk``               249.3      27.1      as in func                        checks-13
capture  ``scan_clk`` (ring flops)  284.4      3.2       92 flops                          checks-13
shift    ``scan_clk`` (every sink)  307.9      27.3      every flop and SRAM               checks-13
=======  =========================  =========  ========  ================================  =========

In capture each fast domain runs on its own clock behind the same controller and tree as in functional mode,
so the figures are the same. In shift, ``scan_clk`` reaches every flop and SRAM through all three muxes. Its own
tree runs from the south pin to the three muxes and is balanced against the trees behind them, so shift meets the
same bounds (core branch 282.9 to 307.9 ps, link 280.6 to 307.7 ps, ring 281.2 to 284.4 ps).

Ports and budgets
=================

Every input goes into a flop at its edge, except ``fab_out_ready``, which drives the load enable of the
``fab_out_`` registers within the cycle, and every output comes from a flop. Budgets are external delays in ps,
maximum and minimum, against the port's clock at the block's registers (section Clocks). The west, east and north
budgets apply in functional mode, the south ones in shift and capture.

=====  ===========================================  ========  ==========  ======  =====
Edge   Ports                                        Clock     Budget      Layers  Pins
                                                              max / min
=====  ===========================================  ========  ==========  ======  =====
west   ``fab_in_`` in the north half, ``fab_out_``  core      300 / 0     M4, M6  1,191
       in the south half, ``fab_snoop_``,
       ``core_clk`` and ``core_rst_n`` at the
       middle
east   ``d2d_tx_`` in the north half, ``d2d_rx_``   link      220 / 25    M4, M6  1,158
       in the south half, ``link_clk`` and
       ``link_rst_n`` at the middle
north  ``cfg_``, ``ring_clk``, ``ring_rst_n``       ring      1,800 / 0   M5, M7  36
south  ``dft_``, ``scan_clk``                       scan      4,000 / 0   M5, M7  68
=====  ===========================================  ========  ==========  ======  =====

The pins on the west and east edges are ordered by the byte lane of the tile buffer that each bit feeds. The
adapter abuts the block, so its pins follow the block's LEF order, or the gap between them needs a channel.
Signals route on M1 to M7 inside the block, and M8 and M9 carry only its supply grid, so chip-level signals route
around the block.

Resets
======

Each of ``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` is active low, asserted asynchronously and released
through a two-flop bridge in its own domain. The clock must run while a reset is asserted, and the reset must
stay low for at least two cycles of its clock. There is no required order. At power-up all three may be
released in any order and at any time, and the engine does not need its partner on the other die to leave
reset with it, because the link session waits for both sides. Any one reset may be applied alone while the
others run:

================  =========================================================================================
Reset alone       Effect
================  =========================================================================================
``core_rst_n``    The west edge closes and ring accesses to core registers get error responses. The link
                  side keeps taking beats and returning their credits, drops them, and takes its session down,
                  so the partner's goes down too. After the reset the core sweeps its metadata for 256 cycles
                  before ``fab_in_ready`` rises.
``link_rst_n``    The east edge stops. The west edge finishes or drops the tile in progress by its sector count
                  and then holds ``fab_in_ready`` low. On ``fab_out_`` the transfer offered and up to two
                  transfers already read behind it still go out, with the tiles and RESENDs they start, and a
                  tile started earlier is finished. Nothing else starts until the session is UP again. Tiles
                  in flight both ways are lost.
``ring_rst_n``    Only the ring node is reset. Traffic goes on with the configuration it had.
================  =========================================================================================

The details, and an access in the first cycle after each reset, are in *Poolet-RXE interface*, section Reset of
one domain alone. The reset values let traffic start with no ring access. To change ``OUT_TILE_LIMIT`` before the
first tile, clear ``LINK_CTRL.enable`` first and set it again afterwards.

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

Partner engine
==============

The engine on the other die must run the same link session, with the same SYNC and count encodings. Both
engines of a link are built alike, or each advertises its sizes in its SYNC beats (128 arriving sector slots
and its ``TILES_IN_FLIGHT``), and each sender then keeps within the smaller of its own and the partner's
sizes. Arriving sector slots are fixed at 128 in this design. A partner may advertise 1 to 255 sector slots.
One that, like this engine, starts a tile only with all of its sectors buffered needs at least 4. The arriving
header queue has room for exactly the advertised tile count, so a partner that keeps more tiles unacknowledged
overflows it.

Full throughput needs the round trip, as the specification defines it, to stay within 85 ns. In the
testbench's workload run the loop measured 84.74 ns with 121 link cycles (75.63 ns) of delay added between
our transmit edge and the partner model, so about 9 ns of it lie in this engine and the testbench's partner
model. The adapter, the flight between the dies in both directions and the partner engine together therefore
get about 76 ns. At that loop the arriving direction still gives 997 to 1,000 sectors per 1,000 core cycles
rather than 1,000 (see *Poolet-RXE specification*, section Measured loop cover), so this share may change.

L2 fabric
=========

* The fabric must complete every tile whose command it has sent, except across a core reset. After a core reset
  it starts again at a tile boundary and sends no sector owed to a command taken before the reset, because the
  engine has forgotten them. A restart, or clearing ``CORE_CTRL.west_enable``, closes ``fab_in_`` only at a tile
  boundary where no accepted command still lacks sectors. A fabric that keeps sending the next command ahead of
  the last sectors of the tile before it must let one such boundary through, or the restart never proceeds.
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
cycles, and for an unmapped address. An access whose request was raised before a reset of its domain gets the
error response once the domain is out of reset, and a write so answered has no effect. The time-out fires when
``core_clk`` or ``link_clk`` is stopped or far below its rate, and when such a reset lasts longer than the
time-out. A write answered by the time-out because its domain's clock stopped may still take effect once that
clock runs again.

Status registers
================

Release 1.1 adds six registers that show how close the two credit loops run to their cover. Release 1.0 maps
the same addresses without listing them, so there they read as 0 and ignore writes. In 1.1 ``CORE_WINDOW``
counts from the core reset, so two reads of 0 some microseconds apart, with no write between, mark a 1.0 block.

====  =======================  ======  ===============================================================
Addr  Name                     Domain  Use
====  =======================  ======  ===============================================================
0x18  ``OUT_LIVE_PEAK``        core    largest number of unacknowledged outgoing tiles since the last
                                       write or core reset
0x19  ``ARR_LIVE_PEAK``        core    largest number of live arriving tiles since the last write or
                                       core reset
0x1A  ``TILE_CREDIT_WAITS``    core    core cycles of the window in which outgoing commits waited for
                                       tile credits alone
0x1B  ``CORE_WINDOW``          core    core cycles since the last write or core reset, up to 0xFFFF
                                       (44.4 us)
0x22  ``SECTOR_CREDIT_WAITS``  link    link cycles of the window in which a ready sector waited for a
                                       sector credit
0x23  ``LINK_WINDOW``          link    link cycles since the last write or link reset, up to 0xFFFF
                                       (41.0 us)
====  =======================  ======  ===============================================================

The exact events, with examples, are in *Poolet-RXE interface*, sections Live-count peaks and Wait counters
and windows. A write to a peak register loads the present live count whatever the data, and a later read gives
the largest count since. A wait fraction is read like this:

1. Write any value to ``CORE_WINDOW`` or ``LINK_WINDOW``. The window and its wait counter start again from 0.
2. Wait until the window reads 0xFFFF, which takes 44.4 us on the core side and 41.0 us on the link side. The
   window and its wait counter then stop, and both can be read at leisure.
3. Read the wait counter. The fraction of cycles lost is the wait count divided by the window, 65,535 once it
   has saturated.

A window can also be read before it saturates. Read the wait count first and the window second, and the
fraction then comes out slightly low. Each register follows its own domain's reset, and a reset of any other
domain leaves it alone, so a window keeps counting through one. No wait can occur during a restart, though, and
a window that spans one gives a lower fraction.

The tile credits that limit a direction are those of its sender. A shortfall in one engine's arriving
throughput therefore shows in ``TILE_CREDIT_WAITS`` of its partner on the other die, which tells on silicon
how much the round trip of section Partner engine costs. ``SECTOR_CREDIT_WAITS`` points instead at the
partner's arriving sector slots, and an ``OUT_LIVE_PEAK`` equal to the tile limit (the least of
``OUT_TILE_LIMIT``, the partner's advertised count and 80) shows that the tile credits ran out at least once.


Modes and the tester
====================

The flow stitches 32 scan chains between ``dft_scan_in[31:0]`` and ``dft_scan_out[31:0]``. Two south ports set
the mode:

=======  =================  ===============  ===============================================================
Mode     ``dft_test_mode``  ``dft_scan_en``  Clocks seen by flops and SRAMs
=======  =================  ===============  ===============================================================
func     0                  0                core, link and ring domains on their own clocks
shift    1                  1                every flop and SRAM on ``scan_clk``
capture  1                  0                core and link get two full-rate pulses per ``dft_trigger``
                                             rising edge, ring flops capture on ``scan_clk``
=======  =================  ===============  ===============================================================

In test mode each reset port drives its domain directly, so the tester controls the resets. Each clock
controller is a glitch-free mux whose two sides hand over through synchronizers, one in each clock, so the
test controller must keep to these rules:

* ``dft_test_mode`` changes only while ``scan_clk`` is low.
* ``core_clk`` and ``link_clk`` run at speed for the whole test, and ``scan_clk`` keeps running in capture.
* After ``dft_test_mode`` rises, the first ``scan_clk`` edges do not reach the flops while the muxes hand
  over. The ring's mux needs at least one ``ring_clk`` edge in test mode to see its functional side off, so
  ``ring_clk`` must still run then. The scan shift check waits 12 ``scan_clk`` cycles before its first shift,
  the first 8 with every functional clock running, and the tester should allow as many.
* ``dft_trigger`` rises at least one ``scan_clk`` cycle after ``dft_scan_en`` falls, and ``dft_scan_en``
  rises at least one ``scan_clk`` cycle after ``dft_trigger`` rises.
* Functional inputs and the resets stay still while shifting and from the last shift cycle until the pulses
  are over, and the functional outputs are not strobed in test mode.

An at-speed capture then runs as follows:

1. Shift with ``dft_scan_en`` high and ``scan_clk`` at up to 100 MHz.
2. Lower ``dft_scan_en`` and wait at least one ``scan_clk`` cycle.
3. Raise ``dft_trigger``. Each controller gives exactly two pulses at full rate on its domain, on the fourth
   and fifth edges of its clock after the trigger (a synchronizer may add one edge on silicon).
4. Wait at least one ``scan_clk`` cycle, raise ``dft_scan_en`` and shift out. ``dft_trigger`` must be low
   again before the next capture.

A controller gives no pulse while ``dft_scan_en`` is high. The two controllers pulse with no fixed alignment,
so paths between the core and link domains, and between the ring and either fast domain, are not captured
at speed. The pattern generator must mask the flops that capture them. The capture simulation on the RTL and on
the routed netlist is in ``runs/capture_simulation.rst``.

Power and IR drop
=================

The block's supply pins, ``VDD`` and ``VSS``, are on M9, and its grid runs on M8 and M9 over the whole outline.
The workload run gives 320.7 mW at TT, 236.5 mW of it in the SRAMs, about 0.46 A at 0.7 V (whole-6). The SRAM
share rests on the kit's Liberty power and the specification's estimates of 5 mW for each 256x64 and 4 mW for
each 128x64 macro, so the total is an estimate.

The specification allows 3% of static drop in each rail. Fed ideally at its own M9 pins, the block drops 2.45% on
VDD (17.1 mV) and 2.34% on VSS (16.4 mV) (whole-6). The chip's grid adds its own drop down to those pins, so the
chip must share the IR budget between the levels: what reaches the block's pins may drop no more than the
chip's limit less the block's 2.45%.

Layout
======

The GDS holds the twenty SRAMs as empty cells under the kit's names (``fakeram_256x64`` and
``fakeregfile_128x64``), with their outlines only. The memories' own layouts take their place at chip assembly,
and the block's wires end on the SRAM pins as the kit's LEF draws them.

Hand-off views
==============

``make handoff`` builds the views from the final layout into ``build/flow/handoff/``. From a clean clone it first
runs the layout flow to GDS, and the views themselves take about a minute. Nothing in the folder is committed.

=============================  =================================================================================
File                           Contents
=============================  =================================================================================
``poolet_rxe.odb``             routed database of the layout tool (``tools/README.rst``)
``poolet_rxe.def``             the same layout as DEF, for other tools
``poolet_rxe.gds``             layout, SRAMs as empty outlines
``poolet_rxe.lef``             abstract: outline, pins, obstructions on every layer in use
``poolet_rxe_ss.lib``          timing view at SS (0.63 V, 100 C), functional mode
``poolet_rxe_ff.lib``          timing view at FF, functional mode
``poolet_rxe.v``               netlist, without fill, taps and decaps
``poolet_rxe.spef``            extracted parasitics
``poolet_rxe.func.sdc``        constraints of each mode as the timer reads them on this layout, with each port
``poolet_rxe.shift.sdc``       budget named against its reference register, without comments (the reasons
``poolet_rxe.capture.sdc``     stand in ``constraints/`` and *Poolet-RXE timing exceptions*)
=============================  =================================================================================

Each timing view is written in a session of its own corner, from the functional constraints without their port
drivers, so that an arc counts from a sharp edge at the block's pin and the chip's own drivers take their place.
The views cover functional mode only. Test-mode timing at chip level needs the netlist, the SPEF and the shift
and capture SDCs. Paths into and out of the SRAMs rest on the kit's typical-only views with a 10% derate, so the
views' internal figures, such as the minimum period, are estimates.

Read back with the block as a macro in a fresh session (views-1), the LEF and the Liberty agree pin for pin. With
the outside registers clocked later by the views' insertion delay, the port arcs match the block's own timing
within 5 ps on inputs at SS, and read 24 to 29 ps better on outputs, because the block's own timing derates its
clock tree and the views' insertion figure carries no derate. The chip must add its own OCV on the block's clock
pins.

Open items
==========

* LVS traced the GDS's metal to the pins, since the kit has no LVS deck, and DRC was run on 85 of the 425
  windows of the die in each run. The SRAMs' layouts meet the block's wires only at chip assembly.
* Timing through the SRAMs, the power and the IR drop rest on typical-only SRAM views and on estimates.
* Global routing ends with 14 tracks over the adjusted capacity at the first route and 57 after the repairs,
  between the metadata banks. Detailed routing is clean and no edge is short of real tracks.
* Some timing exceptions rest on tester rules or on indirect tests only, as the cover column of *Poolet-RXE
  timing exceptions* lists: the held functional ports and resets in shift and capture, and the masking of the
  crossing flops in capture.
* The views were not read by a chip-level clock tree builder, so whether it honours their clock-tree arcs is not
  known.
