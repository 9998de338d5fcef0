module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro is clocked only in cycles with its chip enable
  logic gclk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // no clock edge reaches the macro while its chip enable and scan_en are low;
  // unknown values before reset are left to the four-state check
  edge_enabled: assert property (@(posedge gclk) ce !== 1'b0 || scan_en !== 1'b0)
      else $error("clock edge at the macro without its chip enable");

endmodule
