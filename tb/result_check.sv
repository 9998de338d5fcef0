module result_check #(
  parameter int DEPTH = 4096
) (
  input  logic        clk,
  input  logic        flush,
  input  logic        hold,
  input  int          expected_beats,
  input  int          ready_percent,
  input  logic [31:0] seed,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  output int          beats,
  output int          longest_interval
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] expected [DEPTH];
  logic [31:0] random_state = 32'h1;
  longint cycle = 0;
  longint last_cu_cycle = 0;
  logic armed = 1'b0;
  logic waiting = 1'b0;
  logic [63:0] waiting_data = '0;

  initial begin
    res_ready = 1'b0;
    beats = 0;
    longest_interval = 0;
  end

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string fields(input logic [63:0] beat);
    return $sformatf("cu %0d rank %0d valid %0d base %0d pair %0d cost %0d upper %h",
                     beat[44:37], beat[35:34], beat[36], beat[33:29], beat[28:24], beat[23:0], beat[63:45]);
  endfunction

  task automatic fail(input string message);
    $display("result link at %0t, cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endtask

  always begin
    @(posedge clk);
    cycle = cycle + 1;

    // beat held until taken
    if (armed && waiting) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell before the beat was taken");
      end else if (res_data !== waiting_data) begin
        fail($sformatf("res_data changed while waiting: expected %h seen %h", waiting_data, res_data));
      end
    end
    waiting = armed && res_valid === 1'b1 && !res_ready;
    waiting_data = res_data;

    if (res_valid === 1'b1 && res_ready) begin
      if (beats >= expected_beats) begin
        fail($sformatf("unexpected beat %0d beyond the %0d expected: seen %h (%s)",
                       beats, expected_beats, res_data, fields(res_data)));
      end else if (res_data !== expected[beats]) begin
        fail($sformatf("beat %0d: expected %h (%s) seen %h (%s)", beats,
                       expected[beats], fields(expected[beats]), res_data, fields(res_data)));
      end
      beats = beats + 1;

      // interval between last beats of successive CUs
      if (beats % 3 == 0) begin
        if (beats > 3 && cycle - last_cu_cycle > longint'(longest_interval)) begin
          longest_interval = int'(cycle - last_cu_cycle);
        end
        last_cu_cycle = cycle;
      end
    end

    @(negedge clk);
    if (flush) begin
      armed = 1'b0;
      waiting = 1'b0;
      res_ready = 1'b0;
      beats = 0;
      longest_interval = 0;
      random_state = seed | 32'h1;
    end else begin
      armed = 1'b1;
      random_state = next_random(random_state);
      res_ready = !hold && (random_state % 100) < ready_percent;
    end
  end

endmodule
