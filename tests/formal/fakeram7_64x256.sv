// array model of the 64x256 macro for the pred_store proof, which keeps the
// low BITS data bits and repeats them across the word. pred_store only
// moves data: each output bit is a mux of the same input bit, under control
// that never reads data, so any one bit lane stands for all 256.
module fakeram7_64x256 #(
    parameter int BITS = 1
) (
    output logic [255:0] rd_out,
    input  logic [5:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [BITS-1:0] memory [64];
    logic [BITS-1:0] word;
    logic [BITS-1:0] unknown;

    // unknown is never driven, and the proof gives it a free value in each
    // step, so a write or an edge without ce leaves an unknown output
    always @(posedge clk) begin
        if (ce_in && !we_in) begin
            word <= memory[addr_in];
        end else begin
            word <= unknown;
        end
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in[BITS-1:0];
        end
    end

    assign rd_out = {(256 / BITS){word}};

endmodule
