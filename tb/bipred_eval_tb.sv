module bipred_eval_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the identity register carries the revision in bits [15:8] (0x02 from
  // release 1.3) and the lane count of the default build
  localparam int LANES = 6;
  localparam logic [31:0] ID_VALUE = 32'h42500200 + LANES;
  localparam logic [31:0] ID_RELEASE_1_3 = 32'h42500206;

  localparam int CAND_DEPTH = 16384;
  localparam int WIN_DEPTH = 65536;
  localparam int ORIG_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HOLD_CYCLES = 6000;
  localparam int LIMIT_TRIALS = 12;
  localparam int LIMIT_WRITES = 4;
  localparam int SLOT_FILL_CU = 8;
  localparam int SLOT_FILL_HOLD = 600;
  localparam int SLOT_FILL_PAIRS = 3;
  localparam int KILL_TIMING_CUS = 5;
  localparam int KILL_TIMING_CU = 1;
  localparam int KILL_TIMING_BLOCK = 0;
  localparam int KILL_TIMING_LATE_CU = 3;
  localparam int KILL_TIMING_LATE_BLOCK = 7;
  localparam int KILL_TIMING_HOLD = 3000;
  localparam int KILL_TIMING_PAIRS = 9;
  localparam string REFINE_CASE = "kills";
  localparam string KILL_TIMING_CASE = "kill_timing";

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

  // ports of the block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic win_valid;
  logic win_ready;
  logic [129:0] win_word;
  logic cand_valid;
  logic cand_ready;
  logic [63:0] cand_data;
  logic orig_valid;
  logic orig_ready;
  logic [159:0] orig_data;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  // bench controls, changed only at rising clk edges
  logic flush = 1'b1;
  logic active = 1'b0;
  logic result_hold = 1'b0;
  int gap_percent = 0;
  int ready_percent = 100;
  logic [31:0] seed = 32'd1;
  logic random_idle = 1'b1;
  int cand_open = 0;
  int orig_open = 0;

  // case contents
  logic [31:0] info [11];
  int cand_count = 0;
  int win_count = 0;
  int orig_count = 0;
  int expect_count = 0;
  int win_gate [CAND_DEPTH + 1];
  string path_names [4] = '{"cand.hex", "win.hex", "orig.hex", "expect.hex"};
  logic [7:0] unmapped [6] = '{8'h04, 8'h0F, 8'h16, 8'h1F, 8'h80, 8'hFF};
  int win_limit;

  int cand_sent;
  int win_sent;
  int orig_sent;
  int beats;
  int longest_interval;
  int packets_returned;
  int writes_landed;
  realtime landed_time;
  int control_reads;
  logic last_pending;
  logic pending_rule = 1'b1;

  string kill_timing_misses = "";

  string test_name = "";
  string case_name = "";
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  longint cycle = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ring clock is asynchronous to clk, with an odd phase
  initial begin
    #3.7;
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // link partners
  assign win_limit = win_gate[cand_sent];

  link_source #(.WIDTH(64), .DEPTH(CAND_DEPTH)) u_cand (
    .clk(clk), .flush(flush), .active(active), .limit(cand_open), .gap_percent(gap_percent),
    .seed(seed ^ 32'h1111), .valid(cand_valid), .ready(cand_ready), .data(cand_data), .sent(cand_sent)
  );

  link_source #(.WIDTH(130), .DEPTH(WIN_DEPTH)) u_win (
    .clk(clk), .flush(flush), .active(active), .limit(win_limit), .gap_percent(gap_percent),
    .seed(seed ^ 32'h2222), .valid(win_valid), .ready(win_ready), .data(win_word), .sent(win_sent)
  );

  link_source #(.WIDTH(160), .DEPTH(ORIG_DEPTH)) u_orig (
    .clk(clk), .flush(flush), .active(active), .limit(orig_open), .gap_percent(gap_percent),
    .seed(seed ^ 32'h3333), .valid(orig_valid), .ready(orig_ready), .data(orig_data), .sent(orig_sent)
  );

  result_check #(.DEPTH(EXPECT_DEPTH)) u_result (
    .clk(clk), .flush(flush), .hold(result_hold), .expected_beats(expect_count),
    .ready_percent(ready_percent), .seed(seed ^ 32'h4444), .res_valid(res_valid), .res_ready(res_ready),
    .res_data(res_data), .beats(beats), .longest_interval(longest_interval)
  );

  ring_master u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .clk(clk), .rst_n(rst_n), .pending_rule(pending_rule),
    .random_idle(random_idle),
    .seed(seed ^ 32'h5555), .ring_in(ring_in), .ring_out(ring_out), .packets_returned(packets_returned),
    .writes_landed(writes_landed), .landed_time(landed_time), .control_reads(control_reads),
    .last_pending(last_pending)
  );

  bipred_eval dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_addr(win_word[129:120]),
    .win_data(win_word[119:0]),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .orig_valid(orig_valid),
    .orig_ready(orig_ready),
    .orig_data(orig_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    $display("at %0t, cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endtask

  // core reset behaviour at the ports
  int core_edges = 0;
  logic core_level = 1'b0;
  logic core_was_low = 1'b1;
  logic core_reset_acted = 1'b0;

  always @(posedge clk) begin
    logic [3:0] controls;
    controls = {win_ready, cand_ready, orig_ready, res_valid};
    if (rst_n !== core_level) begin
      core_was_low = !core_level;
      core_level = rst_n;
      core_edges = 1;
    end else begin
      core_edges = core_edges + 1;
    end

    if (!rst_n && core_edges >= 4) begin
      core_reset_acted = 1'b1;
    end

    if (core_reset_acted && $isunknown(controls)) begin
      fail($sformatf("unknown control output: win_ready %b cand_ready %b orig_ready %b res_valid %b",
                     win_ready, cand_ready, orig_ready, res_valid));
    end

    if (core_reset_acted && (!rst_n && core_edges >= 4 || rst_n && core_was_low && core_edges <= 2)) begin
      if (controls !== 4'b0000) begin
        fail($sformatf("core in reset: expected win_ready, cand_ready, orig_ready and res_valid low, seen %b %b %b %b",
                       win_ready, cand_ready, orig_ready, res_valid));
      end
    end

    if (core_reset_acted && rst_n && core_was_low && core_edges == 4) begin
      if (controls[3:1] !== 3'b111) begin
        fail($sformatf("first cycle after core reset: expected win_ready, cand_ready and orig_ready high, seen %b %b %b",
                       win_ready, cand_ready, orig_ready));
      end
      $display("core reset released at cycle %0d, links ready at the fourth edge", cycle - 3);
    end
  end

  // watchdog
  longint progress = 0;
  longint last_progress = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    progress = longint'(cand_sent) + longint'(win_sent) + longint'(orig_sent) + longint'(beats) + longint'(packets_returned);
    if (progress != last_progress) begin
      last_progress = progress;
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: cand %0d/%0d win %0d/%0d orig %0d/%0d result beats %0d/%0d, ready %b %b %b, res_valid %b",
                     WATCHDOG_CYCLES, cand_sent, cand_count, win_sent, win_count, orig_sent, orig_count,
                     beats, expect_count, cand_ready, win_ready, orig_ready, res_valid));
    end
  end

  // case files
  function automatic logic readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string directory);
    string path;
    int words;
    int headers;
    foreach (info[i]) begin
      info[i] = 32'h0;
    end

    path = {directory, "/info.hex"};
    if (!readable(path)) begin
      fail($sformatf("case file %s is missing", path));
    end
    $readmemh(path, info);
    cand_count = int'(info[0]);
    cand_open = cand_count;
    win_count = int'(info[1]);
    orig_count = int'(info[2]);
    orig_open = orig_count;
    expect_count = int'(info[3]);
    if (cand_count > CAND_DEPTH || win_count > WIN_DEPTH || orig_count > ORIG_DEPTH || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s exceeds the bench memories: %0d %0d %0d %0d lines", directory,
                     cand_count, win_count, orig_count, expect_count));
    end

    foreach (path_names[i]) begin
      path = {directory, "/", path_names[i]};
      if (!readable(path)) begin
        fail($sformatf("case file %s is missing", path));
      end
    end
    u_cand.load({directory, "/cand.hex"});
    u_win.load({directory, "/win.hex"});
    u_orig.load({directory, "/orig.hex"});
    u_result.load({directory, "/expect.hex"});

    // window words that may be offered once k descriptors have been sent
    words = 0;
    headers = 0;
    win_gate[0] = 0;
    for (int k = 0; k < cand_count; k++) begin
      if (u_cand.items[k][63:62] == 2'd0) begin
        words = words + int'(u_cand.items[k][9:0]) + int'(u_cand.items[k][19:10]);
        headers = headers + 1;
      end
      win_gate[k + 1] = words;
    end
    for (int k = cand_count + 1; k <= CAND_DEPTH; k++) begin
      win_gate[k] = words;
    end

    if (words != win_count || orig_count != 16 * headers || expect_count != 3 * headers || int'(info[9]) != headers) begin
      fail($sformatf("case %s is inconsistent: %0d headers, %0d window words of %0d, %0d original blocks, %0d result beats, CU_COUNT %0d",
                     directory, headers, words, win_count, orig_count, expect_count, info[9]));
    end
    $display("case %s: %0d CUs, %0d descriptors, %0d window words, COST_LIMIT %h CONTROL %h",
             directory, headers, cand_count, win_count, info[4], info[5]);
  endtask

  // ring steps

  // CONTROL reads {LIMITS_PENDING, 30'b0, refine}. The ring master checks
  // every CONTROL read against its model of both bits (last_pending is the
  // bit 31 it expected for the packet just pulled); these check the refine
  // the caller expects, and a LIMITS_PENDING the caller states
  task automatic check_control(input logic [31:0] seen, input logic refine, input string name);
    if (seen !== {last_pending, 30'd0, refine}) begin
      fail($sformatf("%s (CONTROL): expected %h seen %h", name, {last_pending, 30'd0, refine}, seen));
    end
  endtask

  task automatic check_pending(input logic [31:0] seen, input logic refine, input logic pending, input string name);
    if (last_pending !== pending) begin
      fail($sformatf("%s: the bench's rule gives LIMITS_PENDING %b where %b is stated", name, last_pending, pending));
    end
    if (seen !== {pending, 30'd0, refine}) begin
      fail($sformatf("%s (CONTROL): expected %h seen %h", name, {pending, 30'd0, refine}, seen));
    end
  endtask

  task automatic expect_control(input logic refine, input string name);
    logic [31:0] seen;
    u_ring.read_register(ADDRESS_CONTROL, seen);
    check_control(seen, refine, name);
  endtask

  task automatic pull_write(input logic [7:0] header, input logic [7:0] address, input logic [31:0] value);
    logic [7:0] header_expected;
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;
    header_expected = header;
    if (!header[5] && header[4:0] == 5'd0) begin
      header_expected = header | 8'h20;
    end else if (!header[5]) begin
      header_expected = {header[7:5], header[4:0] - 5'd1};
    end
    u_ring.pull_packet(header_back, address_back, data_back);
    if (header_back !== header_expected || address_back !== address || data_back !== value) begin
      fail($sformatf("write %h %h %h: expected %h %h %h back, seen %h %h %h", header, address, value,
                     header_expected, address, value, header_back, address_back, data_back));
    end
  endtask

  task automatic pull_control(input logic refine, input logic pending, input string name);
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;
    u_ring.pull_packet(header_back, address_back, data_back);
    if (header_back !== 8'hA0 || address_back !== ADDRESS_CONTROL) begin
      fail($sformatf("%s: expected a read of CONTROL back (a0 02), seen %h %h", name, header_back, address_back));
    end
    check_pending(data_back, refine, pending, name);
  endtask

  // A write and a read of CONTROL queued together, with idle bytes between:
  // the write's byte 5 arrives on edge E and the read's byte 2 on E + idle + 3.
  // LIMITS_PENDING stands after E, E + 1 and E + 2, so it reads 1 with no
  // idle byte and 0 with one or more, unless a transfer was running.
  task automatic write_then_control(input logic [7:0] header, input logic [7:0] address, input logic [31:0] value,
                                    input int idle, input logic refine, input logic pending, input string name);
    u_ring.push_packet(header, address, value);
    u_ring.push_idle(idle);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(header, address, value);
    pull_control(refine, pending, name);
  endtask

  // Core reset released at a chosen time: rst_n rises at the first falling
  // clk edge after a rising ring_clk edge T (0.3 ns after it with the
  // bench's clocks), so the synchronizer's two edges and the fetch's one put
  // the fetch 2.8 ns after T, and the ring samples it first on T + 1 (R1)
  // whether the synchronizer takes two or three clk cycles; the transfer can
  // start on R3. The bytes arrive from edge R1 + lead on (a negative lead
  // queues them before T, with the core still in reset): lead idle bytes, an
  // optional write (header not zero), gap idle bytes, then two reads of
  // CONTROL whose LIMITS_PENDING is stated.
  task automatic release_with_reads(input int lead, input logic [7:0] write_header, input logic [7:0] write_address,
                                    input logic [31:0] write_value, input int gap, input logic refine,
                                    input logic first_pending, input logic second_pending, input logic start_links,
                                    input string name);
    realtime edge_time;
    @(posedge ring_clk);
    u_ring.push_idle(lead > 0 ? lead : 0);
    if (write_header != 8'h00) begin
      u_ring.push_packet(write_header, write_address, write_value);
    end
    u_ring.push_idle(gap);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    repeat (lead < 0 ? -lead : 0) @(posedge ring_clk);
    edge_time = $realtime;
    @(negedge clk);
    rst_n = 1'b1;
    if (start_links) begin
      start_traffic();
    end
    if (write_header != 8'h00) begin
      pull_write(write_header, write_address, write_value);
    end
    pull_control(refine, first_pending, {name, ", first read"});
    pull_control(refine, second_pending, {name, ", second read"});
    if (u_ring.fetch_rise_time <= edge_time || u_ring.fetch_rise_time >= edge_time + ring_period_ns - period_ns) begin
      fail($sformatf("%s: the fetch rose %0.1f ns after the ring edge, outside the cycle before R1", name,
                     u_ring.fetch_rise_time - edge_time));
    end
  endtask

  task automatic program_limits();
    u_ring.write_register(ADDRESS_COST_LIMIT, info[4]);
    u_ring.write_register(ADDRESS_CONTROL, info[5]);
    u_ring.expect_register(ADDRESS_COST_LIMIT, info[4] & 32'h00FFFFFF, "COST_LIMIT");
    expect_control(info[5][0], "CONTROL");
  endtask

  task automatic check_counters();
    logic [31:0] completed;
    logic [31:0] killed;
    logic [31:0] sum;
    u_ring.write_register(ADDRESS_SNAPSHOT, 32'h0);
    repeat (10) @(posedge ring_clk);
    u_ring.expect_register(ADDRESS_CU_COUNT, info[9], "CU_COUNT");
    u_ring.read_register(ADDRESS_PAIRS_COMPLETED, completed);
    u_ring.read_register(ADDRESS_PAIRS_KILLED, killed);
    sum = completed + killed;
    if (sum !== info[6]) begin
      fail($sformatf("PAIRS_COMPLETED + PAIRS_KILLED: expected %0d seen %0d (%0d + %0d)", info[6], sum, completed, killed));
    end
    u_ring.expect_register(ADDRESS_VECTORS_OUTSIDE, info[7], "VECTORS_OUTSIDE");
    u_ring.expect_register(ADDRESS_DESCRIPTOR_DROPS, info[8], "DESCRIPTOR_DROPS");
    u_ring.expect_register(ADDRESS_REFINE_WINS, info[10], "REFINE_WINS");
    $display("counters: CU_COUNT %0d PAIRS_COMPLETED %0d PAIRS_KILLED %0d VECTORS_OUTSIDE %0d DESCRIPTOR_DROPS %0d REFINE_WINS %0d",
             info[9], completed, killed, info[7], info[8], info[10]);
  endtask

  // all six status counters, in the order of the snapshot
  task automatic read_counters(output logic [191:0] values);
    u_ring.read_register(ADDRESS_CU_COUNT, values[31:0]);
    u_ring.read_register(ADDRESS_PAIRS_COMPLETED, values[63:32]);
    u_ring.read_register(ADDRESS_PAIRS_KILLED, values[95:64]);
    u_ring.read_register(ADDRESS_VECTORS_OUTSIDE, values[127:96]);
    u_ring.read_register(ADDRESS_DESCRIPTOR_DROPS, values[159:128]);
    u_ring.read_register(ADDRESS_REFINE_WINS, values[191:160]);
  endtask

  task automatic snapshot_counters(output logic [191:0] values);
    u_ring.write_register(ADDRESS_SNAPSHOT, 32'h0);
    repeat (10) @(posedge ring_clk);
    read_counters(values);
  endtask

  task automatic check_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                              input logic [7:0] header_expected, input logic [31:0] data_expected);
    logic [7:0] header_back;
    logic [31:0] data_back;
    u_ring.access(header, address, data, header_back, data_back);
    if (header_back !== header_expected || data_back !== data_expected) begin
      fail($sformatf("packet %h %h %h: expected %h %h seen %h %h", header, address, data,
                     header_expected, data_expected, header_back, data_back));
    end
  endtask

  task automatic ring_register_checks();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;

    // identity and read-write registers
    u_ring.expect_register(ADDRESS_ID, ID_VALUE, "ID");
    u_ring.expect_register(ADDRESS_ID, ID_RELEASE_1_3, "ID of release 1.3 at six lanes");
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "COST_LIMIT after reset");
    expect_control(1'b1, "CONTROL after reset");
    u_ring.write_register(ADDRESS_COST_LIMIT, 32'hFF123456);
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00123456, "COST_LIMIT");
    u_ring.write_register(ADDRESS_CONTROL, 32'hFFFFFFFE);
    expect_control(1'b0, "CONTROL");
    u_ring.write_register(ADDRESS_CONTROL, 32'h80000001);
    expect_control(1'b1, "CONTROL");
    u_ring.write_register(ADDRESS_COST_LIMIT, 32'h00A5005A);
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00A5005A, "COST_LIMIT");

    // read-only, write-only and unmapped addresses
    u_ring.write_register(ADDRESS_ID, 32'h00000000);
    u_ring.expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    u_ring.write_register(ADDRESS_CU_COUNT, 32'hFFFFFFFF);
    u_ring.expect_register(ADDRESS_CU_COUNT, 32'h0, "CU_COUNT after a write");
    u_ring.write_register(ADDRESS_DESCRIPTOR_DROPS, 32'hFFFFFFFF);
    u_ring.expect_register(ADDRESS_DESCRIPTOR_DROPS, 32'h0, "DESCRIPTOR_DROPS after a write");
    u_ring.expect_register(ADDRESS_SNAPSHOT, 32'h0, "SNAPSHOT");
    foreach (unmapped[i]) begin
      u_ring.write_register(unmapped[i], 32'hFFFFFFFF);
      u_ring.expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00A5005A, "COST_LIMIT after unmapped writes");
    expect_control(1'b1, "CONTROL after unmapped writes");

    // packets for other nodes
    check_packet(8'hC1, ADDRESS_COST_LIMIT, 32'hDEADBEEF, 8'hC0, 32'hDEADBEEF);
    check_packet(8'h81, ADDRESS_ID, 32'h11223344, 8'h80, 32'h11223344);
    check_packet(8'h9F, ADDRESS_ID, 32'h8899AABB, 8'h9E, 32'h8899AABB);
    check_packet(8'hC2, ADDRESS_CONTROL, 32'h00000000, 8'hC1, 32'h00000000);
    check_packet(8'hE0, ADDRESS_COST_LIMIT, 32'hCAFEF00D, 8'hE0, 32'hCAFEF00D);
    check_packet(8'hE0, ADDRESS_CONTROL, 32'h00000000, 8'hE0, 32'h00000000);
    check_packet(8'hA0, ADDRESS_ID, 32'h55AA55AA, 8'hA0, 32'h55AA55AA);
    check_packet(8'hBF, ADDRESS_ID, 32'h01020304, 8'hBF, 32'h01020304);
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00A5005A, "COST_LIMIT after passing packets");
    expect_control(1'b1, "CONTROL after passing packets");

    // packets back to back
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00345678);
    u_ring.push_packet(8'h80, ADDRESS_COST_LIMIT, 32'hFFFFFFFF);
    u_ring.push_packet(8'h80, ADDRESS_ID, 32'h00000000);
    u_ring.pull_packet(header_back, address_back, data_back);
    if (header_back !== 8'hE0 || data_back !== 32'h00345678) begin
      fail($sformatf("back-to-back write: expected e0 00345678 seen %h %h", header_back, data_back));
    end
    u_ring.pull_packet(header_back, address_back, data_back);
    if (header_back !== 8'hA0 || data_back !== 32'h00345678) begin
      fail($sformatf("back-to-back read of COST_LIMIT: expected a0 00345678 seen %h %h", header_back, data_back));
    end
    u_ring.pull_packet(header_back, address_back, data_back);
    if (header_back !== 8'hA0 || data_back !== ID_VALUE) begin
      fail($sformatf("back-to-back read of ID: expected a0 %h seen %h %h", ID_VALUE, header_back, data_back));
    end

    pending_register_checks();
  endtask

  // CONTROL bit 31 LIMITS_PENDING, with the core out of reset and idle: a
  // write to COST_LIMIT or CONTROL whose byte 5 arrives on edge E raises it
  // after E, E + 1 and E + 2; a read whose byte 2 arrives on E + 3 (header
  // right after the write) returns 1, one on E + 4 or later 0
  task automatic pending_register_checks();
    write_then_control(8'hC0, ADDRESS_CONTROL, 32'h00000000, 0, 1'b0, 1'b1, "read right after a write of CONTROL");
    write_then_control(8'hC0, ADDRESS_CONTROL, 32'h00000001, 1, 1'b1, 1'b0, "read one idle byte after a write of CONTROL");
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, 32'h00123456, 0, 1'b1, 1'b1, "read right after a write of COST_LIMIT");
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, 32'h00A5005A, 1, 1'b1, 1'b0, "read one idle byte after a write of COST_LIMIT");
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, 32'h00A5005A, 4, 1'b1, 1'b0, "read four idle bytes after a write of COST_LIMIT");
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00A5005A, "COST_LIMIT after the pending checks");

    // bit 31 of a write to CONTROL is ignored
    write_then_control(8'hC0, ADDRESS_CONTROL, 32'h80000000, 1, 1'b0, 1'b0, "CONTROL written 80000000");
    write_then_control(8'hC0, ADDRESS_CONTROL, 32'h80000001, 0, 1'b1, 1'b1, "CONTROL written 80000001, read right after");
    expect_control(1'b1, "CONTROL after writes with bit 31 set");

    // writes to other addresses of this node, and to other nodes, start no transfer
    write_then_control(8'hC0, ADDRESS_ID, 32'hFFFFFFFF, 0, 1'b1, 1'b0, "read right after a write of ID");
    u_ring.expect_register(ADDRESS_ID, ID_RELEASE_1_3, "ID after a write");
    write_then_control(8'hC0, ADDRESS_SNAPSHOT, 32'h00000000, 0, 1'b1, 1'b0, "read right after a write of SNAPSHOT");
    write_then_control(8'hC0, ADDRESS_REFINE_WINS, 32'hFFFFFFFF, 0, 1'b1, 1'b0, "read right after a write of REFINE_WINS");
    write_then_control(8'hC0, 8'h04, 32'hFFFFFFFF, 0, 1'b1, 1'b0, "read right after a write of an unmapped address");
    write_then_control(8'hC1, ADDRESS_CONTROL, 32'h00000000, 0, 1'b1, 1'b0, "read right after a write of another node's CONTROL");
    write_then_control(8'hE0, ADDRESS_CONTROL, 32'h00000000, 0, 1'b1, 1'b0, "read right after a done write of CONTROL");

    // writes back to back: the second's byte 5 arrives on E + 6, as the
    // acknowledge of the first has fallen, and starts at once
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00345678);
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(8'hC0, ADDRESS_COST_LIMIT, 32'h00345678);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    pull_control(1'b0, 1'b1, "read right after two writes back to back");
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000001);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00A5005A);
    u_ring.push_idle(1);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000001);
    pull_write(8'hC0, ADDRESS_COST_LIMIT, 32'h00A5005A);
    pull_control(1'b1, 1'b0, "read one idle byte after two writes back to back");

    // three writes back to back, then two reads back to back: the first read
    // (byte 2 on E + 3 of the last write) returns 1, the second (E + 9) 0
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00123456);
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000001);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    pull_write(8'hC0, ADDRESS_COST_LIMIT, 32'h00123456);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000001);
    pull_control(1'b1, 1'b1, "first read right after three writes back to back");
    pull_control(1'b1, 1'b0, "second read right after three writes back to back");

    u_ring.write_register(ADDRESS_COST_LIMIT, 32'h00A5005A);
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00A5005A, "COST_LIMIT after the pending checks");
    expect_control(1'b1, "CONTROL after the pending checks");
  endtask

  // traffic
  task automatic start_traffic();
    @(posedge clk);
    flush = 1'b0;
    active = 1'b1;
    result_hold = 1'b0;
  endtask

  task automatic wait_for_beats(input int count);
    while (beats < count) begin
      @(posedge clk);
    end
  endtask

  task automatic finish_traffic();
    wait_for_beats(expect_count);
    repeat (200) @(posedge clk);
    if (cand_sent != cand_count || win_sent != win_count || orig_sent != orig_count) begin
      fail($sformatf("streams not consumed: cand %0d/%0d win %0d/%0d orig %0d/%0d",
                     cand_sent, cand_count, win_sent, win_count, orig_sent, orig_count));
    end
  endtask

  // core reset in mid-traffic, partners restart with the second stream
  task automatic core_reset_step();
    logic [31:0] limit_seen;
    logic [63:0] limits_before;
    wait_for_beats(6);
    @(posedge clk);
    result_hold = 1'b1;
    while (res_valid !== 1'b1) begin
      @(posedge clk);
    end
    repeat (3) @(posedge clk);
    if (cand_sent >= cand_count || beats >= expect_count) begin
      fail("case core_reset ends before the reset: nothing in flight");
    end
    $display("core reset at cycle %0d after %0d beats, descriptors %0d/%0d, window %0d/%0d, original %0d/%0d",
             cycle, beats, cand_sent, cand_count, win_sent, win_count, orig_sent, orig_count);

    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;

    // the ring keeps its registers and runs meanwhile
    u_ring.read_register(ADDRESS_COST_LIMIT, limit_seen);
    if (limit_seen !== (info[4] & 32'h00FFFFFF)) begin
      fail($sformatf("COST_LIMIT during core reset: expected %h seen %h", info[4] & 32'h00FFFFFF, limit_seen));
    end

    // a transfer that starts during the core reset ends as usual (the same
    // values, so the copy the core holds does not change)
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, info[4], 0, info[5][0], 1'b1, "read right after a write during core reset");
    write_then_control(8'hC0, ADDRESS_CONTROL, info[5], 1, info[5][0], 1'b0, "read one idle byte after a write during core reset");

    limits_before = {info[4], info[5]};
    load_case({"tests/cases/", case_name, "_after"});
    if ({info[4], info[5]} != limits_before) begin
      program_limits();
    end
    repeat (8) @(posedge clk);

    // the fetch's transfer runs R3 to R5: the first read (byte 2 on R4)
    // returns 1, the second (byte 2 on R10) 0
    release_with_reads(1, 8'h00, 8'h00, 32'h0, 0, info[5][0], 1'b1, 1'b0, 1'b1, "core reset in mid-traffic");
  endtask

  // Core resets at rest, released at a chosen time (release_with_reads): the
  // fetch's transfer starts on R3 unless a write to this node is due there,
  // which then carries it or holds it back until its byte 5; LIMITS_PENDING
  // stands after the start edge and the two after it
  task automatic fetch_window_step(input int lead, input logic [7:0] write_header, input logic [7:0] write_address,
                                   input logic [31:0] write_value, input int gap, input logic first_pending,
                                   input logic second_pending, input string name);
    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    release_with_reads(lead, write_header, write_address, write_value, gap, info[5][0], first_pending, second_pending,
                       1'b0, name);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic fetch_window_checks();
    logic [31:0] limit;
    limit = info[4] & 32'h00FFFFFF;
    // reads alone: byte 2 on R3 to R7, then six edges later
    fetch_window_step(0, 8'h00, 8'h00, 32'h0, 0, 1'b0, 1'b0, "fetch, read on R3");
    fetch_window_step(1, 8'h00, 8'h00, 32'h0, 0, 1'b1, 1'b0, "fetch, read on R4");
    fetch_window_step(2, 8'h00, 8'h00, 32'h0, 0, 1'b1, 1'b0, "fetch, read on R5");
    fetch_window_step(3, 8'h00, 8'h00, 32'h0, 0, 1'b1, 1'b0, "fetch, read on R6");
    fetch_window_step(4, 8'h00, 8'h00, 32'h0, 0, 1'b0, 1'b0, "fetch, read on R7");
    // a limit write with its header on R1 is due on R3 and carries the fetch:
    // transfer R6 to R8, reads with byte 2 on R9 (1) and R10 (0)
    fetch_window_step(0, 8'hC0, ADDRESS_COST_LIMIT, limit, 0, 1'b1, 1'b0, "fetch carried by a write of COST_LIMIT, read on R9");
    fetch_window_step(0, 8'hC0, ADDRESS_COST_LIMIT, limit, 1, 1'b0, 1'b0, "fetch carried by a write of COST_LIMIT, read on R10");
    fetch_window_step(0, 8'hC0, ADDRESS_CONTROL, info[5], 0, 1'b1, 1'b0, "fetch carried by a write of CONTROL, read on R9");
    // header on R3: due on R3, the write lands on R8 and carries the fetch
    fetch_window_step(2, 8'hC0, ADDRESS_COST_LIMIT, limit, 0, 1'b1, 1'b0, "write header on R3, read on R11");
    fetch_window_step(2, 8'hC0, ADDRESS_COST_LIMIT, limit, 1, 1'b0, 1'b0, "write header on R3, read on R12");
    // header on R4: the fetch starts on R3, the write lands on R9 as the
    // acknowledge has fallen and starts at once (transfer R9 to R11)
    fetch_window_step(3, 8'hC0, ADDRESS_COST_LIMIT, limit, 0, 1'b1, 1'b0, "write header on R4, read on R12");
    fetch_window_step(3, 8'hC0, ADDRESS_COST_LIMIT, limit, 1, 1'b0, 1'b0, "write header on R4, read on R13");
    // a write whose byte 5 arrives on R2 starts a transfer that the fetch,
    // seen from R3, cannot join: the fetch waits for the acknowledge and runs
    // R8 to R10 (reads with byte 2 on R5, R11 and on R9, R15); byte 5 on R3
    // carries the fetch (reads on R5 and R11)
    fetch_window_step(-4, 8'hC0, ADDRESS_COST_LIMIT, limit, 0, 1'b1, 1'b1, "write landing on R2, reads on R5 and R11");
    fetch_window_step(-4, 8'hC0, ADDRESS_COST_LIMIT, limit, 4, 1'b1, 1'b0, "write landing on R2, reads on R9 and R15");
    fetch_window_step(-3, 8'hC0, ADDRESS_COST_LIMIT, limit, 0, 1'b1, 1'b0, "write landing on R3, reads on R5 and R11");
    // writes that start no transfer: one due at this node holds the fetch
    // back to its byte 5 on R6, one for another node does not
    fetch_window_step(0, 8'hC0, ADDRESS_SNAPSHOT, 32'h0, 0, 1'b1, 1'b0, "fetch held by a write of SNAPSHOT, read on R9");
    fetch_window_step(0, 8'hC0, ADDRESS_ID, 32'h0, 0, 1'b1, 1'b0, "fetch held by a write of ID, read on R9");
    fetch_window_step(0, 8'hC1, ADDRESS_COST_LIMIT, 32'h0, 0, 1'b0, 1'b0, "write to another node, read on R9");
    u_ring.expect_register(ADDRESS_COST_LIMIT, limit, "COST_LIMIT after the fetch checks");
    $display("fetch after core reset: LIMITS_PENDING checked in 18 core resets");
  endtask

  // ring reset in mid-traffic
  task automatic ring_reset_step();
    logic [31:0] count_seen;
    wait_for_beats(6);
    u_ring.write_register(ADDRESS_SNAPSHOT, 32'h0);
    repeat (10) @(posedge ring_clk);
    u_ring.read_register(ADDRESS_CU_COUNT, count_seen);
    if (count_seen < 2) begin
      fail($sformatf("CU_COUNT before ring reset: expected at least 2 seen %0d", count_seen));
    end
    if (beats >= expect_count) begin
      fail("case ring_reset ends before the reset: nothing in flight");
    end
    $display("ring reset at cycle %0d after %0d beats", cycle, beats);

    // a write of the same COST_LIMIT whose byte 5 arrives on edge E, with
    // ring_rst_n falling before E - 1, so that the reset acts from E + 1 and
    // clears the request that E raised
    @(posedge ring_clk);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    pull_write(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    repeat (4) @(posedge ring_clk);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00000001);
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // header in the first cycle after the reset has ended (the reset acts up
    // to the second edge after ring_rst_n rises): LIMITS_PENDING reads 0
    repeat (2) @(posedge ring_clk);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_control(1'b1, 1'b0, "first read after ring reset");
    pull_control(1'b1, 1'b0, "second read after ring reset");
    u_ring.expect_register(ADDRESS_ID, ID_VALUE, "ID after ring reset");
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "COST_LIMIT after ring reset");
    expect_control(1'b1, "CONTROL after ring reset");
    u_ring.expect_register(ADDRESS_CU_COUNT, 32'h0, "CU_COUNT after ring reset");
  endtask

  // after a ring reset the ring holds the reset values while the core keeps
  // its copy: software writes the limits again and polls LIMITS_PENDING
  task automatic limits_again_step();
    logic [31:0] seen;
    int polls;
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, info[5]);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    pull_write(8'hC0, ADDRESS_CONTROL, info[5]);
    pull_control(info[5][0], 1'b1, "read right after the limits are written again");
    polls = 0;
    do begin
      u_ring.read_register(ADDRESS_CONTROL, seen);
      check_control(seen, info[5][0], "polling CONTROL");
      polls = polls + 1;
    end while (seen[31] && polls < 4);
    if (seen[31] || polls != 1) begin
      fail($sformatf("LIMITS_PENDING: expected 0 at the first poll, seen %b after %0d polls", seen[31], polls));
    end
    u_ring.expect_register(ADDRESS_COST_LIMIT, info[4] & 32'h00FFFFFF, "COST_LIMIT written again");
  endtask

  // a core reset during a ring reset: the fetch waits in the synchronizer,
  // and its transfer starts on the first edge after the ring reset (Q3,
  // ring_rst_n rising before Q1): a read with its header on Q3 (byte 2 on
  // Q5) returns 1, the one after it 0. The ring reset acts from E + 2, as the
  // request raised by a write whose byte 5 arrives on E stands, and clears it.
  task automatic core_reset_in_ring_reset_step();
    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    @(posedge ring_clk);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    repeat (5) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    pull_write(8'hC0, ADDRESS_COST_LIMIT, info[4]);
    repeat (3) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_control(1'b1, 1'b1, "first read after a core reset within a ring reset");
    pull_control(1'b1, 1'b0, "second read after a core reset within a ring reset");
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "COST_LIMIT after a core reset within a ring reset");
  endtask

  // LIMITS_PENDING with the core busy: writes of the values it holds
  task automatic workload_pending_step();
    wait_for_beats(expect_count / 2);
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, info[4], 0, info[5][0], 1'b1, "read right after a write in mid-traffic");
    write_then_control(8'hC0, ADDRESS_CONTROL, info[5], 0, info[5][0], 1'b1, "read right after a write of CONTROL in mid-traffic");
    write_then_control(8'hC0, ADDRESS_CONTROL, info[5], 1, info[5][0], 1'b0, "read one idle byte after a write in mid-traffic");
  endtask

  // SNAPSHOT with the core reset falling as byte 5 lands, so that the shadow
  // load meets the reset
  task automatic core_reset_snapshot_step(input logic need_refine_wins);
    logic [191:0] previous;
    logic [191:0] seen;
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;
    int landed_base;
    snapshot_counters(previous);
    if (previous[31:0] == 32'd0) begin
      fail("snapshot against core reset: the counters are zero before the reset");
    end
    if (need_refine_wins && previous[191:160] == 32'd0) begin
      fail("snapshot against core reset: REFINE_WINS is zero before the reset");
    end

    landed_base = writes_landed;
    u_ring.push_packet(8'hC0, ADDRESS_SNAPSHOT, 32'h0);
    while (writes_landed == landed_base) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    u_ring.pull_packet(header_back, address_back, data_back);
    repeat (10) @(posedge ring_clk);
    read_counters(seen);
    if (seen !== previous && seen !== 192'd0) begin
      fail($sformatf("snapshot against core reset: expected all six %h or zero, seen %h", previous, seen));
    end
    $display("snapshot against core reset: all six %s", seen === 192'd0 ? "zero" : "from before the reset");

    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    snapshot_counters(seen);
    if (seen !== 192'd0) begin
      fail($sformatf("status counters after core reset: expected zero, seen %h", seen));
    end
  endtask

  // SNAPSHOT with the ring reset falling after byte 5 lands, so that the
  // reset meets the capture
  task automatic ring_reset_snapshot_step(input logic need_refine_wins);
    logic [191:0] previous;
    logic [191:0] seen;
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;
    int landed_base;
    snapshot_counters(previous);
    if (previous[31:0] == 32'd0 || (need_refine_wins && previous[191:160] == 32'd0)) begin
      fail($sformatf("snapshot against ring reset: counters before the reset %h, expected CU_COUNT%s nonzero",
                     previous, need_refine_wins ? " and REFINE_WINS" : ""));
    end

    landed_base = writes_landed;
    u_ring.push_packet(8'hC0, ADDRESS_SNAPSHOT, 32'h0);
    while (writes_landed == landed_base) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    u_ring.pull_packet(header_back, address_back, data_back);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (3) @(posedge ring_clk);
    read_counters(seen);
    if (seen !== 192'd0) begin
      fail($sformatf("status counters after ring reset: expected zero, seen %h", seen));
    end
    snapshot_counters(seen);
    if (seen !== previous) begin
      fail($sformatf("snapshot after ring reset: expected %h seen %h", previous, seen));
    end
  endtask

  // A stream with refinement wins after a core reset, so that REFINE_WINS
  // holds a nonzero snapshot: the read-only rule of address 0x15 against it,
  // then a SNAPSHOT against a ring reset and one against a core reset, with
  // every counter nonzero but VECTORS_OUTSIDE and DESCRIPTOR_DROPS (which the
  // case leaves at zero), then the same stream again after that core reset,
  // whose counters must count from zero
  task automatic refine_counters_step();
    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    load_case({"tests/cases/", REFINE_CASE});
    if (info[10] == 32'd0) begin
      fail($sformatf("case %s has no refinement wins", REFINE_CASE));
    end
    program_limits();
    repeat (8) @(posedge clk);
    release_with_reads(1, 8'h00, 8'h00, 32'h0, 0, info[5][0], 1'b1, 1'b0, 1'b1, "core reset before the refinement stream");
    finish_traffic();
    check_counters();

    // read-only rule of REFINE_WINS against a nonzero value
    u_ring.write_register(ADDRESS_REFINE_WINS, 32'hFFFFFFFF);
    u_ring.expect_register(ADDRESS_REFINE_WINS, info[10], "REFINE_WINS after a write of ffffffff");
    u_ring.write_register(ADDRESS_REFINE_WINS, 32'h00000000);
    u_ring.expect_register(ADDRESS_REFINE_WINS, info[10], "REFINE_WINS after a write of 0");
    u_ring.write_register(ADDRESS_CU_COUNT, 32'h00000000);
    u_ring.expect_register(ADDRESS_CU_COUNT, info[9], "CU_COUNT after a write of 0");
    $display("REFINE_WINS %0d kept through writes", info[10]);

    // resets against nonzero counters
    ring_reset_snapshot_step(1'b1);
    core_reset_snapshot_step(1'b1);

    // after the core reset the counters count from zero
    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    repeat (2) @(posedge clk);
    load_case({"tests/cases/", REFINE_CASE});
    program_limits();
    start_traffic();
    finish_traffic();
    check_counters();
  endtask

  // LIMITS_PENDING with clk at 50 MHz against ring_clk at 100 MHz, slower
  // than the five times ring_clk that the rule's edge numbers need: the
  // acknowledge then stands beyond the six edges between two writes, so the
  // second of two writes back to back finds the handshake running and waits
  // as pending, with the bit set, after the first's request has fallen and
  // until the acknowledge has too. The rule's edge numbers are not checked
  // meanwhile (pending_rule low); what holds at any ratio is: 1 right after
  // the second write, then 0 within a bounded number of polls, the values
  // written, and 0 after a ring reset that meets a waiting write.
  task automatic slow_clock_pending_step();
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] seen;
    int polls;
    int landed_base;
    @(posedge clk);
    pending_rule = 1'b0;
    period_ns = 20.0;
    repeat (4) @(posedge clk);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00654321);
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    u_ring.push_packet(8'h80, ADDRESS_CONTROL, 32'h0);
    pull_write(8'hC0, ADDRESS_COST_LIMIT, 32'h00654321);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    u_ring.pull_packet(header_back, address_back, seen);
    if (header_back !== 8'hA0 || address_back !== ADDRESS_CONTROL || seen !== 32'h80000000) begin
      fail($sformatf("slow clk: CONTROL right after two writes back to back: expected a0 02 80000000 seen %h %h %h",
                     header_back, address_back, seen));
    end
    polls = 0;
    do begin
      u_ring.read_register(ADDRESS_CONTROL, seen);
      if (seen[30:0] !== 31'd0) begin
        fail($sformatf("slow clk: CONTROL while polling: expected refine 0 seen %h", seen));
      end
      polls = polls + 1;
    end while (seen[31] && polls < 16);
    if (seen[31]) begin
      fail("slow clk: LIMITS_PENDING still set after 16 polls");
    end
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00654321, "slow clk: COST_LIMIT");
    $display("slow clk: LIMITS_PENDING read 1 right after two writes back to back, 0 at poll %0d", polls);

    // the ring reset clears a waiting write: ring_rst_n falls right after
    // the second write's byte 5 lands on E, so the reset acts from E + 3
    // while that write still waits, and the first read after the reset
    // returns CONTROL's reset value with LIMITS_PENDING 0
    landed_base = writes_landed;
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00123456);
    u_ring.push_packet(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    while (writes_landed < landed_base + 2) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    pull_write(8'hC0, ADDRESS_COST_LIMIT, 32'h00123456);
    pull_write(8'hC0, ADDRESS_CONTROL, 32'h00000000);
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    u_ring.read_register(ADDRESS_CONTROL, seen);
    if (seen !== 32'h00000001) begin
      fail($sformatf("slow clk: first CONTROL read after a ring reset that met a waiting write: expected 00000001 seen %h", seen));
    end
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "slow clk: COST_LIMIT after ring reset");

    @(posedge clk);
    period_ns = 1.0;
    repeat (20) @(posedge ring_clk);
    pending_rule = 1'b1;
    write_then_control(8'hC0, ADDRESS_CONTROL, info[5], 0, info[5][0], 1'b1, "read right after a write, clk at 1 GHz again");
    write_then_control(8'hC0, ADDRESS_COST_LIMIT, info[4], 1, info[5][0], 1'b0, "read one idle byte after a write, clk at 1 GHz again");
  endtask

  // descriptors sent before the header of CU n
  function automatic int descriptors_before(input int n);
    int headers;
    headers = 0;
    for (int k = 0; k < cand_count; k++) begin
      if (u_cand.items[k][63:62] == 2'd0) begin
        if (headers == n) begin
          return k;
        end
        headers = headers + 1;
      end
    end
    return cand_count;
  endfunction

  // results held for several CU periods, once at a CU boundary and once mid-CU
  task automatic backpressure_step(input int start_beats, input logic mid_cu);
    int held_beats;
    int done;
    int waited;
    int still;
    int cand_last;
    int win_last;
    int orig_last;
    wait_for_beats(start_beats);
    @(posedge clk);
    result_hold = 1'b1;
    while (res_valid !== 1'b1) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);

    // one beat of the waiting CU only
    if (mid_cu && beats % 3 == 0) begin
      result_hold = 1'b0;
      @(posedge clk);
      result_hold = 1'b1;
      repeat (2) @(posedge clk);
    end
    held_beats = beats;
    if (res_valid !== 1'b1 || held_beats >= expect_count) begin
      fail($sformatf("result hold after %0d beats: expected a beat waiting at the port, res_valid %b", held_beats, res_valid));
    end

    // the block must fill up and stop every input link
    still = 0;
    waited = 0;
    cand_last = cand_sent;
    win_last = win_sent;
    orig_last = orig_sent;
    while (waited < HOLD_CYCLES || still < HOLD_CYCLES / 3) begin
      @(posedge clk);
      waited = waited + 1;
      if (cand_sent != cand_last || win_sent != win_last || orig_sent != orig_last) begin
        still = 0;
        cand_last = cand_sent;
        win_last = win_sent;
        orig_last = orig_sent;
      end else begin
        still = still + 1;
      end
      if (waited > 3 * HOLD_CYCLES) begin
        fail($sformatf("inputs still accepted after %0d cycles of result hold: descriptors %0d/%0d, window %0d/%0d, original %0d/%0d",
                       waited, cand_sent, cand_count, win_sent, win_count, orig_sent, orig_count));
      end
    end

    done = held_beats / 3;
    $display("result hold for %0d cycles: %0d beats taken, descriptors %0d/%0d, window %0d/%0d, original %0d/%0d",
             waited, held_beats, cand_sent, cand_count, win_sent, win_count, orig_sent, orig_count);
    if (beats != held_beats) begin
      fail($sformatf("beats taken while res_ready was low: %0d before, %0d after", held_beats, beats));
    end
    if (cand_sent >= cand_count || orig_sent >= orig_count) begin
      fail($sformatf("result hold: the block took every descriptor (%0d) or original block (%0d) with %0d beats waiting",
                     cand_sent, orig_sent, expect_count - held_beats));
    end
    if (orig_sent > 16 * (done + 4) + 2) begin
      fail($sformatf("result hold with %0d CUs out: expected at most %0d original blocks accepted, seen %0d",
                     done, 16 * (done + 4) + 2, orig_sent));
    end
    if (cand_sent > descriptors_before(done + 4) + 2) begin
      fail($sformatf("result hold with %0d CUs out: expected at most %0d descriptors accepted, seen %0d",
                     done, descriptors_before(done + 4) + 2, cand_sent));
    end

    @(posedge clk);
    result_hold = 1'b0;
  endtask

  // CU 8 of the ring_regs case holds five L0 slots while its original
  // blocks are withheld, and the four blocks of CU 9 fit in the slots left,
  // so CU 9 waits for no block after the hold: its first beat follows CU 8's
  // last by 16 cycles for each of its pairs and 23 for the fixed steps. A
  // slot that never frees makes one of CU 9's blocks wait for CU 8's end.
  task automatic slot_fill_step();
    longint last_beat;
    longint gap;
    while (win_sent < win_count) begin
      @(posedge clk);
    end
    repeat (SLOT_FILL_HOLD) @(posedge clk);
    if (orig_sent != 16 * SLOT_FILL_CU || beats != 3 * SLOT_FILL_CU) begin
      fail($sformatf("original blocks of CU %0d withheld: expected %0d original blocks and %0d beats taken, seen %0d and %0d",
                     SLOT_FILL_CU, 16 * SLOT_FILL_CU, 3 * SLOT_FILL_CU, orig_sent, beats));
    end
    @(posedge clk);
    orig_open = orig_count;
    wait_for_beats(3 * SLOT_FILL_CU + 3);
    last_beat = cycle;
    wait_for_beats(3 * SLOT_FILL_CU + 4);
    gap = cycle - last_beat;
    $display("slot fill: CU %0d's first beat %0d cycles after CU %0d's last", SLOT_FILL_CU + 1, gap, SLOT_FILL_CU);
    if (gap > 16 * SLOT_FILL_PAIRS + 23) begin
      fail($sformatf("slot fill: CU %0d's first beat came %0d cycles after CU %0d's last, expected at most %0d",
                     SLOT_FILL_CU + 1, gap, SLOT_FILL_CU, 16 * SLOT_FILL_PAIRS + 23));
    end
  endtask

  // CU n waits for its original blocks while the six blocks of CU n + 1 are
  // written, so the reads of CU n + 1 follow the end of CU n with no
  // prediction write among them. Its nine pairs all stop at the same block,
  // and each must hold the read issue for that block and 8 cycles more. The
  // bound is the slot fill's 16 P + 23 with block + 8 cycles a pair, less
  // the 7 cycles in which the last pair waits for its own kill.
  task automatic kill_timing_step(input int cu, input int block);
    longint last_beat;
    longint gap;
    int bound;
    while (cand_sent < descriptors_before(cu + 2)) begin
      @(posedge clk);
    end
    repeat (KILL_TIMING_HOLD) @(posedge clk);
    if (orig_sent != 16 * cu || beats != 3 * cu || win_sent != win_count) begin
      fail($sformatf("original blocks of CU %0d withheld: expected %0d original blocks, %0d beats and %0d window words taken, seen %0d, %0d and %0d",
                     cu, 16 * cu, 3 * cu, win_count, orig_sent, beats, win_sent));
    end

    @(posedge clk);
    orig_open = 16 * (cu + 2);
    wait_for_beats(3 * cu + 3);
    last_beat = cycle;
    wait_for_beats(3 * cu + 4);
    gap = cycle - last_beat;
    bound = KILL_TIMING_PAIRS * (block + 8) + 16;
    $display("kill timing: CU %0d's first beat %0d cycles after CU %0d's last, %0d pairs stopped at block %0d, bound %0d",
             cu + 1, gap, cu, KILL_TIMING_PAIRS, block, bound);
    if (gap > bound) begin
      kill_timing_misses = {kill_timing_misses, kill_timing_misses == "" ? "" : "; ",
                            $sformatf("CU %0d's first beat came %0d cycles after CU %0d's last, expected at most %0d",
                                      cu + 1, gap, cu, bound)};
    end

    // descriptors of the next pair only now, so that no block of it is
    // written while CU n + 1 is costed
    @(posedge clk);
    cand_open = descriptors_before(cu + 4);
  endtask

  // limits taken by the core before the first header
  task automatic poll_limits();
    logic [31:0] seen;
    int polls;
    polls = 0;
    do begin
      u_ring.read_register(ADDRESS_CONTROL, seen);
      check_control(seen, info[5][0], "polling CONTROL");
      polls = polls + 1;
    end while (seen[31] && polls < 4);
    if (seen[31]) begin
      fail($sformatf("LIMITS_PENDING still set after %0d polls", polls));
    end
  endtask

  // The kill timing case runs after a core reset with its own limits. A gap
  // over the bound fails the run only after the end checks, so that both
  // gaps are measured and the results still compared.
  task automatic kill_timing_checks();
    $display("%0d result beats bit-exact", expect_count);
    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    load_case({"tests/cases/", KILL_TIMING_CASE});
    if (info[9] != KILL_TIMING_CUS || info[4] != 32'd500 || info[5] != 32'd0) begin
      fail($sformatf("case %s: expected %0d CUs, COST_LIMIT 500 and CONTROL 0, seen %0d, %0d and %h",
                     KILL_TIMING_CASE, KILL_TIMING_CUS, info[9], info[4], info[5]));
    end
    program_limits();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    poll_limits();

    cand_open = descriptors_before(KILL_TIMING_CU + 2);
    orig_open = 16 * KILL_TIMING_CU;
    start_traffic();
    kill_timing_step(KILL_TIMING_CU, KILL_TIMING_BLOCK);
    kill_timing_step(KILL_TIMING_LATE_CU, KILL_TIMING_LATE_BLOCK);
    finish_traffic();
    check_counters();
    if (kill_timing_misses != "") begin
      fail({"kill timing: ", kill_timing_misses});
    end
  endtask

  // Limit writes across the fetch after a core reset, five idle bytes apart
  // so that each arrives as the transfer of the one before ends. The header
  // is offered 16 to 20 clk cycles after byte 5 of the last write, so the CU
  // must rank with that write's COST_LIMIT. The release steps by half a ring
  // cycle to move the fetch over every byte around the third write.
  task automatic limit_timing_step(input int trial);
    int landed_base;
    realtime release_time;
    realtime header_time;
    real header_delay;
    logic [7:0] header_back;
    logic [7:0] address_back;
    logic [31:0] data_back;
    logic [31:0] values [LIMIT_WRITES];

    @(posedge clk);
    flush = 1'b1;
    active = 1'b0;
    cand_open = 0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);

    landed_base = writes_landed;
    foreach (values[i]) begin
      values[i] = i % 2 == LIMIT_WRITES % 2 ? 32'h00FFFFFF : info[4];
      u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, values[i]);
      u_ring.push_idle(5);
    end

    while (writes_landed < landed_base + LIMIT_WRITES - 2) begin
      @(posedge clk);
    end
    release_time = landed_time + (8.0 + 0.5 * trial) * ring_period_ns;
    while ($realtime < release_time) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    start_traffic();

    while (writes_landed < landed_base + LIMIT_WRITES) begin
      @(posedge clk);
    end
    while ($realtime - landed_time < 15.0 * period_ns) begin
      @(posedge clk);
    end
    cand_open = cand_count;
    header_time = 0.0;
    while (header_time == 0.0) begin
      @(posedge clk);
      if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
        header_time = $realtime;
      end
    end
    header_delay = (header_time - landed_time) / period_ns;
    if (header_delay < 16.0 || header_delay > 20.0) begin
      fail($sformatf("limit trial %0d: header accepted %0.1f clk cycles after byte 5 of the last write, expected 16 to 20",
                     trial, header_delay));
    end

    foreach (values[i]) begin
      u_ring.pull_packet(header_back, address_back, data_back);
      if (header_back !== 8'hE0 || data_back !== values[i]) begin
        fail($sformatf("limit trial %0d, write %0d: expected e0 %h seen %h %h", trial, i, values[i], header_back, data_back));
      end
    end
    wait_for_beats(expect_count);
    $display("limit trial %0d: core reset released %0.1f ns before byte 5 of the last write, header %0.1f cycles after it",
             trial, landed_time - release_time, header_delay);
  endtask

  // run
  initial begin
    logic [31:0] limit_seen;
    int seed_value;

    $timeformat(-9, 1, " ns", 0);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed_value)) begin
      seed = seed_value;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name == "backpressure" ? "workload" : test_name;
    end

    case (test_name)
      "workload", "core_reset", "ring_reset", "ring_regs", "kills", "window_rules", "sparse", "corner_values",
      "backpressure", "limit_timing": begin
        gap_percent = 0;
        ready_percent = 100;
      end
      "stalls": begin
        gap_percent = seed[0] ? 30 : 60;
        ready_percent = seed[0] ? 60 : 25;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    $display("test %s, case %s, seed %0d, clk period %0.3f ns, input gaps %0d%%, result ready %0d%%",
             test_name, case_name, seed, period_ns, gap_percent, ready_percent);

    load_case({"tests/cases/", case_name});

    // power-up reset, ring domain released first
    repeat (7) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    if (test_name == "ring_regs") begin
      ring_register_checks();
    end else begin
      u_ring.expect_register(ADDRESS_ID, ID_VALUE, "ID");
    end
    program_limits();
    repeat (2) @(posedge ring_clk);
    if (test_name == "ring_regs") begin
      if (info[9] != SLOT_FILL_CU + 2) begin
        fail($sformatf("case %s: expected %0d CUs for the slot fill, seen %0d", case_name, SLOT_FILL_CU + 2, info[9]));
      end
      orig_open = 16 * SLOT_FILL_CU;
    end
    start_traffic();

    if (test_name == "core_reset") begin
      core_reset_step();
    end else if (test_name == "workload") begin
      workload_pending_step();
    end else if (test_name == "ring_reset") begin
      ring_reset_step();
    end else if (test_name == "ring_regs") begin
      slot_fill_step();
    end else if (test_name == "backpressure") begin
      backpressure_step(6, 1'b0);
      backpressure_step(expect_count / 2, 1'b1);
    end else if (test_name == "limit_timing") begin
      for (int trial = 0; trial < LIMIT_TRIALS; trial++) begin
        limit_timing_step(trial);
      end
    end

    finish_traffic();

    if (test_name == "core_reset") begin
      u_ring.read_register(ADDRESS_COST_LIMIT, limit_seen);
      if (limit_seen !== (info[4] & 32'h00FFFFFF)) begin
        fail($sformatf("COST_LIMIT after core reset: expected %h seen %h", info[4] & 32'h00FFFFFF, limit_seen));
      end
    end
    check_counters();
    if (test_name == "ring_regs") begin
      u_ring.write_register(ADDRESS_CU_COUNT, 32'h0);
      u_ring.expect_register(ADDRESS_CU_COUNT, info[9], "CU_COUNT after a write");
      u_ring.write_register(ADDRESS_REFINE_WINS, 32'hFFFFFFFF);
      u_ring.expect_register(ADDRESS_REFINE_WINS, info[10], "REFINE_WINS after a write");
      refine_counters_step();
      slow_clock_pending_step();
    end
    if (test_name == "core_reset") begin
      core_reset_snapshot_step(1'b0);
      fetch_window_checks();
    end else if (test_name == "ring_reset") begin
      limits_again_step();
      ring_reset_snapshot_step(1'b0);
      core_reset_in_ring_reset_step();
    end else if (test_name == "kills") begin
      kill_timing_checks();
    end

    if (test_name == "workload") begin
      $display("FIGURE cycles_per_cu %0d", longest_interval);
    end
    $display("%0d result beats bit-exact", expect_count);
    if (control_reads == 0) begin
      fail("no read of CONTROL was checked");
    end
    $display("%0d reads of CONTROL checked against the LIMITS_PENDING rule", control_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
