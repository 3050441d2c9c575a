Scan enable timed in shift
==========================

Runs ``flow-18r`` (``make final FLOW_THREADS=4`` with the flow and constraints of 03e964e, the reference),
``flow-18a`` (a first try of the change, stopped in detailed routing), ``flow-18`` (``make final FLOW_THREADS=4``
with the constraints and flow of fd0fd51) and ``timing-18`` (``signoff run signoff/poolet_rxe.toml --only
slack,electrical,sdc,constrained,exceptions -j 4`` on flow-18). All four are on the release 1.1 RTL of 03e964e,
and synthesis gave the same netlist in each. ``se-18r`` and ``se-18`` are timing sessions of our own (OpenROAD,
SS and FF, extracted parasitics) that read the new shift constraints on the layouts of flow-18r and flow-18 and
report every path from ``dft_scan_en``.

Cause
-----

Every mode held ``dft_scan_en`` by case analysis, so the south budget was never applied to it. It drives the
``SE`` pin of every scan flop and, with no synchronizer, the scan-side clock gate of both controllers, and the
tester moves it before and after every capture. With the case analysis gone, the reference layout misses hold at
the one scan flop that hangs on the port buffer (se-18r)::

    Startpoint: dft_scan_en (input port clocked by scan_clk)
    Endpoint: u_arriving_headers.entries[41][23]$_DFFE_PP_
      168.4   v input external delay
      190.0   v port_buffer42004/Y (BUFx4_ASAP7_75t_R)
      191.9   v u_arriving_headers.entries[41][23]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
      207.1     data required time
      -15.1     slack (VIOLATED)

The same pin is -7.5 ps at SS. Every other ``SE`` pin held by at least 13.6 ps at FF, and setup had more than
4.4 ns everywhere, with the two scan gates the latest endpoints.

Fix
---

The shift constraints no longer hold scan enable. It joins the south inputs, 0 to 4,000 ps from the mean
``scan_clk`` arrival, so the timer checks every ``SE`` pin, the enable of the scan gate in ``u_core_occ`` and
``u_link_occ`` (a clock-gating check) and the ``D`` pin of each controller's ``scan_on`` flop. The ring mux's
scan gate is enabled by test mode alone, and scan enable does not reach it. The flow loads the shift mode before
each hold repair, so the scan-enable tree is repaired there with no flow change beyond the stage report, which now
prints the worst setup and hold from ``dft_scan_en``.

Nothing else changed in what the timer sees. se-18r also showed that the functional ``D`` paths were already timed on ``scan_clk`` in
shift with scan enable held at 1, because the scan flop's library keeps an unconditional check on ``D`` beside the
ones that name ``SE`` (worst hold +16.8 ps at FF, into ``u_coherence.wait_count[7]``). No clock gate has its enable
or test pin held at 1 in any mode. Test mode keeps its case analysis in shift, since it is static for a whole test
session.

flow-18a also gave scan enable the 10 ps of extra hold margin that the scan inputs get at global routing. Its
first detailed route then ended with 133 markers in the full rows of the coherence pipeline near (60, 150) um, two
of them shorts, and the extraction ahead of the hold repair after routing refused the shorts and stopped the stage. The tree repaired at
the clock-tree stage with the common margin had held at +11.1 ps, so the extra margin was dropped, and flow-18
routed clean. In flow-18a's global-route database the scan-enable tree had the same three drivers in that area as
flow-18r's, so the markers came from the hold buffers of other paths, which every repair places anew, and not from
the tree.

Results
-------

The flow's final report of flow-18::

    shift_slow setup scan_clk slack 4389.4 ps from dft_scan_en to u_link_occ.u_clock_mux.u_scan_gate.u_cell/ENA, 21 levels, cells 959 ps, wires 76 ps
    shift_fast hold scan_clk slack 31.0 ps from dft_scan_en to u_arriving_headers.entries[41][23]$_DFFE_PP_/SE, 4 levels, cells 69 ps, wires 1 ps

The worst paths from scan enable in se-18, by endpoint kind:

==========================  ======================================================  =========  =========
endpoint                    worst pin                                               setup SS   hold FF
==========================  ======================================================  =========  =========
``SE`` pins (21,745)        ``u_arriving_headers.entries[41][23]`` (hold)            +4,445.8   +30.1
scan gate enables (gating)  ``u_link_occ`` (setup), ``u_core_occ`` (hold)            +4,390.3   +511.4
``scan_on`` flops           ``u_core_occ`` (setup), ``u_link_occ`` (hold)            +4,605.0   +364.1
==========================  ======================================================  =========  =========

Hold at SS is +84.6 ps at worst (``u_arriving_headers.entries[45][8]``). The worst hold path now passes three
hold buffers behind the port buffer::

      169.3   v input external delay
      190.4   v port_buffer42277/Y (BUFx4_ASAP7_75t_R)
      210.7   v hold38196/Y (BUFx4_ASAP7_75t_R)
      227.2   v hold38197/Y (BUFx4_ASAP7_75t_R)
      239.7   v hold42290/Y (BUFx2_ASAP7_75t_R)
      239.7   v u_arriving_headers.entries[41][23]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)
      209.6     data required time
       30.1     slack (MET)

Two more hold buffers sit on the trunk between the port buffer and the tree, so every branch got later by about
30 ps at FF and 70 ps at SS, which setup easily pays.

timing-18 passed all five checks in 84 minutes, with shift at SS, TT and FF among the 60 slack items::

    PASS  electrical   28 of 28 items passed, 677 s
    PASS  slack        60 of 60 items passed, 679 s
    PASS  exceptions   3 of 3 items passed, 4999 s
    PASS  sdc          32 of 32 items passed, 5002 s
    PASS  constrained  26 of 26 items passed, 5009 s
    figures: period_ns=0.6779 setup_slack_ns=0.028316 hold_slack_ns=0.009928 timed_endpoints=1.6048e+05 exceptions=63 excepted_endpoints=22606 max_delays_ns=4.5

Its effective shift constraints carry the budget on the port, counted from a register near the mean::

    set_input_delay 0.000000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_arriving_headers.entries[44][46]$_DFFE_PP_/CLK}] [get_ports {dft_scan_en}]

Its worst shift hold is +9.9 ps at FF (a scan path inside the tracker, not scan enable) and +22.1 ps at SS.
``make flow-ci`` on flow-18's placement passed (32 of 32 chains, 21,745 scan flops), and the scan shift check
(``make -f scripts/checks.mk check-scan``) shifted every one of the 32 chains through on flow-18's routed
netlist.

Before and after
----------------

==========================================  ========================  ========================
figure                                      flow-18r                  flow-18
==========================================  ========================  ========================
scan enable timed                           no (case analysis)        shift, south budget
scan enable hold, worst SE pin, FF / SS     -15.1 / -7.5              +30.1 / +84.6
scan enable setup, worst SE pin, SS         +4,535.3                  +4,445.8
scan gate enable, setup SS / hold FF        +4,474.8 / +473.4         +4,390.3 / +511.4
``scan_on`` flops, setup SS / hold FF       +4,689.4 / +326.7         +4,605.0 / +364.1
scan-enable tree                            1,758 cells, depth 20     1,764 cells, depth 22
most loads on a scan-enable net             23                        23
hold buffers, tree / global route / after   2,465 / 2,065 / 273       2,475 / 2,013 / 290
routing (total)                             (4,803)                   (4,778)
cells after routing                         124,979                   125,077
flow setup core / link / ring               +19.8 / +44.9 / +213.4    +22.6 / +74.9 / +215.0
flow hold core / link / ring at FF          +10.1 / +10.3 / +11.1     +9.9 / +10.7 / +11.5
flow shift hold SS / FF                     +21.8 / +10.1             +22.0 / +9.9
global route overflow (tracks)              51 / 32                   37 / 36
router markers                              0                         0
==========================================  ========================  ========================

Slack is in ps. The scan-enable rows come from se-18r and se-18, with the shift constraints of fd0fd51 read on
both layouts. Hold buffers are the counts that the repairs print at the clock-tree stage, at global routing and
after detailed routing. The scan-enable tree counts the buffers and inverters from the port to the 21,745 ``SE``
pins. The repair put six hold buffers on it, and the other differences in the counts are the repairs' own
scatter between two placements.

Crossing check
--------------

Sign-off's crossing check no longer runs on this configuration (``--only crossings`` on flow-18, 93 s)::

    ERROR crossings    2 of 3 items passed, 93 s
            error run: mode shift: no clock of the SDC reaches a register
            note: dft_scan_en is taken as 0, so paths along the scan chains are not searched
            note: scan_clk is taken as 0, so paths along the scan chains are not searched

With scan enable held at 1, the check skipped shift as a mode that only shifts the chains. With it free, the
check holds it at 0 and then also holds ``scan_clk`` and every ``dft_scan_in`` at 0, so shift has no clock left
and the check stops before it reaches ``capture``. Shift runs on ``scan_clk`` alone, so it has no crossing to
find. The same check with a copy of the configuration whose shift mode reads the constraints of 03e964e passed on
flow-18 (``build/signoff/crossings_held``)::

    PASS  crossings    17 of 17 items passed, 98 s
            note: mode shift only shifts scan chains, and was not searched

It found the two ``scan_on`` crossings of capture under the new synchroniser entry gated by ``dft_test_mode``
(``synchroniser/u_core_occ.u_clock_mux.scan_on pass 2 crossings``), and the header queues' qualified entry passed
with its new reason. The failure of the committed configuration is not on ``signoff/pending``.

Not checked
-----------

Scan enable's third load, each controller's synchronizer on its functional clock, is bounded in no mode. The
release 1.1 ECO and release 1.2 spare configurations read the same shift constraints, and their layouts were
never repaired for scan enable.
