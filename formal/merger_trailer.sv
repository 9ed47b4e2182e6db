// ============================================================================
// merger_trailer.sv : no window end while the trailer is due
// ============================================================================

module merger_trailer_props
  import trs_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             trailer_due,
  input logic [LANES-1:0] mark_seen,
  input logic [LANES-1:0] marks_now
);

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  a_marks_clear : assert property (@(posedge clk) disable iff (!rst_n)
    !trailer_due || (mark_seen == '0));
  a_no_window_end : assert property (@(posedge clk) disable iff (!rst_n)
    !(trailer_due && (&marks_now)));

endmodule

bind trs_merger merger_trailer_props u_props (.*);
