Core coherence pipeline
=======================

The core domain keeps three things in step: the metadata cache, the tables of
tiles in flight and the pending local writes seen as snoops. Three units do the
work. ``rxe_coherence`` holds the command queue, the outgoing lookup and the
arriving check, retirement, RESEND, the restart sequencer and the core
registers. ``rxe_tracker`` holds the two tables of tiles in flight and runs
their searches. ``rxe_meta_cache`` holds the four metadata banks, the write
buffer with its bypass, the bank arbiter and the sweep.

Every step below is given as the clock edge at which its result is registered.
A step said to happen "in cycle N" is combinational logic between edge N and
edge N+1. The coherence rules themselves are in the specification (coherence
rules 1 to 6 and the additions to them). This document says how the pipeline
carries them out, cycle by cycle, with every stall and bypass.

Outgoing lookup
---------------

Edge 0 is the edge at which the fabric input register takes the transfer. The
command reaches ``rxe_coherence`` on ``out_cmd_push`` in cycle 0, together with
any snoop registered at the same edge.

.. list-table:: Outgoing lookup
   :header-rows: 1

   * - edge
     - stage
     - registered at this edge
   * - 0
     - fabric input
     - command and snoop in the fabric input registers
   * - 1
     - queue
     - command written into the command queue, with its bank and row from
       the fold
   * - 2
     - L1, issue
     - outgoing key copies in the tracker, SRAM read address and chip enable
       on the bank, command fields in L1
   * - 3
     - L2
     - one match bit per arriving entry, SRAM read data, command in L2
   * - 4
     - L3, decision
     - rule 2 hit (OR of the match bits), merged metadata entry after the
       bypass, version and header
   * - 5
     - commit
     - header written into the outgoing header queue, outgoing entry
       allocated, write-back entered into the write buffer, command removed
       from the queue

The commit is the only point where an outgoing command changes any state
outside its own queue entry. Until edge 5 a command lives in the command
queue, so every search that must see an accepted command (the snoop and the
arriving check) finds it there, and from edge 5 on it finds it in the outgoing
table. There is no cycle in which a command is in neither.

Command queue
~~~~~~~~~~~~~

The queue is twelve entries deep and shifts towards position 0, which holds the
oldest command not yet committed. Each entry holds the tile fields (tile
address, mode, sector count, clear-color index), the bank and row, and a stale
bit. A command stays in the queue while it passes through L1 to L3, so that it
can be replayed. The count of issued commands (0 to 3) is also the queue
position of the next command to issue.

Twelve entries ride out the metadata bank conflicts between the outgoing and
arriving lookups. With eight, the workload run at 80 tiles filled the queue
and the west edge stalled for about 20 cycles in its window.

``out_cmd_room`` is registered and is high when at least three entries are
free after the edge. The fabric input side pushes at most three commands after
the flag falls, so the last free entry is used and the queue never overflows.
Pushes are ignored while the restart sequencer is not in RUN.

Issue
~~~~~

A command issues at an edge when all of the following hold in the cycle
before it:

* the queue holds a command that has not issued, and the head is not in a
  rule 2 wait,
* ``ohq_room`` is high,
* the live outgoing entries plus the commands in L1 to L3 are fewer than the
  tile limit plus the acknowledgements that have crossed and not yet retired,
  counting at most three of those (the tile limit is the least of
  ``TILES_IN_FLIGHT``, ``partner_tiles`` and OUT_TILE_LIMIT),
* the write buffer is not almost full,
* the bank arbiter grants its bank,
* the sequencer is in RUN.

Issue loads the tracker's outgoing key copies and reads the bank at the same
edge, so the search and the read always belong to the same command. One
command issues per cycle at most.

The issue check counts crossed acknowledgements because they retire one per
cycle, so up to three of them free their entries before a command issued now
reaches commit. The commit check below still holds the limit exactly. When the
RESEND skid holds retirement back, L3 fails that check and is replayed.

Decision and commit
~~~~~~~~~~~~~~~~~~~

In cycle 3 the arriving-table match bits are ORed into the rule 2 hit, and
the metadata entry is merged from the bypass sources (see `Bypass`_). The tile
hits when the merged entry is valid and holds the command's tile. The header
then carries the merged version plus one with ``fresh`` clear, or version 0
with ``fresh`` set on a miss. The write-back entry holds the command's tile
fields and that version.

L3 commits at edge 5 when it has no rule 2 hit, ``ohq_room`` is high, the
outgoing table is below the tile limit and the sequencer is in RUN. The
header goes out on ``ohq_push`` and ``ohq_header`` in cycle 4 straight from
L3. The new outgoing entry takes the stale bit of queue position 0 ORed with
any snoop that matches that position in cycle 4, and cleared when a newly
accepted command for the same tile matches it in that cycle (see `Superseded
copies`_).

When L3 does not commit, L1 to L3 are flushed at edge 5 and the issue count
goes back to zero. The commands stay in the queue and issue again in order,
so headers always leave in acceptance order, which the sector ownership rule
on the link needs.

Rule 2 wait and replay
~~~~~~~~~~~~~~~~~~~~~~

L2 records the cumulative count of arriving retirements as it stood in cycle
2, which is the cycle of its search. When L3 flushes because of a rule 2 hit,
the head of the queue enters the wait state with that count. It leaves the
wait state in the cycle after the count has changed, and the whole lookup is
replayed from issue: search and SRAM read again. The replay therefore reads
the metadata that the arriving tile wrote, through the write buffer bypass if
the write has not reached the bank.

The head may wait several times, once for each arriving entry that retires
ahead of the one it hit. We accept the extra reads because a rule 2 wait is
rare and the rest of the queue is blocked behind it anyway.

Arriving check
--------------

Edge A1 is the edge at which the head of the arriving header queue is popped.

.. list-table:: Arriving check
   :header-rows: 1

   * - edge
     - stage
     - registered at this edge
   * - A1
     - X1, issue
     - ``ahq_pop``, arriving key copies, arriving entry allocated (tile,
       version, tile fields), SRAM read address on the bank, header in X1
   * - A2
     - X2
     - match bits against both tables, youngest-select bits, the hit against
       the command queue, SRAM read data
   * - A3
     - decision
     - decision in the delivery queue, or in the delivery skid when the skid
       holds earlier headers or the queue has no room, and in the X3 register
       (drain, reference version)
   * - A3 + 1
     - delivery
     - decision written into the entry, status counters

A header issues at A1 when, in the cycle before it:

* ``ahq_valid`` is high,
* the arriving table has a free entry,
* the delivery skid has room for this header and for those in X1 and X2,
* the write buffer is not almost full,
* the bank arbiter grants its bank,
* the sequencer is in RUN.

The arriving entry is allocated at the pop edge, before the check is made.
Searches whose keys are loaded at A1 or later see it. Searches loaded earlier
never needed to: an outgoing command issued before A1 is still in the
command queue at A1, so the arriving check finds it there.

Version check
~~~~~~~~~~~~~

In cycle A2 the reference version is chosen. When the arriving key hit a live
arriving entry of the same tile (other than its own), the reference is that
of the youngest such entry. Otherwise it is the merged metadata entry from the
bypass, and a valid entry with the same tile gives its version, while anything
else gives no reference.

The tile is newer when ``fresh`` is set, when there is no reference, or when
(version - reference) mod 256 lies in 1 to 127.

The stale bit that removes a reference is set two edges after its snoop is
loaded, so a check can still use the reference of an entry that a snoop has
just hit. Both outcomes keep sectors and metadata together, and the protocol
model accepts either.

.. list-table:: Arriving decision
   :header-rows: 1

   * - condition
     - outcome
     - reference left in the entry
   * - key hits a live outgoing entry or a command in the queue (rule 6)
     - drained, OWNERSHIP_ERRORS counted
     - the reference it was checked against
   * - not newer (rule 3)
     - drained, STALE_DROPS counted
     - the reference it was checked against
   * - newer
     - delivered
     - its own version

The ownership check counts an accepted command as owned from the cycle it
enters the queue, as a snoop does. An arriving tile that meets an outgoing
command for the same tile still in the queue is therefore drained as an
ownership error, and the command goes ahead. Without this the arriving tile
would be delivered, the command would wait under rule 2 and then write back
metadata that describes the sectors it captured before the delivery, so the
cached entry would no longer match the tile in memory.

A drained entry keeps the reference it was checked against rather than its
own version, because it writes nothing. The next copy of the tile is then
checked against what the cache will hold once the earlier entries retire.

The decision is written into the entry one edge after the skid, from the X3
register, because the write fans out to every entry. A header that follows
its own tile by one cycle reduces its select bits in the cycle in which that
write is still pending, so the reduce takes the reference from X3 whenever
the selected entry is the one that X3 is about to write.

Delivery skid
~~~~~~~~~~~~~

At A3 the decision goes straight into the delivery queue when the skid is
empty and ``deliver_room`` is high, and into the four-entry skid otherwise.
The skid's head moves into the queue whenever ``deliver_room`` is high, ahead
of the decision of the cycle, so the order is kept. The queue therefore needs
only one free entry per push, and a header issued when the skid has room for
everything in flight can always be delivered. ``deliver_drain`` marks a tile
that is read and dropped.

The direct path matters when the partner sends a header in the beat of its
first sector. That sector's slot is then held until the header is decided and
``fab_out`` reads it, so each cycle on the header's path is a cycle of slot
hold. A drained tile's ``deliver_done`` can now come at A3 + 2, and the
arriving retirement reads the entry's decision at the edge after the pulse,
A3 + 2 at the earliest, one edge after X3 has written it.

Tracker tables
--------------

Both tables hold ``TILES_IN_FLIGHT`` entries (16 to 80, 80 as built). Each is a
circular buffer: entries are allocated at the tail and retire at the head, in
order, so acknowledgements can be counts.

.. list-table:: Outgoing entry
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - entry live
   * - tile
     - 32
     - tile address
   * - stale
     - 1
     - a local write was seen, RESEND at retirement (rule 4)

The outgoing version is not kept in the entry because nothing reads it after
the header has left.

.. list-table:: Arriving entry
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - entry live
   * - tile
     - 32
     - tile address
   * - youngest
     - 1
     - no younger live entry holds the same tile
   * - stale
     - 1
     - a local write was seen, metadata write cancelled and cached entry
       invalidated at retirement (rule 5)
   * - drain
     - 1
     - no metadata write at retirement
   * - reference valid, reference version
     - 1 + 8
     - what the cache will hold for this tile after the entry retires
   * - mode, sector count, clear-color index
     - 10
     - written into the cache at retirement

The version of the arriving header is written as the reference version at
allocation and replaced at the decision when the tile is drained. A stale entry
offers no reference, whatever its reference bit says, because its retirement
invalidates the cached entry.

The free tail slot of each table is written at every edge with the tile that
would be allocated there (and, in the arriving table, the rest of the header),
whether or not the allocation happens. Only the valid bit waits for the commit
or the bank grant. This keeps the late allocation decision off the write
enables of some 2,500 flops. A full table has no free tail and is not written.

Searches
~~~~~~~~

Four keys are searched every cycle. Each key register is replicated, one copy
for each group of at most 17 entries of a table (five groups of 16 at 80
entries), and synthesis is told to keep the copies. The copies load at every
edge, and a one-bit active copy beside each masks the match bits of a cycle
without a search (the outgoing search needs none, since only a valid lookup
stage reads its result). In the cycle after a key is loaded, its copies are compared
with every entry of the tables it searches and one match bit per entry is
registered. The bits are reduced and prioritized in the following cycle.

.. list-table:: Searches
   :header-rows: 1

   * - key
     - loaded at
     - compared with
     - used for
   * - outgoing
     - issue (edge 2)
     - arriving table
     - rule 2 hit
   * - arriving
     - pop (A1)
     - arriving table (not its own entry), outgoing table, command queue
     - reference selection, rule 6
   * - snoop
     - S1 (see `Snoops`_)
     - both tables, command queue
     - stale bits, SNOOP_HITS
   * - accepted command
     - edge 1 of the command
     - outgoing table, older commands in the queue, RESEND skid, outgoing
       retire register
     - superseded stale flags and RESENDs (see `Superseded copies`_)

The command queue is compared in ``rxe_coherence``: twelve entries with three
32-bit comparators each, for the snoop, arriving and accepted-command keys.

The youngest-select bit of an arriving entry is its match bit ANDed with its
youngest bit, both as they stand in the compare cycle. At the same edge the
youngest bit of every matched entry is cleared, since the new entry is now the
youngest of its tile, and the new entry's own youngest bit was set at its
allocation. In the reduce cycle at most one select bit is set, and the
reference is an AND-OR of the selected entry's fields, or the X3 register when
the selected entry's decision is still on its way (see `Version check`_).

Allocation in the same and the previous cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan asks every search to see entries allocated in the same and the
previous cycle. We meet this by construction rather than with a separate
bypass. An arriving entry is written at the edge that loads its own key, so
every key loaded at that edge or later is compared with it. An outgoing command
is in the command queue, which every search that needs it compares, until the
very edge at which its outgoing entry is written. The only search that does
not compare the queue is the outgoing key, and it never needs to find another
outgoing command.

Retirement
~~~~~~~~~~

An outgoing entry retires for each acknowledgement. ``acks_received`` is
registered once more in the core domain and then compared with the count of
retired outgoing entries, and while it is ahead of it, (acks - retired) mod 256
in 1 to 127, one entry retires per cycle, as long as the RESEND skid has room.
The compare is serial because the retired count can run ahead of the crossed
one, up to an arriving header's stamp (below); a plain inequality would then
retire entries that the partner has not acknowledged. Without that register the Gray decode and
compare of the crossed count started the metadata bank arbitration path, which
then had -10.9 ps of slack at placement, and +31.8 ps with the register. It
costs one core cycle on the return of our outgoing tile credits.

Retirement also runs up to the stamp of the header at the head of the
arriving header queue before the crossed count shows those acknowledgements,
because the stamp counts acknowledgements already received. It stops while the
retired count equals that stamp, until the header issues (see
`Acknowledgement stamp`_).

.. list-table:: Outgoing retirement
   :header-rows: 1

   * - edge
     - registered at this edge
   * - T1
     - head entry's valid cleared, retired count advanced, tile and stale (the
       stale bit ORed with the head's registered snoop match bit) in the
       retire register
   * - T2
     - stale ORed once more with the registered snoop match bit of the
       retired slot, and when set, the tile written into the two-entry
       RESEND skid
   * - T2 + 1
     - ``resend_push`` (skid head valid ANDed with ``resend_room``) taken by
       the RESEND queue, RESENDS counted

The two ORs cover the snoops compared in the two cycles before T1, whose
stale bits would otherwise be set after the entry was gone. A snoop compared
after T1 finds the entry no longer live. The clear match bits of a newly
accepted command are applied at the same two points and win over the snoop
bits (see `Superseded copies`_).

An arriving entry retires for each ``deliver_done`` pulse, at the end of the
cycle in which the pulse is high. ``rxe_fabric_out`` forms the pulse straight
from registers: the completions taken by the fabric and the drains are each
registered, so a delivered tile's pulse is high in the cycle after the fabric
takes its last transfer. The pulses arrive in delivery order, which is
allocation order. Pulses that come while retirement waits for the write
buffer are counted, so that none is lost.

.. list-table:: Arriving retirement
   :header-rows: 1

   * - edge
     - registered at this edge
   * - R1
     - head entry's valid cleared, its fields, its folded index and stale
       (ORed with its registered snoop match bit) in the retire register,
       together with a direct compare of the head's tile with the snoop key,
       retired count advanced, and the Gray register of ``arrivals_retired``
       in the crossing stepped
   * - R2
     - stale ORed with that compare, metadata write or invalidation entered
       into the write buffer

At R2 a delivered tile that is not stale writes its entry (valid, tile, mode,
sector count, clear-color index, version). A stale tile, delivered or drained,
writes the same word with valid clear at its index. A drained tile that is
not stale writes nothing. Retirement waits while the write buffer is almost
full. The compare made at R1 is the one that the table's match bit for the
head would give one edge later, so the write does not wait for a mux of the
match bits.

Between R1 and R2 the entry is gone from the table and its write is not yet in
the buffer. No lookup misses it, because every lookup merges the write buffer
one cycle after its key and read are registered. A key loaded at R1 merges in
cycle R2, when the write is in the buffer, and a key loaded before R1 still
found the entry live. The acknowledgement count advances at R1 to shorten the
tile-credit loop. ``arrivals_retired`` gives the crossing the count of the
coming edge (the registered count plus the retirement of this cycle), so the
crossing steps at R1 as well and the acknowledgement reaches the link side a
core cycle sooner. The only local reader of the count is the rule 2 wait. It
reads the registered count, and its replay issues at R1 + 2 at the earliest,
after the write has entered the buffer.

Acknowledgement stamp
~~~~~~~~~~~~~~~~~~~~~

Each arriving header comes with the cumulative count of acknowledgements
received up to and including its beat. Rule 6 counts our copy as owned unless
the acknowledgements of the header's own or earlier beats cover it, so the
owner search must leave out exactly the outgoing entries that those
acknowledgements retire. The header does not wait for them to retire. In the
cycle before A1, d = (stamp - retired) mod 256 is taken when it lies in 1 to
127 (0 otherwise), limited to the live count, and at A1 the tracker registers
a mask of the d outgoing slots from the table's head on. The owner compare at
A2 leaves the masked slots out. Entries that retire at A1 are both masked and
no longer valid, and an entry allocated at A1 is never in the mask, because d
never exceeds the live count.

For example, with the retired count at 40, out_head at slot 78 of 80 and a
header stamped 43, the mask covers slots 78, 79 and 0. A tile that the partner
returns in the same beat as its acknowledgement of our copy in slot 79 is then
not taken for an ownership error, while our copy in slot 1, acknowledged in a
later beat, still is.

A retirement hold keeps the upper end exact. Once the retired count has reached
the stamp of the header at the head of the queue, no outgoing entry retires
until that header issues, because an acknowledgement of a later beat would
otherwise take our copy out of the table before the search. Headers behind the
head carry stamps at least as large. A header still crossing is safe as well:
the acknowledgements of later beats step the acknowledgement crossing at least
two link cycles after its own write count, and pass one more register (the
registered ``acks_received``) before they can retire anything. The hold lasts
while the head waits for the delivery skid, the arriving table or its bank, so
a stalled ``fab_out`` also holds back outgoing retirement.

Snoops
------

The snoop is registered at the fabric edge (S0, the same edge as a command's
edge 0) and reaches ``rxe_coherence`` aligned with ``out_cmd_push``.

.. list-table:: Snoop
   :header-rows: 1

   * - edge
     - registered at this edge
   * - S1
     - snoop key copies in the tracker and in the command queue comparators
   * - S2
     - stale bit of every matched queue entry (set in whatever position the
       entry moves to at this edge), match bits of both tables
   * - S3
     - stale bit of every matched table entry, SNOOP_HITS advanced when
       anything matched

A command pushed in the same cycle as the snoop enters the queue at S1 and is
compared with it, as the specification requires. A command pushed one cycle
later is not. A snoop marks an arriving tile only from the pop edge on. While
the header is still in the arriving header queue a snoop does not touch it.

A queue entry that commits at S2 takes the snoop's match into its new
outgoing entry. A slot whose entry left the table at S2 and that is allocated
again at S3 takes the stale bit of its new entry, not the match bit, which
belonged to the entry that left. The retirement steps above take care of an
entry that leaves the table while a match bit is on its way.

Superseded copies
-----------------

A command accepted for a tile carries the newest data of that tile, so it
supersedes the stale flags of every older copy still in flight and every
RESEND for the tile not yet offered on ``fab_out_``. Without this a
RESEND from an older copy can reach the fabric after the partner has already
updated the tile from the newer copy, and the fabric then sends old data over
the partner's update.

The accepted command's tile is loaded into its own key copies at edge 1, the
edge at which the command enters the queue. In cycle 1 it is compared with the
outgoing table, with every older command in the queue (not with itself), with
the two RESEND skid entries and with the outgoing retire register. At edge 2
the stale bits of the matched queue entries are cleared and the matched RESEND
skid entries are dropped, and a RESEND whose entry retired at edge 1 is not
written into the skid. At edge 3 the stale bits of the matched table entries
are cleared, and the retirement steps treat the clear match bit as they treat
a snoop match bit. When a clear and a snoop are compared with one entry in the
same cycle, the clear wins, because the snoop also marks the new command,
which then gives the one RESEND that is needed. A snoop compared later marks
the older copies again.

RESENDs already handed to ``rxe_fabric_out`` are dropped there. It gets the
command on ``out_cmd_push`` with its tile in cycle 0 and compares it with every
RESEND that it has not yet offered on ``fab_out_``:

* a queued RESEND for the tile is marked and later popped without a transfer,
* a RESEND pushed into the queue in cycle 0 is compared as it is written,
  because ``rxe_coherence`` compares its own skid only from cycle 1,
* a RESEND in the landing register or the skid keeps its transfer, but the
  command field of that transfer is cleared.

A RESEND already in the ``fab_out_`` register stays, because an offer is never
withdrawn, and the fabric takes the new command as its answer. Together with
the compares in ``rxe_coherence`` the boundary is exact: of the RESENDs for
the tile that are pending at edge 0, those offered by that edge stay and all
others are dropped. RESENDS counts pushes into the RESEND queue, so it
includes RESENDs that ``rxe_fabric_out`` drops later.

Metadata cache
--------------

The cache is direct mapped over 1,024 entries in four banks of 256 by 64
bits (``rxe_sram_sp_256x64``). The read data of a bank is registered as it
leaves the SRAM, and all compares, bypasses and the version increment happen
in the next cycle.

Index fold
~~~~~~~~~~

For tile address a, the bank bits are two parities chosen so that every pair
of neighbouring address bits maps onto both bank bits:

* bank[0] is the XOR of every a[i] with i mod 3 equal to 0 or 2,
* bank[1] is the XOR of every a[i] with i mod 3 equal to 1 or 2,
* row is a[9:2] XOR a[17:10] XOR a[25:18] XOR a[31:26].

A stride of an odd multiple of 2\ :sup:`p` steps the counter that starts at
address bit p, so any four consecutive tiles without a carry out of bits p and
p+1 fall into four different banks. Over windows of 64 tiles with random base
addresses, the busiest bank takes at most 17 tiles for every power-of-two
stride from 1 to 2\ :sup:`25` and at most 22 for strides of 240, 480, 1,920
and 3,840.

Entry layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:51
     - zero
   * - 50:43
     - version
   * - 42:39
     - clear-color index
   * - 38:36
     - sector count
   * - 35:33
     - compression mode
   * - 32:1
     - tile address
   * - 0
     - valid

Bank access
~~~~~~~~~~~

Each bank takes at most one access per edge, chosen in this order:

1. a sweep write, while the sweep runs,
2. a write-buffer drain, when the buffer is almost full,
3. the lookups: the outgoing and the arriving lookup, when they want
   different banks, both go; when they want the same bank, the arriving lookup
   goes, unless the outgoing lookup has lost the last three such conflicts in a
   row or the command queue holds more than six commands,
4. a write-buffer drain, on any bank left idle.

A lookup that is otherwise ready and does not get its bank waits and counts
one cycle in BANK_CONFLICTS, one edge later. While the write buffer is almost
full, neither lookup issues.

Write buffer
~~~~~~~~~~~~

Every write to the cache goes through an eight-entry write buffer: outgoing
write-backs at commit, arriving writes and invalidations at R2. An entry holds
the bank, the row and the 64-bit entry. A write to an index already in the
buffer overwrites that entry, so each index is there at most once and the
bypass needs no age order. When both writers hit the same index at one edge,
the arriving write is applied first and the outgoing write-back last. A write
may land on an entry that drains at the same edge. The bank then takes the old
word, and the entry stays in the buffer with the new one.

Each bank drains its lowest-numbered buffered entry whenever the arbiter gives
it a drain. The buffer is almost full while five or more entries are in it.
Once it is, no lookup is granted, so every bank that holds an entry drains at
each edge. Up to three commits (L1 to L3) and one retirement write can still
enter. A new write needs a slot that is free before the edge, because a
draining slot is freed only by that edge. In the worst case two writes take
the buffer from four entries to six, and a commit and a retirement write then
need slots seven and eight at the next edge. After that one commit enters at
each of the two following edges against at least one drain, so the buffer
never needs a ninth slot. An assertion in the RTL checks this.

The SRAM read at edge N reflects every write before N. A buffer entry that
drains at N+1, after the read, has left the buffer by the merge cycle, but its
word stays in its slot until the slot is written again, which cannot happen
before N+2. The read-cycle compare therefore counts an entry that drains at
the coming edge as still present, and the merge takes the word from the slot.

Bypass
~~~~~~

In the merge cycle of a lookup (cycle 3 outgoing, cycle A2 arriving) the entry
is taken from the first of these sources that holds its bank and row:

1. the write-back in L3, when L3 commits at the coming edge,
2. the write buffer, including an entry that drained at the edge after the
   read,
3. the registered SRAM read data.

The compares against the write buffer (index, and tile with valid) are made in
the read cycle, against the entries that the coming edge leaves, and are
registered with the read data. The merge cycle then only compares the
registered read data and the write-back in L3 with the lookup's tile and picks
the first source that holds the index.

Same-tile commands 1, 2 and 3 cycles apart show the three cases. One cycle
behind, the second command merges in the cycle in which the first sits in L3.
Two cycles behind, the first write-back is in the buffer. Three cycles behind,
it is in the buffer or has drained at the edge after the second read.

Sweep
~~~~~

The sweep writes an all-zero entry into row r of all four banks at once for r
from 0 to 255, 256 cycles. Nothing else reaches the banks during the sweep,
and the write buffer is emptied before it starts.

Stalls
------

.. list-table::
   :header-rows: 1

   * - stall
     - where it acts
     - effect
   * - rule 2 hit
     - L3
     - flush L1 to L3, head waits for an arriving retirement, replay
   * - no ``ohq_room``, tile limit reached, sequencer leaves RUN
     - issue, and L3
     - no issue, or flush of L1 to L3 and replay
   * - bank conflict or write buffer almost full
     - issue (both directions)
     - the lookup waits a cycle, BANK_CONFLICTS counted
   * - arriving table full or delivery skid without room
     - arriving issue
     - header waits
   * - write buffer almost full
     - arriving retirement
     - ``deliver_done`` pulses are counted and retire later
   * - RESEND skid without room
     - outgoing retirement
     - acknowledgements wait
   * - retired count at the stamp of the arriving header at the queue head
     - outgoing retirement
     - acknowledgements wait until that header issues

Restart sequencer
-----------------

The sequencer starts in STOP after a core reset and enters it from RUN when
``link_up`` falls.

.. list-table::
   :header-rows: 1

   * - state
     - outputs
     - leaves when
   * - STOP
     - ``west_open`` low, ``core_ready`` low, ``restart_drain`` high, no
       issue in either direction, pushes ignored
     - ``west_idle`` high, ``fab_out_busy`` low and ``link_up`` low, to
       CLEAR
   * - CLEAR
     - both tables, the command queue, L1 to L3, X1 and X2, both skids, the
       write buffer and the pending ``deliver_done`` count are cleared, the
       retired outgoing count follows ``acks_received``
     - after one cycle, to SWEEP
   * - SWEEP
     - sweep writes, ``restart_drain`` high, the retired outgoing count
       follows ``acks_received``
     - after 256 cycles, to READY
   * - READY
     - ``core_ready`` high, the retired outgoing count follows
       ``acks_received``
     - ``link_up`` high, to RUN
   * - RUN
     - ``west_open`` high when CORE_CTRL.west_enable is set
     - ``link_up`` low, to STOP

The retired outgoing count follows the crossed count until RUN rather than
taking it once in CLEAR. After a core reset the synchronizer of the crossed
count can still be settling when CLEAR comes, and a count taken then would
leave retirement out of step with the partner for good.

``restart_drain`` is high from STOP to the end of SWEEP. The fabric output
side finishes the transfer it offers and up to two transfers already read
behind it, with the tiles and RESENDs they start, starts nothing else, drops
its queued deliveries and RESENDs and drains the arriving header queue and
tile buffer.
``deliver_done`` pulses that come in STOP still retire their entries, and the
sweep then discards what they wrote. ``arrivals_retired`` is never cleared by
a restart. It is reset only by the core reset, and the link side works with
differences of it.

Registers
---------

The core registers are reached by a four-phase handshake whose request
arrives already synchronized. ``reg_ack`` rises one cycle after ``reg_req`` is
seen high, with ``reg_rdata`` valid, and falls one cycle after ``reg_req``
falls. Core addresses that are not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x01
     - CORE_CTRL
     - RW
     - bit 0 west_enable, reset 1
   * - 0x02
     - OUT_TILE_LIMIT
     - RW
     - bits 7:0, reset ``TILES_IN_FLIGHT``
   * - 0x10
     - CORE_STATUS
     - RO
     - bit 0 in RUN, bit 1 in STOP, CLEAR or SWEEP, bit 2 ``link_up``
   * - 0x11
     - OUT_LIVE
     - RO
     - live outgoing entries
   * - 0x12
     - ARR_LIVE
     - RO
     - live arriving entries
   * - 0x13 to 0x17
     - OWNERSHIP_ERRORS, STALE_DROPS, RESENDS, BANK_CONFLICTS, SNOOP_HITS
     - RC
     - 16-bit saturating counters, cleared by any write

Latency
-------

West to east, the core part ends when the header is in the outgoing header
queue at edge 5, five core cycles after the fabric took the transfer. The
link part (two synchronizer flops, header and slot read, beat register) is
the packer's, planned at five link cycles. Together that is about 6.5 ns
against the 9.07 ns allowed.

East to west, the arriving pointer reaches the core through two synchronizer
flops (C1, C2), the head register of the arriving header queue loads at C3,
and the header issues at C4 = A1. The decision is in the delivery queue at
A3 = C6, and the fabric output side needs two more edges for the sector read
and its output register, which launches ``fab_out`` at C8. With the link
cycles before the crossing that is about 7.3 ns against the 9.12 ns allowed.
The latency run of the top-level testbench, with every unit in place,
measured 6.50 ns west to east and 6.02 ns east to west (bench-28).

.. list-table:: Latency without contention
   :header-rows: 1

   * - path
     - core cycles in this pipeline
     - total, planned
     - allowed
   * - west to east, transfer to header queue
     - 5
     - 5 core + 5 link
     - 6 core + 8 link
   * - east to west, header visible to push into the delivery queue
     - 3 (issue, X2, decision)
     - 8 core + 3 link
     - 7 core + 7 link

Sizes
-----

.. list-table::
   :header-rows: 1

   * - structure
     - size
   * - outgoing and arriving tables
     - ``TILES_IN_FLIGHT`` entries each
   * - command queue
     - 12 entries, room at 3 free
   * - write buffer
     - 8 entries, almost full at 5
   * - delivery skid
     - 4 entries
   * - RESEND skid
     - 2 entries
   * - status counters
     - 16 bits, saturating

Trial synthesis
---------------

We synthesized the units alone at the slow corner (SS, 0.63 V, 100 C) with
LVT, RVT and SLVT cells, every register kept, a 677.9 ps clock with 20 ps of
uncertainty, and 100 ps of input and 150 ps of output delay on the unit's
ports. The figures are estimates before placement, at ``TILES_IN_FLIGHT`` =
68.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``rxe_tracker``
     - 41,461
     - 7,464
   * - ``rxe_meta_cache`` (four SRAMs included)
     - 6,156
     - 874
   * - ``rxe_coherence`` with both
     - 53,783
     - 9,641

The tracker is about 30% over the plan's 32,000 cells. The fourth search, for
superseded copies, accounts for about 3,000 of them, and most of the rest is
the multiplexers that read the head entries at retirement and the enables of
the entry writes.
Synthesis's own layout estimate meets the clock with 2 ps to spare. Its
timing with longer wires and less repair misses by 103 ps, on the write-buffer
insertion (index compare, slot choice and the write enables of eight 51-bit
entries). The arriving issue path starts at the head of the arriving header
queue, folds its tile and arbitrates the banks in one cycle, so it depends on
that queue presenting its head from flops.

