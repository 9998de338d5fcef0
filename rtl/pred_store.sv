module pred_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         pw_valid,
    input  logic [3:0]   pw_slot,
    input  logic [3:0]   pw_index,
    input  logic [255:0] pw_data,

    input  logic         issue_load,
    input  logic         issue_hold,
    input  logic         issue_restart,
    input  logic         load_valid,
    input  logic [3:0]   load_slot0,
    input  logic [3:0]   load_slot1,

    output logic [255:0] op_l0,
    output logic [255:0] op_l1
);

    logic [3:0]        load_enable;
    logic [3:0][5:0]   load_addr;
    logic [3:0]        read_enable;
    logic [3:0][5:0]   read_addr;
    logic [3:0]        issue_enable;
    logic [3:0][5:0]   issue_addr;
    logic [3:0]        write_enable;
    logic [3:0]        macro_ce;
    logic [3:0][5:0]   macro_addr;
    logic [3:0][255:0] macro_rdata;
    logic              capture;
    logic              l0_from_1;
    logic              l1_from_3;
    logic              capture_clk;

    // first read of the next pair, L0 slots in macros 0 and 1, L1 in 2 and 3
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (m < 2) begin
                load_enable[m] = load_valid && load_slot0[3:2] == 2'(m);
                load_addr[m] = {load_slot0[1:0], 4'd0};
            end else begin
                load_enable[m] = load_valid && load_slot1[3:2] == 2'(m);
                load_addr[m] = {load_slot1[1:0], 4'd0};
            end
        end
    end

    // issue registers beside each macro
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= '0;
        end else if (issue_load) begin
            read_enable <= load_enable;
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (issue_load) begin
                read_addr[m] <= {load_addr[m][5:4], 4'(issue_restart && !issue_hold)};
            end else if (!issue_hold && read_enable[m]) begin
                read_addr[m][3:0] <= read_addr[m][3:0] + 4'd1;
            end
        end
    end

    // a kill reads the next pair's first block in place of the killed pair's
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            issue_enable[m] = issue_restart ? load_enable[m] : read_enable[m];
            issue_addr[m] = issue_restart ? load_addr[m] : read_addr[m];
        end
    end

    // prediction writes take the port
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_enable[m] = pw_valid && pw_slot[3:2] == 2'(m);
            macro_ce[m] = write_enable[m] || (issue_enable[m] && !issue_hold);
            macro_addr[m] = write_enable[m] ? {pw_slot[1:0], pw_index} : issue_addr[m];
        end
    end

    sram_64x256 u_pred_0 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[0]),
        .we    (write_enable[0]),
        .addr  (macro_addr[0]),
        .wdata (pw_data),
        .rdata (macro_rdata[0])
    );

    sram_64x256 u_pred_1 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[1]),
        .we    (write_enable[1]),
        .addr  (macro_addr[1]),
        .wdata (pw_data),
        .rdata (macro_rdata[1])
    );

    sram_64x256 u_pred_2 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[2]),
        .we    (write_enable[2]),
        .addr  (macro_addr[2]),
        .wdata (pw_data),
        .rdata (macro_rdata[2])
    );

    sram_64x256 u_pred_3 (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (macro_ce[3]),
        .we    (write_enable[3]),
        .addr  (macro_addr[3]),
        .wdata (pw_data),
        .rdata (macro_rdata[3])
    );

    // operand capture
    always_ff @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= |issue_enable && !issue_hold;
        end
    end

    always_ff @(posedge clk) begin
        l0_from_1 <= issue_enable[1];
        l1_from_3 <= issue_enable[3];
    end

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (capture | rst),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        op_l0 <= l0_from_1 ? macro_rdata[1] : macro_rdata[0];
        op_l1 <= l1_from_3 ? macro_rdata[3] : macro_rdata[2];
    end

    a_write_holds_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        pw_valid |-> issue_hold)
        else $error("prediction write without an issue hold");

    a_one_read_per_list: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(read_enable[0] && read_enable[1]) && !(read_enable[2] && read_enable[3]))
        else $error("two macros of one list read together");

endmodule
