// clk toggles at every solver step, and the inputs are free in each step;
// read by the built-in reader, which takes $global_clock and $anyseq
module pred_store_proof;

    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    wire         rst = $anyseq;
    wire         pw_valid = $anyseq;
    wire [3:0]   pw_slot = $anyseq;
    wire [3:0]   pw_index = $anyseq;
    wire [255:0] pw_data = $anyseq;
    wire         issue_load = $anyseq;
    wire         issue_hold = $anyseq;
    wire         issue_restart = $anyseq;
    wire         load_valid = $anyseq;
    wire [3:0]   load_slot0 = $anyseq;
    wire [3:0]   load_slot1 = $anyseq;

    pred_store_miter u_miter (
        .clk        (clk),
        .rst        (rst),
        .pw_valid   (pw_valid),
        .pw_slot    (pw_slot),
        .pw_index   (pw_index),
        .pw_data    (pw_data),
        .issue_load (issue_load),
        .issue_hold (issue_hold),
        .issue_restart (issue_restart),
        .load_valid (load_valid),
        .load_slot0 (load_slot0),
        .load_slot1 (load_slot1)
    );

endmodule
