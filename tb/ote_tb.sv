// Self-checking top-level testbench of the ownership-transfer engine.
`include "ote_tb_lane.sv"

module ote_tb;

  localparam int TAGS    = 768;
  localparam int RANGES  = 2048;
  localparam int CREDITS = 64;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_TAGS         = 12'h014;
  localparam logic [11:0] REG_DISCARDS     = 12'h018;
  localparam logic [11:0] REG_LINK_ERRORS  = 12'h01C;
  localparam logic [11:0] REG_MIG_START    = 12'h020;
  localparam logic [11:0] REG_MIG_STATUS   = 12'h024;
  localparam logic [11:0] REG_DIR_CMD      = 12'h030;
  localparam logic [11:0] REG_DIR_WDATA    = 12'h034;
  localparam logic [11:0] REG_DIR_RDATA    = 12'h038;
  localparam logic [11:0] REG_DIR_BUSY     = 12'h03C;
  localparam logic [11:0] REG_ECC_LO       = 12'h040;
  localparam logic [11:0] REG_ECC_HI       = 12'h044;
  localparam logic [11:0] REG_ECC_CTRL     = 12'h048;
  localparam logic [11:0] REG_ECC_COUNTS   = 12'h04C;
  localparam logic [11:0] REG_ECC_LAST     = 12'h050;
  localparam logic [11:0] REG_ACCT_ERRORS  = 12'h054;
  localparam logic [11:0] REG_LINK_MALFORMED = 12'h058;
  localparam logic [11:0] REG_ERRLOG_COUNT = 12'h060;
  localparam logic [11:0] REG_ERRLOG_LO    = 12'h064;
  localparam logic [11:0] REG_ERRLOG_HI    = 12'h068;
  localparam logic [11:0] REG_ERRLOG_INFO  = 12'h06C;
  localparam logic [11:0] REG_NS_TABLE     = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h07E0_0100;

  // IRQ BITS
  localparam int IRQ_MIG_DONE    = 0;
  localparam int IRQ_MIG_REFUSED = 1;
  localparam int IRQ_MIG_ABORTED = 2;
  localparam int IRQ_ERRLOG      = 3;
  localparam int IRQ_CORRECTED   = 4;
  localparam int IRQ_UNCORR      = 5;
  localparam int IRQ_LINK_ERROR  = 6;

  // OUTCOMES
  localparam int OUT_OK     = 1;
  localparam int OUT_NONS   = 2;
  localparam int OUT_UNCORR = 4;
  localparam int OUT_RETRY  = 8;
  localparam int OUT_FWD    = 16;   // forward stamped with the range epoch
  localparam int OUT_SHIP   = 32;   // shipped or forwarded with the next epoch

  // ROLE TABLE INDICES
  localparam int ROLE_IDLE       = 0;
  localparam int ROLE_BUSY       = 1;
  localparam int ROLE_PARK       = 2;
  localparam int ROLE_RACE       = 3;
  localparam int ROLE_ABORT      = 4;
  localparam int ROLE_CROSS      = 5;
  localparam int ROLE_INCOMING   = 6;
  localparam int ROLE_ECC_SINGLE = 7;
  localparam int ROLE_ECC_DOUBLE = 8;
  localparam int ROLE_INCOMING2  = 9;
  localparam int POOL_EDGE       = 10;
  localparam int POOL_LOCAL      = 12;
  localparam int POOL_PEER       = 14;
  localparam int POOL_ROLES      = 16;
  localparam int POOL_HAMMER     = 18;
  localparam int POOL_RACE       = 20;
  localparam int POOL_NONS       = 22;
  localparam int ROLE_PER        = 24;
  localparam int PARK_SENT       = 25;
  localparam int PARK_RETRIES    = 26;
  localparam int OWNER_LINES     = 27;
  localparam int PROBE_LINES     = 28;
  localparam int PEER_LINES      = 29;
  localparam int POOL_HIGH       = 30;

  // CLOCKS AND RESETS
  real  core_period = 1.111;
  real  fab_period  = 2.5;
  logic core_clk    = 1'b0;
  logic fab_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic fab_rst_n   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd phase against the core clock.
  initial begin
    #0.37;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // DUT PORTS
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [511:0] ing_data  = '0;
  logic         dsp_valid;
  logic         dsp_ready;
  logic [511:0] dsp_data;
  logic [9:0]   dsp_tag;
  logic [1:0]   dsp_status;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic         peer_tx_valid;
  logic [1:0]   peer_tx_kind;
  logic [15:0]  peer_tx_epoch;
  logic [255:0] peer_tx_data;
  logic         peer_tx_credit;
  logic         peer_rx_valid;
  logic [1:0]   peer_rx_kind;
  logic [15:0]  peer_rx_epoch;
  logic [255:0] peer_rx_data;
  logic         peer_rx_credit;
  logic         peer_link_up;
  logic         peer_partner_up;
  logic         pt_in_valid;
  logic [575:0] pt_in_data;
  logic         pt_out_valid;
  logic [575:0] pt_out_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en   = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;

  bit armed = 1'b0;   // checks start once reset has acted

  ote dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .ing_valid       (ing_valid),
    .ing_ready       (ing_ready),
    .ing_data        (ing_data),
    .dsp_valid       (dsp_valid),
    .dsp_ready       (dsp_ready),
    .dsp_data        (dsp_data),
    .dsp_tag         (dsp_tag),
    .dsp_status      (dsp_status),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .peer_tx_valid   (peer_tx_valid),
    .peer_tx_kind    (peer_tx_kind),
    .peer_tx_epoch   (peer_tx_epoch),
    .peer_tx_data    (peer_tx_data),
    .peer_tx_credit  (peer_tx_credit),
    .peer_rx_valid   (peer_rx_valid),
    .peer_rx_kind    (peer_rx_kind),
    .peer_rx_epoch   (peer_rx_epoch),
    .peer_rx_data    (peer_rx_data),
    .peer_rx_credit  (peer_rx_credit),
    .peer_link_up    (peer_link_up),
    .peer_partner_up (peer_partner_up),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH MODULES
  logic         msg_valid;
  logic [1:0]   msg_kind;
  logic [15:0]  msg_epoch;
  logic [511:0] msg_data;
  logic         sent_valid;
  logic [1:0]   sent_kind;
  logic [15:0]  sent_epoch;
  logic [511:0] sent_data;
  logic         lost_valid;
  logic [255:0] lost_data;

  ote_tb_ftl u_ftl (
    .clk       (core_clk),
    .dsp_valid (dsp_valid),
    .dsp_ready (dsp_ready),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready)
  );

  ote_tb_peer u_peer (
    .clk        (core_clk),
    .armed      (armed),
    .tx_valid   (peer_tx_valid),
    .tx_kind    (peer_tx_kind),
    .tx_epoch   (peer_tx_epoch),
    .tx_data    (peer_tx_data),
    .tx_credit  (peer_tx_credit),
    .rx_valid   (peer_rx_valid),
    .rx_kind    (peer_rx_kind),
    .rx_epoch   (peer_rx_epoch),
    .rx_data    (peer_rx_data),
    .rx_credit  (peer_rx_credit),
    .link_up    (peer_link_up),
    .partner_up (peer_partner_up),
    .msg_valid  (msg_valid),
    .msg_kind   (msg_kind),
    .msg_epoch  (msg_epoch),
    .msg_data   (msg_data),
    .sent_valid (sent_valid),
    .sent_kind  (sent_kind),
    .sent_epoch (sent_epoch),
    .sent_data  (sent_data),
    .lost_valid (lost_valid),
    .lost_data  (lost_data)
  );

  ote_tb_ahb u_ahb (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .armed     (armed),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  ote_tb_pass u_pass (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .armed     (armed),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // VECTORS
  logic [159:0] pool        [0:1023];
  logic [31:0]  roles       [0:63];
  logic [31:0]  ns_words    [0:95];
  logic [63:0]  owner_lines [0:63];
  logic [63:0]  probe_lines [0:63];
  logic [63:0]  peer_lines  [0:63];

  function automatic logic [31:0] pool_nsid(input int index);
    return pool[index][31:0];
  endfunction

  function automatic logic [63:0] pool_slba(input int index);
    return pool[index][95:32];
  endfunction

  // Range of a pool command, or -1 where the model expects status 1.
  function automatic int pool_range(input int index);
    if (pool[index][113:112] != 2'd0)
      return -1;
    return int'(pool[index][106:96]);
  endfunction

  function automatic bit pool_forward(input int index);
    return pool[index][116];
  endfunction

  function automatic logic [15:0] pool_epoch(input int index);
    return pool[index][143:128];
  endfunction

  function automatic int role(input int index);
    return int'(roles[index]);
  endfunction

  // Pool commands of a role range
  function automatic int role_command(input int which, input int k);
    return role(POOL_ROLES) + which * role(ROLE_PER) + (k % role(ROLE_PER));
  endfunction

  // RUN STATE
  string  test_name;
  longint cycle     = 0;
  int unsigned seed = 32'h0BAD_5EED;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic int unsigned random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // Failures go through one process, so each check site stays small.
  string failure_text;
  bit    failure = 1'b0;

  task automatic fail(input string text);
    if (!failure)
      failure_text = text;
    failure = 1'b1;
    wait (1'b0);
  endtask

  initial begin
    wait (failure);
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, failure_text, cycle, $time);
    $error("%s", failure_text);
    $finish;
  end

  // SCAN ENABLE
  // The flow times the paths from scan_en over ten core periods, and both clocks run freely
  // here, so scan_en must not change while the checks are armed.
  always @(scan_en)
    if (armed)
      fail($sformatf("scan_en changed to %b with both clocks running", scan_en));

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // BENCH VIEW OF THE DIRECTORY
  bit          owner_peer [0:RANGES-1];
  logic [15:0] epoch_of   [0:RANGES-1];
  logic [15:0] next_of    [0:RANGES-1];
  int          extra      [0:RANGES-1];   // outcomes allowed while the range changes
  int          count_of   [0:RANGES-1];   // counted commands at the FTL
  bit          broken     [0:RANGES-1];   // uncorrectable entry
  bit          parking    [0:RANGES-1];   // draining or fenced: park or retry only
  bit          partner_view   = 1'b1;     // partner seen up by the engine
  bit          partner_moving = 1'b0;     // partner link changing

  // SCOREBOARD
  typedef struct {
    logic [511:0] payload;
    int           range;
    bit           from_peer;
    int           mask;
    logic [15:0]  fwd_epoch;
    logic [15:0]  ship_epoch;
    longint       accepted;
    bit           seen;
    bit           ordered;
    int           order;
  } entry_t;

  entry_t      pending [int unsigned];
  int unsigned next_id      = 1;
  int          ingress_seq  = 0;
  int          peer_seq     = 0;
  int          last_dsp_ing = -1;
  int          last_fwd_ing = -1;
  int          last_dsp_peer = -1;

  // Commands the peer has queued, not yet on the link
  typedef struct {
    int          range;
    logic [15:0] stamp;
    int          mask;
  } intent_t;
  intent_t intents [int unsigned];

  // Tags at the FTL
  bit tag_out     [0:TAGS-1];
  bit tag_counted [0:TAGS-1];
  int tag_range   [0:TAGS-1];
  int outstanding = 0;

  // Error log expected
  logic [63:0] log_words [$];
  int          log_info  [$];
  int          log_overflows = 0;

  // Statistics
  int     dispatched        = 0;
  int     forwarded         = 0;
  int     completed         = 0;
  int     retries           = 0;
  int     accepted_commands = 0;
  int     discards          = 0;
  int     shipped           = 0;
  int     shipped_range [0:RANGES-1];
  bit     measure_latency   = 1'b0;
  int     latency_max       = 0;
  bit     enable_requested  = 1'b0;

  function automatic logic [511:0] make_payload(input int unsigned id, input int index);
    logic [511:0] payload;
    for (int word = 0; word < 16; word++)
      payload[32 * word +: 32] = (id * 32'h9E37_79B1) ^ (word * 32'h0101_0101) ^ 32'hA5A5_0000;
    payload[7:0]     = 8'h01 + 8'(id % 2);
    payload[31:16]   = id[15:0];
    payload[63:32]   = pool_nsid(index);
    payload[95:64]   = id;
    payload[383:320] = pool_slba(index);
    return payload;
  endfunction

  function automatic int expect_mask(input int range, input bit from_peer, input logic [15:0] stamp);
    int mask;
    if (range < 0)
      return OUT_NONS;
    mask = extra[range];
    if (broken[range])
      mask |= OUT_UNCORR;
    else if (owner_peer[range] || (from_peer && stamp != epoch_of[range] && !parking[range]))
      mask |= partner_view ? OUT_FWD : OUT_RETRY;
    else if (!parking[range])
      mask |= OUT_OK;
    if (partner_moving && (mask & (OUT_FWD | OUT_RETRY)) != 0)
      mask |= OUT_FWD | OUT_RETRY;
    return mask;
  endfunction

  function automatic void add_pending(input int unsigned id, input logic [511:0] payload, input int range,
                                      input bit from_peer, input logic [15:0] stamp, input int mask);
    entry_t entry;
    entry.payload    = payload;
    entry.range      = range;
    entry.from_peer  = from_peer;
    entry.mask       = mask;
    entry.fwd_epoch  = range >= 0 ? epoch_of[range] : 16'd0;
    entry.ship_epoch = range >= 0 ? next_of[range] : 16'd0;
    entry.accepted   = cycle;
    entry.seen       = 1'b0;
    entry.ordered    = range < 0 || extra[range] == 0;
    if (from_peer) begin
      entry.order = peer_seq;
      peer_seq++;
    end else begin
      entry.order = ingress_seq;
      ingress_seq++;
    end
    pending[id] = entry;
  endfunction

  // Let a range take other outcomes, now and for what is still pending.
  function automatic void widen(input int range, input int mask);
    extra[range] |= mask;
    foreach (pending[id])
      if (pending[id].range == range) begin
        pending[id].mask   |= mask;
        pending[id].ordered = 1'b0;
        pending[id].ship_epoch = next_of[range];
      end
  endfunction

  function automatic void settle(input int range);
    extra[range] = 0;
  endfunction

  function automatic void widen_partner();
    partner_moving = 1'b1;
    foreach (pending[id])
      if ((pending[id].mask & (OUT_FWD | OUT_RETRY)) != 0) begin
        pending[id].mask   |= OUT_FWD | OUT_RETRY;
        pending[id].ordered = 1'b0;
      end
  endfunction

  function automatic int count_pending(input int range);
    int count = 0;
    foreach (pending[id])
      if (pending[id].range == range)
        count++;
    return count;
  endfunction

  function automatic int pending_forwards();
    int count = 0;
    foreach (pending[id])
      if ((pending[id].mask & OUT_FWD) != 0 && !pending[id].from_peer)
        count++;
    return count;
  endfunction

  // INGRESS DRIVER
  typedef struct {
    logic [511:0] payload;
    int           range;
  } ingress_t;

  ingress_t ing_queue [$];
  int       ing_idle_percent = 0;

  task automatic send(input int index);
    ingress_t entry;
    entry.payload = make_payload(next_id, index);
    entry.range   = pool_range(index);
    next_id++;
    ing_queue.push_back(entry);
  endtask

  always @(posedge core_clk) begin
    if (ing_valid && ing_ready && armed) begin
      int unsigned id;
      if (!enable_requested)
        fail("ingress transfer before ENABLE");
      id = ing_queue[0].payload[95:64];
      add_pending(id, ing_queue[0].payload, ing_queue[0].range, 1'b0, 16'd0,
                  expect_mask(ing_queue[0].range, 1'b0, 16'd0));
      void'(ing_queue.pop_front());
      accepted_commands++;
    end
    if (ing_valid && !(ing_ready && armed)) begin
      ing_valid <= 1'b1;
    end else if (ing_queue.size() > 0 && int'(random() % 100) >= ing_idle_percent) begin
      ing_valid <= 1'b1;
      ing_data  <= ing_queue[0].payload;
    end else begin
      ing_valid <= 1'b0;
    end
  end

  // MIGRATION BOOKKEEPING
  bit          out_active    = 1'b0;   // this engine sends a range
  int          out_range     = -1;
  logic [15:0] out_old_epoch;
  bit          context_seen  = 1'b0;
  bit          auto_ack      = 1'b1;
  int          ack_delay     = 4;
  int          ack_timer     = -1;
  bit          ack_sent      = 1'b0;
  int          in_range      = -1;     // the peer sends a range here
  logic [15:0] in_epoch;
  bit          incoming_sent = 1'b0;
  bit          in_acked      = 1'b0;
  bit          sink_returns  = 1'b0;   // forwards of in_range go back to the engine

  // PEER COMMANDS
  task automatic peer_send(input int index, input logic [15:0] stamp, input int mask = -1);
    intent_t intent;
    logic [511:0] payload;
    int unsigned id;
    id = next_id | 32'h8000_0000;
    next_id++;
    payload = make_payload(id, index);
    intent.range = pool_range(index);
    intent.stamp = stamp;
    intent.mask  = mask;
    intents[id] = intent;
    u_peer.send(2'd0, stamp, payload);
  endtask

  // A command this side forwarded goes back with a new stamp.
  task automatic peer_return(input logic [511:0] payload, input int range, input logic [15:0] stamp);
    intent_t intent;
    intent.range = range;
    intent.stamp = stamp;
    intent.mask  = -1;
    intents[payload[95:64]] = intent;
    u_peer.send(2'd0, stamp, payload);
  endtask

  always @(posedge core_clk) begin
    if (sent_valid && sent_kind == 2'd0 && armed) begin
      int unsigned id;
      intent_t intent;
      id = sent_data[95:64];
      if (!intents.exists(id))
        fail("peer sent a command the bench did not queue");
      intent = intents[id];
      intents.delete(id);
      add_pending(id, sent_data, intent.range, 1'b1, sent_epoch,
                  intent.mask >= 0 ? intent.mask : expect_mask(intent.range, 1'b1, sent_epoch));
    end
    if (sent_valid && sent_kind == 2'd1 && armed)
      incoming_sent = 1'b1;
  end

  // DISPATCH MONITOR
  bit           dsp_hold    = 1'b0;
  logic [511:0] dsp_data_q;
  logic [9:0]   dsp_tag_q;
  logic [1:0]   dsp_status_q;

  function automatic int status_outcome(input logic [1:0] status);
    case (status)
      2'd0: return OUT_OK;
      2'd1: return OUT_NONS;
      2'd2: return OUT_UNCORR;
      default: return OUT_RETRY;
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      dsp_hold = 1'b0;
    end else begin
      if (dsp_hold && !dsp_valid)
        fail("dsp_valid fell before dsp_ready");
      if (dsp_hold && (dsp_data !== dsp_data_q || dsp_tag !== dsp_tag_q || dsp_status !== dsp_status_q))
        fail("dispatch changed while waiting for dsp_ready");
      if (dsp_valid) begin
        int unsigned id;
        entry_t entry;
        int outcome;
        id = dsp_data[95:64];
        if (!pending.exists(id))
          fail($sformatf("dispatch of command %0h that is not pending", id));
        entry = pending[id];
        if (!entry.seen) begin
          pending[id].seen = 1'b1;
          if (measure_latency && int'(cycle - 1 - entry.accepted) > latency_max)
            latency_max = int'(cycle - 1 - entry.accepted);
        end
        if (dsp_ready) begin
          outcome = status_outcome(dsp_status);
          if (dsp_data !== entry.payload)
            fail($sformatf("dispatch of command %0h with a changed payload", id));
          if ((entry.mask & outcome) == 0)
            fail($sformatf("command %0h for range %0d dispatched with status %0d, allowed outcomes %b",
                           id, entry.range, dsp_status, entry.mask[5:0]));
          if (int'(dsp_tag) >= TAGS)
            fail($sformatf("tag %0d beyond TAGS", dsp_tag));
          if (tag_out[dsp_tag])
            fail($sformatf("tag %0d issued while outstanding", dsp_tag));
          if (entry.ordered && !entry.from_peer) begin
            if (entry.order < last_dsp_ing)
              fail($sformatf("command %0h dispatched out of order", id));
            last_dsp_ing = entry.order;
          end
          if (entry.ordered && entry.from_peer) begin
            if (entry.order < last_dsp_peer)
              fail($sformatf("peer command %0h dispatched out of order", id));
            last_dsp_peer = entry.order;
          end
          tag_out[dsp_tag]     = 1'b1;
          tag_counted[dsp_tag] = dsp_status == 2'd0;
          tag_range[dsp_tag]   = entry.range;
          outstanding++;
          if (dsp_status == 2'd0)
            count_of[entry.range]++;
          if (dsp_status == 2'd3)
            retries++;
          dispatched++;
          u_ftl.accept(int'(dsp_tag), entry.range);
          pending.delete(id);
        end
      end
      dsp_hold     = dsp_valid && !dsp_ready;
      dsp_data_q   = dsp_data;
      dsp_tag_q    = dsp_tag;
      dsp_status_q = dsp_status;
    end
  end

  // PEER-IN LATENCY
  // Counted from the edge that takes beat 1 at peer_rx_* to dsp_valid, as the decision
  // latency is counted from the ingress transfer.
  bit          rx_second = 1'b0;
  int unsigned rx_id;
  longint      rx_taken [int unsigned];
  bit          measure_peer_in = 1'b0;
  int          peer_in_max     = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || !peer_rx_valid) begin
      rx_second = 1'b0;
    end else if (rx_second) begin
      if (measure_peer_in)
        rx_taken[rx_id] = cycle;
      rx_second = 1'b0;
    end else if (peer_rx_kind == 2'd0) begin
      rx_id     = peer_rx_data[95:64];
      rx_second = 1'b1;
    end
    if (dsp_valid && core_rst_n && rx_taken.exists(dsp_data[95:64])) begin
      if (int'(cycle - 1 - rx_taken[dsp_data[95:64]]) > peer_in_max)
        peer_in_max = int'(cycle - 1 - rx_taken[dsp_data[95:64]]);
      rx_taken.delete(dsp_data[95:64]);
    end
  end

  // DISPATCH CYCLES
  bit     dispatch_log = 1'b0;
  longint dispatch_cycles [$];

  always @(posedge core_clk)
    if (dispatch_log && dsp_valid && dsp_ready)
      dispatch_cycles.push_back(cycle);

  // COMPLETION MONITOR
  bit cpl_hold = 1'b0;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && cpl_valid && cpl_ready) begin
      int tag;
      logic [15:0] status;
      tag    = int'(cpl_data[15:0]);
      status = cpl_data[31:16];
      if (!enable_requested) begin
        discards++;
      end else begin
        bit known;
        known = tag < TAGS && tag_out[tag];
        if (!known || status != 16'd0) begin
          if (log_words.size() < 8) begin
            log_words.push_back(cpl_data);
            log_info.push_back({30'd0, status != 16'd0, !known});
          end else if (log_overflows < 255) begin
            log_overflows++;
          end
        end
        if (known) begin
          tag_out[tag] = 1'b0;
          outstanding--;
          if (tag_counted[tag] && !broken[tag_range[tag]])
            count_of[tag_range[tag]]--;
          completed++;
        end
      end
    end
    if (armed && cpl_hold && !cpl_valid && core_rst_n)
      fail("cpl_valid fell before cpl_ready");
    cpl_hold = cpl_valid && !cpl_ready;
  end

  // PEER LINK MONITOR
  // Latency counts to the first beat, so beats are followed here as well.
  bit tx_second = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tx_second = 1'b0;
    end else if (peer_tx_valid && armed) begin
      if (!tx_second && peer_tx_kind == 2'd0) begin
        int unsigned id;
        id = peer_tx_data[95:64];
        if (!pending.exists(id))
          fail($sformatf("forward of command %0h that is not pending", id));
        if (!pending[id].seen) begin
          pending[id].seen = 1'b1;
          if (measure_latency && int'(cycle - 1 - pending[id].accepted) > latency_max)
            latency_max = int'(cycle - 1 - pending[id].accepted);
        end
        tx_second = 1'b1;
      end else begin
        tx_second = 1'b0;
      end
    end else begin
      tx_second = 1'b0;
    end
  end

  // PEER MESSAGES
  // The link log keeps the order of messages: 1 for a context header or a
  // shipped command, 0 for a forward.
  bit link_log = 1'b0;
  bit link_shipped [$];
  bit     ship_log = 1'b0;
  longint ship_cycles [$];

  always @(posedge core_clk) begin
    if (msg_valid && armed) begin
      case (msg_kind)
        2'd0: begin
          int unsigned id;
          entry_t entry;
          bit fwd_ok;
          bit ship_ok;
          id = msg_data[95:64];
          if (!pending.exists(id))
            fail($sformatf("forward of command %0h that is not pending", id));
          entry = pending[id];
          if (msg_data !== entry.payload)
            fail($sformatf("forward of command %0h with a changed payload", id));
          fwd_ok  = (entry.mask & OUT_FWD) != 0 && msg_epoch == entry.fwd_epoch;
          ship_ok = (entry.mask & OUT_SHIP) != 0 && msg_epoch == entry.ship_epoch;
          if (!fwd_ok && !ship_ok)
            fail($sformatf("command %0h for range %0d forwarded with epoch %h, allowed outcomes %b, epochs %h %h",
                           id, entry.range, msg_epoch, entry.mask[5:0], entry.fwd_epoch, entry.ship_epoch));
          if (entry.ordered && !entry.from_peer) begin
            if (entry.order < last_fwd_ing)
              fail($sformatf("command %0h forwarded out of order", id));
            last_fwd_ing = entry.order;
          end
          if (entry.range >= 0 && entry.range == in_range && in_acked)
            fail($sformatf("command %0h for range %0d forwarded after its acknowledgment", id, entry.range));
          if (link_log)
            link_shipped.push_back(ship_ok && !fwd_ok);
          if (ship_ok && !fwd_ok) begin
            shipped++;
            shipped_range[entry.range]++;
            if (ship_log)
              ship_cycles.push_back(cycle);
          end
          forwarded++;
          pending.delete(id);
          if (entry.range >= 0 && entry.range == in_range && sink_returns)
            peer_return(entry.payload, entry.range, in_epoch);
        end
        2'd1: begin
          int range;
          logic [31:0] old_bits;
          range    = int'(msg_data[10:0]);
          old_bits = msg_data[42:11];
          if (!out_active || range != out_range)
            fail($sformatf("context for range %0d that is not migrating", range));
          if (msg_epoch != next_of[range])
            fail($sformatf("context for range %0d with epoch %h, expected %h", range, msg_epoch, next_of[range]));
          if (old_bits[0] != 1'b0 || old_bits[18:3] != out_old_epoch || old_bits[31:30] != 2'd0)
            fail($sformatf("context for range %0d carries old entry %h", range, old_bits));
          if (count_of[range] != 0)
            fail($sformatf("context for range %0d with %0d commands outstanding", range, count_of[range]));
          if (msg_data[511:43] != '0)
            fail("context header with bits set outside its fields");
          context_seen = 1'b1;
          if (link_log)
            link_shipped.push_back(1'b1);
          if (auto_ack)
            ack_timer = ack_delay;
        end
        2'd2: begin
          int range;
          range = int'(msg_data[10:0]);
          if (range != in_range || !incoming_sent || in_acked)
            fail($sformatf("acknowledgment for range %0d that was not sent", range));
          if (msg_epoch != in_epoch)
            fail($sformatf("acknowledgment for range %0d with epoch %h, expected %h", range, msg_epoch, in_epoch));
          if (msg_data[511:11] != '0)
            fail("acknowledgment with bits set outside its range field");
          in_acked = 1'b1;
          sink_returns = 1'b0;
          owner_peer[range] = 1'b0;
          epoch_of[range]   = in_epoch;
          next_of[range]    = in_epoch + 16'd1;
        end
        default: fail("reserved message kind");
      endcase
    end

    if (ack_timer == 0) begin
      send_ack();
      ack_timer = -1;
    end else if (ack_timer > 0) begin
      ack_timer--;
    end
  end

  // A command on the link as the partner resets is lost with it, which only a command
  // allowed to leave by the link may be.
  int lost_on_link = 0;

  always @(posedge core_clk) begin
    if (lost_valid && armed && pending.exists(lost_data[95:64])) begin
      int unsigned id;
      id = lost_data[95:64];
      if ((pending[id].mask & (OUT_FWD | OUT_SHIP)) == 0)
        fail($sformatf("command %0h for range %0d on the link at the partner reset, allowed outcomes %b",
                       id, pending[id].range, pending[id].mask[5:0]));
      pending.delete(id);
      lost_on_link++;
    end
  end

  // The engine sets owner peer with the next epoch when the acknowledgment executes.
  function automatic void send_ack();
    u_peer.send(2'd2, next_of[out_range], {501'd0, out_range[10:0]});
    ack_sent = 1'b1;
    owner_peer[out_range] = 1'b1;
    epoch_of[out_range]   = next_of[out_range];
  endfunction

  // STATUS OUTPUTS
  always @(posedge core_clk) begin
    if (armed && !enable_requested && core_rst_n) begin
      if (ing_ready)
        fail("ing_ready high before ENABLE");
      if (peer_link_up)
        fail("peer_link_up high before ENABLE");
      if (peer_rx_credit)
        fail("credit returned before ENABLE");
      if (peer_tx_valid)
        fail("peer_tx_valid high before ENABLE");
    end
  end

  // SCAN OUTPUTS
  // The RTL ties scan_out low, but after stitching each bit follows the last flop of its chain
  // in func, and the netlist runs take the same bench and plusargs. The bits seen high in func
  // are kept here and judged by check_scan_out, whose shift step tells a tie from a chain.
  logic [16:0] scan_out_high = '0;

  always @(negedge core_clk)
    if (armed)
      scan_out_high |= scan_out;

  // Completions wait for the directory clear after a core reset.
  longint release_cycle = 0;

  always @(posedge core_clk) begin
    if (armed && core_rst_n && cpl_ready && cycle - release_cycle < 256)
      fail("cpl_ready high during the directory clear");
  end

  // IRQ with nothing enabled
  bit irq_masked = 1'b0;

  always @(posedge fab_clk) begin
    if (armed && irq_masked && fab_rst_n && ahb_irq)
      fail("ahb_irq high with IRQ_ENABLE zero");
  end

  // The synchronized fabric reset releases at the second fab_clk edge after the
  // pin at the earliest, and the interrupt then passes both synchronizer flops
  // again, so ahb_irq is low through the third edge. A sample taken at an edge
  // reads the value left by the edge before.
  int fab_edges_released = 8;

  always @(posedge fab_rst_n)
    fab_edges_released = 0;

  always @(posedge fab_clk) begin
    if (armed && fab_rst_n && fab_edges_released < 4) begin
      fab_edges_released++;
      if (ahb_irq)
        fail($sformatf("ahb_irq high %0d fab_clk edges after the fabric reset", fab_edges_released - 1));
    end
  end

  // REGISTER ACCESS
  int bus_noise = 15;   // percent of transfers behind another slave's wait states

  // One process owns the bus and checks the answers. Register tasks post a
  // request to it, which keeps the transfer code out of every call site.
  localparam int BUS_RAW    = 0;
  localparam int BUS_WRITE  = 1;
  localparam int BUS_READ   = 2;
  localparam int BUS_EXPECT = 3;
  localparam int BUS_POLL   = 4;

  bit          request = 1'b0;
  int          request_op;
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [31:0] request_mask;
  logic [2:0]  request_size;
  int          request_limit;
  string       request_what;
  logic [31:0] reply_data;
  bit          reply_error;
  bit          reply_aborted;

  initial begin
    forever begin
      int tries;
      int other;
      wait (request);
      tries = 0;
      forever begin
        other = request_op != BUS_RAW && int'(random() % 100) < bus_noise ? 1 + int'(random() % 3) : 0;
        u_ahb.access(request_write, request_addr, request_op == BUS_WRITE || request_op == BUS_RAW ? request_data : 32'd0,
                     reply_data, reply_error, reply_aborted, request_size, other);
        if (request_op == BUS_RAW)
          break;
        if (reply_aborted)
          fail($sformatf("register access to %h cut by a fabric reset", request_addr));
        if (reply_error)
          fail($sformatf("ERROR response %s %h", request_write ? "writing" : "reading", request_addr));
        if (request_op == BUS_EXPECT && (reply_data & request_mask) !== (request_data & request_mask))
          fail($sformatf("register %h reads %h, expected %h under mask %h",
                         request_addr, reply_data, request_data, request_mask));
        if (request_op != BUS_POLL || (reply_data & request_mask) == request_data)
          break;
        tries++;
        if (tries >= request_limit)
          fail($sformatf("timed out waiting for %s (register %h reads %h)", request_what, request_addr, reply_data));
        repeat (8) @(posedge core_clk);
      end
      request = 1'b0;
    end
  end

  task automatic bus_call(input int op, input logic [11:0] addr, input logic [31:0] data,
                          input logic [31:0] mask, input int limit = 0, input string what = "",
                          input logic [2:0] size = 3'd2);
    request_op    = op;
    request_write = op == BUS_WRITE;
    request_addr  = addr;
    request_data  = data;
    request_mask  = mask;
    request_size  = size;
    request_limit = limit;
    request_what  = what;
    request       = 1'b1;
    wait (!request);
  endtask

  // A raw transfer returns its response unchecked.
  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input logic [2:0] size = 3'd2);
    request_op    = BUS_RAW;
    request_write = write;
    request_addr  = addr;
    request_data  = wdata;
    request_size  = size;
    request       = 1'b1;
    wait (!request);
    rdata   = reply_data;
    error   = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bus_call(BUS_WRITE, addr, data, '1);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bus_call(BUS_READ, addr, 32'd0, '1);
    data = reply_data;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = '1);
    bus_call(BUS_EXPECT, addr, value, mask);
  endtask

  task automatic reg_poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input int limit, input string what);
    bus_call(BUS_POLL, addr, value, mask, limit, what);
  endtask

  // DIRECTORY OPERATIONS
  task automatic dir_install(input int first, input int count, input bit owner, input logic [15:0] epoch);
    reg_write(REG_DIR_WDATA, {15'd0, owner, epoch});
    reg_write(REG_DIR_CMD, {2'd0, 2'd1, 1'b0, 11'(count - 1), 5'd0, 11'(first)});
    reg_poll(REG_DIR_BUSY, 32'h1, 32'h0, 400, "DIR_BUSY after an install");
    reg_expect(REG_DIR_RDATA, 32'd0, 32'h8000_0000);
    for (int r = first; r < first + count; r++) begin
      owner_peer[r] = owner;
      epoch_of[r]   = epoch;
      next_of[r]    = epoch + 16'd1;
      if (broken[r])
        count_of[r] = 0;
      broken[r] = 1'b0;
    end
  endtask

  task automatic dir_read(input int range, output logic [31:0] data);
    reg_write(REG_DIR_CMD, {2'd0, 2'd2, 1'b0, 11'd0, 5'd0, 11'(range)});
    for (int tries = 0; tries < 100; tries++) begin
      reg_read(REG_DIR_RDATA, data);
      if (data[31])
        return;
    end
    fail($sformatf("DIR_RDATA not valid after reading range %0d", range));
  endtask

  // Owner, epoch and count against the bench; state only where given.
  task automatic dir_check(input int range, input int state = -1);
    logic [31:0] data;
    dir_read(range, data);
    if (broken[range]) begin
      if (!data[30])
        fail($sformatf("range %0d does not read uncorrectable", range));
      return;
    end
    if (data[0] !== owner_peer[range] || data[18:3] !== epoch_of[range])
      fail($sformatf("range %0d reads owner %0d epoch %h, expected owner %0d epoch %h",
                     range, data[0], data[18:3], owner_peer[range], epoch_of[range]));
    if (!owner_peer[range] && int'(data[29:19]) != count_of[range])
      fail($sformatf("range %0d reads count %0d, expected %0d", range, data[29:19], count_of[range]));
    if (data[30] !== broken[range])
      fail($sformatf("range %0d reads uncorrectable %0d", range, data[30]));
    if (state >= 0 && int'(data[2:1]) != state)
      fail($sformatf("range %0d reads state %0d, expected %0d", range, data[2:1], state));
  endtask

  // WAITS
  task automatic wait_pending(input int target, input int limit, input string what);
    int quiet = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      if (pending.size() == target && ing_queue.size() == 0 && !ing_valid && u_peer.idle()
          && intents.size() == 0 && !dsp_valid && !peer_tx_valid)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 24) begin
        if (target == 0 && enable_requested && outstanding < TAGS - 16 && !u_peer.hold_credits) begin
          if (!ing_ready)
            fail($sformatf("%s: ing_ready low with the engine idle", what));
          if (!cpl_ready && outstanding == 0 && u_ftl.held_count() == 0)
            fail($sformatf("%s: cpl_ready low with the engine idle", what));
        end
        return;
      end
    end
    foreach (pending[id])
      $display("pending: command %0h for range %0d, %s, outcomes %b, accepted at cycle %0d", id, pending[id].range,
               pending[id].from_peer ? "from the peer" : "from ingress", pending[id].mask[5:0], pending[id].accepted);
    fail($sformatf("%s: %0d commands pending after %0d cycles, expected %0d", what, pending.size(), limit, target));
  endtask

  task automatic wait_quiet(input int limit, input string what);
    wait_pending(0, limit, what);
  endtask

  // Wait for a number of completions to be taken.
  task automatic wait_completions_of(input int count, input int limit);
    int target;
    target = completed + count;
    for (int waited = 0; waited < limit && completed < target; waited++)
      @(posedge core_clk);
    if (completed < target)
      fail("released completion not taken");
    core_cycles(12);
  endtask

  task automatic wait_completions(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      if (u_ftl.held_count() == 0 && !cpl_valid && outstanding == 0) begin
        core_cycles(12);
        return;
      end
    end
    fail($sformatf("%0d completions still held after %0d cycles", u_ftl.held_count(), limit));
  endtask

  // IRQ CHECKS
  logic [31:0] irq_enable_view = 32'd0;

  // Status bits expected set; ahb_irq must follow the enabled ones.
  task automatic irq_expect(input logic [6:0] bits, input bit clear = 1'b1);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if ((status[6:0] & bits) != bits)
      fail($sformatf("IRQ_STATUS %h lacks %h", status, bits));
    repeat (4) @(posedge fab_clk);
    if (ahb_irq !== (|(status[6:0] & irq_enable_view[6:0])))
      fail($sformatf("ahb_irq %0d with IRQ_STATUS %h and IRQ_ENABLE %h", ahb_irq, status, irq_enable_view));
    if (clear)
      reg_write(REG_IRQ_STATUS, {25'd0, bits});
  endtask

  task automatic irq_expect_clear();
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if (status[6:0] != 7'd0)
      fail($sformatf("IRQ_STATUS %h, expected no event", status));
    repeat (4) @(posedge fab_clk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with IRQ_STATUS clear");
  endtask

  // FINAL REGISTER CHECKS
  int link_errors_expected = 0;
  int malformed_expected   = 0;

  task automatic check_error_log();
    logic [31:0] data;
    reg_read(REG_ERRLOG_COUNT, data);
    if (int'(data[3:0]) != log_words.size() || int'(data[15:8]) != log_overflows)
      fail($sformatf("ERRLOG_COUNT %h, expected %0d entries and %0d overflows", data, log_words.size(), log_overflows));
    while (log_words.size() > 0) begin
      logic [63:0] word;
      int info;
      word = log_words.pop_front();
      info = log_info.pop_front();
      reg_expect(REG_ERRLOG_INFO, info, 32'h3);
      reg_expect(REG_ERRLOG_LO, word[31:0]);
      reg_expect(REG_ERRLOG_HI, word[63:32]);
    end
    reg_expect(REG_ERRLOG_COUNT, 32'd0, 32'hF);
  endtask

  task automatic final_checks();
    logic [31:0] data;
    wait_quiet(20000, "final drain");
    u_ftl.hold_all = 1'b0;
    for (int r = 0; r < RANGES; r++)
      u_ftl.hold_range[r] = 1'b0;
    wait_completions(20000);
    check_error_log();
    reg_expect(REG_ACCT_ERRORS, 32'd0, 32'hFFFF);
    reg_expect(REG_LINK_ERRORS, link_errors_expected, 32'hFFFF);
    reg_expect(REG_LINK_MALFORMED, malformed_expected, 32'hFFFF);
    reg_expect(REG_CTRL, 32'd1, 32'h1);
    reg_read(REG_STATUS, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %h after the run", data));
    if (u_peer.credits != CREDITS && partner_view)
      fail($sformatf("peer holds %0d credits after the run, expected %0d", u_peer.credits, CREDITS));
    $display("run %s: %0d accepted, %0d dispatched, %0d forwarded, %0d completed, %0d retried, %0d shipped, %0d lost on the link",
             test_name, accepted_commands, dispatched, forwarded, completed, retries, shipped, lost_on_link);
  endtask

  // A step on scan_in in shift leaves a tied bit low and changes a stitched bit exactly once,
  // as many shifts later as its chain is long. The shift overwrites the design state and raises
  // scan_en with both clocks running, which only a zero-delay simulation allows, so it ends a
  // run with the checks disarmed.
  localparam int SHIFTS = 2048;   // about twice the longest chain

  task automatic check_scan_out();
    logic [16:0] previous;
    int          changes [17] = '{default: 0};
    int          step_at [17] = '{default: 0};
    int          stitched = 0;

    armed = 1'b0;
    u_ftl.ready_percent = 0;
    freeze_ftl();

    // Flush
    @(negedge core_clk);
    scan_en = 1'b1;
    scan_in = '0;
    repeat (SHIFTS) @(negedge core_clk);

    // Step
    scan_in  = '1;
    previous = scan_out;
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge core_clk);
      for (int n = 0; n < 17; n++)
        if (scan_out[n] != previous[n]) begin
          changes[n]++;
          step_at[n] = shift;
        end
      previous = scan_out;
    end
    $display("scan_out: shifts from the step to each bit %p", step_at);

    for (int n = 0; n < 17; n++) begin
      if (changes[n] > 1)
        fail($sformatf("scan_out[%0d] changed %0d times after one step on scan_in", n, changes[n]));
      if (changes[n] == 1)
        stitched++;
    end
    if (stitched != 0 && stitched != 17)
      fail($sformatf("only %0d of 17 scan_out bits follow a chain in shift", stitched));
    if (stitched == 0 && scan_out_high != '0)
      fail($sformatf("scan_out %h high in func, where the RTL ties it low", scan_out_high));
    if (stitched == 0 && previous != '0)
      fail($sformatf("scan_out %h high in shift, where the RTL ties it low", previous));
  endtask

  task automatic pass();
    if (ote_tb_lane_pkg::present) begin
      if (ote_tb_lane_pkg::armed_cycles == 0)
        fail("lane checks bound but never armed");
      $display("lane checks: %0d cycles, %0d sequencer lane slots, at most %0d at once, at most %0d ordinary forward slots",
               ote_tb_lane_pkg::armed_cycles, ote_tb_lane_pkg::seq_issued, ote_tb_lane_pkg::seq_most,
               ote_tb_lane_pkg::ordinary_most);
      $display("park decisions: at most %0d on consecutive edges, %0d acknowledgments and %0d aborts one edge after one",
               ote_tb_lane_pkg::park_run_most, ote_tb_lane_pkg::ack_after_park, ote_tb_lane_pkg::abort_after_park);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // BRING-UP
  task automatic apply_reset();
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    core_cycles(8);
    armed = 1'b1;
    core_cycles(12);
    #0.13;
    fab_rst_n = 1'b1;
    core_cycles(3);
    #0.29;
    core_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic load_namespaces();
    for (int n = 0; n < 32; n++)
      for (int w = 0; w < 3; w++)
        reg_write(REG_NS_TABLE + 12'(16 * n + 4 * w), ns_words[3 * n + w]);
  endtask

  task automatic load_owner_map(input bit with_probes);
    logic [63:0] line;
    for (int k = 0; k < role(OWNER_LINES); k++) begin
      line = owner_lines[k];
      dir_install(int'(line[10:0]), int'(line[26:16]) + 1, line[32], line[63:48]);
    end
    if (with_probes)
      for (int k = 0; k < role(PROBE_LINES); k++) begin
        line = probe_lines[k];
        dir_install(int'(line[10:0]), int'(line[26:16]) + 1, line[32], line[63:48]);
      end
  endtask

  // Every pool command must agree with the map just loaded.
  task automatic check_pool_view(input bit with_probes);
    int count;
    count = role(POOL_HIGH) + role(POOL_HIGH + 1);
    for (int index = with_probes ? 0 : role(POOL_LOCAL); index < count; index++) begin
      int range;
      range = pool_range(index);
      if (range >= 0 && (owner_peer[range] != pool_forward(index) || epoch_of[range] != pool_epoch(index)))
        fail($sformatf("pool command %0d: model predicts owner %0d epoch %h for range %0d",
                       index, pool_forward(index), pool_epoch(index), range));
    end
  endtask

  task automatic enable();
    enable_requested = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    for (int waited = 0; waited < 400 && !(peer_link_up && peer_partner_up); waited++)
      @(posedge core_clk);
    if (!peer_link_up)
      fail("peer_link_up still low after ENABLE");
  endtask

  task automatic bring_up(input bit with_probes = 1'b0);
    logic [31:0] data;
    for (int r = 0; r < RANGES; r++) begin
      extra[r]    = 0;
      parking[r]  = 1'b0;
      count_of[r] = 0;
      broken[r]   = 1'b0;
      shipped_range[r] = 0;
      used_range[r] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++)
      tag_out[t] = 1'b0;
    apply_reset();
    u_peer.want_up = 1'b1;
    repeat (10) @(posedge fab_clk);

    // Identity and reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TAGS, TAGS, 32'hFFFF);
    reg_expect(REG_CTRL, 32'd0, 32'h1);
    reg_poll(REG_STATUS, 32'h1, 32'h1, 200, "directory clear");
    reg_read(REG_STATUS, data);
    if (data[1] || data[3])
      fail($sformatf("STATUS %h before ENABLE", data));

    load_namespaces();
    load_owner_map(with_probes);
    check_pool_view(with_probes);
    reg_write(REG_IRQ_STATUS, 32'h7F);
    irq_enable_view = 32'h7F;
    reg_write(REG_IRQ_ENABLE, irq_enable_view);
    enable();
    reg_read(REG_STATUS, data);
    if (data[3:0] != 4'hF || data[4])
      fail($sformatf("STATUS %h after ENABLE", data));
    irq_expect_clear();
  endtask

  // MIGRATION HELPERS
  task automatic mig_start(input int range, input bit refused_expected);
    logic [31:0] data;
    if (!refused_expected) begin
      out_active    = 1'b1;
      out_range     = range;
      out_old_epoch = epoch_of[range];
      next_of[range] = epoch_of[range] + 16'd1;
      context_seen  = 1'b0;
      ack_sent      = 1'b0;
      widen(range, OUT_OK | OUT_SHIP | OUT_RETRY);
    end
    reg_write(REG_MIG_START, {21'd0, 11'(range)});
    if (refused_expected) begin
      reg_poll(REG_MIG_STATUS, 32'h0004_0000, 32'h0004_0000, 100, "refused MIG_START");
      irq_expect(7'(1 << IRQ_MIG_REFUSED));
    end
  endtask

  task automatic mig_wait_done(input int limit = 400);
    reg_poll(REG_MIG_STATUS, 32'h0003_07FF, {14'd0, 1'b1, 1'b0, 5'd0, 11'(out_range)}, limit, "migration done");
    irq_expect(7'(1 << IRQ_MIG_DONE));
    out_active = 1'b0;
  endtask

  task automatic wait_context(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      if (context_seen)
        return;
    end
    fail($sformatf("no context header for range %0d", out_range));
  endtask

  // Incoming migration: header, then commands parked at the peer.
  task automatic incoming_start(input int range, input int parked);
    logic [31:0] old_bits;
    in_range      = range;
    in_epoch      = epoch_of[range] + 16'd1;
    incoming_sent = 1'b0;
    in_acked      = 1'b0;
    sink_returns  = 1'b1;
    widen(range, OUT_OK | OUT_FWD);
    old_bits = {2'd0, 11'd0, epoch_of[range], 2'd2, 1'b0};
    u_peer.send(2'd1, in_epoch, {469'd0, old_bits, 11'(range)});
    for (int k = 0; k < parked; k++)
      peer_send(role_command(range == role(ROLE_INCOMING) ? ROLE_INCOMING : ROLE_INCOMING2, k), in_epoch, OUT_OK);
  endtask

  task automatic wait_incoming_ack(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      if (in_acked)
        return;
    end
    fail($sformatf("no acknowledgment for range %0d", in_range));
  endtask

  // TRAFFIC
  task automatic local_traffic(input int count, input int peer_percent = 0, input int peer_in_percent = 0);
    for (int k = 0; k < count; k++) begin
      int pick;
      pick = int'(random() % 100);
      if (pick < peer_percent)
        send(role(POOL_PEER) + int'(random() % role(POOL_PEER + 1)));
      else
        send(role(POOL_LOCAL) + int'(random() % role(POOL_LOCAL + 1)));
      if (int'(random() % 100) < peer_in_percent) begin
        int index;
        index = role(POOL_LOCAL) + int'(random() % role(POOL_LOCAL + 1));
        peer_send(index, epoch_of[pool_range(index)]);
      end
    end
  endtask

  task automatic drain_ingress(input int limit);
    for (int waited = 0; waited < limit && ing_queue.size() > 0; waited++)
      @(posedge core_clk);
    if (ing_queue.size() > 0)
      fail($sformatf("ingress stalled with %0d commands queued", ing_queue.size()));
  endtask

  // Ingress makes no progress for a while.
  task automatic wait_stall(input int quiet_cycles, input int limit, input string what);
    int quiet = 0;
    int last  = accepted_commands;
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge core_clk);
      if (accepted_commands == last && !dsp_valid && !peer_tx_valid)
        quiet++;
      else
        quiet = 0;
      last = accepted_commands;
      if (quiet >= quiet_cycles)
        return;
    end
    fail($sformatf("%s: traffic did not stop", what));
  endtask

  // Pool command of a local range that no migration of this run has touched
  bit used_range [0:RANGES-1];

  function automatic int fresh_local(input int from);
    for (int k = from; k < role(POOL_LOCAL + 1); k++) begin
      int range;
      range = pool_range(role(POOL_LOCAL) + k);
      if (range >= 0 && !owner_peer[range] && !broken[range] && !used_range[range]
          && count_of[range] == 0 && count_pending(range) == 0 && extra[range] == 0) begin
        used_range[range] = 1'b1;
        return role(POOL_LOCAL) + k;
      end
    end
    return -1;
  endfunction

  // Ingress acceptance cycles of the commands sent from here on
  bit     accept_log = 1'b0;
  longint accept_cycles [$];

  always @(posedge core_clk)
    if (accept_log && ing_valid && ing_ready && armed)
      accept_cycles.push_back(cycle);

  // Set the allowed outcome of one pending command, found by its identifier.
  task automatic expect_outcome(input int unsigned id, input int mask);
    for (int waited = 0; waited < 200 && !pending.exists(id); waited++)
      @(posedge core_clk);
    if (!pending.exists(id))
      fail($sformatf("command %0h was not accepted", id));
    pending[id].mask    = mask;
    pending[id].ordered = 1'b0;
  endtask

  // The edge that takes an acknowledgment at peer_rx_*
  longint ack_taken = -1;

  always @(posedge core_clk)
    if (core_rst_n && peer_rx_valid && peer_rx_kind == 2'd2 && !rx_second)
      ack_taken = cycle;

  // ahb_irq rises after done. By then every command of the range that entered C1 ahead
  // of the acknowledgment's operation, and so was parked, must have been shipped. The
  // operation enters C1 three cycles after its beat is taken, and a command one cycle
  // after its ingress transfer; later commands are forwards and may still be queued.
  task automatic wait_done_irq(input int range, input int limit);
    for (int waited = 0; waited < limit && !ahb_irq; waited++)
      @(posedge core_clk);
    if (!ahb_irq)
      fail($sformatf("no interrupt for the migration of range %0d", range));
    foreach (pending[id])
      if (pending[id].range == range && pending[id].accepted <= ack_taken + 1)
        fail($sformatf("done reported for range %0d before its command %0h, accepted %0d cycles after the acknowledgment, was shipped",
                       range, id, pending[id].accepted - ack_taken));
  endtask

  // TESTS
  // Completions stop, so counts hold still while the directory is read.
  task automatic freeze_ftl();
    u_ftl.hold_all = 1'b1;
    core_cycles(24);
  endtask

  task automatic thaw_ftl();
    u_ftl.hold_all = 1'b0;
  endtask

  task automatic set_pending_mask(input int range, input int mask);
    foreach (pending[id])
      if (pending[id].range == range) begin
        pending[id].mask    = mask;
        pending[id].ordered = 1'b0;
      end
  endtask

  // The engine drains the range and parks what arrives.
  task automatic mig_confirm_drain(input int range);
    reg_poll(REG_MIG_STATUS, 32'h0031_07FF, {10'd0, 2'd0, 3'd0, 1'b1, 5'd0, 11'(range)}, 100, "draining");
    parking[range] = 1'b1;
    extra[range]   = OUT_SHIP | OUT_RETRY;
  endtask

  task automatic partner_down();
    widen_partner();
    u_peer.want_up = 1'b0;
    partner_view   = 1'b0;
  endtask

  task automatic partner_up();
    widen_partner();
    u_peer.want_up = 1'b1;
    for (int waited = 0; waited < 2000 && !(peer_partner_up && peer_link_up); waited++)
      @(posedge core_clk);
    if (!(peer_partner_up && peer_link_up))
      fail("link did not come back up");
    core_cycles(8);
    partner_view = 1'b1;
  endtask

  // Fill the forward buffer while the peer holds its credits.
  task automatic fill_forward_buffer(input int count);
    int inside_count;
    u_peer.hold_credits = 1'b1;
    for (int k = 0; k < count; k++)
      send(role(POOL_PEER) + k % role(POOL_PEER + 1));
    wait_stall(48, 4000, "forward buffer filling");
    inside_count = pending_forwards();
    if (u_peer.held != CREDITS)
      fail($sformatf("peer received %0d messages on %0d credits", u_peer.held, CREDITS));
    if (count - CREDITS < 62 ? inside_count != count - CREDITS : inside_count < 62 || inside_count > 64)
      fail($sformatf("%0d forwards held inside with two forward slots reserved", inside_count));
    $display("forward buffer full: %0d messages on the link, %0d commands inside", u_peer.held, inside_count);
  endtask

  // Spend all but keep of the engine's link credits on forwards that the peer holds.
  task automatic spend_credits(input int keep);
    u_peer.hold_credits = 1'b1;
    for (int k = 0; k < CREDITS - keep - u_peer.held; k++)
      send(role(POOL_PEER) + k % role(POOL_PEER + 1));
    wait_stall(48, 4000, "credits spent");
    if (u_peer.held != CREDITS - keep || pending_forwards() != 0)
      fail($sformatf("peer holds %0d messages with %0d forwards inside, expected %0d and none",
                     u_peer.held, pending_forwards(), CREDITS - keep));
  endtask

  function automatic int peer_pending();
    int count = 0;
    foreach (pending[id])
      if (pending[id].from_peer)
        count++;
    return count;
  endfunction

  // Read cycles that the refusal rule gives one bank for a burst of commands
  // to new rows, starting from an empty write buffer. A read is refused when
  // the buffered entries and the operations in C4 and C5 fill all four entries,
  // and a cycle without a read retires one entry.
  function automatic void refusal_schedule(input int count, ref longint reads [$]);
    int buffered = 0;
    bit c4 = 1'b0;
    bit c5 = 1'b0;
    reads.delete();
    for (int t = 0; reads.size() < count; t++) begin
      bit read;
      read = buffered + int'(c4) + int'(c5) < 4;
      if (read)
        reads.push_back(t);
      buffered = buffered + int'(c5) - int'(!read && buffered > 0);
      c5 = c4;
      c4 = read;
    end
  endfunction

  // While both streams hold messages, the link never carries two of one stream in a row.
  task automatic check_link_turns(input int ships, input int forwards);
    int total [2];
    int seen  [2];
    total = '{0, 0};
    seen  = '{0, 0};
    foreach (link_shipped[i])
      total[link_shipped[i]]++;
    if (total[1] != ships || total[0] != forwards)
      fail($sformatf("%0d shipped and %0d forwarded messages, expected %0d and %0d",
                     total[1], total[0], ships, forwards));
    for (int i = 1; i < link_shipped.size(); i++) begin
      seen[link_shipped[i - 1]]++;
      if (link_shipped[i] == link_shipped[i - 1] && seen[!link_shipped[i]] < total[!link_shipped[i]])
        fail($sformatf("message %0d is the second %s in a row while the other stream waits",
                       i, link_shipped[i] ? "shipped command" : "forward"));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int cmd_base;
    int cpl_base;
    longint start_ns;
    bit random_banks;
    bring_up();

    // Latency without contention
    measure_latency = 1'b1;
    u_ftl.delay = 24;
    for (int k = 0; k < 32; k++) begin
      send(role(POOL_LOCAL) + 8 * k + k % 8);
      core_cycles(14);
      send(role(POOL_PEER) + 2 * k);
      core_cycles(14);
    end
    for (int k = 0; k < 24; k++)
      send(role(POOL_LOCAL) + (37 * k) % 256);
    wait_quiet(2000, "latency probe");
    measure_latency = 1'b0;
    $display("FIGURE decision_latency_cycles %0d", latency_max);

    // Peer-in commands one at a time, dispatched here
    measure_peer_in = 1'b1;
    for (int k = 0; k < 16; k++) begin
      int index;
      index = role(POOL_LOCAL) + 8 * k + k % 8;
      peer_send(index, epoch_of[pool_range(index)], OUT_OK);
      core_cycles(20);
    end
    wait_quiet(2000, "peer-in latency probe");
    measure_peer_in = 1'b0;
    if (rx_taken.size() != 0 || peer_in_max == 0)
      fail($sformatf("%0d peer-in commands of the latency probe not dispatched", rx_taken.size()));
    $display("FIGURE peer_in_latency_cycles %0d", peer_in_max);

    // Steady state, twice. The first window's commands take the eight banks in turn, each at a
    // random row, the most favourable order. The second's draw the bank at random as well, so
    // the ranges are spread evenly over the banks in random order, and its figures are the
    // sign-off's. A bank read four times in eight cycles is then refused now and again.
    u_ftl.delay = 64;
    for (int window = 0; window < 2; window++) begin
      string suffix;
      random_banks = window == 1;
      suffix = random_banks ? "" : "_rotating";
      for (int k = 0; k < 5200; k++)
        send(role(POOL_LOCAL) + 8 * int'(random() % 32) + (random_banks ? int'(random() % 8) : k % 8));
      while (ing_queue.size() > 4700)
        @(posedge core_clk);
      cmd_base = accepted_commands;
      cpl_base = completed;
      start_ns = longint'($time);
      ote_tb_lane_pkg::measure = random_banks;
      core_cycles(4096);
      ote_tb_lane_pkg::measure = 1'b0;
      $display("FIGURE cmd_per_kcycle%s %0d", suffix, ((accepted_commands - cmd_base) * 1000 + 2048) / 4096);
      $display("FIGURE cpl_per_kcycle%s %0d", suffix, ((completed - cpl_base) * 1000 + 2048) / 4096);
      if (random_banks) begin
        $display("FIGURE window_start_ns %0d", start_ns);
        $display("FIGURE window_end_ns %0d", longint'($time));
      end
      drain_ingress(4000);
      wait_quiet(4000, "steady state");
    end
    if (ote_tb_lane_pkg::present)
      $display("window stalls: %0d cycles, ing_ready low %0d (%0d with C3 refused, %0d without), C3 refused %0d, window full %0d, cpl_ready low %0d",
               ote_tb_lane_pkg::window_cycles, ote_tb_lane_pkg::ingress_low, ote_tb_lane_pkg::c3_held_ingress,
               ote_tb_lane_pkg::lane_full_other, ote_tb_lane_pkg::c3_held, ote_tb_lane_pkg::window_full,
               ote_tb_lane_pkg::cpl_low);
    if (ote_tb_lane_pkg::refusals > 0)
      $display("window refusals: %0d, bank read %0d.%0d times in the 8 cycles before (%0d%% by the completion lane), %0d after fewer than four reads",
               ote_tb_lane_pkg::refusals, ote_tb_lane_pkg::streak_reads / ote_tb_lane_pkg::refusals,
               (10 * ote_tb_lane_pkg::streak_reads / ote_tb_lane_pkg::refusals) % 10,
               100 * ote_tb_lane_pkg::streak_cpl / ote_tb_lane_pkg::streak_reads, ote_tb_lane_pkg::short_streaks);

    // Mixed traffic with throttling
    u_ftl.ready_percent = 85;
    u_ftl.jitter  = 48;
    u_ftl.shuffle = 1'b1;
    ing_idle_percent = 10;
    local_traffic(1200, 15, 10);
    drain_ingress(8000);
    wait_quiet(4000, "mixed traffic");
    freeze_ftl();
    for (int k = 0; k < 8; k++)
      dir_check(pool_range(role(POOL_LOCAL) + 31 * k + 3), 0);
    thaw_ftl();
    final_checks();
  endtask

  // VECTORS
  task automatic test_vectors();
    logic [31:0] data;
    bit error;
    bit aborted;
    bring_up(1'b1);

    // Namespace table and owner map of every edge command
    for (int index = role(POOL_EDGE); index < role(POOL_EDGE) + role(POOL_EDGE + 1); index++)
      send(index);
    wait_quiet(2000, "edge commands");

    // Counted commands over every range address bit, completed long after
    // their dispatch so that completions read the SRAM, counts read back
    freeze_ftl();
    for (int k = 0; k < role(POOL_LOCAL + 1); k++)
      send(role(POOL_LOCAL) + k);
    for (int k = 0; k < role(POOL_HAMMER + 1); k++)
      send(role(POOL_HAMMER) + k);
    for (int k = 0; k < role(POOL_HIGH + 1); k++)
      send(role(POOL_HIGH) + k);
    wait_quiet(2000, "bulk commands");
    for (int k = 0; k < 8; k++) begin
      dir_check(pool_range(role(POOL_LOCAL) + 37 * k), 0);
      dir_check(pool_range(role(POOL_HAMMER) + 3 * k + 1), 0);
      dir_check(pool_range(role(POOL_HIGH) + 3 * k + 2), 0);
    end
    thaw_ftl();
    wait_completions(4000);
    for (int k = 0; k < 4; k++) begin
      dir_check(pool_range(role(POOL_LOCAL) + 37 * k), 0);
      dir_check(pool_range(role(POOL_HAMMER) + 3 * k + 1), 0);
      dir_check(pool_range(role(POOL_HIGH) + 3 * k + 2), 0);
    end
    reg_expect(REG_ACCT_ERRORS, 32'd0, 32'hFFFF);

    // Peer-in commands with matching and stale stamps
    for (int k = 0; k < role(PEER_LINES); k++) begin
      logic [63:0] line;
      int index;
      int mask;
      line  = peer_lines[k];
      index = int'(line[15:0]);
      case (line[33:32])
        2'd0: mask = OUT_OK;
        2'd1: mask = OUT_FWD;
        default: mask = OUT_NONS;
      endcase
      if (mask != expect_mask(pool_range(index), 1'b1, line[31:16]))
        fail($sformatf("peer vector %0d: model and bench disagree", k));
      if (mask == OUT_FWD && line[63:48] != epoch_of[pool_range(index)])
        fail($sformatf("peer vector %0d: model forwards with epoch %h", k, line[63:48]));
      peer_send(index, line[31:16], mask);
    end
    wait_quiet(2000, "peer vectors");
    wait_completions(2000);

    // Error log: tags not outstanding and a non-zero status
    begin
      int tag;
      int spare [$];
      freeze_ftl();
      send(role(POOL_LOCAL) + 5);
      wait_quiet(500, "held command");
      tag = -1;
      for (int t = 0; t < TAGS; t++)
        if (tag_out[t])
          tag = t;
        else if (spare.size() < 14)
          spare.push_back(t);
      u_ftl.set_status(tag, 16'h4002);
      u_ftl.inject({32'h0BAD_0001, 16'h0000, 6'd0, 10'(spare[0])});
      u_ftl.inject({32'h0BAD_0002, 16'h0007, 6'd0, 10'(spare[1])});
      u_ftl.inject({32'h0BAD_0003, 16'h0000, 6'd0, 10'(spare[2])});
      thaw_ftl();
      wait_completions(500);
      irq_expect(7'(1 << IRQ_ERRLOG), 1'b0);
      check_error_log();
      reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_ERRLOG));
      irq_expect_clear();

      // Overflow past eight entries
      for (int k = 0; k < 11; k++)
        u_ftl.inject({32'h0BAD_0100 + k, 16'h0000, 6'd0, 10'(spare[3 + k])});
      wait_completions(500);
      check_error_log();
      reg_write(REG_IRQ_STATUS, 32'(1 << IRQ_ERRLOG));
    end

    // Register map
    reg_expect(REG_ID, ID_VALUE);
    for (int k = 0; k < 5; k++) begin
      logic [11:0] address;
      address = k == 0 ? 12'h028 : k == 1 ? 12'h070 : k == 2 ? 12'h0FC : k == 3 ? 12'h300 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'd0);
    end
    bus_access(1'b0, REG_ID, 32'd0, data, error, aborted, 3'd0);
    if (!error)
      fail("byte read did not end with ERROR");
    bus_access(1'b1, REG_CTRL, 32'd0, data, error, aborted, 3'd1);
    if (!error)
      fail("halfword write did not end with ERROR");
    reg_expect(REG_CTRL, 32'd1, 32'h1);
    reg_expect(REG_MIG_START, 32'd0);
    reg_expect(REG_DIR_CMD, 32'd0);
    reg_expect(REG_NS_TABLE + 12'hC, 32'd0);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_TAGS, 32'd0);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TAGS, TAGS, 32'hFFFF);
    reg_write(REG_DIR_WDATA, 32'h0001_ABCD);
    reg_expect(REG_DIR_WDATA, 32'h0001_ABCD, 32'h0001_FFFF);
    reg_write(REG_ECC_LO, 32'h5A5A_F00F);
    reg_write(REG_ECC_HI, 32'h0FF0_A5A5);
    reg_expect(REG_ECC_LO, 32'h5A5A_F00F);
    reg_expect(REG_ECC_HI, 32'h0FF0_A5A5);
    reg_write(REG_ECC_LO, 32'd0);
    reg_write(REG_ECC_HI, 32'd0);
    for (int n = 0; n < 32; n++) begin
      reg_expect(REG_NS_TABLE + 12'(16 * n), ns_words[3 * n]);
      reg_expect(REG_NS_TABLE + 12'(16 * n + 4), ns_words[3 * n + 1], 32'h803F_07FF);
      reg_expect(REG_NS_TABLE + 12'(16 * n + 8), ns_words[3 * n + 2], 32'h0000_0FFF);
    end

    // Interrupt masked, then enabled on a pending event
    irq_enable_view = 32'd0;
    reg_write(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0, 32'h7F);
    repeat (6) @(posedge fab_clk);
    irq_masked = 1'b1;
    u_ftl.inject({32'h0BAD_0200, 16'h0000, 6'd0, 10'd3});
    wait_completions(500);
    reg_write(REG_IRQ_STATUS, 32'd0);
    irq_expect(7'(1 << IRQ_ERRLOG), 1'b0);
    irq_masked = 1'b0;
    irq_enable_view = 32'(1 << IRQ_ERRLOG);
    reg_write(REG_IRQ_ENABLE, irq_enable_view);
    irq_expect(7'(1 << IRQ_ERRLOG), 1'b0);
    check_error_log();
    reg_write(REG_IRQ_STATUS, 32'h7F);
    irq_expect_clear();
    irq_enable_view = 32'h7F;
    reg_write(REG_IRQ_ENABLE, irq_enable_view);
    final_checks();
    check_scan_out();
  endtask

  // MIGRATIONS
  task automatic test_migrate();
    int range;
    int base;
    bring_up();
    u_ftl.delay = 8;

    // Idle range whose epoch wraps
    range = role(ROLE_IDLE);
    dir_check(range, 0);
    mig_start(range, 1'b0);
    wait_context(600);
    mig_wait_done();
    wait_quiet(500, "idle migration");
    settle(range);
    dir_check(range);
    if (epoch_of[range] != 16'h0000)
      fail("idle range epoch did not wrap to zero");
    for (int k = 0; k < 4; k++)
      send(role_command(ROLE_IDLE, k));
    wait_quiet(500, "forwards after the idle migration");

    // Busy range, with unmatched NSIDs completing during the drain
    range = role(ROLE_BUSY);
    u_ftl.hold_range[range] = 1'b1;
    for (int k = 0; k < 3; k++)
      send(role_command(ROLE_BUSY, k));
    wait_quiet(500, "busy range commands");
    dir_check(range, 0);
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    dir_check(range, 1);
    for (int k = 0; k < role(POOL_NONS + 1); k++)
      send(role(POOL_NONS) + k);
    wait_quiet(500, "unmatched commands");
    core_cycles(120);
    dir_check(range, 1);
    for (int k = 0; k < 5; k++)
      send(role_command(ROLE_BUSY, 3 + k));
    wait_pending(5, 500, "parked commands");
    u_ftl.release_some(range, 2);
    core_cycles(120);
    dir_check(range, 1);
    if (context_seen)
      fail("context sent before the drain finished");
    u_ftl.hold_range[range] = 1'b0;
    wait_context(600);
    mig_wait_done();
    wait_quiet(600, "busy migration");
    if (shipped_range[range] != 5)
      fail($sformatf("%0d parked commands shipped, expected 5", shipped_range[range]));
    parking[range] = 1'b0;
    settle(range);
    dir_check(range);

    // Refused starts: peer range, then a second start while one runs
    mig_start(pool_range(role(POOL_PEER)), 1'b1);
    range = role(ROLE_PARK);
    u_ftl.hold_range[range] = 1'b1;
    send(role_command(ROLE_PARK, 0));
    wait_quiet(500, "park range command");
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    mig_start(role(ROLE_RACE), 1'b1);

    // More parked commands than staging holds
    base = retries;
    for (int k = 0; k < role(PARK_SENT); k++)
      send(role_command(ROLE_PARK, k));
    wait_pending(role(PARK_SENT) - role(PARK_RETRIES), 2000, "staging full");
    if (retries - base != role(PARK_RETRIES))
      fail($sformatf("%0d retries with staging full, model predicts %0d", retries - base, role(PARK_RETRIES)));
    ship_cycles.delete();
    ship_log = 1'b1;
    u_ftl.hold_range[range] = 1'b0;
    wait_context(600);
    mig_wait_done(800);
    wait_quiet(2000, "park migration");
    ship_log = 1'b0;
    if (shipped_range[range] != role(PARK_SENT) - role(PARK_RETRIES))
      fail($sformatf("%0d parked commands shipped", shipped_range[range]));

    // Ship rate from full staging with credits and no forward or park write competing,
    // from the first shipped command to the last
    begin
      longint span;
      longint widest;
      int     rate;
      if (ship_cycles.size() < 2)
        fail($sformatf("%0d shipped commands logged from full staging", ship_cycles.size()));
      span   = ship_cycles[$] - ship_cycles[0];
      widest = 0;
      for (int i = 1; i < ship_cycles.size(); i++)
        if (ship_cycles[i] - ship_cycles[i - 1] > widest)
          widest = ship_cycles[i] - ship_cycles[i - 1];
      rate = int'((span + ship_cycles.size() - 2) / (ship_cycles.size() - 1));
      $display("FIGURE stage_ship_cycles %0d", rate);
      $display("staging ship: %0d commands in %0d cycles, widest gap %0d cycles", ship_cycles.size(), span, widest);
      if (rate > 4)
        fail($sformatf("staging ships one command every %0d cycles, the specification gives four", rate));
    end
    parking[range] = 1'b0;
    settle(range);
    dir_check(range);

    // Parking while the acknowledgment arrives
    range = role(ROLE_RACE);
    ack_delay = 0;
    for (int k = 0; k < 400; k++)
      send(k % 2 == 0 ? role_command(ROLE_RACE, k) : role(POOL_LOCAL) + k % 256);
    core_cycles(60);
    mig_start(range, 1'b0);
    wait_context(1000);
    mig_wait_done(800);
    drain_ingress(2000);
    wait_quiet(2000, "racing migration");
    settle(range);
    dir_check(range);
    for (int k = 0; k < 4; k++)
      send(role_command(ROLE_RACE, k));
    wait_quiet(500, "forwards after the racing migration");
    $display("racing migration: %0d commands shipped", shipped_range[range]);

    // Forwards and shipped commands take turns while credits come slowly
    ack_delay = 4;
    range = pool_range(role(POOL_LOCAL) + 13);
    u_ftl.hold_range[range] = 1'b1;
    send(role(POOL_LOCAL) + 13);
    wait_quiet(500, "shared link range command");
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    for (int k = 0; k < 24; k++)
      send(role(POOL_LOCAL) + 13);
    wait_pending(24, 800, "parked for the shared link");
    fill_forward_buffer(100);
    link_shipped.delete();
    link_log = 1'b1;
    u_ftl.hold_range[range] = 1'b0;
    core_cycles(40);
    u_peer.credit_gap   = 12;
    u_peer.hold_credits = 1'b0;
    wait_context(2000);
    mig_wait_done(800);
    wait_quiet(2000, "shared link");
    link_log = 1'b0;
    u_peer.credit_gap = 0;
    parking[range] = 1'b0;
    settle(range);
    check_link_turns(25, 36);

    // Three parks on consecutive edges with 61 of the 63 staging slots taken: the
    // first two are stored and shipped, the third is retried, nothing is overwritten.
    begin
      int index;
      int unsigned first;
      index = fresh_local(40);
      if (index < 0)
        fail("no unused local range left in the pool");
      range = pool_range(index);
      u_ftl.hold_range[range] = 1'b1;
      send(index);
      wait_quiet(500, "staging range command");
      mig_start(range, 1'b0);
      mig_confirm_drain(range);
      for (int k = 0; k < 61; k++)
        send(index);
      wait_pending(61, 2000, "61 parked");
      core_cycles(300);
      set_pending_mask(range, OUT_SHIP);
      base = retries;
      first = next_id;
      accept_cycles.delete();
      accept_log = 1'b1;
      for (int k = 0; k < 3; k++)
        send(index);
      expect_outcome(first, OUT_SHIP);
      expect_outcome(first + 1, OUT_SHIP);
      expect_outcome(first + 2, OUT_RETRY);
      @(posedge core_clk);
      accept_log = 1'b0;
      if (accept_cycles.size() != 3 || accept_cycles[2] - accept_cycles[0] != 2)
        fail($sformatf("the three parks were not accepted on consecutive edges: %p", accept_cycles));
      wait_pending(63, 800, "third park retried");
      if (retries - base != 1)
        fail($sformatf("%0d retries with 61 of 63 staging slots taken and three parks, expected 1", retries - base));
      if (ote_tb_lane_pkg::present && ote_tb_lane_pkg::park_run_most < 3)
        fail("no three park decisions on consecutive edges");
      u_ftl.hold_range[range] = 1'b0;
      wait_context(800);
      mig_wait_done(2000);
      wait_quiet(2000, "staging at 63");
      if (shipped_range[range] != 63)
        fail($sformatf("%0d commands shipped from full staging, expected 63", shipped_range[range]));
      parking[range] = 1'b0;
      settle(range);
    end

    // The acknowledgment meets the loop around a park decision. Two commands follow
    // each other at an offset from the acknowledgment, so one trial puts a park one
    // cycle ahead of it. Each must be shipped, or forwarded after the acknowledgment,
    // with the next epoch, and done must wait for it.
    auto_ack = 1'b0;
    for (int offset = -8; offset <= 8; offset++) begin
      int index;
      index = fresh_local(40);
      if (index < 0)
        fail("no unused local range left in the pool");
      range = pool_range(index);
      mig_start(range, 1'b0);
      wait_context(800);
      parking[range] = 1'b1;
      extra[range]   = OUT_SHIP;
      set_pending_mask(range, OUT_SHIP);
      repeat (6) @(posedge fab_clk);
      if (ahb_irq)
        fail("interrupt pending before the acknowledgment trial");
      fork
        begin
          core_cycles(offset < 0 ? -offset : 0);
          send_ack();
        end
        begin
          core_cycles(offset > 0 ? offset : 0);
          send(index);
          send(index);
        end
      join
      wait_done_irq(range, 2000);
      mig_wait_done();
      wait_quiet(1000, "park against the acknowledgment");
      parking[range] = 1'b0;
      settle(range);
    end
    auto_ack = 1'b1;
    if (ote_tb_lane_pkg::present && ote_tb_lane_pkg::ack_after_park == 0)
      fail("no trial put a park decision one edge ahead of the acknowledgment");

    // A new start is taken once done is reported
    range = pool_range(role(POOL_LOCAL) + 9);
    mig_start(range, 1'b0);
    wait_context(600);
    mig_wait_done();
    settle(range);
    final_checks();
  endtask

  // CROSSING MIGRATIONS WITH FULL BUFFERS
  task automatic test_crossing();
    int out;
    int incoming;
    int back;
    int range;
    bring_up();
    out      = role(ROLE_CROSS);
    incoming = role(ROLE_INCOMING);
    u_ftl.delay = 8;
    u_ftl.hold_range[out] = 1'b1;
    send(role_command(ROLE_CROSS, 0));
    wait_quiet(500, "cross range command");

    // This side's link blocked, forwards stop at two reserved slots
    fill_forward_buffer(150);
    mig_start(out, 1'b0);

    // Peer-in buffer filled behind a blocked dispatch port
    u_ftl.ready_percent = 0;
    for (int k = 0; k < 40; k++)
      peer_send(role(POOL_LOCAL) + 3 * k, epoch_view(role(POOL_LOCAL) + 3 * k));
    incoming_start(incoming, 6);
    for (int k = 0; k < 17; k++)
      peer_send(role(POOL_LOCAL) + 5 * k + 1, epoch_view(role(POOL_LOCAL) + 5 * k + 1));
    for (int k = 0; k < 8; k++)
      send(role_command(ROLE_INCOMING, k));
    for (int k = 0; k < 6; k++)
      send(role_command(ROLE_CROSS, 1 + k));
    core_cycles(400);
    if (u_peer.held != CREDITS || !u_peer.idle())
      fail($sformatf("link not blocked both ways: %0d messages held, %0d queued", u_peer.held, u_peer.send_queue.size()));

    // Release everything at once
    u_peer.hold_credits = 1'b0;
    u_ftl.ready_percent = 100;
    u_ftl.hold_range[out] = 1'b0;
    wait_incoming_ack(4000);
    wait_context(4000);
    mig_wait_done(800);
    drain_ingress(4000);
    wait_quiet(4000, "crossing migrations");
    settle(out);
    settle(incoming);
    wait_completions(2000);
    dir_check(out);
    dir_check(incoming, 0);

    // Both ranges now resolve the other way
    for (int k = 0; k < 4; k++) begin
      send(role_command(ROLE_CROSS, k));
      send(role_command(ROLE_INCOMING, k));
    end
    peer_send(role_command(ROLE_INCOMING, 7), epoch_of[incoming], OUT_OK);
    wait_quiet(800, "after crossing");

    // The range comes back while this engine still ships what it parked
    back = pool_range(role(POOL_LOCAL) + 21);
    u_ftl.hold_range[back] = 1'b1;
    send(role(POOL_LOCAL) + 21);
    wait_quiet(500, "returning range command");
    mig_start(back, 1'b0);
    mig_confirm_drain(back);
    for (int k = 0; k < 20; k++)
      send(role(POOL_LOCAL) + 21);
    wait_pending(20, 800, "parked for the returning range");
    u_peer.hold_credits = 1'b1;
    for (int k = 0; k < CREDITS - 4; k++)
      send(role(POOL_PEER) + k % role(POOL_PEER + 1));
    wait_pending(20, 2000, "link nearly out of credits");
    u_ftl.hold_range[back] = 1'b0;
    wait_context(800);
    for (int waited = 0; waited < 800 && !ack_sent; waited++)
      @(posedge core_clk);
    wait_pending(17, 800, "three shipped behind the header");
    parking[back] = 1'b0;
    settle(back);
    incoming_start(back, 0);
    set_pending_mask(back, OUT_OK);
    for (int waited = 0; waited < 400 && !incoming_sent; waited++)
      @(posedge core_clk);
    core_cycles(40);
    u_peer.hold_credits = 1'b0;
    wait_incoming_ack(2000);
    wait_quiet(2000, "staged commands reissued");
    out_active = 1'b0;
    settle(back);
    reg_poll(REG_STATUS, 32'h10, 32'h0, 100, "migration finished");
    wait_completions(1000);
    dir_check(back, 0);
    send(role(POOL_LOCAL) + 21);
    wait_quiet(500, "returned range local");
    range = pool_range(role(POOL_LOCAL) + 22);
    mig_start(range, 1'b0);
    wait_context(600);
    mig_wait_done();
    settle(range);
    final_checks();
  endtask

  function automatic logic [15:0] epoch_view(input int index);
    return epoch_of[pool_range(index)];
  endfunction

  // PARTNER LINK
  task automatic test_partner();
    int range;
    int received_before;
    bring_up();
    u_ftl.delay = 8;

    // Protocol errors: reserved kind, stray acknowledgment, context for a local range
    u_peer.send(2'd3, 16'h0100, 512'd0);
    u_peer.send(2'd2, 16'h0100, 512'd5);
    u_peer.send(2'd1, 16'h0101, {469'd0, 32'h0000_0800, 11'd6});
    u_peer.send_lone_beat(16'h0100, make_payload(32'h7FFF_0000, role(POOL_LOCAL)));
    link_errors_expected = 4;
    for (int waited = 0; waited < 400 && !(u_peer.idle() && u_peer.credits == CREDITS); waited++)
      @(posedge core_clk);
    if (u_peer.credits != CREDITS)
      fail("credits of dropped messages not returned");
    reg_expect(REG_LINK_ERRORS, 32'd4, 32'hFFFF);
    irq_expect(7'(1 << IRQ_LINK_ERROR));
    dir_check(5, 0);
    dir_check(6, 0);

    // A context header right behind a command's beat 0 is absorbed: it is not executed,
    // LINK_MALFORMED counts it, and both credits come back. Later traffic is unaffected.
    begin
      int index;
      int range;
      logic [31:0] old_bits;
      index    = role(POOL_PEER);
      range    = pool_range(index);
      old_bits = {2'd0, 11'd0, epoch_of[range], 2'd2, 1'b0};
      u_peer.send_lone_beat(epoch_of[range], make_payload(32'h7FFF_0001, index));
      u_peer.send(2'd1, epoch_of[range] + 16'd1, {469'd0, old_bits, 11'(range)});
      link_errors_expected = 5;
      malformed_expected   = 1;
      for (int waited = 0; waited < 400 && !(u_peer.idle() && u_peer.credits == CREDITS); waited++)
        @(posedge core_clk);
      if (u_peer.credits != CREDITS)
        fail($sformatf("%0d of %0d credits back after a malformed beat 1", u_peer.credits, CREDITS));
      reg_expect(REG_LINK_ERRORS, link_errors_expected, 32'hFFFF);
      reg_expect(REG_LINK_MALFORMED, malformed_expected, 32'hFFFF);
      irq_expect(7'(1 << IRQ_LINK_ERROR));
      dir_check(range);
      local_traffic(60, 20, 40);
      send(index);
      drain_ingress(2000);
      wait_quiet(2000, "traffic after the malformed beat");
    end

    // Dead peer with a full forward buffer
    fill_forward_buffer(150);
    received_before = u_peer.received_messages;
    partner_down();
    for (int k = 0; k < 20; k++)
      send(role(POOL_LOCAL) + 11 * k);
    drain_ingress(4000);
    wait_quiet(4000, "recall with the partner down");
    if (u_peer.received_messages != received_before)
      fail("messages sent with the partner down");
    mig_start(pool_range(role(POOL_LOCAL) + 11), 1'b1);
    partner_moving = 1'b0;
    for (int k = 0; k < 10; k++) begin
      send(role(POOL_PEER) + 3 * k);
      send(role(POOL_LOCAL) + 7 * k);
    end
    wait_quiet(1000, "retries with the partner down");

    // Partner back: credits restart at the buffer depth
    u_peer.hold_credits = 1'b1;
    partner_up();
    wait_quiet(1000, "partner back");
    partner_moving = 1'b0;
    fill_forward_buffer(90);
    u_peer.hold_credits = 1'b0;
    drain_ingress(4000);
    wait_quiet(4000, "forwards after the partner returned");

    // Partner lost during a drain: parked commands dispatch again
    range = role(ROLE_ABORT);
    u_ftl.hold_range[range] = 1'b1;
    send(role_command(ROLE_ABORT, 0));
    wait_quiet(500, "abort range command");
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    for (int k = 0; k < 10; k++)
      send(role_command(ROLE_ABORT, 1 + k));
    wait_pending(10, 500, "parked before the abort");

    // Parking takes four staging writes a command, so let the park exit drain
    core_cycles(64);
    parking[range] = 1'b0;
    extra[range]   = 0;
    set_pending_mask(range, OUT_OK);
    partner_down();
    wait_quiet(1000, "replay after the abort");
    reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "migration aborted");
    irq_expect(7'(1 << IRQ_MIG_ABORTED));
    out_active = 1'b0;
    freeze_ftl();
    dir_check(range, 0);
    u_ftl.hold_all = 1'b0;
    partner_up();
    partner_moving = 1'b0;

    // Partner lost after the context left
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    for (int k = 0; k < 3; k++)
      send(role_command(ROLE_ABORT, k));
    wait_pending(3, 500, "parked before shipping");
    auto_ack = 1'b0;
    u_ftl.hold_range[range] = 1'b0;
    wait_context(800);
    wait_quiet(800, "shipped before the abort");
    if (shipped_range[range] != 3)
      fail($sformatf("%0d commands shipped before the abort, expected 3", shipped_range[range]));
    parking[range] = 1'b0;
    extra[range]   = 0;
    partner_down();
    reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "migration aborted");
    irq_expect(7'(1 << IRQ_MIG_ABORTED));
    out_active = 1'b0;
    auto_ack   = 1'b1;
    wait_completions(1000);
    dir_check(range, 0);
    partner_up();
    partner_moving = 1'b0;
    for (int k = 0; k < 4; k++)
      send(role_command(ROLE_ABORT, k));
    wait_quiet(500, "range local again");

    // Partner lost while the header waits for a credit: the range is local again
    // at the old epoch and the parked commands dispatch here
    u_ftl.hold_range[range] = 1'b1;
    send(role_command(ROLE_ABORT, 0));
    wait_quiet(500, "abort range command");
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    for (int k = 0; k < 4; k++)
      send(role_command(ROLE_ABORT, 1 + k));
    wait_pending(4, 500, "parked before the header");
    fill_forward_buffer(CREDITS);
    u_ftl.hold_range[range] = 1'b0;
    core_cycles(100);
    if (context_seen)
      fail("context header sent without a credit");
    parking[range] = 1'b0;
    extra[range]   = 0;
    set_pending_mask(range, OUT_OK);
    partner_down();
    reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "migration aborted");
    irq_expect(7'(1 << IRQ_MIG_ABORTED));
    out_active = 1'b0;
    wait_quiet(1000, "replay with the header unsent");
    freeze_ftl();
    dir_check(range, 0);
    thaw_ftl();
    u_peer.hold_credits = 1'b0;
    partner_up();
    partner_moving = 1'b0;

    // Partner lost after the acknowledgment while staging still ships: the owner
    // change stands and the staged commands are retried
    u_ftl.hold_range[range] = 1'b1;
    send(role_command(ROLE_ABORT, 0));
    wait_quiet(500, "abort range command");
    mig_start(range, 1'b0);
    mig_confirm_drain(range);
    for (int k = 0; k < 12; k++)
      send(role_command(ROLE_ABORT, 1 + k));
    wait_pending(12, 500, "parked before the acknowledgment");
    fill_forward_buffer(CREDITS);
    u_peer.credit_gap   = 40;
    u_peer.hold_credits = 1'b0;
    u_ftl.hold_range[range] = 1'b0;
    wait_context(800);
    for (int waited = 0; waited < 200 && !ack_sent; waited++)
      @(posedge core_clk);
    core_cycles(60);
    if (shipped_range[range] >= 12)
      fail("staging emptied before the partner was lost");
    parking[range] = 1'b0;
    extra[range]   = 0;
    set_pending_mask(range, OUT_SHIP | OUT_RETRY);
    partner_down();
    reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "migration aborted");
    irq_expect(7'(1 << IRQ_MIG_ABORTED));
    out_active = 1'b0;
    wait_quiet(1000, "retries after the acknowledgment");
    dir_check(range);
    u_peer.credit_gap = 0;
    partner_up();
    partner_moving = 1'b0;

    // Partner lost around a MIG_START write, two cycles later each time. The start
    // is refused, cancelled or aborted at its result, and the range stays local.
    range = pool_range(role(POOL_LOCAL) + 17);
    u_ftl.hold_range[range] = 1'b1;
    send(role(POOL_LOCAL) + 17);
    wait_quiet(500, "range held for the start race");
    for (int offset = 7; offset < 17; offset += 2) begin
      logic [31:0] status;
      fork
        reg_write(REG_MIG_START, {21'd0, 11'(range)});
        begin
          wait (u_ahb.data_phase);
          core_cycles(offset);
          partner_down();
        end
      join
      reg_poll(REG_MIG_STATUS, 32'h0001_0000, 32'h0, 200, "start race settled");
      reg_read(REG_MIG_STATUS, status);
      if (status[18] == status[19] || status[17] || int'(status[10:0]) != range)
        fail($sformatf("MIG_STATUS %h after the partner was lost around the start", status));
      irq_expect(7'(status[18] ? 1 << IRQ_MIG_REFUSED : 1 << IRQ_MIG_ABORTED));
      dir_check(range, 0);
      partner_up();
      partner_moving = 1'b0;
    end
    u_ftl.hold_range[range] = 1'b0;

    // The partner falls around a park decision. Two commands follow each other at an
    // offset from the fall, so one trial parks one cycle ahead of the abort. The abort
    // returns every parked command to the lane: it is dispatched here, as the range is
    // local again, or retried if its park decision was still queued.
    for (int offset = -8; offset <= 8; offset++) begin
      int index;
      index = fresh_local(60);
      if (index < 0)
        fail("no unused local range left in the pool");
      range = pool_range(index);
      u_ftl.hold_range[range] = 1'b1;
      send(index);
      wait_quiet(500, "abort trial range command");
      mig_start(range, 1'b0);
      mig_confirm_drain(range);
      for (int k = 0; k < 4; k++)
        send(index);
      wait_pending(4, 500, "parked before the abort trial");
      core_cycles(40);
      parking[range] = 1'b0;
      extra[range]   = OUT_RETRY;
      set_pending_mask(range, OUT_OK | OUT_RETRY);
      fork
        begin
          core_cycles(offset < 0 ? -offset : 0);
          partner_down();
        end
        begin
          core_cycles(offset > 0 ? offset : 0);
          send(index);
          send(index);
        end
      join
      reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "migration aborted");
      irq_expect(7'(1 << IRQ_MIG_ABORTED));
      out_active = 1'b0;
      wait_quiet(1000, "replay after the abort trial");
      settle(range);
      freeze_ftl();
      dir_check(range, 0);
      u_ftl.hold_range[range] = 1'b0;
      thaw_ftl();
      partner_up();
      partner_moving = 1'b0;
    end
    if (ote_tb_lane_pkg::present && ote_tb_lane_pkg::abort_after_park == 0)
      fail("no trial put a park decision one edge ahead of the abort");

    // The partner falls while the context header passes the staging read path, a cycle
    // later in each trial, counted from the completion that ends the drain. Without credits
    // the header is read and held in the read buffer; with credits it may leave first. The
    // abort discards it wherever it is, so nothing reaches the FTL that was not sent, the
    // parked commands are dispatched here once each and MIG_STATUS reports aborted.
    auto_ack = 1'b0;
    for (int credit = 0; credit < 2; credit++)
      for (int offset = 6; offset <= 20; offset += 2) begin
        int index;
        int base;
        index = fresh_local(60);
        if (index < 0)
          fail("no unused local range left in the pool");
        range = pool_range(index);
        u_ftl.hold_range[range] = 1'b1;
        send(index);
        wait_quiet(500, "header trial range command");
        mig_start(range, 1'b0);
        mig_confirm_drain(range);
        for (int k = 0; k < 3; k++)
          send(index);
        wait_pending(3, 500, "parked before the header trial");
        if (credit == 0)
          spend_credits(0);
        parking[range] = 1'b0;
        extra[range]   = 0;
        set_pending_mask(range, credit == 0 ? OUT_OK : OUT_OK | OUT_SHIP);
        base = completed;
        u_ftl.hold_range[range] = 1'b0;
        for (int waited = 0; waited < 200 && completed == base; waited++)
          @(posedge core_clk);
        core_cycles(offset);
        $display("header trial: range %0d, %s, partner falls %0d cycles after the last completion (cycle %0d)",
                 range, credit == 0 ? "no credit" : "credits", offset, cycle);
        partner_down();
        reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "header trial aborted");
        irq_expect(7'(1 << IRQ_MIG_ABORTED));
        out_active = 1'b0;
        wait_quiet(1000, "replay after the header trial");
        if (credit == 0 && context_seen)
          fail("context header sent without a credit");
        freeze_ftl();
        dir_check(range, 0);
        thaw_ftl();
        u_peer.hold_credits = 1'b0;
        partner_up();
        partner_moving = 1'b0;
      end

    // The header takes the last credit, and the reads of the parked commands run ahead
    // into the read buffer and skid rows until the partner falls, a cycle later in each
    // trial. The acknowledgment has not come, so the range is local again and every parked
    // command must be dispatched here exactly once.
    for (int offset = 0; offset <= 14; offset += 2) begin
      int index;
      index = fresh_local(60);
      if (index < 0)
        fail("no unused local range left in the pool");
      range = pool_range(index);
      u_ftl.hold_range[range] = 1'b1;
      send(index);
      wait_quiet(500, "read-ahead trial range command");
      mig_start(range, 1'b0);
      mig_confirm_drain(range);
      for (int k = 0; k < 8; k++)
        send(index);
      wait_pending(8, 500, "parked before the read-ahead trial");
      spend_credits(1);
      parking[range] = 1'b0;
      extra[range]   = 0;
      set_pending_mask(range, OUT_OK);
      u_ftl.hold_range[range] = 1'b0;
      wait_context(800);
      core_cycles(offset);
      $display("read-ahead trial: range %0d, partner falls %0d cycles after the header (cycle %0d)", range, offset, cycle);
      partner_down();
      reg_poll(REG_MIG_STATUS, 32'h0009_0000, 32'h0008_0000, 100, "read-ahead trial aborted");
      irq_expect(7'(1 << IRQ_MIG_ABORTED));
      out_active = 1'b0;
      wait_quiet(1000, "replay after the read-ahead trial");
      if (shipped_range[range] != 0)
        fail($sformatf("%0d commands shipped after the header took the last credit", shipped_range[range]));
      freeze_ftl();
      dir_check(range, 0);
      thaw_ftl();
      u_peer.hold_credits = 1'b0;
      partner_up();
      partner_moving = 1'b0;
    end
    auto_ack = 1'b1;

    // MIG_START for another range while the replay after an abort still runs. The
    // aborted migration stays active until its replay ends, so the start is refused and
    // MIG_STATUS still describes the aborted range. Slow dispatch keeps the replay going.
    begin
      int index;
      int other;
      logic [31:0] status;
      index = fresh_local(60);
      other = fresh_local(60);
      if (index < 0 || other < 0)
        fail("no unused local range left in the pool");
      range = pool_range(index);
      u_ftl.hold_range[range] = 1'b1;
      send(index);
      wait_quiet(500, "replay race range command");
      mig_start(range, 1'b0);
      mig_confirm_drain(range);
      for (int k = 0; k < 63; k++)
        send(index);
      wait_pending(63, 2000, "63 parked before the replay race");
      core_cycles(300);
      parking[range] = 1'b0;
      extra[range]   = 0;
      set_pending_mask(range, OUT_OK);
      u_ftl.ready_percent = 10;
      partner_down();
      core_cycles(4);
      partner_up();
      partner_moving = 1'b0;
      reg_write(REG_MIG_START, {21'd0, 11'(pool_range(other))});
      if (count_pending(range) == 0)
        fail("replay ended before MIG_START was written");
      reg_read(REG_MIG_STATUS, status);
      if (!status[18] || !status[16] || int'(status[10:0]) != range)
        fail($sformatf("MIG_STATUS %h after a start during the replay of range %0d, expected refused with the aborted migration active",
                       status, range));
      $display("start during the replay: MIG_STATUS %h with %0d replayed commands still to dispatch", status, count_pending(range));
      u_ftl.ready_percent = 100;
      wait_quiet(4000, "replay after the refused start");
      reg_read(REG_MIG_STATUS, status);
      if (status[16] || !status[19] || int'(status[10:0]) != range)
        fail($sformatf("MIG_STATUS %h after the replay of range %0d", status, range));
      irq_expect(7'((1 << IRQ_MIG_ABORTED) | (1 << IRQ_MIG_REFUSED)));
      out_active = 1'b0;
      u_ftl.hold_range[range] = 1'b0;
      wait_completions(1000);
      dir_check(range, 0);
      range = pool_range(other);
      mig_start(range, 1'b0);
      wait_context(600);
      mig_wait_done();
      settle(range);
      wait_quiet(500, "migration after the replay");

      // Back to local for the later cases, which send the partner commands for local ranges
      dir_install(range, 1, 1'b0, epoch_of[range] + 16'd1);
    end

    // The partner resets while its commands wait unread here behind a blocked dispatch port.
    // The link stays down until they have been executed, so the partner's restart at 64
    // credits meets an empty buffer, and a burst of 64 with dispatch blocked again must be
    // taken with no overrun and no command lost.
    begin
      int held_here;
      u_ftl.ready_percent = 0;
      for (int k = 0; k < 30; k++) begin
        int index;
        index = role(POOL_LOCAL) + 3 * k + 1;
        peer_send(index, epoch_of[pool_range(index)], OUT_OK);
      end
      for (int waited = 0; waited < 400 && !u_peer.idle(); waited++)
        @(posedge core_clk);
      core_cycles(60);
      held_here = 0;
      foreach (pending[id])
        if (pending[id].from_peer)
          held_here++;
      if (held_here != 30 || u_peer.credits > CREDITS - 20)
        fail($sformatf("%0d peer commands pending and %0d credits left before the partner reset", held_here, u_peer.credits));
      partner_down();
      core_cycles(20);
      u_peer.want_up = 1'b1;
      for (int k = 0; k < 300; k++) begin
        @(posedge core_clk);
        if (peer_link_up)
          fail("peer_link_up rose with unread entries from the partner before its reset");
      end
      u_ftl.ready_percent = 100;
      for (int waited = 0; waited < 2000 && !(peer_link_up && peer_partner_up); waited++)
        @(posedge core_clk);
      if (!(peer_link_up && peer_partner_up))
        fail("link did not come back after the partner reset");
      u_ftl.ready_percent = 0;
      for (int k = 0; k < 70; k++) begin
        int index;
        index = role(POOL_LOCAL) + (5 * k + 2) % role(POOL_LOCAL + 1);
        peer_send(index, epoch_of[pool_range(index)], OUT_OK);
      end
      core_cycles(300);
      if (u_peer.credits != 0 || u_peer.send_queue.size() == 0)
        fail($sformatf("partner holds %0d credits with %0d messages queued, so its burst did not fill the buffer",
                       u_peer.credits, u_peer.send_queue.size()));
      u_ftl.ready_percent = 100;
      wait_quiet(4000, "after the partner reset with entries held");
      partner_view   = 1'b1;
      partner_moving = 1'b0;
    end

    // The partner resets while its link register drives the last beat of a message: beat 1
    // of a command M, then a lone beat 0. 30 commands wait here behind a blocked dispatch
    // port, 20 or more of them unread. The beat taken as the fall is seen counts, so the
    // link stays down while M, or the lone beat's kind 3 entry, is still in the peer-in
    // buffer, and the partner's restart at 64 credits meets an empty buffer.
    for (int lone = 0; lone < 2; lone++) begin
      int held_here;
      int index;
      u_ftl.ready_percent = 0;
      for (int k = 0; k < 30; k++) begin
        index = role(POOL_LOCAL) + (3 * k + 2 + lone) % role(POOL_LOCAL + 1);
        peer_send(index, epoch_of[pool_range(index)], OUT_OK);
      end
      for (int waited = 0; waited < 400 && !u_peer.idle(); waited++)
        @(posedge core_clk);
      core_cycles(60);
      if (peer_pending() != 30 || u_peer.credits > CREDITS - 20)
        fail($sformatf("%0d peer commands pending and %0d credits left before the partner reset",
                       peer_pending(), u_peer.credits));

      // The fall leaves with the last beat
      index = role(POOL_LOCAL) + 5 + lone;
      @(negedge core_clk);
      if (lone) begin
        u_peer.send_lone_beat(epoch_of[pool_range(index)], make_payload(32'h7FFF_0002, index));
        u_peer.send_anyway = 1'b1;
        link_errors_expected++;
      end else begin
        peer_send(index, epoch_of[pool_range(index)], OUT_OK);
        @(negedge core_clk);
        if (!u_peer.second_beat)
          fail("beat 1 of the late command is not due at the partner reset");
      end
      partner_down();
      core_cycles(20);
      u_peer.want_up = 1'b1;
      for (int k = 0; k < 300; k++) begin
        @(posedge core_clk);
        if (peer_link_up)
          fail("peer_link_up rose with unread entries from the partner before its reset");
      end

      // Eleven commands stay pending, so the partner's last message is still in the
      // peer-in buffer. With dispatch blocked the engine was seen to hold ten commands
      // past the buffer, one more than the payload queue and the dispatch register.
      held_here = peer_pending();
      u_ftl.ready_budget  = held_here - 11;
      u_ftl.ready_percent = 100;
      for (int waited = 0; waited < 2000 && u_ftl.ready_budget != 0; waited++) begin
        @(posedge core_clk);
        if (peer_link_up)
          fail("peer_link_up rose before the partner's last message left the peer-in buffer");
      end
      for (int k = 0; k < 100; k++) begin
        @(posedge core_clk);
        if (peer_link_up)
          fail($sformatf("peer_link_up rose with %0d partner commands held and the last %s in the peer-in buffer",
                         peer_pending(), lone ? "a lone beat 0" : "command M"));
      end
      if (peer_pending() != 11)
        fail($sformatf("%0d partner commands pending with dispatch held, expected 11", peer_pending()));
      u_ftl.ready_budget = -1;
      for (int waited = 0; waited < 2000 && !(peer_link_up && peer_partner_up); waited++)
        @(posedge core_clk);
      if (!(peer_link_up && peer_partner_up))
        fail("link did not come back after the partner reset on its last beat");
      u_ftl.ready_percent = 0;
      if (peer_pending() > 10)
        fail($sformatf("peer_link_up rose with %0d partner commands held, more than the engine holds past the peer-in buffer",
                       peer_pending()));

      // The partner restarts at 64 credits into a buffer that must have 64 free entries
      for (int k = 0; k < 70; k++) begin
        index = role(POOL_LOCAL) + (7 * k + 3) % role(POOL_LOCAL + 1);
        peer_send(index, epoch_of[pool_range(index)], OUT_OK);
      end
      core_cycles(300);
      if (u_peer.credits != 0 || u_peer.send_queue.size() == 0)
        fail($sformatf("partner holds %0d credits with %0d messages queued after its restart",
                       u_peer.credits, u_peer.send_queue.size()));
      reg_expect(REG_LINK_ERRORS, link_errors_expected, 32'hFFFF);
      u_ftl.ready_percent = 100;
      wait_quiet(4000, "after the partner reset on its last beat");
      partner_view   = 1'b1;
      partner_moving = 1'b0;
    end
    final_checks();
  endtask

  // ECC
  task automatic test_ecc();
    int corrected;
    int single_range;
    int double_range;
    logic [31:0] data;
    bring_up();
    u_ftl.delay = 8;
    single_range = role(ROLE_ECC_SINGLE);
    double_range = role(ROLE_ECC_DOUBLE);

    // Single-bit errors in every field bit and every check bit are corrected
    // Completions are held so that each read after the injection comes from
    // the SRAM and not from a write buffer.
    u_ftl.hold_range[single_range] = 1'b1;
    corrected = 0;
    // Each bit is read first by the command lane, then by the completion lane.
    send(role_command(ROLE_ECC_SINGLE, 0));
    for (int step = 0; step < 128; step++) begin
      int bit_index;
      bit_index = step / 2;
      if (bit_index >= 30 && bit_index < 57)
        continue;
      reg_write(REG_ECC_LO, bit_index < 32 ? 32'(1) << bit_index : 32'd0);
      reg_write(REG_ECC_HI, bit_index < 32 ? 32'd0 : 32'(1) << (bit_index - 32));
      reg_write(REG_ECC_CTRL, {1'b1, 20'd0, 11'(single_range)});
      send(role_command(ROLE_ECC_SINGLE, bit_index));
      wait_quiet(500, "command to the injected range");
      reg_poll(REG_ECC_CTRL, 32'h8000_0000, 32'd0, 100, "injection applied");
      if (step % 2 == 1) begin
        u_ftl.release_some(single_range, 1);
        wait_completions_of(1, 200);
      end
      send(role_command(ROLE_ECC_SINGLE, bit_index + 1));
      wait_quiet(500, "command after the injection");
      corrected++;
      if (corrected % 8 == 0) begin
        reg_expect(REG_ECC_COUNTS, corrected, 32'hFFFF_FFFF);
        dir_check(single_range, 0);
      end
    end
    reg_expect(REG_ECC_COUNTS, corrected, 32'hFFFF_FFFF);
    irq_expect(7'(1 << IRQ_CORRECTED));
    freeze_ftl();
    dir_check(single_range, 0);
    u_ftl.hold_range[single_range] = 1'b0;
    thaw_ftl();
    wait_completions(1000);
    dir_check(single_range, 0);
    reg_expect(REG_ECC_COUNTS, corrected, 32'hFFFF_FFFF);

    // Double-bit error: uncorrectable until installed again
    u_ftl.hold_range[double_range] = 1'b1;
    reg_write(REG_ECC_LO, 32'h0010_0008);
    reg_write(REG_ECC_HI, 32'd0);
    reg_write(REG_ECC_CTRL, {1'b1, 20'd0, 11'(double_range)});
    send(role_command(ROLE_ECC_DOUBLE, 0));
    wait_quiet(500, "command to the injected range");
    reg_poll(REG_ECC_CTRL, 32'h8000_0000, 32'd0, 100, "injection applied");
    broken[double_range] = 1'b1;
    for (int k = 1; k < 4; k++)
      send(role_command(ROLE_ECC_DOUBLE, k));
    wait_quiet(500, "uncorrectable commands");
    reg_expect(REG_ECC_COUNTS, 32'h0003_0000 | corrected, 32'hFFFF_FFFF);
    reg_expect(REG_ECC_LAST, double_range, 32'h7FF);
    irq_expect(7'(1 << IRQ_UNCORR));
    u_ftl.hold_range[double_range] = 1'b0;
    wait_completions(500);
    reg_expect(REG_ACCT_ERRORS, 32'd0, 32'hFFFF);
    dir_check(double_range);
    core_cycles(200);
    send(role_command(ROLE_ECC_DOUBLE, 4));
    wait_quiet(500, "still uncorrectable");
    wait_completions(500);

    // Check bits in error, then installed again
    dir_install(double_range, 1, 1'b0, 16'h0100);
    reg_write(REG_ECC_LO, 32'd0);
    reg_write(REG_ECC_HI, 32'h0600_0000);
    reg_write(REG_ECC_CTRL, {1'b1, 20'd0, 11'(double_range)});
    u_ftl.hold_range[double_range] = 1'b1;
    send(role_command(ROLE_ECC_DOUBLE, 5));
    wait_quiet(500, "command to the injected range");
    reg_poll(REG_ECC_CTRL, 32'h8000_0000, 32'd0, 100, "injection applied");
    broken[double_range] = 1'b1;
    u_ftl.hold_range[double_range] = 1'b0;
    send(role_command(ROLE_ECC_DOUBLE, 6));
    wait_quiet(500, "uncorrectable again");
    wait_completions(500);
    dir_install(double_range, 1, 1'b0, 16'h0100);
    freeze_ftl();
    send(role_command(ROLE_ECC_DOUBLE, 7));
    wait_quiet(500, "installed again");
    dir_check(double_range, 0);
    thaw_ftl();
    wait_completions(500);

    // Double-bit error while the range drains: the migration is aborted
    begin
      logic [31:0] counts;
      u_ftl.hold_range[double_range] = 1'b1;
      for (int k = 0; k < 3; k++)
        send(role_command(ROLE_ECC_DOUBLE, k));
      wait_quiet(500, "commands before the migration");
      reg_read(REG_ECC_COUNTS, counts);
      mig_start(double_range, 1'b0);
      mig_confirm_drain(double_range);
      reg_write(REG_ECC_LO, 32'h0000_0011);
      reg_write(REG_ECC_HI, 32'd0);
      reg_write(REG_ECC_CTRL, {1'b1, 20'd0, 11'(double_range)});
      u_ftl.release_some(double_range, 1);
      wait_completions_of(1, 200);
      reg_poll(REG_ECC_CTRL, 32'h8000_0000, 32'd0, 100, "injection applied by the completion");
      broken[double_range]  = 1'b1;
      parking[double_range] = 1'b0;
      extra[double_range]   = 0;
      u_ftl.hold_range[double_range] = 1'b0;
      wait_completions(500);
      reg_poll(REG_MIG_STATUS, 32'h0009_07FF, {12'd0, 4'h8, 5'd0, 11'(double_range)}, 200,
               "migration aborted on the uncorrectable entry");
      out_active = 1'b0;
      irq_expect(7'((1 << IRQ_MIG_ABORTED) | (1 << IRQ_UNCORR)));
      reg_expect(REG_ECC_LAST, double_range, 32'h7FF);
      reg_read(REG_ECC_COUNTS, data);
      if (data[31:16] < counts[31:16] + 16'd2)
        fail($sformatf("ECC_COUNTS %h after two completions met the uncorrectable entry, %h before", data, counts));
      reg_expect(REG_ACCT_ERRORS, 32'd0, 32'hFFFF);
      dir_check(double_range);
      dir_install(double_range, 1, 1'b0, 16'h0200);
      mig_start(double_range, 1'b0);
      mig_wait_done(800);
      freeze_ftl();
      dir_check(double_range, 0);
      thaw_ftl();
    end
    reg_write(REG_IRQ_STATUS, 32'h7F);
    final_checks();
  endtask

  // Ranges b + 8 j of the bulk pool with rows 0, 1, 2, 4, 8 and 16
  function automatic int near_range(input int k);
    int rows [6] = '{0, 1, 2, 4, 8, 16};
    return 8 * rows[k % 6] + k / 6;
  endfunction

  // RACES ON ONE RANGE AND ONE BANK
  task automatic test_races();
    int range;
    bring_up();

    // Commands and completions to the same ranges 1 to 4 cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      u_ftl.delay = gap;
      ing_idle_percent = gap * 15;
      for (int k = 0; k < 160; k++)
        send(role(POOL_RACE) + int'(random() % role(POOL_RACE + 1)));
      drain_ingress(2000);
      wait_quiet(800, "same-range traffic");
      freeze_ftl();
      for (int k = 0; k < role(POOL_RACE + 1); k++)
        dir_check(pool_range(role(POOL_RACE) + k), 0);
      thaw_ftl();
    end
    ing_idle_percent = 0;

    // Every bank, with rows one bit apart, so write-buffer lookups meet
    // near misses. A quarter of the ranges keep their completions.
    for (int gap = 0; gap < 4; gap++) begin
      u_ftl.delay = gap;
      for (int k = 0; k < 48; k++)
        u_ftl.hold_range[pool_range(role(POOL_LOCAL) + near_range(k))] = k % 4 == gap;
      for (int k = 0; k < 400; k++)
        send(role(POOL_LOCAL) + near_range(int'(random() % 48)));
      drain_ingress(2000);
      wait_quiet(800, "near rows");
    end
    freeze_ftl();
    for (int k = 0; k < 48; k++)
      dir_check(pool_range(role(POOL_LOCAL) + near_range(k)), 0);
    for (int k = 0; k < 48; k++)
      u_ftl.hold_range[pool_range(role(POOL_LOCAL) + near_range(k))] = 1'b0;
    thaw_ftl();
    wait_completions(2000);

    // The last completion of a draining range races new commands
    range = pool_range(role(POOL_RACE) + 3);
    for (int trial = 0; trial < 3; trial++) begin
      u_ftl.delay = trial + 1;
      for (int k = 0; k < 60; k++)
        send(role(POOL_RACE) + (k % 3 == 0 ? 3 : k % 3));
      core_cycles(20 + 7 * trial);
      mig_start(range, 1'b0);
      wait_context(1000);
      mig_wait_done();
      drain_ingress(1000);
      wait_quiet(1000, "draining race");
      settle(range);
      wait_completions(500);
      dir_install(range, 1, 1'b0, epoch_of[range]);
    end

    // A burst to each idle bank in turn, with completions held. Dispatch follows
    // C5 at a fixed delay, so its cycles must keep the refusal rule's read cycles.
    begin
      longint reads [$];
      refusal_schedule(16, reads);
      u_ftl.hold_all = 1'b1;
      for (int bank = 0; bank < 8; bank++) begin
        core_cycles(24);
        dispatch_cycles.delete();
        dispatch_log = 1'b1;
        for (int k = 0; k < 16; k++)
          send(role(POOL_LOCAL) + 8 * k + bank);
        wait_quiet(800, "one bank burst");
        dispatch_log = 1'b0;
        if (dispatch_cycles.size() != reads.size())
          fail($sformatf("%0d dispatches in the burst to bank %0d", dispatch_cycles.size(), bank));
        for (int k = 1; k < reads.size(); k++)
          if (dispatch_cycles[k] - dispatch_cycles[0] != reads[k] - reads[0])
            fail($sformatf("command %0d of the burst to bank %0d dispatched %0d cycles after the first, the refusal rule gives %0d",
                           k, bank, dispatch_cycles[k] - dispatch_cycles[0], reads[k] - reads[0]));
      end
      u_ftl.hold_all = 1'b0;
      wait_completions(2000);
    end

    // One hammered bank, completions in order and then shuffled
    u_ftl.delay = 0;
    for (int k = 0; k < 600; k++)
      send(role(POOL_HAMMER) + int'(random() % role(POOL_HAMMER + 1)));
    drain_ingress(4000);
    wait_quiet(2000, "hammered bank in order");
    u_ftl.jitter  = 9;
    u_ftl.shuffle = 1'b1;
    for (int k = 0; k < 8; k++)
      u_ftl.hold_range[pool_range(role(POOL_HAMMER) + 4 * k)] = 1'b1;
    for (int k = 0; k < 1500; k++)
      send(role(POOL_HAMMER) + int'(random() % role(POOL_HAMMER + 1)));
    drain_ingress(6000);
    wait_quiet(2000, "hammered bank");
    freeze_ftl();
    for (int k = 0; k < role(POOL_HAMMER + 1); k++)
      dir_check(pool_range(role(POOL_HAMMER) + k), 0);
    thaw_ftl();
    final_checks();
  endtask

  // THROTTLING AND TAG EXHAUSTION
  task automatic test_throttle();
    int dispatched_before;
    bring_up();
    u_ftl.ready_percent = 40;
    u_ftl.jitter  = 40;
    u_ftl.shuffle = 1'b1;
    local_traffic(1500, 20, 10);
    drain_ingress(10000);
    wait_quiet(2000, "throttled traffic");

    // Every tag outstanding
    u_ftl.ready_percent = 60;
    u_ftl.hold_all = 1'b1;
    local_traffic(TAGS + 60, 0, 0);
    wait_stall(64, 8000, "tag exhaustion");
    if (outstanding != TAGS)
      fail($sformatf("stalled with %0d tags outstanding, expected %0d", outstanding, TAGS));
    dispatched_before = dispatched;
    u_ftl.release_some(-1, 1);
    core_cycles(80);
    if (dispatched - dispatched_before != 1)
      fail($sformatf("%0d dispatches after one completion with every tag out", dispatched - dispatched_before));
    u_ftl.release_some(-1, 5);
    core_cycles(80);
    if (dispatched - dispatched_before != 6 || outstanding != TAGS)
      fail($sformatf("%0d dispatches after six completions, %0d outstanding", dispatched - dispatched_before, outstanding));
    u_ftl.hold_all = 1'b0;
    drain_ingress(8000);
    wait_quiet(4000, "after tag exhaustion");
    freeze_ftl();
    for (int k = 0; k < 8; k++)
      dir_check(pool_range(role(POOL_LOCAL) + 29 * k), 0);
    thaw_ftl();
    final_checks();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int out;
    int incoming;
    logic [31:0] data;
    logic [31:0] inflight_data;
    bit inflight_error;
    bit inflight_aborted;
    bit error;
    bit aborted;
    bring_up();

    // A short core reset under a register write: the write may be lost but
    // must never land after the reset.
    fork
      bus_access(1'b1, REG_IRQ_ENABLE, 32'h0000_002A, inflight_data, inflight_error, inflight_aborted);
    join_none
    wait (u_ahb.data_phase);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    enable_requested = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n    = 1'b1;
    release_cycle = cycle;
    wait (!request);
    repeat (10) @(posedge fab_clk);
    reg_poll(REG_STATUS, 32'h1, 32'h1, 200, "directory clear");
    core_cycles(40);
    reg_expect(REG_IRQ_ENABLE, 32'd0, 32'h7F);
    reg_expect(REG_CTRL, 32'd0, 32'h1);
    bring_up();

    out      = role(ROLE_IDLE);
    incoming = role(ROLE_INCOMING2);

    // Epochs moved away from the owner map
    mig_start(out, 1'b0);
    wait_context(600);
    mig_wait_done();
    settle(out);
    incoming_start(incoming, 2);
    wait_incoming_ack(1000);
    wait_quiet(1000, "incoming migration");
    settle(incoming);

    // Reset in mid-traffic, between clock edges
    u_ftl.delay  = 40;
    u_ftl.jitter = 20;
    local_traffic(2000, 15, 10);
    core_cycles(700);
    if (!ing_ready || !cpl_ready || !peer_link_up)
      fail("ready outputs low before the reset");
    fork
      bus_access(1'b0, REG_ID, 32'd0, inflight_data, inflight_error, inflight_aborted);
    join_none
    wait (u_ahb.data_phase);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    #0.05;
    if (ing_ready || cpl_ready || peer_link_up || peer_rx_credit)
      fail("ready outputs did not fall at the reset edge");
    enable_requested = 1'b0;
    pending.delete();
    while (ing_queue.size() > 150)
      void'(ing_queue.pop_back());
    for (int t = 0; t < TAGS; t++)
      tag_out[t] = 1'b0;
    for (int r = 0; r < RANGES; r++)
      count_of[r] = 0;
    outstanding = 0;
    u_ftl.mark_stale();
    discards      = 0;
    last_dsp_ing  = -1;
    last_fwd_ing  = -1;
    last_dsp_peer = -1;
    tx_second     = 1'b0;

    // Register accesses end with ERROR during the reset
    wait (!request);
    if (!inflight_error)
      fail("access in flight at the core reset did not end with ERROR");
    bus_access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (!error)
      fail("read during the core reset did not end with ERROR");
    bus_access(1'b1, REG_IRQ_ENABLE, 32'd0, data, error, aborted);
    if (!error)
      fail("write during the core reset did not end with ERROR");
    core_cycles(30);

    // Release mid-cycle, with a register access in the first fabric cycle after it
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n    = 1'b1;
    release_cycle = cycle;
    bus_access(1'b0, REG_STATUS, 32'd0, data, error, aborted);
    if (!error)
      fail("access in the first fabric cycle after the core reset was served");
    repeat (8) @(posedge fab_clk);
    reg_expect(REG_ID, ID_VALUE);
    reg_poll(REG_STATUS, 32'h1, 32'h1, 200, "directory clear");
    for (int waited = 0; waited < 4000 && (u_ftl.stale_count() > 0 || cpl_valid); waited++)
      @(posedge core_clk);
    if (u_ftl.stale_count() > 0)
      fail("completions from before the reset were not taken");
    if (discards == 0)
      fail("no completion was discarded");
    reg_expect(REG_DISCARDS, discards, 32'hFFFF);
    reg_expect(REG_IRQ_ENABLE, 32'd0, 32'h7F);

    // Firmware loads the map and the survivor's owners and epochs
    load_namespaces();
    begin
      bit          out_owner;
      logic [15:0] out_epoch;
      logic [15:0] in_epoch_saved;
      out_owner      = owner_peer[out];
      out_epoch      = epoch_of[out];
      in_epoch_saved = epoch_of[incoming];
      load_owner_map(1'b0);
      dir_install(out, 1, out_owner, out_epoch);
      dir_install(incoming, 1, 1'b0, in_epoch_saved);
    end
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_write(REG_IRQ_ENABLE, irq_enable_view);
    enable();

    // Commands meet the reloaded epochs
    peer_send(role_command(ROLE_INCOMING2, 3), epoch_of[incoming], OUT_OK);
    send(role_command(ROLE_IDLE, 1));
    drain_ingress(4000);
    local_traffic(300, 15, 10);
    drain_ingress(4000);
    wait_quiet(2000, "after the core reset");
    final_checks();
  endtask

  // FABRIC RESET
  task automatic test_fab_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int accepted_before;
    int completed_before;
    bring_up();
    u_ftl.delay  = 20;
    u_ftl.jitter = 20;
    local_traffic(2500, 15, 10);
    core_cycles(300);

    // An enabled interrupt pending across the reset. A tag with bits above
    // TAG_W is never outstanding, so it is logged even under traffic.
    u_ftl.inject({32'h0BAD_0300, 16'h0000, 16'h0400});
    for (int waited = 0; waited < 200 && !ahb_irq; waited++)
      @(posedge fab_clk);
    if (!ahb_irq)
      fail("ahb_irq low with the error log interrupt enabled");

    // A write in flight when the fabric reset arrives
    fork
      bus_access(1'b1, REG_IRQ_ENABLE, 32'h0000_005D, data, error, aborted);
    join_none
    repeat (2) @(posedge fab_clk);
    #0.7;
    fab_rst_n = 1'b0;
    accepted_before  = accepted_commands;
    completed_before = completed;
    #0.1;
    if (!ahb_hreadyout || ahb_hresp)
      fail("AHB slave not ready and OKAY at the assertion of the fabric reset");
    repeat (2) @(posedge fab_clk);
    for (int k = 0; k < 10; k++) begin
      @(posedge fab_clk);
      #0.1;
      if (ahb_irq)
        fail("ahb_irq high during the fabric reset");
      if (!ahb_hreadyout || ahb_hresp)
        fail("AHB slave not ready and OKAY during the fabric reset");
    end
    if (accepted_commands == accepted_before || completed == completed_before)
      fail("core traffic stopped during the fabric reset");

    // Release, with an access in the first fabric cycle after it
    #0.9;
    fab_rst_n = 1'b1;
    bus_access(1'b1, REG_IRQ_ENABLE, 32'h0000_0019, data, error, aborted);
    if (error || aborted)
      fail("address phase right after the fabric reset got an ERROR");
    bus_access(1'b0, REG_ID, 32'd0, data, error, aborted);
    if (error || aborted || data != ID_VALUE)
      fail($sformatf("first access after the fabric reset: error %0d, data %h", error, data));
    reg_read(REG_IRQ_ENABLE, data);
    if (!(data[6:0] inside {7'h7F, 7'h5D, 7'h19}))
      fail($sformatf("IRQ_ENABLE %h after writes around the fabric reset", data));
    repeat (8) @(posedge fab_clk);
    if (!ahb_irq)
      fail("ahb_irq did not return after the fabric reset");

    // Shared bus: an address phase at the first or second edge after the release is served.
    // Trials 0 to 3 are good accesses. Trials 4 to 7 are a byte write and an unaligned word
    // read, which must end with the two-cycle ERROR without effect, as an address phase of
    // the same kind outside the reset hold does.
    u_ahb.shared = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] value;
      logic [11:0] addr;
      logic [2:0] size;
      bit write;
      bit bad;
      bit done;
      string kind;
      bad   = trial >= 4;
      write = trial < 2 || trial == 4 || trial == 5;
      value = bad ? 32'h0000_0049 : 32'h0000_0036 + trial;
      addr  = write ? REG_IRQ_ENABLE : REG_ID;
      size  = 3'd2;
      kind  = write ? "write" : "read";
      if (trial == 4 || trial == 5) begin
        size = 3'd0;
        kind = "byte write";
      end
      if (trial >= 6) begin
        addr = REG_ID + 12'd2;
        kind = "unaligned read";
      end
      @(posedge fab_clk);
      #0.9;
      fab_rst_n = 1'b0;
      #0.1;
      if (!ahb_hreadyout || ahb_hresp)
        fail("AHB slave not ready and OKAY at the assertion of the fabric reset, idle bus");
      for (int k = 0; k < 9; k++) begin
        @(posedge fab_clk);
        #0.1;
        if (!ahb_hreadyout || ahb_hresp)
          fail("AHB slave not ready and OKAY during the fabric reset, idle bus");
      end
      #0.8;
      fab_rst_n = 1'b1;
      if (trial % 2 == 1) begin
        @(posedge fab_clk);
        #0.1;
        if (!ahb_hreadyout || ahb_hresp)
          fail("AHB slave not ready and OKAY at the first edge after the fabric reset, idle bus");
      end
      // A bad access uses no bridge, so its data phase is two cycles after the two of the
      // reset hold; a good one crosses to core_clk and back.
      done = 1'b0;
      fork
        begin
          u_ahb.access(write, addr, value, data, error, aborted, size, 0, 1'b1);
          done = 1'b1;
        end
      join_none
      for (int k = 0; k < (bad ? 8 : 200) && !done; k++)
        @(posedge fab_clk);
      #0.1;
      if (!done)
        fail($sformatf("%s at edge %0d after the fabric reset: data phase still open after %0d fab_clk cycles",
                       kind, 1 + trial % 2, bad ? 8 : 200));
      if (aborted || error != bad)
        fail($sformatf("%s at edge %0d after the fabric reset: error %0d, aborted %0d",
                       kind, 1 + trial % 2, error, aborted));
      if (write) begin
        reg_read(REG_IRQ_ENABLE, data);
        if (data[6:0] != (bad ? 7'h37 : value[6:0]))
          fail($sformatf("IRQ_ENABLE %h after a %s of %h at edge %0d after the fabric reset",
                         data, kind, value, 1 + trial % 2));
      end else if (!bad && data != ID_VALUE) begin
        fail($sformatf("ID read at edge %0d after the fabric reset returns %h", 1 + trial % 2, data));
      end
    end
    u_ahb.shared = 1'b0;
    reg_write(REG_IRQ_ENABLE, irq_enable_view);
    reg_expect(REG_IRQ_ENABLE, irq_enable_view, 32'h7F);
    reg_expect(REG_CTRL, 32'd1, 32'h1);
    drain_ingress(10000);
    wait_quiet(4000, "after the fabric reset");
    final_checks();
  endtask


  bit started = 1'b0;

  // WATCHDOG
  initial begin
    #(300_000);
    fail("watchdog: run did not finish in 300 us");
  end

  initial begin
    int value;
    $readmemh("tests/cases/commands.hex", pool);
    $readmemh("tests/cases/roles.hex", roles);
    $readmemh("tests/cases/ns_table.hex", ns_words);
    $readmemh("tests/cases/owner_map.hex", owner_lines);
    $readmemh("tests/cases/probes.hex", probe_lines);
    $readmemh("tests/cases/peer_commands.hex", peer_lines);
    if (roles[ROLE_PER] !== 32'd8)
      fail("tests/cases/roles.hex not read");
    if ($value$plusargs("seed=%d", value))
      seed = seed ^ (value * 32'h2545_F491);
    u_ftl.seed = seed ^ 32'h5A5A_1234;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!(test_name inside {"workload", "vectors", "migrate", "crossing", "partner", "ecc", "races", "throttle", "core_reset", "fab_reset"}))
      fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  // Each run is its own process, which keeps the compiled processes small.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "vectors") begin
      test_vectors();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "migrate") begin
      test_migrate();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "crossing") begin
      test_crossing();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "partner") begin
      test_partner();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      test_ecc();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "races") begin
      test_races();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "throttle") begin
      test_throttle();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      pass();
    end
  end

endmodule
