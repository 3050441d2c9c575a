Whole sign-off of the released layout
=====================================

Run ``whole-6`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 2346243, whose flow had
built flow-13 (6 minutes from synthesis to GDS), brought up to commit a754742 before the run. The commits between
the two change the bench, the documents and the records, so make found every layout stage current and went
straight to sign-off: ``signoff run signoff/poolet_rxe.toml -j 8 --record``, every check in func, shift and
capture at SS, TT and FF, then the project's own checks (``make checks``). It started at 21:32 on 2026-12-21 and
ended after 58 minutes 52 s, sharing the machine with the CI run ci-13 for its first 35 minutes. The lock compared
equal, with the specification's three new goals (die area, and the latency bounds in each direction).

It ended::

    SIGNOFF PASS poolet_rxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASSED

This is the first SIGNOFF PASS of the design. whole-5, on flow-11, had ended OPEN on the arriving throughput
alone. Since then the workload run takes the largest loop within 85 ns and its partner model returns sector
credits per slot (``workload_throughput.rst``, fourth round), the bench reads back what the mutant survivors
changed with the extra RTL-only run left out of the configuration (``bench_release.rst``), and the layout has a
clock tree on ``scan_clk`` in place of the final stage's SLVT swap (``scan_clock_tree.rst``). The RTL is the frozen
one of d824e93.

================  ========  ======  ======  ==================================================
check             verdict   items   time s  figures and notes
================  ========  ======  ======  ==================================================
lock              pass      2/2     0
frozen            n/a       \-      \-      the configuration freezes nothing
rebuilt           n/a       \-      \-      no view is listed
antenna           n/a       \-      \-      the kit has no antenna rules
placement         pass      4/4     42
size              pass      2/2     51      101,211 cells without buffers and ties
grid              pass      7/7     71
structure         pass      7/7     71      2 listed latches, 21 listed unread inputs
design            pass      14/14   107
crossings         pass      17/17   205
equiv             pass      6/6     247     with dft_scan_en and dft_test_mode at 0
bench             pass      17/17   325     the eleven runs of the main bench
lvs               pass      7/7     593     metal traced to pins; no LVS deck in the kit
coverage          pass      5/5     720     100% of 1,189 lines and 507 branches
macros            pass      11/11   856
parasitics        pass      3/3     924
electrical        pass      28/28   924
slack             pass      60/60   930     setup +31.1 ps, hold +10.1 ps
corners           pass      14/14   930
power             pass      6/6     1002    320.7 mW at TT on the workload run
gatesim           pass      22/22   1402    both netlists, three random starts and all ones
ir                pass      2/2     1527    2.45% VDD, 2.34% VSS
rtl               pass      7/7     1578    1 of 68,900 points on 20,000 random cycles
drc               pass      3/3     1658    85 of 425 windows drawn, nothing broken
mutants           pass      2/2     1845    30 of 30, 19 of 20 in control logic
routing           pass      6/6     3176    no open, short or rule violation
clocks            pass      18/18   3376    clock slew 30.4 ps at TT at worst
exceptions        pass      3/3     3376
sdc               pass      32/32   3379
constrained       pass      26/26   3383
levels            n/a       \-      \-      no hardened block
goals             pass      5/5     0       see below
faults            n/a       \-      \-      no fault is listed
record            n/a       \-      \-      24 figures written to ``runs/signoff.csv``
================  ========  ======  ======  ==================================================

Goals
-----

The five goals of the specification, as the goals check printed them::

    bench_outgoing_sectors_per_kcycle  1001 (at least 1000)
    bench_arriving_sectors_per_kcycle  1000 (at least 1000)
    bench_latency_out_ns               6.509 (at most 9.0674)
    bench_latency_in_ns                6.706 (at most 9.1203)
    die_area_um2                       41055 (at most 41055)

The workload run measured its loop at 84.74 ns (117 link cycles of partner delay). The die area is 41,054.6 um2 in
``runs/signoff.csv``, the outline frozen with the RTL, printed rounded.

Timing
------

Slack, worst over each mode and corner, in ps:

=======  ==========  =========  ==========  =========  ==========  =========
mode     setup SS    hold SS    setup TT    hold TT    setup FF    hold FF
=======  ==========  =========  ==========  =========  ==========  =========
func     +31.1       +15.1      +126.2      +14.8      +162.7      +10.1
shift    +3,354.7    +23.2      +3,551.9    +15.6      +3,647.8    +10.1
capture  +31.1       +23.2      +154.2      +15.6      +182.2      +10.1
=======  ==========  =========  ==========  =========  ==========  =========

The worst setup path is the one of whole-5, from ``u_coherence.acks_seen[1]`` into the write data of metadata bank
3, 3.2 ps less than whole-5's +34.3 ps, as timing-12 found on the same layout. Hold at FF is +10.1 ps, on a scan
path inside the metadata write buffer, in every mode. Paths through the SRAMs rest on their typical-only views and
are estimates.

Clock slew at TT is 30.4 ps at worst in every mode, at a functional register, against 52.4 ps on the scan branch
in whole-5::

    slew/shift/TT: 30.398 ps (at most 60), u_fabric_out.skid_data[0][142]$_DFFE_PP_/CLK; 0 of 21682 pins over
    port_skew/func/SS/core_clk: 0.009614 ns (at most 0.033895), ... 0 of 1179 port registers over
    port_skew/shift/SS/scan_clk: 0.0048142 ns (at most 0.5), ... mean 0.2738; 0 of 64 port registers over

Mean clock arrival at the registers at SS: ``core_clk`` 241.2 ps, ``link_clk`` 209.1 ps, ``ring_clk`` 174.8 ps
in func, ``scan_clk`` 273.8 ps in shift and 271.6 ps in capture.

Power, IR drop and layout
-------------------------

Power on the workload run at TT is 320.7 mW: 236.5 mW in the SRAMs (their Liberty power and the specification's
estimates), 18.5 mW in the clock network and 2.8 mW of leakage. Static IR drop is 2.45% on VDD (17.1 mV at a cell
at 156.6, 108.8 um) and 2.34% on VSS (16.4 mV at a hold buffer at 156.7, 103.1 um), against 3%. Both rest on the
SRAM estimates. DRC drew 85 of the die's 425 windows (seed 1) and found nothing beyond the 15 rules that stock
blocks break too (42,488 such markers, not judged). The other 340 windows were not drawn in this run. LVS traced
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.

Function
--------

The bench ran its eleven main runs. Coverage is 100% of lines and branches with the two listed exclusions.
Mutants, judged draw, main bench alone: 30 of 30 over all modules and 19 of 20 in control logic. The survivor is
108, the reset of the tracker's arriving head pointer, which the restart's clear step loads before any read
(``bench_release.rst``). Every run passes on the synthesized and the routed netlist.

The own checks after sign-off passed on the same layout, as checks-13 had: skew and insertion in every mode
(shift 27.3 and 307.9 ps), SLVT 8.8%, utilization 63.6%, 32 chains and 21,665 scan flops, four-state after reset
on the RTL and the routed netlist.

Not checked
-----------

DRC windows other than the 85 of seed 1. Glitch power, since activity comes from a run without delays. The
equivalence and rtl checks compare with scan held off, and the scan outputs only through the own scan check.
