module sync_bit #(
  parameter bit HAS_RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // HAS_RESET = 0 gives plain flops, for the reset pins themselves and for
  // handshakes that must follow their source through a reset of their own
  // domain. rst is then tied low.
  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    if (HAS_RESET & rst) begin
      stage_1 <= RESET_VALUE;
      stage_2 <= RESET_VALUE;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
