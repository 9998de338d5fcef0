// release 2.0's pred_store (u_release) and the variant's (u_variant) on the
// same inputs; both are run-time copies renamed by make pred_store_proof
module pred_store_miter (
    input logic         clk,
    input logic         rst,
    input logic         pw_valid,
    input logic [3:0]   pw_slot,
    input logic [3:0]   pw_index,
    input logic [255:0] pw_data,
    input logic         issue_load,
    input logic         issue_hold,
    input logic         issue_restart,
    input logic         load_valid,
    input logic [3:0]   load_slot0,
    input logic [3:0]   load_slot1
);

    logic [255:0] release_l0;
    logic [255:0] release_l1;
    logic [255:0] variant_l0;
    logic [255:0] variant_l1;

    release_pred_store u_release (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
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
        .op_l0      (release_l0),
        .op_l1      (release_l1)
    );

    variant_pred_store u_variant (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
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
        .op_l0      (variant_l0),
        .op_l1      (variant_l1)
    );

    // what the top guarantees
    always @* begin
        assume (!pw_valid || issue_hold);
        assume (!issue_restart || issue_load);
        assume (!(issue_load && load_valid) || (!load_slot0[3] && load_slot1[3]));
    end

    // slot s row r: release macro s / 4 at word 16 (s mod 4) + r, variant
    // macro s / 8 at word 16 (s mod 8) + r
    logic [255:0] word_equal;

    for (genvar w = 0; w < 64; w++) begin : g_word
        assign word_equal[w] = u_release.u_pred_0.u_macro.memory[w] == u_variant.u_pred_l0.u_macro.memory[w];
        assign word_equal[64 + w] = u_release.u_pred_1.u_macro.memory[w] == u_variant.u_pred_l0.u_macro.memory[64 + w];
        assign word_equal[128 + w] = u_release.u_pred_2.u_macro.memory[w] == u_variant.u_pred_l1.u_macro.memory[w];
        assign word_equal[192 + w] = u_release.u_pred_3.u_macro.memory[w] == u_variant.u_pred_l1.u_macro.memory[64 + w];
    end

    // progress since the start: a reset edge, and a capture since the last reset
    logic first = 1'b1;
    logic reset_seen = 1'b0;
    logic loaded = 1'b0;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        reset_seen <= reset_seen || rst;
        if (reset_seen && u_release.capture) begin
            loaded <= 1'b1;
        end else if (rst) begin
            loaded <= 1'b0;
        end
    end

    // both memories start with the same contents, known or not
    always @* begin
        if (first) begin
            assume (&word_equal);
        end
    end

    // the operands, and the state that carries them from one cycle to the next
    logic [3:0] release_enable;
    logic [1:0] variant_enable;

    assign release_enable = u_release.read_enable;
    assign variant_enable = u_variant.read_enable;

    always @* begin
        assert (&word_equal);
        assert (!loaded || reset_seen);
        cover (loaded && u_release.capture && release_l0[0] && !release_l1[0]);
        if (loaded) begin
            assert (variant_l0 == release_l0);
            assert (variant_l1 == release_l1);
        end
        if (reset_seen) begin
            assert (variant_enable[0] == (release_enable[0] || release_enable[1]));
            assert (variant_enable[1] == (release_enable[2] || release_enable[3]));
            assert (!(release_enable[0] && release_enable[1]));
            assert (!(release_enable[2] && release_enable[3]));
            assert (variant_enable[0] == variant_enable[1]);
            assert (u_variant.capture == u_release.capture);
            if (release_enable[0]) assert (u_variant.read_addr[0] == {1'b0, u_release.read_addr[0]});
            if (release_enable[1]) assert (u_variant.read_addr[0] == {1'b1, u_release.read_addr[1]});
            if (release_enable[2]) assert (u_variant.read_addr[1] == {1'b0, u_release.read_addr[2]});
            if (release_enable[3]) assert (u_variant.read_addr[1] == {1'b1, u_release.read_addr[3]});
            if (u_release.capture) begin
                assert (u_variant.macro_rdata[0] == (u_release.l0_from_1 ? u_release.macro_rdata[1] : u_release.macro_rdata[0]));
                assert (u_variant.macro_rdata[1] == (u_release.l1_from_3 ? u_release.macro_rdata[3] : u_release.macro_rdata[2]));
            end
        end
    end

endmodule
