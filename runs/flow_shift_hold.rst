Hold in shift mode, margins and port buffers
============================================

Runs ``flow-3`` (``make final FLOW_RESULTS=build/flow_fix`` with the flow of commit 808b909 on the RTL of a7cfb9e)
and ``timing-2`` (``signoff run --only slack,electrical`` on flow-3's routed design, with the configuration's
[files] pointed at that folder). They answer the misses of timing-1.

Cause and fix
-------------

timing-1 missed hold in shift mode by up to 77 ps, all from ``dft_scan_in`` into the first flop of each chain,
because the flow repaired hold against the functional constraints alone. One functional hold endpoint missed by
0.8 ps where the flow had seen +0.2 ps, and 28 ports met logic with no buffer. The flow now loads the shift
constraints as a second mode at both corners before the hold repairs after the tree and at global route, keeps
10 ps of hold margin instead of 5, repairs slew with a 20% margin, gives each SRAM clock pin its own buffer beside
its leaf driver (hung straight on a leaf, the pin took that leaf to about 250 ps of slew at SS), and buffers every
switching port that ``buffer_ports`` left bare. A first try with margins of 15 ps left the flow at -1.7 ps setup
and ``link_rst_n`` unbuffered; the second is the one committed.

Before and after
----------------

=========================================  ========================  ========================
figure                                     flow-1 / timing-1         flow-3 / timing-2
=========================================  ========================  ========================
cells after tree and repair                135,088                   141,585
utilization                                69%                       70%
flow setup core / link / ring (ps)         +9.1 / +6.8 / +213.2      +12.1 / +33.9 / +190.9
flow hold core / link / ring at FF (ps)    +0.2 / +5.6 / +4.7        +9.7 / +10.0 / +10.5
flow shift hold SS / FF (ps)               not timed                 +22.1 / +9.7
sign-off setup, worst (ps)                 met                       +16.5 (func and capture, SS)
sign-off hold, worst (ps)                  -77.3 (shift, SS)         +1.9 (shift, FF)
sign-off slack items                       55 of 60                  60 of 60
sign-off port buffers                      28 ports bare             pass
sign-off slew                              263 pins at SS            467 at SS, 169 at TT, 25 at FF
=========================================  ========================  ========================

Open
----

Every remaining slew miss is on the scan-enable tree or a rebuffer cell on it. Those nets are constant under case
analysis in every mode, so the flow's timer computes no slew on them and its repair never touches them, while
sign-off checks them. In a scratch session, lifting the case analysis on ``dft_scan_en`` and ``dft_test_mode``
around ``repair_design`` took the SS slews to none over the limit with 109 buffers; that has not been through the
flow or sign-off. Shift hold at sign-off (+1.9 ps) is about 8 ps worse than the flow's own reading (+9.7 ps), so the
hold margin may need to grow further.
