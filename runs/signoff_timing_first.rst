First sign-off timing
=====================

Run ``timing-1``: ``signoff run signoff/poolet_rxe.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
on the routed design of flow-1 (RTL of commit 30b248b), in all three modes at SS, TT and FF, with parasitics
extracted by sign-off. About 26 minutes for each of slack and electrical on 4 cores.

What it showed
--------------

Setup is met in every mode at every corner. Hold and the electrical rules are not.

======================  =====================================================================================
item                    result
======================  =====================================================================================
setup, all modes        met
hold/func/FF            -0.8 ps on one endpoint (a tracker scan input, ``arr_fields[19][33]`` to
                        ``arr_fields[63][40]``/SI)
hold/capture/FF         the same endpoint
hold/shift/SS, TT, FF   -77, -61 and -52 ps on 16, 33 and 64 endpoints, all from ``dft_scan_in[0]``
slew at SS              263 pins over 150 ps, worst 287 ps on a pair of rebuffer cells
slew at FF              the arriving buffer's read clock pins at 150 to 158 ps
port buffers            28 ports (``cfg_in_data`` and others) meet logic with no buffer between
======================  =====================================================================================

Lines from the report::

    fail hold/shift/SS: -0.077256 ns (at least 0), dft_scan_in[0] to u_fabric_out.u_delivery_queue.entries[5][40]$_DFFE_PP_/SI; 16 of 51119 endpoints miss
    fail slew/func/SS: 263 pins over; worst rebuffer2037/A 0.287 ns (at most 0.15)
    fail port_buffers: 28 ports meet logic with no buffer or pad between: cfg_in_data[0], ...

Diagnosis
---------

The flow repairs hold against the functional constraints only, so the scan input's short path into the first
flop of chain 0 is never seen; the fix is a hold repair pass with the shift-mode constraints, or a delay cell at
each scan input. The one functional hold miss is a scan shift path inside the tracker, left at +0.2 ps by the
flow's own analysis and -0.8 ps by sign-off's extraction, so the flow's hold margin must grow. The slew misses
come from repair chains that the flow's design-rule repair leaves at SS, where the constraint's 150 ps limit is
tighter than the library's. The ports lack buffers because the flow leaves port buffering out.

These runs were not repeated on flow-2; the same causes stand there.
