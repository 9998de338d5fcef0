module pair_issue_env (
    input  logic        clk,
    input  logic        rst,
    input  logic        pair_valid,
    input  logic [3:0]  pair_slot0,
    input  logic [3:0]  pair_slot1,
    input  logic [16:0] pair_rate,
    input  logic [4:0]  pair_index,
    input  logic        pair_buf,
    input  logic        pw_valid,
    input  logic        kill_valid,
    input  logic [1:0]  kill_tag
);

    logic        op_valid;
    logic [1:0]  op_tag;
    logic [3:0]  op_index;
    logic        after_first;
    logic [2:0]  since_reset;
    logic [6:1]  block_valid;
    logic [6:1][1:0] block_tag;

    pair_issue dut (
        .clk         (clk),
        .rst         (rst),
        .pair_valid  (pair_valid),
        .pair_ready  (),
        .pair_slot0  (pair_slot0),
        .pair_slot1  (pair_slot1),
        .pair_rate   (pair_rate),
        .pair_index  (pair_index),
        .pair_buf    (pair_buf),
        .pw_valid    (pw_valid),
        .kill_valid  (kill_valid),
        .kill_tag    (kill_tag),
        .issue_load  (),
        .issue_hold  (),
        .issue_restart (),
        .load_valid  (),
        .load_slot0  (),
        .load_slot1  (),
        .load_buf    (),
        .start_valid (),
        .start_tag   (),
        .start_rate  (),
        .start_index (),
        .op_valid    (op_valid),
        .op_tag      (op_tag),
        .op_index    (op_index)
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

    // a pair is offered no sooner than the fifth cycle after a reset, because
    // the first pair of the top waits for a prepared CU
    always_ff @(posedge clk) begin
        if (rst) begin
            since_reset <= 3'd0;
        end else if (since_reset != 3'd4) begin
            since_reset <= since_reset + 3'd1;
        end
    end

    always_comb begin
        if (after_first && !rst && since_reset != 3'd4) begin
            assume (!pair_valid);
        end
    end

    // average, four SATD stages and the accumulator, reset as in the top; a
    // kill carries the tag of the block that the accumulator took one cycle
    // before
    always_ff @(posedge clk) begin
        if (rst) begin
            block_valid <= '0;
        end else begin
            block_valid <= {block_valid[5:1], op_valid};
        end
        block_tag[1] <= op_tag;
        for (int s = 2; s <= 6; s++) begin
            block_tag[s] <= block_tag[s - 1];
        end
    end

    always_comb begin
        if (after_first && kill_valid) begin
            assume (block_valid[6] && block_tag[6] == kill_tag);
        end
    end

endmodule
