# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

Release 1.1 adds six status registers that measure how close the two credit loops run to their cover (the
peaks of the live tile counts, and the cycles lost to tile and sector credits over a window). It was made as a
functional ECO on the released 1.0 layout, the way a block already in chip assembly is changed.

<img src="doc/images/eco.png" width="240" alt="release 1.1 ECO cells"> <img src="doc/images/layout.png" width="240" alt="routed poolet_rxe, release 1.0">

Left, the 1,254 cells that the release 1.1 ECO added, in red over the placed cells of 1.0 (`make eco-image`,
eco-2), most of them beside the core register block at the top of the buffer column. Right, the routed layout of
release 1.0 (`make flow-layout-image`, flow-13): metadata banks and tracker on the left and centre, the buffer
column of sixteen SRAMs on the right, 165.456 x 248.130 um.

**Release 1.1** is the commit that the release record `runs/release_1_1.rst` names, on top of this work. The ECO's
own sign-off configuration (`signoff/poolet_rxe_eco.toml`) ended **SIGNOFF PASS** on the ECO layout in its whole
run (eco-whole-1), with every check in func, shift and capture at SS, TT and FF, the specification's five goals
and the ECO's own three met. The ECO keeps every 1.0 cell in place: 1,254 cells added, 149 removed, none moved or
resized. Release 1.0 has no spare cells, so this is an all-layer ECO, and every mask can change.

**Release 1.0 stays buildable and signed off.** The RTL (d824e93), bench, constraints and flow of release 1.0 are
frozen, so `make final` still rebuilds the 1.0 database and GDS (commit 3450a33, layout flow-13; record
`runs/release_1_0.rst`). Everything that changes for 1.1 is a patch in `eco/` that make applies to a copy under
`build/eco`, or a script of the ECO stage.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` lists the runs and `runs/` has a record of each. Release
1.1 figures come from eco-whole-1, the whole sign-off run of the ECO configuration on commit 9126edb with the layout
of eco-2 (`runs/eco_runs.rst`), from eco-2 itself, from checks-eco-1 (the own checks on that layout) and from
bench-1.1 (the patched bench, `runs/bench_release_1_1.rst`). Release 1.0 figures are whole-6's, flow-13's and
checks-13's. Timing marked "flow" is the layout tool's own extracted timing, not sign-off. Figures that pass
through the SRAMs rest on their typical-only views and are estimates, and so does the IR drop.

| target (specification) | release 1.1 | run | release 1.0 |
| --- | --- | --- | --- |
| setup at SS, core 1.475 GHz, every mode | sign-off +31.9 ps worst (the 1.0 path from `acks_seen`); flow +28.3 ps | eco-whole-1; eco-2 | +31.1 ps; flow +27.2 |
| setup at SS, link 1.6 GHz | sign-off met in every mode; flow +30.4 ps (the new `SECTOR_CREDIT_WAITS` counter) | eco-whole-1; eco-2 | met; flow +61.3 |
| setup at SS, ring 250 MHz | sign-off met in every mode; flow +275.1 ps | eco-whole-1; eco-2 | met; flow +283.5 |
| hold at SS, TT and FF, every mode | sign-off +10.1 ps worst (FF, 1.0's scan path); flow +10.5 ps func and shift | eco-whole-1; eco-2 | +10.1 ps |
| recovery, removal, pulse width, minimum period | met in every mode and corner (slack 60 of 60) | eco-whole-1 | met |
| slew, capacitance, fanout | electrical 28 of 28; worst fanout 32 of 32 | eco-whole-1 | 28 of 28 |
| clock slew at most 60 ps (TT), trees built, port skew | 33.4 ps worst, at a new flop of `LINK_WINDOW`; clocks 18 of 18 | eco-whole-1 | 30.4 ps |
| skew within each domain, at most 60 ps | core 24.8, link 27.1, ring 2.8 ps (func and capture); scan_clk 27.3 ps in shift | checks-eco-1 | 24.9, 27.1, 3.2; 27.3 |
| insertion delay, at most 380 ps | core 275.9, link 249.4, ring 187.0 ps; scan_clk 285.9 ps in capture, 308.1 ps in shift | checks-eco-1 | 275.8, 249.3, 186.0; 284.4, 307.9 |
| SLVT at most 35% of cells | 9.0% | checks-eco-1 | 8.8% |
| static IR drop at most 3% per rail | 2.46% VDD, 2.30% VSS | eco-whole-1 | 2.45%, 2.34% |
| power (workload run, TT) | 321.1 mW | eco-whole-1 | 320.7 mW |
| latency west to east, at most 9.0674 ns (a goal) | 6.509 ns | eco-whole-1 goals | 6.509 ns |
| latency east to west, at most 9.1203 ns (a goal) | 6.706 ns | eco-whole-1 goals | 6.706 ns |
| throughput, 1,000 sectors per 1,000 core cycles each way | outgoing 1,001, arriving 1,000; the workload's stimulus is that of 1.0 | eco-whole-1 goals; bench-1.1 | 1,001 and 1,000 |
| die area at most 41,055 um2 (a goal) | 41,054.6 um2, the outline of 1.0 | eco-whole-1 goals | 41,054.6 um2 |
| ECO: cells added at most 1,400, none moved, nets rerouted at most 3,000 (own goals) | 1,254 added, 0 moved (0 resized), 2,392 rerouted, 149 removed | eco-whole-1 frozen and goals | \- |
| ECO: ports, pins, pin order, outline, placement, clock tree kept | frozen 7 of 7, with the 149 removed gates and 80 added flops listed | eco-whole-1 | \- |
| status registers checked exactly where events stop, and against the partner's own count in the workload | six directed cases and the workload's bounds pass; tile-credit waits 5 in a window of 17,141 core cycles, sector-credit waits 2 in 18,719 link cycles | bench-1.1 | \- |
| equivalence of the routed netlist and the RTL, scan held off | the ECO netlist proved equal to the patched RTL in 26 s; the 1.0 netlist to the frozen RTL in CI | equiv-eco-1; CI | proved |
| bench on the synthesized and final netlists | 22 of 22 runs from three random starts and all ones | eco-whole-1 | 22 of 22 |
| coverage, at least 90% of lines and branches | 100%, two listed exclusions, patched RTL and bench | bench-1.1 | 100% |
| mutants, at least 26 of 30 and 14 of 20 (main bench alone) | judged draw 30 of 30 and 20 of 20 on the patched RTL and bench; other draws in `runs/bench_release_1_1.rst` | bench-1.1 | 30 and 19 |
| capture: two full-rate pulses per trigger, none while shifting | committed monitors count 2 pulses on all 11 triggers for both controllers, 0 functional edges in 818 shift cycles, on the 1.1 routed netlist | cap11-netlist (`runs/capture_simulation.rst`) | 2 each |
| scan shift through every chain | 32 chains of 677 to 711 flops, 21,745 scan flops; each output repeats its input at the traced length and polarity | checks-eco-1 | 21,665 |
| no control output unknown after reset (four-state) | passes on the patched RTL and the ECO netlist | checks-eco-1 | passes |
| DRC (kit deck) | nothing broken over 85 of the die's 425 windows (seed 1) | eco-whole-1 | three draws |
| LVS (metal traced to pins), routing, grid, macros, placement | pass | eco-whole-1 | pass |
| router violations | 0 | eco-2 | 0 |
| global-route overflow | incremental route: 13 tracks at first, 7 after the repairs, beside the new cones, all with free tracks | eco-2 | 14 / 57 |
| utilization | 63.9% | checks-eco-1 | 63.6% |
| cells | 101,715 synthesized (patched RTL), 125,768 routed | eco-2 | 101,231; 124,663 |

Runs: **eco-2** is `make eco-final` with the ECO scripts of commit e663fcf on the 1.0 database that `make final`
rebuilt in the same checkout (flow-15, byte for byte flow-13's DEF and netlist, its GDS equal record for record
apart from header dates). **eco-whole-1** is `signoff run signoff/poolet_rxe_eco.toml --record` on it, at commit
9126edb, with the 1.0 bench runs since the bench patch came after it; its figures are in `runs/signoff.csv`.
**checks-eco-1** and **equiv-eco-1** are the own checks and the equivalence proof on the same layout. **bench-1.1**
is sign-off's lock, design, bench, coverage and mutant checks on the patched RTL and bench. **cap11-netlist** is
the capture run with the committed monitors on the 1.1 routed netlist, and **views-3** reads the 1.1 hand-off
views back (`runs/handoff_views.rst`).

## What is closed and open

Closed in this state:

- Release 1.1's specification: the six registers in the interface with each event defined on the design's own
  terms and a worked example for each, a section on release 1.1 in the specification, findings E1 to E6 of the
  plan's review in the review table with the test or run that covers each, and the integration notes on reading
  a window (`doc/`).
- The RTL patch and the bench patch in `eco/`, applied by make to copies under `build/eco`. The patched bench
  checks the six registers exactly in directed cases where the events stop, and in the workload against bounds
  from the partner model's own ledger of credit-less cycles, with the workload's stimulus that of 1.0.
- The ECO stage (`make eco-final`): synthesis of the patched copy with the release's script, the cones of the 80
  new and 32 changed registers copied into the rebuilt 1.0 database and 149 dead gates removed, every 1.0 cell
  locked, new flops on leaf nets and scan-enable nets under 32 loads and stitched into nearby chains of their
  domain, repair with the shift mode at both corners with the flow's margins, incremental routing, fill,
  extraction and GDS (`runs/eco_runs.rst`).
- The ECO's sign-off configuration passes every check (eco-whole-1), and its netlist is proved equal to the
  patched RTL; the own checks pass on the ECO layout with the new flops and chain lengths.
- `make signoff` builds the 1.0 layout, applies the ECO, and runs sign-off on both configurations, the own checks
  on both layouts and both equivalence proofs. `make eco-handoff` writes the 1.1 views, read back as views-3; the
  1.0 views stay buildable with `make handoff`.
- The capture record is redone on the 1.1 routed netlist with committed pulse monitors that print each
  controller's pulses (`runs/capture_simulation.rst`).
- Everything of release 1.0 that its README listed as closed stays so: specification, frozen RTL, protocol
  models, unit benches, the scan clock tree, the hand-off views and the exception table (`doc/constraints.rst`).

Open, or listed as weaknesses:

- The release runs of 1.1 (a whole `make signoff` and `signoff run --release` of the ECO configuration, both from a
  clean clone of the release commit) are recorded in `runs/release_1_1.rst`; this README takes its figures from
  eco-whole-1 until then.
- The new flops took six of the 32 chains, so the longest chain grows from 678 to 711 flops and a full shift takes
  5% longer. The chains are not rebalanced, since that would rewire 1.0 cells.
- The worst clock slew is now at a new flop on a leaf net that the ECO took to 32 loads (33.4 ps against 30.4).
- eco-whole-1's DRC drew 85 of the die's 425 windows; the windows around the new cones may not be among them.
- Started from X, the netlist simulations of the capture run fail on `cfg_out_valid` during the long shift, on
  the 1.0 netlist as on 1.1's, because never-loaded flops and unwritten SRAM words carry X along the chains; the
  capture runs therefore start from a random seed, and sign-off's gatesim starts from random values and all ones.
- Global-route overflow of 1.0's layout is 14 tracks at the first route and 57 after the repairs (flow-13), not
  0, though detailed routing ends clean (`runs/routing_overflow.rst`); the ECO's incremental route adds 13 and 7.
- The size is 1.5 times the planned 82,000 placed cells; the tracker at 80 entries is the largest unit.
- LVS on ASAP7 traced metal to pins only (the kit has no LVS deck), and DRC draws 85 of 425 windows a run.
- The arriving throughput meets 1,000 on the judged seed with no margin: seeds 1 to 8 give 997 to 1,000, and the
  cycles it still loses follow the partner's tile credits, which release 1.1's registers now measure.
- Mutant survivors of release 1.0's draws that no port shows, and the two bench weaknesses found there (the west
  edge's close after `CORE_CTRL.west_enable` is not held to the first tile boundary; a write buffer of seven or
  eight entries is never reached), stand as listed in `runs/bench_release.rst`; release 1.1's draws are in
  `runs/bench_release_1_1.rst`.
- Some timing exceptions rest on tester rules or on indirect tests, as the cover column of `doc/constraints.rst`
  says, and in capture the timer carries `scan_clk` through the closed scan-side clock gates, which only adds
  checks. The stricter shift check (`+shift_function`) runs on the RTL alone.
- The top bench's snoop window (10 ns) cannot tell whether a snoop in the same cycle as an arriving tile's last
  transfer applies.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rxe_pkg.sv` holds the encodings |
| `models/` | the project's simulation models of the two SRAM macros and two kit cells |
| `tb/` | the top-level testbench, its reference model and partner model; runs in `tb/runs.txt` |
| `tests/unit/`, `tests/xprop/`, `tests/scan/`, `tests/capture/`, `tests/cases/` | unit benches, four-state after-reset bench, scan shift bench and chain tracer, capture pulse monitors, bad inputs for the own checks |
| `model/` | the two Murphi protocol models (`make model`, outside CI) |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `eco/` | release 1.1: the RTL and bench patches, the ECO stage's scripts (`eco/eco.mk`) and its design file |
| `flow/` | the layout flow in Tcl, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan check, the slack check, the clock-tree and cell checks (`make checks`) and the CI steps |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, and the specification's locked limits |
| `doc/` | specification, interface, integration notes, timing exceptions, core pipeline, protocol models, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs three strands side by side at fixed thread counts. The function strand runs sign-off's lock, design and
bench checks on the frozen 1.0 RTL and bench (1 thread) and its lock, design, bench, coverage and mutant checks on
the patched RTL and bench of release 1.1 (4 threads). The flow strand (8 threads) runs the full-size flow from
synthesis to GDS (`make final`) with the floorplan and scan check on the placed design (`make flow-ci`), the slack
check of the routed design against `signoff/pending` (there is no pending row), the equivalence proof of the 1.0
netlist against the frozen RTL and the own checks of its layout; then the ECO stage (`make eco-final`), its slack
check, the proof of its netlist against the patched RTL, the placed-design check with the new chain lengths
(`make eco-floorplan-check`) and the own checks of the ECO layout; and the unit benches. Sign-off's early
constraint checks on the placed design (2 threads) start once placement is written. Coverage and mutants of the
frozen 1.0 RTL and bench are left to `make signoff`, since neither changes. The last CI figures are in
`runs/release_1_1.rst`.

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator), `make eco-bench` (the
patched bench on the patched RTL), `make model` (protocol models, needs the Debian package rumur), `make synth
floorplan place cts route final`, `make eco-synth eco-final` (the release 1.1 ECO on the 1.0 database), `make
flow-images flow-layout-image flow-congestion eco-image`, `make handoff` and `make eco-handoff` (the views of 1.0
and 1.1), `make capture-netlist capture-rtl capture-cases` (the capture monitors), `make checks-cases` (each own
check on a bad input), and `make signoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), which builds the
1.0 layout and the ECO and runs every sign-off check of both configurations, the own checks on both layouts and
both equivalence proofs (outside CI; about two hours at 8 threads).

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
