module ring_node #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic [23:0] ring_limit_cost_next,
  output logic        ring_limit_refine_next,
  output logic        ring_limit_write,
  output logic        ring_snapshot_write,
  output logic        ring_write_due,
  input  logic [31:0] ring_cu_count,
  input  logic [31:0] ring_pairs_completed,
  input  logic [31:0] ring_pairs_killed,
  input  logic [31:0] ring_vectors_outside,
  input  logic [31:0] ring_descriptor_drops,
  input  logic [31:0] ring_refine_wins,
  input  logic        ring_limits_pending
);

  // bits [15:8] carry the revision: 0x01 in releases 1.0 to 1.2, 0x02 from 1.3
  localparam logic [7:0]  REVISION = 8'h02;
  localparam logic [31:0] ID_VALUE = 32'h4250_0000 + {16'd0, REVISION, 8'd0} + 32'(LANES);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COST_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h03;
  localparam logic [7:0] ADDRESS_CU_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_PAIRS_COMPLETED = 8'h11;
  localparam logic [7:0] ADDRESS_PAIRS_KILLED = 8'h12;
  localparam logic [7:0] ADDRESS_VECTORS_OUTSIDE = 8'h13;
  localparam logic [7:0] ADDRESS_DESCRIPTOR_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_REFINE_WINS = 8'h15;

  // byte position in the packet: 0 header or idle, 1 address, 2 to 5 data
  logic [2:0]  position;
  logic        selected;
  logic        write;
  logic [7:0]  address;
  logic [23:0] write_data;
  logic [23:0] read_rest;
  logic [23:0] cost_limit;
  logic        refine;

  logic [31:0] read_value;
  logic        write_now;
  logic [7:0]  byte_out;

  // read mux
  always_comb begin
    case (address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_COST_LIMIT: read_value = {8'h00, cost_limit};
      ADDRESS_CONTROL: read_value = {ring_limits_pending, 30'd0, refine};
      ADDRESS_CU_COUNT: read_value = ring_cu_count;
      ADDRESS_PAIRS_COMPLETED: read_value = ring_pairs_completed;
      ADDRESS_PAIRS_KILLED: read_value = ring_pairs_killed;
      ADDRESS_VECTORS_OUTSIDE: read_value = ring_vectors_outside;
      ADDRESS_DESCRIPTOR_DROPS: read_value = ring_descriptor_drops;
      ADDRESS_REFINE_WINS: read_value = ring_refine_wins;
      default: read_value = 32'd0;
    endcase
  end

  // register writes, on the edge that brings byte 5
  assign write_now = ~ring_rst & selected & write & (position == 3'd5);
  assign ring_limit_write = write_now & ((address == ADDRESS_COST_LIMIT) | (address == ADDRESS_CONTROL));
  assign ring_snapshot_write = write_now & (address == ADDRESS_SNAPSHOT);
  assign ring_limit_cost_next = (write_now & (address == ADDRESS_COST_LIMIT)) ? write_data : cost_limit;
  assign ring_limit_refine_next = (write_now & (address == ADDRESS_CONTROL)) ? write_data[0] : refine;

  // a write to this node lands within five cycles
  assign ring_write_due = ((position == 3'd0) & ring_in[7] & ring_in[6] & ~ring_in[5] & (ring_in[4:0] == 5'd0)) | ((position != 3'd0) & (position != 3'd5) & selected & write);

  // outgoing byte
  always_comb begin
    byte_out = ring_in;
    if (position == 3'd0) begin
      if (~ring_in[7]) begin
        byte_out = 8'h00;
      end else if (~ring_in[5] & (ring_in[4:0] == 5'd0)) begin
        byte_out = ring_in | 8'h20;
      end else if (~ring_in[5]) begin
        byte_out = {ring_in[7:5], ring_in[4:0] - 5'd1};
      end
    end else if (selected & ~write & (position == 3'd2)) begin
      byte_out = read_value[7:0];
    end else if (selected & ~write & (position != 3'd1)) begin
      byte_out = read_rest[7:0];
    end
  end

  // packet state and registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out <= 8'h00;
      position <= 3'd0;
      selected <= 1'b0;
      write <= 1'b0;
      cost_limit <= 24'hFF_FFFF;
      refine <= 1'b1;
    end else begin
      ring_out <= byte_out;
      cost_limit <= ring_limit_cost_next;
      refine <= ring_limit_refine_next;
      if (position == 3'd0) begin
        if (ring_in[7]) begin
          position <= 3'd1;
          selected <= ~ring_in[5] & (ring_in[4:0] == 5'd0);
          write <= ring_in[6];
        end
      end else if (position == 3'd5) begin
        position <= 3'd0;
        selected <= 1'b0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // address and data bytes
  always_ff @(posedge ring_clk) begin
    if (position == 3'd1) begin
      address <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((position >= 3'd2) & (position <= 3'd4)) begin
      write_data <= {ring_in, write_data[23:8]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (position == 3'd2) begin
      read_rest <= read_value[31:8];
    end else if ((position == 3'd3) | (position == 3'd4)) begin
      read_rest <= {8'h00, read_rest[23:8]};
    end
  end

endmodule
