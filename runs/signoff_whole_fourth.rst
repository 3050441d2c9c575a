Whole sign-off on the frozen layout
===================================

Runs ``whole-4`` and ``whole-5``: ``signoff run signoff/poolet_rxe.toml -j 8 --record``, every check in all three
modes, each from a clean clone whose build folder held the layout named below. Both compared the lock equal.

- whole-4: commit a776e0a on flow-9, the CI run of that commit (the frozen RTL of d824e93, the frozen outline,
  the reworked supply grid; the same files as flow-8 figure for figure). Started at 14:00 on 2026-12-21, ended
  after 4,978 s, sharing the machine with the CI runs of a776e0a and 0c7662b.
- whole-5: commit 3dfe69d on its own final stage, rerun from flow-9's routed database with the clock slew change
  below, whose DEF and netlist equal flow-11's byte for byte. Started at 15:57 on 2026-12-21, ended at 17:18
  after 4,772 s, sharing the machine with the CI run of 3dfe69d and the DRC draw drc-11.

whole-4
-------

================  ========  ======  ======  ============================================
check             verdict   items   time s  figures and notes
================  ========  ======  ======  ============================================
lock              pass      2/2     0
frozen            n/a       \-      \-      the configuration freezes nothing
rebuilt           n/a       \-      \-      no view is listed
antenna           n/a       \-      41      the kit has no antenna rules
placement         pass      4/4     70
size              pass      2/2     72      99,336 cells without buffers and ties
structure         pass      7/7     95      2 listed latches, 21 listed unread inputs
design            pass      14/14   107
grid              pass      7/7     111
crossings         pass      17/17   265
equiv             pass      6/6     428     with dft_scan_en and dft_test_mode at 0
bench             pass      17/17   469
coverage          pass      5/5     815     100% of lines and branches
macros            pass      11/11   885
lvs               pass      7/7     909     metal traced to pins; no LVS deck in the kit
parasitics        pass      3/3     1388
electrical        pass      28/28   1389
slack             pass      60/60   1402    setup +34.3 ps, hold +10.1 ps
corners           pass      14/14   1402
power             pass      6/6     1547    321.7 mW at TT on the workload run
rtl               pass      7/7     1832    1 of 68,900 points on 20,000 random cycles
ir                pass      2/2     2004    2.50% VDD, 2.31% VSS
gatesim           pass      22/22   2106
drc               pass      3/3     2148    85 of 425 windows drawn, nothing broken
mutants           pass      2/2     2578    26 of 30, 19 of 20 in control logic
routing           pass      6/6     4620    no open, short or rule violation
clocks            fail      16/18   4967    scan_clk slew 62.9 ps at TT, 60 allowed
exceptions        pass      3/3     4967
sdc               pass      32/32   4972
constrained       pass      26/26   4978
levels            n/a       \-      \-      no hardened block
goals             open      1/2     0       arriving 998 of 1,000, listed
faults            n/a       \-      \-      no fault is listed
record            n/a       \-      \-      22 figures written to runs/signoff.csv
================  ========  ======  ======  ============================================

It ended ``SIGNOFF FAIL poolet_rxe (not signed off): 26 passed; failed: clocks; open: goals``. The clocks check
failed on clock slew in shift and capture at TT::

    fail slew/shift/TT: 62.928 ps (at most 60), u_link_occ.u_clock_mux.u_func_status_sync.first_stage$_DFF_P_/CLK; 6 of 21682 pins over
    fail slew/capture/TT: 62.928 ps (at most 60), u_link_occ.u_clock_mux.u_func_status_sync.first_stage$_DFF_P_/CLK; 6 of 21706 pins over

The functional trees pass (28.9 ps at worst in func at TT), and so do port skew in every mode and corner. The
clocks check of whole-2 on flow-5 had passed 18 of 18, and timing-8 had not finished it on flow-8, so this was the
first reading of clock slew on the reworked layout.

Diagnosis and fix
~~~~~~~~~~~~~~~~~

scan_clk runs as a signal net from the south edge to the three clock multiplexers, and the design-rule repair
buffers it against Liberty's limits at SS, not against the 60 ps bound on clock slew. The six pins are the
scan-side registers of the core and link clock multiplexers (func-status synchronizers and scan_on). They share
one net, net37467, with the two scan clock gates and a buffer toward the ring multiplexer, driven by the repair's
BUFx3 ``load_slew38787`` at (131, 109) um, 38 um south of its loads at y = 145 to 148 um. The layout tool's own TT
timing on flow-9's parasitics gave 64.7 ps at the worst pin. With the driver swapped in place to its LVT flavour it
gave 57.6 ps, and to its SLVT flavour 53.4 ps.

The final stage now gives each buffer that drives a clock multiplexer's scan-side registers the SLVT flavour of
its cell (``flow/clock_slew.tcl``, commit 3dfe69d): two buffers, ``load_slew38787`` and ``wire33989``, both
BUFx3. The flavours share footprint and pins, so placement and wires stand, and the stage's report is unchanged
but for two more SLVT cells (11,788, 9.4%). The layout tool's TT estimate at the worst pin is 53.6 ps. The script
stops with an error unless it finds all three multiplexers' synchronizers; its first version matched only two and
stopped there.

Figures
~~~~~~~

Slack, worst over each mode and corner, in ps:

=======  ==========  =========  ==========  =========  ==========  =========
mode     setup SS    hold SS    setup TT    hold TT    setup FF    hold FF
=======  ==========  =========  ==========  =========  ==========  =========
func     +34.3       +14.7      +126.3      +13.8      +163.0      +10.1
shift    +3,297.0    +22.7      +3,527.9    +15.2      +3,640.2    +10.1
capture  +34.3       +22.7      +153.2      +15.2      +178.9      +10.1
=======  ==========  =========  ==========  =========  ==========  =========

Clock arrival at the registers, mean, in ps at SS: core_clk 241.4, link_clk 211.1, ring_clk 174.7 in func, and
scan_clk 331.0 in shift and 311.5 in capture. Power 321.7 mW at TT on the workload run, 236.6 mW of it the SRAMs'
Liberty power and the specification's estimate; IR drop 2.50% on VDD (17.5 mV at a hold buffer at 156.6, 106.7
um) and 2.31% on VSS. DRC drew 85 of the die's 425 windows and found nothing beyond the 15 rules that stock blocks
break too (43,283 such markers, not judged).

Mutants ran on a776e0a's bench, without the second bench of 0c7662b: survivors 3, 9, 15 and 19 over all modules,
and 108 in control logic.

whole-5
-------

It ended ``SIGNOFF OPEN poolet_rxe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Every check that passed in whole-4 passed again, and clocks passed 18 of 18::

    slew/shift/TT: 52.373 ps (at most 60), u_link_occ.u_clock_mux.u_func_status_sync.first_stage$_DFF_P_/CLK; 0 of 21682 pins over
    slew/capture/TT: 52.373 ps (at most 60), u_link_occ.u_clock_mux.u_func_status_sync.first_stage$_DFF_P_/CLK; 0 of 21706 pins over
    port_skew/shift/SS/scan_clk: 0.03087 ns (at most 0.5), u_reg_ring.cfg_out_data[11]$_DFF_P_/CLK at 0.2729, mean 0.3038

The goals check is open on its listed row::

    fail bench_arriving_sectors_per_kcycle: 998 (at least 1000) [open: ...]

Slack is within 0.1 ps of whole-4's in every mode and corner (setup +34.3 ps at SS, hold +10.1 ps at FF;
func hold at TT +13.8 ps). The faster scan clock branch moved the mean scan_clk arrival at the ports
from 331.0 to 303.8 ps at SS in shift, and the own check's scan_clk insertion in capture from 359.3 to 297.8 ps
(checks-11). Power 321.7 mW and IR drop 2.50% and 2.31% are as in whole-4. Mutants ran on 0c7662b's two benches:
28 of 30 and 19 of 20 (26 of 30 and 19 of 20 by the first bench alone); the survivors are 9 and 19 over all
modules and 108 in control logic.

=============  ========  ======  ======
check          verdict   items   time s
=============  ========  ======  ======
lock           pass      2/2     0
placement      pass      4/4     67
design         pass      14/14   76
size           pass      2/2     80
structure      pass      7/7     95
grid           pass      7/7     107
equiv          pass      6/6     865
bench          pass      17/17   967
coverage       pass      5/5     968
lvs            pass      7/7     1064
crossings      pass      17/17   1131
parasitics     pass      3/3     1184
electrical     pass      28/28   1185
slack          pass      60/60   1203
corners        pass      14/14   1205
macros         pass      11/11   1309
power          pass      6/6     1557
ir             pass      2/2     1865
gatesim        pass      22/22   1916
drc            pass      3/3     2092
rtl            pass      7/7     2240
mutants        pass      2/2     2370
clocks         pass      18/18   4631
exceptions     pass      3/3     4631
sdc            pass      32/32   4636
constrained    pass      26/26   4642
routing        pass      6/6     4772
goals          open      1/2     0
=============  ========  ======  ======

frozen, antenna, rebuilt, levels, faults and record do not apply, for the reasons given under whole-4; record
wrote 22 figures to ``runs/signoff.csv``, which later runs are compared with.
