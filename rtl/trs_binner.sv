// ============================================================================
// trs_binner.sv : hit binning into layer-1 and layer-2 banks
// ============================================================================

module trs_binner
  import trs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // hit input
  input  logic             in_hit_valid,
  input  logic [63:0]      in_hit_data,
  input  logic             in_hit_last,
  output logic             in_hit_ready,

  // control and status
  input  logic             cfg_valid,
  input  logic             bist_hold,
  output logic             binner_idle,

  // layer-1 reads and counts
  input  logic             l1_rd_valid,
  input  logic             l1_rd_half,
  input  logic [5:0]       l1_rd_bin,
  input  logic [3:0]       l1_rd_slot,
  output logic [3:0]       l1_bank_busy,
  output logic [31:0]      l1_rd_data,
  output logic             l1_rd_data_valid,
  input  logic             l1_cnt_half,
  input  logic [5:0]       l1_cnt_bin,
  output logic [4:0]       l1_cnt,

  // layer-2 reads and counts
  input  logic             l2_rd_valid,
  input  logic             l2_rd_half,
  input  logic [5:0]       l2_rd_bin,
  input  logic [3:0]       l2_rd_slot,
  output logic [3:0]       l2_bank_busy,
  output logic [31:0]      l2_rd_data,
  output logic             l2_rd_data_valid,
  input  logic             l2_cnt_half,
  input  logic [5:0]       l2_cnt_bin,
  output logic [4:0]       l2_cnt,

  // event halves
  output logic [1:0]       half_ready,
  input  logic             event_done,
  input  logic             event_done_half,
  output logic [15:0]      drop_count0,
  output logic [15:0]      drop_count1,

  // layer-3 write stream
  output logic [1:0]       l3w_valid,
  output logic [1:0][31:0] l3w_hit,
  output logic             l3w_half,
  input  logic             l3w_ready,
  input  logic             l3w_idle,
  input  logic [1:0]       l3_drop,
  output logic             l3_clear,
  output logic             l3_clear_half,

  // memory test
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  output logic [7:0]       bist_ones,
  output logic [7:0]       bist_zeros
);

  localparam int BANKS       = 2 * L12_BANKS;
  localparam int INPUT_DEPTH = 2;
  localparam int WBUF_DEPTH  = 4;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  // Two beats: the head register, decoded directly, and a spare register
  // that refills it, so that ready can be a register and no multiplexer sits
  // in front of the count look-up.

  logic [64:0] head;
  logic        head_valid;
  logic [64:0] spare;
  logic        spare_valid;
  logic        input_push;
  logic        beat_pop;
  logic        head_load;
  logic [1:0]  input_count_next;

  assign input_push       = in_hit_valid & in_hit_ready;
  assign head_load        = ~head_valid | beat_pop;
  assign input_count_next = {1'b0, head_valid} + {1'b0, spare_valid} + {1'b0, input_push} - {1'b0, beat_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
      in_hit_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | input_push;
      end
      spare_valid  <= spare_valid ? (~head_load | input_push) : (input_push & ~head_load);
      in_hit_ready <= (input_count_next < 2'(INPUT_DEPTH)) & cfg_valid & ~bist_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= spare_valid ? spare : {in_hit_last, in_hit_data};
    end
    if (input_push & ~(head_load & ~spare_valid)) begin
      spare <= {in_hit_last, in_hit_data};
    end
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic             head_last;
  logic [1:0][31:0] hit;
  logic [1:0][1:0]  hit_layer;
  logic [1:0][5:0]  hit_bin;
  logic [1:0]       hit_l12;
  logic [1:0]       hit_l3;
  logic [1:0]       head_uses_layer;

  assign head_last = head[64];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hit[i]       = head[32*i +: 32];
      hit_layer[i] = hit[i][31:30];
      // bin = {phi[11:8], zbin}, zbin = (z + 2048) >> 10
      hit_bin[i]   = {hit[i][29:26], ~hit[i][17], hit[i][16]};
      hit_l12[i]   = ~hit_layer[i][1];
      hit_l3[i]    = (hit_layer[i] == 2'd2);
    end
    for (int l = 0; l < 2; l++) begin
      head_uses_layer[l] = (hit_l12[0] & (hit_layer[0][0] == l[0]))
                         | (hit_l12[1] & (hit_layer[1][0] == l[0]));
    end
  end

  // ==========================================================================
  // Halves
  // ==========================================================================
  // A half is written (FILL), drained after hit_last (DRAIN), handed to the
  // sequencer (READY) and released on event_done (CLEAR for one cycle, while
  // the crossbar clears its layer-3 counts). The next event begins only after
  // the previous half is ready, so late layer-3 drop reports still find the
  // half they belong to.

  typedef enum logic [2:0] {
    HALF_FREE,
    HALF_FILL,
    HALF_DRAIN,
    HALF_READY,
    HALF_CLEAR
  } half_state_t;

  half_state_t [1:0] half_state;
  logic              event_half;
  logic              fill_half;
  logic              draining;
  logic              drained;
  logic [1:0]        l3_recent;
  logic [1:0]        half_release;
  logic              half_open;

  logic [1:0]        layer_room;
  logic [BANKS-1:0][2:0] wbuf_count;

  assign draining  = (half_state[0] == HALF_DRAIN) | (half_state[1] == HALF_DRAIN);
  assign drained   = (wbuf_count == '0) & l3w_idle & (l3_recent == 2'b00);
  assign half_open = (half_state[event_half] == HALF_FILL)
                   | ((half_state[event_half] == HALF_FREE) & ~draining);

  assign beat_pop = head_valid & half_open
                  & (layer_room[0] | ~head_uses_layer[0])
                  & (layer_room[1] | ~head_uses_layer[1])
                  & (l3w_ready | ~|hit_l3);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_release[h] = event_done & (event_done_half == h[0]);
      half_ready[h]   = (half_state[h] == HALF_READY);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state    <= {HALF_FREE, HALF_FREE};
      event_half    <= 1'b0;
      fill_half     <= 1'b0;
      l3_recent     <= '0;
      l3_clear      <= 1'b0;
      l3_clear_half <= 1'b0;
    end else begin
      l3_recent     <= {l3_recent[0], |l3w_valid};
      l3_clear      <= event_done;
      l3_clear_half <= event_done_half;

      if (beat_pop) begin
        fill_half <= event_half;
        if (head_last) begin
          event_half <= ~event_half;
        end
      end

      for (int h = 0; h < 2; h++) begin
        case (half_state[h])
          HALF_FREE: begin
            if (beat_pop & (event_half == h[0])) begin
              half_state[h] <= head_last ? HALF_DRAIN : HALF_FILL;
            end
          end
          HALF_FILL: begin
            if (beat_pop & head_last & (event_half == h[0])) begin
              half_state[h] <= HALF_DRAIN;
            end
          end
          HALF_DRAIN: begin
            if (drained) begin
              half_state[h] <= HALF_READY;
            end
          end
          HALF_READY: begin
            if (half_release[h]) begin
              half_state[h] <= HALF_CLEAR;
            end
          end
          default: begin
            half_state[h] <= HALF_FREE;
          end
        endcase
      end
    end
  end

  assign binner_idle = ~head_valid & ~spare_valid & (half_state[0] == HALF_FREE) & (half_state[1] == HALF_FREE);

  // ==========================================================================
  // Bin counts
  // ==========================================================================
  // Two sets per layer, one per half, each on its own gated clock. The two
  // hits of a beat may fall into the same bin, so the second hit's slot is
  // taken after the first one's.
  //
  // Each layer looks up and writes its own counts from its own slots, so
  // that no path joins the layer-1 logic at the west column to the layer-2
  // logic at the east one.

  logic [1:0][1:0][63:0][4:0] count;
  logic [1:0][1:0]            layer_hit;
  logic [1:0][1:0][4:0]       layer_count;
  logic [1:0]                 layer_same;
  logic [1:0][1:0][4:0]       layer_slot;
  logic [1:0][1:0]            layer_write;
  logic [1:0][1:0]            layer_drop;
  logic [1:0][1:0][1:0]       layer_bank;
  logic [1:0]                 hit_drop;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 2; i++) begin
        layer_hit[l][i]   = hit_l12[i] & (hit_layer[i][0] == l[0]);
        layer_count[l][i] = count[l][event_half][hit_bin[i]];
      end
      layer_same[l]    = &layer_hit[l] & (hit_bin[0] == hit_bin[1]);
      layer_slot[l][0] = layer_count[l][0];
      layer_slot[l][1] = (layer_same[l] & ~layer_count[l][0][4]) ? layer_count[l][0] + 5'd1 : layer_count[l][1];
      for (int i = 0; i < 2; i++) begin
        layer_write[l][i] = beat_pop & layer_hit[l][i] & ~layer_slot[l][i][4];
        layer_drop[l][i]  = beat_pop & layer_hit[l][i] & layer_slot[l][i][4];
        // bank = (bin + slot) mod 4 within the layer
        layer_bank[l][i]  = hit_bin[i][1:0] + layer_slot[l][i][1:0];
      end
    end
    for (int i = 0; i < 2; i++) begin
      hit_drop[i] = layer_drop[0][i] | layer_drop[1][i];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_count_layer
    for (genvar h = 0; h < 2; h++) begin : g_count_half
      logic [63:0][4:0] bin_count;
      logic             count_enable;
      logic             count_clk;
      logic [1:0]       write_here;

      for (genvar i = 0; i < 2; i++) begin : g_write
        assign write_here[i] = layer_write[l][i] & (event_half == h[0]);
      end

      assign count_enable = half_release[h] | (|write_here);

      // Open during reset, so the counts clear with the clock running.
      trs_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          bin_count <= '0;
        end else if (half_release[h]) begin
          bin_count <= '0;
        end else begin
          if (write_here[0]) begin
            bin_count[hit_bin[0]] <= layer_slot[l][0] + 5'd1;
          end
          if (write_here[1]) begin
            bin_count[hit_bin[1]] <= layer_slot[l][1] + 5'd1;
          end
        end
      end

      assign count[l][h] = bin_count;
    end
  end

  assign l1_cnt = count[0][l1_cnt_half][l1_cnt_bin];
  assign l2_cnt = count[1][l2_cnt_half][l2_cnt_bin];

  // ==========================================================================
  // Drop counts
  // ==========================================================================

  // Increments are registered first and added a cycle later, off the beat
  // path. The merger reads a half's count long after its last hit.
  logic [1:0][15:0] drop_count;
  logic [1:0][2:0]  drop_add;
  logic [1:0][2:0]  drop_add_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drop_add[h] = '0;
      if (event_half == h[0]) begin
        drop_add[h] = drop_add[h] + {2'b00, hit_drop[0]} + {2'b00, hit_drop[1]};
      end
      if (fill_half == h[0]) begin
        drop_add[h] = drop_add[h] + {2'b00, l3_drop[0]} + {2'b00, l3_drop[1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_add_q <= '0;
      drop_count <= '0;
    end else begin
      drop_add_q <= drop_add;
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          drop_count[h] <= '0;
        end else if ({1'b0, drop_count[h]} + {14'd0, drop_add_q[h]} > 17'hFFFF) begin
          drop_count[h] <= 16'hFFFF;
        end else begin
          drop_count[h] <= drop_count[h] + {13'd0, drop_add_q[h]};
        end
      end
    end
  end

  assign drop_count0 = drop_count[0];
  assign drop_count1 = drop_count[1];

  // ==========================================================================
  // Layer-3 write stream
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      l3w_valid[i] = beat_pop & hit_l3[i];
      l3w_hit[i]   = hit[i];
    end
  end

  assign l3w_half = event_half;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [1:0]       rd_valid;
  logic [1:0]       rd_half;
  logic [1:0][5:0]  rd_bin;
  logic [1:0][3:0]  rd_slot;
  logic [1:0][1:0]  rd_bank;
  logic [BANKS-1:0] bank_read;

  assign rd_valid = {l2_rd_valid, l1_rd_valid};
  assign rd_half  = {l2_rd_half, l1_rd_half};
  assign rd_bin   = {l2_rd_bin, l1_rd_bin};
  assign rd_slot  = {l2_rd_slot, l1_rd_slot};

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      rd_bank[l] = rd_bin[l][1:0] + rd_slot[l][1:0];
      for (int b = 0; b < L12_BANKS; b++) begin
        bank_read[L12_BANKS*l + b] = rd_valid[l] & (rd_bank[l] == 2'(b));
      end
    end
  end

  // ==========================================================================
  // Write buffers and bank ports
  // ==========================================================================
  // Each bank queues up to four writes. A read takes the bank when it asks
  // for it, any other cycle drains a write. A bank is announced busy, and
  // then written, when its buffer is full, or while a half drains after
  // hit_last, so that the half reaches the sequencer soon.

  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0]       bank_men;
  logic [BANKS-1:0][8:0]  bank_addr;
  logic [BANKS-1:0][31:0] bank_din;
  logic [BANKS-1:0][31:0] bank_dout;
  logic [BANKS-1:0][2:0]  wbuf_count_next;

  for (genvar k = 0; k < BANKS; k++) begin : g_wbuf
    localparam int LAYER = k / L12_BANKS;

    logic [39:0] entry [WBUF_DEPTH];
    logic [1:0]  wr_ptr;
    logic [1:0]  rd_ptr;
    logic [1:0]  push;
    logic [39:0] head_entry;
    logic [1:0][39:0] new_entry;

    always_comb begin
      for (int i = 0; i < 2; i++) begin
        push[i]      = layer_write[LAYER][i] & (layer_bank[LAYER][i] == 2'(k % L12_BANKS));
        new_entry[i] = {hit_bin[i], layer_slot[LAYER][i][3:2], hit[i]};
      end
    end

    assign head_entry         = entry[rd_ptr];
    assign bank_write[k]      = bank_busy[k] | (~bank_read[k] & (wbuf_count[k] != 3'd0));
    assign wbuf_count_next[k] = wbuf_count[k] + {2'b00, push[0]} + {2'b00, push[1]} - {2'b00, bank_write[k]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_ptr        <= '0;
        rd_ptr        <= '0;
        wbuf_count[k] <= '0;
        bank_busy[k]  <= 1'b0;
      end else begin
        wr_ptr        <= wr_ptr + {1'b0, push[0]} + {1'b0, push[1]};
        if (bank_write[k]) begin
          rd_ptr <= rd_ptr + 2'd1;
        end
        wbuf_count[k] <= wbuf_count_next[k];
        bank_busy[k]  <= (wbuf_count_next[k] == 3'(WBUF_DEPTH))
                       | (draining & (wbuf_count_next[k] != 3'd0));
      end
    end

    for (genvar j = 0; j < WBUF_DEPTH; j++) begin : g_entry
      logic        first_here;
      logic        second_here;
      logic        entry_clk;
      logic [39:0] entry_held;

      assign first_here  = push[0] & (wr_ptr == 2'(j));
      assign second_here = push[1] & (wr_ptr + {1'b0, push[0]} == 2'(j));

      trs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (first_here | second_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_held <= first_here ? new_entry[0] : new_entry[1];
      end

      assign entry[j] = entry_held;
    end

    // macro port
    assign bank_men[k]  = bank_read[k] | bank_write[k];
    assign bank_addr[k] = bank_read[k] ? {rd_half[LAYER], rd_bin[LAYER], rd_slot[LAYER][3:2]}
                                       : {fill_half, head_entry[39:32]};
    assign bank_din[k]  = head_entry[31:0];

    /* verilator lint_off SYNCASYNCNET */
    a_buffer_bound : assert property (@(posedge clk) disable iff (!rst_n)
      wbuf_count_next[k] <= 3'(WBUF_DEPTH));
    /* verilator lint_on SYNCASYNCNET */

    // pass flags for the memory test
    assign bist_ones[k]  = &bank_dout[k];
    assign bist_zeros[k] = ~|bank_dout[k];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_room <= '1;
    end else begin
      for (int l = 0; l < 2; l++) begin
        layer_room[l] <= 1'b1;
        for (int b = 0; b < L12_BANKS; b++) begin
          if (wbuf_count_next[L12_BANKS*l + b] > 3'(WBUF_DEPTH - 2)) begin
            layer_room[l] <= 1'b0;
          end
        end
      end
    end
  end

  assign l1_bank_busy = bank_busy[3:0];
  assign l2_bank_busy = bank_busy[7:4];

  // layer-1 macros
  for (genvar b = 0; b < L12_BANKS; b++) begin : u_l1_bank
    trs_sram_512x32 u_sram (
      .clk       (clk),
      .men       (bank_men[b]),
      .wen       (bank_write[b]),
      .ren       (bank_read[b]),
      .addr      (bank_addr[b]),
      .din       (bank_din[b]),
      .dout      (bank_dout[b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_data}})
    );
  end

  // layer-2 macros
  for (genvar b = 0; b < L12_BANKS; b++) begin : u_l2_bank
    trs_sram_512x32 u_sram (
      .clk       (clk),
      .men       (bank_men[L12_BANKS + b]),
      .wen       (bank_write[L12_BANKS + b]),
      .ren       (bank_read[L12_BANKS + b]),
      .addr      (bank_addr[L12_BANKS + b]),
      .din       (bank_din[L12_BANKS + b]),
      .dout      (bank_dout[L12_BANKS + b]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_data}})
    );
  end

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic [1:0][1:0] rd_valid_pipe;
  logic [1:0][1:0][1:0] rd_bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_pipe <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        rd_valid_pipe[l] <= {rd_valid_pipe[l][0], rd_valid[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      rd_bank_pipe[l] <= {rd_bank_pipe[l][0], rd_bank[l]};
    end
  end

  assign l1_rd_data       = bank_dout[{1'b0, rd_bank_pipe[0][1]}];
  assign l1_rd_data_valid = rd_valid_pipe[0][1];
  assign l2_rd_data       = bank_dout[{1'b1, rd_bank_pipe[1][1]}];
  assign l2_rd_data_valid = rd_valid_pipe[1][1];

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Lint reads the reset in disable iff as a synchronous use of rst_n.

  /* verilator lint_off SYNCASYNCNET */
  a_read_not_busy : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_read & bank_busy) == '0);

  a_release_ready : assert property (@(posedge clk) disable iff (!rst_n)
    event_done |-> half_ready[event_done_half]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
