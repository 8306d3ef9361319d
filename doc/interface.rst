Interface
=========

``ote`` has three valid/ready interfaces on ``core_clk`` (ingress, dispatch
and completion), a credit link to the peer engine and the pass-through bus,
also on ``core_clk``, and an AHB-Lite register slave on ``fab_clk``. The
behaviour behind the ports is given in the specification, and the encodings
used by the RTL in the microarchitecture note.

Ports
-----

The budget is the outside share of the clock period, the same for inputs and
outputs of an interface, and every input has a minimum delay of zero. The
scan ports have 50% of the shift period.

=================  ===  =======  =====  =====  ======  =============================================
Port               Dir  Width    Clock  Edge   Budget  Notes
=================  ===  =======  =====  =====  ======  =============================================
core_clk           in   1               west           900 MHz, 100 MHz in shift
core_rst_n         in   1               west           active low, asserted asynchronously
fab_clk            in   1               west           400 MHz, 100 MHz in shift
fab_rst_n          in   1               west           active low, asserted asynchronously
ing_valid          in   1        core   west   40%
ing_ready          out  1        core   west   40%     gated low by the core reset
ing_data           in   512      core   west   40%     submission entry
dsp_valid          out  1        core   east   45%
dsp_ready          in   1        core   east   45%
dsp_data           out  512      core   east   45%     submission entry, unchanged
dsp_tag            out  TAG_W    core   east   45%     ``TAG_W`` = 10 for ``TAGS`` up to 1,024
dsp_status         out  2        core   east   45%
cpl_valid          in   1        core   east   40%
cpl_ready          out  1        core   east   40%     gated low by the core reset
cpl_data           in   64       core   east   40%     completion word
peer_tx_valid      out  1        core   north  55%     one cycle per beat
peer_tx_kind       out  2        core   north  55%
peer_tx_epoch      out  16       core   north  55%
peer_tx_data       out  256      core   north  55%
peer_tx_credit     in   1        core   north  55%     one pulse per credit returned by the peer
peer_rx_valid      in   1        core   north  55%
peer_rx_kind       in   2        core   north  55%
peer_rx_epoch      in   16       core   north  55%
peer_rx_data       in   256      core   north  55%
peer_rx_credit     out  1        core   north  55%     one pulse per credit returned to the peer,
                                                       gated low by the core reset
peer_link_up       out  1        core   north  55%     gated low by the core reset
peer_partner_up    in   1        core   north  55%     the peer's ``peer_link_up``
pt_in_valid        in   1        core   west   50%
pt_in_data         in   576      core   west   50%     512 data and 64 ECC bits, not interpreted
pt_out_valid       out  1        core   east   50%
pt_out_data        out  576      core   east   50%
ahb_hsel           in   1        fab    west   50%
ahb_haddr          in   12       fab    west   50%
ahb_htrans         in   2        fab    west   50%     [0] not read, SEQ served as NONSEQ
ahb_hwrite         in   1        fab    west   50%
ahb_hsize          in   3        fab    west   50%
ahb_hwdata         in   32       fab    west   50%
ahb_hready         in   1        fab    west   50%
ahb_hrdata         out  32       fab    west   50%
ahb_hreadyout      out  1        fab    west   50%     high in a fabric reset
ahb_hresp          out  1        fab    west   50%
ahb_irq            out  1        fab    west   50%     level
scan_en            in   1               west   50%     held 0 in ``func``
scan_in            in   17              west   50%     [15:0] core chains, [16] fabric chain
scan_out           out  17              east   50%     same order as ``scan_in``
=================  ===  =======  =====  =====  ======  =============================================

Valid/ready transfers
---------------------

Ingress, dispatch and completion follow the same rules.

- A transfer takes place at a rising edge of ``core_clk`` at which valid and
  ready are both high.
- A source that has raised valid keeps it high, with its data unchanged,
  until the transfer. The engine keeps this rule on ``dsp_*``, and the front
  end and the FTL keep it on ``ing_*`` and ``cpl_*``.
- Ready never waits for valid and may fall without a transfer.

``ing_ready`` is high when the core is out of reset, the directory clear has
finished, ``ENABLE`` is set and the C0 skid register, which holds two
commands, has room. A command waits in C0 while a source of higher priority
(sequencer operation, peer-in command, reissue) takes the lane or the
admission rule of the specification is not met:

- a payload-queue entry is free;
- the free tags outnumber the commands in the payload queue;
- while ``peer_partner_up`` is high, the free forward-buffer slots exceed the
  payload-queue occupancy plus two.

Ingress can take one entry per cycle.

Commands leave the payload queue in the order in which they entered C1. So
the commands of one source that are dispatched appear at ``dsp_*`` in that
source's order, and those that are forwarded appear on the link in that
order. Commands from ingress, the peer and reissue interleave.

The dispatch output is a main register and a skid register. While
``dsp_ready`` is low, a second command can leave the payload queue, with its
tag allocated, and wait behind the one on ``dsp_*``.

``dsp_tag`` is a tag that is not outstanding. The FTL returns exactly one
completion for every dispatched tag, whatever its ``dsp_status``, and a tag is
not dispatched again before its completion has been accepted. A completion
may be returned in any cycle after its dispatch transfer, including the next
one.

``cpl_ready`` is high from the end of the directory clear, whether or not
``ENABLE`` is set, and is low while the completion lane is held (a tracker
write in the bank it must read, or a full completion window). Completions can
be taken at one per cycle.

Data formats
------------

The submission entry is the 512-bit NVMe layout. The engine reads the NSID
``[63:32]`` and the starting LBA ``[383:320]``. Every bit travels unchanged to
``dsp_data`` or to the peer.

A namespace maps starting LBA ``slba`` to range ``first + (slba >> shift)``
when ``(slba >> shift) < count`` and ``first + (slba >> shift) < 2048``. The 32
NSIDs are compared in parallel, and the lowest valid entry with a matching
NSID is the only one tried. A command with no valid match, or that fails the
bounds of its entry, is dispatched with status 1. Commands from the peer and
reissued commands are mapped again by this engine's own table.

==============  ============================================================
``dsp_status``  Meaning
==============  ============================================================
0               normal, counted in the range's in-flight count
1               no namespace match, or the range index out of bounds
2               the directory entry was uncorrectable
3               retry: the range is migrating and staging is full, the
                range is peer-owned and the partner is down, or a park
                decision met the exit after an abort or the return of the
                range, which may then be local again
==============  ============================================================

The completion word on ``cpl_data`` holds the tag in ``[15:0]``, the status
in ``[31:16]`` (zero is success) and command-specific bits in ``[63:32]``.

+----------------------------------------------+------------------------------------------------------+
| Completion word                              | Outcome                                              |
+==============================================+======================================================+
| Tag outstanding, status 0                    | Tag freed. A counted tag decrements its range.       |
+----------------------------------------------+------------------------------------------------------+
| Tag outstanding, status not 0                | The same, and the word is logged with                |
|                                              | ``ERRLOG_INFO[1]``.                                  |
+----------------------------------------------+------------------------------------------------------+
| Tag not outstanding, which includes a tag of | Logged with ``ERRLOG_INFO[0]``, and ``[1]`` when the |
| ``TAGS`` or more and a tag with bits set     | status is not 0. Nothing else.                       |
| above ``TAG_W``                              |                                                      |
+----------------------------------------------+------------------------------------------------------+
| Accepted after the clear and before the      | Discarded and counted in ``DISCARDS``, not logged.   |
| first ``ENABLE`` after the reset             |                                                      |
+----------------------------------------------+------------------------------------------------------+

The completion lane never waits for the error log. A word that finds the log
full is dropped from it and counted as an overflow, and the completion itself
goes on as above.

Peer link
---------

Each engine sends on ``peer_tx_*`` and receives on ``peer_rx_*``, 256 data
bits a beat, with no ready signal. One credit is one peer-in buffer entry,
which holds one message of any kind.

=====  ===========  =====  =====================================================
Kind   Message      Beats  Contents
=====  ===========  =====  =====================================================
0      command      2      beat 0 data = entry ``[255:0]``, beat 1 = ``[511:256]``;
                           epoch = stamp on both beats
1      context      1      data ``[10:0]`` range, ``[42:11]`` bits ``[31:0]`` of
                           the sender's entry after the start (draining, or
                           fenced at a count of zero; old epoch; the count at
                           the start), recorded only; epoch = next epoch
2      acknowledge  1      data ``[10:0]`` range; epoch = installed epoch
3      reserved     1      protocol error at the receiver
=====  ===========  =====  =====================================================

Data bits not listed are zero. The sender keeps these rules:

- It sends a message only while ``peer_partner_up`` is high and it holds a
  credit. Its credit count restarts at 64 in the cycle after it sees
  ``peer_partner_up`` rise (the first high after its own reset counts as a
  rise), and each ``peer_tx_credit`` pulse adds one. Pulses that arrive while
  ``peer_partner_up`` is low or its core is in reset do not count.
- ``peer_partner_up`` is registered at the pin. A message that starts in the
  cycle or two after the pin falls goes to a partner that is already in
  reset and is lost with it.
- The two beats of a command go out in consecutive cycles with the same kind
  and epoch. Once the first beat of a command from the forward buffer or
  staging has left, the second follows even if ``peer_partner_up`` falls,
  and only a core reset of the sender can cut the command short. A command
  cut through from the payload queue stays there until its second beat
  loads. If ``peer_partner_up`` falls in between, the second beat is not
  sent and the command leaves the queue as a retry dispatch.
- Forwarded commands and acknowledgments go out in payload-queue order. A
  migration's context header and then its parked commands go out in staging
  order. When a forward-buffer message and a staging message both wait for
  the link, they take it in turn, so neither stream can starve the other.
- A context header never passes an acknowledgment that the sender has
  decided. The header waits from the cycle in which a context install enters
  C1 until the beat of its acknowledgment has left the link register. The
  acknowledgment passes from the payload queue into the forward buffer, or
  straight into the link register, at a single edge, so there is no cycle in
  which it is in none of them.
- A forwarded command carries the epoch of the sender's entry for the range.
  A shipped command carries the migration's next epoch.

The receiver keeps these rules:

- It takes every beat that arrives with ``peer_rx_valid`` high while its core
  is out of reset, and executes messages in arrival order.
- It returns one ``peer_rx_credit`` pulse for every entry it removes from the
  peer-in buffer and one for every message that it absorbs as beat 1 (see
  below), while its own ``peer_link_up`` and ``peer_partner_up`` are both
  high. The pulse of a removed entry follows in the next cycle. The pulses of
  absorbed messages are counted and go out one at a time, each in the cycle
  after a cycle in which no entry is removed, so none is lost when entries
  are removed in every cycle for a while.
- A context header or acknowledgment at the head is executed through the
  update loop before any later entry enters the command lane.
- A protocol error is dropped, counted in ``LINK_ERRORS`` and raises
  ``IRQ_STATUS[6]``. A message that took a peer-in entry has its credit
  returned. The errors are:

  - kind 3;
  - an acknowledgment whose range and epoch do not match the migration
    waiting for it, which includes one for a range that is not transferring;
  - a context header for a range that is local;
  - a command beat 0 that is not followed by its beat 1 in the next cycle
    (the entry is stored as kind 3 and dropped at the head);
  - a message that arrives while the peer-in buffer is full.

- When the beat after a command's beat 0 is a message of another kind, the
  command is broken as above and the message is absorbed: it is not
  executed, ``LINK_MALFORMED`` counts it and its credit is returned. The
  broken command's entry returns its own credit at the head. When beat 0 met
  a full buffer it took no entry and returns no credit, like every overrun,
  while the absorbed message still returns its own.
- A command beat 0 directly followed by the beat 0 of another command is not
  detected. The second beat is taken as beat 1 and the command is executed
  with the wrong upper half. A sender that keeps the two-beat rule causes
  neither case, and its own reset cannot, because it then sends nothing
  until the directory clear has ended.

``LINK_ERRORS`` counts every error, up to four in one cycle, and rises one
cycle after the error is detected. It can rise after a partner reset without
a fault: a lone beat 0 from a partner that reset between beats, an
acknowledgment that the partner sent before its reset and that reaches an
engine that has aborted the migration, or an acknowledgment that reaches a
partner after its return.

``peer_link_up`` is high while the core is out of reset and ``ENABLE`` is set,
except after a fall of ``peer_partner_up``. The rule for that case, and the
beats that count towards it, are given in the specification under Partner
loss and protocol errors. While ``peer_partner_up`` is low the engine starts
no message, retries every command for a peer-owned range with status 3,
drops its acknowledgments and aborts its outgoing migration.

A peer-in command reaches C1 three cycles after its beat 1 is taken, and
raises ``dsp_valid`` eight cycles after that beat when it meets no
contention. In
normal operation it never resolves to forward.

Pass-through
------------

``pt_out_valid`` equals ``pt_in_valid`` two ``core_clk`` cycles earlier, and
``pt_out_data`` carries the ``pt_in_data`` of that beat. There is no flow
control and the bits are not interpreted. The data registers load only with
a valid beat, and ``pt_out_data`` is defined only while ``pt_out_valid`` is
high. The latency is exactly two cycles at every beat.

AHB-Lite
--------

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. NONSEQ and SEQ are served alike, so
``ahb_htrans[0]`` is not read. IDLE and BUSY get a zero-wait OKAY response.
Write data is taken in the data phase.

- Accesses are 32-bit words, little endian, with ``ahb_hsize`` = 2 and
  ``ahb_haddr[1:0]`` = 0. Any other size or alignment ends with ERROR and
  has no effect.
- A register access crosses to ``core_clk`` and back, and
  ``ahb_hreadyout`` is low in the data phase until it returns. The number of
  wait states depends on the phase of the two clocks.
- Every address, unmapped ones included, is served behind the bridge. While
  the core is in reset every access therefore ends with ERROR, at once when
  the fabric side already knows of the reset. An access that the core side
  has not answered when the core reset asserts ends with ERROR, and may
  still have been done just before the reset. One whose answer is already
  crossing back can end with OKAY, and was done before the reset. An access
  that started before a core reset is never served after it.
- An ERROR response takes two cycles: ``ahb_hreadyout`` low with
  ``ahb_hresp`` high, then both high.
- Unmapped addresses read zero and ignore writes. Write-only registers read
  zero, and writes to read-only registers are ignored. Both end with OKAY.

``ahb_irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
bit in ``IRQ_ENABLE``. The status lives in the core domain and reaches
``ahb_irq`` through a synchronizer, so the pin follows the register a few
``fab_clk`` cycles late.

Registers
---------

32-bit words on AHB-Lite, little endian. The offsets are from the block's base
address.

========  ================  ====  ===========================================================
Offset    Name              Type  Fields
========  ================  ====  ===========================================================
0x000     ID                RO    ``0x07E0_0100``
0x004     CTRL              RW    [0] ENABLE
0x008     STATUS            RO    [0] clear done, [1] enabled, [2] ``peer_partner_up``,
                                  [3] ``peer_link_up``, [4] migration active
0x00C     IRQ_STATUS        W1C   [0] migration done, [1] migration refused, [2] migration
                                  aborted, [3] error log not empty, [4] corrected ECC error,
                                  [5] uncorrectable ECC error, [6] link protocol error
0x010     IRQ_ENABLE        RW    same bits; ``ahb_irq`` = OR of enabled status bits
0x014     TAGS              RO    [15:0] ``TAGS``
0x018     DISCARDS          RO    [15:0] completions discarded before ENABLE (saturates)
0x01C     LINK_ERRORS       RO    [15:0] protocol errors on the peer link (saturates, up to four
                                  a cycle)
0x020     MIG_START         WO    [10:0] range; a write requests a migration
0x024     MIG_STATUS        RO    [10:0] range, [16] active, [17] done, [18] refused,
                                  [19] aborted, [21:20] phase (0 drain, 1 fence/ship,
                                  2 wait for acknowledge, 3 finishing)
0x030     DIR_CMD           WO    [10:0] first range, [26:16] count - 1, [29:28] op
                                  (1 install, 2 read); a write starts the operation
0x034     DIR_WDATA         RW    [15:0] epoch, [16] owner for install
0x038     DIR_RDATA         RO    [0] owner, [2:1] state, [18:3] epoch, [29:19] count,
                                  [30] uncorrectable, [31] valid (cleared by a DIR_CMD write)
0x03C     DIR_BUSY          RO    [0] a ``DIR_CMD`` operation is running or waits for the
                                  clear
0x040     ECC_INJECT_LO     RW    XOR mask for encoded bits [31:0]
0x044     ECC_INJECT_HI     RW    XOR mask for encoded bits [63:32]
0x048     ECC_INJECT_CTRL   RW    [10:0] range, [31] armed; cleared when the mask is applied
0x04C     ECC_COUNTS        RO    [15:0] corrected, [31:16] uncorrectable (saturate)
0x050     ECC_LAST          RO    [10:0] last uncorrectable range
0x054     ACCT_ERRORS       RO    [15:0] counted completions whose record epoch differs from the
                                  entry's, or whose entry count is already zero (saturates)
0x058     LINK_MALFORMED    RO    [15:0] messages absorbed as the beat 1 of a command on the peer
                                  link (saturates)
0x060     ERRLOG_COUNT      RO    [3:0] entries held (0 to 8), [15:8] overflows (saturates)
0x064     ERRLOG_LO         RO    oldest entry, word bits [31:0]
0x068     ERRLOG_HI         RO    oldest entry, word bits [63:32]; reading it removes the entry
0x06C     ERRLOG_INFO       RO    oldest entry: [0] tag not outstanding, [1] status not zero
0x100+    NS_TABLE          RW    entry n at 0x100 + 16 n: +0 NSID, +4 [31] valid,
                                  [21:16] LBA shift, [10:0] first range, +8 [11:0] range count
========  ================  ====  ===========================================================

Register behaviour
------------------

- Counters (``DISCARDS``, ``LINK_ERRORS``, ``LINK_MALFORMED``, ``ECC_COUNTS``,
  ``ACCT_ERRORS`` and the overflow field of ``ERRLOG_COUNT``) saturate at all ones and clear only
  in a core reset.
- ``IRQ_STATUS`` bits 0, 1, 2, 4, 5 and 6 are set by their event. Bit 3 is
  set in every cycle in which the error log holds an entry, so it clears only
  once the log is empty. Writing 1 clears a bit, and writing 0 leaves it. An
  event in the cycle of the write keeps its bit set.
- ``MIG_START``: a write while no migration is active loads its range into
  ``MIG_STATUS``, clears done, refused and aborted, sets active and starts
  phase 0. A refusal then clears active and sets refused and
  ``IRQ_STATUS[1]``. A write while a migration is active is refused and sets
  only refused and ``IRQ_STATUS[1]``, so the range and phase still describe
  the active migration. Done sets done and ``IRQ_STATUS[0]``, an abort sets
  aborted and ``IRQ_STATUS[2]``, and both clear active at the same edge. An
  abort or a return is reported only when the replay of staging has ended,
  so a ``MIG_START`` written on the report is not refused for it.
- ``MIG_STATUS`` phases: 0 while the range drains, 1 once it is fenced and
  its header and parked commands go out, 2 once the header has left and the
  acknowledgment is awaited, 3 after the acknowledgment while the remaining
  parked commands go out, and during the replay after an abort or a return.
  Migration active in ``STATUS`` equals active here.
- ``DIR_CMD`` covers ranges ``first`` to ``first + count - 1``. The range
  index is 11 bits and wraps past 2047 to 0. Owner and epoch are taken from
  ``DIR_WDATA`` when ``DIR_CMD`` is written. ``DIR_BUSY`` is high from the
  write until the last range has passed the loop. A read loads ``DIR_RDATA``
  with the entry of every range it passes and sets ``DIR_RDATA[31]`` with the
  first, so a read of more than one range has finished only when
  ``DIR_BUSY`` reads 0. Install does not change ``DIR_RDATA``.
- Every write to ``DIR_CMD`` clears ``DIR_RDATA[31]``, and the clear wins
  over a read result in the same cycle. A write while ``DIR_BUSY`` is set,
  or with op 0 or 3, starts nothing. A result of the operation still running
  sets ``DIR_RDATA[31]`` again.
- An install of an uncorrectable range writes a count of zero. Firmware
  installs such a range with the next epoch, here and in the peer's entry for
  the range, so that the completions of commands counted before the error
  are counted in ``ACCT_ERRORS`` and decrement nothing.
- ``ECC_INJECT_*``: while armed, the mask is XORed into the encoded word of
  the next write of that range's entry into its SRAM bank, and armed clears
  in the cycle after that write. A write to ``ECC_INJECT_CTRL`` in that cycle
  wins. The next SRAM read of the entry sees the error.
- ``ECC_COUNTS`` counts the directory SRAM words that the decoder corrects or
  finds uncorrectable, whichever lane or operation read them, but only when
  the loop uses the word. A word replaced by a buffered entry or by a newer
  result of the same range is not counted. Each lane counts one, so a field
  can rise by two in one cycle. ``ECC_LAST`` takes the range of every
  uncorrectable word, the command lane's when both lanes have one in the
  same cycle. Bits 4 and 5 of ``IRQ_STATUS`` follow the same events.
- A corrected word is written back corrected even when the operation leaves
  the entry unchanged, so a single-bit error is counted once.
- ``ERRLOG_LO``, ``ERRLOG_HI`` and ``ERRLOG_INFO`` show the oldest entry and
  read zero when the log is empty. A read of ``ERRLOG_HI`` from an empty log
  removes nothing.
- ``NS_TABLE`` entries have three words at +0, +4 and +8, and +12 reads zero.
  A core reset clears only the valid bits. The NSID and the other fields are
  unknown until written.
- ``CTRL.ENABLE`` is set once after each core reset. Clearing it again is not
  part of this specification.

Where requests meet
-------------------

+------------------------------------------+--------------------------------------------------------------+
| Case                                     | Outcome                                                      |
+==========================================+==============================================================+
| A command and a completion to one range  | The command wins the bank at C3 and the completion waits in  |
| in one cycle                             | the window. Both are applied exactly once in loop order, and |
|                                          | the final count does not depend on that order.               |
+------------------------------------------+--------------------------------------------------------------+
| Completions to ranges of one bank        | Applied in acceptance order.                                 |
+------------------------------------------+--------------------------------------------------------------+
| A command racing the last completion of  | The command meets draining or fenced and is parked, or       |
| a draining range                         | retried if staging is full, so it is never counted. The      |
|                                          | completion sets fenced and reports drain done in its own     |
|                                          | loop cycle.                                                  |
+------------------------------------------+--------------------------------------------------------------+
| A command accepted around a              | The order is free. A command that reaches C5 before the      |
| ``MIG_START`` write for its range        | start is dispatched and counted, and the drain waits for its |
|                                          | completion. One that reaches C5 after it is parked.          |
+------------------------------------------+--------------------------------------------------------------+
| ``MIG_START`` with commands in flight    | Accepted. Dispatch decisions already in the payload queue    |
|                                          | still leave counted, and the drain waits for every counted   |
|                                          | completion.                                                  |
+------------------------------------------+--------------------------------------------------------------+
| Commands for a range that is migrating   | Parked in arrival order, up to 63, and retried beyond that.  |
|                                          | They follow the header on the link, stamped with the next    |
|                                          | epoch.                                                       |
+------------------------------------------+--------------------------------------------------------------+
| Acknowledgment against a park decision   | The park reaches staging and is shipped with the next epoch  |
| still in the payload queue or in the     | after the acknowledgment. Done waits until no park decision  |
| staging write register                   | is queued or in the write register and staging is empty.     |
+------------------------------------------+--------------------------------------------------------------+
| Abort or return against a park decision  | A park whose last word is in the staging write register is   |
| still in the payload queue or the        | stored and replayed. A park still in the queue, including    |
| staging write register                   | one part-way through its four words, leaves as a retry with  |
|                                          | status 3, and the staging slot address does not move. The    |
|                                          | replay ends only when no park decision is left in the queue, |
|                                          | the write register or staging.                               |
+------------------------------------------+--------------------------------------------------------------+
| Abort while the context header is in     | The header is discarded, whether it waits in staging, in a   |
| staging or the staging read path, also   | read in flight or in the read buffer. The replay offers no   |
| while it waits for a credit or for an    | header and starts at the first parked command.               |
| acknowledgment to leave                  |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| Abort while the sequencer is busy, for   | The abort operation waits until the sequencer register is    |
| example with a ``DIR_CMD`` over many     | empty and the operation before it, such as a ship issued     |
| ranges or a ship operation still in the  | just before the partner fell, has left C5. The replay starts |
| lane                                     | only once it is loaded. Replayed commands follow it through  |
|                                          | the loop and are dispatched with status 0 when the range is  |
|                                          | local again, never parked.                                   |
+------------------------------------------+--------------------------------------------------------------+
| Park decisions for the migrating range   | While no command is shipped (phases 0 and 1, or no credit),  |
| reach C5 on consecutive edges with       | two are stored and the third leaves as a retry, because the  |
| staging at 61 of 63                      | full test at the exit counts the command whose last word is  |
|                                          | still in the write register. A slot freed by a ship before   |
|                                          | the third park leaves the exit lets it in.                   |
+------------------------------------------+--------------------------------------------------------------+
| ``peer_partner_up`` rising while a       | The head goes out on the link and leaves the buffer then.    |
| recalled command waits in the recall     | The recall register is dropped, so the command is neither    |
| register                                 | reissued nor passed by a later message.                      |
+------------------------------------------+--------------------------------------------------------------+
| The lane takes the recall register at    | The take wins. The command is reissued and resolves again,   |
| the edge at which the pin register sees  | and the entries behind it go out on the link ahead of it.    |
| ``peer_partner_up`` rise                 |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| An acknowledgment decided before         | It is sent. The partner has no migration waiting for it and  |
| ``peer_partner_up`` rises reaches the    | counts it in ``LINK_ERRORS``.                                |
| payload-queue exit or the forward-buffer |                                                              |
| head after the rise                      |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| The partner resets while its link        | The beat is taken at the edge at which the pin register sees |
| register drives beat 1 of a command M,   | the fall, and M is written into the peer-in buffer a cycle   |
| with 20 unread entries here and          | later. ``peer_link_up`` stays low until all 21 entries have  |
| ``dsp_ready`` low                        | left, so the partner restarts at 64 credits into 64 free     |
|                                          | entries. A lone beat 0 in that cycle becomes a kind 3 entry  |
|                                          | and holds the link down in the same way.                     |
+------------------------------------------+--------------------------------------------------------------+
| Acknowledgment against the receiver's    | The acknowledgment leaves behind every forward that the      |
| earlier forwards                         | receiver decided before its install.                         |
+------------------------------------------+--------------------------------------------------------------+
| Context header for the range that this   | The range is installed here and the flush ends. The commands |
| engine is still flushing after its       | left in staging re-enter the command lane as reissues and    |
| acknowledgment                           | are dispatched here, park decisions still queued leave as    |
|                                          | retries, and ``MIG_STATUS`` reports done. No peer-in command |
|                                          | is forwarded.                                                |
+------------------------------------------+--------------------------------------------------------------+
| ``MIG_START`` for a range in the cycle   | Accepted. The context header waits until the acknowledgment  |
| after its context install, with the      | has left the link register, so the partner sees the          |
| acknowledgment still queued              | acknowledgment first and no protocol error.                  |
+------------------------------------------+--------------------------------------------------------------+
| ``MIG_START`` while a migration is       | Refused, also during the replay after an abort or a return.  |
| active, or while the partner is down     | A start in the cycle in which the previous migration reports |
|                                          | done or aborted may be refused or accepted.                  |
+------------------------------------------+--------------------------------------------------------------+
| ``peer_partner_up`` falls during a       | Aborted. Before the start operation is issued the start is   |
| migration                                | cancelled, and during it the abort waits for its result.     |
|                                          | Before the acknowledgment the range returns to local owned   |
|                                          | at the old epoch, and after it the owner change stands.      |
|                                          | Staged commands are replayed, and park decisions still       |
|                                          | queued leave as retries. ``MIG_STATUS`` reports aborted when |
|                                          | the replay has ended.                                        |
+------------------------------------------+--------------------------------------------------------------+
| A command or a completion meets an       | Aborted. Staged commands are replayed and dispatched with    |
| uncorrectable word of the range while it | status 2, and ``MIG_STATUS`` reports aborted                 |
| drains                                   | (``0x00080704`` for range ``0x704``) with ``IRQ_STATUS[2]``. |
|                                          | ``MIG_START`` is accepted again.                             |
+------------------------------------------+--------------------------------------------------------------+
| The migrating range is uncorrectable     | The migration goes on. The ship and migration-done           |
| after its drain                          | operations write nothing and raise no protocol error, and    |
|                                          | the range stays uncorrectable until firmware installs it on  |
|                                          | both engines.                                                |
+------------------------------------------+--------------------------------------------------------------+
| Forward buffer when ``peer_partner_up``  | Its commands re-enter the lane ahead of ingress and resolve  |
| falls                                    | again. A queued acknowledgment is dropped.                   |
+------------------------------------------+--------------------------------------------------------------+
| ``peer_partner_up`` falls between the    | The second beat is still sent, unless the command was cut    |
| two beats of a command                   | through from the payload queue. That command loses its       |
|                                          | second beat and is retried here with status 3.               |
+------------------------------------------+--------------------------------------------------------------+
| A credit pulse in the cycle in which     | Ignored. The count is 64.                                    |
| ``peer_partner_up`` rises                |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``DIR_CMD`` install against commands to  | Loop order. A command ahead of the install resolves against  |
| the same range                           | the old entry. Install sets the state to owned, so firmware  |
|                                          | does not install a range that is migrating.                  |
+------------------------------------------+--------------------------------------------------------------+
| ``DIR_CMD`` write while ``DIR_BUSY`` is  | Ignored, but ``DIR_RDATA[31]`` is cleared.                   |
| set                                      |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``DIR_CMD`` written during the clear     | Accepted. ``DIR_BUSY`` is set, and the operation runs once   |
| after reset                              | the clear has ended.                                         |
+------------------------------------------+--------------------------------------------------------------+
| ``DIR_WDATA`` write while ``DIR_BUSY``   | No effect on the running operation.                          |
| is set                                   |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| W1C write to ``IRQ_STATUS`` in the cycle | The event wins and the bit stays set.                        |
| of the event that sets the bit           |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``ERRLOG_HI`` read in the cycle of a new | Both take effect. A full log accepts the new word in the     |
| error word                               | cycle in which its oldest entry is removed.                  |
+------------------------------------------+--------------------------------------------------------------+
| ``ECC_INJECT_CTRL`` write in the cycle   | The write wins, so a new request stays armed.                |
| in which armed clears after the masked   |                                                              |
| write                                    |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| ``NS_TABLE`` write against a command in  | The command sees the old or the new value of each word.      |
| C1 or C2                                 | Firmware clears valid before it changes an entry under       |
|                                          | traffic and sets it last.                                    |
+------------------------------------------+--------------------------------------------------------------+
| Completion of a command counted before   | The epochs differ. The tag is freed, nothing is decremented  |
| its uncorrectable entry was installed    | and ``ACCT_ERRORS`` rises by one.                            |
| again with the next epoch                |                                                              |
+------------------------------------------+--------------------------------------------------------------+
| Command beat 0 followed by a message of  | The command is dropped as a protocol error. The other        |
| another kind                             | message is absorbed, counted in ``LINK_MALFORMED`` and its   |
|                                          | credit is returned.                                          |
+------------------------------------------+--------------------------------------------------------------+
| ``dsp_ready`` low with dispatch          | A second command leaves the queue with its tag and waits in  |
| decisions queued                         | the skid register behind ``dsp_*``.                          |
+------------------------------------------+--------------------------------------------------------------+
| A completion repeated for the same tag   | The repeat finds the tag not outstanding and is logged,      |
|                                          | unless the tag was dispatched again in between, in which     |
|                                          | case it completes the new command.                           |
+------------------------------------------+--------------------------------------------------------------+

Resets
------

No port takes a transfer while the logic behind it is in reset. Each reset is
asserted asynchronously and released through a two-flop synchronizer, which
releases at the second rising edge of its clock after the pin rises, or the
third when the pin rises close to an edge. Logic acts from the next edge, so
the first transfer after a reset can be taken at the third rising edge after
the pin rises, or the fourth. The AHB slave also records an address phase at
the two edges before, as given under Fabric reset alone. The clock must run
while its reset is low, because control state resets synchronously.

Core reset alone
~~~~~~~~~~~~~~~~

The fabric side keeps running. The directory clear starts when the core's
synchronized reset releases and ends 257 ``core_clk`` cycles later.
``STATUS[0]`` is set when it ends.

==================================  ===========================================  ===============================================
Port                                While ``core_rst_n`` is low                  After the release
==================================  ===========================================  ===============================================
``ing_ready``                       falls at the asserting edge, stays low       low through the clear and until ``ENABLE``
``dsp_valid``                       low from the first ``core_clk`` edge in      low until a command is dispatched after
                                    reset. A command offered in the cycle of     ``ENABLE``
                                    the asserting edge can still be taken at
                                    that first edge, and its completion is
                                    later discarded.
``cpl_ready``                       falls at the asserting edge, stays low       low through the clear, then high. Completions
                                                                                 are discarded until the first ``ENABLE``.
``peer_tx_valid``                   low from the first edge in reset. A          low until ``ENABLE``, ``peer_partner_up`` and
                                    command may lose its second beat, and the    a credit
                                    receiver drops it as a protocol error.
``peer_rx_credit``                  falls at the asserting edge, stays low       low until ``peer_link_up`` rises
``peer_link_up``                    falls at the asserting edge, stays low       rises when ``ENABLE`` is set
``peer_rx_*``, ``peer_tx_credit``   ignored, and beats that arrive are lost      taken again. The peer sends nothing before
                                                                                 ``peer_link_up`` rises.
``pt_out_valid``                    low from the first edge in reset. Beats in   follows ``pt_in_valid`` two cycles later,
                                    the two stages and beats offered are lost.   from the first ``pt_in`` beat taken
``ahb_*``                           every access ends with ERROR                 ERROR until the fabric side sees the release,
                                                                                 then served from reset values
``ahb_irq``                         falls a few ``fab_clk`` cycles after the     follows the cleared status
                                    asserting edge
==================================  ===========================================  ===============================================

The first cycle after the core reset ends takes nothing at ``ing_*``,
``cpl_*``, ``peer_rx_*`` or ``pt_in_*``. An AHB access that starts in the
first ``fab_clk`` cycle after ``core_rst_n`` rises ends with ERROR, and one
that starts ten or more ``fab_clk`` cycles after it is served (eight in
simulation, where the synchronizers never go metastable). The fabric side
learns of the core reset from a ready flag of the core side, which is raised
only after the core side has seen the request low in a sample taken at least
seven core cycles (7.78 ns) after the flag fell. A request held from before
the reset is therefore never served after it. The microarchitecture note
derives both figures under Registers and bridge.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The core keeps running, and every core-domain port carries on as before.

===================================  ===========================================  =============================================
Port                                 While ``fab_rst_n`` is low                   After the release
===================================  ===========================================  =============================================
``ahb_hreadyout``                    high from the asserting edge                 high until an address phase is taken, then
                                                                                  normal
``ahb_hresp``                        OKAY from the first ``fab_clk`` edge in      normal
                                     reset
``ahb_hrdata``                       undefined                                    defined in the data phase of a read
``ahb_irq``                          low                                          follows the enabled status bits again after
                                                                                  the synchronizer
===================================  ===========================================  =============================================

A write in flight when ``fab_rst_n`` asserts is done in the core once or not
at all. A read in flight is lost, and an ``ERRLOG_HI`` read in flight may
remove the oldest entry without returning it. After the release, the fabric
side waits until the core side has closed any handshake left open before it
sends a new request, so the first access may take longer than usual.

The synchronized fabric reset holds the slave's response flops for two
``fab_clk`` edges after ``fab_rst_n`` rises. An address phase sampled at
either of those edges (``ahb_hreadyout`` is high, and on a shared bus
``ahb_hready`` is high with no data phase pending) is recorded by a flop that
only the ``fab_rst_n`` pin resets. Its data phase is extended with
``ahb_hreadyout`` low, and the access starts at the first edge out of reset.
It is served, or ends with ERROR for a bad size or alignment or a core known
to be in reset, and never ends with OKAY without effect. The fabric must not
select the block while ``fab_rst_n`` is low, because an address phase then
has no effect and ends with OKAY.

Scan
----

``scan_en`` is held low in ``func``. In ``shift`` it is high, both clocks run
at 100 MHz and ``scan_in[n]`` shifts to ``scan_out[n]``. Chains 0 to 15 are on
``core_clk`` and chain 16 on ``fab_clk``. In the RTL ``scan_in`` drives nothing
and ``scan_out`` is tied low until the chains are stitched after placement.
