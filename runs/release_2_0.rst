Release 2.0
===========

Release 2.0 is a new layout of every mask. Its RTL is release 1.1's (the former ``eco/`` patches applied to
``rtl/`` and ``tb/`` at 03e964e) with the mends of seven defects, merged at e37e232, and the refusal of a ring
request raised across a reset of its domain (c594822), which mends the faults M1 and M2 that a review found in
the first layout's ring mend, and the mend of the arriving header path (113134c), which brings arriving
throughput to 1,000 for tiles of two sectors with a partner that sends each header with its first sector
(``header_path_throughput.rst``). Its shift constraints time ``dft_scan_en``. The outline, floorplan scripts and
flow settings are release 1.0's.

The layout of release 2.0 is flow-22 at 113134c. The earlier layouts, flow-21 at c594822 and flow-19 at e37e232,
with their sign-off runs whole-9 and whole-8, are kept below as the record of those steps.

Layout with the header-path mend: flow-22
-----------------------------------------

flow-22 is ``make final FLOW_THREADS=8`` at 113134c, from synthesis to GDS in 5 minutes 50 s. Its final report::

    cells 128099
    registers 21898
    Design area 25841 um^2 64% utilization.
    SLVT 11622 cells (9.1%)
    slow setup core_clk slack 9.5 ps from u_coherence.out_retired[2]$_DFFE_PP_/QN to u_coherence.u_meta_cache.g_bank[0].u_bank.u_macro/wd_in[31], 22 levels
    slow setup link_clk slack 56.3 ps from u_flit_unpack.beat_valid$_DFF_P_/QN to u_arriving_buffer.u_write_count_crossing.source_binary[5]$_DFFE_PP_/D, 13 levels
    slow setup ring_clk slack 198.2 ps from u_link_regs.reg_rdata[1]$_DFFE_PP_/QN to u_reg_ring.response_data[1]$_DFFE_PP_/D, 3 levels
    fast hold core_clk slack 10.4 ps
    fast hold link_clk slack 10.8 ps
    fast hold ring_clk slack 11.3 ps
    shift_fast hold scan_clk slack 10.4 ps
    shift_slow setup scan_clk slack 4468.7 ps from dft_scan_en to u_coherence.queue_fields[8][11]$_DFFE_PP_/SE, 22 levels
    shift_fast hold scan_clk slack 27.7 ps from dft_scan_en to u_arriving_headers.entries[61][49]$_DFFE_PP_/SE, 4 levels

Global routing ends with 34 tracks over the adjusted capacity after the repairs (13,535 at the first routes), on
edges that all have free tracks, and detailed routing with no violation. The same ``make final`` in the sign-off
and CI clones wrote the same final DEF and netlist (sha256 bfb98aae... and c33579ab...).

============================  ======================  ======================
figure                        flow-21                 flow-22
============================  ======================  ======================
RTL                           with the ring refusal   with the header-path mend
setup core / link / ring, ps  +19.7 / +18.0 / +120.7  +9.5 / +56.3 / +198.2
hold at FF, worst, ps         +9.7                    +10.4
routed cells                  127,344                 128,099
registers                     21,816                  21,898
area, um2                     25,992                  25,841
overflow after repairs        76                      34
============================  ======================  ======================

The mend adds 82 registers: the 80 flops of the owner-search mask, the outgoing-loss count and the queue-fill
flag. The worst core path still runs from the retired count through the issue check and the bank arbitration to
a bank's pins, as in flow-19 and flow-21; the serial compare adds a gate to it. flow-22a, the same flow from the
working tree before the serial compare was added, gave +14.4 ps on the same kind of path.

whole-10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 113134c inside the project's parent
folder, beside ci-22::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  crossings    2 of 3 items passed, 613 s
            error run: mode shift: no clock of the SDC reaches a register [open: tool: ...]
    PASS  bench        18 of 18 items passed, 732 s
    PASS  coverage     5 of 5 items passed, 1091 s
    PASS  slack        60 of 60 items passed, 1352 s
    PASS  electrical   28 of 28 items passed, 1343 s
    PASS  gatesim      24 of 24 items passed, 1666 s
    PASS  mutants      2 of 2 items passed, 2436 s
    PASS  clocks       18 of 18 items passed, 4358 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN poolet_rxe (not signed off): 27 passed; open: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASSED
    EQUIV PASS: .../flow/6_final.v equals the RTL (EQUIVALENT, 20 s, 2371 MB)

Setup +15.2 ps and hold +10.3 ps at worst over every mode and corner, power 318.2 mW, IR drop 2.47% (VDD) and
2.39% (VSS), 86 minutes in all. Coverage: lines 1,290 of 1,290, branches 561 of 564; the three left are the
two-deep hold of the RESEND queue (``rtl/rxe_coherence.sv`` lines 676 to 679). Mutants 29 of 30 and 18 of 20
caught, with three survivors in the new logic (``header_path_throughput.rst``, section Mutants). The figures are
in ``signoff.csv``. The crossing row was tried again and its fault is unchanged; the stand-in with shift's scan
enable held (crossings-held-21) was not run again on flow-22. The clone lies in the project's parent folder, so
the lock was compared and passed.

ci-22 is ``.ci/run`` from a clean clone of 113134c with an empty HOME, beside whole-10: CI PASSED in 46 minutes,
the function strand done at 14 minutes. Its flow wrote flow-22's final DEF and netlist byte for byte.

Layout of c594822: flow-21
--------------------------

flow-21 is ``make final FLOW_THREADS=8`` at c594822, from synthesis to GDS in 7 minutes 29 s. Its final report::

    cells 127344
    registers 21816
    Design area 25992 um^2 65% utilization.
    SLVT 11445 cells (9.0%)
    slow setup core_clk slack 19.7 ps from u_coherence.acks_seen[1]$_DFF_P_/QN to u_coherence.u_meta_cache.g_bank[1].u_bank.u_macro/wd_in[49], 21 levels
    slow setup link_clk slack 18.0 ps from u_link_session.state[0]$_DFF_P_/QN to u_outgoing_headers.head_data[33]$_DFFE_PP_/D, 16 levels
    slow setup ring_clk slack 120.7 ps from u_link_regs.reg_rdata[5]$_DFFE_PP_/QN to u_reg_ring.response_data[5]$_DFFE_PP_/D, 6 levels
    fast hold core_clk slack 9.9 ps
    fast hold link_clk slack 9.7 ps
    fast hold ring_clk slack 10.8 ps
    shift_fast hold scan_clk slack 9.7 ps
    shift_slow setup scan_clk slack 4212.4 ps from dft_scan_en to u_coherence.u_tracker.out_tile[4][22]$_DFFE_PP_/SE, 28 levels
    shift_fast hold scan_clk slack 103.6 ps from dft_scan_en to u_arriving_headers.entries[18][31]$_DFFE_PP_/SE, 8 levels

Global routing ends with 76 tracks over the adjusted capacity after the repairs, on 76 edges that all have free
tracks, and detailed routing with no violation. The same ``make final`` in the sign-off clone and in the CI clone
wrote the same final DEF and netlist (sha256 7f168611... and e09e0405...).

============================  ======================  ======================  ======================
figure                        flow-18m                flow-19                 flow-21
============================  ======================  ======================  ======================
RTL                           release 1.1             the seven mends         with the ring refusal
setup core / link / ring, ps  +19.8 / +44.9 / +213.4  +26.0 / +54.5 / +226.4  +19.7 / +18.0 / +120.7
hold at FF, worst, ps         +10.1                   +7.7                    +9.7
routed cells                  124,979                 126,740                 127,344
registers                     21,787                  21,806                  21,816
area, um2                     25,633                  25,779                  25,992
overflow after repairs        \-                      69                      76
============================  ======================  ======================  ======================

The refusal adds ten registers (two refusal flops, their two two-flop synchronizers and two two-flop settle
counters). The slack moved with the placement, not on the new logic: the worst link path of flow-21 runs from the
session state to the outgoing header queue's head register, and the worst ring path from the link block's read
data, as in flow-19.

CI
--

ci-20 is ``.ci/run`` from a clean clone of c594822 with an empty HOME, beside whole-9: CI PASSED in 49 minutes.
The flow and function strands ended at 17 minutes; sign-off's early constraint checks at two threads took 48
minutes beside the whole run. Its flow wrote flow-21's final DEF and netlist byte for byte, the unit benches
passed 11 of 11, and the own checks passed (capture skew core and link within 60 ps, shift insertion 345.1 ps of
380).

Sign-off
--------

whole-9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of c594822: the flow through GDS, then
``signoff run signoff/poolet_rxe.toml -j 8 --record`` (83 minutes beside ci-20), the own checks and the
equivalence proof, 93 minutes in all::

    OPEN  crossings    2 of 3 items passed, 391 s
    PASS  bench        18 of 18 items passed, 886 s
    PASS  coverage     5 of 5 items passed, 997 s
    PASS  slack        60 of 60 items passed, 1658 s
    PASS  electrical   28 of 28 items passed, 1650 s
    PASS  gatesim      24 of 24 items passed, 2153 s
    PASS  mutants      2 of 2 items passed, 2380 s
    PASS  clocks       18 of 18 items passed, 4984 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN poolet_rxe (not signed off): 26 passed; open: crossings; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    CHECKS PASSED
    EQUIV PASS: .../build/flow/6_final.v equals the RTL (EQUIVALENT, 23 s, 2500 MB)

Setup +23.1 ps (func and capture at SS) and hold +9.6 ps (FF) at worst over every mode and corner, power 322.5 mW,
IR drop 2.98%. Coverage: lines 1,274 of 1,274, branches 549 of 552; the three left are the two-deep hold of the
RESEND queue (``rtl/rxe_coherence.sv`` lines 657 to 660). Mutants 30 of 30 and 20 of 20 caught. The figures are
in ``signoff.csv``.

With this version of the command the crossing check's error on the shift mode is taken as open, since
``signoff/pending`` lists it as a fault of the command, so the verdict is OPEN, not FAIL as in whole-8. The clone
lies outside the project's parent folder, so the run compared no lock; ``signoff lock`` and ``--only lock`` in
this checkout at c594822 passed (``LOCK PASS``). crossings-held-21 is the stand-in: the crossing check on
flow-21 with a copy of the configuration whose shift mode reads the constraints of 03e964e (scan enable held at
1), ``build/signoff/crossings_held``::

    PASS  crossings    18 of 18 items passed, 208 s
            note: mode shift only shifts scan chains, and was not searched

It found the two refusal flops under the handshake entry (``synchroniser/u_coherence.core_ready``, 18 crossings).

First layout: flow-19
---------------------

flow-19 is ``make final FLOW_THREADS=8`` at e37e232, from synthesis to GDS in 5 minutes 25 s. Its final report::

    cells 126740
    registers 21806
    Design area 25779 um^2 64% utilization.
    SLVT 12681 cells (10.0%)
    slow setup core_clk slack 26.0 ps from u_coherence.out_retired[5]$_DFFE_PP_/QN to u_coherence.u_meta_cache.g_bank[1].u_bank.u_macro/addr_in[3], 20 levels
    slow setup link_clk slack 54.5 ps from u_outgoing_headers.read_count[2]$_DFFE_PP_/QN to u_outgoing_headers.head_data[4]$_DFFE_PP_/D, 10 levels
    slow setup ring_clk slack 226.4 ps from u_link_regs.reg_rdata[15]$_DFFE_PP_/QN to u_reg_ring.response_data[15]$_DFFE_PP_/D, 2 levels
    fast hold core_clk slack 10.4 ps
    fast hold link_clk slack 9.6 ps
    fast hold ring_clk slack 7.7 ps from cfg_in_data[8] to u_reg_ring.in_data[8]$_DFF_P_/D
    shift_fast hold scan_clk slack 9.6 ps
    shift_slow setup scan_clk slack 4109.2 ps from dft_scan_en to u_fabric_out.fab_out_data[136]$_DFFE_PP_/SE, 34 levels
    shift_fast hold scan_clk slack 36.7 ps from dft_scan_en to u_arriving_headers.entries[26][24]$_DFFE_PP_/SE, 5 levels

Global routing ends with 69 tracks over the adjusted capacity after the repairs, on edges that all have free
tracks, and detailed routing with no violation.

============================  ======================  ======================
figure                        flow-18m                flow-19
============================  ======================  ======================
RTL                           release 1.1             release 2.0
setup core / link / ring, ps  +19.8 / +44.9 / +213.4  +26.0 / +54.5 / +226.4
hold at FF, worst, ps         +10.1                   +7.7
routed cells                  124,979                 126,740
registers                     21,787                  21,806
area, um2                     25,633                  25,779
============================  ======================  ======================

The worst core path of flow-18m started at ``acks_seen``; in flow-19 it starts at ``out_retired``, whose
retirement now also waits for the stamp of the arriving header at the head of its queue.

CI of the first layout
----------------------

ci-18 is ``.ci/run`` from a clean clone of c55dfee with an empty HOME. Its flow strand ended at 8 minutes: the
flow rebuilt flow-19's final DEF and netlist byte for byte (sha256 2b1b477e... and 21a7e197...), the netlist proved
equal to the RTL in 14 s, the floorplan and scan check passed, and the own checks passed::

    CHECK slvt_share_pct 10.0 35 PASS
    CHECK utilization_core_pct 64.2 75 PASS
    CHECK scan_flops_on_chains 21764 21764 PASS
    CHECK skew_capture_core_clk 32.0 60 PASS
    CHECK insertion_shift_scan_clk 312.0 380 PASS
    CHECK xprop_netlist pass pass PASS
    CHECKS PASSED

The function strand (lock, design, bench, coverage and mutants) passed at 8 minutes with outgoing 1,001 and
arriving 1,000 sectors per 1,000 core cycles and latencies of 6.513 and 6.696 ns.

Sign-off of the first layout
----------------------------

whole-8 is ``signoff run signoff/poolet_rxe.toml -j 8 --record`` on flow-19, in this checkout at c55dfee, in 55
minutes::

    PASS  slack        60 of 60 items passed, 1036 s
    PASS  electrical   28 of 28 items passed, 1031 s
    PASS  clocks       18 of 18 items passed, 3260 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1531 s
    ERROR crossings    (mode shift: no clock of the SDC reaches a register)
    SIGNOFF FAIL poolet_rxe (not signed off): 27 passed; failed: crossings

Setup +31.0 ps and hold +7.4 ps at worst over every mode and corner, power 322.4 mW. The crossing check's row in
``signoff/pending`` did not turn the verdict to OPEN, because the check ends in an error.

Review of the mends
-------------------

review-20 is a review of the mends on the merged RTL, in simulation with cases of its own that are not in the
bench (on a branch that did not land). It could not break the restart and session handshake (47 phases of a
link reset after a core reset, a core reset after a link reset and two link resets, each followed by five
arriving tiles delivered with their data), the acknowledgement order or the status count. It found the ring mend
incomplete (*Poolet-RXE design review*, M1 and M2)::

    BENCH FAIL ... the write got an error response, and the register reads 0007 after the reset, expected 0050
    review: 6 ring writes answered by the time-out with both fast clocks running

16 of 120 writes failed on the mended RTL and 56 on release 1.1's. The window, a request that rises in the ring
cycle in which a reset of two to four cycles ends, lies between the delays that ``ring_reset_writes`` sweeps.
It came after flow-19 and whole-8 had started. The refusal of c594822 mends both, and the ``ring_reset_writes``
sweep now reaches the window (``ring_status_mends.rst``, bench-ring2). The review's own cases were on a branch
that did not land, so they were not run again on flow-21's RTL.

Release run
-----------

rel-4 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 036b120 (the layout files of c594822, the
figures of whole-9), in the project's parent folder so that the lock is compared, beside ci-21: 80 minutes in
all. The flow rebuilt flow-21, and the run ended::

    PASS  lock         2 of 2 items passed, 0 s
    ERROR crossings    2 of 3 items passed, 573 s
            error run: mode shift: no clock of the SDC reaches a register [open: tool: ...]
    PASS  clocks       18 of 18 items passed, 4210 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF FAIL poolet_rxe (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECKS PASSED
    EQUIV PASS: .../flow/6_final.v equals the RTL (EQUIVALENT, 21 s, 2249 MB)

A release run allows nothing open, so the crossing check's pending row, which turns the whole run's verdict to
OPEN, fails the release. Every other check passed. ci-21 is ``.ci/run`` from a clean clone of 6220d73 with an
empty HOME, beside rel-4: CI PASSED in 41 minutes.

Not run
-------

The hand-off views were written from flow-21 and read back (views-4, ``handoff_views.rst``).
``make
throughput-mixes`` ran on the RTL of e37e232 (mix-20), not on c594822's; the refusal touches no logic of the
data paths.
