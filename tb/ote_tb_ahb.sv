// AHB-Lite master for single word transfers, with a second slave on the bus.
module ote_tb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // The other slave holds the bus in its data phase for other_wait cycles. On a shared bus
  // HREADY is the ready of the slave in the data phase: low while the other slave waits, the
  // DUT's HREADYOUT while a data phase to the DUT is pending, and high otherwise.
  logic other_wait = 1'b0;
  bit   data_phase = 1'b0;   // a transfer to the DUT is in its data phase
  bit   error_seen = 1'b0;
  bit   shared     = 1'b0;
  int   errors     = 0;
  int   transfers  = 0;

  assign hready = shared ? (hreadyout || !data_phase) && !other_wait : (hreadyout && !other_wait);

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL AHB: %s (time %0t)", text, $time);
    $error("AHB: %s", text);
  endtask

  // Returns aborted when the fabric reset cuts the transfer short.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit aborted,
                        input logic [2:0] size = 3'd2, input int other_cycles = 0, input bit now = 1'b0);
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    if (!rst_n) begin
      aborted = 1'b1;
      return;
    end

    // Transfer to the other slave, whose data phase stalls ours
    if (other_cycles > 0) begin
      @(posedge clk);
      hsel   <= 1'b0;
      htrans <= NONSEQ;
      haddr  <= 12'hF00;
      hwrite <= 1'b0;
      do @(posedge clk); while (!hready && rst_n);
      other_wait <= 1'b1;
    end

    // Address phase, from the next edge or from now
    if (other_cycles == 0 && !now)
      @(posedge clk);
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= addr;
    hwrite <= write;
    hsize  <= size;
    if (other_cycles > 0) begin
      repeat (other_cycles) @(posedge clk);
      other_wait <= 1'b0;
    end
    do begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        aborted = 1'b1;
        release_bus();
        return;
      end
    end while (!hready);

    // Data phase
    hsel   <= 1'b0;
    htrans <= IDLE;
    hwdata <= write ? wdata : 32'hDEAD_BEEF;
    data_phase = 1'b1;
    error_seen = 1'b0;
    do begin
      @(posedge clk or negedge rst_n);
      if (!rst_n) begin
        aborted = 1'b1;
        release_bus();
        return;
      end
      if (hresp && !hreadyout)
        error_seen = 1'b1;
      if (armed && hresp && hreadyout && !error_seen)
        fail("ERROR response without its first cycle");
      if (armed && error_seen && !hresp)
        fail("ERROR response dropped after its first cycle");
    end while (!hreadyout);
    rdata = hrdata;
    error = hresp;
    data_phase = 1'b0;
    transfers++;
    if (error)
      errors++;
  endtask

  task automatic release_bus();
    hsel       <= 1'b0;
    htrans     <= IDLE;
    other_wait <= 1'b0;
    data_phase = 1'b0;
  endtask

  // IDLE BUS
  // With no transfer in its data phase the slave answers ready and OKAY.
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || data_phase)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (armed && idle_cycles > 2 && !hreadyout)
      fail("HREADYOUT low with no transfer");
    if (armed && idle_cycles > 2 && hresp)
      fail("HRESP high with no transfer");
  end

endmodule
