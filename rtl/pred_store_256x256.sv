// pred_store of the variant with two 256x256 prediction macros: the L0 slots
// 0 to 7 in u_pred_l0 and the L1 slots 8 to 15 in u_pred_l1, slot s at words
// 16 (s mod 8) to 16 (s mod 8) + 15; words 128 to 255 are not used, and
// address bit 7 is held at 0. The ports, the issue and capture timing and
// the stall rule are release 2.0's (rtl/pred_store.sv), so that nothing
// outside this module can tell two macros from four.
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

    // index 0: u_pred_l0 (L0 list), index 1: u_pred_l1 (L1 list)
    logic [1:0]        load_enable;
    logic [1:0][6:0]   load_addr;
    logic [1:0]        read_enable;
    logic [1:0][6:0]   read_addr;
    logic [1:0]        issue_enable;
    logic [1:0][6:0]   issue_addr;
    logic [1:0]        write_enable;
    logic [1:0]        macro_ce;
    logic [1:0][7:0]   macro_addr;
    logic [1:0][255:0] macro_rdata;
    logic              capture;
    logic              capture_clk;

    // first read of the next pair: the L0 slot from u_pred_l0, the L1 slot
    // from u_pred_l1
    always_comb begin
        load_enable[0] = load_valid && !load_slot0[3];
        load_addr[0] = {load_slot0[2:0], 4'd0};
        load_enable[1] = load_valid && load_slot1[3];
        load_addr[1] = {load_slot1[2:0], 4'd0};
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
        for (int m = 0; m < 2; m++) begin
            if (issue_load) begin
                read_addr[m] <= {load_addr[m][6:4], 4'(issue_restart && !issue_hold)};
            end else if (!issue_hold && read_enable[m]) begin
                read_addr[m][3:0] <= read_addr[m][3:0] + 4'd1;
            end
        end
    end

    // a kill reads the next pair's first block in place of the killed pair's
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            issue_enable[m] = issue_restart ? load_enable[m] : read_enable[m];
            issue_addr[m] = issue_restart ? load_addr[m] : read_addr[m];
        end
    end

    // prediction writes take the port
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            write_enable[m] = pw_valid && pw_slot[3] == 1'(m);
            macro_ce[m] = write_enable[m] || (issue_enable[m] && !issue_hold);
            macro_addr[m] = write_enable[m] ? {1'b0, pw_slot[2:0], pw_index} : {1'b0, issue_addr[m]};
        end
    end

    sram_256x256 u_pred_l0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (macro_ce[0]),
        .we      (write_enable[0]),
        .addr    (macro_addr[0]),
        .wdata   (pw_data),
        .rdata   (macro_rdata[0])
    );

    sram_256x256 u_pred_l1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (macro_ce[1]),
        .we      (write_enable[1]),
        .addr    (macro_addr[1]),
        .wdata   (pw_data),
        .rdata   (macro_rdata[1])
    );

    // operand capture: each operand comes from one macro, with no mux
    always_ff @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= |issue_enable && !issue_hold;
        end
    end

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (capture | rst),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        op_l0 <= macro_rdata[0];
        op_l1 <= macro_rdata[1];
    end

    a_write_holds_reads: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        pw_valid |-> issue_hold)
        else $error("prediction write without an issue hold");

    // the pair schedule loads L0 slots 0 to 7 and L1 slots 8 to 15 only, which
    // is what lets one macro serve each list
    a_list_slots: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (issue_load && load_valid) |-> (!load_slot0[3] && load_slot1[3]))
        else $error("a pair loads an L0 slot above 7 or an L1 slot below 8");

endmodule
