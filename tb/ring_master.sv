module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pending_rule,
  input  logic        random_idle,
  input  logic [31:0] seed,
  output logic [7:0]  ring_in,
  input  logic [7:0]  ring_out,
  output int          packets_returned,
  output int          writes_landed,
  output realtime     landed_time,
  output int          control_reads,   // reads of CONTROL checked against the rule
  output logic        last_pending     // LIMITS_PENDING the rule gives for the packet last pulled
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] ADDRESS_COST_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;

  logic [7:0] outgoing [$];
  logic [47:0] returned [$];
  logic returned_pending [$];
  logic [31:0] random_state = 32'h1;

  // input stream parser, one byte behind the node
  int position = 0;
  logic addressed = 1'b0;
  logic reading = 1'b0;
  logic [7:0] packet_address = 8'h00;
  logic [7:0] data_bytes [4];
  logic read_pending = 1'b0;
  logic read_refine = 1'b1;
  logic check_next = 1'b0;
  logic any_next = 1'b0;
  logic [7:0] expected_next = 8'h00;
  int role_next = -1;
  logic [7:0] packet [6];

  // The ring reset as the node sees it: ring_rst_n passes a two-flop
  // synchronizer on rising ring_clk edges, so the reset acts from the third
  // edge after the port falls to the second after it rises. The bench changes
  // ring_rst_n at falling edges only. Until the synchronizer has sampled the
  // port twice after power-up its output is unknown.
  logic ring_sync_1 = 1'b0;
  logic ring_sync_2 = 1'b0;
  int ring_samples = 0;

  // CONTROL as the bench's rule has it (release 1.3): bit 0 refine as last
  // written since the ring reset, bit 31 LIMITS_PENDING = request | pending of
  // the limit transfer, in ring_clk edges (clk at least five times as fast):
  // - the core acknowledges the request within about three clk cycles, and
  //   the ring's two-flop synchronizer shows it two edges later, so on edge n
  //   the ring sees the request as it stood after edge n - 3;
  // - a transfer starts on an edge on which the ring reset does not act, the
  //   request and that acknowledge are low, and a write to COST_LIMIT or
  //   CONTROL lands (byte 5), or pending or the core's fetch stands and no
  //   write to this node is due (its header or bytes 1 to 4 arrive);
  // - the request falls on the edge on which the acknowledge is seen;
  // - a limit write that starts no transfer sets pending;
  // - the core's fetch rises on the third rising clk edge after rst_n rises
  //   (two-flop synchronizer, then one cycle) and falls in reset or once a
  //   transfer that started while the ring saw it has been taken, before the
  //   next ring edge; the ring sees it through a two-flop synchronizer;
  // - the ring reset clears request and pending and the registers.
  // A read returns the bit as it stands after the edge before the one that
  // brings its byte 2. With pending_rule low (clk slower than the rule
  // allows) bit 31 of a CONTROL read is left to the caller.
  logic model_request = 1'b0;
  logic model_pending = 1'b0;
  logic model_refine = 1'b1;
  logic model_ack_1 = 1'b0;
  logic model_ack_2 = 1'b0;
  logic model_fetch_1 = 1'b0;
  logic model_fetch_2 = 1'b0;

  // core side of the fetch
  logic core_sync_1 = 1'b0;
  logic core_sync_2 = 1'b0;
  logic fetch_level = 1'b0;
  logic fetch_taken = 1'b0;
  realtime fetch_rise_time = 0.0;

  initial begin
    ring_in = 8'h00;
    packets_returned = 0;
    writes_landed = 0;
    landed_time = 0.0;
    control_reads = 0;
    last_pending = 1'b0;
  end

  always @(posedge clk) begin
    logic core_in_reset;
    core_in_reset = !core_sync_2;
    core_sync_2 = core_sync_1;
    core_sync_1 = rst_n === 1'b1;
    if (core_in_reset) begin
      fetch_level = 1'b0;
      fetch_taken = 1'b0;
    end else if (!fetch_taken && !fetch_level) begin
      fetch_level = 1'b1;
      fetch_rise_time = $realtime;
    end
  end

  function automatic logic model_bit();
    return model_request | model_pending;
  endfunction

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
    logic in_reset;
    logic reset_known;
    logic due;
    logic limit_write;
    logic ack;
    logic fetch;
    logic start;
    logic pending_before;
    seen = ring_out;
    byte_in = ring_in;

    reset_known = ring_samples >= 2;
    in_reset = !ring_sync_2;
    ring_sync_2 = ring_sync_1;
    ring_sync_1 = ring_rst_n === 1'b1;
    ring_samples = ring_samples + 1;

    // limit transfer on this edge, from the state after the edge before
    pending_before = model_bit();
    due = !in_reset && (position == 0 ? byte_in[7] && byte_in[6] && !byte_in[5] && byte_in[4:0] == 5'd0
                                      : position != 5 && addressed && !reading);
    limit_write = !in_reset && position == 5 && addressed && !reading &&
                  (packet_address == ADDRESS_COST_LIMIT || packet_address == ADDRESS_CONTROL);
    ack = model_ack_2;
    fetch = model_fetch_2;
    start = !in_reset && !model_request && !ack && (limit_write || ((model_pending || fetch) && !due));
    model_ack_2 = model_ack_1;
    model_ack_1 = model_request;
    model_fetch_2 = model_fetch_1;
    model_fetch_1 = fetch_level;
    if (start && fetch) begin
      fetch_level = 1'b0;
      fetch_taken = 1'b1;
    end
    if (in_reset) begin
      model_request = 1'b0;
      model_pending = 1'b0;
      model_refine = 1'b1;
    end else begin
      if (start) begin
        model_request = 1'b1;
      end else if (ack) begin
        model_request = 1'b0;
      end
      if (start) begin
        model_pending = 1'b0;
      end else if (limit_write) begin
        model_pending = 1'b1;
      end
      if (limit_write && packet_address == ADDRESS_CONTROL) begin
        model_refine = data_bytes[0][0];
      end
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
          // every read of CONTROL against the rule
          if (addressed && reading && packet_address == ADDRESS_CONTROL) begin
            control_reads = control_reads + 1;
            if (({packet[5], packet[4], packet[3], packet[2]} & {pending_rule, 31'h7FFFFFFF}) !==
                {read_pending & pending_rule, 30'd0, read_refine}) begin
              fail($sformatf("CONTROL read: expected %h (LIMITS_PENDING %b, refine %b) seen %h", {read_pending, 30'd0, read_refine},
                             read_pending, read_refine, {packet[5], packet[4], packet[3], packet[2]}));
            end
          end
          returned.push_back({packet[0], packet[1], packet[5], packet[4], packet[3], packet[2]});
          returned_pending.push_back(read_pending);
          packets_returned = packets_returned + 1;
        end
      end
    end

    // expectation for the next edge
    if (!reset_known || in_reset) begin
      position = 0;
      check_next = reset_known;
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
        if (position == 1) begin
          packet_address = byte_in;
        end else begin
          data_bytes[position - 2] = byte_in;
        end

        // edge that brings byte 2 of a read: the value it returns
        if (position == 2 && addressed && reading) begin
          read_pending = pending_before;
          read_refine = model_refine;
        end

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
    last_pending = returned_pending.pop_front();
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
