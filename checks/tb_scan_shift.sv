// ============================================================================
// tb_scan_shift.sv : shift of every scan chain through the netlist
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

  localparam real PERIOD      = 50.0;
  localparam int  RESET_START = 8;
  localparam int  PULSE       = 3;
  localparam int  PULSE_GAP   = 40;
  localparam int  MAX_REPORTS = 20;

  logic        clk_core   = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn    = 1'b0;
  logic        scan_en    = 1'b1;
  logic        scan_mode  = 1'b1;
  logic [17:0] scan_in    = '0;
  wire  [17:0] scan_out;

  wire         hit_ready;
  wire         win_ready;
  wire         seed_valid;
  wire  [63:0] seed_data;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  woodbridge_trs dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_last      (1'b0),
    .hit_data      (64'd0),
    .win_valid     (1'b0),
    .win_ready     (win_ready),
    .win_data      (32'd0),
    .seed_valid    (seed_valid),
    .seed_ready    (1'b0),
    .seed_data     (seed_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "chains.svh"

  // ---------------------------------------------------------------- clocks
  // Both clocks shift at the same period and phase
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) hclk     = ~hclk;

  // ---------------------------------------------------------------- chain model
  // Each chain is modelled as a shift register of its netlist length. A
  // position is cleared while the reset pin behind its flop is low, and
  // it is marked clean while it holds a bit taken from scan_in. A flop
  // that both reset pins clear only together is in BOTH_RESET alone.
  logic model [CHAINS][LONGEST];
  bit   clean [CHAINS][LONGEST];

  function automatic void clear(bit core, bit bus);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if ((core && bus) ? BOTH_RESET[chain][position]
                          : ((core && CORE_RESET[chain][position]) || (bus && BUS_RESET[chain][position]))) begin
          model[chain][position] = 1'b0;
          clean[chain][position] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = CHAIN_LENGTH[chain] - 1; position > 0; position--) begin
        model[chain][position] = model[chain][position - 1] ^ SHIFT_INVERT[chain][position];
        clean[chain][position] = clean[chain][position - 1];
      end
      model[chain][0] = scan_in[chain] ^ SHIFT_INVERT[chain][0];
      clean[chain][0] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------- run
  int core_pulse;
  int bus_pulse;
  int cycles;
  int errors;
  int delayed  [CHAINS];
  int cleared  [CHAINS];
  int unknown  [CHAINS];
  int low_time [CONTROLS];
  int high_time[CONTROLS];
  int shift_cycles;

  initial begin
    core_pulse = RESET_START + LONGEST / 2;
    bus_pulse  = core_pulse + PULSE_GAP;
    cycles     = bus_pulse + PULSE + LONGEST + 4;
    errors     = 0;
    shift_cycles = 0;
    foreach (model[chain, position]) begin
      model[chain][position] = 1'bx;
      clean[chain][position] = 1'b0;
    end
    foreach (delayed[chain]) begin
      delayed[chain] = 0;
      cleared[chain] = 0;
      unknown[chain] = 0;
    end
    foreach (low_time[index]) begin
      low_time[index]  = 0;
      high_time[index] = 0;
    end
    $display("check_scan: %0d chains of up to %0d flops, %0d shift cycles of %0.1f ns",
             CHAINS, LONGEST, cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);

      // compare
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = model[chain][CHAIN_LENGTH[chain] - 1] ^ CHAIN_OUT_INVERT[chain];
        if ($isunknown(expected)) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= MAX_REPORTS) begin
            $error("check_scan: chain %0d cycle %0d: scan_out %b, expected %b (%s)", chain, cycle,
                   scan_out[chain], expected, clean[chain][CHAIN_LENGTH[chain] - 1] ? "scan_in delayed" : "reset value");
          end
        end else if (clean[chain][CHAIN_LENGTH[chain] - 1]) begin
          delayed[chain]++;
        end else begin
          cleared[chain]++;
        end
      end

      // internal resets, clamp and clock enables
      if (cycle >= RESET_START) begin
        shift_cycles++;
        for (int index = 0; index < CONTROLS; index++) begin
          if (control_q[index] === 1'b0) begin
            low_time[index]++;
          end else if (control_q[index] === 1'b1) begin
            high_time[index]++;
          end
        end
      end

      // drive
      rst_core_n = !(cycle < RESET_START || (cycle >= core_pulse && cycle < core_pulse + PULSE));
      hresetn    = !(cycle < RESET_START || (cycle >= bus_pulse && cycle < bus_pulse + PULSE));
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle[1];
      end
      clear(!rst_core_n, !hresetn);

      @(posedge clk_core);
      shift();
      clear(!rst_core_n, !hresetn);
    end

    // ---------------------------------------------------------------- verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("check_scan: chain %2d  %4d flops  %5d bits of scan_in delayed, %4d reset values, %4d unknown",
               chain, CHAIN_LENGTH[chain], delayed[chain], cleared[chain], unknown[chain]);
      if (delayed[chain] < 4) begin
        errors++;
        $error("check_scan: chain %0d passed only %0d bits of scan_in", chain, delayed[chain]);
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("check_scan: %s low in %0d and high in %0d of %0d shift cycles",
               CONTROL_NAME[index], low_time[index], high_time[index], shift_cycles);
      if (low_time[index] == 0 || high_time[index] == 0) begin
        errors++;
        $error("check_scan: %s did not change while shifting", CONTROL_NAME[index]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "check_scan: FAIL, %0d errors", errors);
    end
    $display("check_scan: PASS, every chain shifts its own length with the resets asserted in %0d cycles",
             RESET_START + 2 * PULSE);
    $finish;
  end

endmodule
