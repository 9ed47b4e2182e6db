// ============================================================================
// kit_cells.sv : behaviour of the kit cells for the proofs
// ============================================================================

// Clock gate with the latch open while CLK is low, as the kit's Liberty
// model describes it (latch_posedge_precontrol).
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_and2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A & B;

endmodule

module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A | B;

endmodule

// The macro's contents are outside every proof, so its read data are free.
(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
endmodule
