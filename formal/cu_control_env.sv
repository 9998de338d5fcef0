module cu_control_env (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [23:0] limit_cost,
    input  logic        limit_refine,
    input  logic        limits_ready,
    input  logic [1:0]  filled,
    input  logic        job_ready,
    input  logic        block_done,
    input  logic [3:0]  block_done_slot,
    input  logic        pair_ready,
    input  logic        done_valid,
    input  logic [4:0]  done_index,
    input  logic        rank_best_valid,
    input  logic [4:0]  rank_best_index,
    input  logic [1:0]  orig_full,
    input  logic        cu_end_ready
);

    logic after_first;

    cu_control dut (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .in_valid           (in_valid),
        .in_ready           (),
        .in_data            (in_data),
        .limit_cost         (limit_cost),
        .limit_refine       (limit_refine),
        .limits_ready       (limits_ready),
        .grant_valid        (),
        .grant_count_l0     (),
        .grant_count_l1     (),
        .filled             (filled),
        .job_valid          (),
        .job_ready          (job_ready),
        .job_list           (),
        .job_x              (),
        .job_y              (),
        .job_fx             (),
        .job_fy             (),
        .job_slot           (),
        .block_done         (block_done),
        .block_done_slot    (block_done_slot),
        .pair_valid         (),
        .pair_ready         (pair_ready),
        .pair_slot0         (),
        .pair_slot1         (),
        .pair_rate          (),
        .pair_index         (),
        .pair_buf           (),
        .cu_limit           (),
        .rank_clear         (),
        .done_valid         (done_valid),
        .done_index         (done_index),
        .rank_best_valid    (rank_best_valid),
        .rank_best_index    (rank_best_index),
        .orig_full          (orig_full),
        .orig_release       (),
        .cu_end_valid       (),
        .cu_end_ready       (cu_end_ready),
        .cu_end_base        (),
        .cu_end_number      (),
        .ev_cu_done         (),
        .ev_refine_win      (),
        .ev_vector_outside  (),
        .ev_descriptor_drop ()
    );

    // the run starts in reset
    initial after_first = 1'b0;
    always_ff @(posedge clk) begin
        after_first <= 1'b1;
    end

    always_comb begin
        if (!after_first) begin
            assume (rst);
        end
    end

endmodule
