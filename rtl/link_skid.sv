module link_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_free;

  // ready is already high in the last reset cycle, and the mask drops with
  // the reset, so a beat can be taken in the first cycle out of reset
  assign in_ready = ready & ~rst;
  assign accept = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (out_free) begin
      ready <= 1'b1;
      skid_valid <= 1'b0;
      out_valid <= skid_valid | accept;
    end else if (accept) begin
      ready <= 1'b0;
      skid_valid <= 1'b1;
    end
  end

  // data
  // The data registers have no reset and load only on a transfer, so each
  // group runs on a clock gate that opens in exactly those cycles.
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign out_load = out_free & (skid_valid | accept);
  assign skid_load = ~out_free & accept;

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
