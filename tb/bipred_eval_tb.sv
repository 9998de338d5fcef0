module bipred_eval_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the identity register carries the lane count of the default build
  localparam int LANES = 4;
  localparam logic [31:0] ID_VALUE = 32'h42500100 + LANES;

  localparam int CAND_DEPTH = 16384;
  localparam int WIN_DEPTH = 65536;
  localparam int ORIG_DEPTH = 16384;
  localparam int EXPECT_DEPTH = 8192;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HOLD_CYCLES = 6000;
  localparam int LIMIT_TRIALS = 12;
  localparam int LIMIT_WRITES = 4;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COST_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h03;
  localparam logic [7:0] ADDRESS_CU_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_PAIRS_COMPLETED = 8'h11;
  localparam logic [7:0] ADDRESS_PAIRS_KILLED = 8'h12;
  localparam logic [7:0] ADDRESS_VECTORS_OUTSIDE = 8'h13;
  localparam logic [7:0] ADDRESS_DESCRIPTOR_DROPS = 8'h14;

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

  // case contents
  logic [31:0] info [10];
  int cand_count = 0;
  int win_count = 0;
  int orig_count = 0;
  int expect_count = 0;
  int win_gate [CAND_DEPTH + 1];
  string path_names [4] = '{"cand.hex", "win.hex", "orig.hex", "expect.hex"};
  logic [7:0] unmapped [6] = '{8'h04, 8'h0F, 8'h15, 8'h1F, 8'h80, 8'hFF};
  int win_limit;

  int cand_sent;
  int win_sent;
  int orig_sent;
  int beats;
  int longest_interval;
  int packets_returned;
  int writes_landed;
  realtime landed_time;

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
    .clk(clk), .flush(flush), .active(active), .limit(orig_count), .gap_percent(gap_percent),
    .seed(seed ^ 32'h3333), .valid(orig_valid), .ready(orig_ready), .data(orig_data), .sent(orig_sent)
  );

  result_check #(.DEPTH(EXPECT_DEPTH)) u_result (
    .clk(clk), .flush(flush), .hold(result_hold), .expected_beats(expect_count),
    .ready_percent(ready_percent), .seed(seed ^ 32'h4444), .res_valid(res_valid), .res_ready(res_ready),
    .res_data(res_data), .beats(beats), .longest_interval(longest_interval)
  );

  ring_master u_ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .random_idle(random_idle), .seed(seed ^ 32'h5555),
    .ring_in(ring_in), .ring_out(ring_out), .packets_returned(packets_returned),
    .writes_landed(writes_landed), .landed_time(landed_time)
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
  task automatic program_limits();
    u_ring.write_register(ADDRESS_COST_LIMIT, info[4]);
    u_ring.write_register(ADDRESS_CONTROL, info[5]);
    u_ring.expect_register(ADDRESS_COST_LIMIT, info[4] & 32'h00FFFFFF, "COST_LIMIT");
    u_ring.expect_register(ADDRESS_CONTROL, info[5] & 32'h00000001, "CONTROL");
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
    $display("counters: CU_COUNT %0d PAIRS_COMPLETED %0d PAIRS_KILLED %0d VECTORS_OUTSIDE %0d DESCRIPTOR_DROPS %0d",
             info[9], completed, killed, info[7], info[8]);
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
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "COST_LIMIT after reset");
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL after reset");
    u_ring.write_register(ADDRESS_COST_LIMIT, 32'hFF123456);
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00123456, "COST_LIMIT");
    u_ring.write_register(ADDRESS_CONTROL, 32'hFFFFFFFE);
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000000, "CONTROL");
    u_ring.write_register(ADDRESS_CONTROL, 32'h80000001);
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL");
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
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL after unmapped writes");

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
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL after passing packets");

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
    limits_before = {info[4], info[5]};
    load_case({"tests/cases/", case_name, "_after"});
    if ({info[4], info[5]} != limits_before) begin
      program_limits();
    end
    repeat (8) @(posedge clk);

    @(negedge clk);
    rst_n = 1'b1;
    start_traffic();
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

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    u_ring.push_packet(8'hC0, ADDRESS_COST_LIMIT, 32'h00000001);
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // header in the first cycle after the reset has ended
    repeat (3) @(posedge ring_clk);
    u_ring.expect_register(ADDRESS_ID, ID_VALUE, "ID after ring reset");
    u_ring.expect_register(ADDRESS_COST_LIMIT, 32'h00FFFFFF, "COST_LIMIT after ring reset");
    u_ring.expect_register(ADDRESS_CONTROL, 32'h00000001, "CONTROL after ring reset");
    u_ring.expect_register(ADDRESS_CU_COUNT, 32'h0, "CU_COUNT after ring reset");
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
    start_traffic();

    if (test_name == "core_reset") begin
      core_reset_step();
    end else if (test_name == "ring_reset") begin
      ring_reset_step();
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
    end

    if (test_name == "workload") begin
      $display("FIGURE cycles_per_cu %0d", longest_interval);
    end
    $display("%0d result beats bit-exact", expect_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
