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
1,000 arriving sectors per 1,000 core cycles at the 84.74 ns loop, and ``make model`` passes all 22 of its runs, each fix-off run with its counterexample. The unit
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
in simulation. Both are fixed in release 2.0's final RTL, by the refusal of a request raised across a reset.

H1 to H4 come from the mend of release 2.0's arriving throughput with a partner that sends each TILE header in
the beat of its first sector (*Poolet-RXE specification*, section Measured loop cover). H1 is the failing case
as the workload run shows it. H2 was found in the first version of the mend before its layout, by the pipeline
model and, in a directed case, by a review of that version that worked cases through the RTL; H3 by the
reference model in the backpressure run. H4 comes from the same review's trial synthesis of the coherence
unit.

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
     - A ring write still takes effect after an error response. The write's request rises in the ring cycle in
       which a core or link reset of two to four cycles ends, after the target has re-armed. The target carries
       it out, and the node, whose in-reset flag lags the reset by up to two ring edges, aborts it with an error.
       16 of 120 writes in the sweep (56 before the ring mend).
     - serious
     - The target refuses a request that it saw raised across its own reset; the refusal crosses back like the
       acknowledge, and once the request is raised the node ends the access only on the acknowledge, the
       refusal or the time-out.
     - ``ring_reset_writes``: writes with the reset 3 to 7 ring cycles after queueing, resets of 2, 4 and 11
       cycles, both domains (180 writes); ``reg_ring_tb``
     - Fix in the RTL. The results are in the run records.
   * - M2
     - The 64-cycle ring time-out fires with both fast clocks running, for a request left raised across a reset
       shorter than about one ring cycle (6 of 120 writes). The write has no effect.
     - minor
     - The refusal of M1 answers such a request as soon as the target is out of reset.
     - the same sweep, with every write answered within 48 ring cycles
     - Fix in the RTL. The results are in the run records.
   * - H1
     - With the partner sending each TILE header with its first sector when it holds a sector credit, and
       returning acknowledgements in its next beat, tiles of one to three sectors gave 1,000 outgoing and 987
       arriving (seed 1), and the judged run 986 arriving. The header waited for outgoing retirement to reach
       its stamp, lost half of its bank conflicts, and passed an empty delivery skid, while its first sector
       held a slot.
     - serious
     - The owner search masks the outgoing entries that the stamp acknowledges, so the header does not wait.
       A decided header bypasses the empty skid. The arriving lookup wins a bank conflict unless the outgoing
       one lost the last three or the command queue holds more than six commands.
     - workload (two-sector tiles, judged), ``make throughput-mixes``, latency (seven acknowledgements in the
       header's beat), ``coherence_tb`` (``stamp_mask``), pipeline model (``pipeline_no_acked_mask``)
     - Fix in the RTL. The judged run gives 1,001 and 1,000; tiles of one to three sectors stay 1 to 2 short
       arriving (run record *Throughput with headers sent with their first sector*).
   * - H2
     - Retirement that runs up to the head header's stamp leaves the retired count ahead of the crossed
       acknowledgement count. With the old compare (crossed count not equal to the retired count) the next
       edge then retired an entry that the partner had not acknowledged.
     - serious
     - The crossed count is compared serially: retirement from it only while it is 1 to 127 ahead, and no
       look-ahead for the issue check while the retired count is ahead.
     - pipeline model with the crossed count (``pipeline_no_serial_retire``), ``coherence_tb`` (``stamp_ahead``)
     - Fix in the RTL before its layout; the results are in the run record. The review's directed case (three
       live tiles, a stamp ahead of the crossed count) passes on the mended RTL.
   * - H3
     - A snoop hit two live copies of one tile, one of which the reference model had seen acknowledged. The
       model kept an optional and a required RESEND and took the engine's first RESEND as both, so the
       second RESEND failed the backpressure run.
     - minor (testbench)
     - The next RESEND for the same tile may stand for the second copy.
     - backpressure (seed 7)
     - Fix in the reference model; passes.
   * - H4
     - Timing of the mend: the mask decode fans the retired count and the outgoing head out to 80 compares, and
       the bypass sends the combinational drain decision into the delivery queue. A trial synthesis of the
       coherence unit alone, with assumed port budgets, missed 678 ps by 79 ps at ``deliver_drain``.
     - minor (timing risk)
     - None in the RTL. The flat layout closes with the unit's paths in place; the review's alternatives (an
       acknowledgement number per outgoing entry, only registered signals into ``rxe_fabric_out``) stand if it
       should not.
     - flow-22 and whole-10
     - Flow setup +9.5 ps on the core clock (the retired count through the issue check to a bank), sign-off
       slack 60 of 60.
