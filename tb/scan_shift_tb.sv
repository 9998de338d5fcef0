`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int RING_CHAIN = 15;
    localparam int BITS = 96;
    localparam real HALF = 2.5;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         win_valid = 1'b0;
    logic         win_ready;
    logic [9:0]   win_addr = '0;
    logic [119:0] win_data = '0;
    logic         cand_valid = 1'b0;
    logic         cand_ready;
    logic [63:0]  cand_data = '0;
    logic         orig_valid = 1'b0;
    logic         orig_ready;
    logic [159:0] orig_data = '0;
    logic         res_valid;
    logic         res_ready = 1'b0;
    logic [63:0]  res_data;
    logic [7:0]   ring_in = '0;
    logic [7:0]   ring_out;
    logic         scan_en = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    bipred_eval dut (.*);

    int length [CHAINS];
    logic [BITS-1:0] pattern [CHAINS];
    int faults = 0;

    // Chains on one clock shift while the other clock is held low, so a flop
    // on the wrong clock leaves its chain short of the pattern.
    task automatic shift(input int first, input int last, input bit ring);
        int cycles;
        int bit_index;
        logic expected;
        int seen [CHAINS];

        cycles = 0;
        for (int k = first; k <= last; k++) begin
            seen[k] = 0;
            if (length[k] + BITS > cycles) begin
                cycles = length[k] + BITS;
            end
        end

        for (int n = 1; n <= cycles; n++) begin
            for (int k = first; k <= last; k++) begin
                scan_in[k] = n <= BITS ? pattern[k][n-1] : 1'b0;
            end
            #HALF;
            if (ring) ring_clk = 1'b1;
            else clk = 1'b1;
            #1;

            // bit i leaves the last flop at edge i + length - 1, inverted once per flop
            for (int k = first; k <= last; k++) begin
                bit_index = n - length[k] + 1;
                if (bit_index >= 1 && bit_index <= BITS) begin
                    expected = pattern[k][bit_index-1] ^ length[k][0];
                    seen[k]++;
                    if (scan_out[k] !== expected) begin
                        if (faults < 20) begin
                            $display("chain %0d: edge %0d gives %b, bit %0d expects %b", k, n, scan_out[k], bit_index, expected);
                        end
                        faults++;
                    end
                end
            end

            #(HALF - 1);
            if (ring) ring_clk = 1'b0;
            else clk = 1'b0;
        end

        for (int k = first; k <= last; k++) begin
            $display("chain %0d: %0d flops, %0d bits compared", k, length[k], seen[k]);
        end
    endtask

    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1) begin
                $fatal(1, "no length given for chain %0d", k);
            end
            pattern[k] = {$urandom, $urandom, $urandom};
        end

        #(2 * HALF);
        shift(0, RING_CHAIN - 1, 1'b0);
        shift(RING_CHAIN, RING_CHAIN, 1'b1);

        if (faults != 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d bits wrong", faults);
        end
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        $finish;
    end

endmodule
