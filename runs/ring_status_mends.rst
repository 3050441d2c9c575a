Ring accesses at a reset, link read data, and the tile-credit wait
==================================================================

Runs ``bench-ring``: the top-level bench built in Verilator with C++ optimization off, on the RTL before each
change and after it, with the same bench. Each "before" is the new case on the previous commit's RTL.

Causes and fixes
----------------

A ring write answered with an error because its domain entered reset could still be carried out after the reset.
The ring node drops its request once the synchronized in-reset flag rises, but a reset of a few fast cycles ends
before that, and the target's request synchronizer, reset with its domain, saw the stale request afterwards. Both
request synchronizers now reset to 1, and each target takes a request only after it has seen it low since its
reset (288fa97). With the reset value left at 0 the write case still failed 55 times, so both parts are needed.

A link-register read racing a link reset could return data 0 without an error, because the link block reset its
read data with its acknowledge and the ring node took the data while its synchronized in-reset flag was still
low. The link block's read data now has no reset and loads only as the acknowledge rises, as the core block's
does, so the read-data crossing's reason holds (d280236).

``TILE_CREDIT_WAITS`` counted cycles in which the head command waited under rule 2 at the tile limit, because the
issue check kept the head out of the lookup and its rule 2 hit was never found. A two-flop record of the outgoing
search on the head now leaves those cycles out (3af7728).

Results
-------

=====================================================  =============================================  ==========
case (run)                                             before                                         after
=====================================================  =============================================  ==========
``ring_reset_reads`` (ring run): reads swept across    ``BENCH FAIL`` read racing a link reset of 2   BENCH PASS
the acknowledge, resets of 2, 8 and 11 cycles          cycles: data 0000 without an error,
                                                       expected 0001 (28 failures)
``ring_reset_writes`` (ring run): writes swept         the write got an error response, and the       BENCH PASS
across the request, resets of 2, 4 and 11 cycles       register reads 0007 after the reset, expected
                                                       0050 (55 failures, 26 core and 29 link)
``rule_two_waits`` (status run)                        ``TILE_CREDIT_WAITS`` reads 654, expected 0    BENCH PASS
=====================================================  =============================================  ==========

Both ring cases also make an access in the first cycle after each reset. The twelve sign-off runs took 4.7 s
together after the change.

Refusal of a request raised across a reset
------------------------------------------

Run ``bench-ring2``, built the same way: the ring run (``+test=ring +test=ring_reset_writes
+test=ring_reset_reads +seed=8``) on release 2.0's first RTL (commit 8ab5470) and on the RTL with the refusal,
with the same bench.

The mend above left one window. A write whose request rose in the ring cycle in which a core or link reset of two
to four cycles ended reached a target that had already re-armed, so the target carried it out, while the node,
whose in-reset flag lags the reset by up to two ring edges, dropped the request and answered with an error. And a
request left raised across a reset shorter than about one ring cycle was never answered by the target, so it ran
into the 64-cycle time-out with both clocks running. Now a target that sees a request high, once its request
synchronizer holds a real sample after the reset (two flops counting the cycles since the reset), and has not
seen it low since that reset, refuses it. The refusal is a register of the target's domain, crosses back through
a two-flop synchronizer of its own and stays until the request falls. Once it has raised a request, the node ends
the access only on the acknowledge, the refusal or the time-out; the in-reset flag is read only before the
request is raised.

The ``ring_reset_writes`` sweep now starts the pulse 3 to 7 ring cycles after the write is queued (3 and 6 to 7
are new), at offsets of 0 to 5 domain cycles, with resets of 2, 4 and 11 cycles in both domains: 180 writes. Each
write and each racing read must also be answered within 48 ring cycles.

=====================================================  =============================================  ==========
case (run)                                             before                                         after
=====================================================  =============================================  ==========
``ring_reset_writes`` (ring run): 180 writes           ``BENCH FAIL``, 24 failures (13 core, 11       BENCH PASS
                                                       link): 17 writes answered with an error that
                                                       took effect (reset pulse 3 ring cycles after
                                                       queueing, lengths 2 and 4), 7 answered after
                                                       70 ring cycles by the time-out
=====================================================  =============================================  ==========

After the change, 39 of the 90 writes in each domain got an error response, each without effect, and all 72
racing reads completed with their value. The unit bench ``reg_ring_tb`` now models targets that refuse a request
raised across their reset, and adds three cases: a reset that ends while the access waits (refused, error within
30 cycles, no access), a reset longer than the time-out (error after 64 cycles, no access), and an in-reset flag
that rises while the access waits for a target that carries it out (answered without error). With the node's old
rule (the in-reset flag ends a waiting access) the bench fails at the second case.

Not covered
-----------

All 72 racing reads completed with the right value, so the error path of a read racing a reset is not exercised
at the top; ``reg_ring_tb`` takes it with modelled targets. The ring's own two-cycle reset has no case of its
own. No case resets the ring and a fast domain together while an access waits. The rule 2 exclusion relies on the outgoing search
running on the head in every cycle with nothing issued. Mutants of the new flops were not run apart from
sign-off's draw.
