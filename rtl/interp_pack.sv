module interp_pack #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [LANES*16-1:0] in_samples,
  input  logic [3:0]          in_row,
  input  logic [1:0]          in_strip,
  input  logic [3:0]          in_slot,

  output logic                pw_valid,
  output logic [3:0]          pw_slot,
  output logic [3:0]          pw_index,
  output logic [255:0]        pw_data,

  output logic                block_done,
  output logic [3:0]          block_done_slot
);

  if (LANES != 4 && LANES != 6) begin : g_lanes_check
    $error("interp_pack: LANES must be 4 or 6");
  end

  logic       word_end;
  logic       pack_clk;

  assign word_end = in_valid && in_row[1:0] == 2'd3;

  if (LANES == 4) begin : g_four
    // each strip is one column of 4x4 words, assembled in the write register
    clock_gate u_pack_gate (
      .clk     (clk),
      .en      (in_valid | rst),
      .scan_en (scan_en),
      .gclk    (pack_clk)
    );

    // Written row by row with constant slices, because a part-select
    // with a variable base on the left-hand side was read differently by
    // two of the tools.
    always_ff @(posedge pack_clk) begin
      case (in_row[1:0])
        2'd0:    pw_data[63:0] <= in_samples;
        2'd1:    pw_data[127:64] <= in_samples;
        2'd2:    pw_data[191:128] <= in_samples;
        default: pw_data[255:192] <= in_samples;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pw_valid <= 1'b0;
        pw_slot <= '0;
        pw_index <= '0;
        block_done <= 1'b0;
        block_done_slot <= '0;
      end else begin
        pw_valid <= word_end;
        block_done <= word_end && in_row == 4'd15 && in_strip == 2'd3;
        if (word_end) begin
          pw_slot <= in_slot;
          pw_index <= {in_row[3:2], in_strip};
          block_done_slot <= in_slot;
        end
      end
    end
  end else begin : g_six
    // Word column 1 takes columns 4 and 5 from strip 0 and columns 6 and 7
    // from strip 1, so strip 0 parks its last two lanes for all 16 rows.
    logic [31:0]  parked [16];
    logic [63:0]  first_row;
    logic [63:0]  second_row;
    logic [191:0] first_word;
    logic [255:0] second_word;
    logic         second_pending;
    logic [1:0]   second_block_row;
    logic [3:0]   second_slot;
    logic [1:0]   first_column;
    logic         write_clk;

    clock_gate u_pack_gate (
      .clk     (clk),
      .en      (in_valid | rst),
      .scan_en (scan_en),
      .gclk    (pack_clk)
    );

    clock_gate u_write_gate (
      .clk     (clk),
      .en      (word_end | second_pending | rst),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_comb begin
      case (in_strip)
        2'd0:    first_row = in_samples[63:0];
        2'd1:    first_row = {in_samples[31:0], parked[15]};
        default: first_row = in_samples[63:0];
      endcase
      second_row = in_samples[95:32];
      case (in_strip)
        2'd0:    first_column = 2'd0;
        2'd1:    first_column = 2'd1;
        default: first_column = 2'd3;
      endcase
    end

    // parking shifts in strip 0 and out in strip 1
    always_ff @(posedge pack_clk) begin
      if (in_valid && in_strip != 2'd2) begin
        parked[0] <= in_samples[95:64];
        for (int i = 1; i < 16; i++) begin
          parked[i] <= parked[i-1];
        end
      end
    end

    always_ff @(posedge pack_clk) begin
      case (in_row[1:0])
        2'd0: begin
          first_word[63:0] <= first_row;
          second_word[63:0] <= second_row;
        end
        2'd1: begin
          first_word[127:64] <= first_row;
          second_word[127:64] <= second_row;
        end
        2'd2: begin
          first_word[191:128] <= first_row;
          second_word[191:128] <= second_row;
        end
        default: begin
          second_word[255:192] <= second_row;
        end
      endcase
    end

    // the second word of strip 1 follows one cycle later
    always_ff @(posedge write_clk) begin
      if (second_pending) begin
        pw_data <= second_word;
      end else begin
        pw_data <= {first_row, first_word};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pending <= 1'b0;
        second_block_row <= '0;
        second_slot <= '0;
        pw_valid <= 1'b0;
        pw_slot <= '0;
        pw_index <= '0;
        block_done <= 1'b0;
        block_done_slot <= '0;
      end else begin
        second_pending <= word_end && in_strip == 2'd1;
        pw_valid <= word_end || second_pending;
        block_done <= word_end && in_row == 4'd15 && in_strip == 2'd2;
        if (word_end) begin
          second_block_row <= in_row[3:2];
          second_slot <= in_slot;
          block_done_slot <= in_slot;
        end
        if (second_pending) begin
          pw_slot <= second_slot;
          pw_index <= {second_block_row, 2'd2};
        end else if (word_end) begin
          pw_slot <= in_slot;
          pw_index <= {in_row[3:2], first_column};
        end
      end
    end
  end

endmodule
