// ============================================================================
// bist_hold.sv : no input reaches the seeder under BIST hold
// ============================================================================

module bist_hold_props (
  input logic clk_core,
  input logic rst_core_n,
  input logic scan_mode
);

  // state encodings
  localparam logic [2:0] ST_ON       = 3'd0;
  localparam logic [2:0] ST_DRAIN    = 3'd1;
  localparam logic [2:0] ST_FLUSH    = 3'd2;
  localparam logic [2:0] ST_ISOLATE  = 3'd3;
  localparam logic [2:0] ST_OFF      = 3'd4;
  localparam logic [1:0] BIST_IDLE   = 2'd0;
  localparam logic [1:0] BIST_WAIT   = 2'd2;
  localparam logic [1:0] BIST_RUN    = 2'd3;
  localparam logic [1:0] ENGINE_IDLE = 2'd0;

  // ---------------------------------------------------------------- setup

  // reset at the start, functional mode throughout
  logic started = 1'b0;

  always_ff @(posedge clk_core) started <= 1'b1;
  always_comb if (!started) assume (!rst_core_n);
  always_comb assume (!scan_mode);

  // Assumed and not proved: the two ports never stand exactly 32,768
  // completed events apart, where the signed lead of a closed port wraps.
  // The seeder keeps them a few events apart.
  logic [15:0] port_spread;

  assign port_spread = u_port_in.done[0] - u_port_in.done[1];

  always_comb assume (port_spread != 16'h8000);

  // ---------------------------------------------------------------- hold as the ready registers see it

  // The ready registers of the binner and the sequencer take bist_hold at
  // each seeder clock edge, so hold_sampled is high exactly while they may
  // differ from the same registers without the hold.
  logic hold_sampled;

  always_ff @(posedge u_seed.clk or negedge u_seed.rst_n) begin
    if (!u_seed.rst_n) begin
      hold_sampled <= 1'b0;
    end else begin
      hold_sampled <= u_seed.bist_hold;
    end
  end

  // ---------------------------------------------------------------- states

  logic       bist_active;
  logic       seeding;
  logic [1:0] port_shut;
  logic [1:0] port_closed;

  assign bist_active = ((u_pwr_ctrl.bist_state == BIST_WAIT) || (u_pwr_ctrl.bist_state == BIST_RUN))
                     && ((u_pwr_ctrl.state == ST_ON) || (u_pwr_ctrl.state == ST_DRAIN) || (u_pwr_ctrl.state == ST_FLUSH));
  assign seeding     = (u_pwr_ctrl.state == ST_ON) || (u_pwr_ctrl.state == ST_DRAIN);

  for (genvar p = 0; p < 2; p++) begin : g_port
    assign port_shut[p]   = !u_port_in.main_valid[p] && !u_port_in.skid_valid[p] && !u_port_in.ready_q[p];
    assign port_closed[p] = u_port_in.closed_q[p] && !u_port_in.in_event[p] && !u_port_in.lead[p][15];
  end

  always_comb begin
    if (rst_core_n) begin
      // port stages
      a_skid_main : assert ((u_port_in.skid_valid & ~u_port_in.main_valid) == '0);
      a_skid_ready : assert ((u_port_in.skid_valid & u_port_in.ready_q) == '0);
      a_closed_0 : assert (!u_port_in.closed_q[0] || (port_closed[0] && !u_port_in.ready_q[0]));
      a_closed_1 : assert (!u_port_in.closed_q[1] || (port_closed[1] && !u_port_in.ready_q[1]));

      // power controller
      a_flush : assert ((u_pwr_ctrl.state != ST_FLUSH) || u_pwr_ctrl.flush);
      a_isolate : assert ((u_pwr_ctrl.state != ST_ISOLATE)
                          || (u_pwr_ctrl.iso_en && (port_shut == 2'b11) && (u_pwr_ctrl.bist_state == BIST_IDLE)));
      a_seed_reset : assert (seeding || (u_pwr_ctrl.state == ST_FLUSH) || (u_pwr_ctrl.state == ST_ISOLATE)
                             || !u_pwr_ctrl.seed_rst_n);
      a_seed_clock : assert ((u_pwr_ctrl.state == ST_OFF) || u_pwr_ctrl.seed_clk_en);
      a_open : assert (!seeding || (!u_pwr_ctrl.iso_en && u_pwr_ctrl.seed_rst_n));

      // BIST
      a_start : assert (!u_pwr_ctrl.bist_start
                        || ((u_pwr_ctrl.bist_state == BIST_WAIT) && (u_seed.u_mbist.state == ENGINE_IDLE)));
      a_engine_busy : assert (u_seed.u_mbist.bist_hold == u_seed.u_mbist.bist_busy);
      a_engine_hold : assert (u_seed.u_mbist.bist_hold == (u_seed.u_mbist.state != ENGINE_IDLE));
      a_hold_known : assert (!(u_seed.bist_hold || hold_sampled) || bist_active
                             || (u_pwr_ctrl.state == ST_ISOLATE));
      a_active_closed : assert (!bist_active || ((port_shut == 2'b11) && (u_port_in.closed_q == 2'b11)));

      // the ready registers differ only while no beat or word is offered
      a_inputs_empty : assert (!hold_sampled || (!u_seed.in_hit_valid && !u_seed.in_win_valid));
    end
  end

endmodule

bind woodbridge_trs bist_hold_props u_props (.*);
