Release 1.0
===========

Release 1.0 of ``poolet_rxe`` is commit 3450a33. It is signed off: the whole sign-off of its layout and the
release run of its own commit both end SIGNOFF PASS, and the project's own checks pass. Its RTL is the RTL frozen
at d824e93, its layout is flow-13 (the flow of commit 2346243, whose flow files every later commit keeps), and its
bench is that of a754742. The commits after 2346243 change the bench, the unit benches, CI, the documents and the
records, not the layout. The repository keeps no tags, so the release is marked here and in the README only.

Runs
----

whole-6 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 2346243, whose flow had built flow-13 in 6
minutes, brought up to a754742 before sign-off. make found every layout stage current. It started at 21:32 on
2026-12-21 and ended after 58 minutes 52 s with::

    SIGNOFF PASS poolet_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASSED

Its figures went into ``runs/signoff.csv``, which 3450a33 commits (``signoff_whole_sixth.rst``).

rel-1 is ``signoff run signoff/poolet_rxe.toml --release -j 8`` on 3450a33. It ran in a clean clone of b78b271,
whose ``make final`` (flow-14, 6 minutes) gave a final DEF and netlist equal to flow-13's byte for byte and a GDS
that differs only in the date fields of its headers. The clone was brought up to 3450a33 before the run, and make
again found the layout current. It started at 22:37 and ended after 54 minutes 18 s, sharing the machine with
ci-14, with::

    PASS  coverage     5 of 5 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 1814 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS poolet_rxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars count the design's own bench alone, so coverage (100% of lines and branches) and mutants (30 of
30, 19 of 20 in control logic) are those of the eleven main runs. The record check found every figure within 2%
of whole-6's. Every other check gave whole-6's figures: setup +31.1 ps, hold +10.1 ps, clock slew 30.4 ps, power
320.7 mW, IR drop 2.45% and 2.34%, and the goals 1,001 and 1,000 sectors per 1,000 cycles, 6.509 and 6.706 ns and
41,054.6 um2.

ci-14 is ``.ci/run`` from a clean clone of 3450a33 with an empty HOME. It passed in 32 minutes 52 s beside rel-1.
The flow strand, now with the unit benches, and the function strand ended at 13 minutes, and the early constraint
checks at 32.

Differences from the README
---------------------------

None in the figures. The README's sign-off figures are whole-6's, and rel-1 repeats them. The layout figures are
flow-13's, which flow-14 repeats.

What the release holds
----------------------

``make handoff`` builds the hand-off from a clean clone (handoff-13): the routed database and its DEF, the GDS
(the SRAMs as empty outlines), the LEF, Liberty at SS and FF, each written in a session of its own, the netlist,
the SPEF, and one SDC for each of func, shift and capture. views-2 read them back with the block as a macro
(``handoff_views.rst``). The reasons for every timing exception are in *Poolet-RXE timing exceptions*, the capture
simulation in ``capture_simulation.rst``, and what chip integration needs in *Poolet-RXE integration notes*.

Checksums
---------

The frozen sources rebuild this layout byte for byte, so ``make release-checksums``, which ``make signoff``
runs, holds the rebuilt final DEF and netlist to these sha256 sums. They were taken from ``make final`` on
commit a1c8e11::

    dd345168f389d124761a031f1836eb9e802686061f18e54cb5b1bb14aaa38632  build/flow/6_final.def
    f518b7ef5e67041be966e147ecfc5bbd31a2762bb27f56431ca0fc6312177dbe  build/flow/6_final.v

Open items
----------

The release has no open sign-off item. The README lists what stays open outside sign-off: global-route overflow
of 14 and 57 tracks against the adjusted capacity, the size of 1.5 times the plan, LVS that traced metal only and
DRC on 85 of 425 windows, the mutant survivors and two weaknesses of the bench, exceptions that rest on tester
rules, and the throughput's spread over seeds (997 to 1,000 arriving).
