// ============================================================================
// l3_write_entry.sv : write buffer pointers and the full-buffer drain
// ============================================================================

// The entry at the write pointer is free unless the buffer is full, and a
// full buffer writes its head to the macro in that cycle. An entry loaded
// at the write pointer without a push therefore overwrites no data that is
// still to be written.
module l3_write_entry_props
  import trs_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Checked in every step, because the solver may hold the clock still.
  for (genvar k = 0; k < L3_BANKS; k++) begin : g_bank
    always_comb begin
      if (rst_n) begin
        a_count_bound : assert (u_bank[k].wb_count <= 3'd4);
        a_pointers : assert (u_bank[k].wb_count[1:0] == 2'(u_bank[k].wb_wr_ptr - u_bank[k].wb_rd_ptr));
        a_full_drains : assert ((u_bank[k].wb_count != 3'd4) || u_bank[k].write_go);
      end
    end
  end

endmodule

bind trs_l3_xbar l3_write_entry_props u_props (.*);
