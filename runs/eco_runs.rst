ECO runs of release 1.1
=======================

Release 1.1 adds six status registers to the released 1.0 layout as a functional ECO (*Poolet-RXE
specification*, section Release 1.1). The stage is ``make eco-final``: it synthesizes the patched copy of the RTL
with the release's script, finds the registers to rebuild (``eco/cones.py``), copies their cones into the routed
1.0 database and removes what they replace (``eco/insert.tcl``), then repairs, routes incrementally, fills and
extracts (``eco/route.tcl``). The 1.0 database is the one that ``make final`` rebuilds from the frozen sources.
All runs here start from flow-15, that rebuild in this checkout, whose final DEF and netlist equal flow-13's byte
for byte and whose GDS equals it record for record apart from the header dates (``scripts/gds_same.py``:
19,027,873 records equal, 307 dates left out).

Which registers change
----------------------

cones-1 compared each register's fan-in cone between the 1.0 and the patched netlist by structure (gate
functions without size or flavour, buffers seen through). It flagged 18,471 of 21,707 registers. Resynthesis
had rebuilt the shared reset logic: the reset of every synchronizer in the core domain comes through an AO32 gate
in 1.0 and an AO22 gate in the patched netlist, so every cone behind it differed. A cone compare by structure
cannot tell such a rebuild from a change, and copying 75,000 gates would be a new layout, not an ECO.

The rule taken instead is the change's own shape. Release 1.1 adds registers and reads them, so a register is
rebuilt when it is new or when a new register reaches its cone. That gives the 80 new flops and the 32 read data
registers of the two register blocks, exactly the registers that the RTL patch touches, with 620 gates in their
cones. The cones end at 311 registers of 1.0 and at three ports (``core_rst_n``, ``link_rst_n`` and
``dft_test_mode``, through copies of the two reset multiplexers). Whatever the rule missed would show in the
equivalence proof of the ECO netlist against the patched RTL, which passes (below).

Runs
----

eco-1 ran the two scripts by hand on flow-15. Insertion took 11 s: 620 gates and 80 flops in, 32 read data
registers rewired at D, 149 gates of the old read multiplexers removed. Repair and routing took 97 s and ended
with no router violation and the flow's slack met, but 65 cells of 1.0 had moved by one or two sites. Repair
itself shifts neighbours to make room for a buffer, and the cells were locked only around the legalization. It
also resized no 1.0 cell, since every 1.0 cell was marked dont-touch.

eco-2 is ``make eco-final`` with the scripts of commit e663fcf, with every 1.0 cell locked from the start of the repair session to
the fill. Nothing of 1.0 moved or changed size, and sign-off's frozen check agrees (below). eco-whole-1 is
``signoff run signoff/poolet_rxe_eco.toml -j 8 --record`` on that layout at commit 9126edb, every check, with the 1.0 bench runs,
since the bench patch was not yet in (the bench figures of the record come from the workload stimulus, which the
patch leaves as it is). checks-eco-1 is ``make -f scripts/checks.mk checks`` on the ECO layout, and equiv-eco-1
``make equiv`` of its netlist against the patched RTL.

How the ECO places and connects
-------------------------------

New cells start at the mean of the cells they connect to and are legalized with every 1.0 cell locked. The cones
gather beside the core register block, where the rows are full, so legalization moved 307 of the new cells by up
to 21 um to the nearest free sites. Each new flop takes the nearest leaf net of its own domain's tree with fewer
than 32 loads (the domain is that of the registers of its block), and the nearest scan-enable net with fewer than
32 loads. It joins the chain ahead of the nearest 1.0 flop of the same tree that no new flop precedes yet, taking
that flop's scan input, so no lockup latch is needed. Six of the 32 chains took the new flops (chains 10, 11, 13, 15, 30
and 31), chain 15 the most (34). The chains now run from 677 to 711 flops, against 677 to 678 before, so a full
shift takes 5% longer.

Before the repair the new paths missed setup by far: the copied read multiplexer held only its synthesized sizes
(-244.9 ps into ``u_coherence.reg_rdata[2]``) and the link window's incrementer 15 levels (-288.1 ps). Repair with
both modes loaded then ran as the main flow runs it: design rules with the test pins free (65 buffers), setup with
a margin of 10 ps (157 buffers, new cells resized), design rules again, and hold at both corners in func and shift
with 10 ps, the scan inputs with 20 (308 buffers, most on the new scan links). Incremental global routing found 13
tracks of overflow on 12 edges, 7 after the repairs, all beside the new cones and all with free tracks. Detailed
routing rewired 1,966 nets and ended with no violation.

Before and after
----------------

Slack in ps. Flow figures are the layout tool's extracted timing at the end of the stage, setup at SS and hold at
FF. Sign-off figures are the worst over every mode and corner.

=====================================  ============================  ============================
figure                                 1.0 (flow-13, whole-6,        1.1 (eco-2, eco-whole-1,
                                       checks-13)                    checks-eco-1)
=====================================  ============================  ============================
flow setup core / link / ring          +27.2 / +61.3 / +283.5        +28.3 / +30.4 / +275.1
flow hold func (FF) / shift (FF)       +9.9 / +10.5                  +10.5 / +10.5
sign-off setup, worst                  +31.1                         +31.9
sign-off hold, worst                   +10.1                         +10.1
cells added / removed / moved          \-                            1,254 / 149 / 0 (resized 0)
nets rerouted (sign-off's count)       \-                            2,392
routed cells                           124,663                       125,768
skew core / link / ring (func)         24.9 / 27.1 / 3.2             24.8 / 27.1 / 2.8
insertion core / link / ring (func)    275.8 / 249.3 / 186.0         275.9 / 249.4 / 187.0
skew / insertion scan_clk, shift       27.3 / 307.9                  27.3 / 308.1
SLVT share                             8.8%                          9.0%
utilization (cells and macros)         63.6%                         63.9%
IR drop VDD / VSS                      2.45% / 2.34%                 2.46% / 2.30%
power (workload, TT)                   320.7 mW                      321.1 mW
global-route overflow (tracks)         14 / 57 (whole layout)        13 / 7 (incremental)
router violations                      0                             0
scan chains                            32, 21,665 flops              32, 21,745 flops
=====================================  ============================  ============================

Checks
------

The frozen check of eco-whole-1 compares the ECO's DEF with flow-15's: ports, pins, pin order and outline
unchanged, placement changed only by the 149 removed gates and the clock tree only by the 80 added flops, both
listed under ``except`` in the configuration::

    PASS  frozen       7 of 7 items passed, 467 s
            note: placement: frozen.except allows 149 changes
            note: clock_tree: frozen.except allows 80 changes

equiv-eco-1 proves the ECO's routed netlist equal to the patched RTL with scan held off, in 26 s, and the 1.0
netlist stays proved equal to the frozen RTL (CI)::

    EQUIV PASS: .../build/eco/final/6_final.v equals the RTL (EQUIVALENT, 26 s, 2452 MB)

checks-eco-1 passed every own check on the ECO layout, the new flops counted: skew and insertion per domain in
func, capture and shift, SLVT share, utilization, scan shift through all 32 chains at their new lengths and
polarities, and four-state simulation after reset on the patched RTL and the ECO netlist. The placed-design check
(``make eco-floorplan-check``) finds all 21,745 scan flops on the 32 chains.

Sign-off
--------

eco-whole-1 ended SIGNOFF PASS with 29 checks in 67 minutes, in func, shift and capture at SS, TT and FF, the
specification's five goals and the ECO's three met::

    PASS  slack        60 of 60 items passed, 758 s
    PASS  clocks       18 of 18 items passed, 3706 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS poolet_rxe-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    cells_added 1254 (at most 1400), cells_moved 0 (at most 0), nets_rerouted 2392 (at most 3000)
    setup/func/SS: 0.031864 ns, u_coherence.acks_seen[1]$_DFF_P_/QN to ...g_bank[3].u_bank.u_macro/wd_in[13]
    hold/func/FF: 0.010088 ns, u_coherence.u_meta_cache.buffer_index[4][1] to buffer_index[4][0]/SI
    slew/func/TT 33.443 ps (at most 60), u_link_regs.link_window[8]$_DFFE_PP_/CLK; 0 of 21780 pins over
    fanout/func/SS 0 pins over; worst _178068_/Y 32 (at most 32)

The worst setup path is still 1.0's, from ``acks_seen`` into the write data of metadata bank 3, now +31.9 ps
against +31.1 in whole-6: the new cones load ``out_live`` and the command queue's state, and their repair
buffered those loads off. The worst hold is 1.0's scan path in the metadata write buffer, unchanged. The worst
clock slew is now at a new flop of the link window, 33.4 ps against 30.4, on a leaf net that the ECO took to 32
loads, and the electrical check finds no net over its limits with the test pins free. Its figures went into
``runs/signoff.csv`` under ``poolet_rxe-eco1``. The run had the 1.0 bench runs, since the bench patch came later;
its bench figures are those of the workload stimulus, which the patch keeps.

Not checked here: the DRC deck ran on 85 of the die's 425 windows (seed 1), and the ECO's cells sit mostly beside
the core register block, which a draw may miss.
