module bipred_eval #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         win_valid,
    output logic         win_ready,
    input  logic [9:0]   win_addr,
    input  logic [119:0] win_data,

    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [63:0]  cand_data,

    input  logic         orig_valid,
    output logic         orig_ready,
    input  logic [159:0] orig_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,

    input  logic [7:0]   ring_in,
    output logic [7:0]   ring_out,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // reset synchronizers
    logic rst_sync;
    logic ring_rst_sync;
    logic rst;
    logic ring_rst;

    sync_bit #(.HAS_RESET(0)) u_rst_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_sync)
    );

    sync_bit #(.HAS_RESET(0)) u_ring_rst_sync (
        .clk (ring_clk),
        .rst (1'b0),
        .d   (ring_rst_n),
        .q   (ring_rst_sync)
    );

    assign rst = ~rst_sync;
    assign ring_rst = ~ring_rst_sync;

    // scan chains are stitched in the layout
    assign scan_out = '0;

    // link buffers
    logic         win_buf_valid;
    logic         win_buf_ready;
    logic [129:0] win_buf_data;
    logic         cand_buf_valid;
    logic         cand_buf_ready;
    logic [63:0]  cand_buf_data;
    logic         orig_buf_valid;
    logic         orig_buf_ready;
    logic [159:0] orig_buf_data;
    logic         res_buf_valid;
    logic         res_buf_ready;
    logic [63:0]  res_buf_data;

    link_skid #(.WIDTH(130)) u_win_skid (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (win_valid),
        .in_ready  (win_ready),
        .in_data   ({win_addr, win_data}),
        .out_valid (win_buf_valid),
        .out_ready (win_buf_ready),
        .out_data  (win_buf_data)
    );

    link_skid #(.WIDTH(64)) u_cand_skid (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (cand_valid),
        .in_ready  (cand_ready),
        .in_data   (cand_data),
        .out_valid (cand_buf_valid),
        .out_ready (cand_buf_ready),
        .out_data  (cand_buf_data)
    );

    link_skid #(.WIDTH(160)) u_orig_skid (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (orig_valid),
        .in_ready  (orig_ready),
        .in_data   (orig_data),
        .out_valid (orig_buf_valid),
        .out_ready (orig_buf_ready),
        .out_data  (orig_buf_data)
    );

    link_skid #(.WIDTH(64)) u_res_skid (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (res_buf_valid),
        .in_ready  (res_buf_ready),
        .in_data   (res_buf_data),
        .out_valid (res_valid),
        .out_ready (res_ready),
        .out_data  (res_data)
    );

    // ring and clock-domain crossing
    logic [23:0] limit_cost;
    logic        limit_refine;
    logic        limits_ready;
    logic        ev_cu_done;
    logic        ev_refine_win;
    logic        ev_vector_outside;
    logic        ev_descriptor_drop;
    logic        ev_pair_completed;
    logic        ev_pair_killed;
    logic [23:0] ring_limit_cost_next;
    logic        ring_limit_refine_next;
    logic        ring_limit_write;
    logic        ring_snapshot_write;
    logic        ring_write_due;
    logic [31:0] ring_cu_count;
    logic [31:0] ring_pairs_completed;
    logic [31:0] ring_pairs_killed;
    logic [31:0] ring_vectors_outside;
    logic [31:0] ring_descriptor_drops;
    logic [31:0] ring_refine_wins;
    logic        ring_limits_pending;

    ring_node #(.LANES(LANES)) u_ring_node (
        .ring_clk               (ring_clk),
        .ring_rst               (ring_rst),
        .ring_in                (ring_in),
        .ring_out               (ring_out),
        .ring_limit_cost_next   (ring_limit_cost_next),
        .ring_limit_refine_next (ring_limit_refine_next),
        .ring_limit_write       (ring_limit_write),
        .ring_snapshot_write    (ring_snapshot_write),
        .ring_write_due         (ring_write_due),
        .ring_cu_count          (ring_cu_count),
        .ring_pairs_completed   (ring_pairs_completed),
        .ring_pairs_killed      (ring_pairs_killed),
        .ring_vectors_outside   (ring_vectors_outside),
        .ring_descriptor_drops  (ring_descriptor_drops),
        .ring_refine_wins       (ring_refine_wins),
        .ring_limits_pending    (ring_limits_pending)
    );

    ring_sync u_ring_sync (
        .clk                    (clk),
        .rst                    (rst),
        .ring_clk               (ring_clk),
        .ring_rst               (ring_rst),
        .scan_en                (scan_en),
        .limit_cost             (limit_cost),
        .limit_refine           (limit_refine),
        .limits_ready           (limits_ready),
        .ev_cu_done             (ev_cu_done),
        .ev_refine_win          (ev_refine_win),
        .ev_pair_completed      (ev_pair_completed),
        .ev_pair_killed         (ev_pair_killed),
        .ev_vector_outside      (ev_vector_outside),
        .ev_descriptor_drop     (ev_descriptor_drop),
        .ring_limit_cost_next   (ring_limit_cost_next),
        .ring_limit_refine_next (ring_limit_refine_next),
        .ring_limit_write       (ring_limit_write),
        .ring_snapshot_write    (ring_snapshot_write),
        .ring_write_due         (ring_write_due),
        .ring_cu_count          (ring_cu_count),
        .ring_pairs_completed   (ring_pairs_completed),
        .ring_pairs_killed      (ring_pairs_killed),
        .ring_vectors_outside   (ring_vectors_outside),
        .ring_descriptor_drops  (ring_descriptor_drops),
        .ring_refine_wins       (ring_refine_wins),
        .ring_limits_pending    (ring_limits_pending)
    );

    // control
    logic [1:0]   grant_valid;
    logic [9:0]   grant_count_l0;
    logic [9:0]   grant_count_l1;
    logic [1:0]   filled;
    logic         job_valid;
    logic         job_ready;
    logic         job_list;
    logic [6:0]   job_x;
    logic [5:0]   job_y;
    logic [3:0]   job_fx;
    logic [3:0]   job_fy;
    logic [3:0]   job_slot;
    logic         block_done;
    logic [3:0]   block_done_slot;
    logic         pair_valid;
    logic         pair_ready;
    logic [3:0]   pair_slot0;
    logic [3:0]   pair_slot1;
    logic [16:0]  pair_rate;
    logic [4:0]   pair_index;
    logic         pair_buf;
    logic [23:0]  cu_limit;
    logic         rank_clear;
    logic         done_valid;
    logic         done_killed;
    logic [4:0]   done_index;
    logic [23:0]  done_cost;
    logic [2:0]   rank_valid;
    logic [23:0]  rank_cost_0;
    logic [23:0]  rank_cost_1;
    logic [23:0]  rank_cost_2;
    logic [4:0]   rank_index_0;
    logic [4:0]   rank_index_1;
    logic [4:0]   rank_index_2;
    logic [1:0]   orig_full;
    logic [1:0]   orig_release;
    logic         cu_end_valid;
    logic         cu_end_ready;
    logic [4:0]   cu_end_base;
    logic [7:0]   cu_end_number;

    assign ev_pair_completed = done_valid & ~done_killed;
    assign ev_pair_killed = done_valid & done_killed;

    cu_control u_cu_control (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .in_valid          (cand_buf_valid),
        .in_ready          (cand_buf_ready),
        .in_data           (cand_buf_data),
        .limit_cost        (limit_cost),
        .limit_refine      (limit_refine),
        .limits_ready      (limits_ready),
        .grant_valid       (grant_valid),
        .grant_count_l0    (grant_count_l0),
        .grant_count_l1    (grant_count_l1),
        .filled            (filled),
        .job_valid         (job_valid),
        .job_ready         (job_ready),
        .job_list          (job_list),
        .job_x             (job_x),
        .job_y             (job_y),
        .job_fx            (job_fx),
        .job_fy            (job_fy),
        .job_slot          (job_slot),
        .block_done        (block_done),
        .block_done_slot   (block_done_slot),
        .pair_valid        (pair_valid),
        .pair_ready        (pair_ready),
        .pair_slot0        (pair_slot0),
        .pair_slot1        (pair_slot1),
        .pair_rate         (pair_rate),
        .pair_index        (pair_index),
        .pair_buf          (pair_buf),
        .cu_limit          (cu_limit),
        .rank_clear        (rank_clear),
        .done_valid        (done_valid),
        .done_index        (done_index),
        .rank_best_valid   (rank_valid[0]),
        .rank_best_index   (rank_index_0),
        .orig_full         (orig_full),
        .orig_release      (orig_release),
        .cu_end_valid      (cu_end_valid),
        .cu_end_ready      (cu_end_ready),
        .cu_end_base       (cu_end_base),
        .cu_end_number     (cu_end_number),
        .ev_cu_done        (ev_cu_done),
        .ev_refine_win     (ev_refine_win),
        .ev_vector_outside (ev_vector_outside),
        .ev_descriptor_drop(ev_descriptor_drop)
    );

    // interpolator
    logic         rd_en;
    logic         rd_list;
    logic [5:0]   rd_row;
    logic [1:0]   rd_even_word;
    logic [1:0]   rd_odd_word;
    logic [119:0] rd_even_data;
    logic [119:0] rd_odd_data;
    logic                       seg_valid;
    logic [(LANES+7)*10-1:0]    seg_samples;
    logic [4:0]                 seg_row;
    logic [1:0]                 seg_strip;
    logic [3:0]                 seg_fx;
    logic [3:0]                 seg_fy;
    logic [3:0]                 seg_slot;
    logic                       filter_valid;
    logic [LANES*16-1:0]        filter_samples;
    logic [3:0]                 filter_row;
    logic [1:0]                 filter_strip;
    logic [3:0]                 filter_slot;
    logic         pw_valid;
    logic [3:0]   pw_slot;
    logic [3:0]   pw_index;
    logic [255:0] pw_data;

    window_store u_window_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .wr_valid       (win_buf_valid),
        .wr_ready       (win_buf_ready),
        .wr_addr        (win_buf_data[129:120]),
        .wr_data        (win_buf_data[119:0]),
        .grant_valid    (grant_valid),
        .grant_count_l0 (grant_count_l0),
        .grant_count_l1 (grant_count_l1),
        .filled         (filled),
        .rd_en          (rd_en),
        .rd_list        (rd_list),
        .rd_row         (rd_row),
        .rd_even_word   (rd_even_word),
        .rd_odd_word    (rd_odd_word),
        .rd_even_data   (rd_even_data),
        .rd_odd_data    (rd_odd_data)
    );

    interp_fetch #(.LANES(LANES)) u_interp_fetch (
        .clk          (clk),
        .rst          (rst),
        .job_valid    (job_valid),
        .job_ready    (job_ready),
        .job_list     (job_list),
        .job_x        (job_x),
        .job_y        (job_y),
        .job_fx       (job_fx),
        .job_fy       (job_fy),
        .job_slot     (job_slot),
        .rd_en        (rd_en),
        .rd_list      (rd_list),
        .rd_row       (rd_row),
        .rd_even_word (rd_even_word),
        .rd_odd_word  (rd_odd_word),
        .rd_even_data (rd_even_data),
        .rd_odd_data  (rd_odd_data),
        .seg_valid    (seg_valid),
        .seg_samples  (seg_samples),
        .seg_row      (seg_row),
        .seg_strip    (seg_strip),
        .seg_fx       (seg_fx),
        .seg_fy       (seg_fy),
        .seg_slot     (seg_slot)
    );

    interp_filter #(.LANES(LANES)) u_interp_filter (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (seg_valid),
        .in_samples  (seg_samples),
        .in_row      (seg_row),
        .in_strip    (seg_strip),
        .in_fx       (seg_fx),
        .in_fy       (seg_fy),
        .in_slot     (seg_slot),
        .out_valid   (filter_valid),
        .out_samples (filter_samples),
        .out_row     (filter_row),
        .out_strip   (filter_strip),
        .out_slot    (filter_slot)
    );

    interp_pack #(.LANES(LANES)) u_interp_pack (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .in_valid        (filter_valid),
        .in_samples      (filter_samples),
        .in_row          (filter_row),
        .in_strip        (filter_strip),
        .in_slot         (filter_slot),
        .pw_valid        (pw_valid),
        .pw_slot         (pw_slot),
        .pw_index        (pw_index),
        .pw_data         (pw_data),
        .block_done      (block_done),
        .block_done_slot (block_done_slot)
    );

    // evaluator
    logic         issue_load;
    logic         issue_hold;
    logic         issue_restart;
    logic         load_valid;
    logic [3:0]   load_slot0;
    logic [3:0]   load_slot1;
    logic         load_buf;
    logic         start_valid;
    logic [1:0]   start_tag;
    logic [16:0]  start_rate;
    logic [4:0]   start_index;
    logic         op_valid;
    logic [1:0]   op_tag;
    logic [3:0]   op_index;
    logic [255:0] op_l0;
    logic [255:0] op_l1;
    logic [159:0] op_orig;
    logic         avg_valid;
    logic [1:0]   avg_tag;
    logic [3:0]   avg_index;
    logic [159:0] avg_data;
    logic [159:0] avg_orig;
    logic         satd_valid;
    logic [1:0]   satd_tag;
    logic [3:0]   satd_index;
    logic         satd_first;
    logic [14:0]  satd;
    logic         kill_valid;
    logic [1:0]   kill_tag;

    pair_issue u_pair_issue (
        .clk         (clk),
        .rst         (rst),
        .pair_valid  (pair_valid),
        .pair_ready  (pair_ready),
        .pair_slot0  (pair_slot0),
        .pair_slot1  (pair_slot1),
        .pair_rate   (pair_rate),
        .pair_index  (pair_index),
        .pair_buf    (pair_buf),
        .pw_valid    (pw_valid),
        .kill_valid  (kill_valid),
        .kill_tag    (kill_tag),
        .issue_load  (issue_load),
        .issue_hold  (issue_hold),
        .issue_restart (issue_restart),
        .load_valid  (load_valid),
        .load_slot0  (load_slot0),
        .load_slot1  (load_slot1),
        .load_buf    (load_buf),
        .start_valid (start_valid),
        .start_tag   (start_tag),
        .start_rate  (start_rate),
        .start_index (start_index),
        .op_valid    (op_valid),
        .op_tag      (op_tag),
        .op_index    (op_index)
    );

    pred_store u_pred_store (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .pw_valid   (pw_valid),
        .pw_slot    (pw_slot),
        .pw_index   (pw_index),
        .pw_data    (pw_data),
        .issue_load (issue_load),
        .issue_hold (issue_hold),
        .issue_restart (issue_restart),
        .load_valid (load_valid),
        .load_slot0 (load_slot0),
        .load_slot1 (load_slot1),
        .op_l0      (op_l0),
        .op_l1      (op_l1)
    );

    orig_store u_orig_store (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .ow_valid     (orig_buf_valid),
        .ow_ready     (orig_buf_ready),
        .ow_data      (orig_buf_data),
        .orig_full    (orig_full),
        .orig_release (orig_release),
        .issue_load   (issue_load),
        .issue_hold   (issue_hold),
        .issue_restart (issue_restart),
        .load_valid   (load_valid),
        .load_buf     (load_buf),
        .op_orig      (op_orig)
    );

    bi_average u_bi_average (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .op_valid  (op_valid),
        .op_tag    (op_tag),
        .op_index  (op_index),
        .op_l0     (op_l0),
        .op_l1     (op_l1),
        .op_orig   (op_orig),
        .avg_valid (avg_valid),
        .avg_tag   (avg_tag),
        .avg_index (avg_index),
        .avg_data  (avg_data),
        .avg_orig  (avg_orig)
    );

    satd_4x4 u_satd_4x4 (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .avg_valid  (avg_valid),
        .avg_tag    (avg_tag),
        .avg_index  (avg_index),
        .avg_data   (avg_data),
        .avg_orig   (avg_orig),
        .satd_valid (satd_valid),
        .satd_tag   (satd_tag),
        .satd_index (satd_index),
        .satd_first (satd_first),
        .satd       (satd)
    );

    cost_accumulate u_cost_accumulate (
        .clk         (clk),
        .rst         (rst),
        .start_valid (start_valid),
        .start_tag   (start_tag),
        .start_rate  (start_rate),
        .start_index (start_index),
        .satd_valid  (satd_valid),
        .satd_tag    (satd_tag),
        .satd_index  (satd_index),
        .satd_first  (satd_first),
        .satd        (satd),
        .cu_limit    (cu_limit),
        .rank_full   (rank_valid[2]),
        .rank_cost_2 (rank_cost_2),
        .kill_valid  (kill_valid),
        .kill_tag    (kill_tag),
        .done_valid  (done_valid),
        .done_killed (done_killed),
        .done_index  (done_index),
        .done_cost   (done_cost)
    );

    rank_three u_rank_three (
        .clk          (clk),
        .rst          (rst),
        .rank_clear   (rank_clear),
        .done_valid   (done_valid),
        .done_killed  (done_killed),
        .done_index   (done_index),
        .done_cost    (done_cost),
        .rank_valid   (rank_valid),
        .rank_cost_0  (rank_cost_0),
        .rank_cost_1  (rank_cost_1),
        .rank_cost_2  (rank_cost_2),
        .rank_index_0 (rank_index_0),
        .rank_index_1 (rank_index_1),
        .rank_index_2 (rank_index_2)
    );

    result_out u_result_out (
        .clk           (clk),
        .rst           (rst),
        .cu_end_valid  (cu_end_valid),
        .cu_end_ready  (cu_end_ready),
        .cu_end_base   (cu_end_base),
        .cu_end_number (cu_end_number),
        .rank_valid    (rank_valid),
        .rank_cost_0   (rank_cost_0),
        .rank_cost_1   (rank_cost_1),
        .rank_cost_2   (rank_cost_2),
        .rank_index_0  (rank_index_0),
        .rank_index_1  (rank_index_1),
        .rank_index_2  (rank_index_2),
        .out_valid     (res_buf_valid),
        .out_ready     (res_buf_ready),
        .out_data      (res_buf_data)
    );

endmodule
