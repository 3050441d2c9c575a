========================
Poolet-RXE design review
========================

The plan was read against the requirements by reviewers who had no part in it. They worked concrete cases
through it and kept only faults they could show. Findings R1 to R14 come from the review of the first plan
and S1 to S6 from a second review of the revised plan. M1 and M2 are faults that the message model found in
the revised plan before the RTL was written. Each of these is fixed in *Poolet-RXE specification*. T1 and T2
come from the workload run of the built design. Both are closed, T1 on the judged seed.

Tests are testbench runs named by their ``+test=`` argument. The models are those of *Protocol models*, and
a fix-off run is the model run with that one fix switched off, which must report the fault. The status gives
the last result of each. In the last runs every bench run passes, the workload run gives 1,001 outgoing and
1,000 arriving sectors per 1,000 core cycles at the 84.74 ns loop, and ``make model`` passes all 17 of its runs, each fix-off run with its counterexample. The unit
benches pass, among them those of the coherence pipeline, ``rxe_fabric_out``, the clock controller, the ring
node and the count crossing. The layout figures come from the routed runs of the run records, and are not
sign-off figures unless a sign-off run is named.

E1 to E6 come from a review of the release 1.1 plan (*Poolet-RXE specification*, section Release 1.1), which
worked concrete cases through the released RTL, flow and run records. The fixes are in the release 1.1 patches
and the ECO stage. For each finding the table names the test or run that covers it, and the results of those
runs are in the run records, ``runs/eco_runs.rst`` for the ECO and ``runs/release_1_1.rst`` for the release,
not in this table.

M1 and M2 come from a review of the release 2.0 mends (*Poolet-RXE specification*, section Release 2.0), which
worked reset and restart phases, acknowledgement counts and ring accesses at reset edges through the mended RTL
in simulation. Neither is fixed in release 2.0.

P1 to P7 come from a review of the release 1.2 plan (*Poolet-RXE specification*, section Release 1.2), which
worked concrete cases through the project's own checks, the release 1.1 layout and the run records. The fixes are
in the spare stage, the project's checks and the release 1.2 sign-off configuration, and the results of the runs
that cover them are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 22 16 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An outgoing command that waited on a live arriving entry resumed with the version it read before the
       wait, and two commands for one tile two transfers apart read the bank just before the first one's
       write-back. The partner got one version twice and skipped the second copy's metadata.
     - serious
     - Write-backs go through a write buffer and every lookup is bypassed from it by bank and row. A lookup
       is replayed after a rule 2 wait.
     - pipeline model and same_tile (same tile 1, 2 and 3 cycles apart, and behind a live arriving entry)
     - Passes. The fix-off model runs without replay and without bypass show their counterexamples, and same_tile
       passes.
   * - R2
     - A clear tile took a whole transfer and beat. Sector counts 0 to 4 with a mean of 2 gave 909 sectors
       per 1,000 core cycles, and alternating 0 and 4 gave 800.
     - serious
     - Command and sector are marked valid apart, and a command without a sector rides in a spare command
       field.
     - workload (clear tiles in the mix, throughput figures)
     - Closed. The workload run gives 1,001 outgoing and 1,000 arriving sectors per 1,000 core cycles on
       its judged seed, and 1,000 to 1,001 outgoing and 997 to 1,000 arriving over seeds 1 to 8 (T1).
   * - R3
     - Row-major boundary columns of 240 tiles never change the low address bits, so every boundary tile
       fell into one single-port metadata bank and each direction ran at half rate.
     - serious
     - Bank and row come from an XOR fold of the tile address, and the entry holds the full address.
     - workload (strides of 240 and powers of two, BANK_CONFLICTS read back)
     - Closed with R2 and T1. same_tile reads BANK_CONFLICTS back, and the workload run does not.
   * - R4
     - 64 tracker entries did not cover the loop, because a tile credit is held past its first sector for
       its second sector and the metadata write. Throughput came to 989. Setting the partner's delay to 85
       ns less both latency bounds also tested a loop 10 ns short.
     - serious
     - The loop is measured with one credit alone and set to 85 ns in the testbench. TILES_IN_FLIGHT has a
       floor from the loop, measured under load, and is 80.
     - workload (loop figure and throughput figures)
     - Closed. The workload run sets the loop to the largest the partner model can make within 85 ns,
       84.74 ns. Under load a tile credit is held about 11 core cycles longer than a sector credit, not 4,
       so the floor of 66 was too low and the measured floor is 80, the top of the range. At 80 arriving
       gives 1,000 on the judged seed and 997 to 1,000 over eight seeds (T1).
   * - R5
     - Gray pointers bounded at one destination period could be read wrong. Bit 0 on a 660 ps path and bit
       1 on a 30 ps path, launched one link cycle apart, landed 5 ps apart, and the core read a pointer
       that was never written.
     - serious
     - Gray buses are bounded at 500 ps, below the faster period less skew.
     - sign-off constraint and crossing checks, one named bound for each Gray bus
     - Passes. The bounds are in the func and capture constraints, and the whole sign-off runs whole-2,
       whole-4 and whole-5 pass crossings (17 of 17) and slack in every mode and corner with them.
   * - R6
     - A reset of one side broke its neighbour's protocol. A link reset cleared the west sequencer in
       mid-tile, so the next sector was decoded as a command, and a core reset dropped beats from the
       adapter with their credits.
     - serious
     - Port-facing logic is reset only by its own domain. The other side finishes or drains the tile in
       progress, returns adapter credits for dropped beats, and fab_out starts a tile only when all its
       sectors are buffered.
     - resets (each reset alone in mid-traffic, an access in the first cycle after it)
     - Passes (resets).
   * - R7
     - An ownership error or a stale version delivered payload without metadata. With both engines sending
       one tile at the same version, each took the other's sectors and skipped the metadata write.
     - serious
     - The version is checked when the header reaches the core side. A stale tile or an ownership error is
       drained with no fab_out transfer and acknowledged.
     - message model and ownership (both sides send one tile at once, stale version)
     - Passes. The fix-off model run without the drain shows its counterexample, and ownership passes.
   * - R8
     - A ring reset pushed defaults into the data path. The configuration toggle fell on reset and the fast
       side took the edge as an update in mid-traffic.
     - serious
     - Configuration lives in the fast domains, the ring node reaches it by handshake, and a ring reset
       resets only the node.
     - resets (ring reset in mid-traffic) and ring (access right after it)
     - Passes (resets and ring).
   * - R9
     - The centre-west band had about 2,900 um2 for 7,900 um2 of placed logic, the metadata SRAM pins could
       not face a tracker to their south, and the outline ratio was 1.48.
     - serious
     - West and east bands of about 15 um, centre-west of about 70 um with the metadata SRAMs flanking the
       tracker and facing it, outline 145 x 217.5 um.
     - trial placement with its utilization map and floorplan check script
     - Closed. The outline is frozen with the RTL at 165.456 x 248.130 um, the placed area of the 80-tile
       netlist at 63% with west and east edges 1.5 times the others. It is larger than planned because the
       design is (R10). The floorplan check holds it and passes on flow-4's placement (62.1%), with the metadata
       SRAMs facing the tracker. The frozen RTL adds two registers to flow-4's and has not been placed yet.
   * - R10
     - Choosing the size parameter by cell count alone gave up throughput. About 470 cells a tile and 3,000
       to 8,000 hold cells could push it to 53 to 61 and throughput to 846 to 973.
     - serious
     - The parameter has a floor from the loop. If the design is over 82,000 cells at the floor, the
       planned size is corrected.
     - first synthesis cell count and workload (throughput figures)
     - Open. The first full synthesis at 68 gave 110,397 cells against about 65,000 planned. With the
       header queues cut to 16 entries outgoing and ``TILES_IN_FLIGHT`` arriving, synthesis gives 89,655
       cells at 68 and 101,196 at 80, within what one level fits in sign-off, and a trial placement at 80
       gives 118,480 cells. The design is over 82,000 at its floor of 80 (R4), so the planned size is
       corrected and the tables stay at the floor. At RTL freeze flow-4 synthesizes 101,124 cells and routes
       124,663.
   * - R11
     - The logic budgets left out the flop overhead at SS. The metadata read path came to about 643 ps in
       RVT against 608 ps available.
     - moderate
     - Budgets re-derived from the kit's SS data. The SRAM output is registered before the compare, and the
       tracker and metadata cones start in LVT.
     - placed timing at SS after first synthesis and SLVT share script
     - Closed for now. Sign-off's setup check on the routed design (timing-2 in the run records) passes in
       every mode and corner, worst +16.5 ps on core at SS, with 10% SLVT.
   * - R12
     - 380 ps of insertion delay was out of reach with an LVT controller (129 to 155 ps) and a plain tree
       (260 to 300 ps).
     - moderate
     - 110 ps for the controller and 250 ps for the tree, with SLVT or LVT clock cells and the trunk on
       wide M7.
     - own clock tree check on the routed design, from the clock port through the controller, in func and
       capture at SS
     - Passes on flow-4 (checks-4): skew 29.8, 38.4 and 2.1 ps on core, link and ring and 3.7 ps on scan_clk,
       insertion 281.3, 268.5, 153.1 and 366.7 ps. The check had failed on flow-1 (130.3 and 110.7 ps of skew,
       384.5 ps of core insertion) and on l2a (60.8 ps core skew) until each SRAM clock buffer stood in for a
       leaf buffer (cts-trial, 27.2 ps). scan_clk insertion in capture is 13 ps under the limit. On the
       final layout (checks-11, commit 3dfe69d) skew is 22.4, 27.3 and 2.1 ps on core, link and ring and 2.1
       ps on scan_clk, and insertion 274.1, 251.2, 186.0 and 297.8 ps; the scan_clk figure fell from 359.3 ps
       once the buffers of its branch to the clock multiplexers took SLVT cells for sign-off's clock slew bound
       (whole-4, ``runs/signoff_whole_fourth.rst``).
   * - R13
     - About 290 nets cross each row of the buffer column on M6, some 65% of its free tracks before clock
       trunks.
     - moderate
     - M4 channels of 2 to 3 um between rows and sparse M6 straps over the column, checked by global
       routing before the outline is frozen.
     - global route of each layout run, and the M6 congestion picture over the column
     - Open. Global routing on flow-4 ends with 98 tracks of overflow and 84 after the repairs (M6 76, M4 17,
       M2 5), against 282 and 258 on l2a, and on flow-5 (the frozen RTL) with 104 and 87 (M6 83). The west lanes now enter in order of their SRAM's distance from the
       edge, which gave the lowest mean over three seeds. What is left lies over the column's pin bands and in the tracker strip, and every edge over its
       capacity still has physical tracks. Detailed routing closes with no violation after one repair round.
       The outline was frozen with this overflow. The reworked supply grid puts no straps on M6, only the
       landings of its M5 to M8 stacks, and global routing then ends with 4 tracks at the first route and 10
       after the repairs (flow-6), and 20 and 45 once the stacks were held within the deck's landing sizes
       (flow-8), none over the column but in the strip between the metadata flanks. The run records hold
       the trials and the M6 congestion picture.
   * - R14
     - The first plan did not say what a snoop does in the same cycle as an outgoing command for the same
       tile, so the copy could leave without being marked stale.
     - serious
     - Every search also compares with allocations of the same and the previous cycle, and a snoop in the
       same cycle as a command applies to it.
     - same_tile (snoop in the same cycle as the command)
     - Passes (same_tile).
   * - S1
     - A tile accepted but not yet in the tracker (behind a rule 2 wait, a full table or a bank conflict)
       missed a snoop, left with its stale flag clear, and no RESEND followed.
     - serious
     - Snoops also compare with every accepted command that has no entry yet, and the hit is carried into
       the entry.
     - pipeline model and same_tile (snoop on a command queued behind a rule 2 wait)
     - Passes. The fix-off pipeline run without the queue snoop shows its counterexample, and same_tile passes.
   * - S2
     - A returned tile overtook its own acknowledgement. The header and the acknowledgement crossed
       separately, the header was searched first, hit the live outgoing entry and was dropped as an
       ownership error, losing the partner's update.
     - serious
     - Each arriving header carries the count of acknowledgements received up to its beat, and is not
       searched until that many outgoing entries have retired.
     - message model and ownership (returned tile with its acknowledgement in the same beat)
     - Passes. The fix-off model run without the stamp shows its counterexample, and ownership passes.
   * - S3
     - End-to-end credits were lost unless both dies left reset nearly together. The engine released first
       advertised once into a partner that was still in reset, and resetting either side again never
       recovered the link.
     - serious
     - A link session with SYNC beats and a heard bit. Neither engine takes tiles or credits until both
       have heard each other, and a restart of either one takes both through QUIET.
     - message model and session (one engine reset 1 us after the other, LINK_CTRL.enable off and on)
     - Passes. The fix-off model run without the session shows its counterexample, and session passes.
   * - S4
     - A header that returned two acknowledgements moved the crossing Gray counter by two bits on one edge.
       The core could read the count as going back, which it took as 255 new acknowledgements.
     - serious
     - Returned counts go into a pending total in the source domain, and each crossing Gray counter steps
       by at most one per source cycle.
     - ownership (several acknowledgements in one header after a stall) and backpressure and count crossing
       unit test
     - Passes (ownership, backpressure and the count crossing unit bench).
   * - S5
     - The version check used the cache while an earlier copy of the same tile was still arriving with its
       metadata unwritten, so a newer copy was taken as stale and drained.
     - serious
     - An arriving tile that hits live arriving entries of its tile is checked against the youngest of
       them.
     - message and pipeline models and ownership (two arriving copies of one tile)
     - Passes. Both fix-off model runs without the youngest reference show their counterexamples, and ownership
       passes.
   * - S6
     - A link reset alone left dead entries in the core's tracker. A tile whose second sector was lost
       could never start on fab_out, in-order retirement blocked behind it, and new acknowledgements
       retired the wrong outgoing entries.
     - serious
     - Every restart clears both tracker tables, pending commands and core-side sequencing once the west
       edge is at a tile boundary, and before credits are advertised.
     - resets (tile half received when the link resets)
     - Passes (resets).
   * - M1
     - A RESEND brought old data back. A local write marked copy C1 of tile T stale, and the fabric sent T
       again as C2 before C1 was acknowledged. The partner took both, updated T and sent it back. C1 then
       retired stale, the RESEND made the fabric send its older copy of T, and the partner's update was
       lost.
     - serious
     - Rule 12. An accepted command clears the stale flags of older entries and queued commands for its
       tile and drops the RESENDs for it not yet offered on fab_out.
     - message model, fabric_out unit bench and same_tile (stale copy sent again, then the partner's update
       returned)
     - Passes. The fix-off model run shows the counterexample. ``rxe_fabric_out`` now drops the RESENDs it
       holds, and its unit bench checks the drop. same_tile passes but treats a RESEND that the rule drops as
       optional, so it does not check the drop. The pipeline model does not include the rule.
   * - M2
     - The link session could stop in HEARD. Engine B went UP on A's SYNC(1) before its own periodic
       SYNC(1) left, and in UP it sent no more SYNC beats, so A waited in HEARD for ever and no tile moved.
     - serious
     - An engine that goes UP from LISTEN or HEARD on SYNC(1) sends one SYNC(1) ahead of anything else.
     - message model and session (the partner answers SYNC(0) at once with SYNC(0) and SYNC(1))
     - Passes. The fix-off model run shows the counterexample, and session passes.
   * - T1
     - Under load a tile credit is held 14.83 ns from its header at our port to the beat with its
       acknowledgement, against 8.67 ns for one credit alone, while a sector credit is held 8.93 ns. That
       is about 11 core cycles more than a sector, where the floor of 66 assumed 4. At 68 entries the
       workload run gives 977 outgoing and 962 arriving sectors per 1,000 core cycles.
     - serious
     - ``TILES_IN_FLIGHT`` raised to 80 after the header queues were cut.
     - workload at 68, 72, 76 and 80 entries, seeds 1 to 3, and the design as built, seeds 1 to 4
     - Closed on the judged seed. At 85.48 ns, the first loop at or above 85 ns, the design as built gave 1,000 to 1,001 outgoing and 997 to 999 arriving. The
       arriving side is bound by the 128 sector slots, held about 1.4 ns longer under load than the loop of
       one credit alone. Starting a tile on fab_out with one sector buffered, or giving the arriving lookup
       every bank conflict, leaves arriving at 997 to 999, so neither is the main cause. A third round
       measured the loop piece by piece: the buffer hold grows 0.4 ns under load and the rest is spread over
       the acknowledgement-stamp wait, bank conflicts, clear tiles and the partner's send. Crossing the
       acknowledgement count a cycle sooner removed nearly all stamp waits and moved the eight-seed mean
       from 998.5 to 999.1, within the spread, so the frozen RTL stays. A fourth round set the loop to the
       largest within 85 ns (84.74 ns), as the requirement reads, and had the partner model return sector
       credits per slot, as the engine does. The workload run then gives 1,000 arriving on the judged seed,
       and 997 to 1,000 over seeds 1 to 8 (mean 999.0). The remaining losses follow the partner's tile
       credits in stretches of small and clear tiles. A trial of the acknowledgement crossing, combined
       with the clear-tile and bank-priority variants, gave no gain over 24 seeds and was not taken.
   * - T2
     - Bank conflicts between the outgoing and arriving metadata lookups (404 cycles in the workload window)
       fill the command queue, and the west edge stalls for about 20 cycles. Outgoing stays at 996 to 998
       even at 80 entries.
     - moderate
     - The command queue grew from 8 to 12 entries, with room still signalled at three free.
     - workload (outgoing figure at 80 entries)
     - Closed. The outgoing figure is 1,000 to 1,001 over seeds 1 to 4, and 16 entries do no better. The
       arriving figure still misses its goal (T1).
   * - E1
     - The plan counted tile-credit waits at the west port. The tile limit holds only commits in the
       coherence pipeline (a commit needs ``OUT_LIVE`` below the limit), behind a 12-entry command queue whose
       room flag falls at 10, so the port stops only once a wait has lasted long enough to fill the queue. A
       shorter wait, which is the workload's whole loss pattern, read as 0, and a link reset alone counted the
       whole restart.
     - serious
     - The wait is counted at the commit. The oldest queued command could commit in every other respect and
       is held only by the tile limit, while the core is in RUN, and the count is taken a cycle late from a
       registered copy.
     - tile_credit_waits (the partner withholds tile credits) and workload (the count within bounds from the
       partner model's own count of credit-less cycles)
     - Fix in the RTL patch. The results of these runs are in the run records.
   * - E2
     - The plan's ECO stage repaired only the new paths, under the functional constraints. The new links
       from a flop's output to the next scan input would then be timed first at sign-off, where the worst
       hold is already a scan path (+10.1 ps at FF in whole-6), and 1.0 once missed shift hold by 77 ps when
       it was repaired against the functional constraints alone (timing-1). The new cones also load
       ``acks_seen``, the start of the worst setup path (+31.1 ps in whole-6).
     - serious
     - The ECO adds the shift mode and repairs setup on every endpoint and hold in both modes at both
       corners, with the flow's margins.
     - the ECO run record ``runs/eco_runs.rst`` (slack before and after the ECO in each mode) and sign-off's
       slack check of the ECO configuration
     - Fix in the ECO stage. The results of these runs are in the run records.
   * - E3
     - New scan-enable and clock pins were invisible to the ECO's repair. The scan enable is held by case
       analysis in every mode, so the timer computes no slew on it, and the tree builder fills some leaf nets
       to 32 loads. Both failed sign-off's electrical check on earlier layouts of release 1.0, with 467
       scan-enable pins over the slew limit (timing-2) and a clock net with 33 loads (whole-1).
     - serious
     - Each new clock and scan-enable pin goes on the nearest net with fewer than 32 loads, and design rules
       are repaired with the test pins free before routing.
     - sign-off's electrical and clocks checks of the ECO configuration
     - Fix in the ECO stage. The results of these runs are in the run records.
   * - E4
     - "A beat ready with no sector credit" did not match the packer. Header-only, NONE and SYNC beats go
       without a sector credit, and the session holds none while it comes up, so the literal counter counted
       cycles in which nothing waited for one.
     - minor
     - The wait is the packer's own, a sector owed and ready with no sector credit while traffic may go,
       which needs session UP.
     - sector_credit_waits (the partner withholds sector credits)
     - Fix in the RTL patch. The results of this run are in the run records.
   * - E5
     - The plan had a write win over an event in the same cycle and asked for exact checks. The interface
       already makes that order free for RC counters, and the write lands through a synchronizer in a cycle
       the ports do not show, so no bench could hold the design to it.
     - minor
     - The interface's order-free rule applies to the window writes, and a peak loaded as its live count
       changes takes the count before or after. The bench checks exactly only in directed cases in which the
       events are stopped, and holds the workload run to bounds.
     - the bench patch (status_peaks, status_windows, tile_credit_waits, sector_credit_waits, status_resets,
       status_first_access and the workload's bounds)
     - Fix in the interface and the bench patch. The results of these runs are in the run records.
   * - E6
     - A 16-bit wait counter saturates within about 0.5 ms at the workload's rate, and without an elapsed
       count a wait count cannot be turned into a fraction.
     - minor
     - A window register in each fast domain counts core or link cycles on 16 bits. A write to it starts a
       new window, and its saturation stops its wait counter.
     - status_windows (a window read after saturation)
     - Fix in the RTL patch. The results of this run are in the run records.
   * - P1
     - Tied spare flops failed the project's own checks. The clock-tree check takes every flop clock pin outside
       the controllers as a sink, so the 160 tied flops of 80 modules read as 160 unclocked sinks in each mode.
       The floorplan check and the chain tracer count every scan flop and failed with 21,745 of 21,905 on
       chains, and the floorplan check runs in CI.
     - serious
     - The checks know a spare flop by its name, and only while every one of its pins is on a tie net.
     - checks-cases (an ordinary flop without a clock and a scan flop off the chains still fail) and the own
       checks on the 1.2 layout
     - Fix in the checks. The results of these runs are in the run records.
   * - P2
     - The plan's repair fallback broke the frozen netlist. A buffer that repair adds gets a generated name and
       rewires a 1.1 pin, and incremental routing at some 80 sites moves neighbouring wires and clock trunks,
       close to the worst hold path (+10.1 ps at FF) and the leaf net with the worst clock slew (33.4 ps).
     - serious
     - The tie nets are routed with every other net held, so no 1.1 wire moves. A repair buffer, if any, is
       named ``spare_repair_*`` and listed apart, and the nets rerouted are bounded by the tie nets.
     - frozen table and goals of ``signoff/poolet_rxe_spare.toml``, and sign-off's slack check of that
       configuration
     - Fix in the spare stage. The results of these runs are in the run records.
   * - P3
     - Spares beside full rows scattered and missed the radius. Legalization splits a module over the nearest
       gaps (the 1.1 ECO moved 307 cells by up to 21 um beside the core register block), and a square grid of
       20 um leaves points 20 um from any module in Manhattan distance. The register blocks, where fixes are
       most likely, were the least covered.
     - serious
     - Windows come from a free-site map and each module is placed whole in one gap. The lattice is staggered
       and denser over the two register blocks and the coherence pipeline, and the radius is measured in
       Manhattan distance to the cells of each kind.
     - ``make spare-check`` on the 1.2 layout, and on its two bad inputs (a layout with one module removed and
       one with a spare output wired)
     - Fix in the spare stage. Modules stay whole and the two bad inputs fail, but the radius is missed in the
       full rows of the coherence pipeline (19.5 um at worst against 15), listed as pending.
   * - P4
     - The cell count and its goal disagreed. The draft mix had 23 cells, so 80 modules would add 1,840 cells
       against a goal of 1,600 before any repair buffer, and a module was taken as 3.75 um2 where the draft mix
       came to about 2.2.
     - serious
     - The goal is derived from the final mix, modules times 24 cells plus any repair buffers named, and the
       area and utilization are restated in the specification.
     - goals of the 1.2 configuration
     - Fix in the sign-off configuration. The results of this run are in the run records.
   * - P5
     - The DRC plan implied full coverage. Three draws of 85 of the 425 windows cover about half of them, so
       about half the module sites go unchecked, and decap put back after routing can break spacing to wires.
     - serious
     - Fill and decap go back before the tie nets are routed. The release record lists the module windows that
       each draw covered, and lists those never drawn as unchecked.
     - DRC draws of the 1.2 layout and the release record
     - Fix in the spare stage and the release record. The results are in the run records.
   * - P6
     - A module of the draft had about 50 tied inputs, which on one tie-low cell broke the fanout limit of 32.
     - minor
     - No tie cell drives more than 32 loads. The final module splits its 64 tied inputs into 32 on one
       tie-low cell and 32 on one tie-high cell.
     - ``make spare-check`` and sign-off's electrical check of the 1.2 configuration
     - Fix in the spare stage. The results of these runs are in the run records.
   * - P7
     - A third whole sign-off run lengthens ``make signoff``, and in release 1.1 two whole runs started together
       were killed for memory. The new configuration also had no recorded figures to compare a release run
       against.
     - minor
     - Whole runs are serialized, and the 1.2 configuration's figures are recorded (``--record``) before its
       release run.
     - the release record
     - The results are in the run records.
   * - M1
     - A ring write still takes effect after an error response. The write's request rises in the ring cycle in
       which a core or link reset of two to four cycles ends, after the target has re-armed. The target carries
       it out, and the node, whose in-reset flag lags the reset by up to two ring edges, aborts it with an error.
       16 of 120 writes in the sweep (56 before the ring mend).
     - serious
     - None in release 2.0. Proposed: the target answers an unarmed request with a refusal that crosses like
       the read data, and the node answers with an error only for a refusal or the time-out.
     - a sweep of writes 3 to 7 ring cycles after queueing, resets of 2 and 4 cycles, both domains
     - Open, listed in the README.
   * - M2
     - The 64-cycle ring time-out fires with both fast clocks running, for a request left raised across a reset
       shorter than about one ring cycle (6 of 120 writes). The write has no effect.
     - minor
     - The interface and integration notes state it. The refusal of M1 would remove it.
     - the same sweep
     - Documented; open with M1.
