Restart mends: the west edge in mid-tile and a link reset during the core restart
==================================================================================

Two faults of the release 1.1 RTL were seen in simulation and mended in commits 7520f80 and 6721eb5. Both lie
in the restart sequence of *Poolet-RXE specification*, section Core restart.

A restart with ``fab_in_ready`` low in mid-tile
-----------------------------------------------

With the adapter withholding its grants, the outgoing path fills and ``fab_in_ready`` falls with a sector of
a tile still owed. A restart then never ended (``CORE_STATUS`` 0x0002 and ``LINK_STATUS`` 0x0000 for good).
The ready rule of ``rxe_fabric_in`` asked for command-queue and buffer room even while the restart dropped the
transfers. The command queue stops committing once the core leaves RUN and is cleared only after the west edge
reports idle, and after a link reset the outgoing buffer shows no room either, so the edge waited for the
restart and the restart for the edge.

We now give ``rxe_fabric_in`` the sequencer's ``restart_drain``. While it is high, ready needs no room, and an
owned sector counts down the owed count but is not written into the outgoing buffer, because its tile is lost.

A link reset during the core restart, or while the core waits in READY
----------------------------------------------------------------------

The session cleared its ``restart_owed`` flag in its own reset and rose again on a ``core_ready`` still high
from before, and the core went from READY to RUN without a drain. The reset had returned the link side's write
counts of the arriving header queue and tile buffer to 0 while the core kept its read counts, so the header
queue loaded stale entries and the next tiles were taken on the link and never offered on ``fab_out_``, their
acknowledgements and sector credits lost with them.

A partial mend was run first: the session owes a core restart after its own reset, the core leaves READY for
STOP on it, and the flag clears when ``core_ready`` is seen low. It passes the first two cases below but fails
the third. A link reset inside the core's sweep clears the flag at once, and the session rises while the
arriving buffer's read count, moved back by about 250 in the drain, still crosses to the link side one step per
core cycle, so the packer returns a sector credit for each remaining step.

The mend makes the request a four-phase handshake. The session raises ``restart_request`` from its reset until
the core answers with ``restart_ack``, which the core gives only from STOP, and it counts only a ``core_ready``
low seen after the answer. The core leaves READY for STOP on the request and stays in STOP, draining, until it
falls. The clear and the 256-cycle sweep therefore follow the last jump of the drained read counts and outlast
the 255 steps of their crossing. Both levels cross through two-flop synchronizers and are listed in the
sign-off configuration's crossings.

Tests
-----

Both new cases ride in the resets run, ``+test=resets +test=restart_mid_tile +test=link_reset_in_restart
+seed=63``, after its own cases.

``restart_mid_tile``
    The adapter withholds its grants and the fabric offers 80 tiles of four sectors. Once ``fab_in_ready`` has
    been low for 50 core cycles with one sector owed, a restart begins, by a link reset of 5 link cycles and
    then by ``LINK_CTRL.enable`` written 0 and 1. Each restart must take the owed sector, end, and leave the
    engine quiet with its credits home.

``link_reset_in_restart``
    After 21 arriving tiles of one to three sectors: a link reset of 4 link cycles 280 core cycles after a core
    reset of 4 cycles; a link reset 5,000 core cycles after ``LINK_CTRL.enable`` is written 0; and, with a tile
    held on ``fab_out_`` so that the core stays in STOP until the partner waits in HEARD, a link reset of 2
    link cycles 100 core cycles into the sweep while the partner sends SYNC(1) in every cycle it can. After
    each, five arriving tiles of one sector must be delivered with their data, nothing else may be offered on
    ``fab_out_``, and every credit must come home.

Each was run on a Verilator build of the bench (without optimization of the C++) on the RTL before the mend
(03e964e), on the partial mend and on the mended RTL, at ``TILES_IN_FLIGHT`` 80 and, with the instance's
parameter set to 16 in a copy of the bench outside the repository, at 16.

=======================  ====================  ================================================  ===========
Case                     ``TILES_IN_FLIGHT``   RTL before the mend                               mended
=======================  ====================  ================================================  ===========
``restart_mid_tile``     80                    FAIL: no recovery after 6000 ns, both restarts    PASS
``link_reset_in_``       80                    FAIL: 0 of five arriving tiles delivered, first   PASS
``restart``                                    two parts; the partial mend fails the third with
                                               "engine returned 1 sector credits with 0
                                               outstanding"
both                     16                    FAIL (the run's own link reset in mid-traffic     PASS
                                               already hangs, as in ``restart_mid_tile``)
=======================  ====================  ================================================  ===========

The unit benches gained checks of the same rules, each seen to fail on the old modules with the new ports
added and left unused: ``fabric_in_tb`` restarts in mid-tile with neither room ("sector written in a
restart"), ``coherence_tb`` the hold in STOP and the way back from READY ("no answer from STOP to the restart
request"), and ``link_session_tb`` the request after reset and the wait for a ``core_ready`` low after its
answer ("no restart request after reset"). ``flit_link_tb`` only wires the bench's core to answer the request.

Results
-------

``signoff run signoff/poolet_rxe.toml --only lock,design,bench,coverage -j 2`` on 6721eb5 gave SIGNOFF
PARTIAL with lock, design, bench (12 of 12 runs) and coverage passed. Coverage is 100% of 1,234 lines and 530
branches with the two exclusions of the configuration, against 1,228 and 529 before.

=====================================  ==============  ============
Figure                                 before          after
=====================================  ==============  ============
resets run, simulated                  10 us           17 us
resets run, wall time                  0.34 s          0.47 s
twelve runs of sign-off, wall time     4.4 s           4.8 s
=====================================  ==============  ============

Wall times are of the ``make bench`` build of 03e964e and of 6721eb5, each run alone on a shared machine.
Sign-off's own twelve runs, two at a time, took 5.7 s together. ``make bench`` (13 of 13) and ``make unit``
(11 of 11) pass on 6721eb5.

Not checked
-----------

The crossings check, which needs the final netlist, was not run, so the two new synchronizer entries are
unproved. Mutants and the netlist simulations were not run. At ``TILES_IN_FLIGHT`` 16 the timing run and the
status run fail before and after the mend alike, because they expect more than 16 tiles held. A second link
reset within a few cycles of the core's answer was not simulated. There the session can take an answer left
from the first handshake. The core is then in STOP or just past it, so its drain still follows the second
reset, but the sweep's margin over the 255 steps of the crossing shrinks to a few cycles. The comments of the core-to-link and link-to-core exceptions in the functional
constraints still name ``core_ready`` and ``link_up`` as the levels launched there, and not the two new ones.
