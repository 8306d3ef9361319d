Verification
============

The top-level testbench ``ote_tb`` drives one ``ote`` with its default
parameters from behavioural models of everything around it, and checks every
output against the specification and the reference model. It was written from
the specification, the interface note and the encodings of the
microarchitecture note, not from the RTL.

Testbench
---------

The bench is built of these modules:

==================  ==========================================================
Module              Role
==================  ==========================================================
``ote_tb``          clocks, resets, ingress driver, scoreboard, register tasks
                    and the runs
``ote_tb_ftl``      FTL: ``dsp_ready`` pattern, one completion for every
                    dispatched tag after a set delay, held or released by range
``ote_tb_peer``     partner engine at message level: credits both ways,
                    command assembly, partner loss and return
``ote_tb_ahb``      AHB-Lite master, with a second slave on the bus whose wait
                    states hold ``ahb_hready`` low under a pending address phase
``ote_tb_pass``     random pass-through traffic and its two-stage model
``ote_tb_lane``     results of the lane checks, which ``make check-lanes``
                    binds into the RTL (see Lane checks)
==================  ==========================================================

``core_clk`` runs at the ``+period_ns`` that the runner passes (1.111 ns) and
``fab_clk`` at 2.5 ns with an unrelated phase. Nothing is judged before the
first reset has acted, since gate-level runs start from random state.

Every command carries a 32-bit identifier in entry bits ``[95:64]`` and its
low half in the command identifier, and every other unread bit is a pattern
of that identifier. The scoreboard holds each command accepted at ``ing_*``,
and each command the peer puts on the link, from the edge it enters the engine
until it leaves. A command must leave exactly once, by ``dsp_*`` or as a
command on ``peer_tx_*``, with its 512 bits unchanged, and with one of the
outcomes allowed for it:

- status 0, 1, 2 or 3 at dispatch;
- a forward stamped with the range's epoch;
- a shipped command, or a forward after the acknowledgment, stamped with the
  migration's next epoch.

The allowed outcome is taken from the reference model's prediction for the
command's range and from the bench's own copy of owner, epoch and state. While
a range or the partner link changes state, the commands in flight for it may
take either side of the change. The runs then wait for the engine to settle
and go back to a single outcome, so most commands are checked against one
result. Counts are read back through ``DIR_CMD`` read with completions held
still, and must equal the counted dispatches not yet completed.

Checks made in every cycle:

- ``dsp_*`` shows only a pending command, holds still while ``dsp_ready`` is
  low, and keeps each source's order. A tag is never issued while it is
  outstanding and is below ``TAGS``.
- Forwarded commands keep each source's order. No command for a range that
  this engine has acknowledged is forwarded after the acknowledgment.
- The peer model counts credits both ways. The engine never sends without a
  credit, never returns a credit while ``peer_link_up`` or
  ``peer_partner_up`` is low, never returns more than it holds, sends beat 1
  right after beat 0 with the same kind and epoch, and starts no message
  while the partner is down.
- A command that is half received when the partner resets is lost with the
  partner, as the specification allows for a message put on the link in the
  cycle or two before the fall is seen. The peer model reports it, and the
  scoreboard accepts the loss only for a command that was allowed to leave by
  the link. Each run prints how many were lost this way.
- ``pt_out_valid`` equals ``pt_in_valid`` two cycles earlier, and
  ``pt_out_data`` carries the data of that beat and changes only with a valid
  beat. Beats are offered through every core reset, and the first one taken
  is the one at the third edge after ``core_rst_n`` rises (the bench releases
  resets in mid-cycle).
- ``ing_ready``, ``peer_link_up``, ``peer_rx_credit`` and ``peer_tx_valid``
  stay low before ``ENABLE``, and ``cpl_ready`` stays low for the 257 cycles
  of the directory clear. ``ing_ready`` and ``cpl_ready`` must be high at
  every point where a run waits for the engine to go idle.
- ``scan_en`` does not change while the checks are armed. The flow times its
  paths over ten core periods, which a free-running clock does not allow
  after a change.
- Outside a fabric reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` low
  with no transfer, an ERROR takes its two cycles, and ``ahb_irq`` stays low
  while ``IRQ_ENABLE`` is zero. At each interrupt check ``ahb_irq`` must equal
  the OR of the enabled status bits read.
- After ``fab_rst_n`` rises, ``ahb_irq`` stays low through the third
  ``fab_clk`` edge. The synchronized reset releases at the second edge at the
  earliest, and the interrupt must then pass both flops of its synchronizer
  again.
- ``scan_out`` is recorded in every cycle and judged at the end of
  ``+test=vectors``. There the checks are disarmed, ``scan_en`` is raised and
  ``scan_in`` is held low and then high for 2,048 shifts each. A tied bit
  must stay low in that step and in every ``func`` cycle, a stitched bit must
  change exactly once, and a mixture fails. The same bench runs on the
  netlists, so a stitched ``scan_out`` is told from a tie by the step. Chain
  lengths and order are checked by the flow's own scan shift simulation
  (``make check-scan``).

Every run ends by draining all traffic and reading the error log (word, flags
and overflow count against the completions that should have been logged),
``ACCT_ERRORS`` (zero), ``LINK_ERRORS``, ``LINK_MALFORMED`` and ``STATUS``.

Lane checks
-----------

Two rules of the models note cannot be seen at the ports. The sign-off bench
may not reach inside the design, so ``make check-lanes`` builds the same bench
with ``tb/lane/ote_tb_lane_check.sv``, which is bound into every
``ote_engine`` and ``ote_directory`` and reads the signals between their units
that the microarchitecture note names. It runs every plusargs entry of
``design.json`` and passes only when each run ends with ``BENCH PASS`` and
prints the armed checks' summary, so a checker that is not bound or never
armed fails. The checks are armed from the release of the synchronized reset.
The sign-off runs, the netlist runs and the mutant runs go without them, and
the bench then skips the DR-27 timing checks below.

- One sequencer operation in the command lane at a time (M-13). An operation
  enters at ``seq_valid`` and ``seq_ready`` and leaves with its
  ``c5_op_valid``, which must come back in issue order. A new operation may
  enter in the cycle in which the last one leaves. The ranges of one
  ``DIR_CMD`` take consecutive lane slots, as the register note states, and
  count as one operation.
- Forward slots are never over-committed and the reserved two are never
  taken by ingress or reissue (M-4). While the partner is up, no message at
  the forward exit may wait with the forward buffer full. The entries that
  ingress and reissue admitted hold an ordinary slot from C1 until they leave
  the queue, and a forwarded one keeps using it until it is on the link.
  These holds plus the buffer's occupancy, less every acknowledgment and
  peer-in forward handed to the exit and not yet on the link, must stay at or
  below 62. The subtraction can only make the figure too low, so the check
  never fires on a legal state. It is suspended while the partner is down,
  where the condition is waived, until the buffer has been seen empty again.
- Park decisions at C5 are counted: the longest run on consecutive edges,
  and the acknowledgments (operation 5) and aborts (operation 6) that reach
  C5 one edge after a park. The cases of DR-27 fail if they never reach the
  timing they are meant to hit.

Every run prints the lane slots, the most operations in the lane at once, the
most ordinary forward slots in use and the park counts. The form of M-13 in
which every range of a ``DIR_CMD`` counts as an operation of its own fails in
every run, at the owner-map install of the bring-up, with up to five ranges in
the lane.

``make check-lanes-bad`` builds the same bench with
``tests/cases/bad_lanes.sv``, a command lane whose ingress admission leaves
out the two reserved forward slots, and runs ``+test=crossing``, which fills
the forward buffer from ingress. It passes only when that run fails with the
M-4 message (ingress and reissue holding more than 62 forward slots).

The M-13 check first failed on the RTL in ``+test=partner``, at the first
header trial described under Runs: the abort operation (op 6) of range 77
entered C1 while the ship operation (op 4) of the same range was still in
the lane. The sequencer now issues an operation only when the one before it
has left C5, and all ten runs pass under the lane checks.

Reference model and vectors
---------------------------

``model/ote_model.py`` is the engine at transaction level: the namespace
table with the lowest valid match and both bounds, the directory entries and
their outcomes, counts, tags, migration phases with staging, context install,
acknowledgment and abort, and the error counters. ``model/gen_cases.py``
builds one configuration from it and writes the vectors in ``tests/cases``
(see the README there): the namespace table, the owner map, a pool of
commands with the range, status, route and epoch that the model predicts, the
peer-in cases with matching and stale stamps, and the retries that the model
predicts for 80 commands to a draining range with 63 staging slots.

The namespace cases cover the largest and smallest shift, an index that is in
bounds but past range 2047, a 64-bit index that a 12-bit compare would wrap,
an invalid entry ahead of a valid one with the same NSID, a duplicate NSID
that must never be tried, NSIDs that differ in their top bit, and a count of
zero. Each range these commands reach is installed as peer-owned with an
epoch that encodes the range, so the forward stamp shows the range chosen.

Runs
----

Each run is one plusargs entry. The ten runs together take about 11 seconds
of simulation in Verilator, and the build about two minutes. The watchdog
ends a run at 300 us, and the longest takes 26 us.

======================  ==============  ==========================================================
Plusargs                Review entries  What it checks
======================  ==============  ==========================================================
``+test=workload``      DR-1, DR-12,    Latency probe of isolated and back-to-back commands, local
                        DR-28           and forwarded, then of 16 isolated peer-in commands.
                                        Steady state over 4,096 cycles. Mixed traffic with peer-in
                                        commands and ``dsp_ready`` at 85%, then counts.
``+test=vectors``       DR-13           Every namespace case and the owner map against the model,
                                        counted commands to ranges that set every bit of the range
                                        index, completed late and read back before and after,
                                        peer-in stamps (dispatch, stale-epoch forward, forward,
                                        status 1), the error log with tags not outstanding, a
                                        non-zero status and overflow, the register map (unmapped,
                                        write-only and read-only words, byte and halfword ERROR,
                                        read-back of every table word), ``ahb_irq`` masked and
                                        enabled.
``+test=migrate``       DR-5, DR-6,     Idle range with the epoch wrapping to zero. Busy range,
                        DR-7, DR-9,     whose drain waits for the last of three completions while
                        DR-27           unmatched NSIDs complete. Refused starts (peer range,
                                        start while active). 80 commands to a draining range, of
                                        which 63 are shipped and the model's 17 retried. Parking
                                        at full rate while the acknowledgment arrives. Forwards
                                        and shipped commands with credits coming one every 13
                                        cycles, which must take the link in turn. Staging at 61
                                        of 63 and three commands on consecutive edges: the first
                                        two are shipped, the third retried, 63 shipped in all.
                                        The acknowledgment sent at 17 offsets (-8 to +8 cycles)
                                        from two commands to the range: each is shipped or
                                        forwarded with the next epoch, and when ``ahb_irq``
                                        reports done no command that entered C1 ahead of the
                                        acknowledgment may still be unshipped. A start right
                                        after done. The ship rate of the 63 commands from full
                                        staging (see Figures).
``+test=crossing``      DR-8, DR-30     Forward buffer filled until ingress stops with the two
                                        reserved slots free, then an outgoing and an incoming
                                        migration at once with the peer-in buffer full and
                                        dispatch blocked. The acknowledgment must follow the
                                        forwards decided before the install, which the peer
                                        returns with the new epoch. A range that comes back while
                                        this engine still ships it: staged commands dispatch here.
``+test=partner``       DR-9, DR-10,    Protocol errors (kind 3, stray acknowledgment, context for
                        DR-27, DR-29,   a local range, lone beat 0). A context header right behind
                        R-1, R-2, R-7   a lone beat 0: not executed, counted in
                                        ``LINK_MALFORMED``, both credits back, then mixed traffic.
                                        Dead peer with a full forward buffer, where admission
                                        reopens and recalled commands retry. Credits restart at
                                        64. Partner lost during a drain (staged commands dispatch
                                        again), while the header waits for a credit and after the
                                        header left (range back at the old epoch), and after the
                                        acknowledgment with staging still shipping (owner change
                                        stands, staged commands retried). Partner lost at five
                                        points around a ``MIG_START`` write (refused, aborted at
                                        the start result, aborted in the drain). Partner lost at
                                        17 offsets from two commands to a draining range with four
                                        parked: every parked command is dispatched here or
                                        retried, and the count reads back. Partner reset with 30
                                        of its commands held behind a blocked dispatch port:
                                        ``peer_link_up`` stays low for 300 cycles, comes up once
                                        they have been executed, and a burst of 64 messages with
                                        dispatch blocked again is taken without an overrun.
                                        Partner lost while the context header passes the staging
                                        read path, at eight offsets from the last completion of
                                        the drain with no credit and eight with credits (R-2):
                                        nothing reaches the FTL that was not sent, each parked
                                        command is dispatched here once or shipped, aborted is
                                        reported. Partner lost at eight offsets after the header
                                        took the last credit, with the parked commands read
                                        ahead: each is dispatched here exactly once. A
                                        ``MIG_START`` for another range during the replay of 63
                                        commands after an abort (R-7): refused with the aborted
                                        migration still active, aborted reported when the replay
                                        has ended, then the start is taken. Partner reset while
                                        its link register drives beat 1 of a command M, and in a
                                        second trial a lone beat 0, with 30 of its commands held
                                        (R-1): ``peer_link_up`` stays low while eleven commands
                                        are held, so M or the lone beat's entry is still in the
                                        peer-in buffer, and a restart burst of 64 with dispatch
                                        blocked is taken without an overrun.
``+test=ecc``                           A single-bit error in each of the 30 field bits and the 7
                                        check bits, read first by the command lane and again
                                        first by the completion lane, each corrected, counted once
                                        and cleaned. Double-bit errors in data and in
                                        check bits give status 2 without a count, set ``ECC_LAST``
                                        and stay until the range is installed again. A double-bit
                                        error injected by a completion while the range drains with
                                        three completions held: the migration is aborted, and
                                        after an install ``MIG_START`` is taken and completes.
``+test=races``         DR-2, DR-3,     Completions returned 1 to 4 cycles after dispatch against
                        DR-11           new commands to the same ranges, and to ranges of every
                                        bank whose rows differ in one bit, counts read back.
                                        Migration starts while the last completion of the range
                                        races new commands, so drain done must come exactly at
                                        count zero. A burst of 16 commands to each idle bank in
                                        turn, dispatched on the cycles of the refusal rule. One
                                        bank hammered with completions in random order.
``+test=throttle``      DR-4, DR-13     ``dsp_ready`` at 40% with mixed traffic. All 768 tags
                                        (``TAGS``) outstanding, where ingress stops and one
                                        completion lets exactly one command through.
``+test=core_reset``    DR-10           A two-cycle core reset under a register write, which must
                                        not land after the reset. Then a core reset between edges
                                        in mid-traffic after two migrations. Ready outputs fall at
                                        the edge, every access ends with ERROR when in flight at
                                        the assertion, during the reset and in the first fabric
                                        cycle after it, stale completions are discarded and
                                        counted, and the survivor's owners and epochs are reloaded
                                        before peer-in and ingress commands meet them.
``+test=fab_reset``     DR-10           Fabric reset during a register write in mid-traffic, with
                                        an enabled interrupt pending. Core traffic continues,
                                        ``ahb_hreadyout`` is high with OKAY from the assertion and
                                        ``ahb_irq`` is low during the reset and through the third
                                        edge after it. A write starts in the first fabric cycle
                                        after the release, ``ID`` reads back, the cut write is done
                                        once or not at all, and ``ahb_irq`` returns. Then eight
                                        resets of an idle shared bus, whose ``ahb_hready`` is high
                                        with no data phase pending: a write and a read with the
                                        address phase at the first and at the second edge after
                                        the release are served, and a byte write and an
                                        unaligned word read there end with the two-cycle ERROR
                                        within eight ``fab_clk`` cycles, the write without
                                        effect.
======================  ==============  ==========================================================

The cases added for the post-freeze changes were run on the RTL before them
(commit ``4ceb8a3``) and on the RTL with the recall register, the staging
port register, the park count and ``LINK_MALFORMED`` (commit ``a8e80c6``):

======================================  ==================  ==================
Case                                    Before the changes  With the changes
======================================  ==================  ==================
Three parks at 61 of 63 (DR-27)         pass                pass
Acknowledgment across a park (DR-27)    pass                pass
Abort across a park (DR-27)             pass                pass
Partner reset, 30 held (DR-29)          pass                pass
Malformed beat 1                        fails: 63 of 64     pass
                                        credits back
``+test=crossing`` (DR-30)              pass                pass
Lane checks, all ten runs (M-13, M-4)   pass                pass
======================================  ==================  ==================

The cases added for the review faults R-1, R-2 and R-7 and the read-ahead
were run on the RTL of commit ``fa52939``, which has the read-ahead and
reports aborted at the end of the replay:

======================================  ==================================
Case                                    Result
======================================  ==================================
Header in the staging read path (R-2)   pass, 16 offsets
Read-ahead at an abort                  pass, 8 offsets, none shipped
``MIG_START`` during a replay (R-7)     pass, refused with 58 replayed
                                        commands still to dispatch
Partner reset on beat 1 and on a lone   pass after a bench fix, see below
beat 0 (R-1)
``stage_ship_cycles``                   4 (limit 4)
======================================  ==================================

The first form of the R-1 case let all but nine held commands dispatch and
required ``peer_link_up`` to stay low, on the reading that the payload queue
and the dispatch register hold nine. The link rose with ten held. With the
check reduced to a print the run passed to the end: M was dispatched, the
lone beat was counted in ``LINK_ERRORS``, and the restart burst of 64 with
dispatch blocked met no overrun, which it would have with M still in the
buffer. The engine therefore holds ten commands past the peer-in buffer, one
more than the units that the specification then named, and the case now
holds eleven. The tenth is in the dispatch skid register, which the
specification now names.

In the partner run three commands were on the link as the
partner fell and were lost with it, which the specification allows.

On the earlier RTL the DR-29 case was run with the malformed case left out
by a local edit, since the run stops at its first failure. Both RTL versions
keep the credit restart at 64, which the specification shows safe because a
receiver holds ``peer_link_up`` low until its peer-in buffer is empty, and
the DR-29 case found no overrun on either.

Figures
-------

The workload run prints the three figures of the specification and the
peer-in latency. The latency figures are taken only in the probes, where
commands meet no contention: a command accepted at edge 0 whose ``dsp_valid``
rises after edge 6 counts 6. The peer-in latency counts from the edge that
takes beat 1 of the command at ``peer_rx_*`` to its ``dsp_valid``, the way
the interface note states it. Signoff reads every line ``FIGURE NAME N`` of
the bench as the figure ``bench_NAME``, so the extra line needs nothing else.

In the steady-state windows ``dsp_ready`` is held high and the FTL returns
each completion 64 cycles after its dispatch. The commands go to bulk local
ranges, which lie evenly over the eight banks. In the first window
consecutive commands take the banks in turn, each at a random row, and it
prints ``cmd_per_kcycle_rotating`` and ``cpl_per_kcycle_rotating``. In the
second the bank is drawn at random as well, so the ranges are spread evenly
in random order. This window gives the sign-off figures, and the
specification's 1,000 is missed there (below).

The window is also printed as ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``, for the activity that power analysis reads.

======================================  ==================  ========
Figure                                  Limit               Measured
======================================  ==================  ========
``cmd_per_kcycle``                      at least 1,000      978
``cpl_per_kcycle``                      at least 1,000      978
``cmd_per_kcycle_rotating``             (no limit)          1,000
``cpl_per_kcycle_rotating``             (no limit)          1,000
``decision_latency_cycles``             at most 8           7
``peer_in_latency_cycles``              8 (interface note)  8
======================================  ==================  ========

These figures come from the workload run of ``signoff run signoff/ote.toml
--only lock,design,bench,coverage,mutants`` with ``TAGS`` = 768 at commit
``f930364``. The peer-in read data has no register, so a peer-in command
gains no cycle. The throughput miss stands in ``signoff/pending``.

The migrate run prints ``FIGURE stage_ship_cycles N``, the cycles per command
shipped from staging while the link has credits and staging holds the next
command. It is taken over the 63 commands shipped from full staging after the
busy drain, with no forward or park write competing, from the first beat of
the first command to that of the last, rounded up. The run fails when it is
above the specification's four cycles.

======================================  ==================  ========
Figure                                  Limit               Measured
======================================  ==================  ========
``stage_ship_cycles``                   at most 4           4
======================================  ==================  ========

The 63 commands took 248 cycles, with no gap wider than four cycles, in the
migrate run of the sign-off bench (Verilator, as ``signoff run`` builds it)
on the RTL with the staging read-ahead (commit ``fa52939``).

Random banks
~~~~~~~~~~~~

Run with the build of ``make check-lanes``, the bench counts over the
random-bank window the cycles in which ``ing_ready`` is low with a command offered, the
C3 requests refused their bank, and for each refusal the reads of that bank
by either lane in the eight cycles before it:

=========  ========  ===========  ==========  ===========  ==============  ===========
Seed       Commands  Completions  ing_ready   C3 refused   Reads of the    By the
                                  low                      bank before     completion
                                                           a refusal       lane
=========  ========  ===========  ==========  ===========  ==============  ===========
default    978       978          91          91           4.7             49%
1          978       978          91          91           4.8             48%
2          976       976          98          98           4.6             48%
3          983       983          71          71           4.5             50%
4          979       980          84          84           4.7             50%
5          980       979          83          83           4.5             46%
=========  ========  ===========  ==========  ===========  ==============  ===========

Commands and completions are per 1,000 cycles, the rest are cycles of the
window, and the reads are averages over the refusals. The rows come from the
lanes build of ``make check-lanes`` at commit ``f930364``, run with
``+test=workload`` and the seed given.

The cause is the bank refusal rule. A refused request holds C3 for that
cycle, and the command lane keeps its order, so ingress loses exactly one
cycle for each refusal: the cycles with ``ing_ready`` low equal the refusals
in every seed, although ``ing_ready`` falls a cycle or two after the refusal,
because the hold backs up through C2 and the ingress skid register first.
Every refusal came after at least four reads of its bank in the eight cycles
before it, about half of them by the completion lane. Each read is written
back through the bank's four-entry write buffer two cycles later, and an entry
retires only in a cycle without a read of that bank, so four reads in eight
cycles leave no room for the next one. When commands take the banks in turn,
each bank sees one command read and at most one completion read in eight
cycles and is never refused. Random banks therefore run 1.7 to 2.4% below one
command per cycle, and the specification's 1,000 commands and completions
per 1,000 cycles hold only while consecutive commands take the banks in turn.

Reset gating of the ports
-------------------------

The raw ``core_rst_n`` closes ``ing_ready``, ``cpl_ready``, ``peer_link_up``
and ``peer_rx_credit`` at its asserting edge, and the synchronized reset,
which asserts at the same moment, clears the port registers at the next
``core_clk`` edge. Sign-off lists this crossing as ``other`` and does not
judge it, so ``make check-reset-gate`` simulates it in Icarus on the RTL
(``tb/reset/ote_reset_gate_tb.sv``). After ``ENABLE`` it offers a command, a
completion and a reserved link message in every cycle, waits for a cycle in
which all four outputs are high, and lowers ``core_rst_n`` between edges.

- 10 ps later all four outputs must be low.
- At the next edge the ingress skid register must not have taken the command
  offered, and the ingress and completion port registers (occupancy, ready,
  slot pointers, discard flag) must read their reset values.
- The outputs must stay low for the next eight edges.

The check passes only on a last line ``RESET GATE PASS``, so a missing tool,
a crash or the time-out fails it. ``make check-reset-gate-bad`` runs it with
``tests/cases/bad_reset_gate.sv``, an ingress register whose ``ing_ready``
leaves out the raw reset, and requires both the open port and the transfer
taken at the first edge in reset to be reported. ``reg_rdata``, the other
register of the crossing, is left to ``+test=core_reset``, where every access
in flight at the reset ends with ERROR. Both targets run in ``make check`` and
among the own checks of ``make signoff``.

Bridge hold-off
---------------

The core side of the register bridge must not take, after a core reset, a
request that the fabric side raised late and ends with ERROR. That holds only
while the ``bridge_ready`` and ``bridge_req`` crossings take less than 2.78 ns
together, which no zero-delay run can show. ``make check-bridge`` simulates
the two halves of the bridge and both reset synchronizers in Icarus, with each
crossing delayed by its bound in the functional constraints (1.111 ns from the
launching edge to the first synchronizer flop). It places the access start
from -16 ns to +8 ns of the first core edge in reset in 10 ps steps, with the
reset pulse at three points of its core cycle (7,203 cases), and fails on a
request taken after the reset for an access ended with ERROR, on a lost or
hung access, and on a double or stray take. At commit ``f930364`` it passes
with a worst margin of 0.556 ns. The margin is read from the internal
``settled`` of ``ote_bridge_core``, so a rename there breaks the check.
``make check-bridge-bad`` runs it on ``tests/cases/bad_bridge_core.sv``, the
core side with a six-cycle hold-off, and requires the late request to be
reported (168 of the 7,203 cases fail, worst margin -0.555 ns). Separate runs
at 1 ps steps put the largest combined crossing delay at 2.776 ns with seven
cycles and 1.665 ns with six. Both targets run in ``make check`` and among the
own checks of ``make signoff``.

Netlist runs
------------

The netlist runs are sign-off's ``gatesim`` item: every run on the
synthesized and on the final netlist, from three random starts and from all
ones. We ran ``signoff run signoff/ote.toml --only gatesim`` with the bench of
commit ``6004071`` on the netlists of run ``eco-8`` (the RTL before the
post-freeze changes, synthesized netlist and final database copied into the
build folder): 20 of 20 items pass, in 1,125 s. The final netlist is
stitched, so the end of ``+test=vectors`` took the stitched case of the
``scan_out`` check there for the first time, and it passed from all four
starts. The bench now also prints how many shifts after the step each
``scan_out`` bit changed, which that run did not yet do. ``check_scan.py``
was run on the same final netlist and chains directly, since ``make
check-scan`` would rebuild the flow first: 17 chains and 16,880 flops
shifted, no fault, and no clock edge too soon after a change of ``scan_en``.
The RTL with the post-freeze changes has no netlist yet.

Coverage
--------

``signoff run signoff/ote.toml --only coverage,mutants`` on the RTL with the
post-freeze changes and the bench of this note gives 99.2% of lines and 98.0%
of branches over all ten runs (bar 90%). Before these changes and cases the
figures were 98.7% and 97.2%. The lane checks are not part of that run. The
list below was written for the earlier run and has not yet been compared with
the new run's uncovered points (12 branch arms, in ``ote_migrate``,
``ote_dir_loop`` and the two saturating counters):

- ``ote_migrate``: the partner falling in the one cycle before the start
  operation is issued, or while a fenced range waits for the sequencer, and
  the arms in which the sequencer is busy when the migration or abort wants
  it. These windows last a cycle or two and cannot be aimed at from the ports.
  The staging reads cut short by a change of mode (abort during a read) are
  not reached either.
- The saturation of ``LINK_ERRORS`` and of the register counters, which needs
  65,535 events.
- The ``default`` arms of the migration, staging-read and link state machines,
  which no state code reaches.
- ``ote_peer_tx``: a replayed command that waits because the lane takes a
  source of higher priority.

Mutants
-------

Two draws are made, 30 mutants over all modules and 20 in control logic. 13
mutants of the first draw were set aside by rule and redrawn, one was proved
equivalent and one more set aside. The figures come from the check run named
above:

========  =====================  =================  =====
Draw      Before the new checks  Now                Bar
========  =====================  =================  =====
All       28 of 30 (93.3%)       30 of 30 (100%)    85%
Control   19 of 20 (95%)         20 of 20 (100%)    70%
========  =====================  =================  =====

The same check run on the RTL with the post-freeze changes and the bench of
this note again catches 30 of 30 and 20 of 20, with one mutant proved
equivalent and one set aside by rule.

On the RTL of commit ``fa52939`` with the R-1, R-2, R-7 and read-ahead cases,
``signoff run signoff/ote.toml --only lock,design,bench,coverage,mutants``
passes bench (all ten runs), coverage with 99.6% of lines and 98.3% of
branches, and mutants with 29 of 30 (96.7%) and 20 of 20, 13 of the first draw
set aside by rule and redrawn. The survivor holds the staging port's
``port_ce`` at 1 on the macro's ``ce`` pin, so the macro also reads in idle
cycles. No run sees it, and no test was added for it. The data of such a read
is used only if the read pipeline takes a row that no read was issued for,
and the analysis that sets such mutants aside did not settle it.

On the RTL of commit ``f930364`` (the abort on an uncorrectable entry, the
AHB slave's ``held`` flop and the seven-cycle bridge hold-off) the same check
run passes bench, coverage with 99.6% of lines and 98.7% of branches, and
mutants with 29 of 30 (96.7%) and 19 of 20 (95%). The ``port_ce`` survivor
above is drawn again. The new survivor holds ``ahb_hreadyout`` at 1 in the
address-phase decode of ``ote_ahb_slave``, so an address phase would be
sampled while the slave's own data phase is extended. That needs
``ahb_hready`` high while this slave drives ``ahb_hreadyout`` low in its data
phase, which an AHB-Lite interconnect never does, because ``ahb_hready`` is
the ready of the slave in the data phase. No test was added for it, and it
stays listed here.

Three mutants had survived, each a change that no run could see:

- The first flop of the interrupt synchronizer in ``ote_ahb_slave`` lost its
  reset. It then holds the core interrupt through a fabric reset, and
  ``ahb_irq`` rises one ``fab_clk`` edge early after the release. The run only
  checked that ``ahb_irq`` came back. The check on the third edge after the
  release now fails in ``+test=fab_reset``.
- The refusal of bank 7 ignored the entry that a read-free cycle retires
  (``|wbuf_occupied`` stuck at 0). The bank is then refused once more than the
  rule allows, but counts stay right and the throughput runs rotate banks, so
  no buffer came near full. A burst of commands to new rows of one idle bank
  must be read at cycles 0, 1, 2 and 3 and then every second cycle, which the
  bench works out from the rule and compares with the dispatch cycles. Under
  the mutant the fifth command leaves a cycle late, and ``+test=races`` fails.
  The burst is sent to every bank, because a mutant can sit in the logic of
  one bank.
- ``ship_turn`` in ``ote_peer_tx`` never returned to 0, so staging always won
  the link over the forward buffer. The runs never had both streams waiting
  with a credit scarce. With 24 parked commands and 36 forwards waiting and a
  credit every 13 cycles, the link must now alternate until one stream is
  empty, and ``+test=migrate`` fails on the second shipped command in a row.
  The rule that the two streams take turns is given in the interface note.

Each mutant was first made by hand in a copy of the RTL and run with the bench
to see it caught, and then the check run above was repeated. Gate-level runs
of the new checks (``gatesim``) were not part of that run.

Faults outside the draw
~~~~~~~~~~~~~~~~~~~~~~~

A fault given by hand is kept here with the output that shows it and the run
that fails on it.

- ``ote_ahb_slave``, the ERROR of an address phase taken in the reset hold
  (``ahb_hresp <= held_bad`` replaced by an empty statement). A byte write or
  an unaligned access recorded at either edge of the hold then starts no
  bridge access, and its data phase never ends, so ``ahb_hreadyout`` stays
  low at the ports of ``ote``. The bench of commit ``d132aac`` made only good
  accesses in the hold, and all ten of its runs passed on a copy of the RTL
  with the fault (Verilator, RTL, seed 1). Four trials of ``+test=fab_reset``
  now make a byte write and an unaligned read at the first and at the second
  edge after the release. With the fault the run fails on the first of them
  (``byte write at edge 1 after the fabric reset: data phase still open after
  8 fab_clk cycles``, seeds 1 to 3); without it all ten runs pass, and
  ``+test=fab_reset`` also with seeds 2 to 8. These trials run in ``make
  check`` with the rest of the bench. Netlist runs (``gatesim``) of them were
  not made.
