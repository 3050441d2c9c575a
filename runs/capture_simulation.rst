Capture simulation
==================

The specification asks that each clock controller give exactly two full-rate pulses for every ``dft_trigger``
and none while shifting. The testbench's capture run (``+test=capture +seed=9``) checks this at the ports: two
transfers on ``fab_out_`` for each trigger in the core domain, and in the link domain a ``d2d_rx_credit``
pattern that two pulses give and one or three would not. It prints the cycles from trigger to pulse, but not the
pulses themselves. All runs here are on the RTL and the routed netlist of commit 3dfe69d (flow-11), whose bench
is that of 0c7662b.

Runs
----

============  ================================================================================================
run           what ran
============  ================================================================================================
cap-rtl       A debug copy of the testbench in ``build/`` (not committed), built in Verilator on the RTL, with
              and without ``+shift_function``. The copy adds only a monitor that counts the rising edges of
              each controller's output (``core_clock`` and ``link_clock``) against the trigger and the two
              source clocks.
cap-netlist   The same copy on the routed netlist ``build/flow/6_final.v`` with the project's netlist
              simulation (``tools/netlist_sim.sh``, four states, no delays). There the monitor watches the
              output pin of each controller's merging OR cell (``u_core_occ.u_clock_mux.u_merge``,
              ``u_link_occ...``).
gs-3          ``signoff run signoff/poolet_rxe.toml --only gatesim -j 3``: every bench run, the committed
              bench unchanged, on the synthesized and the routed netlist, from three random starts and from
              all ones.
============  ================================================================================================

Pulses per trigger
------------------

The capture run triggers eleven times in capture mode: eight before its shift section and three after. Each
trigger gave the same count in cap-rtl and cap-netlist, line for line:

=====================================  =================  =================
figure                                 core controller    link controller
=====================================  =================  =================
pulses per trigger (11 triggers)       2 each time        2 each time
functional edge of the first pulse     4th after trigger  4th after trigger
first pulse after trigger (ns)         2.058 to 2.586     2.176
spacing of the two pulses (ps)         677.9              625.0
period of the clock (ps)               677.9              625.0
high time of each pulse (ps)           339.0              312.5
functional edges while shifting        0                  0
scan edges while shifting              18                 18
=====================================  =================  =================

A line from cap-netlist::

    DEBUG trigger 3 at 722.230 ns: core 2 pulses [cycle 4, rise 2.5865, high 0.3390] [cycle 5, rise 3.2644,
    high 0.3390] spacing 0.6779 ns; link 2 pulses [cycle 4, rise 2.1763, high 0.3125] [cycle 5, rise 2.8013,
    high 0.3125] spacing 0.6250 ns
    DEBUG test mode with scan_en high: core 0 functional edges, 18 scan edges; link 0 functional edges, 18 scan
    edges

The two pulses are whole cycles of the functional clock, so they are spaced by exactly its period and each is high
for half of it. The first pulse comes on the fourth functional edge after the trigger rises: two edges for the
trigger synchronizer, one for the edge detector (``pulse_first``), whose enable the gate's latch takes in the low
phase before the fourth edge. The core figure in nanoseconds moves with the phase of ``core_clk`` at the trigger.
The link figure does not, because the bench raises the trigger 1 ns after a ``scan_clk`` edge and 10 ns is exactly
16 link periods, so every trigger meets ``link_clk`` at the same phase. The unit bench ``occ_tb`` triggers at
random phases and covers the rest.

While shifting, the bench holds ``dft_scan_en`` high, toggles ``dft_trigger`` eight times and keeps ``core_clk``
and ``link_clk`` running. No functional edge reached either controller's output, and each passed all 18
``scan_clk`` edges. The monitor also saw two functional edges on each output outside any trigger, once in the run.
A second netlist run of the copy, which prints them, put them at the first two edges of each clock after
``dft_test_mode`` rises (at 542.230 ns: core at 542.461 and 543.139 ns, link at 542.531 and 543.156 ns), while
the controller's synchronizer has not yet seen test mode. They come before any trigger and do not count against
the pulses.

Bench results
-------------

cap-rtl passed (``BENCH PASS``) with and without ``+shift_function``, and printed
``FIGURE capture_trigger_to_pulse_link_cycles 4`` and ``FIGURE shift_output_changes 10``, as bench-capture did in
whole-5. cap-netlist passed with the same trigger figure and 18 output changes while shifting, since in the
scan-stitched netlist scan enable also moves the port registers along their chains. gs-3's lines follow.

gs-3 passed 22 of 22 in 676 s at three jobs. Its capture runs, each from three random starts and from all ones:

========================  ==========  ================================  ======================
netlist                   result      ``capture_trigger_to_pulse_...``  ``shift_output_...``
========================  ==========  ================================  ======================
synthesized (1_synth.v)   4 of 4      4                                 10
routed (6_final.v)        4 of 4      4                                 18
========================  ==========  ================================  ======================

What a zero-delay netlist simulation cannot show
------------------------------------------------

- The pulses at the flops. Every cell switches at the clock edge, so the simulation shows the controller's
  output and not the tree behind it. The insertion delay and skew in capture are the clock-tree check's (checks-11:
  274.1 ps and 22.4 ps on ``core_clk``, 251.2 ps and 27.3 ps on ``link_clk``, at SS), and the pulse width at the
  flops is sign-off's pulse-width check.
- Glitches. The gate's latch, the OR cell and the enable's setup to the gate are timed by sign-off's gating check,
  not simulated. A runt pulse from an enable that changes near an edge cannot appear here.
- Metastability of the trigger synchronizer. The simulation always resolves the first stage cleanly, so the
  fourth edge is exact. On silicon the first pulse may come one edge later, and the tester must not rely on the
  count.
- The alignment between the two controllers. Zero delay puts the core and link pulses at fixed times of the
  bench's clocks. On silicon they have no fixed alignment, which is why paths between the two domains are not
  captured at speed.
- Whether the captured data is right at speed. Setup and hold of the capture paths at 1.475 and 1.6 GHz are
  sign-off's timing in capture mode (whole-5).

Not checked
-----------

The debug monitor ran only on the capture run of seed 9. Its figures were read from its printout and not checked
by any assertion, so they stand as a record, not as a test.
