Release 1.1
===========

Release 1.1 of ``poolet_rxe`` is commit 54c3e35. It adds the six status registers of *Poolet-RXE specification*,
section Release 1.1, as a functional ECO on the layout of release 1.0. Its release run ends SIGNOFF PASS, and so does the whole sign-off of both configurations that ``make signoff`` runs, with the project's own checks and both equivalence proofs passing. Its RTL is the frozen RTL of
d824e93 with ``eco/rtl.patch``, its bench the frozen bench with ``eco/bench.patch``, and its layout eco-2: the ECO
stage of ``eco/`` on the 1.0 database that the frozen flow rebuilds. Every cell of 1.0 keeps its place and size.
The commits after 54c3e35 change the records and the README only. The repository keeps no tags, so the release is
marked here and in the README.

Release 1.0 stays buildable and signed off: ``make final`` rebuilds its database and GDS from the frozen sources,
and the same ``make signoff`` ran its configuration again.

Runs
----

whole-7 is ``make signoff`` in a clean clone of 54c3e35, started at 03:55 on 2026-12-22. It rebuilt the 1.0 layout
(flow-16) and the ECO (eco-3), whose final DEF and netlist equal eco-2's byte for byte, then ran both configurations,
the own checks on both layouts and both equivalence proofs, and ended after 1 hour 58 minutes with::

    SIGNOFF PASS poolet_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECKS PASSED
    EQUIV PASS: .../build/flow/6_final.v equals the RTL (EQUIVALENT, 20 s, 2285 MB)

Its sign-off of the ECO configuration did not end: at 36 minutes, after its mutants had passed, the kernel's
out-of-memory killer stopped it (``Out of memory: Killed process 19806 (python3)``). The release run below had been
started beside it by a watcher script whose trigger matched make's echo of the recipe rather than the end of the
run, and two sign-off runs of this design need more than the machine's 47 GB. The own checks of the ECO layout and
its equivalence proof, which make runs after it, passed (``CHECKS PASSED``; ``EQUIV PASS ... (EQUIVALENT, 25 s)``),
and make ended with exit 2 for the killed run.

whole-7b is that sign-off again, ``signoff run signoff/poolet_rxe_eco.toml -j 8`` in the same clone with the same
build, alone on the machine after rel-2. It started at 06:50 and ended SIGNOFF PASS with 30 checks, the record check among
them finding every figure within 2% (record 30 of 30), with rel-2's figures. With it, every part of whole-7 has passed.

The 1.0 configuration gave whole-6's figures again, and its record check found all 26 within 2%: setup +31.1 ps,
hold +10.1 ps, clock slew 30.4 ps, power 320.7 mW, IR drop 2.45% and 2.34%.

rel-2 is ``signoff run signoff/poolet_rxe_eco.toml --release -j 8`` in the same clone after whole-7 had built
the layouts. It started at 05:48, beside whole-7's ECO sign-off until that was killed, and ended after 61 minutes
with::

    PASS  coverage     5 of 5 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 2146 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS poolet_rxe-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars count the main bench alone: coverage 100% of 1,228 lines and 529 branches, mutants 30 of 30 and
20 of 20 in control logic. The record check found every figure within 2% of eco-whole-1's and of the patched
bench's. Its figures: setup +31.9 ps, hold +10.1 ps, clock slew 33.4 ps, power 320.9 mW, IR drop 2.46% and 2.30%,
goals 1,001 and 1,000 sectors per 1,000 cycles, 6.509 and 6.706 ns and 41,054.6 um2, and the ECO's own goals 1,254
cells added (at most 1,400), none moved, 2,392 nets rerouted (at most 3,000). The frozen check found ports, pins,
pin order, outline, placement and clock tree unchanged but for the listed gates and flops, and no listed name
that matches no change.

ci-15 is ``.ci/run`` from a clean clone of 54c3e35 with an empty HOME, beside whole-7. It passed in 39 minutes. The
flow strand (1.0 flow, ECO stage, both equivalence proofs, the own checks on both layouts, the unit benches) and
both function strands ended at 21 minutes, and the early constraint checks, now at two threads, at 39. Its ECO
layout equals eco-2's byte for byte.

What the release holds
----------------------

``make eco-handoff`` writes the 1.1 views as ``make handoff`` writes 1.0's: the routed database and its DEF, the
GDS (the SRAMs as empty outlines), the LEF, Liberty at SS and FF each in a session of its own, the netlist, the
SPEF, and one SDC for each of func, shift and capture. views-3 read them back with the block as a macro: the LEF
and the capture SDC equal 1.0's byte for byte, and the Liberty's minimum period of ``link_clk`` at SS is now
594.6 ps, set by the new sector-credit wait counter (``handoff_views.rst``). The registers and how to read a window
are in *Poolet-RXE interface* and *Poolet-RXE integration notes*, the ECO in ``eco_runs.rst``, the bench in
``bench_release_1_1.rst``, and the capture simulation on the 1.1 netlist in ``capture_simulation.rst``.

Checksums
---------

The ECO stage rebuilds this layout byte for byte on the rebuilt 1.0 database, so ``make release-checksums``,
which ``make signoff`` runs, holds the rebuilt final DEF and netlist to these sha256 sums. They were taken
from ``make eco-final`` on commit a1c8e11::

    0ff59dd60a58d6b99d22c732de2f07ba0622ff11b871c5dae1ca9a6b0029ba93  build/eco/final/6_final.def
    e1eb26fc6704092aa3abe555669e0ad1dcfb559d65d2ad070986f542d4212d31  build/eco/final/6_final.v

Open items
----------

The release has no open sign-off item, and ``signoff/pending`` does not exist. The README lists what stays open
outside sign-off.
