# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

<img src="doc/images/placement.png" width="240" alt="placed poolet_rxe">

Placement of run flow-1 (`make flow-images`): metadata banks left and centre, the buffer column right.

The design is **not signed off**. See the table below and `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Timing marked
"flow" is the layout tool's own extracted timing at the end of the flow, not sign-off. Figures that pass
through the SRAMs rest on their typical-only views and are estimates.

| target (specification) | measured | run |
| --- | --- | --- |
| setup at SS, core 1.475 GHz, every mode | sign-off +16.5 ps (func and capture); flow +12.1 ps | timing-2; flow-3 |
| setup at SS, link 1.6 GHz | sign-off met; flow +33.9 ps | timing-2; flow-3 |
| setup at SS, ring 250 MHz | sign-off met; flow +190.9 ps | timing-2; flow-3 |
| hold at FF and SS, every mode | sign-off +1.9 ps worst (shift, FF); func +9.7 ps at FF | timing-2 |
| slew, capacitance, fanout | **slew over 150 ps on 467 pins at SS**, all on the scan-enable tree | timing-2 |
| skew within each domain, at most 60 ps | tree skew 7.9 / 5.8 / 0.7 ps (core/link/ring) by the tree builder; the own script from the port through the controller in `func` and `capture` is not written | flow-3 |
| insertion delay, at most 380 ps | tree 260 to 268 ps (core), 258 to 264 ps (link) by the tree builder, plus about 31 ps of controller at SS; not measured from the port | flow-3 |
| SLVT at most 35% of cells | 10.0% | flow-3 |
| static IR drop at most 3% per rail | not run | |
| latency west to east, at most 6 core + 8 link cycles (9.067 ns) | 6.509 ns | bench-latency |
| latency east to west, at most 7 link + 7 core cycles (9.120 ns) | 6.706 ns | bench-latency |
| throughput, 1,000 sectors per 1,000 core cycles each way at 85 ns | **977 outgoing, 962 arriving (missed)** | bench-workload |
| capture: two full-rate pulses per trigger, none while shifting | passes | bench-capture |
| router violations | 0 | flow-3 |
| utilization (planned 63% at the frozen outline) | 67% placed, 70% routed, on 165.4 x 248.1 um | flow-3 |
| cells (planned about 82,000 placed) | 111,570 synthesized, 131,340 placed, 141,585 after tree and repair | flow-3 |
| `TILES_IN_FLIGHT` | 68 (measured floor for full rate about 80; see below) | bench-workload |

Runs: **flow-3** is `make final` with the flow of commit 808b909 on the RTL of a7cfb9e, the layout tool's own
extracted timing, reproduced exactly by that commit's CI run from a clean clone; **timing-2** is `signoff run --only
slack,electrical` on flow-3's routed design. **bench-*** are the top-level bench runs of
commit a7cfb9e, as sign-off's bench check ran them. `runs/` has the table and the records.

## What is closed and open

Closed in this state:

- Specification, interface, integration notes, core pipeline and review table (`doc/`).
- Both protocol models pass under `make model`, and each fix-off variant shows its counterexample.
- Full RTL at full size; ten unit benches pass (`make unit`); eight of nine top-level bench runs pass.
- The second review's six cases and both model findings are in the RTL, each with its directed test.
- Constraints by mode; the flow places, routes and streams the full design with no router violation and met
  setup at SS; the floorplan and scan check passes on the placed design.

Open (each in `signoff/pending` where sign-off sees it, or listed here):

- Throughput: 977/962 against 1,000. Under load a tile credit is held about 11 core cycles longer than a sector,
  so 68 tracker entries are too few; 76 to 80 reach 996 to 1,000. Raising the parameter waits for smaller header
  queues, because at 80 the design would pass the size that one level fits in this machine's sign-off.
- Size: the design is about 1.6 times the planned 82,000 placed cells, chiefly the two header queues (39,800 cells
  against 15,000) and the tracker (40,600 against 32,000). The outline is not frozen.
- Mutants are not in CI yet, because the bench does not pass as a whole; coverage is not measured.
- Sign-off's electrical check fails on slew along the scan-enable tree, whose nets are constant under case
  analysis in every mode, so the flow's repair does not see them (a fix is tried in a scratch session only).
  Setup and hold pass at sign-off in every mode and corner since the flow repairs hold in shift mode too.
- Not run yet: a whole sign-off run, IR drop, DRC and LVS, the scan shift simulation through every chain, the skew
  and insertion script from the clock port. The equivalence check of the routed netlist (`make equiv`,
  `tools/equiv.sh`) fails a netlist with one gate changed in 25 s, but its proof of the full routed netlist had not
  finished after 25 minutes, so CI does not run it yet.
- Weaknesses found by reasoning and probes, not yet mended: the top bench's snoop window (10 ns) cannot tell whether a snoop in
  the same cycle as an arriving tile's last transfer applies, which changed with the earlier `deliver_done`; the
  same_tile run accepts a superseded RESEND as optional; the bench's partner model returns sector credits per tile,
  not per slot as the engine does.
- CI takes 50 to 53 minutes, over the 30 aimed at: sign-off's early constraint checks take 38 minutes on the
  placed design, most of it on the bounded test-mode exceptions of the held functional ports.


## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rxe_pkg.sv` holds the encodings |
| `models/` | the project's simulation models of the two SRAM macros and two kit cells |
| `tb/` | the top-level testbench, its reference model and partner model; runs in `tb/runs.txt` |
| `tests/unit/`, `tests/xprop/` | unit benches, four-state after-reset bench |
| `model/` | the two Murphi protocol models (`make model`, outside CI) |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `flow/` | the layout flow in Tcl, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan check, the slack check and the CI steps |
| `signoff/` | sign-off configuration, the specification's locked limits, the pending list |
| `doc/` | specification, interface, integration notes, core pipeline, protocol models, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design and bench checks, the full-size flow from synthesis to GDS (`make final`),
the slack check of the routed design against `signoff/pending`, the floorplan and scan check on the placed
design (`make flow-ci`), and sign-off's early constraint checks on the placed design. It took 53 minutes
from a clean clone on 15 cores, 38 of them in the early constraint checks, which is more than the 30 minutes
aimed at.

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator), `make model`
(protocol models, needs the Debian package rumur), `make synth floorplan place cts route final`, `make
flow-images`, `make eco`, `make signoff` (every sign-off check, outside CI).

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
