// Core side of the register bridge with a six-cycle hold-off, a deliberate fault for the bridge hold-off check.
module ote_bridge_core (
  input  logic        clk,
  input  logic        rst_n,

  // FROM AND TO THE FABRIC SIDE
  input  logic        bridge_req,     // fab_clk
  input  logic [11:2] bridge_addr,    // fab_clk, held while bridge_req is high
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic        bridge_ready,   // out of reset and past the first request low

  // REGISTER ACCESS
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done
);

  // REQUEST SYNCHRONIZER
  logic req_sync;

  ote_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  // A low request is trusted only from the sample of u_req_sync's first flop at the fifth
  // edge out of reset, six cycles (6.67 ns) after the edge where bridge_ready fell. The
  // fabric side can still raise a request up to two fab_clk cycles (5.0 ns) after the fall
  // reaches its synchronizer's first flop, so the hold-off holds only while the bridge_ready
  // and bridge_req crossings take less than 1.67 ns together. The functional constraints
  // allow 2.22 ns.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = settle_count == SETTLE_CYCLES;

  // HANDSHAKE
  logic busy;
  logic take;
  logic ready_next;
  logic busy_next;
  logic ack_next;

  assign take = bridge_ready && !busy && !bridge_ack && req_sync;

  always_comb begin
    ready_next = bridge_ready || (settled && !req_sync);

    busy_next = busy;
    if (take) begin
      busy_next = 1'b1;
    end else if (reg_done) begin
      busy_next = 1'b0;
    end

    // The acknowledge rises only while the request is still seen high, so one left
    // over from a request dropped by a fabric reset ends within three core cycles of
    // the drop. The fabric side first samples it two fabric cycles after the drop.
    ack_next = bridge_ack;
    if (busy && reg_done && req_sync) begin
      ack_next = 1'b1;
    end else if (!req_sync) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_ready <= 1'b0;
      busy         <= 1'b0;
      bridge_ack   <= 1'b0;
      reg_valid    <= 1'b0;
    end else begin
      bridge_ready <= ready_next;
      busy         <= busy_next;
      bridge_ack   <= ack_next;
      reg_valid    <= take;
    end
  end

  // CAPTURE OF THE HELD FIELDS
  always_ff @(posedge clk) begin
    if (take) begin
      reg_addr  <= bridge_addr;
      reg_write <= bridge_write;
      reg_wdata <= bridge_wdata;
    end
  end

endmodule
