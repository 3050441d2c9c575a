# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

Release 1.2 gives the tape-out database a spread of spare cells, so that a later fix changes metal and vias only.
It adds 176 spare modules of 24 cells (two scan flops, 20 logic gates, a tie-low and a tie-high cell) to the
release 1.1 layout as a placement-preserving ECO: no 1.1 cell moves and no 1.1 wire is routed again. It changes no
function. Release 1.1 added six status registers as a functional ECO on the released 1.0 layout.

<img src="doc/images/spare.png" width="240" alt="release 1.2 spare cells"> <img src="doc/images/layout.png" width="240" alt="routed poolet_rxe, release 1.0">

Left, the 4,224 spare cells of release 1.2 in red over the cells of release 1.1 (`make spare-image`, spare-3).
Right, the routed layout of release 1.0 (`make flow-layout-image`, flow-13): metadata banks and tracker on the left
and centre, the buffer column of sixteen SRAMs on the right, 165.456 x 248.130 um.

**Release 1.2 is not released yet.** Its layout (spare-3, `make spare-final` at commit 9aa54a3) passed its record
run, `signoff run signoff/poolet_rxe_spare.toml --record` (spare-whole-1): **SIGNOFF PASS** with every check in
func, shift and capture at SS, TT and FF, the specification's five goals and the stage's own goals. Its netlist is
proved equal to the release 1.1 RTL, and the own checks pass on its layout. Open: the release run
(`signoff run --release`) and `make signoff` from a clean clone of the release commit, and the spare radius, which
is missed in the full rows of the coherence pipeline (19.5 um against 15, listed in `signoff/pending`). Records:
`runs/spare_runs.rst`; specification section Release 1.2 in `doc/spec.rst`.

**Release 1.1 is commit 54c3e35**, and it is **signed off**. Its release run (`signoff run --release` of the
ECO configuration `signoff/poolet_rxe_eco.toml`, rel-2) ended **SIGNOFF PASS** with every check in func, shift and
capture at SS, TT and FF, the specification's five goals and the ECO's own three met, and the record check within
2% of eco-whole-1. `make signoff` from a clean clone of the same commit (whole-7) passed the 1.0 configuration, the
own checks on both layouts and both equivalence proofs; its ECO sign-off was killed for memory when the release run
was started beside it, and run again alone it ended SIGNOFF PASS too (whole-7b, `runs/release_1_1.rst`). The ECO keeps every 1.0 cell
in place: 1,254 cells added, 149 removed, none moved or resized. Release 1.0 has no spare cells, so this is an
all-layer ECO, and every mask can change. Its patches and ECO scripts are unchanged since 54c3e35, and `make
release-checksums` holds the rebuilt 1.0 and 1.1 DEF and netlist to the sha256 sums in their release records
(both pass on this checkout's rebuild).

**Release 1.0 stays buildable and signed off.** The RTL (d824e93), bench, constraints and flow of release 1.0 are
frozen, so `make final` still rebuilds the 1.0 database and GDS (commit 3450a33, layout flow-13; record
`runs/release_1_0.rst`). Everything that changes for 1.1 is a patch in `eco/` that make applies to a copy under
`build/eco`, or a script of the ECO stage.

## Targets and results

### Release 1.2

Figures from spare-whole-1 (record run of `signoff/poolet_rxe_spare.toml` at commit 9aa54a3) and spare-3 (the
stage), own checks from checks-spare-1 and spare-check-1 (`runs/spare_runs.rst`).

| target | release 1.2 | run | release 1.1 |
| --- | --- | --- | --- |
| setup and hold at SS, TT and FF, every mode | sign-off +31.8 ps setup, +10.0 ps hold; flow slacks equal 1.1's within 0.1 ps | spare-whole-1; spare-3 | +31.9, +10.1 ps |
| clock slew, skew, insertion | 33.4 ps slew; skew core 24.8, link 27.1, ring 2.8 ps; insertion 275.9, 249.4, 187.0 ps | spare-whole-1; checks-spare-1 | the same |
| IR drop, power | 2.46%, 320.9 mW | spare-whole-1 | 2.46%, 320.9 mW |
| the five goals of the specification | 6.509 and 6.706 ns, 1,001 and 1,000 sectors, 41,054.6 um2 | spare-whole-1 | the same |
| cells added at most 176 x 24, none removed, moved or resized, only the tie nets rerouted | 4,224 added, 0, 0, 0, 352 nets rerouted; frozen 8 of 8 | spare-whole-1 | \- |
| ports, pins, pin order, outline, placement, clock tree and netlist of 1.1 kept | kept but for `spare_*` | spare-whole-1 | \- |
| each spare kind within 15 um of every point of the standard-cell area | **missed**: 14.6 to 19.5 um over the 15 kinds, the worst points in the coherence pipeline's full rows | spare-check-1 | \- |
| spare inputs on their module's ties, at most 32 loads a tie, outputs open, dont-touch | pass (32 loads on each tie) | spare-check-1 | \- |
| equivalence with the release 1.1 RTL, scan held off | proved in 22 s | equiv-spare-1 | proved |
| scan shift, four-state after reset, SLVT share, utilization | 32 chains shift, 352 tied spare flops off the chains; four-state passes; 8.7%; 65.1% | checks-spare-1 | 9.0%, 63.9% |
| DRC (kit deck), LVS, routing | nothing broken over 85 of 425 windows, 10 modules wholly and 67 partly inside them; LVS and routing pass, 0 router markers | spare-whole-1 | pass |
| coverage, mutants (release 1.1 RTL and bench) | 100%; 100% of the judged draw | spare-whole-1 | the same |

### Release 1.1

Each figure names the run that gave it; `runs/runs.rst` lists the runs and `runs/` has a record of each. Release
1.1 sign-off figures come from rel-2, the release run on 54c3e35 (`runs/release_1_1.rst`), which repeats
eco-whole-1's; layout figures from eco-2 (`runs/eco_runs.rst`), own checks from checks-eco-1, and bench figures
from bench-1.1 (`runs/bench_release_1_1.rst`). Release 1.0 figures are whole-6's, flow-13's and checks-13's, which
whole-7 repeated. Timing marked "flow" is the layout tool's own extracted timing, not sign-off. Figures that pass
through the SRAMs rest on their typical-only views and are estimates, and so does the IR drop.

| target (specification) | release 1.1 | run | release 1.0 |
| --- | --- | --- | --- |
| setup at SS, core 1.475 GHz, every mode | sign-off +31.9 ps worst (the 1.0 path from `acks_seen`); flow +28.3 ps | rel-2; eco-2 | +31.1 ps; flow +27.2 |
| setup at SS, link 1.6 GHz | sign-off met in every mode; flow +30.4 ps (the new `SECTOR_CREDIT_WAITS` counter) | rel-2; eco-2 | met; flow +61.3 |
| setup at SS, ring 250 MHz | sign-off met in every mode; flow +275.1 ps | rel-2; eco-2 | met; flow +283.5 |
| hold at SS, TT and FF, every mode | sign-off +10.1 ps worst (FF, 1.0's scan path); flow +10.5 ps func and shift | rel-2; eco-2 | +10.1 ps |
| recovery, removal, pulse width, minimum period | met in every mode and corner (slack 60 of 60) | rel-2 | met |
| slew, capacitance, fanout | electrical 28 of 28; worst fanout 32 of 32 | rel-2 | 28 of 28 |
| clock slew at most 60 ps (TT), trees built, port skew | 33.4 ps worst, at a new flop of `LINK_WINDOW`; clocks 18 of 18 | rel-2 | 30.4 ps |
| skew within each domain, at most 60 ps | core 24.8, link 27.1, ring 2.8 ps (func and capture); scan_clk 27.3 ps in shift | checks-eco-1 | 24.9, 27.1, 3.2; 27.3 |
| insertion delay, at most 380 ps | core 275.9, link 249.4, ring 187.0 ps; scan_clk 285.9 ps in capture, 308.1 ps in shift | checks-eco-1 | 275.8, 249.3, 186.0; 284.4, 307.9 |
| SLVT at most 35% of cells | 9.0% | checks-eco-1 | 8.8% |
| static IR drop at most 3% per rail | 2.46% VDD, 2.30% VSS | rel-2 | 2.45%, 2.34% |
| power (workload run, TT) | 320.9 mW | rel-2 | 320.7 mW |
| latency west to east, at most 9.0674 ns (a goal) | 6.509 ns | rel-2 goals | 6.509 ns |
| latency east to west, at most 9.1203 ns (a goal) | 6.706 ns | rel-2 goals | 6.706 ns |
| throughput, 1,000 sectors per 1,000 core cycles each way | outgoing 1,001, arriving 1,000; the workload's stimulus is that of 1.0 | rel-2 goals; bench-1.1 | 1,001 and 1,000 |
| die area at most 41,055 um2 (a goal) | 41,054.6 um2, the outline of 1.0 | rel-2 goals | 41,054.6 um2 |
| ECO: cells added at most 1,400, none moved, nets rerouted at most 3,000 (own goals) | 1,254 added, 0 moved (0 resized), 2,392 rerouted, 149 removed | rel-2 frozen and goals | \- |
| ECO: ports, pins, pin order, outline, placement, clock tree kept | frozen 7 of 7, with the 149 removed gates and 80 added flops listed | rel-2 | \- |
| status registers checked exactly where events stop, and against the partner's own count in the workload | six directed cases and the workload's bounds pass; tile-credit waits 5 in a window of 17,141 core cycles, sector-credit waits 2 in 18,719 link cycles | bench-1.1 | \- |
| equivalence of the routed netlist and the RTL, scan held off | the ECO netlist proved equal to the patched RTL in 26 s; the 1.0 netlist to the frozen RTL in CI | equiv-eco-1; CI | proved |
| bench on the synthesized and final netlists | 24 of 24 items, the status run included, from three random starts and all ones | rel-2 | 22 of 22 |
| coverage, at least 90% of lines and branches | 100% of 1,228 lines and 529 branches, two listed exclusions, patched RTL and bench | rel-2 | 100% |
| mutants, at least 26 of 30 and 14 of 20 (main bench alone) | judged draw 30 of 30 and 20 of 20 on the patched RTL and bench (rel-2); review draws 26 and 19 (`--seed 2`), 28 and 17 (`--seed 3`), the survivors those of 1.0's draws | bench-1.1 | 30 and 19; 26 and 19; 28 and 18 |
| capture: two full-rate pulses per trigger, none while shifting | committed monitors count 2 pulses on all 11 triggers for both controllers, 0 functional edges in 818 shift cycles, on the 1.1 routed netlist | cap11-netlist (`runs/capture_simulation.rst`) | 2 each |
| scan shift through every chain | 32 chains of 677 to 711 flops, 21,745 scan flops; each output repeats its input at the traced length and polarity | checks-eco-1 | 21,665 |
| no control output unknown after reset (four-state) | passes on the patched RTL and the ECO netlist | checks-eco-1 | passes |
| DRC (kit deck) | nothing broken over 85 of the die's 425 windows (seed 1) | rel-2 | three draws |
| LVS (metal traced to pins), routing, grid, macros, placement | pass | rel-2 | pass |
| router violations | 0 | eco-2 | 0 |
| global-route overflow | incremental route: 13 tracks at first, 7 after the repairs, beside the new cones, all with free tracks | eco-2 | 14 / 57 |
| utilization | 63.9% | checks-eco-1 | 63.6% |
| cells | 101,715 synthesized (patched RTL), 125,768 routed | eco-2 | 101,231; 124,663 |
| release bars (`signoff run --release`: main bench alone, nothing open, figures within 2% of the record) | SIGNOFF PASS, 30 checks, record 30 of 30 | rel-2 | 29 checks, record 26 of 26 (rel-1) |
| CI (`make ci` from a clean clone, empty HOME) | passed in 39 minutes beside whole-7 (release 1.2 state: ci-17, 34 minutes) | ci-15 | 32 min 52 s (ci-14) |

Runs: **rel-2** is `signoff run signoff/poolet_rxe_eco.toml --release` and **whole-7** is `make signoff`, both in
one clean clone of 54c3e35, whose flow and ECO rebuilt flow-13's and eco-2's DEF and netlist byte for byte; **ci-15**
is `.ci/run` from another clean clone of 54c3e35. **eco-2** is `make eco-final` with the ECO scripts of commit e663fcf on the 1.0 database that `make final`
rebuilt in the same checkout (flow-15, byte for byte flow-13's DEF and netlist, its GDS equal record for record
apart from header dates). **eco-whole-1** is `signoff run signoff/poolet_rxe_eco.toml --record` on it, at commit
9126edb, with the 1.0 bench runs since the bench patch came after it; its figures are in `runs/signoff.csv`.
**checks-eco-1** and **equiv-eco-1** are the own checks and the equivalence proof on the same layout. **bench-1.1**
is sign-off's lock, design, bench, coverage and mutant checks on the patched RTL and bench. **cap11-netlist** is
the capture run with the committed monitors on the 1.1 routed netlist, and **views-3** reads the 1.1 hand-off
views back (`runs/handoff_views.rst`).

## What is closed and open

Closed in this state, release 1.2:

- The specification's section on release 1.2 (module contents from the cone and netlist histograms, ties, lattice,
  radius, count, how a later fix uses a spare), review findings P1 to P7 (the plan's S1 to S7; S1 to S6 were
  already taken in the review table) with what covers each, and the spare map in the integration notes.
- The spare stage (`make spare-final`, `spare/`): free-site map with the 1.1 wiring, lattice, windows, fill put
  back before routing, ties of at most 32 loads, tie nets routed with every other net held, rounds that bar shut-in
  windows; `make spare-handoff` (read back as views-4) and `make spare-image`.
- `signoff/poolet_rxe_spare.toml` (`poolet_rxe-eco2`) passes its record run; the 1.2 netlist is proved equal to the
  release 1.1 RTL; the own checks know tied spare flops (checks-cases) and pass on the 1.2 layout; the spare check
  and its bad inputs (`make spare-check spare-check-cases`).
- `make signoff` builds 1.0, the 1.1 ECO and the 1.2 spares, signs off 1.2 with the own checks, the spare check and
  its proof, and holds 1.0 and 1.1 to their release sums; CI adds the spare stage, its proof and checks.

Open for release 1.2:

- The release itself: no `make signoff` of the new target has run from a clean clone, so its duration is not yet
  measured. rel-3, a `signoff run --release` of the 1.2 configuration in a clean clone with the rebuilt layouts
  copied in, had passed every check that had ended (24) when this state landed, and was still running its timing,
  routing, goals and record checks (`runs/release_1_2.rst`).
- The spare radius: 14.6 to 19.5 um over the kinds against 15 um, in the full rows of the coherence pipeline
  (about x 57 to 82 um, y 147 to 163 um), where no window free of 1.1 M1 wiring and busy M2 tracks holds a module.
  Three approaches were tried (rectangular gaps, packed windows, wiring-aware windows with the flops allowed 6 um
  out); closing it needs spares placed before routing or a smaller module there (`signoff/pending`).
- 176 modules and 4,224 cells, against the plan's estimate of about 75 and 1,750: the lattice pitch needed for a
  15 um radius measured on each kind's own cells, with the denser boxes.
- DRC of the module windows: one draw (seed 1) covered 10 modules wholly and 67 partly; the other 99 modules'
  windows were never drawn and are unchecked by DRC. No further draw was run.
- The own checks (checks-spare-1) ran on the first build of spare-3. make rebuilt the stage during spare-whole-1,
  after `spare/module.json` gained the module count, with the same plan and stage report; the spare check and the
  proof ran again on the rebuild with the same results, the own checks did not.

Closed in release 1.1:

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
- The ECO's sign-off configuration passes every check (eco-whole-1, rel-2), and its netlist is proved equal to the
  patched RTL; the own checks pass on the ECO layout with the new flops and chain lengths.
- `make signoff` builds the 1.0 layout, applies the ECO, and runs sign-off on both configurations, the own checks
  on both layouts and both equivalence proofs. `make eco-handoff` writes the 1.1 views, read back as views-3; the
  1.0 views stay buildable with `make handoff`.
- The capture record is redone on the 1.1 routed netlist with committed pulse monitors that print each
  controller's pulses (`runs/capture_simulation.rst`).
- Everything of release 1.0 that its README listed as closed stays so: specification, frozen RTL, protocol
  models, unit benches, the scan clock tree, the hand-off views and the exception table (`doc/constraints.rst`).

Open, or listed as weaknesses:

- whole-7's sign-off of the ECO configuration was killed by the out-of-memory killer when rel-2 was started beside
  it; whole-7b ran it again alone in the same clone and passed (`runs/release_1_1.rst`). Two whole sign-off runs of this
  design do not fit the machine's 47 GB at once.
- The six directed status tests share one bench run, the twelfth, because sign-off takes at most twelve runs and
  release 1.0 has eleven; a test that left the engine in a bad state could hide a later one's result, though every
  failure names its case. The workload's bounds on the wait counts are loose (0 to 5,940 tile waits, 0 to 48
  sector waits), because the partner never left the engine without a credit in the workload. A tile-credit wait
  counted without the core running is not caught (it moves the count by 3 inside the bound). An access in the
  first cycle after a core or link reset reaches its domain about 20 cycles later, through the ring's
  synchronizer, so only the ring reset's case lands exactly in that cycle (`runs/bench_release_1_1.rst`).
- The review draw with `--seed 2` catches 26 of 30, at the bar and not above it, with the same survivors as
  release 1.0's draw; two of them stay weaknesses of the bench (the west edge's close after
  `CORE_CTRL.west_enable` is not held to the first tile boundary; a write buffer of seven or eight entries is
  never reached). None is proved by sign-off.
- The worst clock slew is now at a new flop on a leaf net that the ECO took to 32 loads (33.4 ps against 30.4).
- The ECO's DRC drew the same 85 of the die's 425 windows (seed 1) in eco-whole-1 and rel-2; the windows around the
  new cones may not be among them. Further draws on the ECO layout were started and stopped to keep memory for the
  release runs.
- Started from X, the netlist simulations of the capture run fail on `cfg_out_valid` during the long shift, on
  the 1.0 netlist as on 1.1's, because never-loaded flops and unwritten SRAM words carry X along the chains; the
  capture runs therefore start from a random seed, and sign-off's gatesim starts from random values and all ones.
- Global-route overflow of 1.0's layout is 14 tracks at the first route and 57 after the repairs (flow-13), not
  0, though detailed routing ends clean (`runs/routing_overflow.rst`); the ECO's incremental route adds 13 and 7.
- The size is 1.5 times the planned 82,000 placed cells; the tracker at 80 entries is the largest unit.
- LVS on ASAP7 traced metal to pins only (the kit has no LVS deck), and DRC draws 85 of 425 windows a run.
- The arriving throughput meets 1,000 on the judged seed with no margin: seeds 1 to 8 give 997 to 1,000, and the
  cycles it still loses follow the partner's tile credits, which release 1.1's registers now measure.
- Mutant survivors that no port shows are argued from the RTL in `runs/bench_release.rst`, not proved.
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
| `spare/` | release 1.2: the spare module (`spare/module.json`) and the spare stage's scripts (`spare/spare.mk`) |
| `flow/` | the layout flow in Tcl, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan check, the slack check, the clock-tree and cell checks (`make checks`) and the CI steps |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.2, the specification's locked limits, and the pending list |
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
(`make eco-floorplan-check`); then the spare stage of release 1.2 (`make spare-final`) and its slack check, and
`make release-checksums`, which holds the rebuilt 1.0 and 1.1 DEF and netlist to their release records. Once the
function strands end, the 1.1 and 1.2 layouts are checked side by side: the proofs of both netlists against the
patched RTL, the placed-design checks, the spare check (whose failures pass only where `signoff/pending` lists
them, now the radius) and the own checks of both layouts; then the unit benches. Sign-off's early constraint checks
on the placed design (2 threads) start once placement is written. Coverage and mutants of the frozen 1.0 RTL and
bench are left to release 1.0's own record, since neither changes. The last CI figures are in
`runs/release_1_1.rst`; ci-17 on the release 1.2 state passed in 34 minutes (`runs/runs.rst`).

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator), `make eco-bench` (the
patched bench on the patched RTL), `make model` (protocol models, needs the Debian package rumur), `make synth
floorplan place cts route final`, `make eco-synth eco-final` (the release 1.1 ECO on the 1.0 database), `make
flow-images flow-layout-image flow-congestion eco-image`, `make handoff` and `make eco-handoff` (the views of 1.0
and 1.1), `make capture-netlist capture-rtl capture-cases` (the capture monitors), `make checks-cases` (each own
check on a bad input), `make spare-final spare-check spare-check-cases spare-handoff spare-image spare-floorplan-check` (release 1.2),
and `make signoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), which builds the 1.0 layout, the 1.1 ECO
and the 1.2 spares, runs every sign-off check of the release 1.2 configuration, the own checks and the spare check
on its layout and its equivalence proof, and holds 1.0 and 1.1 to the sums in their release records (outside CI;
not yet timed: the whole sign-off run alone took 61 minutes in spare-whole-1, and the three builds about 30
minutes). Run no two whole sign-off runs at once: two do not fit the machine's 47 GB.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
