module result_out (
    input  logic        clk,
    input  logic        rst,

    input  logic        cu_end_valid,
    output logic        cu_end_ready,
    input  logic [4:0]  cu_end_base,
    input  logic [7:0]  cu_end_number,

    input  logic [2:0]  rank_valid,
    input  logic [23:0] rank_cost_0,
    input  logic [23:0] rank_cost_1,
    input  logic [23:0] rank_cost_2,
    input  logic [4:0]  rank_index_0,
    input  logic [4:0]  rank_index_1,
    input  logic [4:0]  rank_index_2,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [63:0] out_data
);

    logic [1:0]  beats_left;
    logic [1:0]  rank;
    logic [2:0]  entry_valid;
    logic [23:0] entry_cost [3];
    logic [4:0]  entry_index [3];
    logic [4:0]  base;
    logic [7:0]  number;
    logic        capture;
    logic        send;

    assign cu_end_ready = beats_left == 2'd0;
    assign capture = cu_end_valid && cu_end_ready;
    assign out_valid = beats_left != 2'd0;
    assign send = out_valid && out_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            beats_left <= 2'd0;
            rank <= 2'd0;
        end else if (capture) begin
            beats_left <= 2'd3;
            rank <= 2'd0;
        end else if (send) begin
            beats_left <= beats_left - 2'd1;
            rank <= rank + 2'd1;
        end
    end

    // an empty rank is sent with zero cost and pair
    always_ff @(posedge clk) begin
        if (capture) begin
            entry_valid <= rank_valid;
            entry_cost[0] <= rank_valid[0] ? rank_cost_0 : 24'd0;
            entry_cost[1] <= rank_valid[1] ? rank_cost_1 : 24'd0;
            entry_cost[2] <= rank_valid[2] ? rank_cost_2 : 24'd0;
            entry_index[0] <= rank_valid[0] ? rank_index_0 : 5'd0;
            entry_index[1] <= rank_valid[1] ? rank_index_1 : 5'd0;
            entry_index[2] <= rank_valid[2] ? rank_index_2 : 5'd0;
            base <= cu_end_base;
            number <= cu_end_number;
        end else if (send) begin
            entry_valid <= {1'b0, entry_valid[2:1]};
            entry_cost[0] <= entry_cost[1];
            entry_cost[1] <= entry_cost[2];
            entry_index[0] <= entry_index[1];
            entry_index[1] <= entry_index[2];
        end
    end

    assign out_data = {19'd0, number, entry_valid[0], rank, base, entry_index[0], entry_cost[0]};

endmodule
