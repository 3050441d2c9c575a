Protocol models
===============

The coherence rules of the specification are checked in two Murphi models before the tracker and metadata
RTL is written. The message model (``model/messages.m``) has two engines that exchange tiles over one link
and checks the rules as messages, one atomic step at a time. The pipeline model (``model/pipeline.m``) has
one engine's core side, clocked edge by edge as *Core coherence pipeline* describes it, and checks that the
pipelined lookup, searches and retirement give the same answers as the atomic rules. Both run at the
smallest sizes at which requests collide on one tile and one bank.

``make model`` generates each checker with rumur, compiles it with ``-O2 -mcx16`` and runs it. It also runs
every model once more with one fix switched off, and passes only when that run reports the fault the fix
removes, so each property is seen to fail on a bad design. The target is not part of CI.

Message model
-------------

Each engine has a link side and a core side. The link side has the session state, its sector credits, the
returns it still owes, the cumulative count of acknowledgements received, the outgoing header queue with the
acknowledgements still owed ahead of each header, and the arriving header queue with each header's
acknowledgement stamp. The core side has the command queue, both tracker tables, the RESEND queue, the
metadata cache and the count of acknowledgements that have crossed from the link. Each direction of the link
is an in-order channel of beats (TILE with its one sector and its returns, NONE, SYNC with the heard bit). A
beat carries at most ``ACKS_PER_BEAT`` acknowledgements and the rest wait for later beats. A TILE header
leaves only in a beat that carries every acknowledgement that was owed when the header was issued.

The environment does the rest. The fabric of each die holds the tile's data as a number that grows with
every local write. A local write reaches the engine as a snoop in the same step. The fabric sends a tile
when it has written it since its last send, or when it owes a send, which it does after a RESEND, after a
local write that no accepted command of the tile covered, and after a restart if it wrote the tile last.
Either engine can be reset at any step, which clears its core and link state and leaves its fabric's data.
On entering LISTEN, every beat sent to the engine before its restart is removed from the channel, which is
what the 256-cycle quiet period guarantees.

We model ownership as the GPU uses it: a die writes a tile only when it holds the newest data and no copy of
the tile is on its way to it. A write that breaks this is a conflicting write. The main runs allow none, and
the conflict run allows one, after which data agreement is no longer required for that tile but everything
else is.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - engines, tiles
     - 2, 1 (2 in one run)
     - 2, any
   * - tracker entries per table, tile credit
     - 2
     - 68
   * - sector slots, one sector per tile
     - 2
     - 128, 0 to 4 per tile
   * - command queue, header queues, RESEND queue
     - 2 each
     - 8, see *Sizes and margins*
   * - beats in flight per direction
     - 3
     - adapter credit
   * - acknowledgements per beat
     - 1
     - 7
   * - version, newer span
     - mod 8, 1 to 3
     - mod 256, 1 to 127
   * - cumulative counts
     - mod 8
     - mod 256
   * - local writes, conflicting writes, resets
     - 4, 0 and 3, 1 and 3, 0 (two tiles), 1
     - unbounded

The version span is the scaled form of rule 9. It holds because a tile never has more copies in flight than
there are tracker entries, and 80 entries fit in a span of 127. One acknowledgement a beat is the smallest cap
at which a header can have acknowledgements owed ahead of it that its own beat cannot carry, because two
tracker entries let an engine owe two at once.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - the partner never keeps stale data with no RESEND pending
     - whenever both sessions are UP and nothing is queued or in flight, every tile without a conflicting
       write has equal data and equal cache entries on both dies, or a send is owed
   * - metadata and sectors are delivered together or not at all
     - a valid cache entry always describes the data that last passed through its engine, once the arriving
       entry that delivered it has retired
   * - versions are never reused for different data
     - at the arriving check, a header with the reference's version must carry the reference's data
   * - order per tile
     - fab_out never delivers older data over newer, and a header is drained only when the receiver already
       holds its data or newer
   * - ownership
     - an ownership error (rule 6) happens only after a conflicting write
   * - no unexpected message
     - a TILE beat without a free slot or header queue entry, an acknowledgement with no outgoing entry, and
       credits beyond the slots are errors, in every session state
   * - no deadlock
     - from every state, a state can be reached in which both sessions are UP, every queue and table is
       empty, all credits are home and no send is owed

Pipeline model
--------------

The pipeline model clocks one engine's core side. Each rule firing is one core clock edge, and all
registers are computed from their values before the edge. It contains the fabric input registers, the
command queue with its issue count and L1 to L3, both tracker tables as circular buffers with their
youngest, stale, drain and reference fields, the arriving header queue with stamps, X1 and X2, the snoop
key and the registered match bits, the T1 and R1 retirement registers, the rule 2 wait with its retirement
count, the metadata bank with its write buffer, last-write register and the arbiter's count of outgoing
losses, and the crossed acknowledgement count, which steps by one toward the received count or stalls at any
edge. An arriving header issues without waiting for retirement, and its owner search leaves out the outgoing
entries that its stamp acknowledges. Outgoing retirement runs from the crossed count while that count is ahead
of the retired one (a serial compare), or up to the stamp of the header at the head of the queue, and waits
while the retired count has reached that stamp, so an acknowledgement of a later beat retires nothing before
the header has been taken. The inputs at each edge are a command, a snoop, an arriving header, a
``deliver_done`` pulse, up to two acknowledgements and a step of the crossed count, each present or not.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - tiles, banks
     - 2 tiles in one bank, rows 0 and 1
     - 1,024 entries in 4 banks
   * - tracker entries per table
     - 2
     - 68
   * - command queue
     - 4
     - 8
   * - write buffer, almost full at
     - 3, 2
     - 8, 4
   * - arriving header queue
     - 2
     - see *Sizes and margins*
   * - commands, snoops, arriving headers
     - 2, 1, 2 (tile 0, fresh or the cached version plus 0, 1 or 2)
     - unbounded

Properties
~~~~~~~~~~

The model keeps, for checking only, an atomic copy of the metadata cache that changes at the commit edge and
at R2, and it marks every command and entry that a snoop finds at the edge where the snoop key is loaded. It
also marks a queued header when an outgoing entry of its tile retires beyond the header's stamp.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no repeated version (R1)
     - at commit, the header's version and ``fresh`` flag follow the atomic cache
   * - no lost snoop (second review case 1)
     - at T2 a RESEND is sent exactly when a snoop found the command or entry, and at R2 the metadata write
       is cancelled exactly when a snoop found the arriving entry
   * - youngest live entry (second review case 5)
     - at A3 the reference comes from the youngest live arriving entry of the tile as the pop edge left the
       table, or from the atomic cache when there is none
   * - ownership as of the header's own beat
     - at A3 the ownership check matches the command queue and the outgoing table at the pop edge, with a
       copy that an acknowledgement of a later beat retired before the header was taken counted as live
   * - no early retirement
     - an outgoing entry retires only once the partner has acknowledged it
   * - no overflow
     - queue, table, write buffer and header queue never overflow, and no lookup is granted while the buffer
       is almost full
   * - no deadlock
     - after 32 edges with no new command, snoop or header and a partner that returns every acknowledgement
       and ``deliver_done`` at once, the pipeline is idle

Results
-------

Rumur 2025.02.02, four threads for the runs that must pass and one for the runs that must fail, so that
their first error is always the same one.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - messages
     - 581,869
     - 2,144,676
     - 11
     - no error
   * - messages, one conflicting write, 3 writes
     - 1,414,617
     - 5,037,108
     - 30
     - no error
   * - messages, two tiles, 3 writes
     - 2,233,935
     - 8,447,728
     - 54
     - no error
   * - pipeline
     - 2,337,116
     - 8,111,766
     - 80
     - no error
   * - pipeline, outgoing first after one loss
     - 2,339,526
     - 8,124,165
     - 81
     - no error
   * - pipeline, three headers, no snoop
     - 2,703,526
     - 9,372,387
     - 89
     - no error
   * - pipeline, three commands, no snoop
     - 1,594,603
     - 5,756,419
     - 52
     - no error

The times include the liveness pass of the message model. ``make model`` takes about 22 minutes in all,
mostly compiling the twenty-two checkers and running the counterexamples on one thread (model-28).

What the models leave out
-------------------------

The message model has one sector per tile, so it does not cover a tile cut short by a reset in the middle of
its sectors, and it restarts the core side in one step. It does not model the adapter credits, the Gray
crossings (it steps the crossed acknowledgement count by one, as rule 11 requires) or the register ring. It
stops after four local writes and one reset. Sector credits are not capped per beat, since their order
decides nothing. It checks an arriving header in one step, so the late search that the stamp hold prevents is
covered by the pipeline model alone.

The pipeline model has one bank, so it covers conflicts on a bank but not two tiles folding to one index. Its
arbiter lets the outgoing lookup win after three losses in a row, or after one in the run that sets the limit
to one, and leaves out the RTL's second term, the outgoing lookup winning while the command queue is more than
half full. The arriving header crosses at once, so a header always arrives at least one edge ahead of the
acknowledgements of later beats, which is the direction the retirement hold relies on. The stamp hold is
reached only by a third header held behind a full arriving table, and the issue look-ahead only by a third
command, so those runs and the hold's fix-off run leave out the snoop to stay within five minutes. No run
reaches the flush at the tile limit after the look-ahead has issued a command. It
always has ``ohq_room``, ``deliver_room`` and ``resend_room``, and the restart sequencer stays in RUN, so
restarts and the sweep are left to the message model. Arriving headers are for one tile only. The write
buffer cannot reach overflow with two rows, so only its almost-full stall is covered. The pipeline follows
*Core coherence pipeline* as it stands and does not yet clear older stale flags when a command is accepted
(the first finding below), so that rule is checked in the message model only.

Findings and decisions
----------------------

Each fix below is a constant in its model. ``make model`` turns it off and expects the error in the last
column.

.. list-table::
   :header-rows: 1

   * - fix
     - fault without it
     - error reported
   * - replay after a rule 2 wait (R1)
     - a command resumes with the version it read before the wait, so the partner gets one version twice
     - version reused for other data, version repeated
   * - write buffer bypass (R1)
     - a second command for the tile one cycle later reads the bank before the first write-back
     - version repeated
   * - drain stale and ownership-error tiles (R7)
     - both dies send the tile at once, each takes the other's sectors and skips the metadata write
     - metadata and sectors delivered apart
   * - acknowledgement stamp (second review case 2)
     - the partner acknowledges our tile, updates it and sends it back in one beat, and the header is searched
       before our entry retires
     - ownership error without a conflicting write
   * - link session (second review case 3)
     - with a single advertisement after reset and no quiet period, returns sent before a one-sided reset
       are honoured after it
     - sector credits returned beyond the slots
   * - snoop compares the command queue (second review case 1)
     - a snoop in the same cycle as a command, or while it waits, finds no tracker entry
     - snoop lost
   * - youngest live entry as reference (second review case 5)
     - a second copy of a tile is checked against the cache while the first copy's metadata is unwritten, and
       newer data is drained
     - version reused for other data, reference differs from the youngest live entry
   * - a command clears older stale flags and queued RESENDs of its tile
     - see below
     - older data delivered over newer
   * - HEARD answers SYNC(1)
     - see below
     - every state can reach quiescence
   * - a TILE header leaves only in a beat that carries every acknowledgement owed when it was issued
     - see below
     - ownership error without a conflicting write
   * - outgoing retirement waits while the oldest queued header has reached its stamp
     - see below
     - ownership check disagrees
   * - the owner search leaves out the entries that the stamp acknowledges
     - the header issues before our acknowledged copy has retired and drains the partner's update as an
       ownership error
     - ownership check disagrees
   * - retirement from the crossed count compares serially
     - see below
     - outgoing entry retired before its acknowledgement

Two faults were found in the rules as they stood and are fixed in the models.

*A RESEND can bring old data back.* Die A sends T (data 1), a local write makes data 2 and marks the entry
stale, and the fabric sends T again with data 2 before the first entry retires. Die B takes both, so it holds
the newest data and may write T (data 3) and send it. A's first entry then retires stale, the RESEND goes out,
and A's fabric sends data 2 a third time, which B delivers over data 3. The RESEND was made redundant by the
second command, which carried every write before its acceptance. The rule is: an accepted command for a tile
clears the stale flag of every older command and outgoing entry of that tile and drops any RESEND of that tile
still queued for ``fab_out_``.

*The session can stop in HEARD.* Both engines are in LISTEN. A receives SYNC(0), goes to HEARD and sends
SYNC(1). B receives A's SYNC(0) and goes to HEARD, and before its own timer sends SYNC(1) it receives A's
SYNC(1) and goes to UP. UP sends no SYNC, so A waits in HEARD for ever. The rule is: HEARD, on receiving
SYNC(1), sends one SYNC(1) ahead of anything else and goes to UP, as LISTEN does.

The last two fixes keep the acknowledgement stamp of rule 10 exact. The first case needs a beat that carries
fewer acknowledgements than are owed. The second needs a conflicting write, after which the interface still
fixes the outcome.

*A header can overtake acknowledgements owed ahead of it.* Die A sends T twice (data 1 and 2). Die B
delivers both copies, so it holds the newest data. It writes T (data 3), and its command is accepted while the
two arriving entries have still to retire. The entries retire and B owes two acknowledgements, but the beat
that carries B's header carries only one of them. A retires one outgoing entry, meets its second copy of T
still live and drains B's update as an ownership error. The rule is: a TILE header leaves only in a beat that
carries every acknowledgement owed when the header was issued. Acknowledgements of later retirements may
follow it, because rule 2 holds a header until every arrival of its tile has retired.

*A late search misses a copy that a later beat acknowledged.* Our engine has one outgoing copy of tile 0. Two
headers for tile 0 arrive on consecutive edges, both stamped before the acknowledgement of that copy, which
comes in a later beat. The first header is taken at once and drained as an ownership error. The second waits
one edge, since one header is taken per edge, the acknowledgement retires our copy at that edge, and the
second header is delivered although it too is an ownership error by its own beat. A full arriving table
holds a header in the same way for as long as ``fab_out_`` is stalled. The rule is: outgoing retirement waits
while the oldest queued header has reached its stamp, and goes on once that header has been taken. With the
crossed count in the model, an acknowledgement of a later beat needs two edges (its crossing and the
retirement), so the case now needs a third header that waits behind a full arriving table.

*Retirement can pass the acknowledgements received.* Our engine has two live copies of tile 0, and a header
arrives stamped with the acknowledgement of the first. Retirement runs up to the stamp at the next edge, before
the crossed count shows the acknowledgement, and the header is taken. The retired count is then one ahead of
the crossed count, and a compare for inequality retires the second copy at the following edge, although the
partner never acknowledged it. The rule is: the crossed count retires entries only while it is ahead of the
retired count, (crossed - retired) mod 256 in 1 to 127. The model found this in the RTL's first version of the
change, before its layout.

Decisions
~~~~~~~~~

* The reference of the youngest live arriving entry is what the cache will hold once it retires: its own
  version when it is delivered, the reference it was checked against when it is drained, and none when it is
  stale. Both models use this.
* A miss in the metadata cache accepts any version, because there is nothing to compare with.
* After a restart, tiles in flight are dropped without RESEND. The models assume that the GPU sends again
  every boundary tile whose last writer is its own die once ``fab_in_ready`` rises, and the engine never
  tracks them itself.
* A die writes a tile only when it holds the newest data and no copy of the tile is on its way to it. Rule 6
  catches the writes that break this, and the models show that it never fires otherwise.
* The acknowledgements that a header must not overtake are counted when the header is issued, after any
  rule 2 wait, and not when its command is accepted. In the first trace above B's command is accepted before
  its arriving entries retire, so a count taken at acceptance would let the header leave with one
  acknowledgement and fail the same way.
* An arriving header's ownership is judged as of its own beat, whatever the backlog in front of it. The
  pipeline model gets the lower end by masking the entries that the stamp acknowledges and the upper end by
  holding outgoing retirement, rather than by keeping retired entries in the search. The hold delays our tile
  credits only while a header that has reached its stamp waits.
