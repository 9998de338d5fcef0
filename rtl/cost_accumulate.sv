module cost_accumulate (
    input  logic        clk,
    input  logic        rst,

    input  logic        start_valid,
    input  logic [1:0]  start_tag,
    input  logic [16:0] start_rate,
    input  logic [4:0]  start_index,

    input  logic        satd_valid,
    input  logic [1:0]  satd_tag,
    input  logic [3:0]  satd_index,
    input  logic        satd_first,
    input  logic [14:0] satd,

    input  logic [23:0] cu_limit,
    input  logic        rank_full,
    input  logic [23:0] rank_cost_2,

    output logic        kill_valid,
    output logic [1:0]  kill_tag,

    output logic        done_valid,
    output logic        done_killed,
    output logic [4:0]  done_index,
    output logic [23:0] done_cost
);

    logic [16:0] pair_rate [4];
    logic [4:0]  pair_index [4];
    logic        accept;
    logic        last;
    logic [23:0] cost;
    logic        live;
    logic [1:0]  live_tag;
    logic [3:0]  count;
    logic [23:0] threshold;
    logic [23:0] cost_term;
    logic [16:0] rate_term;
    logic [23:0] sum;
    logic [1:0]  excess;
    logic [23:0] unused_excess;
    logic        over;

    // rate and index of the pairs in flight, by tag
    always_ff @(posedge clk) begin
        if (start_valid) begin
            pair_rate[start_tag] <= start_rate;
            pair_index[start_tag] <= start_index;
        end
    end

    // sub-blocks of a killed pair fall through by tag
    assign accept = satd_valid && (satd_first || (live && satd_tag == live_tag));
    assign last = !satd_first && count == 4'd15;

    // three-operand add with the compare beside it
    // The compare adds the complement of the threshold, so its carry out is
    // sum > threshold and it does not wait for the sum.
    assign threshold = rank_full ? rank_cost_2 : cu_limit;
    assign cost_term = satd_first ? 24'd0 : cost;
    assign rate_term = satd_first ? pair_rate[satd_tag] : 17'd0;
    assign sum = cost_term + 24'(satd) + 24'(rate_term);
    assign {excess, unused_excess} = 26'(cost_term) + 26'(satd) + 26'(rate_term) + {2'b00, ~threshold};
    assign over = excess != 2'b00;

    // hold mux
    always_ff @(posedge clk) begin
        if (accept) begin
            cost <= sum;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            live <= 1'b0;
            live_tag <= 2'd0;
            count <= 4'd0;
        end else if (accept) begin
            live <= !over && !last;
            live_tag <= satd_tag;
            count <= satd_first ? 4'd1 : count + 4'd1;
        end
    end

    // kill register and pair result
    always_ff @(posedge clk) begin
        if (rst) begin
            kill_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            kill_valid <= accept && over;
            done_valid <= accept && (over || last);
        end
    end

    always_ff @(posedge clk) begin
        kill_tag <= satd_tag;
        done_killed <= over;
        done_index <= pair_index[satd_tag];
    end

    assign done_cost = cost;

    a_no_interleave: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        satd_valid && !satd_first |-> satd_tag == live_tag)
        else $error("sub-block of another pair inside a pair");

    a_pair_whole: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        satd_valid && satd_first |-> !live)
        else $error("pair started before the previous one ended");

    a_sixteen_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        accept && !satd_first |-> satd_index == count)
        else $error("sub-block missing or repeated");

endmodule
