`timescale 1ps / 1ps
module ote_bridge_holdoff_tb;

  localparam int CORE_PERIOD    = 1111;
  localparam int FAB_PERIOD     = 2500;
  localparam int PULSE_WIDTH    = 200;
  localparam int ACCESS_TIMEOUT = 200000;
  localparam int SHOWN_FAILURES = 10;

  // CROSSING DELAYS
  // Each delay runs from the launching edge to the synchronizer's first flop with setup
  // included, so the default is the bound of the functional constraints. An arrival on the
  // capturing edge itself misses that edge, which is the pessimistic reading.
  int ready_delay   = CORE_PERIOD;
  int request_delay = CORE_PERIOD;
  int ack_delay     = CORE_PERIOD;

  // SWEEP
  // The access start is placed from 16 ns before to 8 ns after the first core edge in reset,
  // which covers a request taken and acknowledged before the reset as well as one refused
  // at once. The pulse phases place the reset early, mid and late in its core cycle.
  int start_first = -16000;
  int start_last  = 8000;
  int start_step  = 10;
  int pulse_phases [3] = '{50, 450, 850};

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  time  fab_first_rise = FAB_PERIOD / 2;
  time  core_edge = 0;

  always begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    core_edge = $time;
  end

  // The fabric clock restarts at a chosen phase while both sides are idle.
  always begin : fab_clock
    #(fab_first_rise - $time);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  task automatic move_fab_clock(input time first_rise);
    @(negedge fab_clk);
    fab_first_rise = first_rise;
    disable fab_clock;
  endtask

  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  ote_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  ote_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .rst_sync_n (fab_rst_sync_n)
  );

  // FABRIC SIDE
  logic        acc_start = 1'b0;
  logic [11:2] acc_addr  = '0;
  logic        acc_write = 1'b1;
  logic [31:0] acc_wdata = '0;
  logic        acc_done;
  logic        acc_error;
  logic        core_down;
  logic        bridge_req;
  logic [31:0] bridge_wdata;
  logic        bridge_ack_at_fab;
  logic        bridge_ready_at_fab;

  ote_bridge_fab u_bridge_fab (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .acc_start    (acc_start),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .core_down    (core_down),
    .bridge_req   (bridge_req),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack_at_fab),
    .bridge_ready (bridge_ready_at_fab)
  );

  // CROSSING WIRES
  // Transport delays, so every edge arrives however close it follows the one before.
  logic        bridge_req_at_core;
  logic [11:2] bridge_addr_at_core;
  logic        bridge_write_at_core;
  logic [31:0] bridge_wdata_at_core;
  logic        bridge_ack;
  logic        bridge_ready;

  always @(bridge_req) begin
    bridge_req_at_core <= #(request_delay) bridge_req;
  end

  always @(acc_addr or acc_write or bridge_wdata) begin
    bridge_addr_at_core  <= #(request_delay) acc_addr;
    bridge_write_at_core <= #(request_delay) acc_write;
    bridge_wdata_at_core <= #(request_delay) bridge_wdata;
  end

  always @(bridge_ack) begin
    bridge_ack_at_fab <= #(ack_delay) bridge_ack;
  end

  always @(bridge_ready) begin
    bridge_ready_at_fab <= #(ready_delay) bridge_ready;
  end

  // CORE SIDE
  logic        reg_valid;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;

  ote_bridge_core u_bridge_core (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .bridge_req   (bridge_req_at_core),
    .bridge_addr  (bridge_addr_at_core),
    .bridge_write (bridge_write_at_core),
    .bridge_wdata (bridge_wdata_at_core),
    .bridge_ack   (bridge_ack),
    .bridge_ready (bridge_ready),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done)
  );

  // REGISTER FILE
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_valid;
    end
  end

  // TAKES BY THE CORE
  logic [31:0] test_tag   = '0;
  logic [31:0] follow_tag = '0;
  time         reset_edge_at = '1;
  int          takes_before = 0;
  int          takes_after = 0;
  int          follow_takes = 0;
  int          stray_takes = 0;

  always @(posedge core_clk) begin
    #1;
    if (reg_valid) begin
      if (reg_wdata == test_tag && $time > reset_edge_at) begin
        takes_after++;
      end else if (reg_wdata == test_tag) begin
        takes_before++;
      end else if (reg_wdata == follow_tag) begin
        follow_takes++;
      end else begin
        stray_takes++;
      end
    end
  end

  // HOLD-OFF TIMES
  // The core trusts a low request from the first-flop sample one edge before settled rises.
  logic raised = 1'b0;
  time  raise_at = 0;
  time  trust_at = 0;

  always @(posedge bridge_req) begin
    raised   = 1'b1;
    raise_at = $time;
  end

  always @(posedge u_bridge_core.settled) begin
    trust_at = $time - CORE_PERIOD;
  end

  // RESULTS
  int  cases = 0;
  int  held_off = 0;
  int  failures = 0;
  int  failed_cases = 0;
  bit  case_failed;
  bit  have_margin = 1'b0;
  int  worst_margin = 0;
  int  worst_start = 0;
  int  worst_phase = 0;

  function automatic real ns(input longint ps);
    return real'(ps) / 1000.0;
  endfunction

  task automatic fail(input string text, input int start_offset, input int pulse_phase);
    failures++;
    case_failed = 1'b1;
    if (failures <= SHOWN_FAILURES) begin
      $display("BRIDGE HOLDOFF FAIL %s, access start %0.3f ns after the reset edge, pulse %0.3f ns into its cycle",
               text, ns(start_offset), ns(pulse_phase));
    end
  endtask

  task automatic finish_access(input time limit, output bit ended, output bit error);
    ended = 1'b0;
    error = 1'b0;
    while (!ended && $time < limit) begin
      @(posedge fab_clk);
      if (acc_done) begin
        ended = 1'b1;
        error = acc_error;
      end
    end
  endtask

  // ONE CASE
  task automatic run_case(input int start_offset, input int pulse_phase);
    time start_at;
    bit  test_ended;
    bit  test_error;
    bit  follow_ended;
    bit  follow_error;
    bit  test_raised;
    time test_raise_at;
    int  margin;

    // Fresh start
    cases++;
    case_failed   = 1'b0;
    reset_edge_at = '1;
    test_tag      = {8'hA5, cases[23:0]};
    follow_tag    = {8'h5A, cases[23:0]};
    takes_before  = 0;
    takes_after   = 0;
    follow_takes  = 0;
    stray_takes   = 0;
    core_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;
    repeat (3) @(posedge fab_clk);
    #100;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait (bridge_ready);
    repeat (4) @(posedge fab_clk);

    // Phase of the fabric clock
    reset_edge_at = core_edge + 40 * CORE_PERIOD;
    start_at      = reset_edge_at + longint'(start_offset);
    move_fab_clock(start_at - 4 * FAB_PERIOD);
    raised = 1'b0;

    // Core reset pulse and access
    fork
      begin
        #(reset_edge_at - CORE_PERIOD + pulse_phase - $time);
        core_rst_n = 1'b0;
        #(PULSE_WIDTH);
        core_rst_n = 1'b1;
      end
      begin
        #(start_at - FAB_PERIOD + 100 - $time);
        acc_start = 1'b1;
        acc_addr  = test_tag[11:2];
        acc_wdata = test_tag;
        #(FAB_PERIOD);
        acc_start = 1'b0;
      end
      begin
        #(start_at - 1 - $time);
        finish_access(start_at + ACCESS_TIMEOUT, test_ended, test_error);
      end
    join
    test_raised   = raised;
    test_raise_at = raise_at;

    // Core back up
    while ($time < reset_edge_at + 2 * CORE_PERIOD) begin
      @(posedge core_clk);
    end
    wait (bridge_ready);
    do begin
      @(posedge fab_clk);
    end while (core_down);

    // Access right after
    #100;
    acc_start = 1'b1;
    acc_addr  = follow_tag[11:2];
    acc_wdata = follow_tag;
    @(posedge fab_clk);
    #100;
    acc_start = 1'b0;
    finish_access($time + ACCESS_TIMEOUT, follow_ended, follow_error);
    repeat (4) @(posedge core_clk);

    // Checks
    if (!test_ended) begin
      fail("access across the core reset never ended", start_offset, pulse_phase);
    end else if (test_error && takes_after > 0) begin
      fail("core took the request of an access ended with ERROR", start_offset, pulse_phase);
    end else if (!test_error && takes_before + takes_after != 1) begin
      fail($sformatf("access ended OKAY after %0d takes", takes_before + takes_after), start_offset, pulse_phase);
    end else if (takes_before + takes_after > 1) begin
      fail("request taken twice", start_offset, pulse_phase);
    end

    if (!follow_ended) begin
      fail("access after the core reset never ended", start_offset, pulse_phase);
    end else if (follow_error) begin
      fail("access after the core reset ended with ERROR", start_offset, pulse_phase);
    end else if (follow_takes != 1) begin
      fail($sformatf("access after the core reset taken %0d times", follow_takes), start_offset, pulse_phase);
    end

    if (stray_takes > 0) begin
      fail("core took a request that no access sent", start_offset, pulse_phase);
    end

    // Hold-off margin
    if (test_ended && test_error && test_raised) begin
      held_off++;
      margin = int'(longint'(trust_at) - longint'(test_raise_at)) - request_delay;
      if (!have_margin || margin < worst_margin) begin
        have_margin  = 1'b1;
        worst_margin = margin;
        worst_start  = start_offset;
        worst_phase  = pulse_phase;
      end
    end

    if (case_failed) begin
      failed_cases++;
    end
  endtask

  // SWEEP OVER BOTH PHASES
  initial begin
    void'($value$plusargs("ready_delay_ps=%d", ready_delay));
    void'($value$plusargs("request_delay_ps=%d", request_delay));
    void'($value$plusargs("ack_delay_ps=%d", ack_delay));
    void'($value$plusargs("start_first_ps=%d", start_first));
    void'($value$plusargs("start_last_ps=%d", start_last));
    void'($value$plusargs("start_step_ps=%d", start_step));

    for (int start_offset = start_first; start_offset <= start_last; start_offset += start_step) begin
      foreach (pulse_phases[i]) begin
        run_case(start_offset, pulse_phases[i]);
      end
    end

    $display("bridge hold-off: %0d cases, %0d requests held off, crossings %0.3f + %0.3f ns, worst margin %0.3f ns at access start %0.3f ns, pulse %0.3f ns",
             cases, held_off, ns(ready_delay), ns(request_delay), ns(worst_margin), ns(worst_start), ns(worst_phase));
    if (!have_margin) begin
      $display("BRIDGE HOLDOFF FAIL no request was held off, so the sweep missed the hazard");
      $fatal(1);
    end
    if (failures > 0) begin
      $display("BRIDGE HOLDOFF FAIL %0d of %0d cases", failed_cases, cases);
      $fatal(1);
    end
    $display("BRIDGE HOLDOFF PASS");
    $finish;
  end

endmodule
