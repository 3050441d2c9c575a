# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

<img src="doc/images/layout.png" width="240" alt="routed poolet_rxe"> <img src="doc/images/placement.png" width="240" alt="placed poolet_rxe">

Routed layout (`make flow-layout-image`) and placement (`make flow-images`) of flow-13, the released layout.
Metadata banks and tracker on the left and centre, the buffer column of sixteen SRAMs on the right,
165.456 x 248.130 um.

**Release 1.0 is commit 3450a33**, and it is **signed off**. The whole sign-off of its layout (`make signoff`,
whole-6) ended **SIGNOFF PASS** with every check in func, shift and capture at SS, TT and FF, and the project's own
checks pass. The release run on 3450a33 (`signoff run --release`, rel-1) ended **SIGNOFF PASS** too, with the
figures of whole-6. The layout is flow-13, built from commit 2346243. The commits after that one change the bench,
the documents and the records, not the layout. The RTL is frozen at commit d824e93. The release record is
`runs/release_1_0.rst`.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` lists the runs and `runs/` has a record of each. Sign-off
figures come from whole-6, the whole sign-off run (`make signoff`) on commit a754742 with the layout of flow-13;
layout figures from flow-13 and the own checks from checks-13, both on that layout. Timing marked "flow" is the
layout tool's own extracted timing at the end of the flow, not sign-off. Figures that pass through the SRAMs rest
on their typical-only views and are estimates, and so does the IR drop, which rests on the SRAMs' Liberty power
and the specification's estimates.

| target (specification) | measured | run |
| --- | --- | --- |
| placed setup at SS, within 5% of the period (-34 ps core, -31 ps link) | +32.9 / +61.1 / +289.3 ps (core, link, ring), the layout tool's timing after placement | flow-13 |
| setup at SS, core 1.475 GHz, every mode | sign-off +31.1 ps worst; flow +27.2 ps | whole-6; flow-13 |
| setup at SS, link 1.6 GHz | sign-off met in every mode; flow +61.3 ps | whole-6; flow-13 |
| setup at SS, ring 250 MHz | sign-off met in every mode; flow +283.5 ps | whole-6; flow-13 |
| hold at SS, TT and FF, every mode | sign-off +10.1 ps worst (FF); flow +9.9 ps func, +10.5 ps shift at FF | whole-6; flow-13 |
| recovery, removal, pulse width, minimum period | met in every mode and corner (slack 60 of 60 items) | whole-6 |
| slew, capacitance, fanout | electrical passes 28 of 28 | whole-6 |
| clock slew at most 60 ps (TT), trees built, port skew | 30.4 ps worst at TT, in every mode (52.4 ps on the old scan branch in whole-5); trees built and port skew within bounds in every mode and corner; clocks passes 18 of 18 | whole-6 |
| skew within each domain, at most 60 ps | core 24.9, link 27.1, ring 3.2 ps (func and capture); scan_clk 3.2 ps in capture, 27.3 ps in shift over every flop and SRAM | checks-13 |
| insertion delay, at most 380 ps | core 275.8, link 249.3, ring 186.0 ps (func and capture); scan_clk 284.4 ps in capture, 307.9 ps in shift | checks-13 |
| SLVT at most 35% of cells | 8.8% | checks-13 |
| static IR drop at most 3% per rail | 2.45% VDD (17.1 mV), 2.34% VSS (16.4 mV) | whole-6 |
| power (workload run, TT) | 320.7 mW, of which 236.5 mW the SRAMs (their Liberty power and the specification's estimate), 18.5 mW the clock network and 2.8 mW leakage | whole-6 |
| latency west to east, at most 6 core + 8 link cycles (9.0674 ns, a goal of the specification) | 6.509 ns | whole-6 goals |
| latency east to west, at most 7 link + 7 core cycles (9.1203 ns, a goal) | 6.706 ns | whole-6 goals |
| throughput, 1,000 sectors per 1,000 core cycles each way, round trip of up to 85 ns | outgoing 1,001, arriving 1,000 at the largest loop within 85 ns (84.74 ns); over seeds 1 to 8 arriving gives 997 to 1,000 (mean 999.0) | whole-6 goals; `runs/workload_throughput.rst` |
| die area at most 41,055 um2 (the outline frozen with the RTL, a goal) | 41,054.6 um2, 165.456 x 248.130 um | whole-6 goals |
| capture: two full-rate pulses per trigger, none while shifting | passes on the RTL and both netlists; 4 link cycles from trigger to pulse, pulses one period apart | whole-6 bench and gatesim; `runs/capture_simulation.rst` |
| bench on the synthesized and final netlists | 22 of 22 runs pass from three random starts and all ones, the shift and reset timing checks included | whole-6 |
| coverage, at least 90% of lines and branches | 100% of 1,189 lines and 507 branches by the main bench alone, two listed exclusions | whole-6 |
| mutants, at least 26 of 30 and 14 of 20 in control logic | main bench alone, as a release counts: 30 of 30 and 19 of 20; review draws with the main bench alone 26 and 19 (`--seed 2`), 28 and 18 (`--seed 3`) | whole-6; rel-mut-2, rel-mut-3 |
| scan shift through every chain | 32 chains, 21,665 scan flops; each output repeats its input at the traced length and polarity | checks-13 |
| no control output unknown after reset (four-state) | passes on the RTL and the routed netlist | checks-13 |
| equivalence of the routed netlist and the RTL | proved in 17 s with scan held off; sign-off's equiv and rtl pass | ci-13; whole-6 |
| router violations | 0 | flow-13 |
| DRC (kit deck, no class beyond a stock block's) | nothing broken over 85 of the die's 425 windows in each of three draws (seeds 1, 2 and 3); markers only in rules that stock blocks break too (42,488 in 15 rules in seed 1), which sign-off does not judge | whole-6; drc-14a, drc-14b |
| LVS (metal traced to pins), routing, grid, macros, placement | pass (metal traced to pins; the kit has no LVS deck) | whole-6 |
| release bars (`signoff run --release`: main bench alone, nothing open, figures within 2% of the record) | SIGNOFF PASS, 29 checks, record 26 of 26 | rel-1 |
| global-route overflow before detailed routing | **14 tracks at the first route, 57 after the repairs**, not 0 (between the metadata flanks) | flow-13 |
| utilization (63% at the frozen outline) | 62.1% placed, 63.6% routed (cells and macros over the core) | flow-13; checks-13 |
| cells (planned about 82,000 placed) | 101,231 synthesized, 124,663 routed | flow-13 |
| `TILES_IN_FLIGHT` | 80, the measured floor under load and the top of the accepted range | `runs/workload_throughput.rst` |

Runs: **flow-13** is `make final` from a clean clone of commit 2346243, whose flow files are those of every later
commit; **checks-13** and **handoff-13** are `make checks` and `make handoff` on it. **whole-6** is `make signoff
SIGNOFF_FLAGS=--record` in that clone brought up to commit a754742 (the bench of the release): make found the
layout current, and sign-off ran every check in all three modes at SS, TT and FF (`runs/signoff_whole_sixth.rst`).
**rel-1** is `signoff run --release` on the release commit 3450a33, in a clean clone whose flow (flow-14) gave
flow-13's DEF and netlist byte for byte (`runs/release_1_0.rst`). **ci-13** and **ci-14** are `.ci/run` from clean
clones of a754742 and 3450a33. **rel-mut-2** and **rel-mut-3** are review draws of mutants with the main bench
alone (`runs/bench_release.rst`).

## What is closed and open

Closed in this state:

- Specification, interface, integration notes, timing exceptions, core pipeline and review table (`doc/`); the
  RTL is frozen at d824e93 with `TILES_IN_FLIGHT` = 80, and the outline at 165.456 x 248.130 um (41,055 um2).
- Both protocol models pass under `make model`, and each fix-off variant shows its counterexample.
- Full RTL at full size; eleven unit benches pass (`make unit`); every top-level bench run passes on the RTL and
  both netlists, among them the workload run that meets both throughput goals at the loop of the specification's
  rule, the latency run, the capture run, and the reset runs that hold each port's first accepting edge.
- Coverage and mutants by the main bench alone, which is what a release counts, with two listed coverage
  exclusions. Both run in CI.
- The whole sign-off on the released layout, whole-6: SIGNOFF PASS, 28 checks passing in all three modes at SS, TT and FF, with the specification's five goals met. Its figures are recorded in `runs/signoff.csv` for sign-off's record check.
- The scan clock has a tree of its own from the south pin to the three clock multiplexers, built in the clock
  tree stage and balanced against the trees behind them, and the own clock check measures shift mode too
  (`runs/scan_clock_tree.rst`).
- The full-size flow to GDS in CI with no router violation, setup and hold met in the flow; the routed netlist is
  proved equal to the RTL in CI. CI runs the function checks beside the flow and the early constraint checks
  beside routing, and took 32 minutes 52 s (ci-14), against 46 minutes before.
- The own checks pass on the routed design: clock skew and insertion per domain in func, capture and shift, SLVT
  share, utilization, scan shift through all 32 chains, four-state simulation after reset.
- Hand-off (`make handoff`): the routed database and its DEF, GDS, LEF, Liberty at SS and FF (one session a
  corner), netlist, SPEF, and one SDC for each of func, shift and capture. views-2 read the released views back
  with the block as a macro (`runs/handoff_views.rst`), and `doc/constraints.rst` gives every timing exception
  with the logic that guarantees it and its cover.

Open, or listed as weaknesses:

- Global-route overflow is 14 tracks at the first route and 57 after the repairs (flow-13), not 0, though
  detailed routing ends clean and no edge is short of its tracks: the overflow is against the capacity left by
  the 25% layer adjustment. It lies between the metadata flanks and traces to the metadata write buffer's
  crossbar to the four banks, not to the tracker's keys. Routability-driven placement, a lower density, more
  router iterations (ovf-1 to ovf-3) and staggered flanks (ovf-4, 27 and 18) did not meet the bar
  (`runs/routing_overflow.rst`).
- The size is 1.5 times the planned 82,000 placed cells; the tracker at 80 entries is the largest unit.
- LVS on ASAP7 traced metal to pins only (the kit has no LVS deck). DRC draws 85 of the die's 425 windows in each
  run. Three draws on the released layout (seeds 1, 2 and 3) found nothing; they may overlap, and the windows that
  none of them drew were not checked. The SRAMs are empty outlines in the GDS, as in the stock flow, so the
  memories' own layouts meet the block's wires only at chip assembly.
- The arriving throughput meets 1,000 on the judged seed with no margin: seeds 1 to 8 give 997 to 1,000. What
  still costs cycles is the partner's tile credits at 80 tiles in stretches of small and clear tiles. A combined
  trial on the engine (acknowledgement crossing, clear tiles, bank priority) gave no gain over 24 seeds and was
  not taken (`runs/workload_throughput.rst`, fourth round).
- The review draw with `--seed 2` catches 26 of 30 with the main bench alone, at the bar, not above it. Its four
  survivors over all modules, three of the `--seed 3` draw and 108 of the judged draw change nothing that a port
  can show, as argued from the RTL (a credit step taken modulo 4, a room limit that is odd, a write-buffer slot
  that needs more entries than the almost-full stop lets in, the metadata entry's unread fields, a free count
  whose bit 1 never decides its check, a table that needs 64 live arriving entries, a restart flag off for one
  cycle in which nothing can start, the tracker's head pointer that the restart loads before any read). Two
  survivors are weaknesses of the bench: the west edge's close after `CORE_CTRL.west_enable` is not held to the
  first tile boundary (seed 3's 97), and a write buffer of seven or eight entries is never reached (seed 2's 93).
  None is proved by sign-off (`runs/bench_release.rst`).
- Some timing exceptions rest on tester rules or on indirect tests, as the cover column of `doc/constraints.rst`
  says: the held functional ports and resets in shift and capture, the masking of the crossing flops in capture,
  and the ring node's targets holding their read data while they acknowledge. In capture the timer also carries
  `scan_clk` through the closed scan-side clock gates onto the core and link registers, which only adds checks.
- The stricter shift check (`+shift_function`, each fast domain's registers following the fabric and the adapter
  on `scan_clk`) runs on the RTL alone in `make bench`, because in the scan-stitched netlist the same enable
  selects each scan flop's scan input. Sign-off's runs check in shift that each domain's outputs move.
- The capture record ran on flow-11, the layout before the scan clock tree; whole-6's and rel-1's gatesim ran the
  capture run on the released netlists, which passes but prints no pulse counts.
- The top bench's snoop window (10 ns) cannot tell whether a snoop in the same cycle as an arriving tile's last
  transfer applies.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rxe_pkg.sv` holds the encodings |
| `models/` | the project's simulation models of the two SRAM macros and two kit cells |
| `tb/` | the top-level testbench, its reference model and partner model; runs in `tb/runs.txt` |
| `tests/unit/`, `tests/xprop/`, `tests/scan/`, `tests/cases/` | unit benches, four-state after-reset bench, scan shift bench and chain tracer, bad inputs for the own checks |
| `model/` | the two Murphi protocol models (`make model`, outside CI) |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | the layout flow in Tcl, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan check, the slack check, the clock-tree and cell checks (`make checks`) and the CI steps |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, timing exceptions, core pipeline, protocol models, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs three strands side by side at fixed thread counts: sign-off's lock, design, bench, coverage and mutant
checks (4 threads); the full-size flow from synthesis to GDS (`make final`, 8 threads) with the floorplan and scan
check on the placed design (`make flow-ci`), the slack check of the routed design against `signoff/pending`
(there is no pending row), the equivalence proof of the routed netlist (`make equiv`) and the own checks of the
routed design (`make checks`) and the unit benches (`make unit`); and sign-off's early constraint checks on the
placed design (3 threads), started once placement is written. From a clean clone of 3450a33 it passed in 32 minutes
52 s (ci-14), sharing the machine with the release run; the early checks, at three threads, are its long pole.

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator), `make model`
(protocol models, needs the Debian package rumur), `make synth floorplan place cts route final`, `make
flow-images flow-layout-image flow-congestion`, `make handoff`, `make eco`, `make checks-cases` (each own check
on a bad input), and `make signoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), which builds the layout
and runs every sign-off check and the own checks (outside CI).

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
