module link_source #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 1024
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             active,
  input  int               limit,
  input  int               gap_percent,
  input  logic [31:0]      seed,
  output logic             valid,
  input  logic             ready,
  output logic [WIDTH-1:0] data,
  output int               sent
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] items [DEPTH];
  logic [31:0] random_state = 32'h1;
  logic took = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
    sent = 0;
  end

  task automatic load(input string path);
    $readmemh(path, items);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // transfers are judged at the rising edge, inputs change at the falling edge
  always begin
    @(posedge clk);
    took = valid && ready;
    if (took) begin
      sent = sent + 1;
    end

    @(negedge clk);
    if (flush) begin
      valid = 1'b0;
      sent = 0;
      random_state = seed | 32'h1;
    end else if (!valid || took) begin
      random_state = next_random(random_state);
      if (active && sent < limit && sent < DEPTH && (random_state % 100) >= gap_percent) begin
        valid = 1'b1;
        data = items[sent];
      end else begin
        valid = 1'b0;
      end
    end
  end

endmodule
