// ============================================================================
// trs_seed_core.sv : seeding core on the switched supply
// ============================================================================

module trs_seed_core
  import trs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the seed chains are stitched after placement
  input  logic [SEED_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SEED_CHAINS-1:0] scan_out,

  // hit input
  input  logic                   in_hit_valid,
  input  logic [63:0]            in_hit_data,
  input  logic                   in_hit_last,
  output logic                   in_hit_ready,

  // window input
  input  logic                   in_win_valid,
  input  logic [31:0]            in_win_data,
  output logic                   in_win_ready,

  // seed output
  input  logic                   out_seed_ready,
  output logic                   out_seed_valid,
  output logic [63:0]            out_seed_data,

  // configuration
  input  logic                   cfg_req,
  input  config_t                cfg_data,
  output logic                   cfg_ack,
  output logic                   cfg_lost,
  output logic                   cfg_valid,

  // event numbering, test and status
  input  logic [15:0]            first_event,
  input  logic                   bist_start,
  output logic                   idle,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic                   bist_pass,
  output logic [15:0]            bist_fail
);

  // ---------------------------------------------------------------- configuration
  config_t cfg;
  logic    cfg_pending;
  logic    cfg_load_ok;

  trs_cfg_shadow u_cfg_shadow (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .cfg_lost    (cfg_lost),
    .cfg_valid   (cfg_valid),
    .cfg_pending (cfg_pending),
    .cfg_load_ok (cfg_load_ok),
    .cfg         (cfg)
  );

  // ---------------------------------------------------------------- memory test
  logic                bist_hold;
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [8:0]          bist_addr;
  logic                bist_data;
  logic [7:0]          l12_ones;
  logic [7:0]          l12_zeros;
  logic [L3_BANKS-1:0] l3_ones;
  logic [L3_BANKS-1:0] l3_zeros;
  logic                binner_idle;
  logic                seq_idle;

  assign idle = binner_idle & seq_idle;

  trs_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bist_start (bist_start),
    .idle       (idle),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bank_ones  ({l3_ones, l12_ones}),
    .bank_zeros ({l3_zeros, l12_zeros}),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_pass  (bist_pass),
    .bist_fail  (bist_fail)
  );

  // ---------------------------------------------------------------- binner
  logic             l1_rd_valid;
  logic             l1_rd_half;
  logic [5:0]       l1_rd_bin;
  logic [3:0]       l1_rd_slot;
  logic [3:0]       l1_bank_busy;
  logic [31:0]      l1_rd_data;
  logic             l1_rd_data_valid;
  logic             l1_cnt_half;
  logic [5:0]       l1_cnt_bin;
  logic [4:0]       l1_cnt;
  logic             l2_rd_valid;
  logic             l2_rd_half;
  logic [5:0]       l2_rd_bin;
  logic [3:0]       l2_rd_slot;
  logic [3:0]       l2_bank_busy;
  logic [31:0]      l2_rd_data;
  logic             l2_rd_data_valid;
  logic             l2_cnt_half;
  logic [5:0]       l2_cnt_bin;
  logic [4:0]       l2_cnt;

  logic [1:0]       half_ready;
  logic             event_done;
  logic             event_done_half;
  logic [15:0]      drop_count0;
  logic [15:0]      drop_count1;

  logic [1:0]       l3w_valid;
  logic [1:0][31:0] l3w_hit;
  logic             l3w_half;
  logic             l3w_ready;
  logic             l3w_idle;
  logic [1:0]       l3_drop;
  logic             l3_clear;
  logic             l3_clear_half;

  trs_binner u_binner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_hit_valid     (in_hit_valid),
    .in_hit_data      (in_hit_data),
    .in_hit_last      (in_hit_last),
    .in_hit_ready     (in_hit_ready),
    .cfg_valid        (cfg_valid),
    .bist_hold        (bist_hold),
    .binner_idle      (binner_idle),
    .l1_rd_valid      (l1_rd_valid),
    .l1_rd_half       (l1_rd_half),
    .l1_rd_bin        (l1_rd_bin),
    .l1_rd_slot       (l1_rd_slot),
    .l1_bank_busy     (l1_bank_busy),
    .l1_rd_data       (l1_rd_data),
    .l1_rd_data_valid (l1_rd_data_valid),
    .l1_cnt_half      (l1_cnt_half),
    .l1_cnt_bin       (l1_cnt_bin),
    .l1_cnt           (l1_cnt),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_half       (l2_rd_half),
    .l2_rd_bin        (l2_rd_bin),
    .l2_rd_slot       (l2_rd_slot),
    .l2_bank_busy     (l2_bank_busy),
    .l2_rd_data       (l2_rd_data),
    .l2_rd_data_valid (l2_rd_data_valid),
    .l2_cnt_half      (l2_cnt_half),
    .l2_cnt_bin       (l2_cnt_bin),
    .l2_cnt           (l2_cnt),
    .half_ready       (half_ready),
    .event_done       (event_done),
    .event_done_half  (event_done_half),
    .drop_count0      (drop_count0),
    .drop_count1      (drop_count1),
    .l3w_valid        (l3w_valid),
    .l3w_hit          (l3w_hit),
    .l3w_half         (l3w_half),
    .l3w_ready        (l3w_ready),
    .l3w_idle         (l3w_idle),
    .l3_drop          (l3_drop),
    .l3_clear         (l3_clear),
    .l3_clear_half    (l3_clear_half),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_ones        (l12_ones),
    .bist_zeros       (l12_zeros)
  );

  // ---------------------------------------------------------------- window sequencer
  logic             bc_valid;
  logic [31:0]      bc_hit;
  logic [9:0]       bc_addr;
  logic             bc_half;
  logic             bc_first;
  logic             bc_eow;
  logic             bc_last;
  logic [LANES-1:0] deal_valid;
  logic             deal_present;
  logic [31:0]      deal_hit;
  logic [9:0]       deal_addr;
  logic [LANES-1:0] lane_stall;

  trs_win_seq u_win_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_win_valid     (in_win_valid),
    .in_win_data      (in_win_data),
    .in_win_ready     (in_win_ready),
    .cfg_valid        (cfg_valid),
    .cfg_pending      (cfg_pending),
    .cfg_load_ok      (cfg_load_ok),
    .bist_hold        (bist_hold),
    .seq_idle         (seq_idle),
    .half_ready       (half_ready),
    .event_done       (event_done),
    .event_done_half  (event_done_half),
    .l1_rd_valid      (l1_rd_valid),
    .l1_rd_half       (l1_rd_half),
    .l1_rd_bin        (l1_rd_bin),
    .l1_rd_slot       (l1_rd_slot),
    .l1_bank_busy     (l1_bank_busy),
    .l1_rd_data       (l1_rd_data),
    .l1_rd_data_valid (l1_rd_data_valid),
    .l1_cnt_half      (l1_cnt_half),
    .l1_cnt_bin       (l1_cnt_bin),
    .l1_cnt           (l1_cnt),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_half       (l2_rd_half),
    .l2_rd_bin        (l2_rd_bin),
    .l2_rd_slot       (l2_rd_slot),
    .l2_bank_busy     (l2_bank_busy),
    .l2_rd_data       (l2_rd_data),
    .l2_rd_data_valid (l2_rd_data_valid),
    .l2_cnt_half      (l2_cnt_half),
    .l2_cnt_bin       (l2_cnt_bin),
    .l2_cnt           (l2_cnt),
    .bc_valid         (bc_valid),
    .bc_hit           (bc_hit),
    .bc_addr          (bc_addr),
    .bc_half          (bc_half),
    .bc_first         (bc_first),
    .bc_eow           (bc_eow),
    .bc_last          (bc_last),
    .deal_valid       (deal_valid),
    .deal_present     (deal_present),
    .deal_hit         (deal_hit),
    .deal_addr        (deal_addr),
    .lane_stall       (lane_stall)
  );

  // ---------------------------------------------------------------- lanes
  logic [LANES-1:0]              l3_req_valid;
  logic [LANES-1:0][2:0]         l3_req_bank;
  logic [LANES-1:0][8:0]         l3_req_addr;
  logic [LANES-1:0]              l3_grant;
  logic [LANES-1:0]              l3_ret_valid;
  logic [LANES-1:0][31:0]        l3_ret_data;
  logic [LANES-1:0]              l3c_half;
  logic [LANES-1:0][6:0]         l3c_bin;
  logic [LANES-1:0][COUNT_W-1:0] l3c_count;
  logic [LANES-1:0]              sf_valid;
  logic [LANES-1:0][63:0]        sf_data;
  logic [LANES-1:0]              sf_mark;
  logic [LANES-1:0]              sf_last;
  logic [LANES-1:0]              sf_pop;

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    trs_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .cfg          (cfg),
      .bc_valid     (bc_valid),
      .bc_hit       (bc_hit),
      .bc_addr      (bc_addr),
      .bc_half      (bc_half),
      .bc_first     (bc_first),
      .bc_eow       (bc_eow),
      .bc_last      (bc_last),
      .deal_valid   (deal_valid[i]),
      .deal_present (deal_present),
      .deal_hit     (deal_hit),
      .deal_addr    (deal_addr),
      .lane_stall   (lane_stall[i]),
      .l3_req_valid (l3_req_valid[i]),
      .l3_req_bank  (l3_req_bank[i]),
      .l3_req_addr  (l3_req_addr[i]),
      .l3_grant     (l3_grant[i]),
      .l3_ret_valid (l3_ret_valid[i]),
      .l3_ret_data  (l3_ret_data[i]),
      .l3c_half     (l3c_half[i]),
      .l3c_bin      (l3c_bin[i]),
      .l3c_count    (l3c_count[i]),
      .sf_valid     (sf_valid[i]),
      .sf_data      (sf_data[i]),
      .sf_mark      (sf_mark[i]),
      .sf_last      (sf_last[i]),
      .sf_pop       (sf_pop[i])
    );
  end

  // ---------------------------------------------------------------- layer-3 crossbar
  trs_l3_xbar u_l3_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .l3w_valid     (l3w_valid),
    .l3w_hit       (l3w_hit),
    .l3w_half      (l3w_half),
    .l3w_ready     (l3w_ready),
    .l3w_idle      (l3w_idle),
    .l3_drop       (l3_drop),
    .l3_clear      (l3_clear),
    .l3_clear_half (l3_clear_half),
    .l3_req_valid  (l3_req_valid),
    .l3_req_bank   (l3_req_bank),
    .l3_req_addr   (l3_req_addr),
    .l3_grant      (l3_grant),
    .l3_ret_valid  (l3_ret_valid),
    .l3_ret_data   (l3_ret_data),
    .l3c_half      (l3c_half),
    .l3c_bin       (l3c_bin),
    .l3c_count     (l3c_count),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bank_ones     (l3_ones),
    .bank_zeros    (l3_zeros)
  );

  // ---------------------------------------------------------------- merger
  trs_merger u_merger (
    .clk             (clk),
    .rst_n           (rst_n),
    .sf_valid        (sf_valid),
    .sf_data         (sf_data),
    .sf_mark         (sf_mark),
    .sf_last         (sf_last),
    .sf_pop          (sf_pop),
    .first_event     (first_event),
    .drop_count0     (drop_count0),
    .drop_count1     (drop_count1),
    .out_seed_valid  (out_seed_valid),
    .out_seed_data   (out_seed_data),
    .out_seed_ready  (out_seed_ready),
    .event_done      (event_done),
    .event_done_half (event_done_half)
  );

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

endmodule
