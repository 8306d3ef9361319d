Specification
=============

Martinique-OTE (``ote``) is the namespace ownership-transfer engine of a
dual-controller NVMe SSD. Each controller ASIC carries one copy, and the two
copies talk over a 256-bit credit link. For every submission entry the engine
finds the namespace range that the command targets and decides whether this
controller owns it. A command for an owned range is dispatched to the flash
translation layer (FTL) with a tag. A command for a range that the peer owns
is forwarded to the peer. Firmware can move a range from one controller to
the other while traffic runs. The block also carries the 576-bit host-DMA
data bus from its west edge to its east edge.

We build ``ote`` as one flat level in ASAP7 at 900 MHz, with about 50,000
placed instances and 17 SRAM macros. It appears once per chip. A partition
boundary would cut either the directory update loop or the west-to-east
corridor, and a flat run keeps timing exact and gives the late ECO a single
routed database.

The limits in ``signoff/ote.limits.toml`` are the specification's. Ports,
transfer rules, registers and reset behaviour are specified in the interface
note, the unit boundaries and encodings in the microarchitecture note. Figures
that rest on the typical-only SRAM views are marked as estimates.

Pipeline
--------

The command lane and the completion lane run side by side and meet in the
directory. The stage names below are used in the RTL and in timing reports.

=======  ==============================================  ==============================================
Stage    Command lane                                    Completion lane
=======  ==============================================  ==============================================
C0, K0   ingress skid register (west strip), payload     completion skid register (east strip)
         written into the payload queue
C1, K1   source select, NSID compare against 32          tracker read in bank ``tag % 4``
         entries, lowest valid match
C2, K2   entry select, LBA shift and bounds, range       record (range, epoch, counted) into the
         index                                           four-entry completion window, tag freed
C3, K3   bank arbitration, SRAM address                  same arbiter, oldest window entry whose bank
                                                         is free
C4, K4   SRAM read, write-buffer lookup, SEC-DED         same
         syndrome, registered with the raw word
C5, K5   update loop: correction, merge, state and       update loop: correction, merge, count -1,
         epoch check, count +1, decision                 drain-done detect
=======  ==============================================  ==============================================

Four sources feed C1, in this priority order: a sequencer operation, a
command from the peer-in buffer, a reissued command (recalled from the forward
buffer, or replayed from staging after an abort or when the range comes back)
and a command from ingress. A
sequencer operation carries a directory operation (install, read, migration
steps, context install) and takes a command-lane slot like a command.

The sequencer keeps one operation in the command lane at a time. It loads its
next operation into its register at the earliest at the edge at which the C5
result of the one before is registered, so the next one enters C1 a cycle
later at the earliest. The ranges of one ``DIR_CMD`` count as one operation
and take consecutive slots. An operation that waits for the lane is not yet
in the register, so it holds back no command.

Range ``r`` lives in directory bank ``r % 8`` at row ``r / 8``. The banks are
single-port, so the C3 arbiter grants at most one read per bank and cycle. The
command lane wins a bank. The completion window offers up to four decrements,
and the arbiter takes the oldest whose bank is free. This keeps completions in
order within a bank and so within a range.

The 512-bit payload does not travel with the lane. It waits in an eight-entry
payload queue, and C5 writes the decision beside it. Entries leave in order
from the head by one of three exits, each when its destination is ready:

- Dispatch. A free tag is taken from a tracker bank that the completion lane
  does not read in that cycle, the tracker record is written and the command
  moves into the dispatch output. A tracker write wins its bank, and the
  completion lane waits at K1. The dispatch output is a main register, which
  drives ``dsp_*``, and a skid register behind it. While ``dsp_ready`` is
  low, one more command can leave the queue with its tag into the skid
  register, so a blocked dispatch port holds ten commands past C0 and the
  peer-in buffer: eight in the payload queue and two in the dispatch output.
- Forward. The command is written into the forward buffer, or cuts through
  towards the link register when the buffer is empty and a credit is held.
- Park. The command is written into staging as four 128-bit words, one a
  cycle, through the staging write register. When staging has no free slot,
  or no migration of the range accepts parks, the command leaves as a retry
  dispatch instead. The full test counts the stored commands plus the one
  whose last word is still in the write register, so staging never receives
  a 64th command.

Nothing after C3 ever stalls. A command enters C1 only when everything it can
need later is already reserved, because its decision is not known at
admission:

- Every command needs a payload-queue entry and a free tag. Free tags must
  outnumber the commands already held in the payload queue, so each of them
  still finds a tag at the dispatch exit.
- An ingress command also needs a forward slot. Each payload-queue entry
  holds one ordinary forward slot from C1 until it leaves by any exit, so
  ingress is admitted only while the free forward-buffer slots exceed the
  payload-queue occupancy plus two. The two reserved slots are left for
  peer-in forwards and acknowledgments, which take any free slot.
- The forward condition is waived while ``peer_partner_up`` is low, because
  every forward then becomes a retry.

Peer-in and reissued commands are not held to the forward condition.

Tags are numbered ``0`` to ``TAGS - 1``. Tag ``t`` keeps its 32-bit record in
tracker bank ``t % 4`` at row ``t / 4``. The RTL takes ``TAGS`` up to 1,024
in multiples of four and writes the high half of each tracker word as zero.
The plan's layout for more tags (tag ``t + 1024`` in the high half, with a
read before each allocation write) is not built. The free tags are four
bitmaps in flops, one per bank, each with a find-first register computed from
the next-state bitmap so that two allocations in a row never get the same
tag.

Update loop
-----------

C5 and K5 form the block's one-cycle recurrence. A request granted at C3 on
edge ``k`` has its C5 result registered on edge ``k + 2``. Every result of C5
or K5 is registered. One that changes the entry, or that used a corrected
SRAM word, is written into the write buffer of its bank on the same edge. A
park, a forward, an uncounted dispatch, a read or a step that changes nothing
writes nothing. A result for a row that is already buffered overwrites that
entry, so each row is held at most once. Each bank has four write-buffer entries
kept beside the loop. A buffered write retires to the SRAM in a cycle in
which that bank has no read.

The arbiter refuses a read to a bank whose buffered entries, plus the
operations of that bank in C4 and C5 of both lanes, would leave no entry for
one more, which gives the bank a write-only cycle. Every such operation
counts as a write, even one that will write nothing.

The C4 lookup takes a buffered entry in place of the SRAM word. The C5 merge
then replaces it with the newest result for the same range from the last two
loop cycles, in either lane, so every in-flight copy of an entry is seen
exactly once.

The loop must not be split or stalled. If a new command and the last
completion of a draining range were resolved in different cycles against
different copies of the entry, the command could be counted after the drain
had finished and the range would be shipped with a command still outstanding.
Every sequencer operation goes through the same loop, so all state and count
changes to one range are totally ordered.

Directory entry and outcomes
----------------------------

Each of the 2,048 directory entries holds an owner (local or peer), a state
(owned, draining, fenced, transferring), a 16-bit epoch and an 11-bit count of
dispatched commands still in flight. The entry is protected by a (64,57)
SEC-DED code. The epoch is compared for equality only and wraps at 16 bits.

A command meets the merged entry at C5 with this outcome. A dispatch without a
count writes counted = 0 into its tracker record.

=========================================  ===================================  ===================================
Merged entry                               Ingress or reissued command          Peer-in command with stamp ``s``
=========================================  ===================================  ===================================
local, owned                               dispatch, status 0, count +1         same if ``s`` equals the epoch,
                                                                                else forward stamped with the epoch
local, draining, fenced or transferring    park (retry, status 3, when staging  same
                                           is full at the exit)
peer                                       forward stamped with the epoch       same
no namespace match, or out of bounds       dispatch, status 1, no count         same
uncorrectable, no newer copy in flight     dispatch, status 2, no count,        same
                                           nothing written back
=========================================  ===================================  ===================================

A forward decision met at C5 or at the payload-queue exit while
``peer_partner_up`` is low becomes a dispatch with status 3 and no count. A
reissued command is resolved as an ingress command, without a stamp check,
because its stamp may come from a partner that has since lost its state. A
park decision that reaches the exit after its migration has stopped taking
parks (an abort, or the return of the range) leaves as a retry, by the rules
given under Migration.

A completion frees its tag at K2. Only a counted completion enters the window
and meets the entry at K5:

=============================================  ================================================
Merged entry at K5                             Outcome
=============================================  ================================================
epoch equals the record's, count above zero    count -1. If the range is draining and the count
                                               reaches zero, the state becomes fenced in the
                                               same loop cycle and drain done is reported.
epoch differs (stale), or count already zero   nothing written, ``ACCT_ERRORS`` +1
uncorrectable, no newer copy in flight         nothing written, no decrement, range logged
=============================================  ================================================

In normal operation the epochs always match, because every epoch change
(install, acknowledgment, reload after a reset) happens at a count of zero or
after the completions from before it have been discarded. A stale completion
only frees its tag.

An uncorrectable entry is never written back with fresh check bits, because
the new code word would make a corrupted owner or count look valid. Commands
to it are dispatched with status 2, its completions decrement nothing, and the
last such range and a count are kept in ``ECC_LAST`` and ``ECC_COUNTS``. The
entry stays uncorrectable until firmware installs it again. Firmware installs
it with the next epoch, here and in the peer's entry for the range. The
completions of commands counted before the error then meet a different epoch
and are counted as stale, instead of taking a count that belongs to new
commands and ending a later drain early.

The steps of a migration meet an uncorrectable entry of its range as follows:

- The start operation is refused.
- During the drain, a result of either lane that meets the uncorrectable
  word (a command at C5, a completion at K5) aborts the migration. The sequencer issues the abort
  and replays staging, and the migration ends as aborted (``MIG_STATUS``
  and ``IRQ_STATUS[2]``), so ``MIG_START`` is accepted again.
- The ship, migration-done and abort operations write nothing and raise no
  protocol error. After a ship or a done the migration goes on, and an
  abort ends it.

A single-bit error is corrected at C5 or K5, from the syndrome registered at
C4 or K4. The loop writes a corrected word back even when the operation
leaves the entry unchanged, so the SRAM is scrubbed.

Migration
---------

A migration moves range ``r`` from this engine, the sender, to the peer, the
receiver. One outgoing migration runs at a time per engine, and an engine can
receive while it sends. Context headers and acknowledgments travel through
the peer-in buffer in link order, take a credit each, and are executed by the
receiver's sequencer through its update loop when they reach the head, before
any later peer-in command enters C1.

On the sender:

1. Firmware writes ``r`` to ``MIG_START``. The start is refused when a
   migration is active (up to its done or aborted report), when ``peer_partner_up`` is
   low, or when the merged entry at C5 is not local and owned or is
   uncorrectable. Otherwise the state becomes draining and the next epoch is
   the current epoch plus one. A range whose merged count is already zero goes
   straight to fenced and reports drain done.
2. Commands for ``r`` are parked in staging from now on. Completions count
   down, and the one that takes the merged count to zero sets fenced in the
   same loop cycle and reports drain done. The drain ends with an abort
   instead when the partner falls or a result meets an uncorrectable word of
   ``r``.
3. The sequencer writes the header (range, next epoch, the entry as the
   start left it) into staging and sets the state to transferring. The
   header leaves as a context
   message stamped with the next epoch, followed by the parked commands in
   parking order, each stamped with the next epoch. Commands parked while
   shipping are shipped too.
4. When the acknowledgment reaches the head of the peer-in buffer, the
   sequencer sets the entry to peer-owned with the next epoch, so new commands
   for ``r`` are now forwarded. The acknowledgment takes no payload-queue
   entry. The sender keeps shipping staging, stamped with the next epoch,
   until no park decision is left in the payload queue or the staging write
   register and staging is empty. Only then does it report done and accept
   another ``MIG_START``.

A park is counted from its decision at C5 until its last word is written
into the staging SRAM, or until it leaves the payload queue as a retry. Done
and the end of a replay wait for this count to reach zero, so a park decided
just before an acknowledgment or an abort is never left behind in the write
register (DR-27).

The header must never overtake an acknowledgment that this engine has
decided, as the receiver of another range, and not yet sent. Otherwise the
partner meets a context header for a range that it still holds as
transferring, drops it, and waits for good. Acknowledgments and forwards
leave by the forward exit, and staging has its own path to the link, so an
interlock orders them. The header waits from the cycle in which a context
install enters C1 until the beat of its acknowledgment has left the link
register. In between, the install and then its acknowledgment decision are
held in the payload queue. The acknowledgment leaves the queue at the edge at
which it is written into the forward buffer or loaded straight into the link
register, so in every cycle one of the three holds it and the interlock is
closed.

On the receiver:

1. The context header reaches the head of the peer-in buffer. The sequencer
   issues a context install, which takes a payload-queue entry.
2. At C5 the range becomes local, owned, with the header's epoch and a count
   of zero. The result is an acknowledgment decision in the payload queue.
3. The acknowledgment leaves by the forward exit in payload-queue order, so it
   follows every forward decided before the install. It uses one of the two
   reserved forward slots.

Every command that the receiver forwarded before its install therefore
reaches the sender while ``r`` is still transferring, and is parked and
shipped back with the new epoch. A peer-in command never resolves to forward
in normal operation, which keeps two engines with crossing migrations and full
buffers free of deadlock. The stale-epoch forward stays for safety and uses
the reserved slots.

A range can come back to an engine while that engine is still flushing it
after the acknowledgment. Its parked commands would otherwise leave stamped
with an epoch that the partner has already replaced, and be forwarded back.
The context install for the range being flushed therefore ends the flush:

- the commands left in staging re-enter the command lane through the
  reissue source and are dispatched here,
- park decisions still in the payload queue leave as retries,
- ``MIG_STATUS`` reports done.

An abort (see Partner loss and protocol errors) and such a return both end
the migration with a replay of staging into the command lane. The sequencer
stops taking parks in the cycle in which it acts on the abort or loads the
install, and the same rules hold for both:

- A park whose last word has reached the staging write register by the end
  of that cycle is stored and replayed. Every other park decision of the
  range leaves the payload queue as a retry with status 3, and so does a
  park part-way through its four words. The slot address advances only
  with the last word, so the words of an abandoned park are never read.
- The context header is discarded wherever it is: in staging, in a read in
  flight, or in the read buffer waiting for a credit or for an
  acknowledgment to leave. A replay never offers a header. It starts at the
  first command not yet shipped and goes on in parking order.
- The replay starts in the cycle in which the abort operation (op 6), or
  the install of the returned range, is loaded into the sequencer register,
  and a replayed command enters C1 only while no sequencer operation waits.
  Every replayed command therefore follows that operation through the loop
  and meets its result at C5, so it is never parked. A busy sequencer, for
  example a ``DIR_CMD`` over many ranges, delays the abort operation and
  with it the whole replay. So does an operation still in the lane, for
  example the ship operation (op 4) issued just before the partner fell,
  until it has left C5. The migration stays active meanwhile, and park
  decisions of the range leave the payload queue as retries and are counted
  until they do. An abort after the acknowledgment issues no operation,
  because the owner change stands, and its replay follows the
  migration-done operation (op 5) in the same way.
- Retries leave from the payload queue without waiting for the replay, so
  they can reach ``dsp_*`` before replayed commands that were parked ahead
  of them.
- The migration stays active through the replay. It ends when staging holds
  no command, no park is counted and the last acknowledgment or abort
  operation has left C5, and no staging read is in flight then. At that
  edge ``MIG_STATUS`` reports aborted, or done for a return, and clears
  active. A ``MIG_START`` written before then is refused.

Done, like the end of a replay, waits until the last acknowledgment or abort
operation has left C5.

Partner loss and protocol errors
--------------------------------

``peer_partner_up`` is the partner's ``peer_link_up``, registered at the
pin. When it falls, an engine:

- stops sending and aborts its outgoing migration. An abort before the start
  operation has been issued cancels the start, and one during the start
  operation waits for its result. Before the acknowledgment the range returns
  to local, owned, at the old epoch. After the acknowledgment the owner change
  (peer, next epoch) stands. In both cases staging is replayed into the
  command lane as given under Migration. Replayed commands are dispatched
  here when the range is local again, and retried while it is peer-owned
  and the partner is down.
- waives the forward slot at admission and turns every forward decision into
  a retry dispatch.
- recalls the commands held in the forward buffer into the command lane as
  reissues, ahead of ingress. They resolve again and are retried while their
  range is peer-owned and the partner is down. Acknowledgments in the forward
  buffer, and acknowledgment decisions that reach the exit, are dropped.
  A recalled command is offered from the recall register, which loads the
  buffer's head a cycle after it is read. The head leaves the buffer only
  when the lane takes it (DR-30).
- holds its own ``peer_link_up`` low until its peer-in buffer is empty and
  no command beat 0 waits for its beat 1. It returns no credit while its
  ``peer_link_up`` or ``peer_partner_up`` is low.

The partner's ``peer_link_up`` falls as soon as its core reset asserts,
while its link register may still drive a beat until the next edge. The beat
taken at the edge at which the pin register sees the fall is therefore the
partner's last, and it counts: it is written into the peer-in buffer a cycle
later, as the end of a command or as a lone beat 0 that becomes a kind 3
entry, and it holds ``peer_link_up`` low like any other entry. The engine
lowers ``peer_link_up`` at the edge after the pin register sees the fall. If
at that point the buffer is empty and no beat is pending, ``peer_link_up``
does not fall at all.

Outside this engine's own reset, ``peer_partner_up`` falls only when the
partner resets, so a partner that comes back holds nothing from before. The order between the recalled
commands and the rest of the forward buffer across its return is free:

- A lane take of the recall register at the edge at which the pin register
  sees ``peer_partner_up`` rise wins. The command is reissued and resolves
  again, and the entries behind it go out on the link ahead of it.
- Otherwise the head goes out on the link once ``peer_partner_up`` is high,
  the recall register is dropped and nothing behind the head passes it.
- An acknowledgment that reaches the payload-queue exit or the forward-buffer
  head after ``peer_partner_up`` has risen is sent, whenever it was decided.
  The partner has no migration waiting for it, drops it and counts it in
  ``LINK_ERRORS``.

Recall and replay share one reissue source. When ``peer_partner_up`` rises,
the sender restarts its credit count at 64. This is safe because the
sender's ``peer_partner_up`` can rise only over an empty peer-in buffer at
the receiver (DR-29). Take a survivor with 20 unread entries and
``dsp_ready`` low, whose partner resets in the cycle in which its link
register drives beat 1 of a command M. The survivor takes the beat at the
edge at which it sees the fall and writes M into its buffer a cycle later.
Ten of the 20 leave the buffer for the payload queue and the dispatch
output, and the rest, with M behind them, wait until the FTL takes commands.
While M is held, ``peer_link_up`` stays low, so the partner cannot restart at 64 into 63
free entries. Once M has left, the partner restarts into 64 free entries. The
credit pulses of entries executed during that time are not sent. Messages
held in a resetting engine's own buffers are lost with it, and the host
recovers those commands by its own time-out. A message that the survivor put on the link in the cycle or
two before it saw the fall is lost as well.

After a core reset, firmware loads every range's owner and epoch from the
surviving engine's directory before it sets ``ENABLE``, so that forwarded
commands do not circulate between an engine at epoch 0 and one at the true
epoch. It reads the survivor only after its own ``peer_partner_up`` is high,
that is, after the survivor's peer-in buffer has emptied. A context header still waiting there would otherwise install
a range that the reset engine has just loaded as its own, and both engines
would own it.

A message that the receiver does not expect is a protocol error and is
counted in ``LINK_ERRORS``:

- reserved kind 3;
- an acknowledgment that does not match the migration waiting for it (range,
  next epoch), including one for a range that is not transferring;
- a context header for a range that is local;
- the first beat of a command without its second beat in the next cycle;
- a message that arrives with the peer-in buffer full.

The message is dropped, and one that took a peer-in entry has its credit
returned. A protocol error is not an alarm after a partner reset, because
an acknowledgment that the partner sent before its reset can reach a
survivor that has already aborted the migration, and one that the survivor
sends after the partner's return reaches a partner that has no migration.

When the beat after a command's beat 0 is a message of another kind, the
command is broken as above and the message is absorbed. It is not executed
and is counted in ``LINK_MALFORMED``. The broken command takes an entry as
kind 3, is counted in ``LINK_ERRORS`` at the head and returns its credit
there. The absorbed message returns its own credit in a separate pulse, at
the time given in the interface note under Peer link. When beat 0 met a full
buffer, it took no entry and, like every overrun, returns no credit, but the
absorbed message behind it still returns its own.

A command beat 0 followed directly by the beat 0 of another command is not
detected. The second beat 0 is taken as beat 1, the command is executed with
the wrong upper half, and the beats after it stay out of step until a gap or
a message of another kind. A sender that keeps the two-beat rule never causes
this or the absorbed message above. Its own core reset cannot cause them
either, because after a reset it sends nothing for at least the 257 cycles of
the directory clear, so the receiver finds the beat 1 slot empty.

Memories
--------

Every memory sits behind a wrapper (``ote_sram_256x64``, ``ote_sram_64x256``,
``ote_sram_256x128``).

============================  ==================  ==========================================
Instances                     Macro               Use
============================  ==================  ==========================================
``u_dir_bank0..7``            fakeram_256x64      directory, 2,048 entries with SEC-DED
``u_tag_bank0..3``            fakeram_256x64      tag tracker records
``u_fwd_lo``, ``u_fwd_hi``    fakeram7_64x256     forward buffer, 64 commands, a half each
``u_pin_lo``, ``u_pin_hi``    fakeram7_64x256     peer-in buffer, 64 messages
``u_stage``                   fakeram_256x128     staging, one header and 63 commands
============================  ==================  ==========================================

The platform's simulation models cannot be used. Two of them OR each write
into the old word, so a count written from 1 to 0 stays 1, and
fakeram7_64x256 has none. The project has plain-write behavioural models for
the three macro names and names them in the sign-off configuration. The
fakeram Liberty views are typical-only (0.7 V, 25 C), so sign-off applies a
10% derate to them, and every figure that depends on their timing or power is
an estimate.

A fakeram output is a weak driver (218 ps clock-to-output before the derate),
so SRAM read data does not run far into logic in the cycle it is read, and
the staging SRAM, which stands in the south macro row, has a register at
each end:

- The forward buffer's read data goes straight to the link register, which
  sits beside it in the north band. For a recall it is first loaded into the
  512-bit recall register beside the macro.
- Every staging access, read or write, is loaded into the port register
  beside ``u_stage`` (enable, write enable, address, write data) and reaches
  the SRAM in the next cycle. The read data goes into a 512-bit read buffer
  before the ship select of the peer transmitter, with two 128-bit skid rows
  for the first rows of the next command. A command is offered to the link
  when its rows 0 to 2 are in the buffer and row 3 lands on the same edge, and
  as a replay to C1 only when all four rows are in the buffer.
- The peer-in read data is not registered. Its worst routed path meets setup
  (see Post-freeze changes), so a peer-in command gains no cycle.

Clocks, resets and modes
------------------------

=============  ===================================  ============================================
Clock          Period                               Domain
=============  ===================================  ============================================
``core_clk``   1.111 ns (900 MHz), 10 ns in shift   everything except the AHB slave
``fab_clk``    2.5 ns (400 MHz), 10 ns in shift     AHB-Lite slave, fabric half of the bridge
=============  ===================================  ============================================

The two clocks are asynchronous. A register access crosses in a four-phase
request and acknowledge handshake with held address and data, through
two-flop synchronizers. Each domain has its own active-low reset
(``core_rst_n``, ``fab_rst_n``), asserted asynchronously and released through
``ote_reset_sync``. Control state resets synchronously, datapath registers
have no reset.

After a core reset the engine clears all 2,048 entries to zero (local, owned,
epoch 0, count 0), the eight banks in parallel, one row a cycle. The clear
ends 257 cycles after the synchronized reset releases. From the end of the
clear until firmware first sets ``ENABLE``, ``cpl_ready`` is high and every
completion is accepted and discarded and counted in ``DISCARDS``, because the
FTL may still return completions of tags that the reset forgot. Firmware sets
``ENABLE`` only when the FTL holds no command from before the reset. Clearing
``ENABLE`` later does not bring the discard back.
``ing_ready``, ``peer_link_up`` and credit returns wait for ``ENABLE``. The
ready, link-up and credit outputs are also gated by the asynchronously
asserted reset, so they fall at the asserting edge. A reset of the fabric
side alone leaves the core running. The behaviour at every port is given in
the interface note.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 100 MHz. Clock gates take ``scan_en`` on their test enable. The
core domain has 16 chains and the fabric domain one, so no chain crosses a
clock domain and no lockup latch is needed. The reset synchronizer flops and
the AHB slave's ``held`` flop carry an asynchronous reset, have no scan
equivalent in ASAP7 and stay off the chains.

Throughput and latency
----------------------

With ranges spread across the banks, ``dsp_ready`` held high and completions
returned at full rate, the engine accepts one command and one completion per
cycle. The link carries 256 bits a beat, so it moves one forwarded command
every two cycles.

Staging is read one 128-bit row a cycle, so it ships one command every four
cycles while the link has credits and neither a forward nor a park write
competes. A row lands in the read buffer three cycles after it wins the port.
The reads run up to six rows ahead of the link, the four rows of the command
in the buffer and the first two of the next, so the register stages overlap
and cost no rate. Parking writes one row a cycle. Park writes and reads share
the port and take it in turn when both wait, so each then runs at half rate.
The first command after the context header leaves six cycles after the header,
since its reads start only when the header is taken.

A recalled command is offered to C1 two cycles after the forward buffer's
head read is issued, one for the read and one for the recall register. A
replayed command is offered once its four rows are in the read buffer, six
cycles after the first of them wins the port, and a replay runs at one
command every five cycles. Neither path counts towards the decision-latency
limit.

Counting the acceptance edge at ``ing_*`` as edge 0, a command without
contention is in C0 at edge 0, C1 at 1, C2 at 2, C3 at 3, C4 at 4 and has
its decision in the payload queue at edge 5. The dispatch output register
loads at edge 6, so ``dsp_valid`` rises six cycles after acceptance. A
forward has no such bypass. Its decision is stored in the payload queue at
edge 6, and its first beat is loaded from the queue head into the link
register at the north pins at edge 7. The second beat follows at edge 8, when
the command leaves the queue. The link register must sit at the pins, so the
wire from the update channel to the north band gets its own cycle. There is
no further stage between the queue and the link register.

The specification's limit is eight cycles from acceptance to ``dsp_valid`` or
to the first ``peer_tx_*`` beat. The two spare cycles are kept for wire stages
ahead of C1 on the ingress side only. A peer-in command reaches C1 three
cycles after its second beat arrives and raises ``dsp_valid`` eight cycles
after that beat, so a stage on the common path from C1 on would push it past
the limit.

Floorplan
---------

The outline is fixed at RTL freeze from the measured cell area. The first
estimate uses about 16,300 scan flops at 0.36 um\ :sup:`2` each
(SDFHx1, 1.35 x 0.27 um), which is 5,940 um\ :sup:`2`, and 25,900 other cells
at about 0.12 um\ :sup:`2`, which is 3,100 um\ :sup:`2`. That gives about
9,100 um\ :sup:`2` of standard cells after scan. The macros add:

=================  =====  ==============  =======================
Macro              Count  Size (um)       Area (um\ :sup:`2`)
=================  =====  ==============  =======================
fakeram_256x64     12     16.72 x 42.0    8,426.9
fakeram7_64x256    4      33.25 x 46.8    6,224.4
fakeram_256x128    1      16.72 x 84.0    1,404.5
Total              17                     16,055.8
=================  =====  ==============  =======================

Utilization counts cells and macros over the core. At 53%, the core is
(9,100 + 16,056) / 0.53 = 47,460 um\ :sup:`2`. With a height of 1.5 times the
width, the width is the square root of 47,460 / 1.5, that is 178 um, and the
height 267 um. That outline was the first placement's. The placed design also
carries buffers, taps and scan flops, and in the run ``place-2`` the cells after
global placement and repair took 12,508 um\ :sup:`2`, which is 60% of that core.
We therefore size the core from the placed cell area: (12,527 + 16,056) / 0.53 =
53,930 um\ :sup:`2`, so 190 um wide and 285 um tall (54,150 um\ :sup:`2`). The
run ``place-3`` reads 52.8% after global placement. The macro script keeps the
strip and channel widths and places the macros relative to the core edges, so
they move with the outline.

At RTL freeze the outline is set again from the routed design. In run
``route-2``, after repair on the global routes, the cells take 14,334
um\ :sup:`2` and the macros 16,056 um\ :sup:`2`, which is 56.1% of the 190 x
285 um core. At 53% the core needs 57,340 um\ :sup:`2`, so it becomes
195.48 um wide and 293.22 um tall (3,620 sites by 1,086 rows, 57,319
um\ :sup:`2`). With the 2.16 um margin the die is 199.80 x 297.54 um, that is
59,448 um\ :sup:`2`. The globally placed design holds about 2,000
um\ :sup:`2` less than the routed one, because the clock tree and the repair
and hold buffers come later, so the floorplan check holds the netlist on the
power grid's database to 49.5% with the usual tolerance of 3 points (48.0%
before the port buffers and the placer's repair, 50.5% after them, at commit
417614d).

Macros block M1 to M4, so M5 to M7 pass over them. Every fakeram pin is on
the macro's x = 0 edge on M4, so each macro faces that edge towards its logic
(R0 faces west, MY faces east). The coordinates below are those of the frozen
outline, in core microns, as the macro script places the macros.

==============  ==============  ========================  ==============================================
Region          x (um)          y (um)                    Contents
==============  ==============  ========================  ==============================================
North band      0 to 195.5      246.2 to 293.2            ``u_pin_lo`` MY, RX channel (33.3 to 54.1),
                                                          ``u_pin_hi`` R0, ``u_fwd_lo`` MY, TX channel
                                                          (120.6 to 162.2), ``u_fwd_hi`` R0
West strip      0 to 20.0       0 to 246.2                ingress skid, pass-through stage 1, AHB
                                                          slave, clock and reset entry
West column     20.0 to 36.7    0 to 85.2, 159.8 to 245   ``u_dir_bank0..3`` MY
South row       20.0 to 179.5   0 to 85.2                 ``u_dir_bank0..1``, ``u_stage`` MY (58.3 to
                                                          75.0), ``u_tag_bank0..3`` as two facing pairs
                                                          (93.3 to 110.0 and 126.0 to 142.8),
                                                          ``u_dir_bank4..5``
Update channel  36.7 to 162.8   85.2 to 246.2             lanes, namespace map, loop at the corridor
                                                          centre, payload queue, sequencer, peer TX and
                                                          RX logic below their channels. No macro
                                                          stands in it.
East column     162.8 to 179.5  0 to 85.2, 159.8 to 245   ``u_dir_bank4..7`` R0
East strip      179.5 to 195.5  0 to 246.2                dispatch, completion skid, pass-through
                                                          stage 2
Corridor        0 to 195.5      85.2 to 159.8             pass-through and payload, west to east
==============  ==============  ========================  ==============================================

The sizes follow from the macros:

- Each directory column holds four 42 um banks, split into two halves around
  the corridor. The columns are 16.72 um wide, which leaves a 20 um west strip
  and a 16 um east strip.
- The four 64x256 macros in the north band take 133 um of the 195.5 um width,
  which leaves 62.5 um for the two peer channels. About 1,200 of the 1,700
  north-south data wires pass the TX channel's mouth, so the TX channel gets
  two thirds (41.6 um) and the RX channel one third (20.8 um).
- The south row holds five 16.72 um macros side by side (83.6 um), which
  leaves 75.9 um between the strips for four pin channels: 21.6 um at the
  lower west banks, 18.3 um at ``u_stage``, 16 um between each facing tag
  pair and 20 um at the lower east banks.
- Gaps under 14 um between macros get placement blockages, because rows there
  get no tap cells.

``u_stage`` stands in the south row and faces east, into the update channel.
Its write data come from the payload queue's head, which it shares with the
forward link and dispatch, and its read data run north to peer TX. Both lie
east of it. Facing west, it would share the pin channel of the lower west
banks, and every staging wire would pass round or over the macro. Its write
register, read register and the sequencer's staging pointers sit in its pin
channel. As an island in the update channel, level with the upper directory banks
(runs up to route-8), it left the nets across it only M6, and in route-5 the
750 such nets routed at a median 1.78 times their half-perimeter.

Keep-outs are set per edge. Rows stop 2.16 um from a pin edge, the width with
which route-8 reached every SRAM pin without a DRC error, and 1.08 um from the
other three edges, just outside the 1.0 um halo of the macro power grid. Each
pin edge also needs room for the hold buffers of its inputs. In route-8 the
tree stage placed 831 hold buffers within 10 um of the pin edges of the two
peer-in macros, about 1.6 for each of their 528 inputs, so we allow two HB4
cells (0.102 um\ :sup:`2` each) per input at the placement density of 55%.
A pin channel must be at least as wide as the sum below, and a channel
between two facing pin edges as wide as both:

===============  ======  =========  ===========  ==============  ==========
Macro            Inputs  Edge (um)  Access (um)  Hold room (um)  Least (um)
===============  ======  =========  ===========  ==============  ==========
fakeram_256x64   74      42.0       2.16         0.65            2.81
fakeram7_64x256  264     46.8       2.16         2.09            4.25
fakeram_256x128  138     84.0       2.16         0.61            2.77
===============  ======  =========  ===========  ==============  ==========

Hold room is inputs x 2 x 0.102 / (edge x 0.55). Every channel of the
floorplan is several times its least width, because it also holds the
macro's own logic.

Pins are counted per edge. West and east pins use the horizontal layers M4
(0.048 um pitch) and M6 (0.064 um), north pins the vertical layers M5 (0.048
um) and M7 (0.064 um).

=====  =====  ==========================================  ==================  =====================  ===========
Edge   Pins   Ports                                       Span (um)           Tracks                 Pins/tracks
=====  =====  ==========================================  ==================  =====================  ===========
West   1,200  ingress 514, pass-through in 577, AHB 87,   y 20 to 215 (195)   4,062 M4 + 3,047 M6    17%
              clocks and resets 4, scan in 18
East   1,186  dispatch 526, pass-through out 577,         y 20 to 215 (195)   4,062 M4 + 3,047 M6    17%
              completion 66, scan out 17
North  554    peer TX 276, peer RX 276, link state 2      x 0 to 178 (178)    3,708 M5 + 2,781 M7    8.5%
South  0
=====  =====  ==========================================  ==================  =====================  ===========

The east count is for ``TAGS`` up to 1,024 (``TAG_W`` = 10), which is all
that the RTL takes. On the west edge a pin comes every 0.16 um, about one per 3.4 M4
tracks. The completion pins sit low on the east edge, near the tag banks. The
north pins lie over the peer channels and over the macros beside them, which
block only M1 to M4.

Two places carry most of the wiring:

- The corridor crossing at each directory column carries about 1,200 wires:
  577 pass-through wires, plus the 512-bit payload with its control from
  ingress and AHB on the west, or to dispatch and completion on the east. In
  50 um, M4 and M6 offer 1,041 and 781 tracks, so these wires fill about two
  thirds of them. M2 (about 1,300 tracks) takes the rest, and M6 also passes
  over the column halves.
- About 1,700 data wires run north and south between the update channel and
  the peer band: 512 forward writes, 512 recall reads, 512 peer-in reads and
  128 staging reads, besides control. Both peer channels open onto the update
  channel. The TX channel offers about 2,670 vertical tracks on M3, M5 and M7
  for the 1,200 wires at its mouth (45%), the RX channel about 1,340 for the
  rest (37%), and M5 and M7 also pass over the macros.

Clocking
--------

``core_clk`` and ``fab_clk`` enter on the west edge. ``fab_clk`` drives only
the AHB slave and the fabric half of the bridge in the west strip. The
``core_clk`` tree covers the rest of the block, including the SRAM clock pins.
Clock gates are ``ote_clock_gate`` with ``scan_en`` on the test enable.
Synthesis maps them to ICGx1, and the clock-tree stage sizes them to ICGx4,
because each drives the root of its own subtree. The pass-through data registers are gated by their valid.

The C0 ECO keeps the clock tree frozen and tightens the transition limit to
80 ps. A tree that only meets 60 ps at typical is estimated at 91 to 95 ps at
the slow corner, so the base tree is built to at most 75 ps at the slow corner
(about 50 ps at typical). Every run reports the slow-corner clock slew. Port
registers sit next to their pins in the strips and the north band, so their
clock arrival stays close to the mean of the tree.

Power
-----

The supplies are VDD and VSS at 0.7 V typical. The grid uses M1 rails, M5 and
M6 straps over the core and over each macro's M4 supply stripes, and M8 and
M9 as the main mesh. Signals stay on M1 to M7.

The chip's bumps land on our M9 straps on a 50 um grid for each rail, which
gives about 15 to 24 bumps per rail over 178 x 267 um depending on where the
grid falls. The specification's limit for static drop is 3% of 0.7 V, that
is 21 mV per rail, counted from the feed points. The macro powers are the
specification's assumptions: 1.5 mW for each 256x64 and 64x256 macro and
2.5 mW for the 256x128, 26.5 mW in all. A 256x64 macro then draws 1.5 mW over
702 um\ :sup:`2`, about 2.1 W/mm\ :sup:`2`, so the directory and tag columns
are the hot spots.

With one feed point per bump, the drop over the macro columns was estimated
at 3.4%, over the limit. ``power.sources`` therefore gives each bump all the
strap points under its pad footprint, so the current is not fed along whole
straps. The cell power and the drop come from the sign-off run on the
workload activity, which has not yet been run.

Timing budget
-------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV early and late on cells
and nets and a further 10% on the typical-only SRAM views. Hold is checked at
SS and FF. The uncertainties are the specification's:

==============  ========  ===========================  ==============================
Clock           Period    Setup uncertainty (3%)       Hold uncertainty
==============  ========  ===========================  ==============================
``core_clk``    1,111 ps  33 ps                        5 ps (B0), 10 ps (C0)
``fab_clk``     2,500 ps  75 ps                        5 ps (B0), 10 ps (C0)
shift           10 ns     300 ps                       5 ps (B0), 10 ps (C0)
==============  ========  ===========================  ==============================

A register-to-register path on ``core_clk`` has 1,078 ps after uncertainty.
The port budgets are the outside share of the period, and the inside share
is what remains after uncertainty:

=================  =======  ================  ===============  ==============================
Interface          Edge     Outside           Inside           Consequence
=================  =======  ================  ===============  ==============================
Ingress            west     40%, 444 ps       633 ps           skid register in the west strip
Dispatch           east     45%, 500 ps       578 ps           output register in the east strip
Completion         east     40%, 444 ps       633 ps           skid register in the east strip
Peer link          north    55%, 611 ps       467 ps           link registers at the north pins
Pass-through       west,    50%, 556 ps       522 ps           stage 1 west, stage 2 east
                   east
AHB-Lite           west     50%, 1,250 ps     1,175 ps         slave in the west strip
Scan (shift)       west,    50%, 5,000 ps     4,700 ps
                   east
=================  =======  ================  ===============  ==============================

The internal paths that set the floorplan are budgeted as follows. The three
directory paths rest on the typical-only SRAM view and are estimates.

=======================================  ============================================================
Path                                     Budget of 1,078 ps at SS
=======================================  ============================================================
Update loop, C5 to C5                    about 600 ps of logic (630 ps with the 5% derate) for the
                                         merge, checks, 11-bit count, select and write-buffer load.
                                         The rest covers the register, short wires and margin.
C3 arbitration to the SRAM address       about 150 ps of wire over up to 155 um and 55 ps of SRAM
                                         setup (50 ps plus 10%), leaving about 870 ps for the C2
                                         register, arbitration and lookup (estimate)
SRAM read into C4                        240 ps clock-to-output (218 ps plus 10%), about 150 ps of
                                         wire and the correction, about 800 ps in all (estimate)
Pass-through stage 1 to stage 2          about 300 ps over 150 um, buffered on M6
=======================================  ============================================================

The farthest directory bank is 110 to 155 um from the loop at the corridor
centre, so both the C3 address and the C4 read carry that wire. Before RTL
freeze, placed slow-corner timing with scan and clock gates must come within
5% (56 ps) of the period.

Size
----

=============================================  ============  ===========
Unit                                           Flops         Other cells
=============================================  ============  ===========
Ingress, entry select                          1,100         1,200
Namespace map (32 entries of 62 bits)          2,000         4,500
Payload queue (8 x 512 bits and decisions)     4,100         4,600
Directory lanes, ECC, loop, write buffers      2,600         6,000
Tags (1,024) and tracker                       1,300         3,500
Dispatch, forward, peer TX and RX              2,800         3,400
Migration, staging                             400           1,000
Registers, AHB, bridge                         900           1,500
Pass-through (2 x 577)                         1,154         200
Total                                          about 16,300  about 25,900
=============================================  ============  ===========

This is about 42,000 cells after synthesis and 48,000 to 52,000 placed with
the clock tree and repair. ``TAGS`` moves the count by about 2,500 cells over
the specification's accepted range of 768 to 1,536. It is planned at 1,024
and is set after the first synthesis to the value that comes nearest 50,000
placed instances. The RTL takes at most 1,024, so a larger value needs the
high half of the tracker words first.
The first synthesis (run ``place-3``, ``TAGS`` = 1,024) gives 62,894 cells,
17 of them macros, with 9,276 um\ :sup:`2` of standard cells and about 17,100
flops after the scan swap. The standard-cell area is what the plan assumed, but
the count is 26% over the plan, because the flops are many and the cells small,
and global placement holds about 76,000 instances with taps and buffers. No
``TAGS`` in the accepted range brings this near 50,000, so ``TAGS`` is set to
the smallest accepted value, 768, which comes nearest. At 768 synthesis gives
61,065 cells, and the placed design holds 76,101 cells, 17 macros and 8,369
taps (run ``place-5``). That run meets setup at the slow corner after detailed
placement (+1.2 ps), where the first placement at 768 (``place-4``) had missed
by 433 ps for a flow reason, the ``scan_en`` tree being built only after
global placement.

RTL freeze
----------

The RTL is frozen at ``TAGS`` = 768 from the commit that adds this section,
together with the outline given under Floorplan. From then on an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason.

Post-freeze changes
-------------------

The routed run ``route-8`` and its post-route ECO ``eco-8`` missed setup at
SS on SRAM boundaries and on the payload-queue head. Each change below names
the path figure that asked for it. Figures marked "measured" were read with
OpenROAD at SS on the routed databases and SPEF of ``route-8`` and ``eco-8``,
because the stored reports list only the worst endpoints of each group.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Change
     - Reason
     - Effect
   * - Recall register beside the forward buffer (``ote_peer_tx``)
     - ``route-8``: -121.0 ps from ``u_fwd_lo`` read data (``rd_out[62]``) to
       ``u_nsmap`` ``any_match`` through the C1 source select, and -88.1 ps
       from ``head_ack`` into the same compare. ``eco-8``: -75.7 ps on the
       same path, whose cells are SL already.
     - A recall takes one cycle more. The C1 select sees only registers from
       the forward buffer. The head stays in the buffer until the lane takes
       it, so link order is kept (DR-30).
   * - Peer-in read data: no register (``ote_peer_rx``)
     - Measured: the worst path from ``u_pin_lo`` read data meets by 15.4 ps
       in ``route-8`` and 16.4 ps in ``eco-8``. It ends in the
       ``LINK_ERRORS`` count through the acknowledgment match. Into the
       namespace compare it meets by 149.9 ps (``route-8``), and ``u_pin_hi``
       by 323.2 ps.
     - No cycle for a peer-in command (DR-28). The error events are
       registered before the ``LINK_ERRORS`` adder, which takes that path
       off the SRAM output. The count rises one cycle later.
   * - Staging port register and read buffer (``ote_migrate``)
     - ``route-8``: -75.3 ps from the payload-queue head to ``u_stage``
       ``wd_in[88]`` at detailed route, -166.2 ps at ``wd_in[69]`` at the
       first global route. ``u_stage`` moves to the south macro row, far
       from both its writer and its reader.
     - Staging reads and writes take effect a cycle later, and read data a
       further two cycles. A park is counted from C5 until its last word is
       written (DR-27). Shipping falls from one command every five cycles to
       one every seven, and replay likewise.
   * - Staging reads ahead of the link (``ote_migrate``)
     - The port register and read buffer above cost shipping two cycles a
       command, because each command's reads waited until the link had taken
       the one before. The plan gives staging one read a cycle while shipping.
     - Rows are read back to back, up to six ahead of the link, and the first
       two rows of the next command wait in two skid rows. A command goes to
       the link while its row 3 lands. Shipping takes one command every four
       cycles and replay one every five. Reads in flight are dropped when the
       sequencer leaves shipping and replay, and a replay after an abort reads
       staging again from the head slot.
   * - One-hot head pointer for the payload-queue head select
       (``ote_payload_q``)
     - ``route-8``: -55.4 ps at ``dsp_data[472]`` after the touch-up,
       -80.8 ps at detailed route, -265.4 ps at ``dsp_data[69]`` at the first
       global route. Of the path, 383 ps lay between ``head[1]`` and the
       512-bit mux, in the pointer decode and the buffer tree of the decoded
       select. The same mux feeds ``u_fwd_hi`` write data (-70.3 ps).
     - The select is an AND-OR on eight flops that hold the head one-hot, so
       no decoder is on the path. No cycle is added and the decision latency
       is unchanged.
   * - Malformed beat 1 (``ote_peer_rx``, ``ote_regs``)
     - Open weakness: a message of another kind after a command's beat 0 was
       absorbed and its credit lost.
     - The message is counted in ``LINK_MALFORMED`` and its credit returned.
   * - Credit restart (no change)
     - DR-29: a survivor with 20 unread entries and a partner that restarts
       at 64.
     - The survivor's ``peer_link_up`` stays low until its peer-in buffer is
       empty, so the restart never overfills it. The link model checks this
       case.
   * - Link-up rule after a partner fall, stated once (no RTL change)
     - A review of the changed specification found two rules for raising
       ``peer_link_up`` after a partner fall, and the one that counted only
       the messages in the buffer at the fall missed a command whose beat 1
       is taken as the partner resets (R-1).
     - The documents give the rule that the RTL keeps: the buffer empty and
       no beat 0 pending, with the beat taken as the fall is seen counted.
       The link model now carries the reset engine's last message across
       the fall.
   * - Header interlock (no change)
     - A review of the changed specification found that the header could
       pass an acknowledgment in a cut-through stage of the transmitter
       (R-3).
     - There is no such stage. The acknowledgment passes from the payload
       queue into the forward buffer or the link register at one edge, and
       the interlock covers all three. The latency text that implied a stage
       is corrected.
   * - Recall register against the partner's return (no change)
     - A review of the changed specification found that a recall take on the
       rise edge and an acknowledgment reaching the exit after the rise were
       not specified (R-6).
     - The take wins and the command is reissued, and the order across a
       return is free. A late acknowledgment is sent and counted as an error
       by the partner.
   * - Malformed sequences (no change)
     - A review of the changed specification found the back-to-back beat 0
       case unstated, the owed credit described as a single one, two
       wordings for its return, and a false claim for a beat 0 that met a
       full buffer (R-8).
     - Back-to-back beat 0 is stated as undetected. ``owed`` is a 7-bit
       counter already, and the interface note gives the one wording. A beat
       0 that met a full buffer returns no credit.
   * - Register table of the microarchitecture note
     - A review of the changed specification found ``LINK_MALFORMED`` and
       the four-a-cycle note on ``LINK_ERRORS`` missing there, and the place
       of the malformed count misstated (R-10).
     - The table and the sentence on where each counter is kept match the
       RTL.
   * - Context header at an abort (no RTL change)
     - A review of the changed specification found the header's fate unstated
       when an abort meets it in staging, in a read or in the read buffer, so
       a replay might offer it as a command (R-2).
     - The abort discards the header wherever it is, since the read path is
       flushed on leaving shipping, and a replay starts at the first parked
       command. The rule is stated under Migration.
   * - Parks at an abort or a return (no RTL change)
     - A review of the changed specification found two outcomes for a park
       decision still in the payload queue at an abort, no rule for a park
       part-way through its words, and a status 3 that did not cover a
       retry for a range that is local again (R-4).
     - One rule as the RTL keeps it: a park whose last word is in the write
       register is stored and replayed, every other one leaves as a retry,
       and the slot address advances only with the last word. Status 3
       covers these retries.
   * - Full test with a ship between parks (no RTL change)
     - A review of the changed specification found that the case of three
       parks at 61 of 63 holds only while nothing is shipped (R-5).
     - The interface note limits the case to that and states that a slot
       freed by a ship lets the next park in.
   * - Aborted reported at the end of the replay (``ote_migrate``)
     - A review of the changed specification found the end of an aborted
       migration not tied to the end of its replay (R-7). The RTL kept it
       active until then but raised aborted at once, so a ``MIG_START``
       written on the report was refused.
     - Aborted and its interrupt rise at the edge at which active falls,
       when staging and the park count are empty and the abort operation has
       left C5.
   * - Replay behind the abort operation (no change)
     - A review of the changed specification asked whether a replayed command
       can reach C1 ahead of the abort operation while the sequencer is busy,
       for example with a ``DIR_CMD`` over many ranges, and be parked.
     - It cannot. The replay starts only when the abort operation is loaded
       into the sequencer register, and C1 takes a reissue only while no
       sequencer operation waits.
   * - Forward-slot test of the link model (no RTL change)
     - While the review faults were checked, the link model was found to
       hold reissued commands to the ingress forward-slot test and to count
       only ingress and reissued entries against it, where the RTL counts
       every payload-queue entry and admits reissues freely.
     - The model follows the RTL and passes with a reissue reached that
       waits while the partner is up and ingress has no forward slot. The
       models note gives the run.
   * - One sequencer operation in the command lane (``ote_migrate``)
     - The lane check found the abort operation (op 6) of range 77 entering
       C1 while the ship operation (op 4) of the same range was in the lane,
       in ``+test=partner``. The models note takes one operation at a time
       (M-13), which the specification did not require.
     - An operation is loaded only once the one before has passed C5, and
       the ranges of one ``DIR_CMD`` keep consecutive slots. An abort behind
       a ship waits for it, and its replay starts that much later. Commands
       never wait for this rule, so the command path, the loop, the decision
       latency and the throughput are unchanged.
   * - Commands held past the peer-in buffer (no RTL change)
     - The bench found ten commands held past the peer-in buffer with
       dispatch blocked, one more than the payload queue and the dispatch
       register that the specification named.
     - The tenth waits in the skid register of the dispatch output. The
       specification now names both registers of the dispatch output and
       the ten commands, under Pipeline.

Synthesis of the changed RTL (``make synth`` at commit ``653c94c``, with the
changes in the table above) gives 62,365 cells against 61,065 in ``route-8``'s
synthesis, 2.1% more. The flops
rise from 16,880 to 17,952, mostly the 512-bit recall register and the 512-bit
staging read buffer less the old 128-bit hold register, and five clock gates
are added. Timed on the two synthesized netlists at SS with ideal clocks and no
wires, the payload-queue head reaches ``dsp_data`` in 399.6 ps against 515.8 ps
before, the ``u_stage`` write data leaves a register (95.9 ps against
574.1 ps), and the worst path into ``any_match`` goes from -38.6 ps to
+13.7 ps. These are logic figures only; the routed effect needs a new run.

Synthesis with the staging read-ahead (``make synth`` at commit ``f1ad07b``)
gives 63,468 cells, 1,103 (1.8%) more than the 62,365 above. The flops rise
from 17,952 to 18,218, of which 256 are the two skid rows, and two clock gates
are added. On the same terms as above, the ``u_stage`` read data reaches the
read buffer in 266.1 ps against 239.8 ps, the extra being the select of the
skid rows, and ``park_full`` meets by 87.1 ps against 91.3 ps. The link
register (732.8 ps against 733.3 ps), ``any_match`` (+14.0 ps against +13.7
ps) and ``dsp_data`` (412.3 ps against 399.6 ps) barely move. The worst path
of this netlist, -31.9 ps into ``ack_count`` of ``ote_peer_tx``, starts at the
payload-queue head and passes an inverter that drives 66 loads unbuffered,
outside the changed logic.

Revisions
---------

B0 is signed off at the base figures (5 ps hold uncertainty, 120 ps maximum
transition). C0 is an ECO script on B0's routed database with a stricter
minimum-delay method: 10 ps hold uncertainty and an 80 ps transition limit.
The C0 ECO keeps the clock tree frozen and the logic unchanged (it is proved
equivalent to the frozen RTL), adds or resizes at most 5% of the instances,
keeps hold buffers under 10% of the standard-cell area and still meets setup
at every corner. C0 has its own sign-off configuration with the same limits.

Verification
------------

The specification and a Python reference model (``model/``) come before the
RTL. Two Murphi models check the protocol and the loop, and ``make model``
runs them outside CI:

- ``murphi/link.m`` covers the messages between two engines (commands,
  forwards, parking, context headers, acknowledgments, credits, a partner
  reset) at the smallest size at which migrations cross. It checks single
  ownership, that no command is lost or duplicated outside a reset, exact
  counts, credits, and freedom from deadlock.
- ``murphi/loop.m`` covers the update loop cycle by cycle with its banks,
  write buffers, completion window and bypasses.

The models note states what each model leaves out and the decisions that the
models needed, which are part of this specification. The models found four
faults in the plan (L-1, L-2, L-3 and D-6 in the design review), and the
fixes are in the sections above. Every counterexample is to become a
testbench case.

The self-checking top-level testbench is written from this specification with
a behavioural peer and FTL. Its workload run prints three figures:

======================================  ======================================  ==============
Printed line                            Sign-off figure                         Limit
======================================  ======================================  ==============
``FIGURE cmd_per_kcycle N``             ``bench_cmd_per_kcycle``                at least 1,000
``FIGURE cpl_per_kcycle N``             ``bench_cpl_per_kcycle``                at least 1,000
``FIGURE decision_latency_cycles N``    ``bench_max_decision_latency_cycles``   at most 8
======================================  ======================================  ==============

The throughput figures count accepted transfers per 1,000 cycles over a
steady-state window of at least 4,096 cycles with ranges spread across banks,
rounded to the nearest integer. The latency figure is the largest number of
cycles from acceptance at ``ing_*`` to ``dsp_valid`` or to the first
``peer_tx_*`` beat without contention. Sign-off takes the largest latency over
all runs, so only runs that measure it without contention print it.

Sign-off is the installed ``signoff`` command with ``signoff/ote.toml``, which
includes the specification's ``signoff/ote.limits.toml``. It runs the
testbench on the RTL and the netlists, coverage, mutants, equivalence, clock
crossings, timing in both modes, the layout checks, static IR drop, DRC and
LVS. Our own scripts add a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, and
a check of the placed design against the floorplan and scan targets. CI runs
the lock, design and bench checks, the flow through the power grid and the
early check on every landing. ``make signoff`` rebuilds B0 and C0 from a clean
checkout and runs everything.
