module ring_wrap_formal (
  input logic cu_event,
  input logic win_event
);

  // clk at every second step, ring_clk at every fourth
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_phase = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    ring_phase <= !ring_phase;
    if (ring_phase) begin
      ring_clk <= !ring_clk;
    end
  end

  logic        ring_rst = 1'b1;
  logic        snapshot_write = 1'b0;
  logic        counting = 1'b0;
  logic [5:0]  step = 6'd0;
  logic [3:0]  cu_seen = 4'd0;
  logic [3:0]  win_seen = 4'd0;
  logic [31:0] first_count;
  logic [31:0] first_wins;

  logic [23:0] limit_cost;
  logic        limit_refine;
  logic        limits_ready;
  logic [31:0] ring_cu_count;
  logic [31:0] ring_pairs_completed;
  logic [31:0] ring_pairs_killed;
  logic [31:0] ring_vectors_outside;
  logic [31:0] ring_descriptor_drops;
  logic [31:0] ring_refine_wins;

  // the core is never reset, so both counters start from any value
  ring_sync dut (
    .clk(clk),
    .rst(1'b0),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(1'b0),
    .limit_cost(limit_cost),
    .limit_refine(limit_refine),
    .limits_ready(limits_ready),
    .ev_cu_done(counting & cu_event),
    .ev_refine_win(counting & win_event),
    .ev_pair_completed(1'b0),
    .ev_pair_killed(1'b0),
    .ev_vector_outside(1'b0),
    .ev_descriptor_drop(1'b0),
    .ring_limit_cost_next(24'd0),
    .ring_limit_refine_next(1'b0),
    .ring_limit_write(1'b0),
    .ring_snapshot_write(snapshot_write),
    .ring_write_due(1'b0),
    .ring_cu_count(ring_cu_count),
    .ring_pairs_completed(ring_pairs_completed),
    .ring_pairs_killed(ring_pairs_killed),
    .ring_vectors_outside(ring_vectors_outside),
    .ring_descriptor_drops(ring_descriptor_drops),
    .ring_refine_wins(ring_refine_wins),
    .ring_limits_pending()
  );

  // ring reset, snapshot, events, snapshot
  always @(posedge ring_clk) begin
    if (step != 6'd63) begin
      step <= step + 6'd1;
    end
    ring_rst <= step < 6'd2;
    snapshot_write <= step == 6'd6 || step == 6'd24;
    counting <= step >= 6'd16 && step < 6'd20;
    if (step == 6'd15) begin
      first_count <= ring_cu_count;
      first_wins <= ring_refine_wins;
    end
  end

  always @(posedge clk) begin
    if (counting) begin
      cu_seen <= cu_seen + {3'd0, cu_event};
      win_seen <= win_seen + {3'd0, win_event};
    end
  end

  // The second copy must hold exactly the events counted since the first.
  // The covers show a wrap, and that the check lies within the depth.
  always @(posedge ring_clk) begin
    if (step == 6'd34) begin
      assert (ring_cu_count == first_count + {28'd0, cu_seen});
      assert (ring_refine_wins == first_wins + {28'd0, win_seen});
      cover (ring_refine_wins < first_wins);
      cover (ring_cu_count < first_count);
    end
  end

endmodule
