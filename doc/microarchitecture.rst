Microarchitecture
=================

This note fixes the unit boundaries of ``ote`` and the signals between units, so that
each unit can be written and tested on its own. The pipeline, memories, clocks and
floorplan are those of the specification. Names below are the RTL's.

Parameters and formats
----------------------

``ote_pkg`` holds the shared constants.

========================  ==========  ==============================================
Name                      Value       Meaning
========================  ==========  ==============================================
``TAGS``                  1024        outstanding tags (top-level parameter, 768 to 1024,
                                        multiple of four)
``TAG_W``                 10          ``$clog2(TAGS)``
``RANGES``                2048        directory entries
``RANGE_W``               11
``NS_ENTRIES``            32          namespace table entries
``PQ_DEPTH``              8           payload queue entries
``FWD_DEPTH``             64          forward buffer commands
``PIN_DEPTH``             64          peer-in buffer entries (credits)
``STAGE_SLOTS``           63          parked commands in staging
``CPL_WINDOW``            4           completion window entries
``WBUF_DEPTH``            4           write-buffer entries per directory bank
========================  ==========  ==============================================

Submission entry (``ing_data``, 512 bits, NVMe layout): opcode ``[7:0]``, command
identifier ``[31:16]``, NSID ``[63:32]``, starting LBA ``[383:320]``. The engine reads
NSID and starting LBA; every other bit travels unchanged to ``dsp_data`` or the peer.

Directory entry (57 data bits, SEC-DED (64,57) adds 7 check bits):

========  =========  ================================================
Bits      Field      Values
========  =========  ================================================
0         owner      0 local, 1 peer
2:1       state      0 owned, 1 draining, 2 fenced, 3 transferring
18:3      epoch      16 bits, compared for equality, wraps
29:19     count      in-flight dispatched commands (11 bits)
56:30     reserved   zero
========  =========  ================================================

The encoded word holds the data in bits ``[56:0]`` and the check bits in ``[63:57]``.
The all-zero word is a valid code word, so the clear after reset writes zeros
(local, owned, epoch 0, count 0).

Tracker record (32 bits, low half of the tracker word of tag ``t`` at bank ``t % 4``,
row ``t / 4``): range ``[10:0]``, epoch ``[26:11]``, counted ``[27]``, reserved
``[31:28]`` zero. The high half of every tracker word is written as zero.

Completion word (``cpl_data``): tag ``[15:0]`` (bits above ``TAG_W`` must be zero),
status ``[31:16]`` (zero is success), command specific ``[63:32]``. A word whose tag
is not outstanding or whose status is not zero is captured whole in the error log.
A word with non-zero status and an outstanding tag is also completed normally.

Dispatch status (``dsp_status``): 0 normal, 1 no namespace (no NSID match or the
range index past the namespace's range count), 2 uncorrectable directory entry,
3 retry.

Peer link beats (``peer_tx_*`` out, ``peer_rx_*`` in, 256 data bits a beat):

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

The two beats of a command are sent in consecutive cycles. One credit is one peer-in
buffer entry, which holds one message of any kind. ``peer_tx_credit`` (input) and
``peer_rx_credit`` (output) are one-cycle pulses, one credit each.

Top-level ports
---------------

=====================  ===  ============  ======  =====================================
Port                   Dir  Width         Clock   Notes
=====================  ===  ============  ======  =====================================
core_clk               in   1                     900 MHz
core_rst_n             in   1                     asynchronous assert, active low
fab_clk                in   1                     400 MHz
fab_rst_n              in   1                     asynchronous assert, active low
ing_valid              in   1             core
ing_ready              out  1             core
ing_data               in   512           core
dsp_valid              out  1             core
dsp_ready              in   1             core
dsp_data               out  512           core
dsp_tag                out  TAG_W         core
dsp_status             out  2             core
cpl_valid              in   1             core
cpl_ready              out  1             core
cpl_data               in   64            core
peer_tx_valid          out  1             core
peer_tx_kind           out  2             core
peer_tx_epoch          out  16            core
peer_tx_data           out  256           core
peer_tx_credit         in   1             core    credit returned by the peer
peer_rx_valid          in   1             core
peer_rx_kind           in   2             core
peer_rx_epoch          in   16            core
peer_rx_data           in   256           core
peer_rx_credit         out  1             core    credit returned to the peer
peer_link_up           out  1             core
peer_partner_up        in   1             core    the peer's ``peer_link_up``
pt_in_valid            in   1             core
pt_in_data             in   576           core
pt_out_valid           out  1             core
pt_out_data            out  576           core
ahb_hsel               in   1             fab
ahb_haddr              in   12            fab
ahb_htrans             in   2             fab
ahb_hwrite             in   1             fab
ahb_hsize              in   3             fab
ahb_hwdata             in   32            fab
ahb_hready             in   1             fab
ahb_hrdata             out  32            fab
ahb_hreadyout          out  1             fab
ahb_hresp              out  1             fab
ahb_irq                out  1             fab
scan_en                in   1                     held 0 in ``func``
scan_in                in   17                    16 core chains, then fab
scan_out               out  17                    tied low in RTL
=====================  ===  ============  ======  =====================================

The scan ports stand in the RTL so that the netlist and the RTL agree. ``scan_in``
drives nothing until the chains are stitched after placement; ``scan_en`` reaches the
test enable of every clock gate.

Registers
---------

32-bit words on AHB-Lite, little endian, word accesses only (``ahb_hsize`` = 2). Any
other size, or any access to a core register while the core is in reset, ends with a
two-cycle ERROR response. Unmapped addresses read zero and ignore writes. Every
address, unmapped ones included, is served in the core domain behind the bridge.
``LINK_ERRORS`` is counted in ``ote_migrate`` and ``LINK_MALFORMED`` in
``ote_peer_rx``. ``ote_regs`` keeps the other counters and reads these two.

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
                                  2 wait for acknowledge, 3 finishing or replaying)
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

A namespace maps starting LBA ``slba`` to range ``first + (slba >> shift)`` when
``(slba >> shift) < count`` and ``first + (slba >> shift) < 2048``; otherwise the
command gets status 1. The 32 NSIDs are compared in parallel; the lowest matching
valid entry wins.

``DIR_CMD`` install writes owner, state owned, epoch, and keeps the count (a count
of zero for an entry that read uncorrectable). Read returns the merged entry in
``DIR_RDATA``; with a count above zero, only the last range's entry is kept.
Each range of the operation takes one command-lane slot.

Units
-----

Every unit below is one module in its own file. Clock ``core_clk`` unless stated,
reset ``core_rst_sync_n`` (synchronous use of the synchronized reset for control
state, none for data).

================  =========================================================================
Module            Contents
================  =========================================================================
ote               top: reset synchronizers, pass-through, AHB slave, bridge, registers,
                  engine
ote_engine        command and completion lanes, directory, tracker, exits, peer link,
                  migration
ote_ingress       C0 skid register and admission
ote_nsmap         32-entry namespace table (flops), C1 compare, C2 select, shift, bounds
ote_cmd_lane      C1/C2 source select (sequencer op, peer-in, reissue, ingress), payload
                  queue allocation
ote_payload_q     eight-entry payload queue and decisions, three exits at the head
ote_tracker       four tag banks ``u_tag_bank0..3``, free bitmaps with find-first, tag
                  allocation at dispatch, completion lane K0 to K2, error log
ote_directory     eight banks ``u_dir_bank0..7``, arbiter and refusal, C3 and C4, K3 and
                  K4, clear after reset
ote_cpl_window    four-entry completion window in front of K3
ote_dir_wbuf      four-entry write buffer of one bank
ote_dir_loop      C5 and K5: correction, merge, checks, count update, decision
ote_peer_tx       forward buffer ``u_fwd_lo``/``u_fwd_hi``, credits, cut-through, link
                  register, the reissue source (recall and replay)
ote_peer_rx       peer-in buffer ``u_pin_lo``/``u_pin_hi``, credit return, head decode
ote_migrate       migration sequencer, staging ``u_stage``, directory operations from
                  registers, context and acknowledgment execution, ``LINK_ERRORS``
ote_regs          register file (core domain)
ote_ahb_slave     AHB-Lite slave (fab domain)
ote_bridge_fab    four-phase request side (fab domain)
ote_bridge_core   four-phase acknowledge side (core domain)
ote_pass          two-stage pass-through
ote_secded_enc    (64,57) encoder
ote_secded_dec    (64,57) syndrome and parity (correction is in ``ote_dir_loop``)
ote_sram_256x64   wrapper of ``fakeram_256x64``
ote_sram_64x256   wrapper of ``fakeram7_64x256``
ote_sram_256x128  wrapper of ``fakeram_256x128``
ote_clock_gate    wrapper of ``ICGx1_ASAP7_75t_R`` (``en``, ``test_en``)
ote_sync          two-flop synchronizer
ote_reset_sync    reset synchronizer
================  =========================================================================

Signals between units
---------------------

All handshakes are valid/ready: a transfer happens on a rising edge with both high.
Requests are registered at their source unless stated.

Command lane into the directory (``ote_cmd_lane`` to ``ote_directory``), the C3
request, registered at C2:

=================  =====  =================================================================
Signal             Width  Meaning
=================  =====  =================================================================
c3_valid           1
c3_ready           1      from the directory: granted this cycle (bank free of refusal)
c3_op              3      0 command, 1 install, 2 read, 3 migration start, 4 ship,
                          5 migration done, 6 abort, 7 context install
c3_range           11
c3_src             2      0 ingress, 1 peer-in, 2 reissue (recall or replay)
c3_stamp           16     peer-in stamp; for ops: epoch operand
c3_owner           1      op operand (install)
c3_nomatch         1      command with no namespace match or out of bounds (no read of
                          meaning; the loop still takes its slot and returns status 1)
c3_pq_idx          3      payload-queue entry of a command or of a context install
=================  =====  =================================================================

C5 results (``ote_directory`` out), registered at the loop, valid for one cycle:

====================  =====  ================================================================
Signal                Width  Meaning
====================  =====  ================================================================
c5_dec_valid          1      decision for the payload-queue entry ``c5_dec_pq_idx``
c5_dec_pq_idx         3
c5_dec_action         2      0 dispatch, 1 forward, 2 park, 3 acknowledge (context install)
c5_dec_status         2      dispatch status
c5_dec_counted        1      dispatch counted in the directory
c5_dec_drop           1      acknowledgment decision of a refused context install: leaves the
                             queue with no message
c5_dec_range          11
c5_dec_epoch          16     tracker record epoch, forward stamp, or acknowledged epoch
c5_op_valid           1      result of an operation (ops 1 to 7)
c5_op                 3
c5_op_range           11     range of every command-lane result, operation or command
c5_op_entry           57     merged entry after the operation
c5_op_uncorrectable   1      the entry read was uncorrectable
c5_op_refused         1      migration start refused (not local owned)
drain_done            1      a range reached count zero while draining, now fenced
drain_range           11
====================  =====  ================================================================

The loop takes ``peer_partner_up`` (registered) and, for a forward decision, turns
it into a retry dispatch while the partner is down. Further outputs of
``ote_directory``:

======================  =====  ==============================================================
Signal                  Width  Meaning
======================  =====  ==============================================================
ecc_corrected           2      a corrected SRAM word was used, [0] command lane, [1] completion
ecc_uncorrectable       2      an uncorrectable SRAM word was used, same order
ecc_range               11     range for ``ECC_LAST``, the command lane's first
k5_range                11     range of every completion-lane result
acct_error              1      a counted completion found a different epoch or a zero count
protocol_error          1      migration done on an entry that is not transferring, or context
                               install on one that is not peer-owned, unless the word is
                               uncorrectable
inj_done                1      the masked write was done in the cycle before
======================  =====  ==============================================================

Completion lane into the window (``ote_tracker`` to ``ote_directory``), at K2:
``cw_valid``, ``cw_ready``, ``cw_range[10:0]``, ``cw_epoch[15:0]``. Only counted
completions enter the window. At K5 a completion decrements the count when the
entry's epoch equals the record's and the count is above zero; otherwise nothing is
written and ``acct_error`` pulses.

Directory stages
----------------

A request granted at C3 on edge ``k`` shows its ``c5_*`` outputs after edge
``k + 2``, in both lanes. The stages are split as follows:

- C3 and K3 arbitrate and drive the SRAM address. The refusal is a registered flag
  per bank. A bank is refused when its buffered entries plus its reads in C4 and C5
  are above three. The next value is formed for each outcome of the cycle's load and
  retire, and the grant only selects one.
- C4 and K4 look up the write buffer and register the raw SRAM word with its
  syndrome and parity error. ``ote_secded_dec`` computes only these, which keeps the
  correction off the SRAM read path.
- C5 and K5 correct the word at the start of the cycle, beside the range compares of
  the merge, which are made a cycle ahead in C4. The newest of the buffered entry,
  the last two loop results of either lane and the corrected word wins.

A loop result that changes the entry loads its bank's write buffer on the loop
edge, and so does one that used a corrected SRAM word, to scrub the SRAM. A park,
a forward, an uncounted dispatch, a read or a step that changes nothing loads
nothing, and an uncorrectable word is not written. A result for a row that is
already buffered overwrites that entry, so a row is held at most once. The buffer
retires its lowest-index valid entry, which is not always the oldest. Because a row
is held once, the order does not matter. The buffer holds the 30 field bits, and
the word is encoded as it retires. ECC events are raised only when the SRAM word
is used by the merge.

Operations do what their result needs and nothing else. A ship on an entry that is
not fenced, and a migration done on an entry that is not transferring, change
nothing (the second also raises ``protocol_error``). A ship, a migration done or an
abort on an uncorrectable word writes nothing and raises no ``protocol_error``. A
context install on an entry that is not peer-owned raises ``protocol_error`` and
writes nothing; its decision
carries ``c5_dec_drop``, and the payload queue removes the entry without sending an
acknowledgment.

The clear writes row 0 to 255 of every bank and ends 257 cycles after the
synchronized reset releases. ``inj_done`` pulses in the cycle after the masked
write, and ``ote_regs`` then clears armed unless a write to ``ECC_INJECT_CTRL``
arrives in that cycle.

Payload queue and exits
-----------------------

``ote_payload_q`` reports its occupancy to the command lane and the sequencer:

=================  =====  ===============================================================
Signal             Width  Meaning
=================  =====  ===============================================================
pq_count           4      entries held, from C1 allocation until the exit
pq_cmd_count       4      entries that hold a command (the rest are context installs)
pq_park_count      4      PARK decisions held
=================  =====  ===============================================================

Exits at the head:

- dispatch: a dispatch decision for the head is taken straight from C5, so
  ``dsp_valid`` rises on the edge after the decision. The output is a main register
  and a skid register, so the queue pops from registered state and ``dsp_ready``
  only steers the two registers and their valid bits. A stalled FTL can therefore
  hold one more command, with its tag allocated, than a single output register
  would. The tag comes from ``ote_tracker`` (``tag_alloc_valid``,
  ``tag_alloc_ready``, ``tag_alloc_tag``, record fields). A retry, no-namespace or
  uncorrectable dispatch takes a tag with counted = 0.
- forward (to ``ote_peer_tx``): ``fwd_valid``, ``fwd_ready``, ``fwd_kind[1:0]`` (0
  command, 2 acknowledge), ``fwd_epoch[15:0]``, ``fwd_data[511:0]`` (acknowledge:
  range in [10:0]). ``fwd_ready`` stays low while the partner is down. A forward then
  leaves as a retry dispatch, and an acknowledgment is dropped.
- park (to ``ote_migrate``): ``park_valid``, ``park_ready``, ``park_full``,
  ``park_data[511:0]``. ``park_full`` is high whenever staging has no slot or no
  migration accepts parks, and it wins over ``park_ready``. The command then leaves
  as a retry dispatch.

The four readers share one 512-bit head select. It is an AND-OR on ``head_pick``,
eight flops that hold the head pointer one-hot and rotate with every pop, so no
pointer decode sits in front of the select. The binary ``head`` is kept for the
decision flags and the C5 index compare.

The forward exit has no bypass from C5, so a forward is offered from its stored
decision, one cycle after a dispatch would be. ``ote_peer_tx`` loads the head
straight into the link register when its buffer is empty (cut-through), and
otherwise writes it into the buffer. It returns ``fwd_space[6:0]``, the free
forward-buffer slots, and ``ack_held``, high while ``ack_count`` (acknowledgments
in the forward buffer) is above zero or the link register holds an acknowledgment.
An acknowledgment moves from the payload queue into one of the two at the edge at
which it pops, so the header interlock below is closed in every cycle until its
beat has left.

Sources into C1
---------------

``ote_cmd_lane`` takes one source a cycle, in priority order:

1. sequencer operation from ``ote_migrate``: ``seq_valid``, ``seq_ready``,
   ``seq_op[2:0]``, ``seq_range``, ``seq_epoch``, ``seq_owner``. A context install
   also needs a free payload-queue entry.
2. peer-in command from ``ote_peer_rx``: ``pin_valid``, ``pin_ready``,
   ``pin_data[511:0]``, ``pin_stamp[15:0]``. It reaches C1 three cycles after its
   second beat.
3. reissue from ``ote_peer_tx``: ``rei_valid``, ``rei_ready``, ``rei_data[511:0]``.
   This single source carries the recall of the forward buffer while the partner is
   down and the replay of staging after an abort or a returned range. A recall is
   offered from ``recall_data``, loaded from the head's read data in the cycle
   after the read, with ``recall_loaded`` as its valid. The head pops only when
   the lane takes it. A replay comes straight from the staging read buffer
   (``ship_valid`` with ``ship_replay``, ``rpl_taken`` back) and wins over a
   recall.
4. ingress from ``ote_ingress`` C0.

Every command needs ``pq_count`` below 8 and ``tag_free_count > pq_cmd_count``.
Ingress also needs ``fwd_space > pq_count + 2``, unless the partner is down. The
namespace map resolves the lowest valid NSID match in C1, and C2 does the select,
shift, bounds and add.

Sequencer
---------

The sequencer operations and their operands:

===  ====================  ==========================================
Op   Operation             Operands
===  ====================  ==========================================
1    install               range, owner, epoch (``DIR_CMD``)
2    read                  range (``DIR_CMD``)
3    migration start       range
4    ship                  range, next epoch
5    migration done        range, next epoch
6    abort                 range, old epoch
7    context install       range, message epoch
===  ====================  ==========================================

Context headers and acknowledgments at the peer-in head are handed over on
``pin_msg_valid``, ``pin_msg_ready``, ``pin_msg_kind``, ``pin_msg_range`` and
``pin_msg_epoch``. A message leaves the head only once its operation is in C1. An
acknowledgment that does not match the waiting migration (range, next epoch) is
dropped there. ``ote_peer_rx`` also reports ``pin_error[1:0]`` ([0] a kind 3 entry
dropped at the head, [1] an overrun).

The header interlock is ``ack_held || (pq_count != pq_cmd_count)``, since every
queue entry that is not a command is a context install. Done, and the end of a
replay, also wait for operation 5 or 6 to leave C5. An abort after operation 5 is
loaded only replays staging and the ownership change stands. An abort before
operation 3 is issued cancels the start, and during operation 3 it waits for the
result. In ``MIG_DRAIN``, ``unc_hit`` leads to ``MIG_ABORT_REQ`` as a partner fall
does. It is set by an uncorrectable word of ``mig_range`` in either lane
(``ecc_uncorrectable[0]`` with ``c5_op_range``, ``[1]`` with ``k5_range``). It is
not watched before the start result. A word stays uncorrectable until an install
rewrites it, so a hit then means that operation 3 meets the word too and is
refused.

``MIG_ABORT_REQ`` goes to ``MIG_REPLAY`` at the edge at which operation 6
is loaded into the sequencer register, and the lane takes a reissue only while
``seq_valid`` is low, so the first replayed command enters C1 behind operation 6.
An operation ahead of it delays operation 6, since ``load_fsm`` waits for
``lane_clear``, but cannot let a replayed command pass it.

``lane_ops`` counts the operations that have entered C1 (``seq_valid`` and
``seq_ready``) and whose ``c5_op_valid`` has not yet been seen. ``lane_clear``
is high when the sequencer register is empty and ``lane_ops`` is zero, or one
with ``c5_op_valid`` high, and ``load_msg`` and ``load_fsm`` need it. An
operation issued at C1 edge ``a`` without a C3 refusal has its result at edge
``a + 4``, so the next one is loaded at ``a + 5`` and enters C1 at ``a + 6``
at the earliest. ``load_dir`` also loads into a free register while
``dir_run`` is set, that is, while the register and the lane hold nothing but
ranges of ``DIR_CMD`` operations, so the ranges of one ``DIR_CMD`` keep
consecutive slots. A message or a migration step that wants the register stops
``load_dir``, waits for the lane to drain and clears ``dir_run``.

``link_errors`` is a saturating 16-bit count kept in ``ote_migrate``. It adds up to
four errors in a cycle: a drop at the peer-in head, a peer-in overrun, a directory
``protocol_error`` and a stray acknowledgment. The sum of the events is registered
(``error_step_q``) before the adder.

Staging
-------

``u_stage`` has a port register beside the macro (``port_ce``, ``port_we``,
``port_addr``, ``port_wdata``). Header writes, park writes and reads win the port
in the same arbitration as before the register (header write first, then parks and
reads in turn), and each reaches the SRAM one cycle after it wins. ``port_read`` and
``sram_read`` follow a read to the SRAM output, and ``sram_row`` carries its row
number. Row ``r`` of a message lands in ``read_row[r]`` of the 512-bit read buffer
on the next edge.

Reads are issued in slot order from ``read_slot``, one row whenever the port is free,
and run up to six rows ahead of the link. The first two rows of the next command
land in the skid rows while ``read_row`` still holds the current one, and move into
``read_row[0]`` and ``read_row[1]`` in the cycle after the pop. Rows 2 and 3 of the
next command are read only after the pop, so they never meet an occupied buffer row.

==================  =================================================================
Signal              Meaning
==================  =================================================================
``read_slot``       slot whose rows are being read
``read_row_index``  next row of ``read_slot`` to read
``read_cmds``       commands with a row read and not yet popped (0 to 2)
``rows_held``       rows read and not yet popped, header included (0 to 6)
``row_full[3:0]``   rows of the read buffer that hold a row of the message offered
``skid_full[1:0]``  skid rows that hold rows 0 and 1 of the next command
``park_written``    the last row of a parked command is in the port register
``park_count``      ``pq_park_count`` plus ``park_written``: parks decided at C5 and
                    not yet in the SRAM
``slot_count``      commands whose last row is in the SRAM
==================  =================================================================

A command is read only when ``slot_count`` exceeds ``read_cmds``, and a further row
only while ``rows_held`` is below six. The header is read once in ``MIG_SHIP`` with
nothing else in the pipeline, into ``read_row[0]``. A command is offered on
``ship_valid`` when ``row_full[2:0]`` is set and row 3 is either in the buffer or
landing in this cycle, because ``ote_peer_tx`` takes ``[511:256]`` a cycle after
``[255:0]``. A replay waits for all four rows. The slot is popped when the link or,
in a replay, the lane takes it, and the pop clears ``row_full``. ``ship_data[511:0]``
is the read buffer, and ``ote_peer_tx`` sends ``[255:0]`` and then ``[511:256]`` in
the next cycle, or ``{128'd0, [127:0]}`` alone for a header.

Outside ``MIG_SHIP``, ``MIG_WAIT_ACK``, ``MIG_FINISH`` and ``MIG_REPLAY`` the read
pipeline is flushed. A read in the port register is not passed to ``sram_read``, the
buffer and skid rows are cleared, and ``read_slot`` returns to ``head_slot``. An
abort therefore drops a header or commands read ahead, and the replay reads staging
again from the head. A partner loss in ``MIG_FINISH`` goes straight to
``MIG_REPLAY`` and keeps what has been read. The header is read only in
``MIG_SHIP`` and ``ship_header`` is low in ``MIG_REPLAY``, so a replay never offers
it.

``park_full`` rises at the edge at which the sequencer leaves the states that take
parks, because ``accept_parks`` follows ``state_next``. A park whose last row wins
the port in the cycle before that edge is committed and counted. ``park_row``
returns to zero at the same edge, so a park cut short leaves the payload queue as a
retry, and ``tail_slot`` moves only on ``park_commit``.

``park_full`` registers whether ``slot_count`` after this edge plus a park
committed in this cycle reaches 63, counting pops to the link but not replay pops.
Parks are refused all through a replay, and this keeps ``rei_ready`` off the path. Done needs ``slot_count``, ``park_count`` and
``park_row`` at zero and the last done or abort operation out of C5. The end of a
replay needs the same except ``park_row``. No read is in flight then, because reads
are only of counted slots. ``mig_ends_done`` and ``mig_ends_aborted`` mark the edge
at which the sequencer returns to ``MIG_IDLE``, and they set done or aborted and
their interrupts with the fall of ``mig_active``. An abort cancels a start in
``MIG_START_REQ`` without a replay, and every other abort ends in ``MIG_REPLAY``.

Peer-in buffer
--------------

``ote_peer_rx`` stores a lone command beat 0 as a kind 3 entry, so it is dropped at
the head and its credit goes back like any other. When the cycle after beat 0
carries a message of another kind, that message is absorbed, ``malformed`` (read as
``LINK_MALFORMED``) counts it, and ``owed`` counts its credit. ``owed`` is a 7-bit
counter, and each cycle without a pop sends one of its credits. It never passes 64,
because every credit it holds was spent by the partner out of 64. ``owed`` clears
while the link is down, because the partner then restarts its count. Credit
returns are gated by the registered ``partner_up`` as well as ``peer_link_up``.
The ``peer_partner_up`` pin is registered in ``ote_peer_tx``, whose
``partner_up`` the other units of the engine share, and again in ``ote_dir_loop``
and ``ote_regs``. The three registers agree because the input is synchronous to
``core_clk``.

``flush`` holds ``peer_link_up`` low after a fall of ``partner_up``. It is set
when ``partner_up`` is low while the buffer holds anything (``count``, a pending
beat 1 in ``second_beat``, or a beat in the input register ``in_valid``), and
stays set until all three are empty. The partner's last beat reaches the input
register at the edge at which ``partner_up`` falls, so it is seen in the same
cycle.

Tracker and namespace map
-------------------------

- The find-first register of each tracker bank holds its tag out of the bitmap while
  it waits for an allocation. A released tag can be found one cycle after K2.
- The error log holds eight entries. A word with a non-zero status and an
  outstanding tag is logged and still completes. A tag with bits set above
  ``TAG_W`` is logged as not outstanding.
- Only the valid bits of the namespace table are reset. NSID and layout words are
  unknown until written.

Registers and bridge
--------------------

Registers to units: namespace table write port into ``ote_nsmap`` (``ns_wr``,
``ns_wr_idx[4:0]``, ``ns_wr_word[1:0]``, ``ns_wr_data[31:0]``, and a matching read
port); ``enable``; ECC injection (``inj_mask[63:0]``, ``inj_range``, ``inj_armed``,
``inj_done`` back); directory operation request to ``ote_migrate``
(``dir_cmd_valid``, op, first range, count, owner, epoch; ``dir_busy`` back);
``mig_start_valid``, ``mig_start_range``; error log read and pop from
``ote_tracker``; status and event pulses from each unit.

- ``ote_migrate`` accepts a ``DIR_CMD`` write only while not busy and with op 1 or 2,
  also during the clear after reset. ``dir_busy`` then rises at once, and the first
  range waits at C3 until the clear has ended, because ``c3_ready`` needs
  ``clear_done``. Every write clears ``DIR_RDATA`` valid, and the clear wins over a
  read result in the same cycle.
- An ``IRQ_STATUS`` event in the cycle of a W1C write wins. Bit 3 follows the
  error-log level.
- The fabric side learns of a core reset from ``bridge_ready``. ``ote_bridge_core``
  raises it only on a low request sampled by the first flop of ``u_req_sync`` at the
  sixth edge out of reset or later (``SETTLE_CYCLES`` = 7), at least seven core
  cycles (7.78 ns) after the edge at which ``bridge_ready`` fell. The fabric side can
  still raise a request up to two ``fab_clk`` periods (5.0 ns) after the fall reaches
  its synchronizer. Such a request is seen high and held off until the fabric side
  drops it with ERROR, provided that the two crossings, ``bridge_ready`` into the
  fabric synchronizer and ``bridge_req`` into the core synchronizer, take less than
  7.78 - 5.0 = 2.78 ns together. The functional constraints bound each at one core
  period, 2.22 ns together, which leaves 0.56 ns for the skew between the two clock
  trees at those flops.
- After a core reset alone, ``bridge_ready`` rises at most 11 core cycles (12.2 ns)
  after ``core_rst_n`` rises: three edges for the reset synchronizer and eight more for the
  hold-off. With one core period for the crossing, two ``fab_clk`` cycles for the
  fabric synchronizer, one for a metastable first flop and one for the address
  phase, an access that starts 25 ns (ten ``fab_clk`` cycles) after the release is
  served. In simulation neither synchronizer goes metastable and the crossing takes
  no time, so eight cycles suffice.
- ``ahb_hreadyout`` is high while the synchronized fabric reset is asserted and low
  while ``held`` is set. ``held`` records an address phase taken at either of the
  two edges at which the synchronized reset still holds the response flops after
  ``fab_rst_n`` rises. It is cleared asynchronously by the ``fab_rst_n`` pin, and
  at the first edge out of reset it loads the response flops as an address phase
  would (``held_bad`` keeps the ERROR decision) and clears. The bus selects the
  block only while ``fab_rst_n`` is high, so no address phase is sampled near the
  pin's release.
