Release 2.0
===========

Release 2.0 is a new layout of every mask. Its RTL is release 1.1's (the former ``eco/`` patches applied to
``rtl/`` and ``tb/`` at 03e964e) with the mends of seven defects, merged at e37e232, and its shift constraints time
``dft_scan_en``. The outline, floorplan scripts and flow settings are release 1.0's.

Layout run
----------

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

CI
--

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

Sign-off
--------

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
bench (they stay on a branch of their own). It could not break the restart and session handshake (47 phases of a
link reset after a core reset, a core reset after a link reset and two link resets, each followed by five
arriving tiles delivered with their data), the acknowledgement order or the status count. It found the ring mend
incomplete (*Poolet-RXE design review*, M1 and M2)::

    BENCH FAIL ... the write got an error response, and the register reads 0007 after the reset, expected 0050
    review: 6 ring writes answered by the time-out with both fast clocks running

16 of 120 writes failed on the mended RTL and 56 on release 1.1's. The window, a request that rises in the ring
cycle in which a reset of two to four cycles ends, lies between the delays that ``ring_reset_writes`` sweeps.
It came after flow-19 and whole-8 had started, so release 2.0 carries it as an open fault.

Not run
-------

``make signoff`` from a clean clone and ``signoff run --release`` were not run on release 2.0. The arriving
throughput mixes with both directions at full rate were not measured on release 2.0.
