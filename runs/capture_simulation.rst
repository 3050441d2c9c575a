Capture simulation
==================

The specification asks that each clock controller give exactly two full-rate pulses for every ``dft_trigger``
and none while shifting. The testbench's capture run (``+test=capture +seed=9``) checks this at the ports: two
transfers on ``fab_out_`` for each of its first two triggers in the core domain, and in the link domain a
``d2d_rx_credit`` pattern that two pulses give and one or three would not. It does not see the pulses themselves.
For release 1.1 the pulses are counted by monitors committed in ``tests/capture/``. A wrapper top
(``capture_top``) holds the frozen testbench unchanged and one ``capture_pulse_monitor`` on the output of each
controller's merging OR cell, ``u_core_occ.u_clock_mux.u_merge`` and ``u_link_occ.u_clock_mux.u_merge``, which
the routed netlist keeps under the same name.

The monitor
-----------

A capture trigger is a rising ``dft_trigger`` with test mode on and scan enable off. It opens a window that the
next trigger, a rising scan enable or the end of the run closes. Each rising edge of the controller's output in
test mode is sorted as follows:

================================================  ===========================================================
edge                                              check
================================================  ===========================================================
on a functional clock edge, inside a window       counted as a pulse; each window must hold exactly two
                                                  (``+capture_pulses=N`` sets another count)
while scan enable is high                         must fall on a ``scan_clk`` edge, and every ``scan_clk``
                                                  edge of the shift must pass
on one of the first two functional edges after    allowed, since the controller passes its functional clock
test mode rises, before any trigger               until its two-flop synchronizer has seen test mode
anything else                                     fails
================================================  ===========================================================

The monitor prints one line for each trigger and controller, with the functional edge, time after the trigger and
high time of each pulse, and their spacing. ``tests/capture/run_capture.sh`` runs the testbench with the monitors
on the RTL (in Verilator, as the bench's own make target builds it) or on a netlist (with the project's netlist
simulation, four states and no delays), and passes only when both monitors and the bench pass. The bench is the
frozen one in ``tb/``, because release 1.1 leaves the capture run's stimulus as it is.

Runs
----

Every run is the capture run of seed 9, on commit a96b8d7. The release 1.1 netlist is ``build/eco/final/6_final.v``
from the ECO stage of commit 7b03fef.

===============  ==============================================================================================
run              what ran
===============  ==============================================================================================
cap11-rtl        ``make capture-rtl``: the patched RTL (``build/eco/rtl`` from ``make eco-sources``), with and
                 without ``+shift_function``, in 8 minutes 43 s at three threads, nearly all of it the build.
cap11-netlist    ``make capture-netlist``: the release 1.1 routed netlist, with every cell flop and latch
                 started from a random value of seed 1 and the SRAM models' words from 0
                 (``CAPTURE_START_SEED=1``, the target's default). A run takes a few seconds.
cap11-seeds      The same with start seeds 2 and 3.
cap11-x          The same started from X (``CAPTURE_START_SEED=``), as the netlist simulation used to start.
cap11-shift      The release 1.1 netlist with ``+shift_function``, start seed 1.
cap10-netlist    The 1.0 routed netlist (``build/flow/6_final.v``, flow-13's layout), start seed 1 and from X.
cap11-cases      ``make capture-cases``: the two bad inputs of the section below.
===============  ==============================================================================================

Pulses per trigger
------------------

The capture run triggers eleven times in capture mode: eight before its shift section and three after. Every run
of the table above printed the same monitor lines to the last digit, so the figures below hold for the patched
RTL and for both netlists, at every start. The last two columns are the earlier run of release 1.0 (cap-netlist,
a debug copy of an older bench on flow-11's routed netlist, with the monitor's figures read from its printout).

=====================================  ===========  ===========  ==============  ==============
figure                                 core, 1.1    link, 1.1    core, earlier   link, earlier
=====================================  ===========  ===========  ==============  ==============
pulses per trigger (11 triggers)       2 each time  2 each time  2 each time     2 each time
functional edge of the first pulse     4th          4th          4th             4th
first pulse after trigger (ns)         2.042 to     2.176        2.058 to 2.586  2.176
                                       2.583
spacing of the two pulses (ps)         677.9        625.0        677.9           625.0
high time of each pulse (ps)           338.9 to     312.5        339.0           312.5
                                       339.0
functional edges while shifting        0            0            0               0
scan edges while shifting              818 of 818   818 of 818   18              18
edges on entering test mode            2            2            2               2
other edges in test mode               0            0            0               0
=====================================  ===========  ===========  ==============  ==============

Lines from cap11-netlist::

    CAPTURE core trigger 3 at 812.230 ns: 2 pulses [edge 4, +2.0693 ns, high 0.3390 ns] [edge 5, +2.7472 ns,
    high 0.3390 ns] spacing 0.6779 ns
    CAPTURE link trigger 3 at 812.230 ns: 2 pulses [edge 4, +2.1763 ns, high 0.3125 ns] [edge 5, +2.8013 ns,
    high 0.3125 ns] spacing 0.6250 ns
    CAPTURE core shifting: 0 functional edges, 818 scan edges of 818 scan_clk edges
    CAPTURE core triggers 11, edges on entering test mode 2, other edges 0

The two pulses are whole cycles of the functional clock, so they are spaced by exactly its period and each is high
for half of it. The first pulse comes on the fourth functional edge after the trigger rises: two edges for the
trigger synchronizer, one for the edge detector (``pulse_first``), whose enable the gate's latch takes in the low
phase before the fourth edge. The core figure in nanoseconds moves with the phase of ``core_clk`` at the trigger.
The link figure does not, because the bench raises the trigger 1 ns after a ``scan_clk`` edge and 10 ns is exactly
16 link periods. The unit bench ``occ_tb`` triggers at random phases and covers the rest. The two edges on entering
test mode come at the first two edges of each clock after ``dft_test_mode`` rises (542.230 ns), before any trigger.

The earlier run saw 18 scan edges because the bench's shift section then had 18 ``scan_clk`` cycles. It now runs
800 more, longer than any chain, and each controller passed every one of the 818 edges and no functional edge.

Bench results
-------------

==========================  ==============  ===========  =====================  ======================
run                         bench           trigger to   core and link output   all output changes in
                                            pulse (link  changes in shift       shift
                                            cycles)
==========================  ==============  ===========  =====================  ======================
cap11-rtl, both             PASS            4            1 and 808              809
cap11-netlist, cap11-seeds  PASS            4            818 and 818            818
cap10-netlist, seed 1       PASS            4            818 and 818            818
cap11-x                     FAIL, 638       4            818 and 818            818
cap10-netlist, from X       FAIL, 635       4            818 and 818            818
cap11-shift                 FAIL, 3         4            818 and 818            818
==========================  ==============  ===========  =====================  ======================

From X, the bench fails on both netlists with ``cfg_out_valid unknown``, once every ring cycle, and all 200 lines
it prints fall inside its shift (from 2,464.871 ns). The shift moves every chain's contents to the
ports, and ``u_reg_ring.cfg_out_valid`` sits 693 flops down its chain, behind the ring node, the link registers and
the packer's payload. Two sources of X reach it: flops that nothing has loaded since the start, and flops that the
capture pulses loaded from SRAM words never written, since the SRAM models' words start at X. Two probes at the
command line showed each alone: with random flops alone 510 failures were left (from 5,732.871 ns, the payload's
part of the chain), and with zeroed variables alone 128 (from 2,464.871 ns). On silicon every flop and SRAM bit
holds 0 or 1, so ``make capture-netlist`` starts from seed 1, and from any of the three starts the bench passed.
Started from X, the capture run stays a listed miss of the netlist simulation.

With ``+shift_function`` the netlist fails three of the bench's checks (``shift: d2d_rx_credit 1 two scan_clk edges
after d2d_rx_valid went to 0`` twice and the reverse once). Those checks are for the RTL alone, as the bench says,
because in the netlist scan enable also makes each scan flop take its scan input. Both monitors passed in that run
too. The 818 output changes in the netlist's shift, against 809 in the RTL, come from the same cause.

Bad inputs
----------

cap11-cases runs the monitors on two bad inputs, and each must fail in the monitor on its pulse count:

- ``one_pulse``: a netlist copy in which ``u_core_occ.pulse_second`` takes a constant 0
  (``tests/cases/capture_one_pulse.py``), so the core controller gives one pulse a trigger. The core monitor failed
  on all 11 triggers. The bench failed on its first two, the only ones whose core transfers it counts.
- ``three_expected``: the release 1.1 netlist with ``+capture_pulses=3``. Both monitors failed on all 11 triggers
  and the bench passed.

::

    CASE one_pulse: failed as expected
      CAPTURE FAIL core 742.230 ns trigger 1 at 672.230 ns gave 1 pulses, expected 2
      FAIL capture monitors, netlist +test=capture +seed=9
      FAIL capture bench, netlist +test=capture +seed=9
    CASE three_expected: failed as expected
      CAPTURE FAIL core 742.230 ns trigger 1 at 672.230 ns gave 2 pulses, expected 3
      FAIL capture monitors, netlist +test=capture +seed=9 +capture_pulses=3
      PASS capture bench, netlist +test=capture +seed=9 +capture_pulses=3

What a zero-delay simulation cannot show
----------------------------------------

- The pulses at the flops. Every cell switches at the clock edge, so the simulation shows the controller's output
  and not the tree behind it. Insertion delay and skew in capture are the clock-tree check's, and the pulse width
  at the flops is sign-off's pulse-width check.
- Glitches. The gate's latch, the OR cell and the enable's setup to the gate are timed by sign-off's gating check,
  not simulated. A runt pulse from an enable that changes near an edge cannot appear here.
- Metastability of the trigger synchronizer. The simulation always resolves the first stage cleanly, so the
  fourth edge is exact. On silicon the first pulse may come one edge later, and the tester must not rely on the
  count of edges to it.
- The alignment between the two controllers. Zero delay puts the core and link pulses at fixed times of the
  bench's clocks. On silicon they have no fixed alignment, which is why paths between the two domains are not
  captured at speed.
- Whether the captured data is right at speed, which is sign-off's timing in capture mode.

Not checked
-----------

Only the capture run of seed 9 ran with the monitors, and neither CI nor ``make checks`` runs them. The ring
controller, which switches ``ring_clk`` to ``scan_clk`` in test mode, has no monitor. Of the monitor's checks only
the pulse count was seen to fail on a bad input. A functional edge in shift, a missed scan edge and a stray edge
were not provoked. The netlist-level sign-off simulation of the release 1.1 configuration was not run here.

Release 2.0
-----------

cap20-netlist is ``make capture-netlist capture-cases`` on flow-19's routed netlist (release 2.0), from the random
start of seed 1. Both controllers gave exactly two full-rate pulses on each of the 12 triggers (core spacing
0.6779 ns, link 0.6250 ns), and neither gave a functional edge while shifting::

    CAPTURE core shifting: 0 functional edges, 818 scan edges of 818 scan_clk edges
    CAPTURE link shifting: 0 functional edges, 818 scan edges of 818 scan_clk edges
    PASS capture monitors, netlist +test=capture +seed=9
    CASE one_pulse: failed as expected
    CASE three_expected: failed as expected
