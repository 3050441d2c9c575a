Main bench at a release
=======================

A release run of sign-off (``signoff run --release``) counts only the design's own bench, the eleven runs of
``design.json``, and not the ``[[extra_bench]]`` of ``signoff/poolet_rxe.toml``. We therefore measured the
mutant draws with the main bench alone, from a copy of the configuration without that table, kept in the build
folder. Three draws were run: the one sign-off judges (default seed) and two review draws, ``--seed 2`` and
``--seed 3``. The bars are 26 of 30 over all modules and 14 of 20 in control logic.

Before and after
----------------

=============  ====================  ====================  ==========================================
Draw           before (main alone)   after (main alone)    runs
=============  ====================  ====================  ==========================================
judged         26 / 30, 19 / 20      30 / 30, 19 / 20      fn-2 (derived), rel-mut-1
``--seed 2``   20 / 30, 17 / 20      26 / 30, 19 / 20      mut-2, rel-mut-2
``--seed 3``   23 / 30, 17 / 20      28 / 30, 18 / 20      mut-3, rel-mut-3
=============  ====================  ====================  ==========================================

The judged "before" comes from fn-2's ``mutants.csv``, in which only mutants 3 and 15 were caught by the extra
run and no other; mut-2's catches were all by main runs, so its figures hold for the main bench alone.
mut-3 is the seed 3 draw on commit 4a33361 with the main bench alone. The "after" runs are on commit
7152b41, whose configuration has no ``[[extra_bench]]`` left (below), so they ran it as committed. In rel-mut-3
sign-off's proof replaced control mutant 91, which had survived mut-3 undecided.

What the bench now reads back
-----------------------------

Most survivors changed one bit of something that no run compared exactly. The new steps are:

* Reset release to the edge. A beat on ``d2d_rx_`` or a ring word registered on the second edge after its reset
  port rises is refused (no credit, not forwarded), the one on the third edge is taken, and ring words that
  stream into a ring reset stop on its first edge. After a core reset alone, the SYNC(0) of LISTEN leaves on
  link edge 5 after core edge 262. These numbers are now in *Poolet-RXE interface* (section Clocks and resets)
  and *Poolet-RXE specification* (sections Core restart and Link session), and the bench holds them exactly.
  This caught judged 19 and seed 2's 110, which let the core leave reset one or two cycles early, and seed 3's
  16, whose ring bridge entered reset a cycle late.
* Leaving UP. With the west edge idle and ``LINK_CTRL.enable`` cleared, ``fab_in_ready`` falls on core edge 5
  after ``link_up`` falls, two link edges after the SYNC(0) of the QUIET entry. Judged 9, which cut the hold of
  ``link_up`` from four link cycles to two, makes it fall on core edge 3.
* Test mode on the ports. In capture the ring node forwards words on ``scan_clk`` (seed 2's 20, the ring's scan
  gate). In shift, 800 ``scan_clk`` cycles with ``dft_scan_in`` toggling must move some output of each fast
  domain: on the RTL and the synthesized netlist the domain's own logic moves them, and on the routed netlist
  the chains do, since the valid, ready and credit registers sit at most 442 places down their chains (as
  traced on that layout). A domain
  whose scan clock gate stays shut moves none (judged 3 and 15, seed 3's 13).
* Exact counts. A second session in which the partner advertises 68 tiles is filled to exactly 68 (seed 2's
  12); the outgoing buffer is filled to exactly 128 sectors behind 128 sent, with the partner's returns held
  (seed 2's 6).
* Versions and the write buffer. Arriving copies at versions 55 and AA in every arriving slot are read back
  through our next copy (seed 2's 2, a single slot); a second copy at the same version is drained, with the
  first in every slot (seed 3's 29) and at offsets of -8 to +5 link cycles from the first one's retirement, so
  that its check meets the metadata write as it enters the write buffer (seed 2's 26). A snoop on an arriving
  tile during its delivery is tried with the tile in every arriving slot, and our next copy must miss (seed 2's
  104, which inverted the snoop flag of the arriving search).
* Sequences at the west edge. Four-sector tiles with a 16-cycle gap inside the tile (seed 2's 3, which let the
  packer read a slot a cycle early), an arriving tile's command waiting in the ``fab_out_`` skid when our command
  for the tile is taken (seed 3's 3), and tiles sent back after a full command queue has drained (seed 3's 7,
  which left a stale command valid past the queue's tail).

Survivors
---------

=======  ======  ============================================================================================
Draw     Mutant  What it changes, and why it survives
=======  ======  ============================================================================================
judged   108     Drops the core reset of the tracker's arriving head pointer. The restart's clear step loads
                 it after every reset, and no arriving header is taken before the restart runs.
seed 2   5       Inverts bit 1 of the arriving buffer's read count as it crosses to the link side, so the
                 count is off by two. The packer uses it only as a two-bit step against its own last copy,
                 and adding 2 modulo 4 to both leaves the step as it was. The link side's free count of that
                 buffer is unused.
seed 2   14      Holds bit 0 of the outgoing header queue's fill count at 1. Room is a count of at most 13,
                 and since 13 is odd, the count with bit 0 set is at most 13 exactly when the count itself
                 is.
seed 2   24      Takes a busy slot 7 of the metadata write buffer as free. That choice is made only when
                 slots 0 to 6 are all busy and a write needs a slot, a ninth entry, which the almost-full
                 stop at five never lets in (the RTL's own assertion holds entries plus new writes within 8).
seed 2   28      Holds bit 39, the clear-color index, of one arriving entry's fields at 1 on its way into the
                 metadata cache. Lookups read only valid, tile and version, so the stored fields never reach
                 a port.
seed 2   93      Rewrites slot 7's word of the write buffer in every cycle. Slot 7 holds a write only when
                 slots 0 to 6 are all busy, and a debug build of the bench saw at most six entries. A
                 weakness of the bench.
seed 3   4       Holds bit 1 of the outgoing buffer's free count at 0. The west edge only asks whether the
                 count is at least 4, and clearing bit 1 never takes a count of 4 or more below 4.
seed 3   23      Compares the arriving table's live count with 64 instead of 80 where the tail entry is
                 loaded. It shows only with 64 arriving entries live, but allocation stops while the skid (4)
                 and the delivery queue (8) are full and a delivered tile retires within a few cycles, so
                 about 15 at most are live.
seed 3   97      Stops withholding ``fab_in_ready`` for a cycle when one sector is owed, so a closing west
                 edge can take the first transfer of one more tile. The bench checks that the edge closes
                 after ``CORE_CTRL.west_enable`` is cleared, not that it closes at the first boundary after
                 the write, whose core edge the ports do not show. A weakness of the bench.
seed 3   100     Drops ``restart_drain`` for the one CLEAR cycle of a restart. By then ``rxe_fabric_out`` has
                 dropped its queued RESENDs and starts nothing without ``link_up``, and the buffer drain goes
                 on a cycle later.
=======  ======  ============================================================================================

None of these is proved by sign-off. Each argument rests on the RTL as written.

Run time and netlists
---------------------

The eleven main runs took 2.4 s together in rel-bench (124 us simulated), against 3.4 s (95 us) in fn-2, well
under the 40 s that sign-off allows; wall time moves with the machine's load, so the simulated time is the better
measure. rel-bench is ``signoff run signoff/poolet_rxe.toml --only design,bench,coverage -j 3`` on 7152b41: every
run passes, and coverage stays at 100% of lines and branches. rel-gates ran every main run on the synthesized
netlist (``make synth`` of the same RTL) and on the routed DEF on which whole-5 ran, from three random starts and
from all ones: 22 of 22 pass, in 495 s. In the routed netlist the shift moves 818 outputs in each fast domain, all
through the chains; in the synthesized one, which has no chains yet, it moves them as the RTL does (1 in the core
domain, 808 in the link domain).

The ``[[extra_bench]]`` run, the capture run with ``+shift_function``, caught no mutant in any of
the three draws that the main bench missed (each survivor above was run with it), and coverage is 100% without
it, so it is gone from ``signoff/poolet_rxe.toml``. It stays in ``tb/runs.txt``, so ``make bench`` still runs the
stricter shift check on the RTL.

Not checked: the scan shift of the routed netlist relies on chains of at most 678 flops, as traced on the current
layout. A layout whose chains grew past 800 would need a longer shift in the capture run.
