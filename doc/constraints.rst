=============================
Poolet-RXE timing exceptions
=============================

The block is timed in three modes, each from its own SDC in ``constraints/``: ``func``, ``shift`` and
``capture`` (see *Poolet-RXE specification*, section Test modes and clock controllers). Each SDC sets the
mode's test pins by case analysis, creates the clocks that the mode runs, and gives the port budgets of its
edges. Everything else that moves a path away from its plain single-cycle check is an exception, and every
exception is listed once in the table below. Sign-off's crossing check reads the same crossings from the
``[[crossing]]`` entries of ``signoff/poolet_rxe.toml``, which the table names where they apply.

None of the three modes has a multicycle path, a false path between two registers of one clock, or a clock
group. Each crossing between clocks keeps a bound, ``set_max_delay -ignore_clock_latency``, and gives up only
its hold check (``set_false_path -hold``). Every clock launches and captures on its rising edge, and no
register uses a falling edge.

The 500 ps bound on the crossings between the fast clocks comes from the Gray counts. A count that steps by one
code per source cycle changes one bit at a time, so a synchronizer reads either the old or the new value,
provided that two changes never arrive within one sampling window. With every bit of a bus within 500 ps,
below the 625 ps link period less skew, two successive changes land at least 125 ps apart at the destination
and at most one bit is in flight at any edge. The crossings that carry only levels and handshakes take the
same bound for simplicity.

Scan enable
===========

``dft_scan_en`` is held by case analysis in ``func`` and ``capture``, where it does not move, but not in
``shift``. It falls before every capture and rises after it, so in ``shift`` it is an input on ``scan_clk``
with the south budget, like ``dft_scan_in``, and the timer checks it at these pins:

* the ``SE`` pin of every scan flop, so that a change of scan enable takes effect at every flop on the same
  ``scan_clk`` edge,
* the enable of the scan-side clock gate in ``u_core_occ`` and ``u_link_occ``, as a clock-gating setup and hold
  check, so that a ``scan_clk`` pulse passes whole or not at all,
* the ``D`` pin of each controller's ``scan_on`` flop, which is clocked from the port.

The ring mux's scan-side gate is enabled by ``dft_test_mode`` alone, so scan enable does not reach it. Scan
enable also enters each controller's synchronizer on its functional clock, which has no clock in ``shift``, so no
mode bounds that wire.

Timing scan enable adds no path between registers. The kit's scan flop has a check on ``D`` without a condition
beside the ones that name ``SE``, so the functional paths into ``D`` pins, between domains too, are timed on
``scan_clk`` in ``shift`` however scan enable is held, and the flow repairs their hold. They are real only into the
ring flops, which capture on ``scan_clk`` while scan enable is low. A core or link flop gets a ``scan_clk`` edge
only while its controller's scan gate, and so scan enable, is high. Timing them anyway is only pessimistic and
needs no exception. No clock gate has its enable or test pin held at 1 in any mode, because the timer passes no
rising edge through such a gate and would leave its registers untimed.

Exceptions
==========

The cover column names the test that shows the guarantee holds: a unit testbench and its assertion (by the
text of its ``$error`` message), a run of the top-level testbench (``tb/runs.txt``), a sign-off check, or an
argument from the structure of the logic. Where nothing covers a guarantee, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 7 20 14 26 29

   * - Id
     - Mode
     - Exception
     - Launch and capture
     - Guarantee
     - Cover
   * - E1
     - func
     - Case analysis 0 on ports ``dft_test_mode``, ``dft_scan_en`` and ``scan_clk``.
     - Held, no edge.
     - Test pins tied low outside test. ``scan_clk`` may still run, but it reaches only the scan sides of
       the three clock muxes, which ``dft_test_mode`` low keeps closed.
     - Every top-level run but capture holds both test pins at 0 with ``scan_clk`` running. Unit bench
       ``occ_tb``, "scan pulses in functional mode" (none in 300 functional cycles with ``scan_clk`` running).
   * - E2
     - func
     - Case analysis 0 on ``ENA`` and ``SE`` of the scan-side clock gate in ``u_core_occ``, ``u_link_occ``
       and ``u_ring_clock_mux`` (``u_clock_mux.u_scan_gate.u_cell``).
     - Held, no edge.
     - ``SE`` is tied low in ``rxe_clock_mux``. ``ENA`` is ``scan_request & test_mode & ~func_seen_on``,
       an AND with ``dft_test_mode``, which E1 holds at 0.
     - Structure, as stated. ``occ_tb``, "scan pulses in functional mode".
   * - E3
     - func
     - ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``: max 500 ps, no hold check.
     - Asserted asynchronously at no clock edge. Released on the rising edge of the domain's own clock.
     - Reset bridge of each domain: asynchronous clear, release through two flops (``[[crossing]]`` reset,
       modes func).
     - Run ``+test=resets +seed=63``: each reset alone in mid-traffic, and an access in the first cycle after
       it ends. Sign-off crossings (reset scheme). Mutant 19 (first bridge stage stuck at 1) survives.
   * - E4
     - func
     - ``dft_trigger``, ``dft_scan_in``: max 4 ns, no hold check.
     - Tester, at no functional edge. ``dft_trigger`` is captured on ``core_clk`` and ``link_clk`` rising by
       ``u_test_sync.first_stage`` of each controller.
     - Two-flop trigger synchronizer (``[[crossing]]`` synchroniser, ``dft_trigger``). ``dft_scan_in``
       reaches only scan inputs, which scan enable low leaves unread.
     - ``occ_tb``, "capture pulses" (triggers at random phases of the functional clock). Scan inputs: sign-off's
       equivalence and rtl checks compare with ``dft_scan_en`` at 0.
   * - E5
     - func
     - ``dft_scan_out``: max 4 ns, no hold check.
     - Chain-end flops on their own clock. Read by the tester only in shift.
     - Tester strobes the scan outputs only in shift, whose constraints time them against ``scan_clk`` with
       the south budget.
     - Scan shift check of ``make checks`` (every chain flushed on the routed netlist). No functional cover
       is needed.
   * - E6
     - func, capture
     - ``core_clk`` to ``link_clk``: max 500 ps, no hold check.
     - ``core_clk`` rising: Gray count registers (write counts of the outgoing buffer and header queue, read
       counts of the arriving ones, the retired count), outgoing header entries and ``core_ready``.
       ``link_clk`` rising: two-flop synchronizers, or the header queue's head register.
     - Gray counts that step by one code per core cycle, into two-flop synchronizers. A header entry is
       written in the same edge that steps the Gray write count showing it. The head register loads the
       entry only once that count has passed the synchronizer, at least two link periods after the write,
       and the 500 ps bound has let the entry settle by then. The slot is written again only after the read
       count has crossed back. ``core_ready`` is a level into a synchronizer. In capture, the two
       controllers' pulses have no fixed alignment, so these paths are not captured at speed, and they keep
       the functional bound.
     - ``count_crossing_tb``, "Gray register changed" (one bit a cycle), "destination count went back" and
       "jumped". ``header_queue_tb``, "entry N" (order and data at 677.9 and 625 ps). ``tile_buffer_tb``,
       "wrong data" and "write count seen by the reader". ``flit_link_tb``, "acknowledgement count went from".
       The bound is met in sign-off's slack check (whole-6). In capture, nothing shows that the pattern
       generator masks the capturing flops.
   * - E7
     - func, capture
     - ``link_clk`` to ``core_clk``: max 500 ps, no hold check.
     - ``link_clk`` rising: Gray count registers (acknowledgements, buffer and header counts of the other
       sides), arriving header entries, ``link_up``, ``partner_tiles``. ``core_clk`` rising: two-flop
       synchronizers, or the head register.
     - As E6, one step per link cycle. ``partner_tiles`` changes only before ``link_up`` rises in a session,
       and the core uses it only once it has seen ``link_up`` through its synchronizer. In capture, not
       captured at speed, for the same reason as E6.
     - As E6. ``link_session_tb``, "advertisement taken in UP" (``partner_tiles`` holds in UP).
       ``flit_link_tb``, "advertisement".
   * - E8
     - func
     - ``ring_clk`` to ``core_clk`` and to ``link_clk``: max 500 ps, no hold check.
     - ``ring_clk`` rising: the ring node's request, write flag, address and data. ``core_clk`` or
       ``link_clk`` rising: the request synchronizer, then the target's registers.
     - Four-phase handshake. Address, direction and write data are set before the request rises and held
       until the acknowledge falls (``[[crossing]]`` qualified, ``u_reg_ring.access_*``). A target takes a
       request only after it has seen the request low since its own reset, so a request left high across a
       short reset starts no access after it; it refuses that request instead (E9).
     - ``reg_ring_tb``, "request record changed while pending" and "request raised while acknowledge is
       high". Run ``+test=ring +seed=8``, with ``+test=ring_reset_writes`` for writes racing a reset of their
       domain.
   * - E9
     - func
     - ``core_clk`` and ``link_clk`` to ``ring_clk``: max 500 ps, no hold check.
     - ``core_clk`` or ``link_clk`` rising: the target's acknowledge and refusal, read data and the reset
       bridges' second stage. ``ring_clk`` rising: synchronizers, then the ring node's response register.
     - Four-phase handshake. The target loads its read data only as it raises its acknowledge, and the data
       has no reset, so it is stable while the ring node's synchronized acknowledge is high, also after a
       reset of the target's domain has cleared the acknowledge itself. The refusal and the in-reset level
       are each a level from one register into a two-flop synchronizer.
     - Run ``+test=ring +seed=8`` (every read answer compared, including a domain in reset), with
       ``+test=ring_reset_reads`` for reads racing a reset of their domain. ``reg_ring_tb``, "refused access",
       with modelled targets that refuse a request raised across their reset. ``reg_ring_tb`` uses modelled
       targets, so no assertion checks that the RTL targets hold their read data while acknowledging.
   * - E10
     - shift
     - Case analysis 1 on ``dft_test_mode``, 0 on ``core_clk``, ``link_clk`` and ``ring_clk``.
     - Held, no edge.
     - Test mode is static for a whole test session. The capture sequence of the integration notes never
       moves it, it changes only at entry and exit while ``scan_clk`` is low, and after entry the muxes keep
       ``scan_clk`` off the flops until their handover is done. The functional clocks are taken as stopped.
       Where they run (the integration notes ask for ``core_clk`` and ``link_clk`` throughout a test), they
       clock only the controllers' synchronizers, because the functional side of each mux is shut (E11).
     - Run ``+test=capture +seed=9``: in shift, with ``core_clk`` and ``link_clk`` running, "an output
       changed ... away from a scan_clk edge" never fires, on the RTL and in sign-off's gatesim on both
       netlists. ``occ_tb`` enters test mode 16 times at random phases and leaves it while ``scan_clk`` is
       low.
   * - E11
     - shift
     - Case analysis 0 on ``ENA`` and ``SE`` of the functional-side clock gate in ``u_core_occ``,
       ``u_link_occ`` and ``u_ring_clock_mux`` (``u_func_gate.u_cell``).
     - Held, no edge.
     - ``SE`` is tied low. Ring mux: ``ENA`` is an AND with ``~dft_test_mode``. Core and link controllers:
       ``ENA`` is ``func_request & ~scan_seen_on``, and the scan-side gate opens only while ``func_seen_on``
       is low, so a ``scan_clk`` edge reaches the tree only while this enable is 0, whichever way scan enable
       stands. The functional side opens only for the capture pulses, after a trigger that the tester raises
       at least one ``scan_clk`` cycle after scan enable has fallen.
     - Ring: structure. Core and link: ``occ_tb``, "functional pulses in shift" and "trigger during shift"
       (functional clock running). Run ``+test=capture +seed=9`` as in E10.
   * - E12
     - shift, capture
     - Case analysis 0 on ``u_ring_clock_mux.u_func_status_sync.first_stage*/D``.
     - Held, no edge.
     - In test mode the ring mux's functional gate enable is 0, so its status flop ``func_on`` falls on the
       first ``ring_clk`` edge after ``dft_test_mode`` rises and stays low. This needs ``ring_clk`` to run for
       at least one cycle in test mode.
     - Unit bench ``ring_clock_mux_tb`` (``make unit``), the mux wired as the ring wires it: "functional status
       ... at the scan-side synchronizer" fires if the status is not 0 at any ``scan_clk`` or ``ring_clk``
       edge from the first ring edge in test mode on, over twelve entries at random phases, and every scan
       edge and no ring edge reaches the output. Seen to fail with ``+broken_request``. The scan shift check
       of ``make checks`` also shifts the ring flops after the clocks have run in test mode. No bench stops
       ``ring_clk`` before test mode.
   * - E13
     - shift
     - Functional ports and resets (inputs and outputs): max 4 ns, no hold check.
     - Held by the tester, no edge.
     - The tester holds every functional input and reset still while shifting, and does not strobe the
       functional outputs.
     - Tester rule (*Poolet-RXE integration notes*, section Scan and test). The scan shift bench holds them.
   * - E14
     - capture
     - Case analysis 1 on ``dft_test_mode``, 0 on ``dft_scan_en`` and ``ring_clk``.
     - Held, no edge.
     - Test mode is static in a test session (E10). Scan enable falls at least one ``scan_clk`` cycle before
       the trigger rises and rises at least one cycle after it, so it is still around the pulses. Its own
       edges are timed against ``scan_clk`` in shift. ``ring_clk`` is not used in test mode, because the ring
       flops capture on ``scan_clk``.
     - Run ``+test=capture +seed=9``.
   * - E15
     - capture
     - Case analysis 0 on ``ENA`` and ``SE`` of the scan-side gate in ``u_core_occ`` and ``u_link_occ``, and
       of the functional-side gate in ``u_ring_clock_mux``.
     - Held, no edge.
     - ``SE`` tied low. Core and link: ``ENA`` is an AND with ``dft_scan_en``, held at 0. Ring: an AND with
       ``~dft_test_mode``.
     - Structure. ``occ_tb``, "scan edges after scan_en fell".
   * - E16
     - capture
     - Functional inputs and outputs: max 4 ns, no hold check (``[[crossing]]`` static).
     - Held by the tester, no edge.
     - The tester holds every functional input from the last shift cycle until after the two pulses, and
       does not strobe the functional outputs.
     - Tester rule only. Sign-off lists the static crossing with its reason and does not verify it.
   * - E17
     - capture
     - ``core_rst_n``, ``link_rst_n``, ``ring_rst_n``: max 4 ns, no hold check (``[[crossing]]`` other).
     - Held by the tester, no edge.
     - In test mode each bridge passes its reset port straight through, and the tester holds it inactive
       during the capture.
     - Tester rule only. Sign-off lists the crossing and does not verify it.
   * - E18
     - capture
     - ``dft_trigger``, ``dft_scan_in``: max 4 ns, no hold check. ``dft_scan_out``: max 4 ns, no hold check.
     - Tester, at no edge of ``core_clk`` or ``link_clk``. Trigger captured as in E4.
     - As E4 and E5. The scan outputs are strobed only while shifting, after the pulses.
     - ``occ_tb``, "capture pulses". Run ``+test=capture +seed=9`` (pulses per trigger, see the capture
       record in ``runs/``).
   * - E19
     - capture
     - ``scan_clk`` to ``core_clk`` and ``link_clk``, and back: max 500 ps, no hold check.
     - ``scan_clk`` rising: the ring node's request, address and data, and the muxes' ``scan_on``.
       ``core_clk`` or ``link_clk`` rising: the request synchronizers, the targets' acknowledgements,
       refusals and read data, the muxes' ``func_on``.
     - As E8 and E9, with the ring on ``scan_clk``. Each mux's status flop crosses into the other side's clock
       through a two-flop synchronizer whose reset is tied off. ``scan_on`` enters it through an AND with
       ``dft_test_mode``, which is static in a test session (``[[crossing]]`` synchroniser, ``func_on``, and
       synchroniser gated by ``dft_test_mode``, ``scan_on``).
     - As E8 and E9, run in functional mode only. ``occ_tb`` enters and leaves test mode at random phases
       ("clk_out rose ... with no source edge", pulse widths).

The payload of the tile buffers crosses inside the two-clock SRAMs, which take their write and read clocks on
separate pins and have no timing arc between them, so no exception covers it. A slot is read only after its
write count has crossed (E6, E7), and ``tile_buffer_tb`` checks the data of every sector.
