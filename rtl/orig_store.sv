module orig_store (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         ow_valid,
    output logic         ow_ready,
    input  logic [159:0] ow_data,
    output logic [1:0]   orig_full,
    input  logic [1:0]   orig_release,

    input  logic         issue_load,
    input  logic         issue_hold,
    input  logic         issue_restart,
    input  logic         load_valid,
    input  logic         load_buf,

    output logic [159:0] op_orig
);

    logic         read_enable;
    logic [4:0]   read_addr;
    logic         issue_enable;
    logic [4:0]   issue_addr;
    logic         read_now;
    logic         write_buffer;
    logic [3:0]   write_index;
    logic         write_now;
    logic [1:0]   full;
    logic [5:0]   macro_addr;
    logic [255:0] macro_wdata;
    logic [255:0] macro_rdata;
    logic [95:0]  unused_rdata;
    logic         capture;
    logic         capture_clk;

    // issue register
    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
        end else if (issue_load) begin
            read_enable <= load_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_load) begin
            read_addr <= {load_buf, 4'(issue_restart && !issue_hold)};
        end else if (!issue_hold && read_enable) begin
            read_addr[3:0] <= read_addr[3:0] + 4'd1;
        end
    end

    // a kill reads the next pair's first block in place of the killed pair's
    assign issue_enable = issue_restart ? load_valid : read_enable;
    assign issue_addr = issue_restart ? {load_buf, 4'd0} : read_addr;
    assign read_now = issue_enable && !issue_hold;

    // link writes wait for a free cycle and a free buffer
    assign ow_ready = !full[write_buffer] && !read_now;
    assign write_now = ow_valid && ow_ready;
    assign orig_full = full;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_buffer <= 1'b0;
            write_index <= 4'd0;
            full <= 2'b00;
        end else begin
            full <= full & ~orig_release;
            if (write_now) begin
                write_index <= write_index + 4'd1;
                if (write_index == 4'd15) begin
                    full[write_buffer] <= 1'b1;
                    write_buffer <= !write_buffer;
                end
            end
        end
    end

    assign macro_addr = read_now ? {1'b0, issue_addr} : {1'b0, write_buffer, write_index};
    assign macro_wdata = {96'd0, ow_data};

    sram_64x256 u_orig (
        .clk   (clk),
        .scan_en (scan_en),
        .ce    (read_now || write_now),
        .we    (write_now),
        .addr  (macro_addr),
        .wdata (macro_wdata),
        .rdata (macro_rdata)
    );

    // operand capture
    always_ff @(posedge clk) begin
        if (rst) begin
            capture <= 1'b0;
        end else begin
            capture <= read_now;
        end
    end

    clock_gate u_capture_gate (
        .clk     (clk),
        .en      (capture | rst),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        op_orig <= macro_rdata[159:0];
    end

    assign unused_rdata = macro_rdata[255:160];

    a_release_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (orig_release & ~full) == 2'b00)
        else $error("release of a buffer that is not full");

endmodule
