module tap_filter #(
  parameter int SAMPLE_WIDTH = 10,
  parameter bit SAMPLE_SIGNED = 1'b0,
  parameter int SUM_WIDTH = 18,
  parameter int SHIFT = 2,
  parameter int OFFSET = 0,
  parameter int FIRST_WIDTH = SUM_WIDTH,
  parameter int SECOND_WIDTH = SUM_WIDTH
) (
  input  logic                      clk,
  input  logic [8*SAMPLE_WIDTH-1:0] taps,
  input  logic [3:0]                phase,
  output logic [15:0]               result
);

  localparam int PAIR_WIDTH = SAMPLE_WIDTH + 1;
  localparam int OPERANDS = 16;

  // coefficient magnitudes of phases 0 to 8. Taps 0, 2, 5 and 7 are never
  // positive, and taps 1, 3, 4 and 6 are never negative.
  localparam logic [6:0] MAGNITUDE [9][8] = '{
    '{7'd0, 7'd0, 7'd0,  7'd64, 7'd0,  7'd0,  7'd0, 7'd0},
    '{7'd0, 7'd1, 7'd3,  7'd63, 7'd4,  7'd2,  7'd1, 7'd0},
    '{7'd1, 7'd2, 7'd5,  7'd62, 7'd8,  7'd3,  7'd1, 7'd0},
    '{7'd1, 7'd3, 7'd8,  7'd60, 7'd13, 7'd4,  7'd1, 7'd0},
    '{7'd1, 7'd4, 7'd10, 7'd58, 7'd17, 7'd5,  7'd1, 7'd0},
    '{7'd1, 7'd4, 7'd11, 7'd52, 7'd26, 7'd8,  7'd3, 7'd1},
    '{7'd1, 7'd3, 7'd9,  7'd47, 7'd31, 7'd10, 7'd4, 7'd1},
    '{7'd1, 7'd4, 7'd11, 7'd45, 7'd34, 7'd10, 7'd4, 7'd1},
    '{7'd1, 7'd4, 7'd11, 7'd40, 7'd40, 7'd11, 7'd4, 7'd1}
  };

  // pair q holds taps q and 7 - q
  localparam int PLANES [4] = '{1, 3, 4, 7};
  localparam int FIRST_OPERAND [4] = '{0, 1, 4, 8};

  // inverted planes of negative pairs need 2^plane each, 16 in all
  localparam logic [SUM_WIDTH-1:0] CONSTANT = SUM_WIDTH'(16 + OFFSET);

  // phases above 8 use the mirrored set with the taps of each pair swapped
  logic [3:0] set;
  logic       mirrored;

  assign mirrored = phase > 4'd8;
  assign set = mirrored ? 4'd0 - phase : phase;

  function automatic logic [SUM_WIDTH-1:0] extend(input logic [PAIR_WIDTH-1:0] value);
    if (SAMPLE_SIGNED) begin
      return SUM_WIDTH'(signed'(value));
    end else begin
      return SUM_WIDTH'(value);
    end
  endfunction

  // bit planes from shared pair sums
  logic [SUM_WIDTH-1:0] operand [OPERANDS];

  for (genvar q = 0; q < 4; q++) begin : g_pair
    logic [PAIR_WIDTH-1:0] tap_a;
    logic [PAIR_WIDTH-1:0] tap_b;
    logic [PAIR_WIDTH-1:0] pair_sum;
    logic [PLANES[q]-1:0]  select_a;
    logic [PLANES[q]-1:0]  select_b;

    if (SAMPLE_SIGNED) begin : g_signed
      assign tap_a = PAIR_WIDTH'(signed'(taps[q*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
      assign tap_b = PAIR_WIDTH'(signed'(taps[(7-q)*SAMPLE_WIDTH +: SAMPLE_WIDTH]));
    end else begin : g_unsigned
      assign tap_a = PAIR_WIDTH'(taps[q*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
      assign tap_b = PAIR_WIDTH'(taps[(7-q)*SAMPLE_WIDTH +: SAMPLE_WIDTH]);
    end

    assign pair_sum = tap_a + tap_b;
    assign select_a = PLANES[q]'(mirrored ? MAGNITUDE[set][7-q] : MAGNITUDE[set][q]);
    assign select_b = PLANES[q]'(mirrored ? MAGNITUDE[set][q] : MAGNITUDE[set][7-q]);

    for (genvar j = 0; j < PLANES[q]; j++) begin : g_plane
      logic [PAIR_WIDTH-1:0] term;

      always_comb begin
        case ({select_a[j], select_b[j]})
          2'b11:   term = pair_sum;
          2'b10:   term = tap_a;
          2'b01:   term = tap_b;
          default: term = '0;
        endcase
      end

      if (q == 0 || q == 2) begin : g_negative
        assign operand[FIRST_OPERAND[q] + j] = ~extend(term) << j;
      end else begin : g_positive
        assign operand[FIRST_OPERAND[q] + j] = extend(term) << j;
      end
    end
  end

  assign operand[15] = CONSTANT;

  // two halves of the bit planes, each summed and registered; the final add
  // follows the register and feeds the reader's own register. A half is
  // registered in FIRST_WIDTH bits, signed, or SECOND_WIDTH bits, unsigned,
  // where its range is known to be smaller than SUM_WIDTH, so that no
  // register bit is constant or a copy of another.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_WIDTH-1:0] first_half;
  logic [SUM_WIDTH-1:0] second_half;
  logic [SUM_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FIRST_WIDTH-1:0] first_sum;
  logic [SECOND_WIDTH-1:0] second_sum;

  always_comb begin
    first_half = '0;
    second_half = '0;
    for (int i = 0; i < OPERANDS / 2; i++) begin
      first_half = first_half + operand[i];
      second_half = second_half + operand[OPERANDS / 2 + i];
    end
  end

  always_ff @(posedge clk) begin
    first_sum <= first_half[FIRST_WIDTH-1:0];
    second_sum <= second_half[SECOND_WIDTH-1:0];
  end

  // bits below SHIFT only carry into the result
  assign total = SUM_WIDTH'(signed'(first_sum)) + SUM_WIDTH'(second_sum);
  assign result = total[SHIFT +: 16];

endmodule
