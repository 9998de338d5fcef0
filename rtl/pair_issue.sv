module pair_issue (
    input  logic        clk,
    input  logic        rst,

    input  logic        pair_valid,
    output logic        pair_ready,
    input  logic [3:0]  pair_slot0,
    input  logic [3:0]  pair_slot1,
    input  logic [16:0] pair_rate,
    input  logic [4:0]  pair_index,
    input  logic        pair_buf,

    input  logic        pw_valid,

    input  logic        kill_valid,
    input  logic [1:0]  kill_tag,

    output logic        issue_load,
    output logic        issue_hold,
    output logic        issue_restart,
    output logic        load_valid,
    output logic [3:0]  load_slot0,
    output logic [3:0]  load_slot1,
    output logic        load_buf,

    output logic        start_valid,
    output logic [1:0]  start_tag,
    output logic [16:0] start_rate,
    output logic [4:0]  start_index,

    output logic        op_valid,
    output logic [1:0]  op_tag,
    output logic [3:0]  op_index
);

    logic       issue_valid;
    logic [1:0] issue_tag;
    logic [3:0] issue_index;
    logic [1:0] next_tag;
    logic       restart;
    logic       read_valid;
    logic [1:0] read_tag;
    logic [3:0] read_index;

    // next state of the issue registers
    // A kill of the issuing pair steers the macros to the following pair's
    // first read in the same cycle, so the registers then load its second.
    assign restart = kill_valid && issue_valid && kill_tag == issue_tag;
    assign issue_restart = restart;
    assign issue_hold = pw_valid;
    assign issue_load = restart || (!issue_hold && (!issue_valid || issue_index == 4'd15));

    assign pair_ready = issue_load;
    assign load_valid = pair_valid;
    assign load_slot0 = pair_slot0;
    assign load_slot1 = pair_slot1;
    assign load_buf = pair_buf;

    assign start_valid = issue_load && pair_valid;
    assign start_tag = next_tag;
    assign start_rate = pair_rate;
    assign start_index = pair_index;

    // read sequence of the current pair
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_tag <= 2'd0;
            issue_index <= 4'd0;
            next_tag <= 2'd0;
        end else if (issue_load) begin
            issue_valid <= pair_valid;
            issue_tag <= next_tag;
            issue_index <= 4'(restart && !issue_hold);
            if (pair_valid) begin
                next_tag <= next_tag + 2'd1;
            end
        end else if (!issue_hold) begin
            issue_index <= issue_index + 4'd1;
        end
    end

    // sub-block tag and index alongside the operands
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            op_valid <= 1'b0;
        end else begin
            read_valid <= (restart ? pair_valid : issue_valid) && !issue_hold;
            op_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        read_tag <= restart ? next_tag : issue_tag;
        read_index <= restart ? 4'd0 : issue_index;
        op_tag <= read_tag;
        op_index <= read_index;
    end

    a_slot_lists: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        pair_valid && pair_ready |-> !pair_slot0[3] && pair_slot1[3])
        else $error("pair slots outside their lists");

    a_restart_on_tag: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        issue_load && issue_valid && issue_index != 4'd15 |-> kill_valid && kill_tag == issue_tag)
        else $error("pair cut short without a kill of its own tag");

    // tags two pairs apart never meet: no kill of the pair two before the
    // issuing one, and no start while a block of the pair two before it has
    // still to read its table row (a block at the operand register reads it
    // five cycles later). Both are written without an implication, because
    // the proof's reader takes none.
    a_kill_two_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(kill_valid && issue_valid) || kill_tag != (issue_tag ^ 2'd2))
        else $error("kill of the pair two before the issuing one");

    a_row_two_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !start_valid
        || !(issue_valid && !issue_hold && issue_tag == (start_tag ^ 2'd2))
        && !(read_valid && read_tag == (start_tag ^ 2'd2))
        && !(op_valid && op_tag == (start_tag ^ 2'd2))
        && !($past(op_valid, 1) && $past(op_tag, 1) == (start_tag ^ 2'd2))
        && !($past(op_valid, 2) && $past(op_tag, 2) == (start_tag ^ 2'd2))
        && !($past(op_valid, 3) && $past(op_tag, 3) == (start_tag ^ 2'd2))
        && !($past(op_valid, 4) && $past(op_tag, 4) == (start_tag ^ 2'd2)))
        else $error("pair started before the pair two before it read its table row");

endmodule
