# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

<img src="doc/images/layout.png" width="240" alt="routed poolet_rxe"> <img src="doc/images/placement.png" width="240" alt="placed poolet_rxe">

Routed layout of the final stage of commit 3dfe69d (`make flow-layout-image`), whose DEF flow-11 gives byte for
byte, and the placement of flow-11 (`make flow-images`); drawn again, both equal flow-8's pictures. Metadata
banks and tracker on the left and centre, the buffer column of sixteen SRAMs on the right, 165.456 x 248.130 um.

The design is **not signed off**. The whole sign-off run on the final layout, whole-5, ended **SIGNOFF OPEN**:
27 checks pass, and the goals check is open on the listed arriving throughput (998 against 1,000). The RTL is
frozen at commit d824e93. See the table below and `signoff/pending`.

## Targets and results

Each figure names the run that gave it; `runs/runs.rst` lists the runs and `runs/` has a record of each. The
figures come from commit 3dfe69d (flow-11, checks-11, whole-5), whose RTL and bench are those of 0c7662b
(fn-2), but for the bench's own rows, which come from the bench of commit 7152b41 on the same RTL (rel-bench,
rel-gates and rel-mut-1 to rel-mut-3, `runs/bench_release.rst`). Timing marked "flow" is the layout tool's own extracted timing at the end of the flow, not sign-off. Figures that pass through the SRAMs rest on their
typical-only views and are estimates, and so does the IR drop, which rests on the SRAMs' Liberty power and the
specification's estimates.

| target (specification) | measured | run |
| --- | --- | --- |
| placed setup at SS, within 5% of the period (-34 ps core, -31 ps link) | +32.9 / +61.1 / +289.3 ps (core, link, ring), the layout tool's timing after placement | flow-11 |
| setup at SS, core 1.475 GHz, every mode | sign-off +34.3 ps worst (func and capture at SS); flow +29.5 ps | whole-5; flow-11 |
| setup at SS, link 1.6 GHz | sign-off met in every mode; flow +39.7 ps | whole-5; flow-11 |
| setup at SS, ring 250 MHz | sign-off met in every mode; flow +222.3 ps | whole-5; flow-11 |
| hold at SS, TT and FF, every mode | sign-off +10.1 ps worst (FF); flow +9.7 ps func, +10.2 ps shift at FF | whole-5; flow-11 |
| setup and hold per mode and corner | every one met; the table is in `runs/signoff_whole_fourth.rst` | whole-5 |
| recovery, removal, pulse width, minimum period | met in every mode and corner (slack 60 of 60 items) | whole-5 |
| slew, capacitance, fanout | electrical passes 28 of 28 | whole-5 |
| clock slew at most 60 ps (TT), tree built, port skew | 52.4 ps worst, on the scan clock's branch to the clock multiplexers (62.9 ps before the final stage gave its two buffers SLVT cells); trees built and port skew within bounds in every mode; clocks passes 18 of 18 | whole-4; whole-5 |
| skew within each domain, at most 60 ps | 22.4 / 27.3 / 2.1 / 2.1 ps (core, link, ring, scan), func and capture alike | checks-11 |
| insertion delay, at most 380 ps | 274.1 / 251.2 / 186.0 ps (core, link, ring); scan in capture 297.8 ps | checks-11 |
| SLVT at most 35% of cells | 9.4% | checks-11 |
| static IR drop at most 3% per rail | 2.50% VDD (17.5 mV at a hold buffer at 156.6, 106.7 um), 2.31% VSS (16.2 mV at a west-band register) | whole-5 |
| power (workload run, TT) | 321.7 mW, of which 236.6 mW the SRAMs (their Liberty power and the specification's estimate) and 2.8 mW leakage | whole-5 |
| latency west to east, at most 6 core + 8 link cycles (9.067 ns) | 6.509 ns | bench-latency |
| latency east to west, at most 7 link + 7 core cycles (9.120 ns) | 6.706 ns | bench-latency |
| throughput, 1,000 sectors per 1,000 core cycles each way at 85 ns | outgoing 1,000; **arriving 998 (goal missed)**; 997 to 1,000 over eight seeds | bench-workload; whole-5 goals |
| capture: two full-rate pulses per trigger, none while shifting | passes; 4 link cycles from trigger to pulse | bench-capture |
| bench on the synthesized and final netlists | 22 of 22 runs pass from three random starts and all ones, the shift and reset timing checks included | rel-gates |
| coverage, at least 90% of lines and branches | 100% and 100% by the main bench alone, two listed exclusions | rel-bench |
| mutants, at least 26 of 30 and 14 of 20 in control logic | main bench alone, as a release counts: 30 of 30 and 19 of 20; review draws 26 and 19 (`--seed 2`), 28 and 18 (`--seed 3`) | rel-mut-1 to rel-mut-3 |
| scan shift through every chain | 32 chains, 21,665 scan flops; each output repeats its input at the traced length and polarity | checks-11 |
| no control output unknown after reset (four-state) | passes on the RTL and the routed netlist | checks-11 |
| equivalence of the routed netlist and the RTL | proved in 28 s, with scan held off; sign-off's equiv and rtl pass | ci-11; whole-5 |
| router violations | 0 (99 hold buffers after routing, 198 nets routed again) | flow-11 |
| DRC (kit deck, no class beyond a stock block's) | nothing broken over 85 of the die's 425 windows in each of two draws; markers only in rules that stock blocks break too (43,283 in 15 rules), which sign-off does not judge | whole-5; drc-11 |
| LVS (metal traced to pins), routing, grid, macros, placement | pass | whole-5 |
| global-route overflow before detailed routing | **20 tracks at the first route, 45 after the repairs** (between the metadata flanks), not 0 | flow-11 |
| utilization (63% at the frozen outline) | 62.1% placed, 63.7% routed (cells and macros over the core) | flow-11; checks-11 |
| outline (frozen with the RTL) | 165.456 x 248.130 um, 41,055 um2 | flow-11 |
| cells (planned about 82,000 placed) | 101,231 synthesized, 125,108 routed | flow-11 |
| `TILES_IN_FLIGHT` | 80, the measured floor under load and the top of the accepted range | bench-workload |

Runs: **flow-11** is the flow of CI from a clean clone of commit 3dfe69d, and **checks-11** and **ci-11** are
`make checks` and the equivalence proof in that run. It equals flow-9 and flow-8 figure for figure but for two
buffers on the scan clock's branch to the clock multiplexers, which the final stage now gives SLVT cells.
**whole-5** is the whole sign-off with `--record` on the same final DEF and netlist, every check in all three
modes; **whole-4**, the run before it on flow-9, failed clock slew at TT on that branch and had goals open as
whole-5 has (`runs/signoff_whole_fourth.rst`). **fn-2** is sign-off's lock, design, bench, coverage and mutant checks on
commit 0c7662b, whose bench the layout runs used; **rel-bench**, **rel-gates** and **rel-mut-1** to
**rel-mut-3** are the function checks of the present bench, commit 7152b41 (`runs/bench_release.rst`). **bench-**** are the top-level bench runs as sign-off's bench check ran
them in fn-2 and whole-5, which gave the same figures.

## What is closed and open

Closed in this state:

- Specification, interface, integration notes, core pipeline and review table (`doc/`); the RTL is frozen at
  d824e93 with `TILES_IN_FLIGHT` = 80, and the outline is frozen at 165.456 x 248.130 um (41,055 um2).
- Both protocol models pass under `make model`, and each fix-off variant shows its counterexample.
- Full RTL at full size; ten unit benches pass (`make unit`); every top-level bench run passes, and the two
  throughput figures are judged by sign-off's goals check.
- Coverage 100% of lines and branches with two listed exclusions; mutants 30 of 30 and 19 of 20 in control
  logic with the main bench alone, which is all a release counts (rel-bench, rel-mut-1). Both run in CI.
- A whole sign-off run on the final layout (whole-5), every check in all three modes at SS, TT and FF:
  SIGNOFF OPEN. 27 checks pass, among them slack, clocks, electrical, sdc, constrained, exceptions, crossings,
  equiv, rtl, gatesim, bench, coverage, mutants, power, ir, drc, lvs and routing; goals is open on the listed
  arriving throughput. Its figures are recorded in `runs/signoff.csv` for sign-off's record check.
- The full-size flow to GDS in CI with no router violation, setup and hold met in the flow; the routed netlist
  is proved equal to the RTL in CI.
- The own checks pass on the routed design: clock skew and insertion per domain in func and capture, SLVT
  share, utilization, scan shift through all 32 chains, four-state simulation after reset.
- Hand-off views (`make handoff`): GDS, LEF, Liberty at SS and FF (one session a corner), netlist, SPEF, SDC.

Open (each in `signoff/pending` where sign-off sees it, or listed here):

- Arriving throughput 998 against the goal of 1,000 (997 to 1,000 over eight seeds), the one failing item of
  whole-5. The arriving direction is bound by its 128 sector slots, which cover 86.8 ns against the bench's
  85.48 ns loop; under load the slot loop grows by about 1.5 ns, spread over the engine's buffer hold and the
  partner's send. Three rounds of changes stayed within the seed spread (`runs/workload_throughput.rst`).
- Global-route overflow is 20 tracks at the first route and 45 after the repairs (flow-11), not 0, though
  detailed routing ends clean and no edge is short of its tracks: the overflow is against the capacity left by
  the 25% layer adjustment. It lies between the metadata flanks, tightest at (66.1, 149.3) um, and moves by tens
  of tracks with small changes to the placement; routability-driven placement, a lower density and more router
  iterations did no better (ovf-1 to ovf-3, `runs/runs.rst`).
- The size is 1.5 times the planned 82,000 placed cells; the tracker at 80 entries is the largest unit.
- LVS on ASAP7 traced metal to pins only (the kit has no LVS deck). DRC draws 85 of the die's 425 windows in
  each run; two draws on the final layout (seeds 1 and 2) found nothing, and the other windows were not drawn. The SRAMs are empty outlines in the GDS, as in the stock flow, so the memories' own layouts meet the
  block's wires only at chip assembly.
- The outline is a goal of the specification's plan but not yet among its locked limits, so sign-off does not
  judge it; the floorplan check in CI holds the placed design to it.
- Weaknesses found by reasoning and probes, not yet mended:
  - Mutant survivors of the main bench (`runs/bench_release.rst`): 108 in the judged draw drops the reset of
    the tracker's arriving head pointer, which the restart's clear step loads before any read. In the review
    draws, seven change nothing that a port can show (a credit step taken modulo 4, a room limit that is odd, a
    free count whose bit 1 never decides the room check, the metadata entry's unread fields, a write-buffer
    slot that needs more entries than the almost-full stop lets in, a table that needs 64 live arriving
    entries, a restart flag off for one cycle in which nothing can start), and two are weaknesses of the bench: the west edge's close after `CORE_CTRL.west_enable` is not
    held to the first tile boundary (seed 3's 97), and a write buffer of seven or eight entries was never
    reached (seed 2's 93). None is proved by sign-off.
  - The stricter shift check (`+shift_function`: each fast domain's registers follow the fabric and the adapter
    on `scan_clk`) runs on the RTL alone, in `make bench`, because in the scan-stitched netlist the same enable
    selects each scan flop's scan input. Sign-off's runs check in shift only that each domain's outputs move,
    which holds on both.
  - The top bench's snoop window (10 ns) cannot tell whether a snoop in the same cycle as an arriving tile's last
    transfer applies; the workload figure moves by about three either way from seed to seed, so one seed's pass or
    fail says little at this margin.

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
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list |
| `doc/` | specification, interface, integration notes, core pipeline, protocol models, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the full-size flow from synthesis to GDS
(`make final`) with the floorplan and scan check on the placed design (`make flow-ci`), the slack check of the
routed design against `signoff/pending`, the equivalence proof of the routed netlist (`make equiv`), the own
checks of the routed design (`make checks`), and sign-off's early constraint checks on the placed design. From a
clean clone of 3dfe69d it passed in 46 minutes (ci-11), sharing the machine with the whole sign-off run whole-5
(`runs/runs.rst`).

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator), `make model`
(protocol models, needs the Debian package rumur), `make synth floorplan place cts route final`, `make
flow-images flow-layout-image flow-congestion`, `make handoff`, `make eco`, `make checks-cases` (each own check
on a bad input), and `make signoff`, which builds the layout and runs every sign-off check and the own checks
(outside CI).

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
