module bi_average (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         op_valid,
    input  logic [1:0]   op_tag,
    input  logic [3:0]   op_index,
    input  logic [255:0] op_l0,
    input  logic [255:0] op_l1,
    input  logic [159:0] op_orig,

    output logic         avg_valid,
    output logic [1:0]   avg_tag,
    output logic [3:0]   avg_index,
    output logic [159:0] avg_data,
    output logic [159:0] avg_orig
);

    logic [159:0] average;
    logic         stage_clk;

    // stored samples carry -8192 each, so 16400 restores the offset and the rounding
    for (genvar k = 0; k < 16; k++) begin : g_sample
        logic [12:0] scaled;
        logic [4:0]  unused_fraction;

        assign {scaled, unused_fraction} = 18'(signed'(op_l0[16*k +: 16])) + 18'(signed'(op_l1[16*k +: 16])) + 18'sd16400;

        assign average[10*k +: 10] = scaled[12] ? 10'd0 : scaled[11:10] != 2'b00 ? 10'd1023 : scaled[9:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            avg_valid <= 1'b0;
        end else begin
            avg_valid <= op_valid;
        end
    end

    always_ff @(posedge clk) begin
        avg_tag <= op_tag;
        avg_index <= op_index;
    end

    clock_gate u_stage_gate (
        .clk     (clk),
        .en      (op_valid | rst),
        .scan_en (scan_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        avg_data <= average;
        avg_orig <= op_orig;
    end

endmodule
