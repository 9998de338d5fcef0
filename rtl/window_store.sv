module window_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [9:0]   wr_addr,
  input  logic [119:0] wr_data,

  input  logic [1:0]   grant_valid,
  input  logic [9:0]   grant_count_l0,
  input  logic [9:0]   grant_count_l1,
  output logic [1:0]   filled,

  input  logic         rd_en,
  input  logic         rd_list,
  input  logic [5:0]   rd_row,
  input  logic [1:0]   rd_even_word,
  input  logic [1:0]   rd_odd_word,
  output logic [119:0] rd_even_data,
  output logic [119:0] rd_odd_data
);

  logic [9:0] remaining [2];
  logic [1:0] open;
  logic       wr_list;
  logic       wr_fire;
  logic       rd_list_q;

  assign wr_list = wr_addr[9];

  // reads of a list keep its writes waiting, so a released list is not
  // overwritten while the last block of the old CU is still being fetched
  assign wr_ready = open[wr_list] && !(rd_en && rd_list == wr_list);
  assign wr_fire = wr_valid && wr_ready;

  // per-list grant, count and fill state
  for (genvar list = 0; list < 2; list++) begin : g_lock
    logic [9:0] count;
    logic       write_hit;

    assign count = list == 0 ? grant_count_l0 : grant_count_l1;
    assign write_hit = wr_fire && wr_list == list;

    always_ff @(posedge clk) begin
      if (rst) begin
        remaining[list] <= '0;
        open[list] <= 1'b0;
        filled[list] <= 1'b0;
      end else if (grant_valid[list]) begin
        remaining[list] <= count;
        open[list] <= count != '0;
        filled[list] <= count == '0;
      end else if (write_hit) begin
        remaining[list] <= remaining[list] - 10'd1;
        if (remaining[list] == 10'd1) begin
          open[list] <= 1'b0;
          filled[list] <= 1'b1;
        end
      end
    end
  end

  // macro requests, even words in the even bank
  logic [1:0]   macro_ce [2];
  logic [1:0]   macro_we [2];
  logic [7:0]   macro_addr [2][2];
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [2][2];

  assign macro_wdata = {8'd0, wr_data};

  for (genvar list = 0; list < 2; list++) begin : g_list
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       write_hit;
      logic       read_hit;
      logic [1:0] read_word;

      assign write_hit = wr_fire && wr_list == list && wr_addr[0] == bank;
      assign read_hit = rd_en && rd_list == list;
      assign read_word = bank == 0 ? rd_even_word : rd_odd_word;
      assign macro_ce[list][bank] = write_hit || read_hit;
      assign macro_we[list][bank] = write_hit;
      assign macro_addr[list][bank] = write_hit ? wr_addr[8:1] : {rd_row, read_word};
    end
  end

  sram_256x128 u_win_l0_even (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0][0])
  );

  sram_256x128 u_win_l0_odd (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[0][1])
  );

  sram_256x128 u_win_l1_even (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1][0])
  );

  sram_256x128 u_win_l1_odd (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (macro_wdata),
    .rdata (macro_rdata[1][1])
  );

  // list mux
  always_ff @(posedge clk) begin
    rd_list_q <= rd_list;
  end

  assign rd_even_data = rd_list_q ? macro_rdata[1][0][119:0] : macro_rdata[0][0][119:0];
  assign rd_odd_data = rd_list_q ? macro_rdata[1][1][119:0] : macro_rdata[0][1][119:0];

endmodule
