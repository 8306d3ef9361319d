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
``ACCT_ERRORS`` (zero), ``LINK_ERRORS`` and ``STATUS``.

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

Each run is one plusargs entry. The ten runs together take about 4 seconds of
simulation in Verilator (3.9 s in the last check run), and the build about a
minute. The watchdog ends a run at 300 us, and the longest takes 26 us.

======================  ==============  ==========================================================
Plusargs                Review entries  What it checks
======================  ==============  ==========================================================
``+test=workload``      DR-1, DR-12     Latency probe of isolated and back-to-back commands, local
                                        and forwarded. Steady state over 4,096 cycles. Mixed
                                        traffic with peer-in commands and ``dsp_ready`` at 85%,
                                        then counts.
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
                        DR-7, DR-9      whose drain waits for the last of three completions while
                                        unmatched NSIDs complete. Refused starts (peer range,
                                        start while active). 80 commands to a draining range, of
                                        which 63 are shipped and the model's 17 retried. Parking
                                        at full rate while the acknowledgment arrives. Forwards
                                        and shipped commands with credits coming one every 13
                                        cycles, which must take the link in turn. A start right
                                        after done.
``+test=crossing``      DR-8            Forward buffer filled until ingress stops with the two
                                        reserved slots free, then an outgoing and an incoming
                                        migration at once with the peer-in buffer full and
                                        dispatch blocked. The acknowledgment must follow the
                                        forwards decided before the install, which the peer
                                        returns with the new epoch. A range that comes back while
                                        this engine still ships it: staged commands dispatch here.
``+test=partner``       DR-9, DR-10     Protocol errors (kind 3, stray acknowledgment, context for
                                        a local range, lone beat 0). Dead peer with a full forward
                                        buffer, where admission reopens and recalled commands
                                        retry. Credits restart at 64. Partner lost during a drain
                                        (staged commands dispatch again), while the header waits
                                        for a credit and after the header left (range back at the
                                        old epoch), and after the acknowledgment with staging
                                        still shipping (owner change stands, staged commands
                                        retried). Partner lost at five points around a
                                        ``MIG_START`` write (refused, aborted at the start result,
                                        aborted in the drain).
``+test=ecc``                           A single-bit error in each of the 30 field bits and the 7
                                        check bits, read first by the command lane and again
                                        first by the completion lane, each corrected, counted once
                                        and cleaned. Double-bit errors in data and in
                                        check bits give status 2 without a count, set ``ECC_LAST``
                                        and stay until the range is installed again.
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
                                        an enabled interrupt pending. Core traffic continues, the
                                        slave holds ``ahb_hreadyout`` low with OKAY and ``ahb_irq``
                                        is low during the reset and through the third edge after
                                        it. A write starts in the first fabric cycle after the
                                        release, ``ID`` reads back, the cut write is done once or
                                        not at all, and ``ahb_irq`` returns.
======================  ==============  ==========================================================

Figures
-------

The workload run prints the three figures of the specification. The latency
figure is taken only in the probe, where commands meet no contention: a
command accepted at edge 0 whose ``dsp_valid`` rises after edge 6 counts 6.

In the steady-state window ``dsp_ready`` is held high and the FTL returns each
completion 64 cycles after its dispatch. Consecutive commands take the eight
banks in turn, each at a random row of bulk local ranges. This is how the
bench reads the specification's condition that ranges are spread across
banks, and it gives 1,000 commands and 1,000 completions per 1,000 cycles.

With ``+banks=random`` added to the workload's command line the bank is drawn
at random as well. No sign-off run does this. An earlier record of it gave
977 commands and 976 completions. We ran it again on the default seed and on
``+seed=1`` to ``+seed=5``, and counted the stalls with probes in a copy of
the bench:

=========  ==========  =============  ======================  ==================
Seed       Commands    Completions    C3 held by a refusal    ``cpl_ready`` low
=========  ==========  =============  ======================  ==================
default    973         974            109                     47
1          977         977            94                      23
2          979         978            88                      21
3          973         973            110                     20
4          975         975            101                     27
5          976         975            97                      42
=========  ==========  =============  ======================  ==================

Counts are per 1,000 cycles and stalls are cycles of the 4,096-cycle window.
In every cycle in which ``ing_ready`` was low, a command was held at C3
because the refusal rule had given its bank a write-only cycle. A random draw now and
then puts three to five reads on one bank within six cycles, and the
completion window fills the gaps that the command lane leaves on that bank,
so its write buffer gets no read-free cycle to retire in. The command lane
keeps its order and cannot pass the held command, so ingress stops for that
cycle. The completion window can take another bank, and ``cpl_ready`` fell
only when the window was full, but completions follow commands by 64 cycles,
so their rate drops by the same amount. The difference of one between the two
counts comes from that 64-cycle shift against the edges of the window.

Random banks therefore run 2.1 to 2.7% below one command per cycle, and do
not meet the plan's 1,000 per 1,000 cycles. The plan states that figure for
ranges spread across banks, which the sign-off run meets. Traffic whose
ranges fall on banks at random should be expected at about 975.

The window is also printed as ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``, for the activity that power analysis reads.

===================================  ======  ========
Figure                               Limit   Measured
===================================  ======  ========
``cmd_per_kcycle``                   1,000   1,000
``cpl_per_kcycle``                   1,000   1,000
``decision_latency_cycles``          8       7
===================================  ======  ========

These figures come from the workload run of ``signoff run signoff/ote.toml
--only lock,design,bench,coverage,mutants`` with ``TAGS`` = 768.

Coverage
--------

The same check run gives the coverage of all ten runs together:

==========  ======================  ======================  =====
Measure     Before the new checks   Now                     Bar
==========  ======================  ======================  =====
Lines       98.0% (1,407 of 1,435)  98.7% (1,416 of 1,435)  90%
Branches    96.6% (589 of 610)      97.2% (593 of 610)      90%
==========  ======================  ======================  =====

The gain comes from the new partner-loss cases in ``+test=partner``. What
is still not reached:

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
- ``ote_dir_loop``: an abort that meets an uncorrectable entry.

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
