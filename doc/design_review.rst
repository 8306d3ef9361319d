Design review
=============

Every entry below is a case that was worked step by step through the
specification and broke it. The DR entries come from the review of the plan
and of its later changes. The L and D entries were found by the link and
update-loop Murphi models, and their fixes follow the decisions of the models
note. The table gives the failing case, its severity, the fix taken into the
specification, and the testbench run, Murphi model or flow run that covers
it.

+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| Id    | Failing case                                   | Severity  | Fix                                            | Covered by                   |
+=======+================================================+===========+================================================+==============================+
| DR-1  | With the completion lane winning a contested   | serious   | The command lane wins the bank. A four-entry   | ``+test=workload`` (both     |
|       | bank, a command and a completion meet on one   |           | completion window ahead of K3 offers any entry | throughput figures),         |
|       | bank in one cycle of eight, and both lanes     |           | whose bank is free and keeps order within a    | ``murphi/loop.m``            |
|       | settle near 889 transfers per 1,000 cycles.    |           | bank.                                          |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-2  | The write buffer loaded one cycle after the    | serious   | The write buffer loads on the same edge as the | ``murphi/loop.m``,           |
|       | loop register. A command at C3 in cycle 1      |           | loop register, beside the loop. The C3 lookup  | ``+test=races`` (same-range  |
|       | raises a count at C5 in cycle 3, and a         |           | and the two-cycle merge then see every copy.   | commands and completions 1   |
|       | completion to the same range at K3 in cycle 4  |           |                                                | to 4 cycles apart, counts    |
|       | misses both the buffer and its merge window,   |           |                                                | read back)                   |
|       | so one increment is lost.                      |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-3  | Writes retire only in cycles without a read.   | serious   | The arbiter refuses a read to a bank whose     | ``murphi/loop.m``,           |
|       | Seven completions in a row to ranges of one    |           | buffer and in-flight writes would exceed four  | ``+test=races`` (one bank    |
|       | bank fill its four-entry buffer, and the fifth |           | entries, which gives the bank a write-only     | hammered, completions in     |
|       | write is lost.                                 |           | cycle.                                         | order and shuffled)          |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-4  | With ``dsp_ready`` low for two cycles, a busy  | serious   | Nothing after C3 stalls. C5 writes its         | ``+test=throttle``           |
|       | staging port or no usable tag, the stage after |           | decision into the payload queue, and dispatch, | (``dsp_ready`` at 40%, every |
|       | C5 stalls. Held commands leave the two-cycle   |           | forward and park drain its head when ready.    | tag outstanding),            |
|       | merge window, and a count is applied twice or  |           | The tracker write wins its bank and the        | ``+test=workload``           |
|       | missed.                                        |           | completion lane waits at K1.                   | (``dsp_ready`` at 85%)       |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-5  | A command with no namespace match is           | serious   | The tracker record carries a counted bit, and  | ``+test=migrate`` (unmatched |
|       | dispatched uncounted but takes a tag. Its      |           | an uncounted completion only frees its tag.    | NSIDs complete during a      |
|       | completion decrements whatever range C2        |           | Every dispatched tag gets a completion.        | drain)                       |
|       | formed, and a draining range reports drain     |           |                                                |                              |
|       | done with a command still outstanding.         |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-6  | Staging is single-port, 128 bits wide and 63   | serious   | Staging is no part of admission. Parking       | ``+test=migrate`` (80        |
|       | commands deep, and a park takes four writes.   |           | drains from the payload-queue head, and with   | commands to a draining       |
|       | With a staging slot needed for every admission |           | staging full the command is dispatched         | range)                       |
|       | during a migration, ingress stopped for all    |           | uncounted with status 3.                       |                              |
|       | 2,048 ranges for the rest of a drain, and      |           |                                                |                              |
|       | peer-in commands had no slot at all.           |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-7  | Migrating an idle range waits for a completion | serious   | A start whose merged count is zero goes        | ``+test=migrate`` (idle      |
|       | that never comes, so the range stays draining. |           | straight to fenced and reports drain done. A   | range), ``+test=races``      |
|       |                                                |           | completion that takes a draining count to zero | (last completion against new |
|       |                                                |           | sets fenced in the same loop cycle.            | commands),                   |
|       |                                                |           |                                                | ``murphi/link.m``,           |
|       |                                                |           |                                                | ``murphi/loop.m``            |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-8  | Migrations cross with both peer-in buffers     | serious   | Context headers and acknowledgments travel in  | ``murphi/link.m`` (crossing  |
|       | full. Acknowledgments bypassed the peer-in     |           | link order through the peer-in buffer and      | migrations, full buffers),   |
|       | buffer, commands forwarded before the install  |           | execute at its head. Those commands now meet a | ``+test=crossing``           |
|       | resolved to forward again, the reserved slots  |           | transferring range and are parked and shipped, |                              |
|       | filled and neither side returned a credit.     |           | so peer-in commands never forward in normal    |                              |
|       |                                                |           | operation.                                     |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-9  | ``MIG_START`` on a peer-owned range, with the  | serious   | ``MIG_START`` is refused unless the entry is   | ``+test=migrate`` (refused   |
|       | partner down, or a partner reset after the     |           | local and owned, no migration is active and    | starts), ``+test=partner``   |
|       | header left, leaves the range transferring     |           | ``peer_partner_up`` is high. A fall of         | (partner lost during a drain |
|       | with staging full and no way out.              |           | ``peer_partner_up`` aborts the migration,      | and after the header left),  |
|       |                                                |           | before the acknowledgment back to local owned  | ``murphi/link.m``            |
|       |                                                |           | at the old epoch, and staged commands re-enter |                              |
|       |                                                |           | the lane.                                      |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-10 | After reset the directory SRAM holds random    | serious   | All entries are cleared after reset (256       | ``+test=core_reset``,        |
|       | words, ``ing_ready`` rises at once, ready      |           | cycles) and ports stay closed until            | ``+test=fab_reset`` (each    |
|       | flops still accept a transfer at the first     |           | ``ENABLE``. Ready, link-up and credit outputs  | reset alone in mid-traffic,  |
|       | edge of a reset, and the surviving peer keeps  |           | are gated by the asynchronously asserted       | an access in the first       |
|       | credits for entries that the reset discarded.  |           | reset. The sender restarts its credits at 64   | fabric cycle after it).      |
|       |                                                |           | when ``peer_partner_up`` rises.                | Netlist runs from random     |
|       |                                                |           |                                                | memory are not yet run.      |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-11 | The platform's fakeram_256x64 and              | serious   | Plain-write behavioural models for the three   | every run that reads a       |
|       | fakeram_256x128 models OR each write into the  |           | macro names, named in the sign-off             | falling count back, chiefly  |
|       | old word, so a count written from 1 to 0 stays |           | configuration.                                 | ``+test=races`` and          |
|       | 1. fakeram7_64x256 has no model.               |           |                                                | ``+test=migrate``            |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-12 | A forward's first beat left at C6 plus 2,      | minor     | A forward cuts through to the link register    | ``+test=workload`` (``decisi |
|       | eight cycles after acceptance, and its second  |           | when the forward buffer is empty. Latency is   | on_latency_cycles``)         |
|       | at nine, leaving no room for a wire stage.     |           | measured at the ports to ``dsp_valid`` or the  |                              |
|       |                                                |           | first ``peer_tx_*`` beat.                      |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-13 | A find-first register computed from the        | minor     | It is computed from the next-state bitmap.     | check for a tag issued twice |
|       | current bitmap hands the same tag to two       |           |                                                | in every run,                |
|       | allocations from one bank on consecutive       |           |                                                | ``+test=throttle``           |
|       | cycles.                                        |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-14 | The staging SRAM stood against the east        | serious   | The east column moves to x 145, ``u_stage``    | floorplan check script in    |
|       | directory column's pin edge and left the east  |           | becomes an island in the update channel, and   | CI, first placement's        |
|       | strip 1.1 um wide.                             |           | the strips are 20 and 16 um.                   | congestion map               |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-15 | A base clock tree that only meets 60 ps at     | serious   | The base tree is built to at most 75 ps at the | slow-corner clock slew in    |
|       | typical is estimated at 91 to 95 ps at the     |           | slow corner, and every run reports that slew.  | every run's clock report and |
|       | slow corner, which fails the C0 limit of 80    |           |                                                | in ``make check-clocks``: 78 |
|       | ps, and the C0 ECO may not touch the tree.     |           |                                                | ps after the                 |
|       |                                                |           |                                                | tree of ``route-2``; 99.7 ps |
|       |                                                |           |                                                | after the tree of            |
|       |                                                |           |                                                | ``route-3`` and 289 ps       |
|       |                                                |           |                                                | routed (74 pins over 75);    |
|       |                                                |           |                                                | 47.1 ps after the tree of    |
|       |                                                |           |                                                | ``route-4``, none over 75;   |
|       |                                                |           |                                                | not routed yet               |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-16 | With one feed point a bump on the 50 um grid,  | serious,  | Each bump feeds all the strap points under its | sign-off ``ir`` of every     |
|       | the macro columns at about 2 W/mm\ :sup:`2`    | estimate  | pad footprint (``power.sources``).             | routed run: passes in        |
|       | are estimated at 3.4% static drop, over the 3% |           |                                                | ``route-1`` at 95.3 mW and   |
|       | limit.                                         |           |                                                | in ``route-3``;              |
|       |                                                |           |                                                | ``make check-power-sources`` |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-17 | The farthest directory bank is 110 to 155 um   | minor     | Distances and budgets corrected.               | placed timing of the C3 and  |
|       | from the loop, not 85 um, which the C3 and C4  |           |                                                | C4 paths                     |
|       | budgets left out.                              |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-18 | A peer-in command reaches C1 four cycles after | minor     | Wire stages go ahead of C1 on the ingress side | ``+test=workload`` measures  |
|       | its first beat, so a wire stage on the common  |           | only.                                          | ingress commands only. The   |
|       | path would take it past eight cycles.          |           |                                                | peer-in path is not yet      |
|       |                                                |           |                                                | covered.                     |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-19 | About 1,300 wires run north and south to the   | minor     | Both peer channels open onto the update        | congestion maps of           |
|       | peer band, not 512, and the TX channel opened  |           | channel, and the wire count is stated.         | ``route-1`` and ``route-2``: |
|       | over a macro.                                  |           |                                                | no overflow, the peer        |
|       |                                                |           |                                                | channels and update channel  |
|       |                                                |           |                                                | darkest                      |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-20 | The partner is down and its forwards fill the  | serious   | While ``peer_partner_up`` is low, admission    | ``+test=partner`` (dead peer |
|       | forward buffer. Ingress admission needs a      |           | waives the forward slot, a forward decision at | with a full forward buffer), |
|       | forward slot, so all ingress stops, local      |           | C5 or at the exit becomes a retry dispatch,    | ``murphi/link.m``            |
|       | ranges included.                               |           | and the forward buffer is recalled into the    |                              |
|       |                                                |           | command lane ahead of ingress.                 |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-21 | After a core reset the FTL still returns       | serious   | From the end of the clear until ``ENABLE``,    | ``+test=core_reset`` (stale  |
|       | completions of tags from before the reset.     |           | every completion is accepted and discarded and | completions discarded and    |
|       | Those tags are handed out again, so a stale    |           | counted in ``DISCARDS``. Firmware sets         | counted)                     |
|       | completion frees a live tag, decrements its    |           | ``ENABLE`` only when the FTL holds no command  |                              |
|       | range and can end a drain early.               |           | from before the reset.                         |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-22 | A park decision still in the payload queue     | serious   | The payload queue counts its park decisions.   | ``+test=migrate`` (parking   |
|       | when the acknowledgment arrives reaches        |           | After the acknowledgment the sender ships      | while the acknowledgment     |
|       | staging after the sender has reported done,    |           | staging with the next epoch until that count   | arrives), ``murphi/link.m``  |
|       | where it is stranded or shipped by the next    |           | is zero and staging is empty, and only then    |                              |
|       | migration with the wrong epoch.                |           | reports done and accepts another               |                              |
|       |                                                |           | ``MIG_START``.                                 |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-23 | The receiver sends its acknowledgment straight | serious   | The install is a sequencer operation with a    | ``+test=crossing``           |
|       | after the install, ahead of commands it        |           | payload-queue entry. Its acknowledgment        | (acknowledgment behind the   |
|       | forwarded earlier. The sender makes the range  |           | decision leaves by the forward exit in         | earlier forwards),           |
|       | peer-owned first, and those commands meet it   |           | payload-queue order and uses a reserved        | ``murphi/link.m``            |
|       | with a stale stamp and go back through the     |           | forward slot.                                  |                              |
|       | reserved slots.                                |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-24 | After a core reset every entry holds epoch 0.  | serious   | The firmware install carries owner and epoch.  | ``+test=core_reset`` (reload |
|       | A command that the survivor forwards with the  |           | After a core reset firmware loads every        | before peer-in and ingress   |
|       | true epoch meets a different stamp, is         |           | range's owner and epoch from the survivor's    | commands),                   |
|       | forwarded back, and circulates between the     |           | directory before ``ENABLE``.                   | ``murphi/link.m``. The bench |
|       | engines for ever.                              |           |                                                | reloads from its own copy of |
|       |                                                |           |                                                | the map, not by reading the  |
|       |                                                |           |                                                | peer.                        |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-25 | A double-bit error gives an uncorrectable      | serious   | For an uncorrectable entry with no newer copy  | ``+test=ecc`` (double-bit    |
|       | entry at C4. The loop updates it and writes it |           | in flight, the loop writes nothing. A command  | errors on a range with a     |
|       | back with fresh check bits, so a corrupted     |           | is dispatched uncounted with status 2, a       | counted command              |
|       | owner or count becomes a valid entry.          |           | completion decrements nothing, the range is    | outstanding),                |
|       |                                                |           | logged, and the entry stays uncorrectable      | ``murphi/loop.m``            |
|       |                                                |           | until firmware installs it.                    |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| DR-26 | A partner resets while the survivor still      | serious   | On a fall of ``peer_partner_up`` an engine     | ``murphi/link.m``,           |
|       | holds its old messages. The partner restarts   |           | stops sending, aborts its outgoing migration   | ``+test=partner`` (protocol  |
|       | at 64 credits and can overrun the survivor's   |           | and keeps ``peer_link_up`` low, returning no   | errors, credits restart at   |
|       | buffer, and credits for the old messages can   |           | credits, until its peer-in buffer has been     | 64), ``+test=core_reset``.   |
|       | take its count above 64. Unexpected message    |           | executed. Unexpected messages are dropped,     | ``peer_link_up`` held low    |
|       | kinds have no outcome.                         |           | counted and their credit returned.             | until the peer-in buffer is  |
|       |                                                |           |                                                | executed is not yet covered  |
|       |                                                |           |                                                | by a run.                    |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| L-1   | A range installed from the partner is migrated | serious   | The header leaves only while no acknowledgment | ``murphi/link.m``. Not yet   |
|       | back at once. Its context header leaves        |           | decided here is unsent: no context install in  | covered by a bench run.      |
|       | staging ahead of the acknowledgment still in   |           | the payload queue and no acknowledgment in the |                              |
|       | the payload queue. The partner meets a header  |           | forward buffer or the link register.           |                              |
|       | for a range that it holds as transferring,     |           |                                                |                              |
|       | drops it, and waits for an acknowledgment that |           |                                                |                              |
|       | never comes.                                   |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| L-2   | A range comes back while the sender still      | serious   | The context install for the range being        | ``murphi/link.m``,           |
|       | flushes its parked commands after the          |           | flushed ends the flush. Staged commands        | ``+test=crossing`` (range    |
|       | acknowledgment. They leave with the older      |           | re-enter through the reissue source and        | back during the flush)       |
|       | epoch, the partner holds the range as          |           | dispatch here, queued park decisions retry,    |                              |
|       | peer-owned and forwards them, so a peer-in     |           | and done is reported.                          |                              |
|       | command resolves to forward in normal          |           |                                                |                              |
|       | operation. Sixty-three of them fill the        |           |                                                |                              |
|       | reserved slots.                                |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| L-3   | Firmware of a reset engine reads the           | serious   | Firmware reads the survivor only after its own | ``murphi/link.m``. Not yet   |
|       | survivor's directory while a context header    |           | ``peer_partner_up`` is high, which the         | covered by a bench run.      |
|       | from before the reset still waits in the       |           | survivor raises once its peer-in buffer has    |                              |
|       | survivor's peer-in buffer. The reset engine    |           | been executed.                                 |                              |
|       | loads the range as its own, the survivor then  |           |                                                |                              |
|       | installs it, and both own it.                  |           |                                                |                              |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+
| D-6   | A counted command's entry turns uncorrectable  | serious   | A completion decrements only when its record   | ``murphi/loop.m``. Not yet   |
|       | and firmware installs it again with a count of |           | epoch equals the entry's, and otherwise counts | covered by a bench run,      |
|       | zero. The old command's completion then        |           | in ``ACCT_ERRORS``. Firmware installs an       | because ``+test=ecc``        |
|       | decrements the new count, so a later drain can |           | uncorrectable range with the next epoch on     | installs again only after    |
|       | end with a command outstanding.                |           | both engines.                                  | the old completions have     |
|       |                                                |           |                                                | returned.                    |
+-------+------------------------------------------------+-----------+------------------------------------------------+------------------------------+

Review of the changes after route-8
-----------------------------------

Route-8 showed that ``u_stage``, standing as an island in the update
channel, forced the nets across it onto M6 and round its ends, and that
several SRAM read and write paths ran far in the cycle of the access. The
plan was revised: ``u_stage`` moves to the south macro row, the SRAM
boundaries that missed get a register beside the macro, the data nets are
repaired towards the late ECO's 80 ps, and the planned size follows
synthesis (about 61,000 cells, 89,000 placed instances). DR-27 to DR-31 come
from the review of that revision. The R entries come from a second review
of the changed specification, by a reviewer who had only the requirements
and the specification, after the RTL changes were made.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - With a register in front of the staging write port, a park decided at
       C5 is for some cycles in neither the payload queue nor staging. With
       staging at 61 of 63, three parks on consecutive edges all see 61, and
       the third overwrites a stored command. An acknowledgment or an abort
       one cycle after a park reports done with the park stranded.
     - serious
     - Park decisions are counted from C5 until their last row is in the
       SRAM. The count serves the full test, and done and the end of an
       abort wait for it to reach zero.
     - ``+test=migrate`` (three parks at 61 of 63, acknowledgment swept
       from 8 cycles before to 8 after two parks), ``+test=partner`` (abort
       swept the same way); each sweep fails unless a park meets C5 one edge
       before the event. ``murphi/link.m`` (acknowledgment while a park is in
       the write register).
   * - DR-28
     - A register on the peer-in read data costs a peer-in command a cycle,
       for nothing unless a routed path needs it.
     - minor
     - No register. Route-8's and eco-8's routed databases timed at SS give
       +15.4 and +16.4 ps on the worst peer-in read path (into the link
       error counter, whose events are now registered) and +149.9 ps into
       the namespace compare.
     - ``+test=workload`` prints ``peer_in_latency_cycles`` (8).
   * - DR-29
     - Engine A holds 20 unread entries with ``dsp_ready`` low, B resets and
       restarts at 64 credits, and B's 45th entry overwrites an unread one.
     - serious
     - The survivor keeps ``peer_link_up`` low until its peer-in buffer is
       empty and no beat 0 waits, counting the beats taken up to the edge
       after the fall (R-1), so the partner cannot restart its credits over
       unread entries. The restart at 64 stays.
     - ``+test=partner`` (partner reset with 30 entries held and
       ``dsp_ready`` low, then a burst of 64 with dispatch blocked: no
       overrun). ``murphi/link.m`` (reset with the survivor's buffer full;
       the rule "entries present at the fall" put back fails at 1,687 states).
   * - DR-30
     - The acknowledgment could leave ahead of forwards decided before the
       install, and the new recall register must not let it pass them.
     - serious
     - The head leaves the forward buffer only when the lane or the link
       takes it, so nothing behind it passes it.
     - ``+test=crossing`` and ``murphi/link.m``, rerun after the register
       changes (3,382,687 states, no error).
   * - DR-31
     - About 1,700 north-south data wires, 1,200 of them through the TX
       channel's mouth.
     - minor
     - The TX channel is twice as wide as the RX channel (41.6 and 20.8 um).
     - Congestion map of the floorplan trial at global route
       (``runs/floorplan-9.rst``).
   * - R-1
     - The documents gave two rules for when a survivor raises
       ``peer_link_up``. A beat taken at the edge after the partner's reset
       enters the peer-in buffer after the fall, so under "entries present at
       the fall" the survivor comes up with it unread and the partner's 64th
       message overruns.
     - serious
     - One rule: the link stays down until the buffer is empty and no beat 0
       waits, counting beats taken up to the edge after the fall. The RTL
       already kept it.
     - ``murphi/link.m`` (the reset engine's last message lands one step
       after the fall). Bench case in ``+test=partner``.
   * - R-2
     - An abort while the context header waits in the staging read path
       could offer the header to the lane in the replay, or leave the replay
       waiting for it.
     - serious
     - An abort flushes the read path and the replay starts at the first
       parked command.
     - Bench case in ``+test=partner`` (abort with the header held for lack
       of credit).
   * - R-3
     - The header could pass an acknowledgment in the transmitter's extra
       stage.
     - serious
     - Not a fault: the acknowledgment's payload-queue entry holds the
       interlock until the edge at which it enters the link register or the
       forward buffer, both of which hold it too. The latency sentence that
       suggested an extra stage is corrected.
     - A bounded formal check of ``ote_peer_tx`` alone passed for 20
       cycles and failed with the link-register term removed; it is not
       committed and its induction did not close.
   * - R-4
     - The documents disagreed on a park decision still in the payload
       queue at an abort (retry, or stored and replayed).
     - serious
     - A park still in the queue leaves as a retry, one whose last word is
       in the write register is stored and replayed.
     - ``+test=partner`` (abort sweep).
   * - R-5 to R-10
     - Minor: the 61-of-63 row held only while nothing ships; outcomes of a
       recall on the partner's return; when an aborted migration stops being
       active; incomplete rules for malformed sequences; the floorplan text
       still had ``u_stage`` in the channel; the register table lacked
       ``LINK_MALFORMED``.
     - minor
     - Each is stated once in the specification and the interface.
     - The post-freeze change list in the specification.

Testbench runs are named by their plusargs (``+test=NAME``) as the bench
``ote_tb`` defines them. The clock slew, static drop, placed timing and
congestion figures come from the flow and sign-off runs recorded under
``runs/``.

Open weaknesses
---------------

The RTL differs from the specification, or from the models' assumptions, in
these points.

- The write buffer retires its lowest-index entry, not the oldest (M-12).
  Each row is held at most once, so the order does not change any result.
- The staging SRAM's enable stuck at 1 survives the mutation run (29 of 30
  caught). It only repeats the last access to the same word in idle
  cycles, which no port shows, but nothing has proved it equivalent.
- Sequencer operations are spaced one cycle wider than one operation in
  the lane needs, so context headers and acknowledgments at the peer-in head
  can wait up to about 6 cycles. No limit covers that wait.
- With ranges spread evenly over the banks in random order the engine takes
  976 to 983 commands per 1,000 cycles (six seeds), below the
  specification's 1,000, because a bank read four times in eight cycles is
  refused until its write buffer can retire. 1,000 holds only when
  consecutive commands take the banks in turn. The miss is listed in
  ``signoff/pending``.
- The mutant that holds ``ahb_hreadyout`` at 1 in the address-phase decode
  of ``ote_ahb_slave`` survives. It shows only when ``ahb_hready`` is high
  while this slave extends its own data phase, which an AHB-Lite bus never
  does.

Closed since route-8: a message absorbed as beat 1 of a broken command is
now counted in ``LINK_MALFORMED`` and its credit returned (``+test=partner``);
the sequencer keeps to one operation in the command lane (M-13), and the
lane check (``make check-lanes``, all ten runs) holds it, with the forward
slots of M-4 (no ingress or reissue beyond 62 slots); the gating of the
ports by the raw core reset (the ``other`` crossing) is checked by
``make check-reset-gate``, which fails on its committed bad input.

The bench and the flow have these known weaknesses:

- The netlist runs take the same bench and plusargs as the RTL runs, so the
  bench cannot tell a tied ``scan_out`` from a stitched one in ``func``. The
  end of ``+test=vectors`` therefore raises ``scan_en`` with the checks
  disarmed and holds ``scan_in`` low and then high for 2,048 shifts each. A
  tied bit must stay low there and in every ``func`` cycle of the run, a
  stitched bit must change exactly once, and a mixture of the two fails. On
  the final netlist the ``func`` check is off, and the chain lengths are left
  to ``make check-scan``. The stitched case has run once, on eco-8's final
  netlist (sign-off's gate-level item, 20 of 20, with the bench of before
  the malformed-beat and DR-29 cases), and passed from all four starts.
- The flow, not the sign-off SDC, gives the paths from ``scan_en`` ten core
  periods for setup on ``core_clk`` (hold on the launch edge) and into
  ``fab_clk``. Both sign-off modes hold the pin constant, so the relaxation
  only steers repair, and it is safe only while no clock edge comes within
  ten core periods of a change of ``scan_en``. The scan shift simulation
  (``make check-scan``) checks that on every edge of both clocks, and it
  holds both clocks for ten shift periods after ``scan_en`` rises. The bench
  fails if ``scan_en`` changes while its checks are armed. The check has
  rejected the committed early protocol (``make check-scan-bad``) and passed
  on route-7's clock-tree netlist and on eco-8's final netlist (17 chains,
  16,880 scan flops, run directly with ``flow/check_scan.py``). A tester
  program must keep the same wait, and nothing here checks it.
- The bridge hold-off after a core reset rests on the two bridge crossings
  taking less than 2.78 ns together. Sign-off times each against its bound
  of one core period, and ``make check-bridge`` simulates the bridge with
  both at their bounds, which is a simulation of chosen delays, not a proof.
  It reads ``settled`` inside ``ote_bridge_core`` for its margin.
- The clear of the AHB slave's ``held`` flop by the ``fab_rst_n`` pin is an
  ``other`` crossing, not judged by the sign-off command. It is safe only
  while the bus keeps ``ahb_hsel`` low while ``fab_rst_n`` is low, as the
  interface note requires, and no check covers the release.
- The ``other`` crossing of the raw core reset into the port-gating registers
  is not judged by the sign-off command. The own check
  ``make check-reset-gate`` simulates it with Icarus: the ports close within
  10 ps of the asserting edge, the next edge takes nothing and clears the
  port registers, and the outputs stay low for eight edges. It is a
  simulation of chosen timings, not a proof.
- The own clock check read only one corner's parasitics until it was compared
  with sign-off on ``route-1``, where it reported 32.5 ps of slew against a
  routed 654 ps. It now reads the extracted file at both corners.
- The post-route ECO changes threshold-voltage flavours only (R, L and SL
  twins share one outline and pin layout), so that no wire is routed again
  (``flow/eco.tcl``). On route-8's routed database (run eco-8) it took setup
  from -121.0 to -75.7 ps at SS, hold from -3.45 to +3.2 ps, the slew
  misses from 544 to 214 and the core_clk port registers from 114.8 to
  40.5 ps from the mean at SS, with 1,453 cells changed. It cannot reach
  what is wire-bound: the ``u_fwd_lo`` read paths into ``u_nsmap`` are SL
  already, seven ``u_peer_tx`` port registers stay 75.7 ps late at FF, and
  the slew misses left lie on long nets. Its acceptance rule rejected a
  probe that sped up launch clocks (setup -43.5 ps, hold -26.4 ps at SS).
  Nothing in the stage checks that the routed wires are kept: its first
  run extracted parasitics before ``write_db``, which dropped the router's
  patches, and only sign-off's DRC and LVS showed it (run eco-8a). The
  stage now reads the routing stage's SPEF.
  Sizing and buffering after detailed routing stay out: on route-3's
  database a resize-and-buffer ECO followed by a route of the whole design
  from the guides took setup from -292 to -766 ps, and incremental routes of
  the changed nets stalled at 11,715 violations (``runs/trials-4.rst``).
- Repair on the global routes runs without buffer removal in its setup
  pass: with it, the incremental router's usage counters wrapped (GRT-0229
  and GRT-0228, a usage of 65,535) in the first setup pass of every session
  of route-4. Without it the pass ran through in route-5 (-219.3 to -108.3
  ps). The router fault itself is not explained, and the resume in a new
  session stays in the flow for it.
- Over an SRAM only M6 runs east-west, and round ``u_stage`` it is full.
  In route-5, 750 signal nets with pins east and west of ``u_stage`` within
  its height were routed at a median 1.78 and a 90th percentile 3.87 times
  their half-perimeter (up to 8.4); nets across the directory banks route at
  1.00. The worst slew misses of route-3 and route-5 (up to 842 and 750 ps)
  lie on such nets, and the global routes already run round the macro
  (``net43842``: guide down to y = 150.5 um for pins from y = 195.6 um).
  Clock nets across it were routed 2.6 to 4.3 times their length, which took
  the tree from 65.6 ps of skew after the tree to 259 ps routed. The
  tree's edges are now laid round macros (``flow/cts.tcl``, MACRO
  CROSSINGS). ``u_stage`` now faces east (MY): facing west it drew the
  payload queue head's read mux to its west side while the head's other
  readers stayed east, and turned at the same place it took the worst
  setup at global route from -220.5 to -151.7 ps with ideal clocks (trial
  place-7c, ``runs/trials-7.rst``). That was judged at global route only;
  1,100 nets still have pins on both sides of the macro within its height
  (943 facing west). Routability mode in global placement inflated only
  0.2 to 0.3% of the cell area and made timing worse (trial place-7b).
- The tree with edges round the macros (route-6) balanced worse: its
  balancing target rose by about 10 ps in each of eight passes. The target
  is now held from the first pass and the registers of mixed tree nets get
  a buffer of their own (trials t8 and t9): skew 84.6 ps after the tree, but
  port registers still 68.6 ps from the mean (route-4's tree: 37.5), from
  whole subtrees of clock gates that end late and that the balancing, which
  only adds delay, can't bring in. The flow's tree at this commit (t9's) has
  not been routed.
- The repair on the global routes does not carry over to the route that
  follows it: route-6's repair session reached -89.7 ps of setup, and the
  fresh route of the route session read -401.0 ps, with other nets laid
  round ``u_stage``. Estimated edges of the tree round a macro also read up
  to 158.4 ps of slew on the global routes. The route session now repairs
  again on its own fresh route and reroutes the changed nets
  (``FLOW_ROUTE_TOUCHUP``); in its trial with ideal clocks that reroute
  (22,829 nets) undid part of the gain, from +0.05 ps on the incremental
  routes to -112.1 ps after them, with 155 slew misses left (with
  ``u_stage`` facing east: -46.7 ps and 120). In route-8, with a tree, the
  touch-up reached -26.0 ps on the incremental routes and -72.9 ps after the
  reroute of 1,992 nets (``runs/route-8.rst``).
- With ``u_stage`` facing east, route-8's tree read 173.3 ps of core_clk
  skew after the tree and 249.2 ps routed. The latest registers stand east
  of the macro on a subtree that is fed from west of it, round its south
  end. The tree builder clusters the sinks without regard to the macro, so
  a cluster can straddle it.
- The tree stage's setup repair may swap tree cells to SLVT. In a tree-stage
  trial of a clustering change that is not in the flow (loads across a macro
  fed from a buffer on their own side), skew after the tree fell from 173.3
  to 60.4 ps, and the repair then made 27 tree cells faster, among them
  ``clkbuf_0_core_clk`` and the feeds of the clock gates, which took about
  5,400 gated registers up to 71 ps earlier and skew back to 112.8 ps.
  Route-8's minimum arrival fell from 582.5 to 522.6 ps in the same stage,
  which points to the same cause; that has not been traced there.
- The setup repairs are bounded to fit one session on a machine where a
  resizer move takes about 2 s: the tree stage repairs the worst endpoint
  only, and the repairs on the global routes work through the worst 10% of
  the violating endpoints (``FLOW_ROUTE_REPAIR_TNS``). The TNS they leave
  has not been measured against full repairs on a routed database.
- The hand-off Liberty views are written from a copy of the functional SDC
  with the clock ports' driving cell taken out by a text edit (the edit
  must apply exactly once, or the view fails). Nothing compares the views
  with the sign-off timing beyond the worst slacks that their sessions print.
- The core_clk registers that capture from the peer receive inputs
  (``u_peer_rx`` ``in_data``, ``in_epoch``, ``in_kind``, about 250) hang on
  the latest leaves of the tree: at the frozen outline they arrive 50 to 57 ps
  after the mean of all registers before routing, at the edge of the 55.6 ps
  allowed for port registers, and routing widens it. Their input paths then
  take hold buffers that cost setup at SS. A trial that hung late leaves on
  earlier nets nearby, by placement estimates, widened the skew from 118.6 to
  134.1 ps on route-2's tree and was not kept.
- Route-10's base tree meets 75 ps of clock slew on placement estimates but
  not on the routed wires: 57.6 ps after the tree stage and 80.9 ps routed,
  at the branch buffers under ``u_migrate``'s ``g_read_row[3]`` row clock
  gate, over DR-15's 75 ps. The tree stage now splits such 16-load nets
  under copies of their driver, and the trial route-11 read 45.5 ps after
  the tree and 57.7 ps routed, with no clock pin over 75 ps. No ``make
  signoff`` has yet built B0 with the split, so the B0 that is signed off
  (route-10) and C0 on it still carry the 80.9 ps pin. (Since then
  route-13, a ``make signoff`` with the split, read 57.4 ps routed and is
  the B0 that is signed off; C0 on route-10 keeps the 80.4 ps pin, and no
  C0 has yet been finished on route-13.)
- The post-route size-and-buffer stage in incremental mode has not reached
  a routed database. The detailed router keeps only the access points
  inside a clip, so a pin that crosses a clip edge by a few nanometres can
  be left with none, and the session stops on DRT-1231 at a net that the
  repair never touched (``runs/repair-9.rst``). C0 therefore routes every
  signal net again on its guides (``FLOW_REPAIR_ROUTE`` = ``all``), which
  took 86 min at 6 threads in c0-11 and left 48 pins over 80 ps at SS after
  the ECO. The repair estimates its buffered nets on Steiner trees, and the
  routed wires put 752 pins back over 80 ps. The router also rerouted 108
  clock nets in its passes around markers, so C0's tree wires are not all
  B0's, though its cells, places and sinks are.
- The setup repair on the global routes takes 26 to 37 min and prints no
  progress between its first and its 1,200th or so move. Most of its time
  goes to the timer's updates, with part in rerouting the changed nets
  (stack samples in route-11).
- The mutant draw of this RTL holds a change in bank 6's write buffer
  (``ote_dir_wbuf``, line 86: the value assigned to ``load_free`` after
  ``if (!valid[i])`` stuck at 0). Route-10's sign-off run proved it
  equivalent (29 of 30 caught), and c0-10's and CI's runs of the same draw,
  on a loaded machine, left it as an unproved survivor (28 of 30). The
  assignment it changes already gives 0, so it is most likely the proof's
  time, not a gap in the bench; that has not been checked further.
- The flavour-swap ECO printed ``eco after slew: setup -1183.0 ps`` in
  route-12 (and in a trial of the stage on route-12's routed database),
  between slew swaps that reached three pins and a hold step that changed
  no cell, after which it read +7.4 ps again. The ECO's acceptance and the
  finishing stage read +7.4 ps, and sign-off's figure is its own, so no
  result rests on that value, but its cause (most likely the timer's state
  right after the swaps) has not been found. The C0 ECO on route-13's
  database printed the same kind of value (``eco after slew: setup
  -1572.3 ps``) and then accepted +11.3 ps.
- The global-route stage's slew passes printed their slack 10^12 times too
  large in route-12 and route-13 (``sta::max_slew_check_slack`` already gives
  ps, and the print scaled it again). The pass's decision counts pins and
  never used the value. The print gives ps from the commit after route-13's
  record on; runs before it carry the scaled figure.
- The placement, tree and global-route stages read the SDC before their
  parasitics, so their port budgets count from a register chosen on
  unrouted clock latencies (``doc/implementation.rst``, Constraints after
  routing). The ECO judges the port paths again on the routed wires.
