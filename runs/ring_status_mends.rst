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

Not covered
-----------

After the change all 72 racing reads completed with the right value, so the error path of a read racing a reset
is not exercised. A reset shorter than about one ring cycle (the two-cycle minimum among them) now leaves a
request raised across it waiting for the 64-ring-cycle time-out and its error response, which the interface
allows. The ring's own two-cycle reset has no case of its own. The rule 2 exclusion relies on the outgoing search
running on the head in every cycle with nothing issued. Mutants of the new flops were not run apart from
sign-off's draw.
