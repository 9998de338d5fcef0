module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        random_idle,
  input  logic [31:0] seed,
  output logic [7:0]  ring_in,
  input  logic [7:0]  ring_out,
  output int          packets_returned,
  output int          writes_landed,
  output realtime     landed_time
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [7:0] outgoing [$];
  logic [47:0] returned [$];
  logic [31:0] random_state = 32'h1;

  // input stream parser, one byte behind the node
  int position = 0;
  logic addressed = 1'b0;
  logic reading = 1'b0;
  int reset_edges = 0;
  logic reset_level = 1'b0;
  logic check_next = 1'b0;
  logic any_next = 1'b0;
  logic [7:0] expected_next = 8'h00;
  int role_next = -1;
  logic [7:0] packet [6];

  initial begin
    ring_in = 8'h00;
    packets_returned = 0;
    writes_landed = 0;
    landed_time = 0.0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    $display("ring at %0t: %s", $time, message);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endtask

  // byte driver
  always @(negedge ring_clk) begin
    if (outgoing.size() > 0) begin
      ring_in = outgoing.pop_front();
    end else if (random_idle) begin
      random_state = next_random(random_state ^ seed);
      ring_in = {1'b0, random_state[6:0]};
    end else begin
      ring_in = 8'h00;
    end
  end

  // byte checker
  always @(posedge ring_clk) begin
    logic [7:0] seen;
    logic [7:0] byte_in;
    seen = ring_out;
    byte_in = ring_in;

    if (ring_rst_n !== reset_level) begin
      reset_level = ring_rst_n;
      reset_edges = 1;
    end else begin
      reset_edges = reset_edges + 1;
    end

    // byte that left for the byte taken one edge earlier
    if (check_next) begin
      if ($isunknown(seen)) begin
        fail($sformatf("ring_out unknown: expected %h seen %h", expected_next, seen));
      end else if (!any_next && seen !== expected_next) begin
        fail($sformatf("ring_out for %s: expected %h seen %h", role_next < 0 ? "an idle byte" : $sformatf("byte %0d of a packet", role_next), expected_next, seen));
      end
      if (role_next >= 0) begin
        packet[role_next] = seen;
        if (role_next == 5) begin
          returned.push_back({packet[0], packet[1], packet[5], packet[4], packet[3], packet[2]});
          packets_returned = packets_returned + 1;
        end
      end
    end

    // expectation for the next edge
    if (ring_rst_n !== 1'b1) begin
      position = 0;
      check_next = reset_edges >= 3;
      any_next = 1'b0;
      expected_next = 8'h00;
      role_next = -1;
    end else begin
      check_next = 1'b1;
      any_next = 1'b0;
      role_next = position;
      expected_next = byte_in;
      if (position == 0) begin
        if (!byte_in[7]) begin
          expected_next = 8'h00;
          role_next = -1;
        end else begin
          addressed = !byte_in[5] && byte_in[4:0] == 5'd0;
          reading = !byte_in[6];
          if (addressed) begin
            expected_next = byte_in | 8'h20;
          end else if (!byte_in[5]) begin
            expected_next = {byte_in[7:5], byte_in[4:0] - 5'd1};
          end
          position = 1;
        end
      end else begin
        any_next = position >= 2 && addressed && reading;

        // edge that brings byte 5 of a write to this node
        if (position == 5 && addressed && !reading) begin
          writes_landed = writes_landed + 1;
          landed_time = $realtime;
        end
        position = position == 5 ? 0 : position + 1;
      end
    end
  end

  task automatic push_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    outgoing.push_back(header);
    outgoing.push_back(address);
    outgoing.push_back(data[7:0]);
    outgoing.push_back(data[15:8]);
    outgoing.push_back(data[23:16]);
    outgoing.push_back(data[31:24]);
  endtask

  task automatic push_idle(input int count);
    repeat (count) begin
      outgoing.push_back(8'h00);
    end
  endtask

  task automatic pull_packet(output logic [7:0] header, output logic [7:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    while (returned.size() == 0) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > 64) begin
        fail("no packet returned within 64 ring cycles");
      end
    end
    {header, address, data} = returned.pop_front();
  endtask

  task automatic access(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                        output logic [7:0] header_back, output logic [31:0] data_back);
    logic [7:0] address_back;
    push_packet(header, address, data);
    pull_packet(header_back, address_back, data_back);
    if (address_back !== address) begin
      fail($sformatf("address byte: expected %h seen %h", address, address_back));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] header_back;
    access(8'h80, address, 32'h0, header_back, value);
    if (header_back !== 8'hA0) begin
      fail($sformatf("read of %h: header expected a0 seen %h", address, header_back));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [7:0] header_back;
    logic [31:0] data_back;
    access(8'hC0, address, value, header_back, data_back);
    if (header_back !== 8'hE0 || data_back !== value) begin
      fail($sformatf("write of %h: expected e0 %h seen %h %h", address, value, header_back, data_back));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] seen;
    read_register(address, seen);
    if (seen !== value) begin
      fail($sformatf("%s (address %h): expected %h seen %h", name, address, value, seen));
    end
  endtask

endmodule
