Bench of release 1.1
====================

Release 1.1 adds six status registers (the two live-count peaks, the tile-credit and sector-credit waits and
their windows). The frozen bench of release 1.0 stays as it is, and ``eco/bench.patch`` turns a copy of it under
``build/eco/tb`` into the bench of the patched RTL (``make eco-sources``; ``make eco-bench`` builds it in
Verilator and runs every line of its ``runs.txt``). The bench checks the registers as the RTL patch defines
them.

What the patch adds
-------------------

The reference model gains a status model with the six registers: address, access, reset value and domain. It
holds what a read may return as a range, which is one value wherever the bench has stopped the events, and
resets each register with its own domain's reset port alone. A window is modelled by the core or link cycles
between which it last restarted, so every read of ``CORE_WINDOW`` or ``LINK_WINDOW`` is checked to within the
cycles that the ring access itself spans.

The partner model gains a hold of its sector credits, beside the existing hold of acknowledgements, and a
ledger. The ledger counts, at the adapter's ports, the tiles and sectors that the engine has launched against
the acknowledgements and sector credits driven back, and so the link cycles in which the partner left the
engine without a tile or sector credit, and the stretches of them. A stretch of wait in the engine can start a
little before the port shows the credit spent and end a little after the return reaches the port, so each
stretch, and each stretch in which the engine came within 16 of its credit, adds a slack to the upper bound
(30 core cycles for tiles, 16 link cycles for sectors). The lower bound counts only the cycles in which the
bench knows that the engine had a command queued (tiles) or a sector owed and ready with an adapter credit
(sectors).

=========================  ===================================================================================
Test                       What is checked
=========================  ===================================================================================
``status_peaks``           Reset values. ``OUT_LIVE_PEAK`` follows ``OUT_LIVE`` to 23 with the acknowledgements
                           held and keeps 23 once they return. A write loads the live count (0, 9 and 14)
                           whatever its data, the peak then follows the count up, and stops at the tile credit.
                           ``ARR_LIVE_PEAK`` likewise with arriving tiles held on ``fab_out`` (6 and 3), and
                           a write of one peak leaves the other. A write while the arriving tiles leave may load
                           the count before or after, so 0 to 3 is accepted there.
``status_windows``         With an ``OUT_TILE_LIMIT`` of 16, 24 sector credits advertised and the partner
                           holding both credits, both wait conditions hold in every cycle. Windows written then
                           read exactly 0xFFFF after 65,535 cycles, and so do both wait counts (below). They
                           stay so with the waits still on, after writes to the read-only wait counts and after
                           the stall ends. A new window with traffic stopped counts from 0 with a wait count of
                           exactly 0, and the other domain's window stays saturated.
``tile_credit_waits``      The whole credit spent with no command queued counts exactly 0. Six commands behind a
                           spent credit for 1,000 cycles, a stall shorter than the command queue (two commands,
                           acknowledgements held only until the port shows the credit spent; the west edge never
                           stops), an ``OUT_TILE_LIMIT`` of 5, and late acknowledgements under traffic both ways
                           are each within the ledger's bounds, the short stall above 0. With commands waiting
                           for 500 cycles and then a link reset alone, the count stays within 470 to 690.
``sector_credit_waits``    Sectors owed past a held credit for 1,500 cycles are within the ledger's bounds and
                           at least 1,500. Exactly the credit's worth of sectors, with nothing owed, counts 0. A
                           session bring-up (``LINK_CTRL.enable`` off and on) with tiles waiting at the west
                           edge, fewer sectors than the credit, counts 0. Late sector credits under traffic
                           both ways are within the bounds.
``status_resets``          All six hold known values (``OUT_LIVE_PEAK`` at the whole credit, which no traffic
                           can pass, ``ARR_LIVE_PEAK`` 4, both wait counts above 0). A ring reset in outgoing
                           traffic clears none. A link reset clears the link's two and leaves the core's, and a
                           core reset clears the core's four and leaves the link's. The traffic stops at the reset,
                           so the cleared values are exact.
``status_first_access``    For each reset alone (ring, core, link) and each new register, a read and a write
                           sent in the ring's first cycle after the reset port rises answer as the old RC
                           counter of the domain does in the same cycle (``OWNERSHIP_ERRORS`` or
                           ``LINK_RESTARTS``), and the value then read is the reset value, or for a window its
                           cycle count.
=========================  ===================================================================================

The exact values of the saturated window come from the RTL's definition. A write (or reset) sets the window and
its wait count to 0. In each later cycle, until the window is 0xFFFF, the window steps by 1 and the wait count by
the registered wait of the cycle before. With the wait condition true from before the write until after the
saturation, every one of the 65,535 steps adds 1, so both read 0xFFFF, and a wait count that did not stop with
its window would wrap during the stall that goes on after it.

Sign-off takes twelve runs at most, and release 1.0 has eleven, so the six directed tests share the twelfth run.
Each runs when its own ``+test=`` argument is given, in a fixed order and each from a quiet engine, and every
failure message names its case. ``tb/runs.txt`` of the patch and ``eco/design.json`` both carry the line.

The workload run
----------------

The workload's stimulus is that of release 1.0: the new reads come after the measured window and after the
drain. Run on the patched RTL, the unpatched bench (probe-eco1) and the patched bench (eco-bench-1) print the
same lines up to and including the 1.0 register reads, and the same figures:

=====================================  ===========  ===========
FIGURE                                 before       after
=====================================  ===========  ===========
``loop_ns``                            84.74        84.74
``partner_delay_cycles``               117          117
``outgoing_sectors_per_kcycle``        1001         1001
``arriving_sectors_per_kcycle``        1000         1000
``window_core_cycles``                 8851         8851
``tile_credit_waits``                  (none)       5
``core_window_cycles``                 (none)       17141
``sector_credit_waits``                (none)       2
``link_window_cycles``                 (none)       18719
=====================================  ===========  ===========

The windows run from reset to the reads and do not saturate. The ledger saw no link cycle in which the engine
lacked a credit at the port, so the lower bounds are 0, and 198 tile and 3 sector stretches within 16 of the
credit, which allow up to 5,940 and 48:

::

    workload: partner left the engine without a tile credit 0 link cycles (0 sure) in 0 stretches (198 near), without a sector credit 0 (0 sure) in 0 (3 near)
    workload: TILE_CREDIT_WAITS reads 5, model 0 to 5940
    workload: SECTOR_CREDIT_WAITS reads 2, model 0 to 48

Bad inputs
----------

``tests/cases/status_bad_inputs.patch`` applies to a copy of the patched RTL and adds one fault for each
``+bad_`` plusarg, so that one build serves them all. Each ran with its test alone and ``+seed=12``:

=========================  ========================================  ============================================
Fault                      Test run                                  First failure
=========================  ========================================  ============================================
``+bad_peak_write``        ``status_peaks``                          after a write with OUT_LIVE 0:
(a write does not load     (9 failures)                              OUT_LIVE_PEAK reads 23, expected 0
``OUT_LIVE_PEAK``)
``+bad_window_wrap``       ``status_windows``                        saturated with both credits held:
(``CORE_WINDOW`` wraps,    (5 failures)                              TILE_CREDIT_WAITS reads 1234, expected 65535
its wait count goes on)
``+bad_wait_queue``        ``tile_credit_waits``                     credit spent, queue empty:
(no command need be        (1 failure)                               TILE_CREDIT_WAITS reads 1012, expected 0
queued)
``+bad_sector_literal``    ``sector_credit_waits``                   credit used up, nothing owed:
(every cycle with no       (1 failure)                               SECTOR_CREDIT_WAITS reads 1004, expected 0
sector credit counts)
``+bad_peak_reset``        ``status_resets``                         after the core reset:
(the peaks miss the        (2 failures)                              OUT_LIVE_PEAK reads 80, expected 0
core reset)
``+bad_window_read``       ``status_first_access``                   after a first read following the ring
(a read of                 (3 failures)                              reset: CORE_WINDOW reads 117, expected 2323
``CORE_WINDOW`` clears                                               to 2384
it)
``+bad_wait_running``      ``tile_credit_waits``                     none: the run passes (below)
(counts while the core
is not running)
=========================  ========================================  ============================================

These ran in bad-1, a Verilator build of the bench of commit 1c54dfe (the same tests as now, but for the
bring-up case's tile count, which matters only when the partner advertises 24 sector credits) on a copy of the
patched RTL with the patch applied, one test per run with ``+seed=12``. Without a ``+bad_`` argument the same
build passes. The fault that drops ``running`` from the tile-credit wait is not caught. After a link reset alone
the restart clears the command queue within a few cycles of the core leaving RUN, so the fault added 3 cycles
(513 against 510) to a count whose bound is 470 to 690.

Runs
----

**eco-bench-1** built the patched bench (commit 1c54dfe) on the patched RTL in Verilator with the flags of
``eco/bench.mk`` and ran each test alone. Every run passed. Wall times on a shared machine:

=========================  =====  ==========  =========================  =====  ==========
Run                        Pass   Seconds     Run                        Pass   Seconds
=========================  =====  ==========  =========================  =====  ==========
``workload +seed=1``       yes    0.51        ``timing +seed=11``        yes    0.34
``latency +seed=2``        yes    0.10        ``status_peaks``           yes    0.06
``same_tile +seed=3``      yes    0.07        ``tile_credit_waits``      yes    0.28
``ownership +seed=4``      yes    0.13        ``sector_credit_waits``    yes    0.30
``resets +seed=63``        yes    0.28        ``status_resets``          yes    0.28
``session +seed=6``        yes    0.46        ``status_first_access``    yes    0.32
``backpressure +seed=7``   yes    0.32        ``status_windows``         yes    1.08
``ring +seed=8``           yes    0.14
``capture +seed=9``        yes    0.19
``tables +seed=10``        yes    0.75
=========================  =====  ==========  =========================  =====  ==========

The status tests ran there with seeds 12 to 17, one a run. Together they simulate about 92 us, of which the
saturating windows take 46 us, and the shared status run took about 2.5 s. ``make eco-bench`` itself was not
run; its build is that of eco-bench-1.

**fn-eco1** is ``signoff run signoff/poolet_rxe_eco.toml --only lock,design,bench,coverage,mutants -j 3`` on
commit 32c7adf: the twelve runs pass, coverage is 100% of 1,228 lines and 529 branches by the main bench alone
with the two exclusions of release 1.0, and the judged draw catches 30 of 30 and 20 of 20 in control logic (one
more proved equivalent). No mutant of that draw falls in the new registers. Mutant 108, which drops the core
reset of the tracker's arriving head pointer and survived the same draw with the bench of release 1.0
(probe-eco1, the unpatched bench on the patched RTL, 30 of 30 and 19 of 20), is now caught by the workload run.
With the pointer at a random value after reset, ``arr_live`` takes a value outside 0 to 80 in the cycles before
the restart loads it, and ``ARR_LIVE_PEAK`` keeps it until the workload reads it.

The review draws ran the same way on commit 32c7adf, each with its own ``--out``: **fn-eco1-s2** (``--seed 2``,
``-j 2``) and **fn-eco1-s3** (``--seed 3``, ``-j 1``). The seed 2 draw has no mutant in the new registers. The
seed 3 draw has one, mutant 12, which holds off the link register block's access in the write of
``LINK_WINDOW``, and the status run catches it.

=============  ===================  ===================  ===================================================
Draw           release 1.0 bench    release 1.1 bench    survivors (release 1.1 bench)
               (1.0 RTL)            (patched RTL)
=============  ===================  ===================  ===================================================
judged         30 / 30, 19 / 20     30 / 30, 20 / 20     none (fn-eco1)
``--seed 2``   26 / 30, 19 / 20     26 / 30, 19 / 20     5, 14, 24, 28 and 93 (fn-eco1-s2)
``--seed 3``   28 / 30, 18 / 20     28 / 30, 17 / 20     4, 23, 91, 97 and 100 (fn-eco1-s3)
=============  ===================  ===================  ===================================================

The release 1.0 figures are rel-mut-1 to rel-mut-3 (*Main bench at a release*). The survivors of the seed 2 draw
are the five of rel-mut-2, at the same places, and that record argues each from the RTL: four change nothing
that a port can show, and seed 2's 93 (slot 7 of the write buffer) is a weakness of the bench that stays. The
seed 3 survivors are those of mut-3 in that record, argued there in the same way (97, the west edge's close, is
a weakness of the bench). Mutant 91, which drops the drain flag from ``fab_out_busy``, was replaced there by
sign-off's proof in rel-mut-3 but stays undecided here, so the control count is 17 of 20 against 18, still
above the bar of 14.

**sim-eco1** ran every line of the patched ``runs.txt`` in the simulator (``tools/eco_bench_sim.sh``) on commit
3d77b53: 13 of 13 pass, each in about a second. Its workload run gives 998 sectors per 1,000 cycles each way and
``tile_credit_waits`` 22, against 1,001, 1,000 and 5 in Verilator: the two simulators order the processes of one
time step differently, so the stimulus differs. Sign-off's figures are Verilator's.

Weaknesses and open items
-------------------------

* The workload's bounds are loose. The ledger saw no cycle without a credit at the port, and 198 stretches
  within 16 tiles of the limit allow up to 5,940 tile-credit waits; the count read was 5. The bounds hold the
  count to the partner's own figures, and the directed tests check the definition itself.
* Dropping ``running`` from the tile-credit wait is not caught (above).
* The first access after a core or link reset reaches the target some 20 core or link cycles after the reset
  ends, because the ring's request crosses into the domain through its synchronizer. The bench compares it with
  an old register of the domain sent in the same ring cycle, and the ring reset's first access is in the ring's
  first cycle exactly.
* The six directed tests share one run, so a test that leaves the engine in a bad state can hide a later one's
  result; each starts from a quiet engine and writes the registers it checks first.

