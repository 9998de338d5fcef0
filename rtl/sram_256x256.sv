// wrapper of a 256x256 prediction macro of the variant with two such macros,
// with the same clock gate and scan bypass as rtl/sram_64x256.sv
module sram_256x256 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    // the macro is clocked only in cycles with its chip enable
    logic gclk;

    clock_gate u_clock_gate (
        .clk     (clk),
        .en      (ce),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    fakeram7_256x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (gclk),
        .ce_in   (ce)
    );

    // no clock edge reaches the macro while its chip enable and scan_en are low;
    // unknown values before reset are left to the four-state check
    edge_enabled: assert property (@(posedge gclk) ce !== 1'b0 || scan_en !== 1'b0)
        else $error("clock edge at the macro without its chip enable");

endmodule
