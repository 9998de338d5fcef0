`timescale 1ns/1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         win_ready;
  logic         cand_ready;
  logic         orig_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [7:0]   ring_out;
  logic [15:0]  scan_out;
  int           errors = 0;

  always #0.5 clk = ~clk;
  always #5.03 ring_clk = ~ring_clk;

  // all inputs idle, none unknown
  bipred_eval dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .win_valid  (1'b0),
    .win_ready  (win_ready),
    .win_addr   (10'd0),
    .win_data   (120'd0),
    .cand_valid (1'b0),
    .cand_ready (cand_ready),
    .cand_data  (64'd0),
    .orig_valid (1'b0),
    .orig_ready (orig_ready),
    .orig_data  (160'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .ring_in    (8'h00),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // control outputs known after both resets
  task automatic check_outputs(string phase);
    if ($isunknown({win_ready, cand_ready, orig_ready, res_valid, ring_out, scan_out})) begin
      $display("XCHECK unknown control output %s at %0t: win_ready %b cand_ready %b orig_ready %b res_valid %b ring_out %b scan_out %b",
               phase, $time, win_ready, cand_ready, orig_ready, res_valid, ring_out, scan_out);
      errors++;
    end
  endtask

  // +skip_reset holds the resets off, which must fail the check
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (60) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    repeat (400) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // each reset alone
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after core reset");
    end
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after ring reset");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
