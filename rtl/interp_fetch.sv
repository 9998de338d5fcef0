module interp_fetch #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      job_valid,
  output logic                      job_ready,
  input  logic                      job_list,
  input  logic [6:0]                job_x,
  input  logic [5:0]                job_y,
  input  logic [3:0]                job_fx,
  input  logic [3:0]                job_fy,
  input  logic [3:0]                job_slot,

  output logic                      rd_en,
  output logic                      rd_list,
  output logic [5:0]                rd_row,
  output logic [1:0]                rd_even_word,
  output logic [1:0]                rd_odd_word,
  input  logic [119:0]              rd_even_data,
  input  logic [119:0]              rd_odd_data,

  output logic                      seg_valid,
  output logic [(LANES+7)*10-1:0]   seg_samples,
  output logic [4:0]                seg_row,
  output logic [1:0]                seg_strip,
  output logic [3:0]                seg_fx,
  output logic [3:0]                seg_fy,
  output logic [3:0]                seg_slot
);

  localparam int STRIPS = (16 + LANES - 1) / LANES;
  localparam int SEGMENT = LANES + 7;

  if (LANES != 4 && LANES != 6) begin : g_lanes_check
    $error("interp_fetch: LANES must be 4 or 6");
  end

  // read sequence state
  logic [5:0] base_row;
  logic [4:0] row;
  logic [1:0] strip;
  logic [2:0] word;
  logic [3:0] offset;
  logic [3:0] fx;
  logic [3:0] fy;
  logic [3:0] slot;
  logic       last_read;
  logic       job_fire;

  assign last_read = rd_en && row == 5'd22 && strip == 2'(STRIPS - 1);
  assign job_ready = !rd_en || last_read;
  assign job_fire = job_valid && job_ready;

  // first word and offset of the footprint
  logic [2:0] job_word;
  logic [3:0] job_offset;

  always_comb begin
    job_word = '0;
    for (int i = 1; i < 8; i++) begin
      if (job_x >= 7'(12 * i)) begin
        job_word = 3'(i);
      end
    end
    job_offset = 4'(job_x - 7'(12 * job_word));
  end

  // next strip start
  logic [4:0] offset_step;
  logic [3:0] next_offset;
  logic [2:0] next_word;

  assign offset_step = 5'(offset) + 5'(LANES);
  assign next_offset = offset_step >= 5'd12 ? 4'(offset_step - 5'd12) : offset_step[3:0];
  assign next_word = offset_step >= 5'd12 ? word + 3'd1 : word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      rd_list <= 1'b0;
      rd_row <= '0;
      base_row <= '0;
      row <= '0;
      strip <= '0;
      word <= '0;
      offset <= '0;
    end else if (job_fire) begin
      rd_en <= 1'b1;
      rd_list <= job_list;
      rd_row <= job_y;
      base_row <= job_y;
      row <= '0;
      strip <= '0;
      word <= job_word;
      offset <= job_offset;
    end else if (last_read) begin
      rd_en <= 1'b0;
    end else if (rd_en && row == 5'd22) begin
      rd_row <= base_row;
      row <= '0;
      strip <= strip + 2'd1;
      word <= next_word;
      offset <= next_offset;
    end else if (rd_en) begin
      rd_row <= rd_row + 6'd1;
      row <= row + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_fire) begin
      fx <= job_fx;
      fy <= job_fy;
      slot <= job_slot;
    end
  end

  // a segment starting in an odd word continues in the next even word
  assign rd_odd_word = word[2:1];
  assign rd_even_word = word[0] ? word[2:1] + 2'd1 : word[2:1];

  // read return
  logic       return_valid;
  logic [3:0] return_offset;
  logic       return_odd_first;
  logic [4:0] return_row;
  logic [1:0] return_strip;
  logic [3:0] return_fx;
  logic [3:0] return_fy;
  logic [3:0] return_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    return_offset <= offset;
    return_odd_first <= word[0];
    return_row <= row;
    return_strip <= strip;
    return_fx <= fx;
    return_fy <= fy;
    return_slot <= slot;
  end

  // sample alignment
  logic [239:0] pair_words;

  assign pair_words = return_odd_first ? {rd_even_data, rd_odd_data} : {rd_odd_data, rd_even_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    seg_samples <= pair_words[10 * return_offset +: SEGMENT * 10];
    seg_row <= return_row;
    seg_strip <= return_strip;
    seg_fx <= return_fx;
    seg_fy <= return_fy;
    seg_slot <= return_slot;
  end

endmodule
