# Poolet-RXE

Poolet-RXE is the cross-die render-target exchange engine of a split-frame chiplet GPU. It takes boundary tiles
from the L2 fabric on its west edge and sends them to the partner die as link beats on its east edge, and
delivers the partner's tiles back to the fabric. Tiles stay in delta color compression form. On the way the
engine keeps each tile's compression metadata coherent with its payload sectors and with local writes still
pending. It is one flat level, `poolet_rxe`, in ASAP7: core 1.475 GHz, link 1.6 GHz, ring 250 MHz, scan
100 MHz, with 4 metadata SRAMs (256x64) and 16 two-clock tile buffer SRAMs (128x64).

Release 2.0 is a new layout of every mask, built by the flow from RTL that carries release 1.1's six status
registers and mends of seven defects of the delivered design: a restart that never ended with `fab_in_` held in
mid-tile, a link reset during the core's restart that delivered a stale tile or stalled the arriving path,
acknowledgements that a TILE header overtook (an update dropped as an ownership error), ring accesses racing a
reset of their domain, a wrong `TILE_CREDIT_WAITS` count, and `dft_scan_en` untimed in every mode. Ring targets
refuse a request raised across their own reset, which closes the last window of the ring mend. An arriving
header that rides with its first sector no longer holds that sector's slot for waits of its own, which brings
the arriving direction to 1,000 sectors per 1,000 core cycles for tiles of two sectors with a partner that sends
each header with its first sector. The specification's section Release 2.0 (`doc/spec.rst`) lists what each mend
does.

<img src="doc/images/layout.png" width="240" alt="routed poolet_rxe, release 2.0">

The routed layout of release 2.0 (`make flow-layout-image`, flow-22): metadata banks and tracker on the left and
centre, the buffer column of sixteen SRAMs on the right, 165.456 x 248.130 um.

**Release 2.0 is not signed off.** Its whole sign-off, `make signoff SIGNOFF_FLAGS=--record` in a clean clone
of commit 113134c (whole-10; its RTL, constraints and flow are this commit's), ended **SIGNOFF OPEN**: 27 checks
pass in func, shift and capture at SS, TT and FF, the five goals among them, and the only item left is the
crossing check, which stops on the shift mode now that `dft_scan_en` is timed there. That is a fault of the
command, listed in `signoff/pending` with the check that stands in for it (18 of 18 with shift's scan enable
held, on release 2.0's earlier layout). The own checks and the equivalence proof of the routed netlist passed in
the same run.

Earlier releases: **1.1 is commit 54c3e35** and is signed off (a functional ECO on the 1.0 layout); **1.0 is
commit 3450a33**, signed off. Release 1.2 (spare cells on the 1.1 layout) passed its record run but was never
released. Their ECO and spare stages (`eco/`, `spare/`, `signoff/poolet_rxe_eco.toml`,
`signoff/poolet_rxe_spare.toml`, `scripts/release_checksums.py`) stay in the tree, outside the build and CI, and
run at commit 5df932b. Release 2.0 has no spare cells.

## Targets and results

Figures from flow-22 (`make final` at commit 113134c, whose RTL, constraints and flow are those of this commit),
whole-10 (sign-off in a clean clone of 113134c), ci-22 (`.ci/run` from a clean clone of 113134c), ci-23 (`.ci/run`
from a clean clone of 24cdde4, the bench with the mutant cases), ci-24 (`.ci/run` from a clean clone of
adea726, after 99b5de6 added a mix option to the bench, whose 13 runs then gave bench-28's figures, bench-29;
later commits change records only),
bench-28 (the top-level bench on the RTL of 113134c) and mix-29 (its throughput mixes with the bench of 99b5de6
on that RTL). Timing marked "flow" is the layout tool's own extracted timing, not sign-off. Figures that pass through the SRAMs rest on their typical-only views and are estimates, and
so does the IR drop. `runs/runs.rst` lists every run, `runs/release_2_0.rst` records the layout and sign-off, and
`runs/header_path_throughput.rst` the throughput mend.

| target (specification) | release 2.0 | run | release 1.1 |
| --- | --- | --- | --- |
| sign-off setup and hold, every mode and corner | +15.2 ps setup, +10.3 ps hold; slack 60 of 60, electrical 28 of 28, clocks 18 of 18 | whole-10 | +31.9, +10.1 |
| power (workload run, TT), IR drop, DRC, LVS | 318.2 mW; IR 2.47%, passes; DRC (85 of 425 windows) and LVS pass | whole-10 | 320.9 mW |
| crossings | **open**: the check stops on the shift mode (listed as a tool fault); 18 of 18 with shift's scan enable held on flow-21 | whole-10; crossings-held-21 | pass |
| setup at SS, flow | core +9.5 ps, link +56.3 ps, ring +198.2 ps | flow-22 | +28.3, +30.4, +275.1 |
| hold at FF, flow | +10.4 ps worst (core and shift), link +10.8, ring +11.3 | flow-22 | +10.5 |
| `dft_scan_en` timed in shift with the south budget (0 to 4 ns) | setup +4,468.7 ps at SS, hold +27.7 ps at FF, at every SE pin and both scan-side clock gates | flow-22 | not timed |
| router violations, global-route overflow | 0; 34 tracks after the repairs, no edge short of tracks | flow-22 | 0; 7 |
| cells, utilization, SLVT | 128,099 routed, 21,898 registers; 64%; 9.1% | flow-22 | 125,768; 63.9%; 9.0% |
| throughput, 1,000 sectors per 1,000 core cycles each way (judged workload run: tiles of two sectors, each command with its first sector, a partner that sends each header with its first sector) | outgoing 1,001, arriving 1,000 (986 arriving on the RTL before the mend, hp-0) | whole-10 bench | 1,001 and 1,000 with the earlier partner |
| throughput of other mixes averaging two sectors, both directions at full rate | **missed** for some: two sectors 1,000.0 / 999.6 (low 999.0); one to three sectors 999.9 / 999.0 (low 998.1); boundary columns 999.8 / 999.0; zero to four 992.6 / 988.6 with a west fabric that fills every transfer (outgoing held at the tile limit; arriving loses the transfers that carry a clear tile's command alone and the waits at the advertised tile count), 969.3 outgoing with a west fabric that sends such a command alone; 1,000 arriving for every mix but zero to four when commands go ahead of sectors | mix-29 | not run with this partner; 987.3 arriving for one to three sectors on release 2.0's RTL before the mend (hp-0, seed 1) |
| latency west to east at most 9.0674 ns, east to west at most 9.1203 ns | 6.504 ns and 6.023 ns; 6.399 ns with seven acknowledgements in the header's beat | whole-10 bench | 6.513, 6.696 |
| bench, coverage, mutants | 12 runs pass on the RTL and both netlists; lines 1,290 of 1,290, branches 561 of 564; mutants 29 of 30 and 18 of 20 (three survivors in the new logic; two have new cases, see the run record) | whole-10 | pass |
| each defect's test fails before its mend and passes after | 13 cases: see `runs/restart_mends.rst`, `runs/acknowledgement_order.rst`, `runs/ring_status_mends.rst`, `runs/header_path_throughput.rst` | bench-restart, bench-acks, bench-ring, bench-ring2, bench-28 | \- |
| protocol models | 22 runs as expected; the owner-search mask, the serial retirement compare and the stamp hold each fail when switched off | model-28 (`doc/protocol_models.rst`) | 15 runs |

## What is closed and open

Closed in release 2.0:

- A restart with `fab_in_` held in mid-tile ends: the west edge takes owed sectors in a restart without room and
  drops them (`restart_mid_tile`).
- A link reset during the core's restart or while it waits in READY: the session asks the core for a restart
  after its own reset and stays in QUIET until the core has drained and every crossed count has settled
  (`link_reset_in_restart`, three phases).
- Acknowledgement order: a TILE header leaves only with every acknowledgement owed when it reached the queue
  head, the interface states the rule for a partner, and a header is judged against its own and earlier beats
  whatever the backlog (`acks_ahead`, `acks_split`, `acks_backlog`; both protocol models).
- Ring accesses racing a reset of their domain: a request left raised across the reset is not carried out after
  it but refused, and once a request is raised only the acknowledge, the refusal or the time-out ends it, so a
  write that is carried out is never answered with an error and a short reset no longer runs into the time-out
  (`ring_reset_writes`, 180 writes, M1 and M2 of the design review); a link read racing a link reset returns its
  value (`ring_reset_reads`); the read-data crossing's reason holds.
- `TILE_CREDIT_WAITS` leaves out a head in a rule 2 wait (`rule_two_waits`).
- Arriving throughput with a partner that sends each TILE header with its first sector: the header no longer
  waits for outgoing retirement to reach its stamp (its owner search masks the entries the stamp acknowledges),
  a decided header bypasses the empty delivery skid, and the arriving lookup goes first on a bank conflict. The
  judged workload run, which now uses that partner and a west fabric that sends each command with its first
  sector, gives 1,001 / 1,000 (986 arriving before), and the latency case with seven acknowledgements in the
  header's beat passes (`runs/header_path_throughput.rst`). The pipeline model found a fault in the first version
  of the change, retirement passing the acknowledgements received, which the serial compare mends (H2 of the
  design review).
- `dft_scan_en` is timed in shift with the south budget, its tree repaired by the flow (`runs/scan_enable_timing.rst`).
- The two crossing reasons of the clock muxes' `scan_on` and the header queue follow the RTL, in the sign-off
  configuration and in *Poolet-RXE timing exceptions* (E6, E19).
- Fifteen statements of the interface, specification and integration notes made true of the engine or added.
- The build and CI take the layout from the flow alone; `make signoff` signs off the one layout.

Open, or listed as weaknesses:

- **Throughput of some mixes averaging two sectors is missed** (mix-29, seeds 1 to 8, both fabrics full, each
  command with its first sector): tiles of one to three sectors give 999.9 outgoing and 999.0 arriving (low
  998.1), the boundary columns 999.8 and 999.0, tiles of two sectors 1,000.0 and 999.6. A header that rides with
  its first sector still holds that slot along its path, two core cycles longer than the sector's own, and the
  loop leaves three cycles of margin, so the figure falls short when the buffer has run empty. Starting a tile's
  first read before its decision would remove one of the two cycles and was not tried. Tiles of zero to four
  sectors give 992.6 outgoing and 988.6 arriving with a west fabric that fills every transfer. Outgoing, the
  engine is held at its tile limit (`TILE_CREDIT_WAITS` 93 cycles a window); arriving loses the `fab_out`
  transfers that carry a clear tile's command alone, with no arriving tile in progress to ride with (66 a
  window), and the partner's waits at the advertised tile count. A west fabric that sends such a command in a
  transfer of its own gives 969.3 outgoing. The specification's section Measured loop cover gives each mix. The
  judged workload run sends tiles of two sectors, the requirement's average, and meets the goal.
- Sign-off of release 2.0: whole-10 ended SIGNOFF OPEN on the crossing check alone, listed in `signoff/pending`
  as a fault of the command: with scan enable free in shift it holds `scan_clk` at 0 and stops
  (`runs/scan_enable_timing.rst`). The row was tried again in whole-10 and in cross-29 (the check alone on
  flow-22, signoff 1.6d), and the fault is unchanged. The same check with shift's scan enable held passed 18 of
  18 on flow-21 (crossings-held-21) and was not run again on flow-22.
  whole-10 ran in a clean clone inside the project's parent folder, so it compared the lock. No release run was
  made of flow-22, since a release allows nothing open. The hand-off views of flow-22 were written (handoff-22)
   and read back by the views script (views-5, 16 minutes); its reports were not compared into a record, so the hand-off views of flow-22 are unchecked beyond the write.
- The layout has no spare cells, so a later fix changes every mask again.
- Weaknesses of the mends, found by reasoning or listed by their runs and not covered by a test: a second link
  reset within a few cycles of the core's answer to the session's restart request (the sweep's margin over the
  255 crossing steps then shrinks to a few cycles); the error path of a read racing a reset is never taken by the
  top-level ring cases (the unit bench takes it with modelled targets); no case resets the ring and a fast domain
  together while an access waits; the review's own cases of the first mends were not run again on c594822; after a time-out against a stopped clock, a late acknowledge could be taken for the next access to
  that domain; the retirement hold of rule 10 stops outgoing retirement while an arriving header waits at the
  head of its queue, which couples the two directions.
- Weaknesses of the throughput mend: the independent review of the change reported after the layout had
  started, on the first version of the change; it found the retirement fault (H2) that the pipeline model also
  found, and a timing risk from trial synthesis of the unit (H4), which the flat layout meets with a thin margin
  (+9.5 ps in the flow on the core clock); the pipeline model leaves out
  the arbiter's queue-fill term and never reaches the flush at the tile limit after the look-ahead; the workload
  run no longer bounds `TILE_CREDIT_WAITS` and `SECTOR_CREDIT_WAITS` against the partner's ledger, since the
  partner's fabric now runs at the core rate in the judged run as in the mixes (the directed status cases still
  check them exactly); on a bank whose lookups both directions share, the outgoing lookup can lose three conflicts
  in a row.
- `dft_scan_en`'s path into each controller's functional-side synchronizer is bounded in no mode; functional `D`
  paths are timed on `scan_clk` in shift, which is pessimistic.
- At `TILES_IN_FLIGHT` 16 (outside sign-off) the timing and status runs fail, because they expect more than 16
  tiles held; the defects' cases pass there.
- Global-route overflow: 34 tracks after the repairs (flow-22), all with free tracks; detailed routing is clean.
- The size is 1.5 times the planned 82,000 placed cells; LVS on ASAP7 traces metal to pins only (no LVS deck), and
  DRC draws 85 of the 425 windows a run.
- Three branch points of the RESEND queue's two-deep hold (`rtl/rxe_coherence.sv` lines 676 to 679) are not
  reached by the bench; the coverage bar is met (561 of 564, whole-10).
- Two mutants of the throughput mend survive ci-23's and ci-24's mutant check (29 of 30 and 19 of 20, above
  the bars): the outgoing lookup winning a bank conflict after two losses instead of three, which no case of the
  bench tells apart, and one entry's wrapped offset in the owner-search mask, which the new case across the table's end
  reaches only for the first entries after the wrap. The skid-bypass mutant is caught by the new latency bound.
- Mutant survivors that no port shows are argued from the RTL in `runs/bench_release.rst`, not proved. The top
  bench's snoop window (10 ns) cannot tell whether a snoop in the same cycle as an arriving tile's last transfer
  applies.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rxe_pkg.sv` holds the encodings |
| `models/` | the project's simulation models of the two SRAM macros and two kit cells |
| `tb/` | the top-level testbench, its reference model and partner model; runs in `tb/runs.txt` |
| `tests/unit/`, `tests/xprop/`, `tests/scan/`, `tests/capture/`, `tests/cases/` | unit benches, four-state after-reset bench, scan shift bench and chain tracer, capture pulse monitors, bad inputs for the own checks |
| `model/` | the two Murphi protocol models (`make model`, outside CI) |
| `constraints/` | SDC for `func`, `shift` and `capture` |
| `eco/` | release 1.1's ECO stage and patches, outside the build (they run at commit 5df932b) |
| `spare/` | release 1.2's spare stage, outside the build (it runs at commit 5df932b) |
| `flow/` | the layout flow in Tcl, one file a stage, driven by `flow/flow.mk` |
| `scripts/` | the floorplan check, the slack check, the clock-tree and cell checks (`make checks`) and the CI steps |
| `signoff/` | the sign-off configuration (`poolet_rxe.toml`), those of the 1.1 ECO and 1.2 spares, the specification's locked limits, and the pending list |
| `doc/` | specification, interface, integration notes, timing exceptions, core pipeline, protocol models, review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool; see `tools/README.rst` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs three strands side by side at fixed thread counts. The function strand runs sign-off's lock, design,
bench, coverage and mutant checks on the RTL and bench (5 threads). The flow strand (8 threads) runs the full-size
flow from synthesis to GDS (`make final`) with the floorplan and scan check on the placed design (`make flow-ci`),
the slack check of the routed design against `signoff/pending`, the equivalence proof of the routed netlist
against the RTL, the own checks of the layout (`make checks`) and the unit benches. Sign-off's early constraint
checks on the placed design (2 threads) start once placement is written. ci-24 is its latest run
(`runs/runs.rst`), 40 minutes on its own; ci-22 took 46 minutes beside a whole sign-off run.

Other targets: `make unit` (unit benches), `make bench` (the top-level bench in Verilator; its optimized build
takes about half an hour, `TB_MAKEFLAGS='-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"'` about two
minutes), `make model` (protocol models, needs the Debian package rumur), `make throughput-mixes` (the workload with
both directions at full rate over five tile-size mixes and seeds 1 to 8, outside sign-off and CI), `make synth floorplan place cts route
final`, `make flow-images flow-layout-image flow-congestion`, `make handoff` (the hand-off views), `make
capture-netlist capture-rtl capture-cases` (the capture monitors), `make checks-cases` (each own check on a bad
input), and `make signoff` (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), which rebuilds the layout through
GDS and runs every sign-off check, the own checks and the equivalence proof (outside CI; the sign-off run alone
takes about an hour). Run no two whole sign-off runs at once: two do not fit the machine's 47 GB.

Tools needed: the sign-off command `signoff`, which is the project's sign-off (only SIGNOFF PASS is signed
off); synthesis, place-and-route, simulation and equivalence tools as listed in `tools/README.rst`; Verilator,
OpenROAD and KLayout; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is where
everything is built; it may be a link to a cache folder.
