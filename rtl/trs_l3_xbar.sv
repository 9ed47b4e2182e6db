// ============================================================================
// trs_l3_xbar.sv : layer-3 banks, counts, lane arbitration and returns
// ============================================================================

module trs_l3_xbar
  import trs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // write stream from the binner
  input  logic [1:0]                    l3w_valid,
  input  logic [1:0][31:0]              l3w_hit,
  input  logic                          l3w_half,
  output logic                          l3w_ready,
  output logic                          l3w_idle,
  output logic [1:0]                    l3_drop,
  input  logic                          l3_clear,
  input  logic                          l3_clear_half,

  // lane reads
  input  logic [LANES-1:0]              l3_req_valid,
  input  logic [LANES-1:0][2:0]         l3_req_bank,
  input  logic [LANES-1:0][8:0]         l3_req_addr,
  output logic [LANES-1:0]              l3_grant,
  output logic [LANES-1:0]              l3_ret_valid,
  output logic [LANES-1:0][31:0]        l3_ret_data,

  // lane count reads
  input  logic [LANES-1:0]              l3c_half,
  input  logic [LANES-1:0][6:0]         l3c_bin,
  output logic [LANES-1:0][COUNT_W-1:0] l3c_count,

  // memory BIST
  input  logic                          bist_en,
  input  logic                          bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [8:0]                    bist_addr,
  input  logic                          bist_data,
  output logic [L3_BANKS-1:0]           bank_ones,
  output logic [L3_BANKS-1:0]           bank_zeros
);

  localparam int BANK_W   = $clog2(L3_BANKS);
  localparam int BIN_W    = $clog2(L3_BINS);
  localparam int WB_DEPTH = 4;
  localparam int WB_PTR_W = $clog2(WB_DEPTH);
  localparam int WB_CNT_W = $clog2(WB_DEPTH + 1);
  localparam int GROUP    = 8;
  localparam int GROUPS   = L3_BINS / GROUP;
  localparam int GROUP_W  = $clog2(GROUPS);

  // ---------------------------------------------------------------- bin counts

  logic [COUNT_W-1:0] count_q [2][L3_BINS];

  for (genvar i = 0; i < LANES; i++) begin : g_count_read
    assign l3c_count[i] = count_q[l3c_half[i]][l3c_bin[i]];
  end

  // ---------------------------------------------------------------- write queue

  logic [1:0]       wq_hit_valid [2];
  logic [1:0][31:0] wq_hit       [2];
  logic             wq_half      [2];
  logic             wq_rd_ptr;
  logic             wq_wr_ptr;
  logic [1:0]       wq_count;
  logic [1:0]       wq_count_next;
  logic             take;

  assign take = l3w_ready & (|l3w_valid);

  always_ff @(posedge clk) begin
    if (take) begin
      wq_hit[wq_wr_ptr]  <= l3w_hit;
      wq_half[wq_wr_ptr] <= l3w_half;
    end
  end

  // ---------------------------------------------------------------- slot allocation

  logic [1:0]         head_valid;
  logic [1:0][31:0]   head_hit;
  logic               head_half;
  logic [BIN_W-1:0]   bin     [2];
  logic [COUNT_W-1:0] count   [2];
  logic [3:0]         slot    [2];
  logic [BANK_W-1:0]  bank    [2];
  logic [1:0]         keep;
  logic [1:0]         drop;
  logic               same_bin;
  logic               alloc;
  logic               stage_free;

  assign head_valid = (wq_count != 2'd0) ? wq_hit_valid[wq_rd_ptr] : 2'b00;
  assign head_hit   = wq_hit[wq_rd_ptr];
  assign head_half  = wq_half[wq_rd_ptr];
  assign alloc      = (wq_count != 2'd0) & stage_free;

  // The second hit sees the first one's slot when both go to one bin.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      bin[j] = {head_hit[j][HIT_PHI_HI -: 5], ~head_hit[j][HIT_Z_HI], head_hit[j][HIT_Z_HI-1]};
    end
    same_bin = (bin[0] == bin[1]);
    count[0] = count_q[head_half][bin[0]];
    keep[0]  = head_valid[0] & ~count[0][COUNT_W-1];
    if (head_valid[0] && same_bin) begin
      count[1] = count[0] + COUNT_W'(keep[0]);
    end else begin
      count[1] = count_q[head_half][bin[1]];
    end
    keep[1] = head_valid[1] & ~count[1][COUNT_W-1];
    for (int j = 0; j < 2; j++) begin
      slot[j] = count[j][3:0];
      bank[j] = bin[j][BANK_W-1:0] + slot[j][BANK_W-1:0];
    end
    drop = head_valid & ~keep;
  end

  // Each half's counts are clocked in groups of eight bins, two phi bins
  // by four z bins, 40 flops behind one gate. An allocation opens at most
  // two groups, and a finer split would add more gates than it saves.
  for (genvar h = 0; h < 2; h++) begin : g_count_half
    for (genvar g = 0; g < GROUPS; g++) begin : g_count_group
      logic               group_clear;
      logic               group_write;
      logic               group_clk;
      logic [COUNT_W-1:0] group_count [GROUP];

      assign group_clear = l3_clear & (l3_clear_half == 1'(h));
      assign group_write = alloc & (head_half == 1'(h)) &
                           ((keep[0] & (bin[0][BIN_W-1 -: GROUP_W] == GROUP_W'(g))) |
                            (keep[1] & (bin[1][BIN_W-1 -: GROUP_W] == GROUP_W'(g))));

      trs_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (group_clear | group_write),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int b = 0; b < GROUP; b++) begin
            group_count[b] <= '0;
          end
        end else begin
          for (int b = 0; b < GROUP; b++) begin
            if (group_clear) begin
              group_count[b] <= '0;
            end else if (alloc && (head_half == 1'(h)) && keep[1] && (bin[1] == BIN_W'(GROUP * g + b))) begin
              group_count[b] <= count[1] + 1'b1;
            end else if (alloc && (head_half == 1'(h)) && keep[0] && (bin[0] == BIN_W'(GROUP * g + b))) begin
              group_count[b] <= count[0] + 1'b1;
            end
          end
        end
      end

      for (genvar b = 0; b < GROUP; b++) begin : g_bin
        assign count_q[h][GROUP * g + b] = group_count[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wq_rd_ptr    <= 1'b0;
      wq_wr_ptr    <= 1'b0;
      wq_count     <= 2'd0;
      wq_hit_valid <= '{default: 2'b00};
      l3w_ready    <= 1'b0;
      l3_drop      <= 2'b00;
    end else begin
      if (take) begin
        wq_hit_valid[wq_wr_ptr] <= l3w_valid;
        wq_wr_ptr               <= ~wq_wr_ptr;
      end
      if (alloc) begin
        wq_rd_ptr <= ~wq_rd_ptr;
      end
      wq_count     <= wq_count_next;
      l3w_ready    <= (wq_count_next < 2'd2);
      l3_drop      <= alloc ? drop : 2'b00;
    end
  end

  assign wq_count_next = wq_count + 2'(take) - 2'(alloc);

  // ---------------------------------------------------------------- write stage

  // Two hits of one beat that meet in one bank enter its buffer one after
  // the other, so each buffer takes at most one write a cycle. A buffered
  // write keeps its half and slot bit, and its bin is taken again from the hit.
  logic [1:0]        ws_valid;
  logic [1:0]        ws_valid_next;
  logic [BANK_W-1:0] ws_bank [2];
  logic [1:0]        ws_row  [2];
  logic [31:0]       ws_data [2];
  logic              ws_same;
  logic [1:0]        ws_push;

  assign ws_push[0] = ws_valid[0];
  assign ws_push[1] = ws_valid[1] & ~(ws_valid[0] & ws_same);
  assign stage_free = ~(ws_valid[0] & ws_valid[1] & ws_same);

  assign ws_valid_next = alloc ? keep : (ws_valid & ~ws_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_valid <= 2'b00;
    end else begin
      ws_valid <= ws_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      for (int j = 0; j < 2; j++) begin
        ws_bank[j] <= bank[j];
        ws_row[j]  <= {head_half, slot[j][3]};
        ws_data[j] <= head_hit[j];
      end
      ws_same <= (bank[0] == bank[1]);
    end
  end

  // ---------------------------------------------------------------- banks

  logic [L3_BANKS-1:0][LANES-1:0] bank_grant;
  logic [L3_BANKS-1:0][31:0]      bank_dout;
  logic [L3_BANKS-1:0]            bank_full;
  logic [L3_BANKS-1:0]            read_go;
  logic [L3_BANKS-1:0]            wb_empty_next;

  for (genvar k = 0; k < L3_BANKS; k++) begin : u_bank

    logic [LANES-1:0]    request;
    logic [LANES-1:0]    rr_mask;
    logic [LANES-1:0]    pick;
    logic [8:0]          read_addr;
    logic                write_go;
    logic                push;
    logic [1:0]          push_row;
    logic [31:0]         push_data;
    logic [1:0]          wb_row  [WB_DEPTH];
    logic [31:0]         wb_data [WB_DEPTH];
    logic [1:0]          write_row;
    logic [31:0]         write_hit;
    logic [8:0]          write_addr;
    logic [WB_PTR_W-1:0] wb_rd_ptr;
    logic [WB_PTR_W-1:0] wb_wr_ptr;
    logic [WB_CNT_W-1:0] wb_count;
    logic [WB_CNT_W-1:0] wb_count_next;

    // round-robin grant
    always_comb begin
      logic [LANES-1:0] masked;
      logic [LANES-1:0] source;
      for (int i = 0; i < LANES; i++) begin
        request[i] = l3_req_valid[i] & (l3_req_bank[i] == BANK_W'(k));
      end
      masked = request & rr_mask;
      source = (|masked) ? masked : request;
      pick   = source & (~source + 1'b1);
    end

    // A full write buffer takes the cycle, so no read is granted.
    assign bank_full[k]  = (wb_count == WB_CNT_W'(WB_DEPTH));
    assign read_go[k]    = (|request) & ~bank_full[k];
    assign write_go      = (wb_count != '0) & ~read_go[k];
    assign bank_grant[k] = read_go[k] ? pick : '0;

    always_comb begin
      read_addr = '0;
      for (int i = 0; i < LANES; i++) begin
        read_addr |= pick[i] ? l3_req_addr[i] : 9'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rr_mask <= '1;
      end else if (read_go[k]) begin
        rr_mask <= ~((pick - 1'b1) | pick);
      end
    end

    // write buffer
    assign push      = (ws_push[0] && (ws_bank[0] == BANK_W'(k))) || (ws_push[1] && (ws_bank[1] == BANK_W'(k)));
    assign push_row  = (ws_push[0] && (ws_bank[0] == BANK_W'(k))) ? ws_row[0] : ws_row[1];
    assign push_data = (ws_push[0] && (ws_bank[0] == BANK_W'(k))) ? ws_data[0] : ws_data[1];

    assign wb_count_next    = wb_count + WB_CNT_W'(push) - WB_CNT_W'(write_go);
    assign wb_empty_next[k] = (wb_count_next == '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_rd_ptr <= '0;
        wb_wr_ptr <= '0;
        wb_count  <= '0;
      end else begin
        if (push) begin
          wb_wr_ptr <= wb_wr_ptr + 1'b1;
        end
        if (write_go) begin
          wb_rd_ptr <= wb_rd_ptr + 1'b1;
        end
        wb_count <= wb_count_next;
      end
    end

    for (genvar j = 0; j < WB_DEPTH; j++) begin : g_entry
      logic        entry_write;
      logic        entry_clk;
      logic [1:0]  row_held;
      logic [31:0] data_held;

      assign entry_write = push & (wb_wr_ptr == WB_PTR_W'(j));

      trs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        row_held  <= push_row;
        data_held <= push_data;
      end

      assign wb_row[j]  = row_held;
      assign wb_data[j] = data_held;
    end

    assign write_row  = wb_row[wb_rd_ptr];
    assign write_hit  = wb_data[wb_rd_ptr];
    assign write_addr = {write_row[1], write_hit[HIT_PHI_HI -: 5], ~write_hit[HIT_Z_HI], write_hit[HIT_Z_HI-1],
                         write_row[0]};

    // macro
    trs_sram_512x32 u_sram (
      .clk       (clk),
      .men       (read_go[k] | write_go),
      .wen       (write_go),
      .ren       (read_go[k]),
      .addr      (read_go[k] ? read_addr : write_addr),
      .din       (write_hit),
      .dout      (bank_dout[k]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_data}})
    );

    // BIST pass flags
    assign bank_ones[k]  = &bank_dout[k];
    assign bank_zeros[k] = ~|bank_dout[k];

    a_full_takes_cycle : assert property (@(posedge clk) disable iff (!rst_n)
      bank_full[k] |-> (write_go && !read_go[k]));
    a_one_grant_per_bank : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(bank_grant[k]));
    a_buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
      wb_count <= WB_CNT_W'(WB_DEPTH));
  end

  // ---------------------------------------------------------------- grants and returns

  logic [LANES-1:0]             tag1_valid;
  logic [LANES-1:0]             tag2_valid;
  logic [LANES-1:0][BANK_W-1:0] tag1_bank;
  logic [LANES-1:0][BANK_W-1:0] tag2_bank;

  always_comb begin
    l3_grant = '0;
    for (int k = 0; k < L3_BANKS; k++) begin
      l3_grant |= bank_grant[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid   <= '0;
      tag2_valid   <= '0;
      l3_ret_valid <= '0;
    end else begin
      tag1_valid   <= l3_grant;
      tag2_valid   <= tag1_valid;
      l3_ret_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_bank <= l3_req_bank;
    tag2_bank <= tag1_bank;
    for (int i = 0; i < LANES; i++) begin
      if (tag2_valid[i]) begin
        l3_ret_data[i] <= bank_dout[tag2_bank[i]];
      end
    end
  end

  // ---------------------------------------------------------------- idle

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l3w_idle <= 1'b1;
    end else begin
      l3w_idle <= (wq_count_next == 2'd0) && (ws_valid_next == 2'b00) && (&wb_empty_next);
    end
  end

  // ---------------------------------------------------------------- assertions

  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    logic [L3_BANKS-1:0] granted_by;

    for (genvar k = 0; k < L3_BANKS; k++) begin : g_bank_bit
      assign granted_by[k] = bank_grant[k][i];
    end

    a_return_latency : assert property (@(posedge clk) disable iff (!rst_n)
      l3_ret_valid[i] == $past(l3_grant[i], 3));
    a_one_return : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(granted_by));
    a_grant_requested : assert property (@(posedge clk) disable iff (!rst_n)
      l3_grant[i] |-> l3_req_valid[i]);
  end

  a_clear_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(l3_clear && alloc && (l3_clear_half == head_half)));

endmodule
