Scan clock tree
===============

Runs ``flow-12`` (the flow of commit 2346243 from the clock tree stage on flow-11's placement), ``checks-12``
(``make checks`` on it), ``timing-12`` (``signoff run --only slack,electrical,clocks -j 4`` on it), two trial
flows, ``flow-12a`` and ``flow-12c``, and ``shift-11``, the new shift-mode clock check on flow-11's files.

Cause
-----

``scan_clk`` reaches the scan side of the three clock multiplexers (``u_core_occ``, ``u_link_occ`` and
``u_ring_clock_mux``) from its port on the south edge. The functional constraints hold it at 0, so until now the
tree builder never saw it and the net was buffered by design-rule repair against Liberty's limits: a port buffer,
a repair buffer 108 um north of it, and a second one toward the ring multiplexer. That branch gave 62.9 ps of clock
slew at TT in whole-4, which the final stage mended by swapping its two buffers to SLVT (whole-5, 52.4 ps).

Nothing measured shift mode, where every flop and SRAM runs on ``scan_clk`` through its controller. The clock
tree check now does, over all sinks as one clock and by the controller that each sink sits behind. On flow-11's
files (shift-11)::

    CHECK skew_shift_scan_clk 52.4 60 PASS
    CHECK insertion_shift_scan_clk 348.0 380 PASS
      scan_clk behind u_core_occ: 15289 sinks, earliest 325.4 ps, latest 348.0 ps
      scan_clk behind u_link_occ: 6326 sinks, earliest 313.7 ps, latest 341.1 ps
      scan_clk behind u_ring_clock_mux: 92 sinks, earliest 295.7 ps, latest 297.8 ps

The core branch was the late one. The repair buffer took the slow wire from the port (85 ps to the core scan gate
at SS), and the core scan gate sits beside the other controller cells at (130, 146) um, 115 um from the core
multiplexer's merge cell, so its output needs a buffer and a long wire before the merge (124 ps from gate to
merge output). The ring branch happened to be late enough to land inside 60 ps, but nothing held it there.

Fix
---

The clock tree stage now builds a tree on ``scan_clk`` after the functional trees and the SRAM clock buffers
(``flow/cts.tcl``). The port buffer and any earlier repair buffer on the net are removed first. The tree is
built in shift mode, where the scan side of every multiplexer is open, so the tree builder balances the three
branches by the functional trees behind each multiplexer and not at the multiplexers' own pins. Balanced at the
gate pins, the ring's shorter tree (about 94 ps behind its merge cell, against 124 to 167 ps for core and link)
would have arrived about 100 ps early. The tree's cells and nets are then set dont_touch, since the later repairs
see them as long signal nets in the functional mode. The final stage's SLVT swap (``flow/clock_slew.tcl``) is
gone.

flow-12a built the same tree without holding the functional trees. The tree builder then resized them to balance
``scan_clk`` (928 leaf buffers went from BUFx6f to BUFx12f), and functional core skew rose from 22.4 to 36.3 ps,
link skew from 27.3 to 35.9 ps, with core setup at +19.6 ps. flow-12 holds every cell of the functional trees
dont_touch while the scan tree is built. The scan tree has 13 buffers: a BUFx12 at the port, a trunk of 146 um to
the core and link scan gates, a branch on to the ring multiplexer that is delayed so that the ring's sinks land
inside the others, and a chain of BUFx4 to the nine scan-side registers of the controllers, which the tree builder
balances with the rest. flow-12c built the scan tree after the stage's setup and hold repair instead, and came out
no better (table below), so it was not taken. checks-12::

    CHECK skew_shift_scan_clk 27.3 60 PASS
    CHECK insertion_shift_scan_clk 307.9 380 PASS
      scan_clk behind u_core_occ: 15289 sinks, earliest 282.9 ps, latest 307.9 ps
      scan_clk behind u_link_occ: 6326 sinks, earliest 280.6 ps, latest 307.7 ps
      scan_clk behind u_ring_clock_mux: 92 sinks, earliest 281.2 ps, latest 284.4 ps

A new bad case, ``tests/cases/clock_slow_scan_branch.py``, makes the buffer behind the core scan gate a weak hold
cell, which moves only the shift figures. ``make checks-cases`` on flow-12::

    CASE clock_slow_scan_branch: fails as it must
      CHECK skew_shift_scan_clk 278.1 60 FAIL

Before and after
----------------

Own check at SS with extracted parasitics, in ps. Slack is the layout tool's final report (setup at SS, hold at
FF); slew is sign-off's at TT on every clock pin.

==================================  ==================  ==================  ==================  ==================
figure                              flow-11, checks-11  flow-12, checks-12  flow-12a            flow-12c
==================================  ==================  ==================  ==================  ==================
core skew / insertion (func, capt)  22.4 / 274.1        24.9 / 275.8        36.3 / 278.6        24.5 / 277.0
link skew / insertion               27.3 / 251.2        27.1 / 249.3        35.9 / 238.2        27.6 / 250.7
ring_clk skew / insertion (func)    2.1 / 186.0         3.2 / 186.0         2.7 / 169.3         2.9 / 185.0
scan_clk in capture                 2.1 / 297.8         3.2 / 284.4         2.7 / 282.6         2.9 / 287.7
scan_clk in shift, all sinks        52.4 / 348.0        27.3 / 307.9        44.5 / 307.7        27.6 / 312.4
setup core / link / ring            +29.5/+39.7/+222.3  +27.2/+61.3/+283.5  +19.6/+63.6/+249.2  +27.2/+54.2/+222.9
hold func / shift at FF             +9.7 / +10.2        +9.9 / +10.5        +10.4 / +10.4       +9.8 / +9.8
overflow, first route / repaired    20 / 45             14 / 57             25 / 68             11 / 24
router violations                   0                   0                   0                   0
cells after routing                 125,108             124,663             125,428             125,123
clock slew at TT, worst pin         52.4 (whole-5)      30.4 (timing-12)    \-                  \-
==================================  ==================  ==================  ==================  ==================

flow-11's shift figures are shift-11's. The layout tool's own TT estimate on flow-12 puts the worst clock pin at
42.9 ps, an SRAM's write clock, in every mode, and the controllers' scan-side pins below 36.5 ps (53.6 ps on
flow-11 after the SLVT swap).

Open
----

The functional figures moved by a few picoseconds, and not all the same way. Core skew is 2.5 ps worse, the
latest core SRAM clock pins arriving 1 to 2 ps later; ring skew, and with it scan_clk's skew in capture, is 1.1 ps worse; core setup is 2.3 ps less.
Link and ring setup, hold, link skew and insertion, and the ring's capture insertion are better. The functional
trees are built as before (the tree builder's report for core_clk, link_clk and ring_clk is unchanged), so the
differences come from the scan tree's 13 cells and trunk, which share the column's pin channel at x = 130 um
with the SRAM clock buffers, and from the repairs that then take other paths. flow-12c, which leaves the stage's
repairs as they were, moved them as much.

timing-12 passed all three checks. Setup slack is +31.1 ps at worst, func and capture at SS into a metadata
bank's write data, 3.2 ps less than whole-5's +34.3 ps, and hold +10.1 ps at FF as in whole-5. The worst clock pin
at TT is now a functional register at 30.4 ps in every mode, against 52.4 ps on the scan branch in whole-5, and
the mean scan_clk arrival at the south port registers in shift fell from 303.8 to 273.8 ps at SS::

    PASS  electrical   28 of 28 items passed, 1007 s
    PASS  slack        60 of 60 items passed, 1011 s
    PASS  clocks       18 of 18 items passed, 5451 s
    slew/shift/TT: 30.398 ps (at most 60), u_fabric_out.skid_data[0][142]$_DFFE_PP_/CLK; 0 of 21682 pins over
    port_skew/shift/SS/scan_clk: 0.0048142 ns (at most 0.5), u_coherence.u_tracker.arr_fields[76][16]$_DFFE_PP_/CLK at 0.2786, mean 0.2738; 0 of 64 port registers over

The scan tree was not simulated: the scan shift check of ``make checks`` flushes all 32 chains through the routed
netlist with no delays, so it covers the new netlist's connections but not the tree's timing.
