module interp_filter #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [(LANES+7)*10-1:0] in_samples,
  input  logic [4:0]              in_row,
  input  logic [1:0]              in_strip,
  input  logic [3:0]              in_fx,
  input  logic [3:0]              in_fy,
  input  logic [3:0]              in_slot,

  output logic                    out_valid,
  output logic [LANES*16-1:0]     out_samples,
  output logic [3:0]              out_row,
  output logic [1:0]              out_strip,
  output logic [3:0]              out_slot
);

  // horizontal filters
  // The first half of the planes lies between -32,752 and +14,306 for any
  // samples, and the second, at most 80 x 1023 + 16 by the coefficient
  // table, below 2^17, so their registers are 16 bits signed and 17 bits.
  logic [15:0] horizontal [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_horizontal
    tap_filter #(
      .SAMPLE_WIDTH  (10),
      .SAMPLE_SIGNED (1'b0),
      .SUM_WIDTH     (18),
      .SHIFT         (2),
      .OFFSET        (0),
      .FIRST_WIDTH   (16),
      .SECOND_WIDTH  (17)
    ) u_tap_filter (
      .clk    (clk),
      .taps   (in_samples[lane*10 +: 80]),
      .phase  (in_fx),
      .result (horizontal[lane])
    );
  end

  logic       horizontal_valid;
  logic [4:0] horizontal_row;
  logic [1:0] horizontal_strip;
  logic [3:0] horizontal_fy;
  logic [3:0] horizontal_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    horizontal_row <= in_row;
    horizontal_strip <= in_strip;
    horizontal_fy <= in_fy;
    horizontal_slot <= in_slot;
  end

  // last eight rows of the strip, row 0 newest
  logic                    buffer_clk;
  logic [LANES*16-1:0]     row_buffer [8];
  logic [LANES*16-1:0]     horizontal_row_data;

  clock_gate u_buffer_gate (
    .clk     (clk),
    .en      (horizontal_valid | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_data
    assign horizontal_row_data[lane*16 +: 16] = horizontal[lane];
  end

  always_ff @(posedge buffer_clk) begin
    row_buffer[0] <= horizontal_row_data;
    for (int i = 1; i < 8; i++) begin
      row_buffer[i] <= row_buffer[i-1];
    end
  end

  // rows 7 to 22 of a strip give output rows 0 to 15
  logic       vertical_valid;
  logic [3:0] vertical_row;
  logic [1:0] vertical_strip;
  logic [3:0] vertical_fy;
  logic [3:0] vertical_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      vertical_valid <= 1'b0;
    end else begin
      vertical_valid <= horizontal_valid && horizontal_row >= 5'd7;
    end
  end

  always_ff @(posedge clk) begin
    vertical_row <= 4'(horizontal_row - 5'd7);
    vertical_strip <= horizontal_strip;
    vertical_fy <= horizontal_fy;
    vertical_slot <= horizontal_slot;
  end

  // vertical filters, tap 0 oldest
  logic [15:0] vertical [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_vertical
    logic [127:0] column;

    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      assign column[tap*16 +: 16] = row_buffer[7-tap][lane*16 +: 16];
    end

    tap_filter #(
      .SAMPLE_WIDTH  (16),
      .SAMPLE_SIGNED (1'b1),
      .SUM_WIDTH     (22),
      .SHIFT         (6),
      .OFFSET        (-8192 * 64)
    ) u_tap_filter (
      .clk    (clk),
      .taps   (column),
      .phase  (vertical_fy),
      .result (vertical[lane])
    );
  end

  logic       partial_valid;
  logic [3:0] partial_row;
  logic [1:0] partial_strip;
  logic [3:0] partial_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= vertical_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_row <= vertical_row;
    partial_strip <= vertical_strip;
    partial_slot <= vertical_slot;
  end

  // output samples, already offset by -8192
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_samples[lane*16 +: 16] <= vertical[lane];
    end
    out_row <= partial_row;
    out_strip <= partial_strip;
    out_slot <= partial_slot;
  end

endmodule
