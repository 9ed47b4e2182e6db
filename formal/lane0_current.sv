// ============================================================================
// lane0_current.sv : lane 0 holds an inner hit for each broadcast
// ============================================================================

module lane0_current_props
  import trs_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  localparam int STREAM = 6;

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // ---------------------------------------------------------------- bus history

  // dealt is set by the first deal to lane 0 after the seed reset, and
  // after_hit tells whether the last broadcast was a hit or a window end.
  logic dealt;
  logic after_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dealt     <= 1'b0;
      after_hit <= 1'b0;
    end else begin
      if (u_win_seq.deal_valid[0]) begin
        dealt <= 1'b1;
      end
      if (u_win_seq.bc_valid) begin
        after_hit <= 1'b1;
      end else if (u_win_seq.bc_eow) begin
        after_hit <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- broadcast tokens, oldest first

  // Four tokens in the buffer, then the two of the read pipeline. A hit token
  // without first must follow a hit, and the bus holds the token before them.

  logic [3:0]        fifo_eow;
  logic [3:0]        fifo_first;
  logic [STREAM-1:0] token_valid;
  logic [STREAM-1:0] token_hit;
  logic [STREAM-1:0] token_first;
  logic [STREAM-1:0] token_follows_hit;
  logic              newest_hit;

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    assign fifo_eow[k]   = u_win_seq.fifo_token[k].eow;
    assign fifo_first[k] = u_win_seq.fifo_token[k].first;
  end

  always_comb begin
    logic [1:0] index;
    logic       previous_hit;
    for (int j = 0; j < 4; j++) begin
      index          = u_win_seq.fifo_rd_ptr + 2'(j);
      token_valid[j] = 3'(j) < u_win_seq.fifo_count;
      token_hit[j]   = ~fifo_eow[index];
      token_first[j] = fifo_first[index];
    end
    token_valid[4] = u_win_seq.b_valid[1];
    token_hit[4]   = ~u_win_seq.b_token[1].eow;
    token_first[4] = u_win_seq.b_token[1].first;
    token_valid[5] = u_win_seq.b_valid[0];
    token_hit[5]   = ~u_win_seq.b_token[0].eow;
    token_first[5] = u_win_seq.b_token[0].first;

    previous_hit = u_win_seq.bc_valid | (~u_win_seq.bc_eow & after_hit);
    for (int j = 0; j < STREAM; j++) begin
      token_follows_hit[j] = previous_hit;
      if (token_valid[j]) begin
        previous_hit = token_hit[j];
      end
    end
    newest_hit = previous_hit;
  end

  // ---------------------------------------------------------------- buffer bookkeeping

  always_comb begin
    if (rst_n) begin
      a_fifo_count   : assert (u_win_seq.fifo_count <= 3'd4);
      a_fifo_room    : assert (u_win_seq.credits_used <= 3'd4);
      a_fifo_credits : assert (u_win_seq.credits_used == u_win_seq.fifo_count
                               + 3'(u_win_seq.b_valid[0]) + 3'(u_win_seq.b_valid[1]));
      a_fifo_ptrs    : assert (u_win_seq.fifo_wr_ptr == u_win_seq.fifo_rd_ptr + u_win_seq.fifo_count[1:0]);
    end
  end

  // ---------------------------------------------------------------- rounds on the broadcast bus

  always_comb begin
    if (rst_n) begin
      a_round_order : assert ((token_valid & token_hit & ~token_first & ~token_follows_hit) == '0);
      a_round_open : assert (!u_win_seq.w2_round_open || newest_hit);
      a_eow_closed : assert (!u_win_seq.w2_eow_due || !u_win_seq.w2_round_open);
      a_idle_closed : assert (u_win_seq.w2_active || !u_win_seq.w2_round_open);
      a_bus_order : assert (!u_win_seq.bc_valid || u_win_seq.bc_first || after_hit);
    end
  end

  // ---------------------------------------------------------------- deals to lane 0

  logic [1:0] pipe_lane0;

  for (genvar i = 0; i < 2; i++) begin : g_pipe
    assign pipe_lane0[i] = u_win_seq.d_valid[i] & ~u_win_seq.d_absent[i] & (u_win_seq.d_lane[i] == '0);
  end

  always_comb begin
    if (rst_n) begin
      a_lane_range : assert (u_win_seq.w1_lane <= ($clog2(LANES))'(LANES - 1));
      a_absent_lane : assert (!u_win_seq.w1_absent_due || (u_win_seq.w1_lane != '0));
      a_pipe_absent0 : assert (!(u_win_seq.d_valid[0] && u_win_seq.d_absent[0]) || (u_win_seq.d_lane[0] != '0));
      a_pipe_absent1 : assert (!(u_win_seq.d_valid[1] && u_win_seq.d_absent[1]) || (u_win_seq.d_lane[1] != '0));
      a_deal_present : assert (!u_win_seq.deal_valid[0] || u_win_seq.deal_present);

      // nothing is broadcast before lane 0 has its first inner hit
      a_undealt_bus : assert (dealt || (!u_win_seq.bc_valid && !u_win_seq.w2_round_open
                                        && (u_win_seq.rounds_dealt == u_win_seq.rounds_started)
                                        && ((token_valid & token_hit) == '0)));
      a_undealt_end1 : assert (dealt || !(u_win_seq.d_valid[1] && u_win_seq.d_round_end[1])
                               || u_win_seq.deal_valid[0]);
      a_undealt_end0 : assert (dealt || !(u_win_seq.d_valid[0] && u_win_seq.d_round_end[0])
                               || u_win_seq.deal_valid[0] || pipe_lane0[1]);
      a_undealt_walk : assert (dealt || !((u_win_seq.w1_lane != '0) || u_win_seq.w1_absent_due)
                               || u_win_seq.deal_valid[0] || (|pipe_lane0));
    end
  end

  // ---------------------------------------------------------------- lane 0

  always_comb begin
    if (rst_n) begin
      a_staged : assert (u_lane[0].u_lane.staged_present == dealt);
      a_current : assert (!after_hit || u_lane[0].u_lane.current_present);
      a_current_used : assert (!u_win_seq.bc_valid || u_win_seq.bc_first || u_lane[0].u_lane.current_present);
    end
  end

endmodule

bind trs_seed_core lane0_current_props u_lane0_props (.clk(clk), .rst_n(rst_n));
