// AHB-Lite slave for the register space, word accesses only.
module ote_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,         // synchronized fabric reset
  input  logic        pin_rst_n,     // fab_rst_n pin

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // BRIDGE
  output logic        acc_start,     // first data-phase cycle
  output logic [11:2] acc_addr,      // held until the next address phase
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata,
  input  logic        core_down,

  // INTERRUPT FROM THE CORE
  input  logic        core_irq
);

  // ADDRESS PHASE
  logic ready_q;
  logic held;
  logic held_bad;
  logic addr_phase;
  logic bad_access;

  assign addr_phase = ahb_hreadyout && ahb_hsel && ahb_htrans[1] && ahb_hready;

  // Other sizes, unaligned addresses and accesses while the core is known to be in
  // reset go straight to ERROR without using the bridge.
  assign bad_access = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) || core_down;

  always_ff @(posedge clk) begin
    if (addr_phase) begin
      acc_addr  <= ahb_haddr[11:2];
      acc_write <= ahb_hwrite;
      held_bad  <= bad_access;
    end
  end

  // ADDRESS PHASE IN THE RESET HOLD
  // The synchronized reset holds the response flops for two edges after fab_rst_n rises, and
  // an address phase can be taken at either edge. held records it and extends its data phase,
  // and the access starts at the first edge out of reset. held clears with the pin: the bus
  // selects the block only while fab_rst_n is high, so an address phase is never sampled at
  // an edge close to the pin's release, and held's D input is low at such an edge.
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      held <= 1'b0;
    end else begin
      held <= !rst_n && (held || addr_phase);
    end
  end

  // RESPONSE STATE
  // The response flops double as the state (ready_q, hresp): 10 idle, 00 wait,
  // 01 first error cycle, 11 second error cycle.
  logic wait_state;
  logic error_first;

  assign wait_state  = !ready_q && !ahb_hresp;
  assign error_first = !ready_q && ahb_hresp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b1;
      ahb_hresp <= 1'b0;
      acc_start <= 1'b0;
    end else begin
      acc_start <= held ? !held_bad : addr_phase && !bad_access;

      if (held) begin
        ready_q   <= 1'b0;
        ahb_hresp <= held_bad;
      end else if (error_first) begin
        ready_q <= 1'b1;
      end else if (wait_state) begin
        if (acc_done) begin
          ready_q   <= !acc_error;
          ahb_hresp <= acc_error;
        end
      end else if (addr_phase) begin
        ready_q   <= 1'b0;
        ahb_hresp <= bad_access;
      end else begin
        ahb_hresp <= 1'b0;
      end
    end
  end

  // HREADYOUT is high in reset and low while an address phase taken in the reset hold waits.
  assign ahb_hreadyout = !held && (ready_q || !rst_n);

  // READ DATA
  // The core holds its read data until the acknowledge, and acc_done follows the
  // synchronized acknowledge, so the capture is safe.
  always_ff @(posedge clk) begin
    if (wait_state && acc_done && !acc_error) begin
      ahb_hrdata <= acc_rdata;
    end
  end

  assign acc_wdata = ahb_hwdata;

  // INTERRUPT
  ote_sync u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (ahb_irq)
  );

endmodule
