// bound into bipred_eval, so it sees the top's own ports alone
module transfer_probe (
    input logic         clk,
    input logic         rst_n,
    input logic         ring_clk,
    input logic         ring_rst_n,
    input logic         win_valid,
    input logic         win_ready,
    input logic [9:0]   win_addr,
    input logic [119:0] win_data,
    input logic         cand_valid,
    input logic         cand_ready,
    input logic [63:0]  cand_data,
    input logic         orig_valid,
    input logic         orig_ready,
    input logic [159:0] orig_data,
    input logic         res_valid,
    input logic         res_ready,
    input logic [63:0]  res_data,
    input logic [7:0]   ring_in,
    input logic [7:0]   ring_out,
    input logic         scan_en,
    input logic [15:0]  scan_out
);

    int     record;
    longint cycle = 0;
    longint ring_cycle = 0;
    string  path;

    initial begin
        if (!$value$plusargs("transfer_record=%s", path)) begin
            $fatal(1, "no +transfer_record=FILE");
        end
        record = $fopen(path, "w");
        if (record == 0) begin
            $fatal(1, "cannot write %s", path);
        end
        $fwrite(record, "begin\n");
    end

    // inputs change at the falling edge and outputs after the rising edge, so
    // the active region of the rising edge sees the levels of the ending cycle
    always @(posedge clk) begin
        cycle++;
        $fwrite(record, "c %0d %b%b %b%b %b%b %b%b %b%b %b %h\n", cycle, rst_n, scan_en,
                win_valid, win_ready, cand_valid, cand_ready, orig_valid, orig_ready,
                res_valid, res_ready, ring_rst_n, scan_out);
        if (win_valid && win_ready) begin
            $fwrite(record, "t %0d win %h %h\n", cycle, win_addr, win_data);
        end
        if (cand_valid && cand_ready) begin
            $fwrite(record, "t %0d cand %h\n", cycle, cand_data);
        end
        if (orig_valid && orig_ready) begin
            $fwrite(record, "t %0d orig %h\n", cycle, orig_data);
        end
        if (res_valid && res_ready) begin
            $fwrite(record, "t %0d res %h\n", cycle, res_data);
        end
    end

    // the ring carries a byte every ring clock, with no handshake
    always @(posedge ring_clk) begin
        ring_cycle++;
        $fwrite(record, "r %0d %0d %h %h\n", ring_cycle, cycle, ring_in, ring_out);
    end

    final begin
        $fwrite(record, "end %0d %0d\n", cycle, ring_cycle);
        $fclose(record);
    end

endmodule

bind bipred_eval transfer_probe u_transfer_probe (.*);
