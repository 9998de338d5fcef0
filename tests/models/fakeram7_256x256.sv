// behavioural model of the fakeram7_256x256 macro for simulation, written for
// this project from the macro's Liberty view (pins and single read/write port)
module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [256];

    // rd_out is unknown after a write or an idle cycle, so a stale read shows up
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
        if (ce_in === 1'b1 && we_in === 1'b1) begin
            memory[addr_in] <= wd_in;
        end
    end

endmodule
