module slot_board (
  input  logic        clk,
  input  logic        rst,
  input  logic        alloc_valid,
  input  logic [3:0]  alloc_slot,
  input  logic        alloc_owner,
  input  logic        alloc_refine,
  input  logic        written_valid,
  input  logic [3:0]  written_slot,
  input  logic [15:0] release_mask,
  output logic [15:0] busy,
  output logic [15:0] written,
  output logic [15:0] owner,
  output logic [15:0] refine,
  output logic        free_any_l0,
  output logic [2:0]  free_l0,
  output logic        free_any_l1,
  output logic [2:0]  free_l1
);

  function automatic logic [2:0] lowest_clear(input logic [7:0] used);
    logic [2:0] slot;
    slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!used[s]) begin
        slot = 3'(s);
      end
    end
    return slot;
  endfunction

  // scoreboard state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      written <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (alloc_valid && alloc_slot == 4'(s)) begin
          busy[s] <= 1'b1;
          written[s] <= 1'b0;
        end else if (release_mask[s]) begin
          busy[s] <= 1'b0;
        end
        if (written_valid && written_slot == 4'(s)) begin
          written[s] <= 1'b1;
        end
      end
    end
  end

  // owner tags
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= '0;
      refine <= '0;
    end else if (alloc_valid) begin
      owner[alloc_slot] <= alloc_owner;
      refine[alloc_slot] <= alloc_refine;
    end
  end

  // lowest free slot
  assign free_any_l0 = !(&busy[7:0]);
  assign free_l0 = lowest_clear(busy[7:0]);
  assign free_any_l1 = !(&busy[15:8]);
  assign free_l1 = lowest_clear(busy[15:8]);

  // scoreboard checks
  alloc_while_busy: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc_valid |-> !busy[alloc_slot]);

  release_while_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (release_mask & ~busy) == 16'd0);

  write_while_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    written_valid |-> busy[written_slot] && !written[written_slot]);

endmodule
