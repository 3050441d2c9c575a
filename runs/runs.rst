Runs
====

One row for each layout or sign-off run that decided something. Slack is in ps. For a layout run it is the
layout tool's own extracted timing, setup at SS and hold at FF, worst over the functional clocks. For a sign-off
run it is the worst over every mode and corner. TNS is the sum of negative setup slack. Overflow is the global
router's overflow in tracks, at the end of global routing and, where two figures are given, after the repairs
that follow it. DRC is the router's violation count at the end of detailed routing, or sign-off's DRC verdict.
Area is standard cells, taps and macros.

=============  ============  ================  ======  ====  ========  =============  =========  =========  ===========================
run            commit        stage reached     WNS     TNS   hold WNS  overflow (GR)  DRC        area um2   record
=============  ============  ================  ======  ====  ========  =============  =========  =========  ===========================
flow-1         30b248b       GDS               +6.8    0     +0.2      130            0          27,363     flow_first_full.rst
timing-1       30b248b       timing            met     0     -77.3     (flow-1)       (flow-1)   (flow-1)   signoff_timing_first.rst
flow-2         366a0e1       GDS               +2.7    0     +6.1      150            0          27,699     this table
flow-3         808b909       GDS               +12.1   0     +9.7      217            0          27,966     flow_shift_hold.rst
timing-2       808b909       timing            +16.5   0     +1.9      (flow-3)       (flow-3)   (flow-3)   flow_shift_hold.rst
l2a            working tree  GDS               +12.2   0     +7.2      282 / 258      0          23,928     scan_enable_slew.rst
timing-3       working tree  timing            +17.2   0     +3.2      (l2a)          (l2a)      (l2a)      scan_enable_slew.rst
cts-trial      working tree  GDS               +14.5   0     +9.8      208 / 168      0          25,670     clock_tree_sram.rst
l2c            working tree  GDS               +20.0   0     +6.6      79 / 67        0          25,557     congestion_column.rst
whole-1        157c594       stopped (memory)  +28.8   0     +2.6      (l2c)          none       (l2c)      signoff_whole_first.rst
flow-4         5e79f48       GDS               +28.5   0     +9.0      98 / 84        0          25,557     outline_freeze.rst
timing-4       5e79f48       timing            +34.5   0     +7.2      (flow-4)       (flow-4)   (flow-4)   clock_tree_sram.rst
ir-4           14d7d5f       power and IR      \-      \-    \-        (flow-4)       (flow-4)   (flow-4)   signoff_whole_first.rst
flow-5         fb32aa2       GDS               +25.5   0     +3.1      104 / 87       0          25,713     this table
timing-5       fb32aa2       timing            +29.8   0     +2.6      (flow-5)       (flow-5)   (flow-5)   this table
whole-2        46fdf86       sign-off, all     +28.8   0     +2.6      (flow-5)       3 rules    (flow-5)   signoff_whole_second.rst
G1             working tree  GDS               +20.2   0     +0.1      15 / 34        0          \-         supply_grid.rst
G2             working tree  GDS               +14.2   0     +9.6      28 / 19        0          \-         supply_grid.rst
G3             working tree  GDS               +21.9   0     -0.6      9 / 59         0          \-         supply_grid.rst
G4             working tree  GDS               +25.5   0     +7.4      4 / 13         0          25,653     supply_grid.rst
ir-G4          working tree  power and IR      \-      \-    \-        (G4)           (G4)       (G4)       supply_grid.rst
F6a            working tree  GDS               +24.7   0     -0.0      4 / 10         0          25,653     supply_grid.rst
F6b            working tree  GDS               +24.7   0     -0.1      4 / 10         0          \-         supply_grid.rst
F6c            8fb4044       GDS               +24.6   0     +7.3      4 / 10         0          25,664     supply_grid.rst
flow-6         8fb4044       GDS               +24.6   0     +7.3      4 / 10         0          25,664     this table
flow-8         3d5e8c3       GDS               +29.5   0     +9.7      20 / 45        0          25,584     drc_pins.rst
timing-8       3d5e8c3       sign-off, part    +34.3   0     +10.1     (flow-8)       pass       (flow-8)   this table
ovf-1          working tree  global route      \-      \-    \-        36 / 32        \-         \-         this table
ovf-2          working tree  detailed route    \-      \-    \-        119 / 110      stopped    \-         this table
ovf-3          working tree  global route      \-      \-    \-        20 / 45        \-         \-         this table
whole-3        9832005       stopped           \-      \-    \-        (flow-8)       pass       (flow-8)   this table
flow-9         a776e0a       GDS               +29.5   0     +9.7      20 / 45        0          25,584     this table
whole-4        a776e0a       sign-off, all     +34.3   0     +10.1     (flow-9)       pass       (flow-9)   signoff_whole_fourth.rst
flow-11        3dfe69d       GDS               +29.5   0     +9.7      20 / 45        0          25,584     signoff_whole_fourth.rst
whole-5        3dfe69d       sign-off, all     +34.3   0     +10.1     (flow-11)      pass       (flow-11)  signoff_whole_fourth.rst
drc-11         3dfe69d       DRC, seed 2       \-      \-    \-        (flow-11)      pass       (flow-11)  this table
flow-12a       working tree  GDS               +19.6   0     +10.4     25 / 68        0          25,700     scan_clock_tree.rst
flow-12c       working tree  GDS               +27.2   0     +9.8      11 / 24        0          25,602     scan_clock_tree.rst
flow-12        2346243       GDS               +27.2   0     +9.9      14 / 57        0          25,554     scan_clock_tree.rst
timing-12      2346243       sign-off, part    +31.1   0     +10.1     (flow-12)      (flow-12)  (flow-12)  scan_clock_tree.rst
ovf-4          working tree  detailed route    +21.7   0     +10.2     27 / 18        0          25,579     routing_overflow.rst
flow-13        2346243       GDS               +27.2   0     +9.9      14 / 57        0          25,554     signoff_whole_sixth.rst
whole-6        a754742       sign-off, all     +31.1   0     +10.1     (flow-13)      pass       (flow-13)  signoff_whole_sixth.rst
flow-14        b78b271       GDS               +27.2   0     +9.9      14 / 57        0          25,554     release_1_0.rst
rel-1          3450a33       release, all      +31.1   0     +10.1     (flow-14)      pass       (flow-14)  release_1_0.rst
drc-14a        3450a33       DRC, seed 2       \-      \-    \-        (flow-14)      pass       (flow-14)  this table
drc-14b        3450a33       DRC, seed 3       \-      \-    \-        (flow-14)      pass       (flow-14)  this table
flow-15        9126edb       GDS               +27.2   0     +9.9      14 / 57        0          25,554     eco_runs.rst
cones-1        working tree  cone compare      \-      \-    \-        \-             \-         \-         eco_runs.rst
eco-1          working tree  ECO, GDS          \-      \-    \-        13 / 7         0          \-         eco_runs.rst
eco-2          e663fcf       ECO, GDS          +28.3   0     +10.5     13 / 7         0          25,672     eco_runs.rst
eco-whole-1    9126edb       sign-off, all     +31.9   0     +10.1     (eco-2)        pass       (eco-2)    eco_runs.rst
whole-7        54c3e35       sign-off, 1.0     +31.1   0     +10.1     (flow-16)      pass       (flow-16)  release_1_1.rst
rel-2          54c3e35       release, all      +31.9   0     +10.1     (eco-3)        pass       (eco-3)    release_1_1.rst
whole-7b       54c3e35       sign-off, ECO     +31.9   0     +10.1     (eco-3)        pass       (eco-3)    release_1_1.rst
flow-17        a1c8e11       GDS, ECO          +28.3   0     +10.5     (as eco-2)     0          25,672     spare_runs.rst
plan-1         working tree  spare plan        \-      \-    \-        \-             \-         \-         spare_runs.rst
plan-2..10     working tree  spare plan        \-      \-    \-        \-             \-         \-         spare_runs.rst
spare-1        working tree  spare, ties       \-      \-    \-        \-             \-         \-         spare_runs.rst
spare-2        working tree  spare, ties       \-      \-    \-        \-             432 mark.  \-         spare_runs.rst
spare-3        9aa54a3       spare, GDS        +28.3   0     +10.5     none           0          26,168     spare_runs.rst
spare-whole-1  9aa54a3       sign-off, all     +31.8   0     +10.0     (spare-3)      pass       (spare-3)  spare_runs.rst
flow-18m       03e964e       GDS               +19.8   0     +10.1     \- / 51        0          25,633     this table
flow-18r       03e964e       GDS               (18m)   0     (18m)     (18m)          0          (18m)      scan_enable_timing.rst
flow-18a       working tree  route (stopped)   \-      \-    \-        \-             133        \-          scan_enable_timing.rst
flow-18        fd0fd51       GDS               +28.3   0     +9.9      \-             0          \-          scan_enable_timing.rst
timing-18      fd0fd51       timing            +28.3   0     +9.9      (flow-18)      (flow-18)  (flow-18)  scan_enable_timing.rst
flow-19        e37e232       GDS               +26.0   0     +7.7      18,373 / 69    0          25,779     release_2_0.rst
whole-8        c55dfee       sign-off, all     +31.0   0     +7.4      (flow-19)      pass       (flow-19)  release_2_0.rst
flow-21        c594822       GDS               +18.0   0     +9.7      23,036 / 76    0          25,992     release_2_0.rst
whole-9        c594822       sign-off, all     +23.1   0     +9.6      (flow-21)      pass       (flow-21)  release_2_0.rst
rel-4          036b120       release run       +23.1   0     +9.6      (flow-21)      pass       (flow-21)  release_2_0.rst
flow-22a       working tree  GDS               +14.4   0     +9.7      14,565 / 27    0          25,804     release_2_0.rst
flow-22        113134c       GDS               +9.5    0     +10.4     13,535 / 34    0          25,841     release_2_0.rst
whole-10       113134c       sign-off, all     +15.2   0     +10.3     (flow-22)      pass       (flow-22)  release_2_0.rst
=============  ============  ================  ======  ====  ========  =============  =========  =========  ===========================

flow-1 was run from the working tree at 18:44 on 2026-12-20, whose RTL equals commit 30b248b. flow-2 is the flow
of ``make ci`` from a clean clone of commit 366a0e1, whose RTL equals a7cfb9e (the throughput fixes); it differs
from flow-1 by those RTL changes alone. timing-1 is ``signoff run --only slack,electrical,clocks,sdc,constrained,
exceptions`` on flow-1's routed design; its hold figure is shift mode at SS, from ``dft_scan_in``.

flow-3 ran the flow of commit 808b909 in its own results folder before that commit was made; the CI run of that
commit from a clean clone gave the same cell counts, slack and overflow to the last digit. timing-2 is sign-off's
slack and electrical checks on flow-3.

Second layout pass
------------------

l2a ran the working tree of 23:28 on 2026-12-20: the flow of 808b909 with the scan-enable repair, on the RTL of
a7cfb9e with the header queues cut (the queue part of 14f54c2, still at 68 tiles). timing-3 is sign-off's slack
and electrical checks on l2a.

cts-trial ran the tree, routing and final stages at 00:49 on 2026-12-21 on the placement of the layout run l2b
(RTL of 14f54c2 at 80 tiles), with the working tree's flow and the SRAM clock buffer change that became 157c594.
l2b ran the same files in the same minutes, and the two final DEFs are byte for byte the same.

l2c ran the working tree of 01:23 on 2026-12-21: the RTL of 157c594 (the same as 14f54c2) with the flow of the
second pass before its commit, at the outline of 159.030 x 238.680 um that the floorplan still derived then.
whole-1 is the whole sign-off on l2c, with the configuration of that time pointed at l2c's files.

flow-4 is the flow of 5e79f48 on the RTL of 157c594, run from the working tree before that commit was made, and
restarted at global routing once the route repair was in. The layout run l2d ran the same files at 02:13 and gave
the same synthesized netlist and the same figures to the last digit, so the two are one row. The own checks on
flow-4 (checks-4) are in outline_freeze.rst. timing-4 is sign-off's slack and electrical checks on l2d, whose
final DEF is the same file as flow-4's.

ir-4 is sign-off's power and IR checks alone on flow-4, with the activity run of 14d7d5f: power 322.2 mW at TT,
IR drop 9.27% on VDD and 8.86% on VSS against 3%, worst at the buffer column.

flow-5 is the flow of CI from a clean clone of commit fb32aa2: the frozen RTL (d824e93), the frozen outline and
the scan_clk repair. The layout run l2e ran the same files and gave the same figures to the last digit. Detailed
routing left markers on 13 nets, which one repair round routed clean. The own checks of that CI run pass: skew
31.6 / 36.1 / 3.1 ps and insertion 286.2 / 259.4 / 166.1 ps (core, link, ring), scan in capture 3.1 and 336.7
ps, SLVT 8.6%, utilization 64.0%, 32 chains of 21,665 scan flops in all, four-state on the RTL and the netlist.
The routed netlist proved equal to the RTL in 39 s. timing-5 is sign-off's slack and electrical checks on l2e:
slack passes 60 of 60 and electrical 28 of 28, so the scan_clk slew of timing-4 is mended.

The CI run of fb32aa2 (``.ci/run`` from a clean clone, empty HOME) passed in 53 minutes: sign-off's lock, design,
bench and coverage checks 2 minutes (OPEN on the listed workload run and coverage), the flow from synthesis to GDS
about 14, the equivalence proof 1, the own checks 4, and sign-off's early checks on the placed design 32, most of
them in the constraint audits of the shift and capture modes. The later commits of this session change documents,
the pending list's IR and electrical rows and tools/README.rst only.

The equivalence proof equiv-1 ran on flow-1's routed netlist and has its own record, equivalence_routed.rst. The
bench's workload runs have their own record, workload_throughput.rst.

A dry run ``make -n signoff`` executes the recipe, because a recipe line that holds ``$(MAKE)`` runs under
``-n``. One such run started a whole sign-off on flow-1 at 23:58 on 2026-12-20, which was stopped after 30 minutes.
Its folder ``build/signoff/full`` holds nothing of use.

Third pass
----------

whole-2 is the first whole sign-off to finish: every check, on flow-5's files, from a clean clone of 46fdf86. Its
slack and hold figures are those of its slack check; DRC failed on three rules over the windows it drew.

G1 to G4 ran the working tree's new supply grid from the floorplan on flow-5's synthesized netlist, each in its
own results folder; ir-G4 is ``signoff run --only power,ir`` on G4's files with a copy of the configuration. F6a to
F6c ran the global-route and detailed-route stages again from G4's clock-tree database with the hold changes of
the run record; F6c has the files of commit 8fb4044. Their hold column is the worst over func and shift at the
fast corner, from the flow's final report; G4's figure is func alone, as its run record gives it (its shift hold
was -1.7 ps).

flow-6 is the flow of CI from a clean clone of commit 8fb4044 (the new grid and the hold repair after routing);
its final report equals F6c's line for line. That CI run passed in 54 minutes. checks-6 is ``make checks`` in it.

flow-8 is the flow of CI from a clean clone of commit 3d5e8c3, with the via arrays of the grid held within the
deck's landing sizes and the SRAMs as black boxes in the GDS; that CI run passed in 60 minutes while timing-8 ran
beside it, and checks-8 is ``make checks`` in it. Its final report equals that of the layout run drc-5 in the DRC
record. timing-8 is ``signoff run --only slack,electrical,clocks,power,ir,drc,lvs,routing,grid,macros,placement,
parasitics,corners -j 6`` on flow-8's files, and ir-8 names its power and IR figures. Its DRC found no rule
broken over the 85 windows it drew, and its IR check passed both drops; each of the two failed only on its
pending row, which still listed the misses of whole-2 and is removed since. Its clocks check had not finished
when these records were written.


Fourth pass
-----------

fn-1 is ``signoff run --only lock,design,bench,coverage,mutants -j 4`` from a clean clone of commit 9832005, the
first bench in which every run passes (the workload run prints its two rates and leaves them to sign-off's goals
check). Bench passed 17 of 17 items, coverage 100% of lines (1,189) and branches (507) with the two listed
exclusions, and mutants 26 of 30 and 18 of 20 in control logic, in 813 s at four jobs. The run failed only on
pending rows that still listed those checks, which were removed in the next commits.

so_mut4 ran the same checks on a working tree whose bench had three new checks for surviving mutants: an
arriving tile that aliases write-backs still in the metadata write buffer must read a miss and be delivered, and
in shift mode fab_out must take its offer and d2d_rx_credit must follow d2d_rx_valid on scan_clk. Mutants rose
to 28 of 30 and 19 of 20. The two shift checks were taken out again before the commit: they hold for the RTL,
where dft_scan_en only moves the clocks to scan_clk, but not for the scan-stitched netlist, where the same enable
makes every scan flop take its scan input, so sign-off's netlist simulations would judge chain contents against
them. That was reasoned from the netlist's structure; the checks were not run on a netlist. The alias check stays
(commit a776e0a) and catches mutant 101; mutants 3 and 15 survived again in ci-9.

fn-2 ran the same checks on the working tree that became commit 0c7662b, where the two shift checks came back
in the capture run under ``+shift_function``, which only a second bench of the configuration passes, on the RTL
alone; the netlist simulations run the first bench only. Bench passed 17 of 17, coverage 100% of lines and branches, and mutants 28
of 30 and 19 of 20 in control logic (26 of 30 and 19 of 20 by the first bench alone), in 594 s at six jobs.
Survivors 9 and 19 over all modules and 108 in control logic are left.

whole-3 was the whole sign-off with ``--record`` from a clean clone of 9832005 on flow-8's files, started at
12:15 on 2026-12-21. The machine was restarted at about 13:45 and the run's folder went with the build cache. Its
log had shown lock, placement, size, design, structure, grid, crossings (17 of 17), coverage, bench (17 of 17),
equiv, macros, lvs, parasitics, electrical (28 of 28), slack (60 of 60), corners, power, gatesim (22 of 22), ir
(2 of 2), rtl, drc (3 of 3) and mutants passing; routing, clocks, sdc, constrained, exceptions, goals and record
had not ended, and no report or record file was kept.

ovf-1 to ovf-3 were global-route trials on flow-8's netlist and floorplan in scratch folders, each with one
change, also lost with the cache; their figures are those their logs gave. Routability-driven global placement
(ovf-1, at four threads) gave 36 tracks at the first route and 32 after the repairs, against flow-8's 20 and 45. A target density
of 0.65 in place of the flow's own (ovf-2) gave 119 and 110, and the run then stopped in the detailed-route stage
with RCX-0577. A hundred congestion iterations of the global router (ovf-3) ended at 20 and 45, as flow-8 did:
the router stops on edges that are over the capacity left by the 25% layer adjustment but still have free tracks
(GRT-9010), so more iterations find nothing to move. None was taken, and the overflow stays open.

flow-9 is the flow of CI from a clean clone of commit a776e0a (the RTL, flow and constraints of flow-8; only the
bench differs). Its final report equals flow-8's figure for figure: 125,108 cells, setup +29.5 / +39.7 / +222.3
ps (core, link, ring), hold +9.7 ps func and +10.2 ps shift at FF, 0 router violations, global route 20 tracks
over at the first route and 45 after the repairs, the tightest spot at (66.1, 149.3) um between the metadata
flanks at 110% of what detailed routing can fill. checks-9 is ``make checks`` in that run and equals checks-8:
skew 22.4 / 27.3 ps and insertion 274.1 / 251.2 ps (core, link), SLVT 9.4%, utilization 63.7%, 32 chains of
21,665 scan flops shifting through, four-state on the RTL and the netlist. The routed netlist proved equal to the
RTL in 25 s. Its sign-off step (ci-9) passed lock, design, bench, coverage and mutants: 26 of 30 and 19 of 20 in
control logic, survivors 3, 9, 15 and 19 over all modules and 108 in control logic, each argued in the
README's open list.

whole-4 is the whole sign-off with ``--record`` on flow-9's files, from a clean clone of a776e0a. Every check
passed but clocks, which failed on scan_clk slew at TT (62.9 ps at six pins of the clock multiplexers' scan side,
60 allowed), and goals, open on the listed arriving throughput. Its record is ``signoff_whole_fourth.rst``.

The CI run of 0c7662b (ci-10) passed in 47 minutes beside whole-4; gs-2 is ``signoff run --only gatesim`` with
0c7662b's bench on flow-9's netlists, 22 of 22 in 529 s.

flow-11 is the flow of CI from a clean clone of commit 3dfe69d, whose final stage gives the scan clock's buffers
toward the clock multiplexers SLVT cells. Its final DEF and netlist equal, byte for byte, those of the final
stage of 3dfe69d rerun in the working build on flow-9's routed database, on which whole-5 ran; the two GDS files
differ in 1,860 bytes at the date fields of their headers. Its report equals flow-9's but for two more SLVT cells
(11,788). checks-11 is ``make checks`` in that CI run: as checks-9, except scan_clk insertion in capture, 297.8 ps
against 359.3. The CI run passed in 46 minutes beside whole-5 (ci-11).

whole-5 is the whole sign-off with ``--record`` on that final stage's files, from a clean clone of 3dfe69d
(``signoff_whole_fourth.rst``). It ended SIGNOFF OPEN: 27 checks pass, and goals is open on the listed
arriving throughput. Its figures are in ``signoff.csv``, which its ``--record`` wrote for sign-off's record
check.

drc-11 is ``signoff run --only drc --seed 2`` on the same files beside whole-5, another draw of 85 of the die's
425 windows: nothing broken, and 42,809 markers in 17 rules that stock blocks break too, which sign-off does not
judge. It took 2,425 s.

mut-2 is ``signoff run --only mutants --seed 2`` on 3dfe69d, a second draw of 50 mutants as a review of the
bench. It caught 20 of 30 over all modules and 17 of 20 in control logic, against 28 and 19 in the draw that
sign-off judges, so the bench is weaker than that draw shows. The 13 survivors, from
``mutants/mutants.csv``: over all modules 2 (bit 1 of the arriving head entry's version stuck at 0), 3 (the
reset condition of the flit packer's last-read flag stuck), 5 (one bit of the read-count crossing's Gray decode
inverted), 6 (bit 6 of the outgoing buffer's fill count stuck at 1 in its overflow compare), 12 (bit 1 of the
partner's advertised tile count stuck at 1 on the core side), 14 (bit 0 of the outgoing header queue's
difference stuck at 1), 20 (the ring multiplexer's scan clock gate enable stuck at 0), 24 (the metadata write
buffer's free-slot search taking a busy slot as free), 26 (the valid bit of an arriving write inverted in the
write-buffer hit of the second lookup) and 28 (bit 39 of the arriving head entry's fields stuck at 1); in
control logic 93 (a write-buffer slot always marked as written by the outgoing side), 104 (the arriving copy of
the snoop search flag inverted) and 110 (the core clock multiplexer's test mode stuck at 1 in the reset
bridge's bypass). None has a better test yet; they stand as weaknesses in the README.

model-4 is ``make model`` at two threads on commit 2e43c8b, with rumur 2025.02.02 from the Debian package: all
15 runs as expected (four configurations pass, and each of the eleven fix-off variants reports its
counterexample), in 12 minutes 21 s.


ci-12 is ``.ci/run`` from a clean clone of commit 2e43c8b with an empty HOME: it passed in 46 minutes, beside the
review draw mut-2 and model-4. The commits after it, up to 4a33361, change records and the README only.

rel-bench, rel-gates and rel-mut-1 to rel-mut-3 are the function checks of the bench of commit 7152b41, whose
record is ``bench_release.rst``, on the committed configuration, which has the main bench alone. rel-bench is
``signoff run --only design,bench,coverage -j 3``: every run passes, and coverage is 100% of lines and branches.
rel-gates is ``--only gatesim -j 3`` with that commit's synthesized netlist (``make synth``) and the routed DEF on
which whole-5 ran. rel-mut-1 to rel-mut-3 are ``--only mutants -j 3`` for the judged draw and ``--seed 2`` and
``--seed 3``: 30 of 30 and 19 of 20, 26 and 19, and 28 and 18. mut-3 is the seed 3 draw with the main bench alone on 4a33361,
before the new checks: 23 of 30 and 17 of 20.

views-1 reads the views that ``make handoff`` wrote from flow-11's final database back in OpenROAD, with the
block as a macro in a wrapper, and compares port arcs with the block's own timing (``handoff_views.rst``).
cap-rtl and cap-netlist are a debug copy of the capture run that counts each controller's pulses, on the RTL and
on flow-11's routed netlist, and gs-3 is ``signoff run --only gatesim -j 3`` on flow-11's netlists: 22 of 22 in
676 s (``capture_simulation.rst``).

flow-12a, flow-12c and flow-12 rerun flow-11's placement from the clock tree stage with a tree on ``scan_clk``
(``scan_clock_tree.rst``), in the working build at eight threads. flow-12 is the one taken. It ran before a comment
line of the clock tree script changed, and the flow of 2346243 rerun on flow-11's files in a scratch folder gave
its final DEF and netlist byte for byte. checks-12 is ``make checks`` and ``make checks-cases`` on flow-12: every
check and every bad case as it must be, with the clock tree check now in shift mode too. timing-12 is ``signoff run
--only slack,electrical,clocks -j 4`` on flow-12, which passed all three in 5,451 s, clock slew at TT 30.4 ps at
worst. ovf-4 is one attempt on the global-route overflow, flow-12's scripts with the metadata flanks staggered,
from the floorplan to detailed routing in a scratch folder (``routing_overflow.rst``).

flow-13 is ``make final`` in a clean clone of commit 2346243, the first commit with the scan clock tree: 6 minutes
from synthesis to GDS, with a final DEF equal to flow-12's byte for byte. checks-13 is ``make checks`` on it, every
check passing, and handoff-13 ``make handoff`` (64 s). views-2 reads handoff-13's views back as views-1 did
(``handoff_views.rst``). whole-6 is ``make signoff SIGNOFF_FLAGS=--record`` in that clone brought up to commit
a754742, whose later commits change the bench and the records and leave every layout stage current: SIGNOFF PASS,
28 checks passing, in 58 minutes 52 s (``signoff_whole_sixth.rst``). Its figures are in ``signoff.csv``.
ci-13 is ``.ci/run`` from a clean clone of a754742 with an empty HOME, the first CI run with the three strands side
by side: it passed in 34 minutes 41 s, sharing the machine with whole-6. The flow strand (flow, equivalence in
17 s, own checks) and the function strand ended at 11 minutes, and the early constraint checks at 34, their three
timing sessions at SS taking most of it. bench-main and bench-merge are ``signoff run --only lock,design,bench``
on the bench commits of this round: 1,001 outgoing and 1,000 arriving at the 84.74 ns loop. unit-13 is ``make unit``
on commit b78b271: the coherence pipeline's unit bench failed with three errors, all from one snoop case that
predated the retirement register of the frozen RTL; with the case brought to the specification (5f8da9e) all
eleven unit benches pass, and CI now runs them.

flow-14 is ``make final`` in a clean clone of b78b271, which has the flow files of 2346243: its final DEF and netlist
equal flow-13's byte for byte, and its GDS differs only in the date fields of its headers. rel-1 is ``signoff run
--release -j 8`` in that clone brought up to 3450a33, the release commit: SIGNOFF PASS, 29 checks passing with
the record check among them, in 54 minutes 18 s (``release_1_0.rst``). ci-14 is ``.ci/run`` from a clean clone of
3450a33 with an empty HOME, with the unit benches now in its flow strand: it passed in 32 minutes 52 s beside
rel-1.

drc-14a and drc-14b are ``signoff run --only drc --seed 2`` and ``--seed 3`` at four threads on the released
layout, in rel-1's clone after the release run: each drew 85 of the die's 425 windows and found nothing broken, with
markers only in rules that stock blocks break too (43,014 in 17 rules and 44,622 in 16, not judged). With seed 1 in
whole-6 and rel-1, three draws have passed on the released layout. The draws may overlap, and the windows that
none of them drew were not checked.

eco-handoff-1 is ``make eco-handoff HANDOFF_THREADS=3`` on commit 7b03fef, with the flow's and the ECO stage's
layouts copied from an earlier build of the same sources, which make found current: the eleven views of 1.0's
hand-off in 49 s. views-3 reads them back as views-2 did (``handoff_views.rst``). cap11-rtl, cap11-netlist and the
runs beside them are the capture run with the committed pulse monitors of commit a96b8d7, on the patched RTL, on
the release 1.1 and 1.0 routed netlists and on two bad inputs (``capture_simulation.rst``).

flow-15 is ``make final`` in this checkout on the frozen 1.0 sources: its final DEF and netlist equal flow-13's byte
for byte, and its GDS equals flow-13's record for record apart from the 307 header dates (``scripts/gds_same.py``).
The release 1.1 ECO runs start from it. cones-1 is the first choice of the registers to rebuild, by a structural
compare of their cones, which flagged 18,471 registers and was dropped. eco-1 is the first ECO stage, by hand, in
which repair shifted 65 cells of 1.0; eco-2 is ``make eco-final`` with every 1.0 cell locked, whose overflow is that
of its incremental global route (at first and after the repairs). eco-whole-1 is ``signoff run
signoff/poolet_rxe_eco.toml --record`` on eco-2's layout: SIGNOFF PASS, 29 checks passing, in 67 minutes
(``eco_runs.rst``). Its slack is the worst over every mode and corner; the hold of the flow column is the worst of
func and shift at FF.

whole-7 is ``make signoff`` in a clean clone of 54c3e35, the release 1.1 commit: its flow (flow-16) and ECO stage
(eco-3) rebuilt flow-13's and eco-2's DEF and netlist byte for byte; the 1.0 configuration passed with 29 checks,
the own checks and both proofs passed, and its ECO sign-off was killed for memory at 36 minutes when rel-2 was
started beside it. rel-2 is ``signoff run signoff/poolet_rxe_eco.toml --release`` in that clone: SIGNOFF PASS, 30
checks, record 30 of 30, in 61 minutes. whole-7b is whole-7's ECO sign-off run again alone in the same clone: SIGNOFF PASS, 30 checks, in 62 minutes. ci-15 is ``.ci/run`` from a clean clone of 54c3e35 with an empty HOME, beside
whole-7: passed in 39 minutes (``release_1_1.rst``).

flow-17 is ``make final eco-final`` in this checkout at a1c8e11 for release 1.2: its final DEF and netlist of 1.0 and
1.1 have the sums that the release records now carry, and its ECO stage report gives eco-2's slacks. plan-1 to
plan-10 are runs of the spare plan alone; spare-1 and spare-2 are the first stage runs, stopped by shut-in pins and
router markers; spare-3 is ``make spare-final`` at 9aa54a3, the layout of release 1.2, whose area column counts the
standard cells with the spares and taps as the stage report gives it; spare-whole-1 is ``signoff run
signoff/poolet_rxe_spare.toml --record`` on it: SIGNOFF PASS, 29 checks, in 61 minutes (``spare_runs.rst``). The
stage runs no global route of 1.1 nets, so it has no overflow of its own.

ci-16 is ``.ci/run`` from a clean clone of ea050c1 with an empty HOME and a bare environment, beside rel-3. It
failed at 38 minutes: the 1.1 strand's ``make eco-floorplan-check`` and the 1.2 strand's ``make
spare-floorplan-check`` ran at once and raced to rewrite the ECO stage's stamp files (``mv: cannot stat
'build/eco/stamps/insert.sum.new'``). Everything else passed, the spare stage, its proof, its placed-design check,
the spare check with its listed radius and the own checks on the 1.2 layout among them. d1b95f2 runs the two
placed-design checks one after the other; ci-17 is ``.ci/run`` from a clean clone of d1b95f2 with an empty HOME,
beside rel-3: CI PASSED in 34 minutes.

rel-3, the release run of the 1.2 configuration started in a clean clone of ea050c1, ended with its session
before its timing, routing, goals and record checks had finished, so release 1.2 has no release run.

Release 2.0 is a new layout of the RTL that carries release 1.1's registers and the mends of seven defects.
flow-18m is ``make final`` at 03e964e, the first commit with the 1.1 patches applied to ``rtl/`` and ``tb/``: the
release 1.1 design laid out afresh by the flow, as the reference for the runs that follow. flow-18r, flow-18a,
flow-18 and timing-18 are the scan-enable runs (``scan_enable_timing.rst``); flow-18r repeats flow-18m byte for
byte at four threads, flow-18a stopped in detailed routing, and timing-18 is sign-off's slack, electrical, sdc,
constrained and exceptions checks on flow-18, all passing in 84 minutes. crossings-held is sign-off's crossing
check on flow-18 with a copy of the configuration whose shift mode holds scan enable at 1: 17 of 17. bench-restart,
bench-acks and bench-ring are the defect cases before and after each mend (``restart_mends.rst``,
``acknowledgement_order.rst``, ``ring_status_mends.rst``), and model-18 is ``make model`` with the per-beat
acknowledgement cap, 17 runs as expected (``doc/protocol_models.rst``). mix-20 and mix-11 are ``make throughput-mixes`` with both directions at full rate over seeds 1 to 8, on release
2.0's RTL and on release 1.1's (03e964e), with the bench's mix arguments (specification, section Measured loop
cover). The mix arguments came to main at 9a58816, after whole-8 had started; the judged workload run prints the
same log with and without them, line for line (checked on the build of mix-20).

flow-19 is ``make final`` at e37e232, the merged mends: the layout of release 2.0. Its overflow is at the first
routes and after the repairs. ci-18 is ``.ci/run`` from a clean clone of c55dfee with an empty HOME, beside
whole-8: CI PASSED in 33 minutes (ci-18); ci-19 PASSED in 34 minutes. Its flow rebuilt flow-19's final DEF and netlist byte for byte, the netlist proved equal to
the RTL in 14 s, and the own checks passed (skew core 32.0, link 23.9 ps in capture; 32 chains of 680 and 681
flops). whole-8 is ``signoff run signoff/poolet_rxe.toml -j 8 --record`` on flow-19 in this checkout: SIGNOFF FAIL in
55 minutes, 27 checks passing and the crossing check failing (listed in ``signoff/pending`` as a fault of the
command). Its figures are in ``signoff.csv``. ci-19 is ``.ci/run`` from a clean clone of 5a623eb, beside whole-8.

flow-21 is ``make final`` at c594822, the ring refusal that mends M1 and M2 (bench-ring2, ``ring_status_mends.rst``):
the layout of release 2.0. whole-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of c594822, whose
flow rebuilt flow-21 byte for byte: SIGNOFF OPEN with 26 checks passing and the crossing check open on its
``signoff/pending`` row, then the own checks and the equivalence proof passing, 93 minutes. Its figures are in
``signoff.csv``. crossings-held-21 is the crossing check on flow-21 with shift's scan enable held: 18 of 18. ci-20
is ``.ci/run`` from a clean clone of c594822 with an empty HOME, beside whole-9: CI PASSED in 49 minutes.
handoff-21 is ``make handoff`` on flow-21 (47 s), and views-4 its read-back (``handoff_views.rst``). rel-4 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 036b120:
SIGNOFF FAIL on the crossing item alone (a release allows nothing open), 28 checks passing, the lock and record among
them. ci-21 is ``.ci/run`` from a clean clone of 6220d73 with an empty HOME, beside rel-4: CI PASSED in 41 minutes.

hp-0 to hp-6 are the top-level bench of e6fd338 on the RTL of cffa841 and on build copies with the trial changes
of the throughput mend, and bench-28 the bench's 13 runs on the RTL of 113134c, all built with C++ optimization
off (``header_path_throughput.rst``). mix-28 is ``make throughput-mixes`` on that RTL, and model-28 ``make model``
on db26651's models, 22 runs as expected. flow-22 is ``make final`` at 113134c, the layout of release 2.0 with
the header-path mend, 5 minutes 50 s; its overflow is at the first routes and after the repairs. whole-10 is
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 113134c inside the project's parent folder, whose flow
rebuilt flow-22 byte for byte: SIGNOFF OPEN with 27 checks passing (the lock among them) and the crossing check open on
its ``signoff/pending`` row, then the own checks and the equivalence proof passing, 86 minutes. Its figures are in
``signoff.csv``. ci-22 is ``.ci/run`` from a clean clone of 113134c with an empty HOME,
beside whole-10: CI PASSED in 46 minutes, its flow again byte for byte. handoff-22 is ``make handoff`` on flow-22
(1 minute), and views-5 the read-back script on its views (16 minutes), whose reports were not
read into a record. ci-23 is ``.ci/run`` from a clean clone of 24cdde4
with an empty HOME: CI PASSED in 43 minutes, with sign-off's mutant check at 29 of 30 and 19 of 20
(``header_path_throughput.rst``, section Mutants).

mix-29 is ``make throughput-mixes MIX_HEADERS="with ahead filled"`` with the bench of 99b5de6 on the RTL of
113134c, and mix-29b and mix-29c the filled fabric for tiles of zero to four sectors over a longer window, the
second on a build copy whose partner fabric spends a transfer on each clear tile's command
(``header_path_throughput.rst``, section Figures). bench-29 is the bench's 13 runs of 99b5de6 with C++
optimization off: all pass, the judged figures those of bench-28. cross-29 is ``signoff run
signoff/poolet_rxe.toml --only crossings`` on flow-22 with signoff 1.6d: OPEN in 135 s, 2 of 3 items passing and
the shift mode stopping as its ``signoff/pending`` row describes.
ci-24 is ``.ci/run`` from a clean clone of adea726 with an empty HOME: CI PASSED in 40 minutes, its flow's final
DEF byte for byte flow-22's and sign-off's mutant check at 29 of 30 and 19 of 20, the same two survivors.
