module rank_three (
    input  logic        clk,
    input  logic        rst,

    input  logic        rank_clear,
    input  logic        done_valid,
    input  logic        done_killed,
    input  logic [4:0]  done_index,
    input  logic [23:0] done_cost,

    output logic [2:0]  rank_valid,
    output logic [23:0] rank_cost_0,
    output logic [23:0] rank_cost_1,
    output logic [23:0] rank_cost_2,
    output logic [4:0]  rank_index_0,
    output logic [4:0]  rank_index_1,
    output logic [4:0]  rank_index_2
);

    logic       insert;
    logic [2:0] ahead;

    // the new pair goes ahead of an entry on lower cost, or equal cost and lower index
    assign insert = done_valid && !done_killed;
    assign ahead[0] = !rank_valid[0] || done_cost < rank_cost_0 || (done_cost == rank_cost_0 && done_index < rank_index_0);
    assign ahead[1] = !rank_valid[1] || done_cost < rank_cost_1 || (done_cost == rank_cost_1 && done_index < rank_index_1);
    assign ahead[2] = !rank_valid[2] || done_cost < rank_cost_2 || (done_cost == rank_cost_2 && done_index < rank_index_2);

    always_ff @(posedge clk) begin
        if (rst || rank_clear) begin
            rank_valid <= 3'b000;
        end else if (insert && ahead[2]) begin
            rank_valid <= {rank_valid[1:0], 1'b1};
        end
    end

    always_ff @(posedge clk) begin
        if (insert) begin
            if (ahead[0]) begin
                rank_cost_0 <= done_cost;
                rank_index_0 <= done_index;
                rank_cost_1 <= rank_cost_0;
                rank_index_1 <= rank_index_0;
            end else if (ahead[1]) begin
                rank_cost_1 <= done_cost;
                rank_index_1 <= done_index;
            end
            if (ahead[1]) begin
                rank_cost_2 <= rank_cost_1;
                rank_index_2 <= rank_index_1;
            end else if (ahead[2]) begin
                rank_cost_2 <= done_cost;
                rank_index_2 <= done_index;
            end
        end
    end

    a_clear_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        rank_clear |-> !insert)
        else $error("rank clear meets a completed pair");

    a_ordered: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (!rank_valid[1] || rank_cost_0 < rank_cost_1 || (rank_cost_0 == rank_cost_1 && rank_index_0 < rank_index_1))
        && (!rank_valid[2] || rank_cost_1 < rank_cost_2 || (rank_cost_1 == rank_cost_2 && rank_index_1 < rank_index_2)))
        else $error("ranked entries out of order");

endmodule
