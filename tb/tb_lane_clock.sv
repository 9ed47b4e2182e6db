// ============================================================================
// tb_lane_clock.sv : lane clock gate checks around the testbench
// ============================================================================

`timescale 1ns/1ps

module tb_lane_clock;

  tb_woodbridge_trs bench ();

  localparam int LANES = trs_pkg::LANES;

  // Cycles of an empty block before every lane gate must be closed, for a
  // netlist in which the lane pins have no names. The seed reset outlasts
  // rst_core_n by its synchronizer and the 16 cycles of RESTARTING, and a
  // restart is over well within them.
  localparam int QUIET_CYCLES = 48;

  // ---------------------------------------------------------------- lanes found
  bit lane_gate_found [LANES];
  bit lane_pins_found [LANES];
  bit by_lane;
  bit by_block;

  initial begin
    int gates;
    int pins;
    by_lane  = 0;
    by_block = 0;
    wait (bench.checks_on);
    gates = 0;
    pins  = 0;
    for (int i = 0; i < LANES; i++) begin
      gates += lane_gate_found[i];
      pins  += lane_pins_found[i];
    end
    if (gates != LANES || (pins != 0 && pins != LANES))
      bench.fail($sformatf("%0d lane clock gates and the pins of %0d lanes found, want %0d gates and all pins or none",
                           gates, pins, LANES));
    else if (pins == LANES)
      by_lane = 1;
    else begin
      by_block = 1;
      bench.note($sformatf("no lane pins in this design, lane gates judged after %0d empty cycles of the block",
                           QUIET_CYCLES));
    end
  end

  // ---------------------------------------------------------------- block state
  bit          in_reset;
  bit          quiet;
  int unsigned quiet_count;

  always @(posedge bench.clk_core) begin
    in_reset = bench.checks_on && bench.rst_core_n === 1'b0;
    if (bench.checks_on && bench.rst_core_n === 1'b1 && !bench.core_quiet && !bench.cut_window &&
        !bench.reload_open && bench.exp_q.size() == 0 && bench.u_hit.idle() && bench.u_win.idle() &&
        bench.seed_valid === 1'b0)
      quiet_count++;
    else
      quiet_count = 0;
    quiet = by_block && quiet_count >= QUIET_CYCLES;
  end

endmodule

// ============================================================================
// Lane number from an instance path
// ============================================================================
function automatic int lane_number(string path);
  int number;
  number = -1;
  for (int i = 0; i + 7 <= path.len(); i++)
    if (path.substr(i, i + 6) == "u_lane[") begin
      number = 0;
      for (int j = i + 7; j < path.len() && path.getc(j) != "]"; j++)
        number = 10 * number + (path.getc(j) - "0");
      break;
    end
  return number;
endfunction

// ============================================================================
// Kit clock gate
// ============================================================================
// One copy sits in every kit clock gate, and only those inside a lane judge.
// The gate's own pins are used, so the check builds on the RTL and on a flat
// netlist alike.
module tb_lane_gate_check (
  input wire CLK,
  input wire GATE
);

  int lane;

  initial begin
    lane = lane_number($sformatf("%m"));
    if (lane >= 0 && lane < tb_lane_clock.LANES) tb_lane_clock.lane_gate_found[lane] = 1;
  end

  always @(negedge CLK) begin
    if (lane >= 0 && tb_lane_clock.in_reset && tb_lane_clock.bench.rst_core_n === 1'b0 && GATE !== 1'b1)
      tb_lane_clock.bench.fail($sformatf("%m: lane clock gate %b during rst_core_n", GATE));
    if (lane >= 0 && tb_lane_clock.quiet && GATE !== 1'b0)
      tb_lane_clock.bench.fail($sformatf("%m: lane clock gate %b after %0d idle cycles of the block", GATE,
                                         tb_lane_clock.quiet_count));
  end

endmodule

bind sg13g2_slgcp_1 tb_lane_gate_check u_lane_gate_check (.CLK(CLK), .GATE(GATE));

// ============================================================================
// Lane pins
// ============================================================================
// Judges one lane's gate from the lane's own bus and seed FIFO pins, in the
// middle of each cycle. A lane is idle once the merger has popped every
// end-of-window mark sent to it and nothing has been dealt or broadcast to
// it since the last mark arrived. A deal in the cycle of a mark counts as
// after it.
module tb_lane_pins (
  input wire clk,
  input wire rst_n,
  input wire deal_valid,
  input wire bc_valid,
  input wire bc_eow,
  input wire sf_pop,
  input wire sf_mark,
  input wire gate
);

  int          lane;
  int unsigned marks_sent;
  int unsigned marks_taken;
  bit          fresh_work;
  int unsigned idle_cycles;
  string       arrival;

  initial begin
    lane = lane_number($sformatf("%m"));
    if (lane >= 0 && lane < tb_lane_clock.LANES) tb_lane_clock.lane_pins_found[lane] = 1;
    marks_sent  = 0;
    marks_taken = 0;
    fresh_work  = 0;
    idle_cycles = 0;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (tb_lane_clock.by_lane && rst_n === 1'b0 && gate !== 1'b1)
        tb_lane_clock.bench.fail($sformatf("lane %0d clock gate %b during the seed reset", lane, gate));
      marks_sent  = 0;
      marks_taken = 0;
      fresh_work  = 0;
      idle_cycles = 0;
    end else begin
      // open for every arrival and while a mark is held
      arrival = deal_valid === 1'b1 ? "a deal" : bc_valid === 1'b1 ? "a broadcast hit" :
                bc_eow === 1'b1 ? "an end-of-window mark" : "";
      if (tb_lane_clock.by_lane && arrival != "" && gate !== 1'b1)
        tb_lane_clock.bench.fail($sformatf("lane %0d clock gate %b in the cycle of %s", lane, gate, arrival));
      if (tb_lane_clock.by_lane && marks_sent != marks_taken && gate !== 1'b1)
        tb_lane_clock.bench.fail($sformatf("lane %0d clock gate %b with %0d end-of-window marks not popped",
                                           lane, gate, marks_sent - marks_taken));

      // closed from the second idle cycle
      if (marks_sent == marks_taken && !fresh_work && arrival == "") idle_cycles++;
      else idle_cycles = 0;
      if (tb_lane_clock.by_lane && idle_cycles >= 2 && gate !== 1'b0)
        tb_lane_clock.bench.fail($sformatf("lane %0d clock gate %b in idle cycle %0d", lane, gate, idle_cycles));

      if (bc_eow === 1'b1) begin
        marks_sent++;
        fresh_work = 0;
      end
      if (deal_valid === 1'b1 || bc_valid === 1'b1) fresh_work = 1;
      if (sf_pop === 1'b1 && sf_mark === 1'b1) marks_taken++;
    end
  end

endmodule

bind trs_lane tb_lane_pins u_lane_pins (
  .clk        (clk),
  .rst_n      (rst_n),
  .deal_valid (deal_valid),
  .bc_valid   (bc_valid),
  .bc_eow     (bc_eow),
  .sf_pop     (sf_pop),
  .sf_mark    (sf_mark),
  .gate       (u_clock_gate.enable)
);
