// Scan enable must settle for ten core_clk periods before any clock edge.
`timescale 1ns/1ps
module ote_scan_enable_check #(
  parameter real PERIOD_NS = 1.111,   // core_clk period of the bench
  parameter int  CYCLES    = 10
) (
  input logic scan_en,
  input logic core_clk,
  input logic fab_clk
);

  // The flow times every path from scan_en over ten core periods on core_clk and into
  // fab_clk, and sign-off holds scan_en constant in both modes. Either clock may rise only
  // once that time has passed since scan_en last changed.
  realtime settle  = CYCLES * PERIOD_NS;
  realtime changed = -1.0e9;
  int      early   = 0;

  always @(scan_en)
    changed = $realtime;

  task automatic check(input string clock);
    if ($realtime - changed < settle) begin
      if (early == 0)
        $display("FAIL scan_en changed at %0.3f ns and %0s rose %0.3f ns later, under %0d core_clk periods (%0.3f ns)",
                 changed, clock, $realtime - changed, CYCLES, settle);
      early++;
    end
  endtask

  always @(posedge core_clk)
    check("core_clk");

  always @(posedge fab_clk)
    check("fab_clk");

endmodule
