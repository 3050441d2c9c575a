Runs
====

One row for each layout or sign-off run that decided something. Slack is in ps at SS for setup and FF for hold,
worst over the functional clocks; TNS is the sum of negative setup slack. Area is standard cells and macros.

=========  ========  ==============  ======  ====  =========  ==============  =========  =========  =========================
run        commit    stage reached   WNS     TNS   hold WNS   overflow (GR)   DRC        area um2   record
=========  ========  ==============  ======  ====  =========  ==============  =========  =========  =========================
flow-1     30b248b   GDS             +6.8    0     +0.2       130 tracks      0          27,363     flow_first_full.rst
timing-1   30b248b   timing          met     0     -77.3      (flow-1)        (flow-1)   (flow-1)   signoff_timing_first.rst
flow-2     366a0e1   GDS             +2.7    0     +6.1       150 tracks      0          27,699     this table
flow-3     808b909   GDS             +12.1   0     +9.7       217 tracks      0          27,966     flow_shift_hold.rst
timing-2   808b909   timing          +16.5   0     +1.9       (flow-3)        (flow-3)   (flow-3)   flow_shift_hold.rst
=========  ========  ==============  ======  ====  =========  ==============  =========  =========  =========================

flow-1 was run from the working tree at 18:44 on 2026-12-20, whose RTL equals commit 30b248b. flow-2 is the flow
of ``make ci`` from a clean clone of commit 366a0e1, whose RTL equals a7cfb9e (the throughput fixes); it differs
from flow-1 by those RTL changes alone. timing-1 is ``signoff run --only slack,electrical,clocks,sdc,constrained,
exceptions`` on flow-1's routed design; its hold figure is shift mode at SS, from ``dft_scan_in``.

flow-3 ran the flow of commit 808b909 in its own results folder before that commit was made; the CI run of that
commit from a clean clone gave the same cell counts, slack and overflow to the last digit. timing-2 is sign-off's
slack and electrical checks on flow-3.

The bench's workload runs have their own record, workload_throughput.rst.
