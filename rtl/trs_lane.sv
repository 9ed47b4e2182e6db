// ============================================================================
// trs_lane.sv : doublet lane, pair test to seed FIFO
// ============================================================================

module trs_lane
  import trs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  config_t     cfg,

  // broadcast and deal-out from the sequencer
  input  logic        bc_valid,
  input  logic [31:0] bc_hit,
  input  logic [9:0]  bc_addr,
  input  logic        bc_half,
  input  logic        bc_first,
  input  logic        bc_eow,
  input  logic        bc_last,
  input  logic        deal_valid,
  input  logic        deal_present,
  input  logic [31:0] deal_hit,
  input  logic [9:0]  deal_addr,
  output logic        lane_stall,

  // layer-3 reads
  output logic        l3_req_valid,
  output logic [2:0]  l3_req_bank,
  output logic [8:0]  l3_req_addr,
  input  logic        l3_grant,
  input  logic        l3_ret_valid,
  input  logic [31:0] l3_ret_data,
  output logic        l3c_half,
  output logic [6:0]  l3c_bin,
  input  logic [4:0]  l3c_count,

  // seed FIFO to the merger
  output logic        sf_valid,
  output logic [63:0] sf_data,
  output logic        sf_mark,
  output logic        sf_last,
  input  logic        sf_pop
);

  localparam int DF_PTR_W = $clog2(DOUBLET_DEPTH);
  localparam int DF_CNT_W = $clog2(DOUBLET_DEPTH + 1);
  localparam int SF_PTR_W = $clog2(SEED_DEPTH);
  localparam int SF_CNT_W = $clog2(SEED_DEPTH + 1);
  localparam int BIN_W    = $clog2(L3_BINS);
  localparam int BANK_W   = $clog2(L3_BANKS);

  typedef struct packed {
    logic        mark;
    logic        half;
    logic        in_z;
    logic [4:0]  phi_bin_lo;
    logic [4:0]  phi_bin_hi;
    logic [1:0]  z_bin_lo;
    logic [1:0]  z_bin_hi;
  } walk_t;

  typedef struct packed {
    logic        last;
    logic [11:0] phi3;
    logic [12:0] z3;
    logic [11:0] z0;
    logic [7:0]  bend;
    logic [11:0] phi1;
    logic [9:0]  addr1;
    logic [9:0]  addr2;
  } context_t;

  typedef struct packed {
    logic               mark;
    logic               half;
    logic [BIN_W-1:0]   bin;
    logic [DF_PTR_W-1:0] tag;
    logic [COUNT_W-1:0] count;
  } bin_item_t;

  typedef struct packed {
    logic        mark;
    logic        last;
    logic [62:0] word;
  } seed_entry_t;

  // ---------------------------------------------------------------- clock gate

  logic lane_clk;
  logic lane_busy;

  // The gate is held open during reset so that the flops behind it are
  // cleared with their clock running, as they are in simulation from any start.
  trs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ---------------------------------------------------------------- inner hits

  logic        staged_present;
  logic [11:0] staged_phi;
  logic [11:0] staged_z;
  logic [9:0]  staged_addr;
  logic        current_present;
  logic [11:0] current_phi;
  logic [11:0] current_z;
  logic [9:0]  current_addr;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_present  <= 1'b0;
      current_present <= 1'b0;
    end else begin
      if (deal_valid) begin
        staged_present <= deal_present;
      end
      if (bc_valid && bc_first) begin
        current_present <= staged_present;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (deal_valid) begin
      staged_phi  <= deal_hit[HIT_PHI_HI:HIT_PHI_LO];
      staged_z    <= deal_hit[HIT_Z_HI:HIT_Z_LO];
      staged_addr <= deal_addr;
    end
    if (bc_valid && bc_first) begin
      current_phi  <= staged_phi;
      current_z    <= staged_z;
      current_addr <= staged_addr;
    end
  end

  // ---------------------------------------------------------------- S1 differences

  logic        inner_present;
  logic [11:0] inner_phi;
  logic [11:0] inner_z;
  logic [9:0]  inner_addr;
  logic [11:0] outer_phi;
  logic [11:0] outer_z;
  logic        item_in;

  assign inner_present = bc_first ? staged_present : current_present;
  assign inner_phi     = bc_first ? staged_phi     : current_phi;
  assign inner_z       = bc_first ? staged_z       : current_z;
  assign inner_addr    = bc_first ? staged_addr    : current_addr;
  assign outer_phi     = bc_hit[HIT_PHI_HI:HIT_PHI_LO];
  assign outer_z       = bc_hit[HIT_Z_HI:HIT_Z_LO];
  assign item_in       = (bc_valid & inner_present) | bc_eow;

  logic        s1_valid;
  logic        s1_mark;
  logic        s1_last;
  logic        s1_half;
  logic [11:0] s1_dphi;
  logic [12:0] s1_dz;
  logic [11:0] s1_phi1;
  logic [11:0] s1_z1;
  logic [11:0] s1_phi2;
  logic [11:0] s1_z2;
  logic [9:0]  s1_addr1;
  logic [9:0]  s1_addr2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_mark  <= 1'b0;
    end else begin
      s1_valid <= item_in;
      s1_mark  <= bc_eow;
    end
  end

  always_ff @(posedge lane_clk) begin
    s1_last  <= bc_last;
    s1_half  <= bc_half;
    s1_dphi  <= outer_phi - inner_phi;
    s1_dz    <= {outer_z[11], outer_z} - {inner_z[11], inner_z};
    s1_phi1  <= inner_phi;
    s1_z1    <= inner_z;
    s1_phi2  <= outer_phi;
    s1_z2    <= outer_z;
    s1_addr1 <= inner_addr;
    s1_addr2 <= bc_addr;
  end

  // ---------------------------------------------------------------- S2 beamline z and bend cut

  logic signed [25:0] z0_product;
  logic signed [15:0] z0;
  logic [11:0]        bend_abs;
  logic               bend_ok;

  assign z0_product = $signed(s1_dz) * $signed({1'b0, cfg.k0});
  assign z0         = 16'($signed(s1_z1)) - z0_product[25:10];
  assign bend_abs   = s1_dphi[11] ? (12'd0 - s1_dphi) : s1_dphi;
  assign bend_ok    = (bend_abs <= 12'(cfg.dphi_max));

  logic        s2_valid;
  logic        s2_mark;
  logic        s2_last;
  logic        s2_half;
  logic [15:0] s2_z0;
  logic [11:0] s2_dphi;
  logic [12:0] s2_dz;
  logic [11:0] s2_phi1;
  logic [11:0] s2_phi2;
  logic [11:0] s2_z2;
  logic [9:0]  s2_addr1;
  logic [9:0]  s2_addr2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_mark  <= 1'b0;
    end else begin
      s2_valid <= s1_valid & (s1_mark | bend_ok);
      s2_mark  <= s1_mark;
    end
  end

  always_ff @(posedge lane_clk) begin
    s2_last  <= s1_last;
    s2_half  <= s1_half;
    s2_z0    <= z0;
    s2_dphi  <= s1_dphi;
    s2_dz    <= s1_dz;
    s2_phi1  <= s1_phi1;
    s2_phi2  <= s1_phi2;
    s2_z2    <= s1_z2;
    s2_addr1 <= s1_addr1;
    s2_addr2 <= s1_addr2;
  end

  // ---------------------------------------------------------------- S3 luminous cut and layer-3 prediction

  logic signed [24:0] phi3_product;
  logic signed [25:0] z3_product;
  logic [11:0]        phi3;
  logic signed [15:0] z3;
  logic               luminous_ok;

  assign luminous_ok  = ($signed(s2_z0) >= 16'($signed(cfg.zlum_lo))) &&
                        ($signed(s2_z0) <= 16'($signed(cfg.zlum_hi)));
  assign phi3_product = $signed(s2_dphi) * $signed({1'b0, cfg.k1});
  assign z3_product   = $signed(s2_dz) * $signed({1'b0, cfg.k2});
  assign phi3         = s2_phi2 + phi3_product[21:10];
  assign z3           = 16'($signed(s2_z2)) + z3_product[25:10];

  logic        s3_valid;
  logic        s3_mark;
  logic        s3_last;
  logic        s3_half;
  logic [11:0] s3_phi3;
  logic [15:0] s3_z3;
  logic [11:0] s3_z0;
  logic [7:0]  s3_bend;
  logic [11:0] s3_phi1;
  logic [9:0]  s3_addr1;
  logic [9:0]  s3_addr2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_mark  <= 1'b0;
    end else begin
      s3_valid <= s2_valid & (s2_mark | luminous_ok);
      s3_mark  <= s2_mark;
    end
  end

  always_ff @(posedge lane_clk) begin
    s3_last  <= s2_last;
    s3_half  <= s2_half;
    s3_phi3  <= phi3;
    s3_z3    <= z3;
    s3_z0    <= s2_z0[11:0];
    s3_bend  <= s2_dphi[7:0];
    s3_phi1  <= s2_phi1;
    s3_addr1 <= s2_addr1;
    s3_addr2 <= s2_addr2;
  end

  // ---------------------------------------------------------------- S4 layer-3 bin range

  logic [11:0]        window_phi_lo;
  logic [11:0]        window_phi_hi;
  logic signed [16:0] window_z_lo;
  logic signed [16:0] window_z_hi;
  logic [11:0]        clamp_z_lo;
  logic [11:0]        clamp_z_hi;
  logic               z_outside;
  walk_t              walk_in;
  context_t           context_in;

  assign window_phi_lo = s3_phi3 - 12'(cfg.phi_tol);
  assign window_phi_hi = s3_phi3 + 12'(cfg.phi_tol);
  assign window_z_lo   = 17'($signed(s3_z3)) - $signed(17'(cfg.z_tol));
  assign window_z_hi   = 17'($signed(s3_z3)) + $signed(17'(cfg.z_tol));
  assign z_outside     = (window_z_lo > 17'sd2047) || (window_z_hi < -17'sd2048);
  assign clamp_z_lo    = (window_z_lo < -17'sd2048) ? 12'h800 : window_z_lo[11:0];
  assign clamp_z_hi    = (window_z_hi > 17'sd2047)  ? 12'h7ff : window_z_hi[11:0];

  always_comb begin
    walk_in.mark       = s3_mark;
    walk_in.half       = s3_half;
    walk_in.in_z       = ~z_outside;
    walk_in.phi_bin_lo = window_phi_lo[11:7];
    walk_in.phi_bin_hi = window_phi_hi[11:7];
    walk_in.z_bin_lo   = {~clamp_z_lo[11], clamp_z_lo[10]};
    walk_in.z_bin_hi   = {~clamp_z_hi[11], clamp_z_hi[10]};
    context_in.last    = s3_last;
    context_in.phi3    = s3_phi3;
    context_in.z3      = s3_z3[12:0];
    context_in.z0      = s3_z0;
    context_in.bend    = s3_bend;
    context_in.phi1    = s3_phi1;
    context_in.addr1   = s3_addr1;
    context_in.addr2   = s3_addr2;
  end

  // ---------------------------------------------------------------- doublet FIFO

  // An entry stays until the walker and the request register no longer
  // refer to it, because the read context is copied out at each grant.
  walk_t               walk_q    [DOUBLET_DEPTH];
  context_t            context_q [DOUBLET_DEPTH];
  logic [DF_PTR_W-1:0] df_wr_ptr;
  logic [DF_PTR_W-1:0] df_walk_ptr;
  logic [DF_PTR_W-1:0] df_free_ptr;
  logic [DF_CNT_W-1:0] df_count;
  logic [DF_CNT_W-1:0] df_pending;
  logic                df_push;
  logic                df_release;
  logic                walk_advance;

  assign df_push = s3_valid;

  // The entry gates are held open during reset like the lane gate, because
  // the lane clock rule covers every gate inside a lane.
  for (genvar i = 0; i < DOUBLET_DEPTH; i++) begin : g_doublet_entry
    logic     entry_write;
    logic     entry_clk;
    walk_t    walk_held;
    context_t context_held;

    assign entry_write = df_push & (df_wr_ptr == DF_PTR_W'(i));

    trs_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      walk_held    <= walk_in;
      context_held <= context_in;
    end

    assign walk_q[i]    = walk_held;
    assign context_q[i] = context_held;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      df_wr_ptr   <= '0;
      df_walk_ptr <= '0;
      df_free_ptr <= '0;
      df_count    <= '0;
      df_pending  <= '0;
    end else begin
      if (df_push) begin
        df_wr_ptr <= (df_wr_ptr == DF_PTR_W'(DOUBLET_DEPTH - 1)) ? '0 : df_wr_ptr + 1'b1;
      end
      if (walk_advance) begin
        df_walk_ptr <= (df_walk_ptr == DF_PTR_W'(DOUBLET_DEPTH - 1)) ? '0 : df_walk_ptr + 1'b1;
      end
      if (df_release) begin
        df_free_ptr <= (df_free_ptr == DF_PTR_W'(DOUBLET_DEPTH - 1)) ? '0 : df_free_ptr + 1'b1;
      end
      df_count   <= df_count + DF_CNT_W'(df_push) - DF_CNT_W'(df_release);
      df_pending <= df_pending + DF_CNT_W'(df_push) - DF_CNT_W'(walk_advance);
    end
  end

  // ---------------------------------------------------------------- stall

  // Two more items can reach S1 after a decision here (this cycle's and the
  // next), so the lane stalls while fewer than two places are left.
  logic [DF_CNT_W+1:0] lane_load;

  assign lane_load = (DF_CNT_W+2)'(df_count) + (DF_CNT_W+2)'(s1_valid) + (DF_CNT_W+2)'(s2_valid) +
                     (DF_CNT_W+2)'(s3_valid) + (DF_CNT_W+2)'(item_in);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_stall <= 1'b0;
    end else begin
      lane_stall <= (lane_load >= (DF_CNT_W+2)'(DOUBLET_DEPTH - 1));
    end
  end

  // ---------------------------------------------------------------- bin walker

  walk_t            walk_entry;
  logic             walk_phi_sel;
  logic [1:0]       walk_z_offset;
  logic [1:0]       walk_z_bin;
  logic [4:0]       walk_phi_bin;
  logic             walk_last_z;
  logic             walk_last_phi;
  logic             walk_emit;
  logic             walk_skip;

  logic                p1_valid;
  logic                p1_mark;
  logic                p1_half;
  logic [BIN_W-1:0]    p1_bin;
  logic [DF_PTR_W-1:0] p1_tag;
  logic                p1_ready;
  logic                p1_keep;
  logic                p1_done;
  logic                bq_space;

  assign walk_entry    = walk_q[df_walk_ptr];
  assign walk_z_bin    = walk_entry.z_bin_lo + walk_z_offset;
  assign walk_phi_bin  = walk_phi_sel ? walk_entry.phi_bin_hi : walk_entry.phi_bin_lo;
  assign walk_last_z   = (walk_z_bin == walk_entry.z_bin_hi);
  assign walk_last_phi = walk_phi_sel | (walk_entry.phi_bin_hi == walk_entry.phi_bin_lo);
  assign walk_skip     = (df_pending != '0) & ~walk_entry.mark & ~walk_entry.in_z;
  assign walk_emit     = (df_pending != '0) & (walk_entry.mark | walk_entry.in_z) & p1_ready;
  assign walk_advance  = walk_skip | (walk_emit & (walk_entry.mark | (walk_last_z & walk_last_phi)));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_phi_sel  <= 1'b0;
      walk_z_offset <= 2'd0;
      p1_valid      <= 1'b0;
    end else begin
      if (walk_advance) begin
        walk_phi_sel  <= 1'b0;
        walk_z_offset <= 2'd0;
      end else if (walk_emit && walk_last_z) begin
        walk_phi_sel  <= 1'b1;
        walk_z_offset <= 2'd0;
      end else if (walk_emit) begin
        walk_z_offset <= walk_z_offset + 1'b1;
      end
      if (p1_ready) begin
        p1_valid <= walk_emit;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (p1_ready) begin
      p1_mark <= walk_entry.mark;
      p1_half <= walk_entry.half;
      p1_bin  <= {walk_phi_bin, walk_z_bin};
      p1_tag  <= df_walk_ptr;
    end
  end

  // count lookup
  assign l3c_half = p1_half;
  assign l3c_bin  = p1_bin;
  assign p1_keep  = p1_mark | (l3c_count != '0);
  assign p1_done  = p1_valid & (~p1_keep | bq_space);
  assign p1_ready = ~p1_valid | p1_done;

  // ---------------------------------------------------------------- bin queue

  bin_item_t  bq_item [2];
  bin_item_t  bq_head;
  logic       bq_rd_ptr;
  logic       bq_wr_ptr;
  logic [1:0] bq_count;
  logic       bq_push;
  logic       bq_pop;

  assign bq_space = (bq_count != 2'd2);
  assign bq_push  = p1_valid & p1_keep & bq_space;
  assign bq_head  = bq_item[bq_rd_ptr];

  always_ff @(posedge lane_clk) begin
    if (bq_push) begin
      bq_item[bq_wr_ptr] <= '{mark: p1_mark, half: p1_half, bin: p1_bin, tag: p1_tag, count: l3c_count};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      bq_rd_ptr <= 1'b0;
      bq_wr_ptr <= 1'b0;
      bq_count  <= 2'd0;
    end else begin
      if (bq_push) begin
        bq_wr_ptr <= ~bq_wr_ptr;
      end
      if (bq_pop) begin
        bq_rd_ptr <= ~bq_rd_ptr;
      end
      bq_count <= bq_count + 2'(bq_push) - 2'(bq_pop);
    end
  end

  // ---------------------------------------------------------------- request register

  // The position walks the slots of one bin. A request or a mark is raised
  // only with a seed-FIFO credit, and a raised request is held until granted.
  logic                r_position;
  logic                r_mark;
  logic                r_half;
  logic [BIN_W-1:0]    r_bin;
  logic [DF_PTR_W-1:0] r_tag;
  logic [3:0]          r_slot;
  logic [COUNT_W-1:0]  r_count;
  logic                r_last_slot;
  logic [BANK_W-1:0]   r_bank;
  logic                r_request;
  logic                r_mark_out;

  logic                fire;
  logic                position_done;
  logic                position_free;
  logic                position_next;
  logic                mark_next;
  logic                raise;
  logic                credit_ok;

  assign fire          = (r_request & l3_grant) | r_mark_out;
  assign position_done = fire & (r_mark | r_last_slot);
  assign position_free = ~r_position | position_done;
  assign bq_pop        = position_free & (bq_count != 2'd0);
  assign position_next = (r_position & ~position_done) | bq_pop;
  assign mark_next     = bq_pop ? bq_head.mark : r_mark;
  assign raise         = position_next & (~(r_request | r_mark_out) | fire) & credit_ok;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_position <= 1'b0;
      r_request  <= 1'b0;
      r_mark_out <= 1'b0;
    end else begin
      r_position <= position_next;
      r_request  <= (r_request & ~fire) | (raise & ~mark_next);
      r_mark_out <= raise & mark_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (bq_pop) begin
      r_mark      <= bq_head.mark;
      r_half      <= bq_head.half;
      r_bin       <= bq_head.bin;
      r_tag       <= bq_head.tag;
      r_slot      <= 4'd0;
      r_count     <= bq_head.count;
      r_last_slot <= (bq_head.count == COUNT_W'(1));
      r_bank      <= bq_head.bin[BANK_W-1:0];
    end else if (fire) begin
      r_slot      <= r_slot + 1'b1;
      r_last_slot <= (COUNT_W'(r_slot) + COUNT_W'(2) == r_count);
      r_bank      <= r_bank + 1'b1;
    end
  end

  assign l3_req_valid = r_request;
  assign l3_req_bank  = r_bank;
  assign l3_req_addr  = {r_half, r_bin, r_slot[3]};

  // ---------------------------------------------------------------- doublet release

  logic release_held;

  always_comb begin
    release_held = (p1_valid && (p1_tag == df_free_ptr)) || (r_position && (r_tag == df_free_ptr));
    for (int e = 0; e < 2; e++) begin
      if ((bq_count > 2'(e)) && (bq_item[1'(bq_rd_ptr + 1'(e))].tag == df_free_ptr)) begin
        release_held = 1'b1;
      end
    end
  end

  assign df_release = (df_count != df_pending) & ~release_held;

  // ---------------------------------------------------------------- read context delay line

  logic        d_valid [L3_LATENCY];
  logic        d_mark  [L3_LATENCY];
  context_t    d_ctx   [L3_LATENCY];
  logic [10:0] d_addr3 [L3_LATENCY];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < L3_LATENCY; s++) begin
        d_valid[s] <= 1'b0;
        d_mark[s]  <= 1'b0;
      end
    end else begin
      d_valid[0] <= fire;
      d_mark[0]  <= r_mark_out;
      for (int s = 1; s < L3_LATENCY; s++) begin
        d_valid[s] <= d_valid[s-1];
        d_mark[s]  <= d_mark[s-1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    d_ctx[0]   <= context_q[r_tag];
    d_addr3[0] <= {r_bin, r_slot};
    for (int s = 1; s < L3_LATENCY; s++) begin
      d_ctx[s]   <= d_ctx[s-1];
      d_addr3[s] <= d_addr3[s-1];
    end
  end

  // ---------------------------------------------------------------- return register and matcher

  logic        ret_valid_q;
  logic [11:0] ret_phi_q;
  logic [11:0] ret_z_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= l3_ret_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (l3_ret_valid) begin
      ret_phi_q <= l3_ret_data[HIT_PHI_HI:HIT_PHI_LO];
      ret_z_q   <= l3_ret_data[HIT_Z_HI:HIT_Z_LO];
    end
  end

  context_t    match_ctx;
  logic [11:0] match_phi_diff;
  logic [11:0] match_phi_abs;
  logic [13:0] match_z_diff;
  logic [13:0] match_z_abs;
  logic        match_ok;
  logic        match_retire;
  logic        push_seed;
  logic        push_mark;

  assign match_ctx      = d_ctx[L3_LATENCY-1];
  assign match_phi_diff = ret_phi_q - match_ctx.phi3;
  assign match_phi_abs  = match_phi_diff[11] ? (12'd0 - match_phi_diff) : match_phi_diff;
  assign match_z_diff   = 14'($signed(ret_z_q)) - 14'($signed(match_ctx.z3));
  assign match_z_abs    = match_z_diff[13] ? (14'd0 - match_z_diff) : match_z_diff;
  assign match_ok       = (match_phi_abs <= 12'(cfg.phi_tol)) && (match_z_abs <= 14'(cfg.z_tol));
  assign match_retire   = d_valid[L3_LATENCY-1];
  assign push_mark      = match_retire & d_mark[L3_LATENCY-1];
  assign push_seed      = match_retire & ~d_mark[L3_LATENCY-1] & match_ok;

  // ---------------------------------------------------------------- seed FIFO

  seed_entry_t         seed_q [SEED_DEPTH];
  seed_entry_t         seed_in;
  seed_entry_t         seed_head;
  logic [SF_PTR_W-1:0] sf_wr_ptr;
  logic [SF_PTR_W-1:0] sf_rd_ptr;
  logic [SF_CNT_W-1:0] sf_count;
  logic [SF_CNT_W-1:0] credit;
  logic                sf_push;

  assign sf_push = push_seed | push_mark;
  assign seed_in = '{mark: push_mark,
                     last: match_ctx.last,
                     word: {match_ctx.addr1, match_ctx.addr2, d_addr3[L3_LATENCY-1],
                            match_ctx.z0, match_ctx.phi1, match_ctx.bend}};

  for (genvar i = 0; i < SEED_DEPTH; i++) begin : g_seed_entry
    logic        entry_write;
    logic        entry_clk;
    seed_entry_t seed_held;

    assign entry_write = sf_push & (sf_wr_ptr == SF_PTR_W'(i));

    trs_clock_gate u_entry_gate (
      .clk         (lane_clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      seed_held <= seed_in;
    end

    assign seed_q[i] = seed_held;
  end

  // Credits are the free seed entries not yet promised to a raised
  // request, a mark or a read in flight.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_wr_ptr <= '0;
      sf_rd_ptr <= '0;
      sf_count  <= '0;
      credit    <= SF_CNT_W'(SEED_DEPTH);
    end else begin
      if (sf_push) begin
        sf_wr_ptr <= (sf_wr_ptr == SF_PTR_W'(SEED_DEPTH - 1)) ? '0 : sf_wr_ptr + 1'b1;
      end
      if (sf_pop) begin
        sf_rd_ptr <= (sf_rd_ptr == SF_PTR_W'(SEED_DEPTH - 1)) ? '0 : sf_rd_ptr + 1'b1;
      end
      sf_count <= sf_count + SF_CNT_W'(sf_push) - SF_CNT_W'(sf_pop);
      credit   <= credit + SF_CNT_W'(match_retire) + SF_CNT_W'(sf_pop) - SF_CNT_W'(sf_push) - SF_CNT_W'(raise);
    end
  end

  assign credit_ok = (credit != '0);
  assign seed_head = seed_q[sf_rd_ptr];
  assign sf_valid  = (sf_count != '0);
  assign sf_data   = {1'b0, seed_head.word};
  assign sf_mark   = seed_head.mark;
  assign sf_last   = seed_head.last;

  // ---------------------------------------------------------------- activity

  logic pipeline_busy;
  logic walker_busy;
  logic flight_busy;

  always_comb begin
    flight_busy = ret_valid_q;
    for (int s = 0; s < L3_LATENCY; s++) begin
      flight_busy |= d_valid[s];
    end
  end

  assign pipeline_busy = s1_valid | s2_valid | s3_valid | (df_count != '0);
  assign walker_busy   = p1_valid | (bq_count != 2'd0) | r_position;
  assign lane_busy     = bc_valid | bc_eow | deal_valid | lane_stall | pipeline_busy | walker_busy |
                         flight_busy | sf_valid;

  // ---------------------------------------------------------------- assertions

  logic [SF_CNT_W+1:0] in_flight;

  always_comb begin
    in_flight = (SF_CNT_W+2)'(r_request) + (SF_CNT_W+2)'(r_mark_out);
    for (int s = 0; s < L3_LATENCY; s++) begin
      in_flight += (SF_CNT_W+2)'(d_valid[s]);
    end
  end

  a_seed_fifo_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(sf_push && !sf_pop && (sf_count == SF_CNT_W'(SEED_DEPTH))));
  a_seed_fifo_pop : assert property (@(posedge clk) disable iff (!rst_n)
    sf_pop |-> sf_valid);
  a_credit_balance : assert property (@(posedge clk) disable iff (!rst_n)
    (SF_CNT_W+2)'(credit) + in_flight + (SF_CNT_W+2)'(sf_count) == (SF_CNT_W+2)'(SEED_DEPTH));
  a_credit_returned : assert property (@(posedge clk) disable iff (!rst_n)
    (!pipeline_busy && !walker_busy && !flight_busy) |-> ((SF_CNT_W+1)'(credit) + (SF_CNT_W+1)'(sf_count) == (SF_CNT_W+1)'(SEED_DEPTH)));
  a_return_expected : assert property (@(posedge clk) disable iff (!rst_n)
    l3_ret_valid == (d_valid[L3_LATENCY-2] && !d_mark[L3_LATENCY-2]));
  a_return_latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(r_request && l3_grant, L3_LATENCY) |-> ret_valid_q);
  a_doublet_room : assert property (@(posedge clk) disable iff (!rst_n)
    !(df_push && (df_count == DF_CNT_W'(DOUBLET_DEPTH))));
  a_request_held : assert property (@(posedge clk) disable iff (!rst_n)
    (r_request && !l3_grant) |=> (r_request && $stable(l3_req_bank) && $stable(l3_req_addr)));

endmodule
