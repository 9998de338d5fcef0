module satd_4x4 (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         avg_valid,
    input  logic [1:0]   avg_tag,
    input  logic [3:0]   avg_index,
    input  logic [159:0] avg_data,
    input  logic [159:0] avg_orig,

    output logic         satd_valid,
    output logic [1:0]   satd_tag,
    output logic [3:0]   satd_index,
    output logic         satd_first,
    output logic [14:0]  satd
);

    logic signed [12:0] row_next [16];
    logic signed [12:0] row [16];
    logic signed [14:0] column_next [16];
    logic signed [14:0] column [16];
    logic [15:0]        partial_next [4];
    logic [15:0]        partial [4];
    logic [14:0]        halved;
    logic               unused_half;
    logic               row_valid;
    logic               column_valid;
    logic               partial_valid;
    logic [1:0]         row_tag;
    logic [1:0]         column_tag;
    logic [1:0]         partial_tag;
    logic [3:0]         row_index;
    logic [3:0]         column_index;
    logic [3:0]         partial_index;
    logic               row_clk;
    logic               column_clk;
    logic               partial_clk;
    logic               satd_clk;

    // E3 residual and horizontal transform
    for (genvar r = 0; r < 4; r++) begin : g_row
        logic signed [10:0] residual [4];

        for (genvar c = 0; c < 4; c++) begin : g_residual
            assign residual[c] = 11'(signed'({1'b0, avg_orig[10*(4*r+c) +: 10]})) - 11'(signed'({1'b0, avg_data[10*(4*r+c) +: 10]}));
        end

        assign row_next[4*r+0] = 13'(residual[0]) + 13'(residual[1]) + 13'(residual[2]) + 13'(residual[3]);
        assign row_next[4*r+1] = 13'(residual[0]) - 13'(residual[1]) + 13'(residual[2]) - 13'(residual[3]);
        assign row_next[4*r+2] = 13'(residual[0]) + 13'(residual[1]) - 13'(residual[2]) - 13'(residual[3]);
        assign row_next[4*r+3] = 13'(residual[0]) - 13'(residual[1]) - 13'(residual[2]) + 13'(residual[3]);
    end

    clock_gate u_row_gate (
        .clk     (clk),
        .en      (avg_valid | rst),
        .scan_en (scan_en),
        .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
        row <= row_next;
    end

    // E4 vertical transform
    for (genvar c = 0; c < 4; c++) begin : g_column
        assign column_next[c] = 15'(row[c]) + 15'(row[4+c]) + 15'(row[8+c]) + 15'(row[12+c]);
        assign column_next[4+c] = 15'(row[c]) - 15'(row[4+c]) + 15'(row[8+c]) - 15'(row[12+c]);
        assign column_next[8+c] = 15'(row[c]) + 15'(row[4+c]) - 15'(row[8+c]) - 15'(row[12+c]);
        assign column_next[12+c] = 15'(row[c]) - 15'(row[4+c]) - 15'(row[8+c]) + 15'(row[12+c]);
    end

    clock_gate u_column_gate (
        .clk     (clk),
        .en      (row_valid | rst),
        .scan_en (scan_en),
        .gclk    (column_clk)
    );

    always_ff @(posedge column_clk) begin
        column <= column_next;
    end

    // E5 magnitudes, four per partial sum
    // A negative coefficient is inverted and its carry-in joins the sum, so no
    // separate negation adder sits in front of the sum.
    for (genvar g = 0; g < 4; g++) begin : g_partial
        logic [13:0] inverted [4];
        logic [3:0]  negative;

        for (genvar c = 0; c < 4; c++) begin : g_magnitude
            assign negative[c] = column[4*g+c][14];
            assign inverted[c] = column[4*g+c][13:0] ^ {14{negative[c]}};
        end

        assign partial_next[g] = 16'(inverted[0]) + 16'(inverted[1]) + 16'(inverted[2]) + 16'(inverted[3])
                               + 16'(negative[0]) + 16'(negative[1]) + 16'(negative[2]) + 16'(negative[3]);
    end

    clock_gate u_partial_gate (
        .clk     (clk),
        .en      (column_valid | rst),
        .scan_en (scan_en),
        .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial <= partial_next;
    end

    // E6 total and halving
    // The sum of the 16 magnitudes is at most 16 * 4 * 1023 = 65472, so 16 bits hold it.
    assign {halved, unused_half} = partial[0] + partial[1] + partial[2] + partial[3] + 16'd1;

    clock_gate u_satd_gate (
        .clk     (clk),
        .en      (partial_valid | rst),
        .scan_en (scan_en),
        .gclk    (satd_clk)
    );

    always_ff @(posedge satd_clk) begin
        satd <= halved;
    end

    // tag and index
    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid <= 1'b0;
            column_valid <= 1'b0;
            partial_valid <= 1'b0;
            satd_valid <= 1'b0;
        end else begin
            row_valid <= avg_valid;
            column_valid <= row_valid;
            partial_valid <= column_valid;
            satd_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        row_tag <= avg_tag;
        row_index <= avg_index;
        column_tag <= row_tag;
        column_index <= row_index;
        partial_tag <= column_tag;
        partial_index <= column_index;
        satd_tag <= partial_tag;
        satd_index <= partial_index;
        satd_first <= partial_index == 4'd0;
    end

endmodule
