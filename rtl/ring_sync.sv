module ring_sync (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,
  output logic [23:0] limit_cost,
  output logic        limit_refine,
  output logic        limits_ready,
  input  logic        ev_cu_done,
  input  logic        ev_refine_win,
  input  logic        ev_pair_completed,
  input  logic        ev_pair_killed,
  input  logic        ev_vector_outside,
  input  logic        ev_descriptor_drop,
  input  logic [23:0] ring_limit_cost_next,
  input  logic        ring_limit_refine_next,
  input  logic        ring_limit_write,
  input  logic        ring_snapshot_write,
  input  logic        ring_write_due,
  output logic [31:0] ring_cu_count,
  output logic [31:0] ring_pairs_completed,
  output logic [31:0] ring_pairs_killed,
  output logic [31:0] ring_vectors_outside,
  output logic [31:0] ring_descriptor_drops,
  output logic [31:0] ring_refine_wins,
  output logic        ring_limits_pending
);

  // Limits travel ring to core, the snapshot core to ring, each by a
  // four-phase handshake whose data is held from the request until the
  // acknowledge falls. The handshake synchronizers have no reset, so after a
  // ring reset the ring side waits for the true level of the acknowledge. The
  // core halves of both handshakes ignore the core reset, so that a core reset
  // never stalls a transfer or answers a request twice.

  // limits, ring side
  logic         limit_request;
  logic         limit_pending;
  logic         limit_ack_ring;
  logic         fetch_ring;
  logic         limit_start;
  logic [23:0]  hold_cost;
  logic         hold_refine;
  logic         hold_fresh;

  // limits, core side
  logic         limit_request_core;
  logic         limit_ack;
  logic         limit_capture;
  logic         limit_loaded;
  logic         limit_fresh;
  logic         fetch;

  // counters and shadow, core side
  logic [31:0]  cu_count;
  logic [31:0]  pairs_completed;
  logic [31:0]  pairs_killed;
  logic [31:0]  vectors_outside;
  logic [31:0]  descriptor_drops;
  logic [31:0]  refine_wins;
  logic         snapshot_request_core;
  logic         snapshot_ack;
  logic         shadow_load;
  logic         shadow_clk;
  logic [191:0] shadow;

  // snapshot, ring side
  logic         snapshot_request;
  logic         snapshot_pending;
  logic         snapshot_ack_ring;
  logic         snapshot_start;
  logic         snapshot_capture;
  logic         snapshot_clk;
  logic [191:0] snapshot;

  // limit transfer start
  // A handshake takes six ring cycles, as long as the shortest gap between
  // two writes. A fetch or a pending copy therefore waits while a write is
  // due, and that write then carries it, so every write starts at once.
  assign limit_start = ~ring_rst & ~limit_request & ~limit_ack_ring & (ring_limit_write | ((limit_pending | fetch_ring) & ~ring_write_due));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      limit_request <= 1'b0;
      limit_pending <= 1'b0;
    end else begin
      if (limit_start) begin
        limit_request <= 1'b1;
      end else if (limit_ack_ring) begin
        limit_request <= 1'b0;
      end
      if (limit_start) begin
        limit_pending <= 1'b0;
      end else if (ring_limit_write) begin
        limit_pending <= 1'b1;
      end
    end
  end

  // hold_fresh marks a copy loaded after the ring saw the core's fetch
  always_ff @(posedge ring_clk) begin
    if (limit_start) begin
      hold_cost <= ring_limit_cost_next;
      hold_refine <= ring_limit_refine_next;
      hold_fresh <= fetch_ring;
    end
  end

  // CONTROL.LIMITS_PENDING: a written value waits for its transfer, or the
  // ring's request for a transfer stands (it falls on the edge after the
  // core's acknowledge reaches the ring, once the core holds the copy)
  assign ring_limits_pending = limit_pending | limit_request;

  sync_bit #(.HAS_RESET(1'b0)) u_limit_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(limit_ack),
    .q(limit_ack_ring)
  );

  sync_bit #(.HAS_RESET(1'b0)) u_fetch_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(fetch),
    .q(fetch_ring)
  );

  // limit capture
  sync_bit #(.HAS_RESET(1'b0)) u_limit_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(limit_request),
    .q(limit_request_core)
  );

  assign limit_capture = limit_request_core & ~limit_ack;

  always_ff @(posedge clk) begin
    limit_ack <= limit_request_core;
    limit_loaded <= limit_capture;
  end

  always_ff @(posedge clk) begin
    if (limit_capture) begin
      limit_cost <= hold_cost;
      limit_refine <= hold_refine;
      limit_fresh <= hold_fresh;
    end
  end

  // fetch after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      limits_ready <= 1'b0;
      fetch <= 1'b0;
    end else begin
      if (limit_loaded & limit_fresh) begin
        limits_ready <= 1'b1;
      end
      fetch <= ~limits_ready & ~(limit_loaded & limit_fresh);
    end
  end

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cu_count <= 32'd0;
      pairs_completed <= 32'd0;
      pairs_killed <= 32'd0;
      vectors_outside <= 32'd0;
      descriptor_drops <= 32'd0;
      refine_wins <= 32'd0;
    end else begin
      cu_count <= cu_count + {31'd0, ev_cu_done};
      pairs_completed <= pairs_completed + {31'd0, ev_pair_completed};
      pairs_killed <= pairs_killed + {31'd0, ev_pair_killed};
      vectors_outside <= vectors_outside + {31'd0, ev_vector_outside};
      descriptor_drops <= descriptor_drops + {31'd0, ev_descriptor_drop};
      refine_wins <= refine_wins + {31'd0, ev_refine_win};
    end
  end

  // shadow copy
  sync_bit #(.HAS_RESET(1'b0)) u_snapshot_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(snapshot_request),
    .q(snapshot_request_core)
  );

  assign shadow_load = snapshot_request_core & ~snapshot_ack;

  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_request_core;
  end

  // The enable has no reset term, because the ring may be capturing the
  // shadow while the core is in reset.
  clock_gate u_shadow_gate (
    .clk(clk),
    .en(shadow_load),
    .scan_en(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= {refine_wins, descriptor_drops, vectors_outside, pairs_killed, pairs_completed, cu_count};
  end

  // snapshot request
  assign snapshot_start = ~ring_rst & ~snapshot_request & ~snapshot_ack_ring & (ring_snapshot_write | snapshot_pending);
  assign snapshot_capture = snapshot_request & snapshot_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_capture) begin
        snapshot_request <= 1'b0;
      end
      if (snapshot_start) begin
        snapshot_pending <= 1'b0;
      end else if (ring_snapshot_write) begin
        snapshot_pending <= 1'b1;
      end
    end
  end

  sync_bit #(.HAS_RESET(1'b0)) u_snapshot_ack_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(snapshot_ack),
    .q(snapshot_ack_ring)
  );

  // snapshot registers
  clock_gate u_snapshot_gate (
    .clk(ring_clk),
    .en(snapshot_capture | ring_rst),
    .scan_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (ring_rst) begin
      snapshot <= 192'd0;
    end else begin
      snapshot <= shadow;
    end
  end

  assign ring_cu_count = snapshot[31:0];
  assign ring_pairs_completed = snapshot[63:32];
  assign ring_pairs_killed = snapshot[95:64];
  assign ring_vectors_outside = snapshot[127:96];
  assign ring_descriptor_drops = snapshot[159:128];
  assign ring_refine_wins = snapshot[191:160];

endmodule
