Protocol and update-loop models
===============================

The link protocol between the two engines and the directory update loop are
checked with two Murphi models before their RTL is written. ``murphi/link.m``
covers the messages that two engines exchange, and ``murphi/loop.m`` covers the
update loop of one engine cycle by cycle. Both are explicit-state models for
rumur. ``make model`` generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on two threads with a limit of 300 seconds. The
target fails when a verifier reports an error, runs out of time or ends without
its verdict. It runs outside CI.

Each model is kept at the smallest size at which the requests it is about can
collide. Idle fields (empty buffer slots, stage registers without an operation,
migration fields of an idle sequencer) are undefined so that they do not
multiply the states.

Link model
----------

The model holds two engines, A and B, and two ranges. Range 0 starts local to A
and range 1 local to B, at epoch 0. Each engine owns two host commands, one for
each range, so every migration can meet a local command and a forwarded one.
Every rule is one step of one unit. The lane from C1 to C5 is one step, because
the update loop orders every operation of an engine and the stages between only
add delay.

.. list-table:: Link model sizes
   :header-rows: 1

   * - Item
     - In the model
     - In the design
   * - Engines, ranges
     - 2, 2
     - 2, 2,048
   * - Host commands
     - 2 per engine
     - unbounded
   * - Payload queue
     - 2
     - 8
   * - Forward buffer
     - 4, of which 2 reserved
     - 64, of which 2 reserved
   * - Peer-in buffer and credit restart value
     - 2
     - 64
   * - Staging
     - header plus 1 command
     - header plus 63 commands
   * - Epoch
     - 2 bits
     - 16 bits
   * - Migrations, core resets
     - 2 in all, 1 in all
     - unbounded

The engine state is the directory entry of each range (owner, state, epoch,
count), the payload queue with the C5 decisions (dispatch, retry, forward, park,
acknowledgment), the forward buffer, the peer-in buffer, the credit count toward
the partner, the reissue source, the migration sequencer (idle, draining,
shipping, flushing after the acknowledgment) and staging. ``peer_partner_up`` of
one engine is ``peer_link_up`` of the other.

The model covers:

- ingress admission with the reserved forward slots, waived while the partner is
  down;
- the C5 outcome table, including the stamp check of peer-in commands;
- the three payload-queue exits and the acknowledgment as a payload-queue entry
  that leaves by the forward exit;
- context headers, parked commands and acknowledgments in link order through the
  peer-in buffer, executed at its head;
- credits, one per message, and their restart;
- the recall register: a recalled command is copied from the forward-buffer
  head in one step and leaves the buffer for the lane in a later one, and a
  partner that comes back in between gets the head on the link;
- the staging write register: a park leaves the payload queue into the
  register and reaches staging in a later step, the full test counts it, and
  done, the abort and the end of a flush take it into account;
- a core reset of either engine in any state: everything in its buffers is lost,
  its FTL completions are discarded, the survivor aborts its migration, recalls
  its forward buffer, holds ``peer_link_up`` low until its peer-in buffer is
  empty, and firmware reloads owner and epoch from the survivor before
  ``ENABLE``;
- the reset engine's last message: its link register may hold the head of its
  forward buffer or its next staging message (a context header or a shipped
  command) when the reset asserts. The survivor writes that message into its
  peer-in buffer in a later step than the fall, and its empty-buffer rule
  counts it.

A message that the receiving state does not expect ends the run with an error.
The only exceptions are the counted protocol errors (context header for a local
range, acknowledgment for a range that is not transferring), and the model
accepts those only after a reset.

.. list-table:: Link model checks
   :header-rows: 1

   * - Check
     - Form
   * - Single ownership: no two engines can dispatch a range, or hold a count for
       it, at once
     - invariant
   * - Each command in flight is held in exactly one buffer, and a finished one in
       none (no loss, no duplicate)
     - invariant
   * - A command is lost only in a reset, and is then marked lost
     - invariant
   * - The count of every local range equals its counted commands at the FTL plus
       its dispatch decisions still in the payload queue
     - invariant
   * - Credits plus the partner's peer-in occupancy equal the restart value while
       both links are up, and no credit is returned past it
     - invariant, assertion
   * - When all is quiet, exactly one engine owns each range and both hold the
       same epoch
     - invariant
   * - A peer-in command never resolves to forward, and no protocol error occurs,
       without a reset
     - assertion
   * - No state without a step (except the quiet end state), and from every state
       the engines can reach a state where every command is dispatched, retried or
       lost and the link is idle
     - deadlock detection (``stuck``), liveness

Cover points confirm that the crossing cases are reached: both engines shipping
at once, both peer-in buffers full during crossing migrations, an acknowledgment
queued behind a forward, a parked command shipped after the acknowledgment, a
range migrated back during its flush, a reset during a migration, a partner
reset while the survivor's peer-in buffer is full of the reset engine's
messages (DR-29), the reset partner's last message landing in the survivor's
last free entry, the partner coming back while a recall waits in the recall
register (DR-30), an acknowledgment at the peer-in head while a park is in the
staging write register (DR-27), a counted protocol error, a reissue that waits
while the partner is up and ingress has no forward slot, and a run where every
command is dispatched with status 0 after two migrations.

Left out of the link model:

- the lane latency, tags and tag exhaustion, ``dsp_ready`` throttling (an exit
  may wait any number of steps, which covers it), namespace misses and
  uncorrectable entries;
- the fenced state as a separate step (drain done writes the header and goes to
  transferring at once, since both states park);
- wire delay on the link (a message lands in the peer-in buffer and a credit
  comes back in the step that sends it), except for the reset engine's last
  message, and the two beats of a command;
- a second reset, a reset of both engines, and a link that drops without a
  reset of the partner;
- the reserved kind 3, which no engine sends, and a malformed command (beat 0
  followed by a message of another kind);
- the staging reads and the read buffer, since a message still leaves staging
  whole and in staging order however far the reads run ahead;
- the replay as a phase of its own. An abort, or the end of a flush, restores the
  entry and moves staging and the write register into the reissue source in one
  step, and the sequencer is idle at once. The RTL keeps the migration active
  until the replay has ended and puts the abort operation ahead of the first
  replayed command in C1, so the model allows a ``MIG_START`` that the RTL
  refuses, and no replayed command meets the old entry in either;
- a protocol-error count above one, which only a cover point reads;
- host retries of a retried command, and the FTL work of a reset engine, whose
  completions are discarded at once.

Update-loop model
-----------------

The model is one engine's directory at cycle level. One rule firing is one
``core_clk`` cycle, and its parameters are the operation that arrives at C3 and
the completion that arrives in the completion window. Range ``r`` lives in bank
``r % 2``, so ranges 0 and 2 share bank 0 and range 1 has bank 1.

.. list-table:: Update-loop model sizes
   :header-rows: 1

   * - Item
     - In the model
     - In the design
   * - Banks, ranges
     - 2, 3
     - 8, 2,048
   * - Write buffer per bank (``BUFFER_DEPTH``)
     - 2
     - 4
   * - Completion window
     - 4
     - 4
   * - Counted commands outstanding
     - 3
     - ``TAGS``
   * - Entry
     - state, count 0 to 3, 1-bit epoch
     - owner, state, epoch, count
   * - Uncorrectable words
     - 1, in range 0
     - any

Each cycle does what the plan states, in this order:

- C3 arbitration before the edge: the command lane wins its bank unless the bank
  is refused, then the completion window offers its oldest entry whose bank is
  free and not refused. A bank is refused when its buffered entries, plus the
  operations of that bank in C4 and C5 of both lanes, plus one, exceed the buffer
  depth. A granted operation takes the newest buffered entry of its range, or the
  SRAM word.
- C5 merge: the word from C3 is replaced by the newest result of the same range
  from the two cycles since the lookup, in either lane. Commands to an owned
  range count up and the rest park. Completions count down, and the completion
  that takes a draining range to zero sets it fenced and reports drain done in
  the same cycle. ``MIG_START`` on a zero count goes straight to fenced.
- The edge: every bank without a read retires its oldest buffered write to the
  SRAM, the C5 results are written into the write buffer beside the loop register,
  and the stages advance.

Firmware operations use the command lane for range 0 only, one at a time:
``MIG_START``, a restore to owned (the abort or the end of a migration) and the
install of an uncorrectable range. A double-bit error can strike the SRAM word of
range 0 once, between any two edges. It is cleared when a buffered write of that
range retires.

.. list-table:: Update-loop model checks
   :header-rows: 1

   * - Check
     - Form
   * - At every cycle boundary the newest copy of every range (buffer, else SRAM)
       has a count equal to the commands counted minus the completions applied
     - invariant
   * - No write buffer overflows, so no write is lost
     - assertion
   * - A draining range always has a non-zero count, a fenced range a zero count,
       and drain done is reported exactly once, exactly when the range is fenced
     - invariant, assertion
   * - Every count has its completion still to come (FTL, window, K4 or K5)
     - invariant
   * - No completion is granted past an older one of its bank, and no bank gets two
       reads in a cycle or two lanes with one range in C5
     - assertion
   * - A refused lane gets its bank back within two cycles
     - assertion on a wait counter
   * - A completion whose record epoch differs from the entry's occurs only after an
       uncorrectable entry was installed again
     - assertion

The wait counters replace a liveness property here. The cycle rule is always
enabled, so deadlock detection cannot see a stuck lane, and a liveness pass took
longer than the exploration itself. A completion can still wait as long as the
command lane keeps taking its bank. That is the arbitration that DR-1 chose, and
the model does not limit it.

Left out of the update-loop model:

- owner, forward decisions, stamps and the payload queue with its exits (the link
  model covers them);
- the tag tracker and K0 to K2 (a completion appears in the window directly);
- more than three completions in the window, so a full window is not reached (the
  selection rule depends only on bank order, and a four-completion run did not
  finish within 300 seconds);
- buffer depth 4 (the depth is the constant ``BUFFER_DEPTH``; at 2 the refusal is
  reached with fewer operations);
- migrations of ranges 1 and 2, whose entries stay owned and only count;
- SEC-DED itself (a word is correct or uncorrectable).

Results
-------

Both models pass at the sizes above. The ``loop.m`` figures come from one
``make model`` run on two threads, which took 3 minutes 5 seconds with
generation and compilation. ``link.m`` was last run on two threads after its
forward-slot test was brought to the RTL's (M-1 and M-4), with a cover point for
a reissue that waits while the partner is up and ingress has no forward slot
(``make MODEL_THREADS=2 build/murphi/link.log``, 3 minutes 50 seconds with
generation and compilation on a machine shared with other jobs). The two runs
before that gave 3,382,687 states in 236 s, after the reset engine's last
message was added, and 3,268,361 states in 238 s, with the recall register and
the staging write register. ``loop.m`` was run again when the sequencer was brought to M-13
(``make MODEL_THREADS=2 build/murphi/loop.log`` on three shared cores, 3 minutes
51 seconds with generation and compilation). It found no error and gave the
states and rules of the table in 212 s, since the model already held firmware
operations to one at a time. ``link.m`` was not run again for M-13, because it
takes the lane as one step. Times are the verifier's own, the liveness pass
included.

.. list-table:: Runs
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
   * - ``link.m``
     - 370 bits
     - 2,903,903
     - 10,873,363
     - 202 s
   * - ``loop.m``
     - 265 bits
     - 804,349
     - 3,651,711
     - 80 s

Decisions taken in the models
-----------------------------

The plan left the following open. The models use them, and the specification
must state them.

M-1. Ingress reservation of forward slots. Every payload-queue entry holds one
ordinary forward slot against ingress from C1 until it leaves by any exit, since
its decision is not known at admission. Ingress admission needs the forward
buffer occupancy plus the payload-queue occupancy to stay below the depth less
the two reserved slots. Peer-in and reissued commands are admitted without this
test, and forwards and acknowledgments take any free slot.

M-2. Parking after the migration ended. A park decision that reaches the
payload-queue exit after an abort, or after the end of a flush as in M-11, is
dispatched uncounted with status retry (3). A park already in the staging write
register is stored and replayed.

M-3. Acknowledgments while the partner is down. An acknowledgment decision at
the payload-queue exit, or an acknowledgment in the forward buffer, is dropped
while ``peer_partner_up`` is low. Recall of the forward buffer moves commands to
the reissue source and drops acknowledgments.

M-4. Reissued commands. Commands recalled from the forward buffer or from
staging resolve as ingress commands, without a stamp check, since the stamp may
come from a partner whose state is gone. They enter C1 ahead of ingress, and like
peer-in commands they are not held to the forward test of M-1. An earlier
version of the model held them to it, which the RTL does not do.

M-5. Abort after the acknowledgment. If ``peer_partner_up`` falls while the
sender still flushes staging after the acknowledgment, the owner change stands
(peer, next epoch). Staging is recalled into the lane and its commands resolve to
retry while the partner is down.

M-6. Credit return. A receiver returns a credit when a peer-in entry leaves for
C1 or is dropped as a protocol error, if its own ``peer_link_up`` is high. A
credit that arrives at an engine whose core is in reset or not yet enabled is
ignored. The sender's count is held at 64 while its ``peer_partner_up`` is low and
counts from 64 once it rises.

M-7. ``peer_link_up`` after a partner reset. The survivor raises ``peer_link_up``
again as soon as its peer-in buffer is empty, counting the partner's last message,
which may land after the fall. Firmware of the reset engine reads the survivor's
directory only after its own ``peer_partner_up`` is high, that is, after the
survivor's peer-in buffer has emptied. Case L-3 below shows the double ownership
that an earlier read gives.

M-8. The acknowledgment takes no payload-queue entry at the sender. It updates
the entry (owner peer, next epoch) as a sequencer operation. An acknowledgment
whose epoch is not the next epoch of the transferring range cannot occur, and the
model treats it as an error.

M-9. Header after acknowledgments (fix of L-1). The context header leaves
staging only while the engine holds no acknowledgment that it has decided and not
yet sent, in the payload queue or in the forward buffer. A counter of pending
acknowledgments (up at install, down when one leaves on the link) is enough.

M-10. Completion epoch (fix of D-6). A completion decrements the count only when
the epoch in its tracker record equals the entry's epoch. Otherwise it only frees
its tag and is counted as stale. Firmware installs an uncorrectable range again
with the next epoch, on this engine and in the peer's entry for the range, so
that forwards keep matching stamps. In normal operation the epochs always match,
because every epoch change (install, acknowledgment, reload after reset) happens
at a zero count or after the completions from before it are discarded.

M-11. Range migrated back during its flush (fix of L-2). A context header for
the range that this engine is still flushing after its acknowledgment installs the
range and ends the flush: the commands left in staging enter the lane through the
reissue source and dispatch here, park decisions still in the payload queue leave
as retry (M-2), and ``MIG_STATUS`` reports done.

M-12. Arbiter refusal. The refusal counts every operation of the bank in C4 and
C5 as a write, including one that will write nothing because its entry is
uncorrectable, and it applies to both lanes. The model's write buffer retires
oldest first, and the lookup takes the newest entry of the range. The RTL's
buffer retires its lowest-index entry instead; each row is held at most once,
so the order changes no result (an open weakness of the design review).

M-13. The sequencer has one operation in the command lane at a time. It loads
the next operation only when the one before has passed C5, so the next enters C1
no earlier than the edge after the one at which the C5 result is registered.
The ranges of one ``DIR_CMD`` take consecutive slots and count as one operation.
The update-loop model offers a firmware operation at C3 only when no other is in
C3, C4 or C5, which admits every spacing that the RTL can give, and it has no
``DIR_CMD``. The link model takes the lane as one step, so it keeps the rule by
construction. An abort whose operation waits behind a ship operation in the lane
is an abort that the link model takes one step later, with the parks decided
meanwhile left as retries (M-2).

M-14. The protocol-error counter is not an alarm after a partner reset. An
acknowledgment that the reset engine sent before its reset reaches a survivor
that has aborted the migration, and is counted.

Faults found
------------

L-1. A header overtakes an acknowledgment. Found by ``link.m`` with the plan's rules (error
after 5,654 states).

#. A starts migrating range 0 with a zero count and ships the header.
#. B installs range 0 at epoch 1. Its acknowledgment waits in the payload queue.
#. Firmware on B starts migrating range 0 back. The entry is local and owned and
   B has no migration running, so ``MIG_START`` is accepted. The count is zero, so
   the header (epoch 2) leaves staging at once, ahead of the acknowledgment.
#. A meets a context header for range 0, which it still holds as transferring. It
   drops the header as a protocol error. B then waits for an acknowledgment that
   never comes, and range 0 parks or retries for good.

The fix is M-9. The acknowledgment and the later forwards leave by the forward
exit, staging has its own path to the link, and only this interlock orders them.

L-2. A parked command comes back with a stale stamp. Found by ``link.m`` with M-9 in
place (error after 535,300 states).

#. A starts migrating range 0 and parks its own command c0 in staging.
#. A ships the header. B installs range 0 at epoch 1 and acknowledges. A sets
   owner peer at epoch 1 and keeps flushing staging, with c0 still in it.
#. B migrates range 0 back. A installs it at epoch 2 and acknowledges, and B sets
   owner peer at epoch 2.
#. A's staging now ships c0 stamped with epoch 1. B holds range 0 as peer-owned and
   forwards the peer-in command.

A peer-in command then resolves to forward in normal operation, which the plan
rules out. With 63 parked commands it fills the two reserved forward slots. The
fix is M-11, and with it the assertion holds in every state.

L-3. Reload before the survivor has drained. Found with ``link.m`` and the
firmware reload allowed while the survivor's ``peer_link_up`` is low (error after
1,501 states).

#. B starts migrating range 1 and its header reaches A's peer-in buffer.
#. B resets. A aborts nothing (it is the receiver) and lowers ``peer_link_up``.
#. Firmware reloads B from A at once. A still holds range 1 as peer-owned, so B
   loads it as local and owned.
#. A executes the header and installs range 1. Both engines now own range 1.

This is the reason for M-7.

D-6. An installed entry is decremented by older completions. Found by ``loop.m``
with the rule for uncorrectable entries as it stands (error after 548,863
states).

#. A command to range 0 is counted (count 1).
#. The SRAM word of range 0 becomes uncorrectable.
#. A second command reads it, is dispatched with status 2 and the range is logged.
#. Firmware installs range 0 again, with count 0.
#. The completion of the first command arrives and decrements a count of 0.

Without the underflow, a new command would count 1 and the stale completion would
take it back to 0 while the new command is outstanding, so a drain would end
early. The fix is M-10.

Seeded faults
-------------

We also put faults from the design review back into the models, one at a time,
to see that the checks catch them. None of these versions is kept.

.. list-table:: Seeded faults
   :header-rows: 1

   * - Model
     - Fault put back
     - Caught by
     - States
   * - ``link.m``
     - acknowledgment executed on arrival, bypassing the peer-in buffer (DR-8)
     - peer-in command forwarded in normal operation
     - 18,835
   * - ``link.m``
     - a survivor raises ``peer_link_up`` while its peer-in buffer still holds
       the reset partner's messages (DR-29)
     - credits match free peer-in entries
     - 651
   * - ``link.m``
     - a survivor raises ``peer_link_up`` once the messages that were in its
       peer-in buffer at the fall are executed, before the partner's last
       message has landed
     - credits match free peer-in entries
     - 1,687
   * - ``loop.m``
     - C5 result written into the write buffer one cycle after the loop register
       (DR-2)
     - count equals dispatched minus completed
     - 1,989
   * - ``loop.m``
     - no arbiter refusal (DR-3)
     - write buffer overflow
     - 2,767

The DR-8 trace: B forwards its command for range 0 to A, where it waits in the
peer-in buffer. A migrates range 0 with a zero count, B installs it and
acknowledges, and the acknowledgment is executed at A before the forward. A then
holds range 0 as peer-owned and forwards the command back.

The DR-29 trace: B migrates range 1 and ships its context header, which waits
in A's peer-in buffer. B resets, A raises ``peer_link_up`` with the header still
unread, and B reloads and restarts its count at the full depth, one credit more
than A has room for.

The trace of the last message: A starts migrating range 0 with a zero count
and resets while its context header is in its link register. B sees the fall
with an empty peer-in buffer and raises ``peer_link_up``. The header then
lands in B's buffer, and A reloads and restarts its count at the full depth,
one credit more than B has room for. Had the credits not failed first, B would
then install range 0, which A has just loaded as its own (L-3).

The DR-2 trace: two commands to range 0 are at C3 in cycles 2 and 5. The first is
counted at C5 in cycle 4, but its result reaches the write buffer only at the end
of cycle 5, so the lookup in cycle 5 reads the SRAM. The merge in cycle 7 covers
cycles 5 and 6 only. The second command writes count 1, and one increment is lost.

The DR-3 trace: ``MIG_START`` and three commands to bank 0 in four cycles. Every
cycle reads bank 0, so nothing retires, and a result finds the two-entry buffer
full.

Testbench cases
---------------

Each case above becomes a directed case of the top-level testbench, with the
behavioural peer and FTL:

- Header after acknowledgment: the peer migrates a range to the engine while the
  engine's forward buffer holds forwards and credits are short, and firmware
  issues ``MIG_START`` for that range in the cycle after the install. Expect the
  acknowledgment on ``peer_tx_*`` before the context header, and no protocol error.
- Range back during the flush: migrate a range with more parked commands than the
  credits let out, and have the peer migrate it back before staging is empty.
  Expect the remaining parked commands dispatched here with status 0, a done
  report, and no forward of a peer-in command.
- Reset during an incoming migration: reset the engine while a context header
  that it sent waits in the peer's buffer. The firmware sequence reads the
  peer's directory only after ``peer_partner_up`` rises, and the bench checks that
  exactly one side owns the range afterwards.
- Stale acknowledgment after abort: the peer installs the range and resets while
  its acknowledgment is on the way. Expect the range local and owned at the old
  epoch, the parked commands reissued, and the protocol-error count at 1.
- Crossing migrations with full buffers (DR-8): both sides migrate a range to each
  other with both peer-in buffers full and forwards pending. Expect every
  acknowledgment behind the earlier forwards and no peer-in forward.
- Uncorrectable entry installed again: with a counted command outstanding, force a
  double-bit error in its entry, send a command (status 2), install the range with
  the next epoch, then complete the first command. Expect the count at 0, the
  stale-completion count at 1, and the next command counted once.
- Same-range spacing (DR-2): commands and completions to one range with their C3
  cycles 1 to 4 apart, through a migration, checking drain done against the
  reference model.
- One bank hammered (DR-3): back-to-back commands and completions to ranges of one
  bank, checking every count and that no completion is dropped.
