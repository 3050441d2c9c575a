Spare runs of release 1.2
=========================

Release 1.2 adds spare modules to the release 1.1 layout, so that a later fix changes metal only (*Poolet-RXE
specification*, section Release 1.2). The stage is ``make spare-final``: ``spare/plan.py`` builds a free-site map
of the routed 1.1 DEF and picks each module's window, ``spare/place.tcl`` puts the modules in with every 1.1 cell
locked and fill put back, ``spare/hold_nets.py`` and ``spare/route_ties.tcl`` route the tie nets in a scratch
session where every other net is held as special wiring, ``spare/splice.py`` splices their wiring back, and
``spare/final.tcl`` reads the result back, checks and extracts it. All runs start from this checkout's rebuild of
1.0 and 1.1 (``make final eco-final`` on a1c8e11), whose final DEF and netlist have the sums now written in the
release records of 1.0 and 1.1, and whose ECO stage report gives eco-2's slacks and counts.

What was tried
--------------

plan-1  looked for a rectangle of free sites, two to six rows high, that holds a module whole. Near the pin channel
of the buffer column the nearest such rectangle lay 50 um away. Two changes came from it: a module is packed into
the free runs of a small window instead of a rectangle, and the narrow channels beside the macros are no
standard-cell area (the plan calls the area "the core less the macros and their halos and channels").

plan-2  to plan-7 compared lattice pitches by the count they end with, each with fill-ins and the pruning of
redundant modules, since a lattice point moved to its gap leaves holes that fill-ins close one by one:

======  =============  ===========  =======  ========  ======
run     lattice (um)   boxes (um)   modules  fill-ins  pruned
======  =============  ===========  =======  ========  ======
plan-2  13             10           223      95        45
plan-3  11             8.5          187      12        46
plan-4  12             10           201      45        33
plan-5  14             11           223      107       37
plan-6  10             8            203      3         57
plan-7  9              7.5          222      1         78
======  =============  ===========  =======  ========  ======

11 um was kept. spare-1 then ran the whole stage on plan-3's modules. The router found no way into 87 spare pins
(DRT-0073): 1.1 wiring over the gaps shut them in. The free-site map learned the wiring: a site under an M1
signal wire, or under four or more M2 wires, is no longer free. spare-2 then left 5 pins shut in. The stage now
runs in rounds, and a module that the router names gets its window barred in the next plan. spare-2's next round
routed every tie net, but left 432 markers, 297 of them shorts between 1.1 M2 wires and the scan flops' own M2
shapes (the scan enable runs across the cell on M2). A flop may now only sit where no 1.1 M2 wire comes within one
track of its M2 shapes, or within two sites of their ends.

With that rule the full rows of the coherence pipeline held no module at all: plan-8 stopped after 400 fill-ins,
and plan-9, which gives up a point that no module can help, left 25 um of reach there. Letting a flop lie up to
6 um outside its module's window, and a fourth window of 10 um by 14 rows, brought the worst reach to 18.8 um in
plan-10. That is the plan of the release.

The released layout
-------------------

spare-3 is ``make spare-final`` with the stage of commit 9aa54a3. Its first round barred 8 windows whose pins the
router could not reach, its second 2 windows that router markers named (an end-of-line rule against a 1.1 wire at a
flop and at a tie wire), and its third routed the 352 tie nets with no marker::

    spare plan: 176 modules of 24 cells (133 lattice, 33 dense, 10 fill-in, 55 taken out again), 4224 cells, 495.25 um2, largest shift 19.48 um, worst reach 19.56 um
    spare: 4639 fill and decap cells removed, 4224 spare cells in 176 modules
    spare: 3003 fill and decap cells put back
    hold: 128325 nets held as special wiring (1320885 wire shapes, 1332621 vias), 352 tie nets left to route
    spare: tie nets routed, 0 router markers
    spare: 0 router markers on the final layout

The stage took about 15 minutes, 5 of them each round. make ran it a second time while spare-whole-1 was reading
the layout, because the module count had been written into ``spare/module.json``, an input of the stage. The plan
does not read that field, and the second run gave the same plan, the same counts and the same stage report.

spare-4 is ``make spare-final`` again at commit 64819e7, after the router's own options and messages moved into the
tool hooks: the same three rounds, and its final DEF has the same sha256 as spare-3's rebuild
(``f19b863d...20244b5``), so the move changed nothing of the layout.

Before and after, from the stage reports (1.1: eco-2, ``build/eco/reports/7_eco.rpt``; 1.2: spare-3,
``build/spare/reports/8_spare.rpt``) and the own checks (checks-eco-1; checks-spare-1 below):

=====================================  ======================  ======================
figure                                 release 1.1             release 1.2
=====================================  ======================  ======================
setup at SS (flow), core, link, ring   +28.3, +30.4, +275.1    +28.3, +30.4, +275.1
hold at FF (flow), core, link, ring    +10.5, +10.6, +11.6     +10.5, +10.7, +11.6
hold in shift at SS and FF (flow)      +24.4, +10.5            +24.4, +10.5
cells added, removed, moved (frozen)   1,254, 149, 0 (on 1.0)  4,224, 0, 0 (on 1.1)
nets rerouted                          2,392                   352 (the tie nets)
skew core, link, ring (func, capture)  24.8, 27.1, 2.8 ps      24.8, 27.1, 2.8 ps
insertion core, link, ring             275.9, 249.4, 187.0 ps  275.9, 249.4, 187.0 ps
scan_clk skew, insertion in shift      27.3, 308.1 ps          27.3, 308.1 ps
SLVT share of standard cells           9.0%                    8.7% (spares are RVT)
core utilization (own cell check)      63.9%                   65.1%
router markers                         0                       0
=====================================  ======================  ======================

No 1.1 path changed by more than 0.1 ps in the flow's extracted timing, as expected with no 1.1 wire moved. No
repair buffer was needed. IR drop and overflow are in the sign-off record below; the stage runs no global route of
1.1 nets, so it has no overflow of its own.

Checks of the released layout
-----------------------------

* spare-frozen-1, ``signoff run signoff/poolet_rxe_spare.toml --only frozen``: 8 of 8 items passed; the ``spare_*``
  exception covered 4,224 netlist and 352 clock-tree changes (the tied flops' clock pins).
* checks-spare-1, the own checks on the 1.2 layout (``make -f scripts/checks.mk checks
  FLOW_RESULTS=build/spare/final``): CHECKS PASSED, with 352 tied spare flops left out of the chains and the clock
  trees, 32 of 32 chains shifting, four-state after reset passing on the RTL and the netlist.
* spare-floorplan-1 (``make spare-floorplan-check``): FLOORPLAN CHECK PASSED, 21,745 scan flops on 32 chains.
* equiv-spare-1, the 1.2 netlist against the release 1.1 RTL with scan held off: EQUIV PASS (EQUIVALENT, 22 s).
* spare-check-1 (``make spare-check``): module count, kind counts, ties, tie loads (32 of 32), open outputs and
  dont-touch pass. The radius fails for 14 of the 15 kinds::

      CHECK spare_radius_nand2 19.49 15.0 FAIL
        worst point (81.81, 159.84) um, 19.49 um from spare_m112_nand2_0
      CHECK spare_radius_inverter 14.58 15.0 PASS

  Every worst point lies in the full rows of the coherence pipeline, between about x = 57 and 82 um and y = 147
  and 163 um. There no window free of 1.1 M1 wiring and busy M2 tracks holds a module. It is listed in
  ``signoff/pending`` with its best figure, and CI and ``make signoff`` accept that failure only because of that
  row. A first run of the check measured the rows' east edges, in the 8 um band east of the buffer column, as
  standard-cell area (up to 30.4 um), because it left out channel points only strictly inside a channel; it now
  counts the channel's edges too, as the plan does.

The spare check fails, as it must, on copies of the released database made by ``make spare-check-cases``
(spare-cases-1): with module m087 removed it fails on the module count, every kind's count and every radius (up to
37.3 um), with a spare inverter's output wired to a design net it fails on ``spare_outputs_loaded 1 0``, and with a
missing database or cut facts it fails as not run. The pending filter fails on a log with a failure that
``signoff/pending`` does not list.

DRC module windows
------------------

Sign-off's DRC draws 85 of the die's 425 windows in a run. ``scripts/drc_module_windows.py`` reads the windows of a
run (their extent from the via layers of each clipped window) and the spare map. In spare-whole-1's draw, 10 of the
176 modules lie wholly inside a drawn window and 67 partly: m011 m034 m045 m053 m055 m088 m099 m100 m122 m142
wholly. The other 99 modules' windows were never drawn and are unchecked by DRC. No further draw was run.

Sign-off
--------

spare-whole-1 is ``signoff run signoff/poolet_rxe_spare.toml -j 8 --record --out build/signoff/spare_record`` on
spare-3's layout at commit 9aa54a3, with the stage files of that commit, in 61 minutes::

    SIGNOFF PASS poolet_rxe-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +31.8 ps and hold +10.0 ps over every mode and corner, clock slew 33.4 ps, IR drop 2.46%, power 320.9 mW,
utilization 65.1%, the five goals of the specification as in release 1.1 (6.509 and 6.706 ns, 1,001 and 1,000,
41,054.6 um2) and the stage's own goals met: 4,224 cells added, none removed, moved or resized, 352 nets rerouted.
Coverage and mutants ran on the release 1.1 RTL and bench (100%). Its figures are the rows of ``poolet_rxe-eco2`` in
``runs/signoff.csv``, which a release run compares against. No ``--release`` run and no ``make signoff`` of release
1.2 have been run yet.
