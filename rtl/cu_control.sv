module cu_control #(
  parameter int RANK_LATENCY = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  input  logic [23:0] limit_cost,
  input  logic        limit_refine,
  input  logic        limits_ready,

  output logic [1:0]  grant_valid,
  output logic [9:0]  grant_count_l0,
  output logic [9:0]  grant_count_l1,
  input  logic [1:0]  filled,

  output logic        job_valid,
  input  logic        job_ready,
  output logic        job_list,
  output logic [6:0]  job_x,
  output logic [5:0]  job_y,
  output logic [3:0]  job_fx,
  output logic [3:0]  job_fy,
  output logic [3:0]  job_slot,
  input  logic        block_done,
  input  logic [3:0]  block_done_slot,

  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [3:0]  pair_slot0,
  output logic [3:0]  pair_slot1,
  output logic [16:0] pair_rate,
  output logic [4:0]  pair_index,
  output logic        pair_buf,
  output logic [23:0] cu_limit,
  output logic        rank_clear,
  input  logic        done_valid,
  input  logic [4:0]  done_index,
  input  logic        rank_best_valid,
  input  logic [4:0]  rank_best_index,

  input  logic [1:0]  orig_full,
  output logic [1:0]  orig_release,

  output logic        cu_end_valid,
  input  logic        cu_end_ready,
  output logic [4:0]  cu_end_base,
  output logic [7:0]  cu_end_number,

  output logic        ev_cu_done,
  output logic        ev_refine_win,
  output logic        ev_vector_outside,
  output logic        ev_descriptor_drop
);

  localparam logic [1:0] LIST_IDLE = 2'd0;
  localparam logic [1:0] LIST_GRANT = 2'd1;
  localparam logic [1:0] LIST_FILL = 2'd2;
  localparam logic [1:0] LIST_READY = 2'd3;

  localparam logic [3:0] PREP_SUM = 4'd0;
  localparam logic [3:0] PREP_AVERAGE = 4'd1;
  localparam logic [3:0] PREP_RANGE = 4'd2;
  localparam logic [3:0] PREP_COMPARE = 4'd3;
  localparam logic [3:0] PREP_BLOCKS = 4'd13;

  localparam logic [2:0] RANK_WAIT = 3'(RANK_LATENCY);
  localparam logic [2:0] RANK_DONE_WAIT = 3'(RANK_LATENCY - 1);

  typedef enum logic [2:0] {
    IP_WAIT,
    IP_L0,
    IP_L1,
    IP_WINNER,
    IP_REFINE
  } ip_state_t;

  typedef enum logic [1:0] {
    EV_WAIT,
    EV_RUN,
    EV_END
  } ev_state_t;

  // window tests, bit 0 for offset -4, bit 1 for 0, bit 2 for +4
  function automatic logic [2:0] x_range(input logic [15:0] mv);
    logic signed [15:0] v;
    logic [2:0] ok;
    v = signed'(mv);
    ok[0] = v >= -16'sd588 && v <= 16'sd595;
    ok[1] = v >= -16'sd592 && v <= 16'sd591;
    ok[2] = v >= -16'sd596 && v <= 16'sd587;
    return ok;
  endfunction

  function automatic logic [2:0] y_range(input logic [15:0] mv);
    logic signed [15:0] v;
    logic [2:0] ok;
    v = signed'(mv);
    ok[0] = v >= -16'sd332 && v <= 16'sd339;
    ok[1] = v >= -16'sd336 && v <= 16'sd335;
    ok[2] = v >= -16'sd340 && v <= 16'sd331;
    return ok;
  endfunction

  // block job fields {x, y, fx, fy}, valid for inside vectors
  function automatic logic [20:0] job_fields(input logic [13:0] mv_x, input logic [9:0] mv_y,
                                             input logic [6:0] col_x, input logic [5:0] col_y);
    logic [9:0] column;
    logic [6:0] x;
    logic [5:0] y;
    column = {3'b000, col_x} + mv_x[13:4] - 10'd3;
    if (column[9]) begin
      x = column[6:0] + 7'd96;
    end else if (column >= 10'd96) begin
      x = column[6:0] - 7'd96;
    end else begin
      x = column[6:0];
    end
    y = col_y + mv_y[9:4] - 6'd3;
    return {x, y, mv_x[3:0], mv_y[3:0]};
  endfunction

  // b - a as 0, +4, -4 or other
  function automatic logic [1:0] step_class(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] d;
    d = {b[15], b} - {a[15], a};
    if (d == 17'd0) begin
      return 2'd0;
    end else if (d == 17'd4) begin
      return 2'd1;
    end else if (d == 17'h1fffc) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  function automatic logic [3:0] reverse_step(input logic [3:0] step);
    logic [3:0] r;
    for (int c = 0; c < 2; c++) begin
      case (step[2*c +: 2])
        2'd1: r[2*c +: 2] = 2'd2;
        2'd2: r[2*c +: 2] = 2'd1;
        default: r[2*c +: 2] = step[2*c +: 2];
      endcase
    end
    return r;
  endfunction

  // neighbour k reached by a step {dy class, dx class}
  function automatic logic [7:0] neighbour_hit(input logic [3:0] step);
    logic [7:0] hit;
    hit = 8'd0;
    case (step)
      4'b1010: hit[0] = 1'b1;
      4'b1000: hit[1] = 1'b1;
      4'b1001: hit[2] = 1'b1;
      4'b0010: hit[3] = 1'b1;
      4'b0001: hit[4] = 1'b1;
      4'b0110: hit[5] = 1'b1;
      4'b0100: hit[6] = 1'b1;
      4'b0101: hit[7] = 1'b1;
      default: hit = 8'd0;
    endcase
    return hit;
  endfunction

  // unordered vector pairs of a list, numbered 0 to 9
  function automatic int pair_number(input int a, input int b);
    int lo;
    int hi;
    lo = a < b ? a : b;
    hi = a < b ? b : a;
    return lo * 4 - lo * (lo - 1) / 2 + hi - lo - 1;
  endfunction

  function automatic logic [5:0] pair_members(input logic [3:0] q);
    case (q)
      4'd0: return {3'd0, 3'd1};
      4'd1: return {3'd0, 3'd2};
      4'd2: return {3'd0, 3'd3};
      4'd3: return {3'd0, 3'd4};
      4'd4: return {3'd1, 3'd2};
      4'd5: return {3'd1, 3'd3};
      4'd6: return {3'd1, 3'd4};
      4'd7: return {3'd2, 3'd3};
      4'd8: return {3'd2, 3'd4};
      default: return {3'd3, 3'd4};
    endcase
  endfunction

  // dx and dy of neighbour k, -1, 0 or +1 in quarter samples
  function automatic logic [1:0] neighbour_dx(input logic [2:0] k);
    case (k)
      3'd0, 3'd3, 3'd5: return 2'b11;
      3'd1, 3'd6: return 2'b00;
      default: return 2'b01;
    endcase
  endfunction

  function automatic logic [1:0] neighbour_dy(input logic [2:0] k);
    case (k)
      3'd0, 3'd1, 3'd2: return 2'b11;
      3'd3, 3'd4: return 2'b00;
      default: return 2'b01;
    endcase
  endfunction

  // vector table, two CU entries
  logic        open;
  logic [7:0]  in_count;
  logic [1:0]  ent_valid;
  logic [1:0]  ent_prepared;
  logic [7:0]  ent_cu [2];
  logic [2:0]  ent_received [2][2];
  logic [1:0]  ent_released [2];
  logic [4:0]  ent_assigned [2][2];

  logic [9:0]  ent_words [2][2];
  logic [6:0]  ent_col_x [2];
  logic [5:0]  ent_col_y [2];
  logic [23:0] ent_limit [2];
  logic        ent_refine [2];
  logic [15:0] ent_merge_rate [2];
  logic [15:0] ent_amvp_rate [2];
  logic [7:0]  ent_pick [2];
  logic [1:0]  ent_defined [2];
  logic        ent_pairwise [2];
  logic        ent_has_pairs [2];
  logic [3:0]  ent_ok [2][2];
  logic [4:0]  ent_block [2][2];
  logic [4:0]  ent_used [2][2];
  logic [2:0]  ent_rep [2][2][5];
  logic [2:0]  ent_slot [2][2][5];
  logic [9:0]  ent_equal_l0 [2];
  logic [3:0]  ent_step_l1 [2][10];

  logic [15:0] vec_x [2][5];
  logic [15:0] vec_y [2][5];
  logic [15:0] vec_rate [2][2][4];
  logic [20:0] vec_job [2][2][5];
  logic [4:0]  vec_inside [2][2];
  logic [2:0]  vec_x_ok [2][5];
  logic [2:0]  vec_y_ok [2][5];

  // intake and prepare
  logic [2:0]  in_x_ok;
  logic [2:0]  in_y_ok;
  logic        in_inside;

  logic        prep_busy;
  logic [3:0]  prep_step;
  logic        prep_entry;
  logic [16:0] prep_sum_x [2];
  logic [16:0] prep_sum_y [2];
  logic [1:0]  prep_defined;

  logic [1:0]  pick_first [2];
  logic [1:0]  pick_second [2];
  logic [16:0] sum_x [2];
  logic [16:0] sum_y [2];
  logic [1:0]  sum_defined;
  logic [16:0] round_x [2];
  logic [16:0] round_y [2];
  logic [15:0] average_x [2];
  logic [15:0] average_y [2];
  logic [1:0]  average_inside;
  logic [20:0] average_job [2];
  logic [3:0]  compare_q;
  logic [2:0]  compare_a;
  logic [2:0]  compare_b;
  logic [15:0] compare_x [2][8];
  logic [15:0] compare_y [2][8];
  logic        compare_equal_l0;
  logic [3:0]  compare_step_l1;
  logic [3:0]  block_ok [2];
  logic [4:0]  block_used [2];
  logic [2:0]  block_rep [2][5];
  logic [4:0]  block_own [2];
  logic        block_same;

  logic        in_entry;
  logic [1:0]  in_kind;
  logic        in_list;
  logic [2:0]  in_index;
  logic        in_fire;
  logic        header_fire;
  logic        vector_fire;
  logic        vector_keep;
  logic        pairwise_fire;

  // list locks
  logic [1:0]  list_state [2];
  logic [7:0]  list_holder [2];
  logic [7:0]  list_next [2];
  logic [3:0]  list_pending [2];
  logic [1:0]  list_jobs_done;
  logic [1:0]  grant_fire;
  logic [1:0]  release_fire;

  // block schedule
  ip_state_t   ip_state;
  logic [7:0]  ip_count;
  logic [3:0]  ip_item;
  logic        ip_entry;
  logic        ip_list;
  logic        ip_cu_ready;
  logic        ip_list_ok;
  logic [7:0]  ip_blocks;
  logic [20:0] ip_jobs [8];
  logic        ip_item_end;
  logic        ip_item_block;
  logic        ip_job_free;
  logic        ip_slot_free;
  logic [3:0]  ip_free_slot;
  logic        ip_active;
  logic        ip_step;
  logic        ip_refine;
  logic        ip_winner_ready;
  logic [1:0]  ip_list_done;
  logic        job_load;
  logic [20:0] refine_job;
  logic [2:0]  refine_slot [8];
  logic [7:0]  refine_alloc;

  // pair schedule
  ev_state_t   ev_state;
  logic [7:0]  ev_count;
  logic        ev_entry;
  logic        ev_cu_ready;
  logic        ev_start;
  logic [4:0]  scan_p;
  logic [1:0]  scan_i;
  logic [1:0]  scan_j;
  logic [2:0]  scan_k;
  logic        scan_first;
  logic        scan_pairwise;
  logic        scan_refine;
  logic        scan_costable;
  logic        scan_assigned;
  logic        scan_active;
  logic        scan_load;
  logic        scan_step;
  logic [3:0]  scan_slot0;
  logic [3:0]  scan_slot1;
  logic [16:0] scan_rate;
  logic        cand_valid;
  logic [3:0]  cand_slot0;
  logic [3:0]  cand_slot1;
  logic [16:0] cand_rate;
  logic [4:0]  cand_index;
  logic [15:0] slot_ready;
  logic        cand_go;
  logic        cand_free;
  logic [4:0]  pairs_issued;
  logic [4:0]  pairs_done;
  logic [2:0]  rank_settle;
  logic        pairs_idle;
  logic        first_complete;
  logic        all_complete;
  logic        cu_end_start;
  logic        cu_end_fire;

  // winner and refinement neighbours
  logic [2:0]  win_stage;
  logic        win_valid;
  logic [4:0]  win_index;
  logic        win_go;
  logic [2:0]  win_l0;
  logic [2:0]  win_l1;
  logic        win_l0_match;
  logic        win_average_match;
  logic [2:0]  win_slot0;
  logic        win_hold;
  logic [2:0]  win_x_ok [8];
  logic [2:0]  win_y_ok [8];
  logic [2:0]  win_slots [8];
  logic [20:0] win_jobs [8];
  logic        win_free;
  logic [20:0] win_job;
  logic [7:0]  refine_mask;
  logic [16:0] refine_rate;
  logic        refine_known;
  logic [7:0]  refine_skip;
  logic [2:0]  done_k;

  // slot board
  logic [15:0] slot_busy;
  logic [15:0] slot_written;
  logic [15:0] slot_owner;
  logic [15:0] slot_refine;
  logic        slot_any_l0;
  logic [2:0]  slot_free_l0;
  logic        slot_any_l1;
  logic [2:0]  slot_free_l1;
  logic [15:0] release_first;
  logic [15:0] release_refine;
  logic [15:0] release_winner;
  logic [15:0] release_mask;

  logic        unused_in_data;

  // descriptor intake
  assign in_entry = in_count[0];
  assign in_kind = in_data[63:62];
  assign in_list = in_kind[1];
  assign in_index = ent_received[in_entry][in_list];
  assign in_ready = !prep_busy && (open || (!ent_valid[in_entry] && limits_ready));
  assign in_fire = in_valid && in_ready;
  assign header_fire = in_fire && !open && in_kind == 2'd0;
  assign vector_fire = in_fire && open && (in_kind == 2'd1 || in_kind == 2'd2);
  assign vector_keep = vector_fire && in_index != 3'd4;
  assign pairwise_fire = in_fire && open && in_kind == 2'd3;
  assign unused_in_data = ^in_data[61:48];

  assign in_x_ok = x_range(in_data[15:0]);
  assign in_y_ok = y_range(in_data[31:16]);
  assign in_inside = in_x_ok[1] && in_y_ok[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      in_count <= '0;
      ent_valid <= '0;
      ent_prepared <= '0;
      for (int e = 0; e < 2; e++) begin
        ent_received[e][0] <= '0;
        ent_received[e][1] <= '0;
        ent_released[e] <= '0;
        ent_assigned[e][0] <= '0;
        ent_assigned[e][1] <= '0;
      end
      prep_busy <= 1'b0;
      prep_step <= '0;
      prep_entry <= 1'b0;
      ev_descriptor_drop <= 1'b0;
      ev_vector_outside <= 1'b0;
    end else begin
      ev_descriptor_drop <= vector_fire && !vector_keep;
      ev_vector_outside <= vector_keep && !in_inside;

      if (header_fire) begin
        open <= 1'b1;
        ent_valid[in_entry] <= 1'b1;
        ent_prepared[in_entry] <= 1'b0;
        ent_received[in_entry][0] <= '0;
        ent_received[in_entry][1] <= '0;
        ent_released[in_entry] <= '0;
        ent_assigned[in_entry][0] <= '0;
        ent_assigned[in_entry][1] <= '0;
      end

      if (vector_keep) begin
        ent_received[in_entry][in_list] <= in_index + 3'd1;
      end

      if (pairwise_fire) begin
        open <= 1'b0;
        in_count <= in_count + 8'd1;
        prep_busy <= 1'b1;
        prep_step <= PREP_SUM;
        prep_entry <= in_entry;
      end

      if (prep_busy) begin
        prep_step <= prep_step + 4'd1;
        if (prep_step == PREP_BLOCKS) begin
          prep_busy <= 1'b0;
          ent_prepared[prep_entry] <= 1'b1;
        end
      end

      if (cu_end_fire) begin
        ent_valid[ev_entry] <= 1'b0;
      end

      for (int l = 0; l < 2; l++) begin
        if (release_fire[l]) begin
          ent_released[list_holder[l][0]][l] <= 1'b1;
        end
      end

      // slots of equal vectors are assigned with their block
      if (job_load && !ip_refine) begin
        for (int v = 0; v < 5; v++) begin
          if (ent_used[ip_entry][ip_list][v] && ent_rep[ip_entry][ip_list][v] == ip_item[2:0]) begin
            ent_assigned[ip_entry][ip_list][v] <= 1'b1;
          end
        end
      end
    end
  end

  // prepare datapath
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      pick_first[l] = ent_pick[prep_entry][4*l +: 2];
      pick_second[l] = ent_pick[prep_entry][4*l+2 +: 2];
      sum_x[l] = {vec_x[l][{1'b0, pick_first[l]}][15], vec_x[l][{1'b0, pick_first[l]}]}
               + {vec_x[l][{1'b0, pick_second[l]}][15], vec_x[l][{1'b0, pick_second[l]}]};
      sum_y[l] = {vec_y[l][{1'b0, pick_first[l]}][15], vec_y[l][{1'b0, pick_first[l]}]}
               + {vec_y[l][{1'b0, pick_second[l]}][15], vec_y[l][{1'b0, pick_second[l]}]};
      sum_defined[l] = {1'b0, pick_first[l]} < ent_received[prep_entry][l]
                    && {1'b0, pick_second[l]} < ent_received[prep_entry][l];

      // rounds the half toward zero
      round_x[l] = prep_sum_x[l] + {16'd0, prep_sum_x[l][16]};
      round_y[l] = prep_sum_y[l] + {16'd0, prep_sum_y[l][16]};
      average_x[l] = round_x[l][16:1];
      average_y[l] = round_y[l][16:1];

      average_inside[l] = x_range(vec_x[l][4])[1] && y_range(vec_y[l][4])[1];
      average_job[l] = job_fields(vec_x[l][4][13:0], vec_y[l][4][9:0],
                                  ent_col_x[prep_entry], ent_col_y[prep_entry]);
    end

    compare_q = prep_step - PREP_COMPARE;
    {compare_a, compare_b} = pair_members(compare_q);
    for (int l = 0; l < 2; l++) begin
      for (int v = 0; v < 8; v++) begin
        compare_x[l][v] = vec_x[l][v < 5 ? v : 4];
        compare_y[l][v] = vec_y[l][v < 5 ? v : 4];
      end
    end
    compare_equal_l0 = compare_x[0][compare_a] == compare_x[0][compare_b]
                    && compare_y[0][compare_a] == compare_y[0][compare_b];
    compare_step_l1 = {step_class(compare_y[1][compare_a], compare_y[1][compare_b]),
                       step_class(compare_x[1][compare_a], compare_x[1][compare_b])};

    // a block for each used vector that equals no earlier used vector of its list
    for (int l = 0; l < 2; l++) begin
      for (int v = 0; v < 4; v++) begin
        block_ok[l][v] = vec_inside[prep_entry][l][v] && 3'(v) < ent_received[prep_entry][l];
      end
    end
    for (int l = 0; l < 2; l++) begin
      block_used[l] = {ent_pairwise[prep_entry], block_ok[l] & {4{|block_ok[1-l]}}};
      for (int v = 0; v < 5; v++) begin
        block_rep[l][v] = 3'(v);
        for (int w = v - 1; w >= 0; w--) begin
          if (l == 0) begin
            block_same = ent_equal_l0[prep_entry][pair_number(w, v)];
          end else begin
            block_same = ent_step_l1[prep_entry][pair_number(w, v)] == 4'd0;
          end
          if (block_used[l][w] && block_same) begin
            block_rep[l][v] = 3'(w);
          end
        end
        block_own[l][v] = block_used[l][v] && block_rep[l][v] == 3'(v);
      end
    end
  end

  // table contents
  // The table has no reset and is written only while a CU's descriptors
  // arrive and are prepared, so it runs on a gate that opens for any of its
  // write conditions.
  logic table_load;
  logic table_clk;

  assign table_load = header_fire | vector_keep | pairwise_fire | prep_busy;

  clock_gate u_table_gate (
    .clk     (clk),
    .en      (table_load),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (header_fire) begin
      ent_cu[in_entry] <= in_count;
      ent_words[in_entry][0] <= in_data[9:0];
      ent_words[in_entry][1] <= in_data[19:10];
      ent_col_x[in_entry] <= in_data[26:20];
      ent_col_y[in_entry] <= in_data[32:27];
      ent_limit[in_entry] <= limit_cost;
      ent_refine[in_entry] <= limit_refine;
    end

    // raw vectors are kept for the CU being received only
    if (vector_keep) begin
      vec_x[in_list][in_index] <= in_data[15:0];
      vec_y[in_list][in_index] <= in_data[31:16];
      vec_rate[in_entry][in_list][in_index[1:0]] <= in_data[47:32];
      vec_inside[in_entry][in_list][in_index] <= in_inside;
      vec_job[in_entry][in_list][in_index] <= job_fields(in_data[13:0], in_data[25:16],
                                                         ent_col_x[in_entry], ent_col_y[in_entry]);
      if (in_list) begin
        vec_x_ok[in_entry][in_index] <= in_x_ok;
        vec_y_ok[in_entry][in_index] <= in_y_ok;
      end
    end

    if (pairwise_fire) begin
      ent_merge_rate[in_entry] <= in_data[15:0];
      ent_amvp_rate[in_entry] <= in_data[31:16];
      ent_pick[in_entry] <= in_data[39:32];
    end

    // pairwise average, then range, equality and neighbour steps, then blocks
    if (prep_busy) begin
      if (prep_step == PREP_SUM) begin
        prep_sum_x <= sum_x;
        prep_sum_y <= sum_y;
        prep_defined <= sum_defined;
      end

      if (prep_step == PREP_AVERAGE) begin
        for (int l = 0; l < 2; l++) begin
          vec_x[l][4] <= average_x[l];
          vec_y[l][4] <= average_y[l];
        end
        ent_defined[prep_entry] <= prep_defined;
      end

      if (prep_step == PREP_RANGE) begin
        for (int l = 0; l < 2; l++) begin
          vec_inside[prep_entry][l][4] <= average_inside[l];
          vec_job[prep_entry][l][4] <= average_job[l];
        end
        vec_x_ok[prep_entry][4] <= x_range(vec_x[1][4]);
        vec_y_ok[prep_entry][4] <= y_range(vec_y[1][4]);
        ent_pairwise[prep_entry] <= &ent_defined[prep_entry] && &average_inside;
      end

      if (prep_step >= PREP_COMPARE && prep_step < PREP_BLOCKS) begin
        ent_equal_l0[prep_entry][compare_q] <= compare_equal_l0;
        ent_step_l1[prep_entry][compare_q] <= compare_step_l1;
      end

      if (prep_step == PREP_BLOCKS) begin
        for (int l = 0; l < 2; l++) begin
          ent_ok[prep_entry][l] <= block_ok[l];
          ent_used[prep_entry][l] <= block_used[l];
          ent_block[prep_entry][l] <= block_own[l];
          for (int v = 0; v < 5; v++) begin
            ent_rep[prep_entry][l][v] <= block_rep[l][v];
          end
        end
        ent_has_pairs[prep_entry] <= (|block_ok[0] && |block_ok[1]) || ent_pairwise[prep_entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load && !ip_refine) begin
      for (int v = 0; v < 5; v++) begin
        if (ent_used[ip_entry][ip_list][v] && ent_rep[ip_entry][ip_list][v] == ip_item[2:0]) begin
          ent_slot[ip_entry][ip_list][v] <= ip_free_slot[2:0];
        end
      end
    end
  end

  // window grants and releases
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      grant_fire[l] = list_state[l] == LIST_IDLE
                   && ent_valid[list_next[l][0]]
                   && ent_cu[list_next[l][0]] == list_next[l];
      release_fire[l] = list_state[l] == LIST_READY && list_jobs_done[l] && list_pending[l] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
      list_jobs_done <= '0;
      for (int l = 0; l < 2; l++) begin
        list_state[l] <= LIST_IDLE;
        list_holder[l] <= '0;
        list_next[l] <= '0;
        list_pending[l] <= '0;
      end
    end else begin
      grant_valid <= grant_fire;
      for (int l = 0; l < 2; l++) begin
        case (list_state[l])
          LIST_IDLE: begin
            if (grant_fire[l]) begin
              list_state[l] <= LIST_GRANT;
              list_holder[l] <= list_next[l];
              list_next[l] <= list_next[l] + 8'd1;
            end
          end
          LIST_GRANT: begin
            list_state[l] <= LIST_FILL;
          end
          LIST_FILL: begin
            if (filled[l]) begin
              list_state[l] <= LIST_READY;
            end
          end
          default: begin
            if (release_fire[l]) begin
              list_state[l] <= LIST_IDLE;
            end
          end
        endcase

        if (release_fire[l]) begin
          list_jobs_done[l] <= 1'b0;
        end else if (ip_list_done[l]) begin
          list_jobs_done[l] <= 1'b1;
        end

        list_pending[l] <= list_pending[l]
                         + 4'(job_load && ip_list == 1'(l))
                         - 4'(block_done && block_done_slot[3] == 1'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire[0]) begin
      grant_count_l0 <= ent_words[list_next[0][0]][0];
    end
    if (grant_fire[1]) begin
      grant_count_l1 <= ent_words[list_next[1][0]][1];
    end
  end

  // block schedule: L0 blocks, L1 blocks, then refinement blocks
  assign ip_entry = ip_count[0];
  assign ip_blocks = {3'b000, ent_block[ip_entry][ip_list]};

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      ip_jobs[v] = vec_job[ip_entry][ip_list][v < 5 ? v : 4];
    end
  end

  assign ip_cu_ready = ent_valid[ip_entry] && ent_prepared[ip_entry] && ent_cu[ip_entry] == ip_count;
  assign ip_winner_ready = ip_state == IP_WINNER && ev_count == ip_count && refine_known;
  assign ip_refine = ip_state == IP_REFINE || ip_winner_ready;
  assign ip_list = ip_state != IP_L0;
  assign ip_active = ip_state == IP_L0 || ip_state == IP_L1 || ip_refine;
  assign ip_list_ok = list_state[ip_list] == LIST_READY && list_holder[ip_list] == ip_count;
  assign ip_item_end = ip_refine ? ip_item == 4'd8 : ip_item == 4'd5;
  assign ip_item_block = ip_refine ? refine_mask[ip_item[2:0]] : ip_blocks[ip_item[2:0]];
  assign ip_job_free = !job_valid || job_ready;
  assign ip_slot_free = ip_list ? slot_any_l1 : slot_any_l0;
  assign ip_free_slot = ip_list ? {1'b1, slot_free_l1} : {1'b0, slot_free_l0};
  assign job_load = ip_active && ip_list_ok && !ip_item_end && ip_item_block && ip_job_free && ip_slot_free;
  assign ip_step = ip_active && ip_list_ok && !ip_item_end && (!ip_item_block || (ip_job_free && ip_slot_free));

  always_comb begin
    ip_list_done = 2'b00;
    if (ip_list_ok && ip_item_end) begin
      if (ip_state == IP_L0) begin
        ip_list_done[0] = 1'b1;
      end
      if (ip_state == IP_L1 && !(ent_refine[ip_entry] && ent_has_pairs[ip_entry])) begin
        ip_list_done[1] = 1'b1;
      end
      if (ip_state == IP_REFINE) begin
        ip_list_done[1] = 1'b1;
      end
    end
    if (ip_winner_ready && refine_mask == 8'd0) begin
      ip_list_done[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ip_state <= IP_WAIT;
      ip_count <= '0;
      ip_item <= '0;
    end else begin
      if (ip_step) begin
        ip_item <= ip_item + 4'd1;
      end
      case (ip_state)
        IP_WAIT: begin
          if (ip_cu_ready) begin
            ip_state <= IP_L0;
            ip_item <= '0;
          end
        end
        IP_L0: begin
          if (ip_list_ok && ip_item_end) begin
            ip_state <= IP_L1;
            ip_item <= '0;
          end
        end
        IP_L1: begin
          if (ip_list_ok && ip_item_end) begin
            if (ent_refine[ip_entry] && ent_has_pairs[ip_entry]) begin
              ip_state <= IP_WINNER;
              ip_item <= '0;
            end else begin
              ip_state <= IP_WAIT;
              ip_count <= ip_count + 8'd1;
            end
          end
        end
        IP_WINNER: begin
          if (ip_winner_ready) begin
            if (refine_mask == 8'd0) begin
              ip_state <= IP_WAIT;
              ip_count <= ip_count + 8'd1;
            end else begin
              ip_state <= IP_REFINE;
            end
          end
        end
        default: begin
          if (ip_list_ok && ip_item_end) begin
            ip_state <= IP_WAIT;
            ip_count <= ip_count + 8'd1;
          end
        end
      endcase
    end
  end

  // neighbour block from the winner's L1 block
  always_comb begin
    logic [1:0] dx;
    logic [1:0] dy;
    logic [6:0] x;
    logic [5:0] y;
    logic [3:0] fx;
    logic [3:0] fy;
    {x, y, fx, fy} = win_job;
    dx = neighbour_dx(ip_item[2:0]);
    dy = neighbour_dy(ip_item[2:0]);
    if (dx == 2'b11) begin
      if (fx < 4'd4) begin
        x = x == 7'd0 ? 7'd95 : x - 7'd1;
      end
      fx = fx - 4'd4;
    end else if (dx == 2'b01) begin
      if (fx >= 4'd12) begin
        x = x == 7'd95 ? 7'd0 : x + 7'd1;
      end
      fx = fx + 4'd4;
    end
    if (dy == 2'b11) begin
      if (fy < 4'd4) begin
        y = y - 6'd1;
      end
      fy = fy - 4'd4;
    end else if (dy == 2'b01) begin
      if (fy >= 4'd12) begin
        y = y + 6'd1;
      end
      fy = fy + 4'd4;
    end
    refine_job = {x, y, fx, fy};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_load) begin
      job_valid <= 1'b1;
    end else if (job_ready) begin
      job_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_list <= ip_list;
      job_slot <= ip_free_slot;
      if (ip_refine) begin
        {job_x, job_y, job_fx, job_fy} <= refine_job;
      end else begin
        {job_x, job_y, job_fx, job_fy} <= ip_jobs[ip_item[2:0]];
      end
    end
  end

  // refinement slots are cleared when the pair schedule starts a CU
  always_ff @(posedge clk) begin
    if (rst) begin
      refine_alloc <= '0;
    end else if (ev_start) begin
      refine_alloc <= '0;
    end else if (job_load && ip_refine) begin
      refine_alloc[ip_item[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load && ip_refine) begin
      refine_slot[ip_item[2:0]] <= slot_free_l1;
    end
  end

  // pair schedule: pairs (i, j) for each L1 vector j, the pairwise pair, then refinement pairs
  assign ev_entry = ev_count[0];
  assign ev_cu_ready = ent_valid[ev_entry] && ent_prepared[ev_entry] && ent_cu[ev_entry] == ev_count;
  assign ev_start = ev_state == EV_WAIT && ev_cu_ready;

  assign scan_i = scan_p[1:0];
  assign scan_j = scan_p[3:2];
  assign scan_k = scan_p[2:0] - 3'd1;
  assign scan_first = !scan_p[4];
  assign scan_pairwise = scan_p == 5'd16;
  assign scan_refine = scan_p >= 5'd17 && scan_p <= 5'd24;

  always_comb begin
    if (scan_first) begin
      scan_costable = ent_ok[ev_entry][0][scan_i] && ent_ok[ev_entry][1][scan_j];
      scan_assigned = ent_assigned[ev_entry][0][{1'b0, scan_i}] && ent_assigned[ev_entry][1][{1'b0, scan_j}];
      scan_slot0 = {1'b0, ent_slot[ev_entry][0][{1'b0, scan_i}]};
      scan_slot1 = {1'b1, ent_slot[ev_entry][1][{1'b0, scan_j}]};
      scan_rate = {1'b0, vec_rate[ev_entry][0][scan_i]} + {1'b0, vec_rate[ev_entry][1][scan_j]};
    end else if (scan_pairwise) begin
      scan_costable = ent_pairwise[ev_entry];
      scan_assigned = ent_assigned[ev_entry][0][4] && ent_assigned[ev_entry][1][4];
      scan_slot0 = {1'b0, ent_slot[ev_entry][0][4]};
      scan_slot1 = {1'b1, ent_slot[ev_entry][1][4]};
      scan_rate = {1'b0, ent_merge_rate[ev_entry]};
    end else begin
      scan_costable = refine_mask[scan_k];
      scan_assigned = refine_alloc[scan_k];
      scan_slot0 = {1'b0, win_slot0};
      scan_slot1 = {1'b1, refine_slot[scan_k]};
      scan_rate = refine_rate;
    end
  end

  assign slot_ready = slot_written | (block_done ? 16'd1 << block_done_slot : 16'd0);
  assign cand_go = cand_valid
                && slot_ready[cand_slot0]
                && slot_ready[cand_slot1]
                && orig_full[ev_entry]
                && (!pair_valid || pair_ready);
  assign cand_free = !cand_valid || cand_go;
  assign scan_active = ev_state == EV_RUN && scan_p != 5'd25 && !(scan_refine && !refine_known);
  assign scan_load = scan_active && scan_costable && scan_assigned && cand_free;
  assign scan_step = scan_active && (!scan_costable || (scan_assigned && cand_free));

  assign pairs_idle = !cand_valid && !pair_valid && pairs_issued == pairs_done && rank_settle == 3'd0;
  assign first_complete = ev_state == EV_RUN && scan_p >= 5'd17 && pairs_idle && win_stage == 3'd0;
  assign all_complete = ev_state == EV_RUN && win_stage == 3'd3 && scan_p == 5'd25 && pairs_idle;
  assign win_free = all_complete && win_hold;
  assign cu_end_start = all_complete && !win_hold && ip_count != ev_count
                     && &ent_released[ev_entry] && orig_full[ev_entry];
  assign cu_end_fire = ev_state == EV_END && cu_end_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_state <= EV_WAIT;
      ev_count <= '0;
      scan_p <= '0;
      cand_valid <= 1'b0;
      pair_valid <= 1'b0;
      pairs_issued <= '0;
      pairs_done <= '0;
      rank_settle <= '0;
      rank_clear <= 1'b0;
      cu_end_valid <= 1'b0;
      orig_release <= '0;
      ev_cu_done <= 1'b0;
      ev_refine_win <= 1'b0;
      win_stage <= '0;
      win_hold <= 1'b0;
      refine_known <= 1'b0;
      refine_mask <= '0;
    end else begin
      rank_clear <= ev_start;
      orig_release <= '0;
      ev_cu_done <= 1'b0;
      ev_refine_win <= 1'b0;

      if (scan_step) begin
        scan_p <= scan_p + 5'd1;
      end

      if (scan_load) begin
        cand_valid <= 1'b1;
      end else if (cand_go) begin
        cand_valid <= 1'b0;
      end

      if (cand_go) begin
        pair_valid <= 1'b1;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end

      if (pair_valid && pair_ready) begin
        pairs_issued <= pairs_issued + 5'd1;
      end

      // ranks are read RANK_LATENCY cycles after the last done_valid
      if (done_valid) begin
        pairs_done <= pairs_done + 5'd1;
        rank_settle <= RANK_DONE_WAIT;
      end else if (rank_settle != 3'd0) begin
        rank_settle <= rank_settle - 3'd1;
      end

      // winner, neighbour mask, first-phase slot release
      if (first_complete) begin
        win_stage <= 3'd1;
      end else if (win_stage == 3'd1 || win_stage == 3'd2) begin
        win_stage <= win_stage + 3'd1;
      end
      if (win_stage == 3'd1) begin
        refine_mask <= win_go ? ~refine_skip : 8'd0;
        refine_known <= 1'b1;
      end
      if (win_stage == 3'd2) begin
        win_hold <= |refine_mask;
      end
      if (win_free) begin
        win_hold <= 1'b0;
      end

      case (ev_state)
        EV_WAIT: begin
          if (ev_start) begin
            ev_state <= EV_RUN;
            scan_p <= '0;
            pairs_issued <= '0;
            pairs_done <= '0;
            rank_settle <= RANK_WAIT;
          end
        end
        EV_RUN: begin
          if (cu_end_start) begin
            ev_state <= EV_END;
            cu_end_valid <= 1'b1;
          end
        end
        default: begin
          // the block schedule compares ev_count, so the winner flags must clear with it
          if (cu_end_ready) begin
            ev_state <= EV_WAIT;
            cu_end_valid <= 1'b0;
            win_stage <= '0;
            refine_known <= 1'b0;
            orig_release[ev_entry] <= 1'b1;
            ev_cu_done <= 1'b1;
            ev_refine_win <= rank_best_valid && rank_best_index >= 5'd17;
            ev_count <= ev_count + 8'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ev_start) begin
      cu_limit <= ent_limit[ev_entry];
    end

    if (scan_load) begin
      cand_slot0 <= scan_slot0;
      cand_slot1 <= scan_slot1;
      cand_rate <= scan_rate;
      cand_index <= scan_first ? {1'b0, scan_i, scan_j} : scan_p;
    end

    if (cand_go) begin
      pair_slot0 <= cand_slot0;
      pair_slot1 <= cand_slot1;
      pair_rate <= cand_rate;
      pair_index <= cand_index;
      pair_buf <= ev_entry;
    end

    // winner decode straight from the rank registers
    if (first_complete) begin
      win_valid <= rank_best_valid && ent_has_pairs[ev_entry];
      win_index <= rank_best_index;
      win_go <= rank_best_valid && ent_has_pairs[ev_entry] && ent_refine[ev_entry];
      win_l0 <= rank_best_index[4] ? 3'd4 : {1'b0, rank_best_index[3:2]};
      win_l1 <= rank_best_index[4] ? 3'd4 : {1'b0, rank_best_index[1:0]};
      if (rank_best_index[4]) begin
        win_l0_match <= |(ent_ok[ev_entry][0] & {ent_equal_l0[ev_entry][9], ent_equal_l0[ev_entry][8],
                                                 ent_equal_l0[ev_entry][6], ent_equal_l0[ev_entry][3]});
        win_average_match <= 1'b1;
      end else begin
        win_l0_match <= 1'b1;
        case (rank_best_index[3:2])
          2'd0: win_average_match <= ent_pairwise[ev_entry] && ent_equal_l0[ev_entry][3];
          2'd1: win_average_match <= ent_pairwise[ev_entry] && ent_equal_l0[ev_entry][6];
          2'd2: win_average_match <= ent_pairwise[ev_entry] && ent_equal_l0[ev_entry][8];
          default: win_average_match <= ent_pairwise[ev_entry] && ent_equal_l0[ev_entry][9];
        endcase
      end
    end

    if (win_stage == 3'd1) begin
      if (win_index[4]) begin
        refine_rate <= {1'b0, ent_amvp_rate[ev_entry]};
      end else begin
        refine_rate <= {1'b0, vec_rate[ev_entry][0][win_index[3:2]]} + {1'b0, vec_rate[ev_entry][1][win_index[1:0]]};
      end
      win_slot0 <= win_slots[win_l0];
      win_job <= win_jobs[win_l1];
    end

    if (cu_end_start) begin
      cu_end_base <= win_valid ? win_index : 5'd0;
      cu_end_number <= ev_count;
    end
  end

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      win_x_ok[v] = vec_x_ok[ev_entry][v < 5 ? v : 4];
      win_y_ok[v] = vec_y_ok[ev_entry][v < 5 ? v : 4];
      win_slots[v] = ent_slot[ev_entry][0][v < 5 ? v : 4];
      win_jobs[v] = vec_job[ev_entry][1][v < 5 ? v : 4];
    end
  end

  // refinement neighbours to skip: outside, or equal to a first-phase pair
  always_comb begin
    logic [7:0] in_window;
    logic [7:0] costed;
    logic [3:0] step;
    logic [2:0] nx;
    logic [2:0] ny;
    for (int k = 0; k < 8; k++) begin
      nx = win_x_ok[win_l1];
      ny = win_y_ok[win_l1];
      case (neighbour_dx(3'(k)))
        2'b11: in_window[k] = nx[0];
        2'b00: in_window[k] = nx[1];
        default: in_window[k] = nx[2];
      endcase
      case (neighbour_dy(3'(k)))
        2'b11: in_window[k] = in_window[k] && ny[0];
        2'b00: in_window[k] = in_window[k] && ny[1];
        default: in_window[k] = in_window[k] && ny[2];
      endcase
    end
    costed = 8'd0;
    for (int o = 0; o < 5; o++) begin
      step = 4'd0;
      for (int w = 0; w < 5; w++) begin
        if (w != o && win_l1 == 3'(w)) begin
          if (w < o) begin
            step = ent_step_l1[ev_entry][pair_number(w, o)];
          end else begin
            step = reverse_step(ent_step_l1[ev_entry][pair_number(w, o)]);
          end
        end
      end
      if (o < 4) begin
        if (ent_ok[ev_entry][1][o] && win_l0_match) begin
          costed = costed | neighbour_hit(step);
        end
      end else begin
        if (ent_pairwise[ev_entry] && win_average_match) begin
          costed = costed | neighbour_hit(step);
        end
      end
    end
    refine_skip = ~in_window | costed;
  end

  // slot board
  always_comb begin
    release_first = '0;
    if (win_stage == 3'd2) begin
      for (int s = 0; s < 16; s++) begin
        release_first[s] = slot_busy[s] && slot_owner[s] == ev_entry && !slot_refine[s];
      end
      if (|refine_mask) begin
        release_first[{1'b0, win_slot0}] = 1'b0;
      end
    end
    done_k = done_index[2:0] - 3'd1;
    release_refine = '0;
    if (done_valid && done_index > 5'd16) begin
      release_refine[{1'b1, refine_slot[done_k]}] = 1'b1;
    end
    release_winner = '0;
    if (win_free) begin
      release_winner[{1'b0, win_slot0}] = 1'b1;
    end
    release_mask = release_first | release_refine | release_winner;
  end

  slot_board u_slot_board (
    .clk           (clk),
    .rst           (rst),
    .alloc_valid   (job_load),
    .alloc_slot    (ip_free_slot),
    .alloc_owner   (ip_entry),
    .alloc_refine  (ip_refine),
    .written_valid (block_done),
    .written_slot  (block_done_slot),
    .release_mask  (release_mask),
    .busy          (slot_busy),
    .written       (slot_written),
    .owner         (slot_owner),
    .refine        (slot_refine),
    .free_any_l0   (slot_any_l0),
    .free_l0       (slot_free_l0),
    .free_any_l1   (slot_any_l1),
    .free_l1       (slot_free_l1)
  );

  // slot leak and list lock checks
  slot_leak: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cu_end_fire |-> (slot_busy & (ev_entry ? slot_owner : ~slot_owner)) == 16'd0);

  grant_in_use: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    grant_fire[0] |-> list_pending[0] == 4'd0 && !list_jobs_done[0]);

  grant_in_use_l1: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    grant_fire[1] |-> list_pending[1] == 4'd0 && !list_jobs_done[1]);

  job_without_lock: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    job_load |-> list_state[ip_list] == LIST_READY && list_holder[ip_list] == ip_count);

  pair_slot_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cand_go |-> slot_busy[cand_slot0] && slot_busy[cand_slot1]);

  // prepare counter at the average step only while busy, written without an
  // implication because the proof's reader takes none
  average_step_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    prep_step != PREP_AVERAGE || prep_busy)
    else $error("prepare counter at the average step while idle");

  // refinement win event
  refine_win_event: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ev_refine_win == $past(cu_end_fire && rank_best_valid && rank_best_index >= 5'd17));

endmodule
