// ============================================================================
// tb_woodbridge_trs.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_woodbridge_trs;

  import tb_trs_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int MAX_BEATS   = 65536;
  localparam int MAX_WINDOWS = 4096;
  localparam int MAX_EXPECT  = 131072;
  localparam int MAX_EVENTS  = 4096;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CONFIG0 = 12'h004;
  localparam logic [11:0] REG_CONFIG1 = 12'h008;
  localparam logic [11:0] REG_CONFIG2 = 12'h00C;
  localparam logic [11:0] REG_CONFIG3 = 12'h010;
  localparam logic [11:0] REG_APPLY   = 12'h014;
  localparam logic [11:0] REG_COMMAND = 12'h018;
  localparam logic [11:0] REG_STATUS  = 12'h01C;
  localparam logic [11:0] REG_EVENTS  = 12'h020;
  localparam logic [11:0] REG_CLEAR   = 12'h024;

  localparam int CMD_POWER_DOWN = 0;
  localparam int CMD_FORCED     = 1;
  localparam int CMD_POWER_UP   = 2;
  localparam int CMD_SOFT_RESET = 3;
  localparam int CMD_BIST       = 4;

  localparam int ST_ON         = 0;
  localparam int ST_DRAINING   = 1;
  localparam int ST_OFF        = 2;
  localparam int ST_RESTARTING = 3;

  localparam logic [31:0] ID_VALUE = 32'h5452_5301;
  localparam logic [31:0] CONFIG0_RESET = 32'h0400_0400;
  localparam logic [31:0] CONFIG1_RESET = 32'h0040_0400;
  localparam logic [31:0] CONFIG2_RESET = 32'h00C8_0F38;
  localparam logic [31:0] CONFIG3_RESET = 32'h0040_0010;

  // register fields, for masking read-back
  localparam logic [31:0] CONFIG0_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] CONFIG1_MASK = 32'h007F_0FFF;
  localparam logic [31:0] CONFIG2_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] CONFIG3_MASK = 32'h01FF_007F;

  localparam real HCLK_HALF_NS  = 10.0;
  localparam real HCLK_PHASE_NS = 3.3;
  localparam real STATUS_LAG_NS = 16 * 2 * HCLK_HALF_NS;

  // seed port rate after a long stall, when the stage and the lanes are full
  localparam int BURST_CYCLES    = 16;
  localparam int BURST_MIN_WORDS = 12;

  // reference event time bound, cycles times lanes
  localparam int EVENT_CYCLES_LANES = 31200;

  // events of the long run, past bit 13 of the event numbers
  localparam int LONG_RUN_EVENTS = 8300;

  // reset_all: hresetn held over rst_core_n, and reset phases against EVENTS
  localparam int LONG_BUS_RESET_HCLK = 60;
  localparam int EVENTS_RESET_PHASES = 120;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  real         period_ns;
  string       test_name;
  string       case_root;
  string       case_list[$];
  int unsigned watchdog_us;
  int unsigned stall_limit;
  int unsigned max_errors;
  int unsigned error_count;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic        clk_core;
  logic        hclk;
  logic        rst_core_n;
  logic        hresetn;

  logic        hit_valid;
  logic        hit_ready;
  logic        hit_last;
  logic [63:0] hit_data;
  logic [64:0] hit_word;
  logic        win_valid;
  logic        win_ready;
  logic [31:0] win_data;
  logic        seed_valid;
  logic        seed_ready;
  logic [63:0] seed_data;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en;
  logic        scan_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  assign hit_last = hit_word[64];
  assign hit_data = hit_word[63:0];

  // ---------------------------------------------------------------- design
  woodbridge_trs dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_last      (hit_last),
    .hit_data      (hit_data),
    .win_valid     (win_valid),
    .win_ready     (win_ready),
    .win_data      (win_data),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_data     (seed_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- bench units
  tb_stream_source #(.WIDTH(65), .LAST_BIT(64)) u_hit (
    .clk   (clk_core),
    .valid (hit_valid),
    .ready (hit_ready),
    .data  (hit_word)
  );

  tb_stream_source #(.WIDTH(32), .LAST_BIT(31)) u_win (
    .clk   (clk_core),
    .valid (win_valid),
    .ready (win_ready),
    .data  (win_data)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string msg);
    error_count++;
    $error("[%t] %s: %s", $realtime, test_name, msg);
    if (error_count >= max_errors) finish_run();
  endfunction

  function automatic void note(string msg);
    $display("[%t] %s: %s", $realtime, test_name, msg);
  endfunction

  function automatic void finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [64:0] hit_mem  [MAX_BEATS];
  logic [31:0] win_mem  [MAX_WINDOWS];
  logic [65:0] exp_mem  [MAX_EXPECT];
  logic [31:0] size_mem [8];
  logic [31:0] cfg_mem  [2][4];
  logic [64:0] alt_hit_mem [MAX_BEATS];
  logic [65:0] alt_exp_mem [MAX_EXPECT];
  logic [31:0] alt_size_mem [8];
  logic [31:0] scratch_cfg [4];

  string       case_name;
  string       alt_name;
  int          n_events;
  int          ev_beat [MAX_EVENTS + 1];
  int          ev_win  [MAX_EVENTS + 1];
  tb_event     proto[2][$];
  int          case_seeds;

  function automatic string case_file(string name, string file);
    return {case_root, "/", name, "/", file};
  endfunction

  // Builds one prototype event per case event: binned hits, windows and the
  // expected words, then seeds it by the rules as a check of the case files.
  function automatic void build_protos(int set, string name, int n_expect);
    tb_config_t cfg;
    tb_event    e;
    int         k;
    int         pairs, doublets, reads;
    string      msg;
    logic [65:0] entry;
    cfg = decode_config(cfg_mem[set][0], cfg_mem[set][1], cfg_mem[set][2], cfg_mem[set][3]);
    proto[set].delete();
    for (int i = 0; i < n_events; i++) begin
      e = new($sformatf("%s/%0d", name, i), cfg);
      e.case_event = i;
      e.set_id     = set;
      for (int b = ev_beat[i]; b < ev_beat[i+1]; b++) e.add_beat(hit_mem[b][63:0]);
      for (int w = ev_win[i]; w < ev_win[i+1]; w++) e.windows.push_back(win_mem[w]);
      proto[set].push_back(e);
    end
    k = 0;
    for (int i = 0; i < n_expect; i++) begin
      if (k >= n_events) begin
        fail($sformatf("case %s: expect.mem runs past its last trailer", name));
        return;
      end
      entry = (set == 0) ? exp_mem[i] : alt_exp_mem[i];
      proto[set][k].add_expect(entry);
      if (entry[65:64] == 2'd2) k++;
    end
    if (k != n_events) fail($sformatf("case %s: %0d trailers for %0d events", name, k, n_events));
    pairs = 0;
    doublets = 0;
    reads = 0;
    for (int i = 0; i < proto[set].size(); i++) begin
      msg = proto[set][i].seed_all();
      if (msg != "") fail($sformatf("case %s event %0d disagrees with the seeding rules: %s", name, i, msg));
      pairs    += proto[set][i].pairs;
      doublets += proto[set][i].doublets;
      reads    += proto[set][i].l3_reads;
    end
    if (set == 0) begin
      if (reads != int'(size_mem[5]) || pairs != int'(size_mem[6]) || doublets != int'(size_mem[7]))
        fail($sformatf("case %s: rules give %0d reads, %0d pairs, %0d doublets; sizes.mem %0d, %0d, %0d",
                       name, reads, pairs, doublets, size_mem[5], size_mem[6], size_mem[7]));
    end
  endfunction

  task automatic load_case(string name);
    int w;
    case_name = name;
    for (int i = 0; i < 8; i++) size_mem[i] = '0;
    $readmemh(case_file(name, "sizes.mem"), size_mem);
    $readmemh(case_file(name, "config.mem"), scratch_cfg);
    for (int i = 0; i < 4; i++) cfg_mem[0][i] = scratch_cfg[i];
    if (size_mem[0] == 0 || size_mem[0] > MAX_BEATS || size_mem[1] > MAX_WINDOWS ||
        size_mem[2] > MAX_EXPECT || size_mem[3] > MAX_EVENTS) begin
      fail($sformatf("case %s: sizes.mem out of range (%0d beats, %0d windows, %0d entries, %0d events)",
                     name, size_mem[0], size_mem[1], size_mem[2], size_mem[3]));
      finish_run();
    end
    $readmemh(case_file(name, "hits.mem"), hit_mem, 0, int'(size_mem[0]) - 1);
    $readmemh(case_file(name, "windows.mem"), win_mem, 0, int'(size_mem[1]) - 1);
    $readmemh(case_file(name, "expect.mem"), exp_mem, 0, int'(size_mem[2]) - 1);

    // event boundaries on both streams
    n_events = 0;
    ev_beat[0] = 0;
    for (int i = 0; i < int'(size_mem[0]); i++)
      if (hit_mem[i][64]) begin
        n_events++;
        ev_beat[n_events] = i + 1;
      end
    w = 0;
    ev_win[0] = 0;
    for (int i = 0; i < int'(size_mem[1]); i++)
      if (win_mem[i][31]) begin
        w++;
        if (w <= MAX_EVENTS) ev_win[w] = i + 1;
      end
    if (n_events != int'(size_mem[3]) || w != n_events ||
        ev_beat[n_events] != int'(size_mem[0]) || ev_win[w] != int'(size_mem[1])) begin
      fail($sformatf("case %s: %0d events on the hits, %0d on the windows, sizes.mem says %0d",
                     name, n_events, w, size_mem[3]));
      finish_run();
    end
    case_seeds = 0;
    for (int i = 0; i < int'(size_mem[2]); i++)
      if (exp_mem[i][65:64] == 2'd0) case_seeds++;
    build_protos(0, name, int'(size_mem[2]));
    note($sformatf("case %s: %0d events, %0d beats, %0d windows, %0d seeds, %0d layer-3 reads",
                   name, n_events, size_mem[0], size_mem[1], case_seeds, size_mem[5]));
  endtask

  // A second configuration over the same hits and windows.
  task automatic load_alt_case(string name);
    alt_name = name;
    for (int i = 0; i < 8; i++) alt_size_mem[i] = '0;
    $readmemh(case_file(name, "sizes.mem"), alt_size_mem);
    $readmemh(case_file(name, "config.mem"), scratch_cfg);
    for (int i = 0; i < 4; i++) cfg_mem[1][i] = scratch_cfg[i];
    if (alt_size_mem[0] != size_mem[0] || alt_size_mem[1] != size_mem[1] ||
        alt_size_mem[3] != size_mem[3] || alt_size_mem[2] > MAX_EXPECT) begin
      fail($sformatf("case %s does not share the hits and windows of %s", name, case_name));
      finish_run();
    end
    $readmemh(case_file(name, "hits.mem"), alt_hit_mem, 0, int'(size_mem[0]) - 1);
    for (int i = 0; i < int'(size_mem[0]); i++)
      if (alt_hit_mem[i] !== hit_mem[i]) begin
        fail($sformatf("case %s beat %0d differs from %s", name, i, case_name));
        finish_run();
      end
    $readmemh(case_file(name, "expect.mem"), alt_exp_mem, 0, int'(alt_size_mem[2]) - 1);
    build_protos(1, name, int'(alt_size_mem[2]));
  endtask

  // Set 1 from the rules: the hits and windows of set 0 under the
  // configuration words of set 1.
  function automatic void derive_alt_set();
    tb_config_t cfg;
    tb_event    e;
    cfg = decode_config(cfg_mem[1][0], cfg_mem[1][1], cfg_mem[1][2], cfg_mem[1][3]);
    proto[1].delete();
    for (int k = 0; k < proto[0].size(); k++) begin
      e = proto[0][k].clone(0, 0);
      e.label  = {proto[0][k].label, " by the rules with the second set"};
      e.set_id = 1;
      e.reseed(cfg);
      proto[1].push_back(e);
    end
  endfunction

  // ==========================================================================
  // Expected events and the seed port
  // ==========================================================================
  // Each outstanding event has its expectation and, while a configuration
  // apply may or may not have reached it, a second one with the other set.
  tb_event     exp_q[$];
  tb_event     alt_q[$];
  bit          head_failed;
  int unsigned next_index;
  int          generation;
  int          set_generation[2];
  int          active_set;

  longint      cycle;
  longint      trailer_cycle[$];
  realtime     trailer_time[$];
  int unsigned words_out;
  int unsigned seeds_out;
  int unsigned events_out;
  int unsigned events_lost;

  // seed_ready source
  int unsigned ready_pct;
  longint      ready_low_until;
  bit          ready_hold;
  int unsigned window_end_stall;

  function automatic tb_event make_event(int set, int k);
    return proto[set][k].clone(next_index, set_generation[set]);
  endfunction

  function automatic void push_event(int k, int sets);
    tb_event a;
    tb_event b;
    for (int i = ev_beat[k]; i < ev_beat[k+1]; i++) u_hit.push(hit_mem[i]);
    for (int i = ev_win[k]; i < ev_win[k+1]; i++) u_win.push(win_mem[i]);
    a = (sets & 1) ? make_event(0, k) : null;
    b = (sets & 2) ? make_event(1, k) : null;
    if (a == null) begin
      a = b;
      b = null;
    end
    exp_q.push_back(a);
    alt_q.push_back(b);
    next_index++;
  endfunction

  function automatic void push_case(int rounds = 1);
    for (int r = 0; r < rounds; r++)
      for (int k = 0; k < n_events; k++) push_event(k, 1 << active_set);
  endfunction

  function automatic void push_some(int first, int count);
    for (int k = first; k < first + count; k++) push_event(k % n_events, 1 << active_set);
  endfunction

  // Events that have shown no word yet may still take the set being applied.
  function automatic void widen(int set);
    foreach (exp_q[i]) begin
      if (alt_q[i] != null || exp_q[i].set_id == set) continue;
      if (i == 0 && exp_q[i].seeds_seen != 0) continue;
      alt_q[i] = make_event(set, exp_q[i].case_event);
      alt_q[i].index = exp_q[i].index;
    end
  endfunction

  function automatic void take_word(logic [63:0] word);
    tb_event head;
    tb_event other;
    bit      ok_head;
    bit      ok_other;
    int      used;
    words_out++;
    if (!word[63]) seeds_out++;
    if (exp_q.size() == 0) begin
      fail($sformatf("%s %h arrived with no event outstanding", word[63] ? "trailer" : "seed", word));
      return;
    end
    head  = exp_q[0];
    other = alt_q[0];
    if (head_failed) begin
      if (word[63]) begin
        void'(exp_q.pop_front());
        void'(alt_q.pop_front());
        head_failed = 0;
      end
      return;
    end
    ok_head  = head.take(word);
    ok_other = (other != null) ? other.take(word) : 0;
    if (!ok_head && !ok_other) begin
      fail($sformatf("event %0d (%s): %s%s", head.index, head.label, head.why,
                     (other != null) ? {"; with the other configuration (", other.label, "): ", other.why} : ""));
      head_failed = !word[63];
      if (word[63]) begin
        void'(exp_q.pop_front());
        void'(alt_q.pop_front());
      end
      return;
    end
    if (!word[63]) begin
      if (window_end_stall != 0 && ((ok_head && head.window_closed) || (ok_other && other.window_closed)))
        ready_low_until = cycle + window_end_stall;
      return;
    end

    // trailer: the event is complete
    trailer_cycle.push_back(cycle);
    trailer_time.push_back($realtime);
    events_out++;
    if (ok_head && ok_other) used = (head.generation < other.generation) ? head.generation : other.generation;
    else used = ok_head ? head.generation : other.generation;
    if (other != null)
      note($sformatf("event %0d took %s", head.index,
                     (ok_head && ok_other) ? "either configuration" : ok_head ? head.label : other.label));
    void'(exp_q.pop_front());
    void'(alt_q.pop_front());
    foreach (exp_q[i]) begin
      if (alt_q[i] == null) continue;
      if (alt_q[i].generation < used) alt_q[i] = null;
      else if (exp_q[i].generation < used) begin
        exp_q[i] = alt_q[i];
        alt_q[i] = null;
      end
    end
  endfunction

  // Events that a cut or reset loses: all begun on either port and unsent.
  function automatic void drop_events(int unsigned end_index);
    while (exp_q.size() != 0 && exp_q[0].index < end_index) begin
      note($sformatf("event %0d (%s) lost, %0d seeds had left", exp_q[0].index, exp_q[0].label,
                     exp_q[0].seeds_seen));
      void'(exp_q.pop_front());
      void'(alt_q.pop_front());
      events_lost++;
    end
    head_failed = 0;
  endfunction

  // ==========================================================================
  // Port checks, seed monitor and seed_ready
  // ==========================================================================
  bit          checks_on;
  bit          core_quiet;
  bit          cut_window;
  bit          reset_since;
  bit          prev_valid;
  bit          prev_ready;
  logic [63:0] prev_data;
  realtime     ready_first_high;
  bit          burst_armed;
  int unsigned burst_base;
  bit          rotation_armed;
  logic [9:0]  rotation_q[$];
  bit          reload_open;
  realtime     reload_ready_at;

  // The merger takes the lanes in turn, and each lane holds one inner hit of
  // the window, so the words after the stall cycle through LANES inner hits.
  function automatic void check_rotation();
    int unsigned distinct[logic [9:0]];
    for (int i = 1; i < rotation_q.size(); i++)
      if (rotation_q[i] == rotation_q[i-1])
        fail($sformatf("seeds %0d and %0d after the stall share layer-1 hit %h while every lane holds seeds",
                       i - 1, i, rotation_q[i]));
    for (int i = 0; i < trs_pkg::LANES; i++) distinct[rotation_q[i]] = 1;
    note($sformatf("%0d layer-1 hits in the first %0d seeds after the stall", distinct.num(),
                   trs_pkg::LANES));
    if (distinct.num() != trs_pkg::LANES)
      fail($sformatf("the first %0d seeds after the stall carry %0d layer-1 hits, want one from each lane",
                     trs_pkg::LANES, distinct.num()));
  endfunction

  always @(negedge rst_core_n) reset_since = 1;

  always @(posedge clk_core) begin
    cycle++;
    if (checks_on) begin
      // ports closed in reset and while the seeder is off
      if (!rst_core_n && (hit_ready !== 1'b0 || win_ready !== 1'b0 || seed_valid !== 1'b0))
        fail($sformatf("during rst_core_n: hit_ready %b win_ready %b seed_valid %b",
                       hit_ready, win_ready, seed_valid));
      if (rst_core_n && core_quiet && (hit_ready !== 1'b0 || win_ready !== 1'b0 || seed_valid !== 1'b0))
        fail($sformatf("seeder off: hit_ready %b win_ready %b seed_valid %b",
                       hit_ready, win_ready, seed_valid));
      if (rst_core_n && $isunknown({hit_ready, win_ready, seed_valid}))
        fail($sformatf("unknown handshake output: hit_ready %b win_ready %b seed_valid %b",
                       hit_ready, win_ready, seed_valid));
      if (seed_valid === 1'b1 && $isunknown(seed_data))
        fail($sformatf("seed_data %h has unknown bits while seed_valid", seed_data));
      if (scan_mode === 1'b0 && scan_out !== '0)
        fail($sformatf("scan_out %h while scan_mode is low", scan_out));
      if ((hit_ready === 1'b1 || win_ready === 1'b1) && ready_first_high == 0)
        ready_first_high = $realtime;
      if ((hit_ready === 1'b1 || win_ready === 1'b1) && reload_open && reload_ready_at == 0)
        reload_ready_at = $realtime;

      // a held seed word stays until taken
      if (prev_valid && !prev_ready && rst_core_n && !reset_since && !cut_window) begin
        if (seed_valid !== 1'b1)
          fail($sformatf("seed_valid fell without a transfer, word %h lost", prev_data));
        else if (seed_data !== prev_data)
          fail($sformatf("seed_data changed from %h to %h without a transfer", prev_data, seed_data));
      end

      if (rst_core_n && seed_valid === 1'b1 && seed_ready === 1'b1) take_word(seed_data);

      // words in the first cycles of seed_ready after a long stall
      if (burst_armed && cycle == ready_low_until) burst_base = words_out;
      if (burst_armed && cycle == ready_low_until + BURST_CYCLES) begin
        burst_armed = 0;
        note($sformatf("%0d words in the %0d cycles after the stall", words_out - burst_base, BURST_CYCLES));
        if (words_out - burst_base < BURST_MIN_WORDS)
          fail($sformatf("%0d words in the first %0d cycles of seed_ready after a long stall, want %0d",
                         words_out - burst_base, BURST_CYCLES, BURST_MIN_WORDS));
      end

      // lane rotation after a stall with every seed FIFO full
      if (rotation_armed && rst_core_n && seed_valid === 1'b1 && seed_ready === 1'b1 && !seed_data[63]) begin
        rotation_q.push_back(seed_data[62:53]);
        if (rotation_q.size() == 2 * trs_pkg::LANES) begin
          rotation_armed = 0;
          check_rotation();
        end
      end
    end
    reset_since = !rst_core_n;
    prev_valid  = rst_core_n && (seed_valid === 1'b1);
    prev_ready  = (seed_ready === 1'b1);
    prev_data   = seed_data;

    if (ready_hold || cycle < ready_low_until) seed_ready <= 1'b0;
    else if (ready_pct >= 100) seed_ready <= 1'b1;
    else seed_ready <= ($urandom_range(99) < ready_pct);
  end

  always @(posedge hclk) begin
    if (checks_on && hresetn === 1'b1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // ==========================================================================
  // Time helpers
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic hcycles(int n);
    repeat (n) @(posedge hclk);
  endtask

  function automatic bit near_edge(realtime t);
    real d;
    d = t - period_ns / 2.0 * $floor(t / (period_ns / 2.0));
    if (d < 0.3 || d > period_ns / 2.0 - 0.3) return 1;
    d = (t - HCLK_PHASE_NS) - HCLK_HALF_NS * $floor((t - HCLK_PHASE_NS) / HCLK_HALF_NS);
    if (d < 0.3 || d > HCLK_HALF_NS - 0.3) return 1;
    return 0;
  endfunction

  // Resets are asserted between edges so that no edge races them.
  task automatic leave_edges();
    while (near_edge($realtime)) #0.2;
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] v;
    reg_read(addr, v);
    if ((v & mask) !== (want & mask))
      fail($sformatf("%s: register %03h reads %h, want %h (mask %h)", what, addr, v, want, mask));
  endtask

  // STATUS, with the check that the inputs stayed closed between two reads
  // that both show BIST running, allowing for the status lag.
  logic [31:0] last_status;

  task automatic read_status(output logic [31:0] st);
    realtime since;
    since = $realtime;
    reg_read(REG_STATUS, st);
    if (st[5] && last_status[5] && ready_first_high != 0 && ready_first_high < $realtime - STATUS_LAG_NS)
      fail($sformatf("input ready at %t while BIST running", ready_first_high));
    last_status      = st;
    ready_first_high = 0;
  endtask

  task automatic wait_state(int state, int timeout_hclk, string what);
    logic [31:0] st;
    int          waited;
    waited = 0;
    read_status(st);
    while (int'(st[2:0]) != state) begin
      if (waited > timeout_hclk) begin
        fail($sformatf("%s: power state %0d after %0d hclk cycles, want %0d", what, st[2:0], waited, state));
        return;
      end
      hcycles(4);
      waited += 6;
      read_status(st);
    end
  endtask

  task automatic wait_apply_done(string what, bit need_loaded = 1);
    logic [31:0] v;
    int          waited;
    waited = 0;
    reg_read(REG_APPLY, v);
    while (v[0] || (need_loaded && !v[1])) begin
      if (waited > 4000) begin
        fail($sformatf("%s: APPLY reads %h after %0d hclk cycles", what, v, waited));
        return;
      end
      hcycles(2);
      waited += 4;
      reg_read(REG_APPLY, v);
    end
  endtask

  // From a power-up or the release of rst_core_n, both input ports stay
  // closed until the seeder holds the reloaded set. A read of APPLY [1] as 0
  // shows that state as it stood two hclk cycles before the read ended, so
  // neither ready may have risen by then.
  localparam real RELOAD_LAG_NS = 4.0 * HCLK_HALF_NS;

  function automatic void begin_reload();
    reload_open     = 1;
    reload_ready_at = 0;
  endfunction

  task automatic watch_reload(string what, bit expect_low = 1);
    logic [31:0] v;
    int          low_reads;
    realtime     last_low;
    low_reads = 0;
    last_low  = 0;
    forever begin
      reg_read(REG_APPLY, v);
      if (v[1]) break;
      low_reads++;
      last_low = $realtime;
      if (reload_ready_at != 0 && reload_ready_at <= last_low - RELOAD_LAG_NS) begin
        fail($sformatf("%s: input ready at %t before the reload, APPLY reads %h at %t", what,
                       reload_ready_at, v, last_low));
        break;
      end
      if (low_reads > 1000) begin
        fail($sformatf("%s: APPLY reads %h after %0d reads, no reload", what, v, low_reads));
        break;
      end
    end
    reload_open = 0;
    if (low_reads != 0 && reload_ready_at != 0)
      note($sformatf("%s: input ready %0.1f ns after the last APPLY [1] read as 0, less %0.0f ns", what,
                     reload_ready_at - last_low, RELOAD_LAG_NS));
    if (expect_low && low_reads == 0)
      fail($sformatf("%s: APPLY [1] reads 1 at the first read, before any reload could end", what));

    // the reload ends with the clamps released, so the state reads ON
    hcycles(16);
    reg_check(REG_STATUS, ST_ON, 32'h7, {what, ", power state once the reload has ended"});
  endtask

  task automatic apply_set(int set, bit wait_done = 1, bit widen_pending = 0);
    generation++;
    set_generation[set] = generation;
    active_set = set;
    if (widen_pending) widen(set);
    u_ahb.set_write(0, REG_CONFIG0, cfg_mem[set][0]);
    u_ahb.set_write(1, REG_CONFIG1, cfg_mem[set][1]);
    u_ahb.set_write(2, REG_CONFIG2, cfg_mem[set][2]);
    u_ahb.set_write(3, REG_CONFIG3, cfg_mem[set][3]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    u_ahb.run(5);
    if (wait_done) wait_apply_done($sformatf("apply of set %0d", set));
  endtask

  task automatic command(int which, string what, bit wait_taken = 1);
    logic [31:0] v;
    int          waited;
    reg_write(REG_COMMAND, 32'h1 << which);
    if (!wait_taken) return;
    waited = 0;
    reg_read(REG_COMMAND, v);
    while (v[0]) begin
      if (waited > 400) begin
        fail($sformatf("%s: COMMAND busy after %0d hclk cycles", what, waited));
        return;
      end
      hcycles(1);
      waited += 3;
      reg_read(REG_COMMAND, v);
    end
  endtask

  task automatic command_idle(string what);
    logic [31:0] v;
    int          waited;
    waited = 0;
    reg_read(REG_COMMAND, v);
    while (v[0]) begin
      if (waited > 400) begin
        fail($sformatf("%s: COMMAND busy after %0d hclk cycles", what, waited));
        return;
      end
      hcycles(1);
      waited += 3;
      reg_read(REG_COMMAND, v);
    end
  endtask

  task automatic check_events_register(string what);
    logic [31:0] v;
    hcycles(20);
    reg_read(REG_EVENTS, v);
    if (v[15:0] !== next_index[15:0] || v[31:16] !== u_hit.events_begun[15:0])
      fail($sformatf("%s: EVENTS reads %h, want next trailer %0d and %0d hit-port events",
                     what, v, next_index[15:0], u_hit.events_begun[15:0]));
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic int unsigned progress();
    return words_out + u_hit.accepted + u_win.accepted;
  endfunction

  function automatic string outstanding();
    string s;
    s = $sformatf("%0d events outstanding", exp_q.size());
    if (exp_q.size() != 0)
      s = {s, $sformatf(", event %0d (%s) at window %0d with %0d of %0d seeds", exp_q[0].index,
                        exp_q[0].label, exp_q[0].window, exp_q[0].seeds_seen, exp_q[0].seed_word.size())};
    s = {s, $sformatf(", %0d beats and %0d windows unsent", u_hit.words.size(), u_win.words.size())};
    return s;
  endfunction

  task automatic wait_idle(string what);
    longint      last;
    int unsigned seen;
    last = cycle;
    seen = progress();
    while (exp_q.size() != 0 || !u_hit.idle() || !u_win.idle()) begin
      @(posedge clk_core);
      if (progress() != seen) begin
        seen = progress();
        last = cycle;
      end else if (cycle - last > stall_limit && cycle >= ready_low_until) begin
        fail($sformatf("%s: no transfer for %0d cycles, %s", what, cycle - last, outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_events_out(int unsigned n, string what);
    longint last;
    last = cycle;
    while (events_out < n) begin
      @(posedge clk_core);
      if (cycle - last > stall_limit + 2000) begin
        fail($sformatf("%s: %0d of %0d events out, %s", what, events_out, n, outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_words(int unsigned n, string what);
    longint last;
    last = cycle;
    while (words_out < n) begin
      @(posedge clk_core);
      if (cycle - last > stall_limit) begin
        fail($sformatf("%s: %0d of %0d words out, %s", what, words_out, n, outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_seeds(int unsigned n, string what);
    longint last;
    last = cycle;
    while (seeds_out < n && exp_q.size() != 0) begin
      @(posedge clk_core);
      if (cycle - last > stall_limit) begin
        fail($sformatf("%s: %0d of %0d seeds out, %s", what, seeds_out, n, outstanding()));
        return;
      end
    end
  endtask

  // Waits until the hit port has completed `events` events and the window
  // source has sent `windows` words.
  task automatic wait_sources(int unsigned events, int unsigned windows, string what);
    longint last;
    last = cycle;
    while (u_hit.events_done < events || u_win.accepted < windows) begin
      @(posedge clk_core);
      if (cycle - last > stall_limit) begin
        fail($sformatf("%s: hit port at %0d of %0d events, window port at %0d of %0d words", what,
                       u_hit.events_done, events, u_win.accepted, windows));
        return;
      end
    end
  endtask

  function automatic void set_traffic(int hit_gap, int win_gap, int ready);
    u_hit.gap_pct = hit_gap;
    u_win.gap_pct = win_gap;
    ready_pct     = ready;
  endfunction

  // Stops both sources after at most one more word and waits until neither
  // offers one, so that the port counts stand still.
  task automatic freeze_sources();
    u_hit.limit = u_hit.accepted + 1;
    u_win.limit = u_win.accepted + 1;
    wait_limits("freezing the sources");
  endtask

  task automatic wait_limits(string what);
    longint start;
    start = cycle;
    while (!((u_hit.accepted >= u_hit.limit || u_hit.words.size() == 0) && !u_hit.valid &&
             (u_win.accepted >= u_win.limit || u_win.words.size() == 0) && !u_win.valid)) begin
      @(posedge clk_core);
      if (cycle - start > stall_limit) begin
        fail($sformatf("%s: sources did not reach their stop (hit %0d of %0d, windows %0d of %0d)",
                       what, u_hit.accepted, u_hit.limit, u_win.accepted, u_win.limit));
        return;
      end
    end
  endtask

  function automatic void release_sources();
    u_hit.limit = 32'hffff_ffff;
    u_win.limit = 32'hffff_ffff;
  endfunction

  // Holds the sources so that the hit port has begun event k+1 and the
  // window port event k (inside it where k has more than one window).
  function automatic void stop_hit_ahead(int unsigned hit_base, int unsigned win_base, int k);
    u_hit.limit = hit_base + (ev_beat[k+1] - ev_beat[k]) + 1;
    u_win.limit = win_base + 1;
  endfunction

  // ==========================================================================
  // Resets and power
  // ==========================================================================
  // The bench side of rst_core_n: sources restart at an event boundary and
  // numbering restarts at 0.
  function automatic void core_reset_begun();
    u_hit.flush();
    u_win.flush();
    if (exp_q.size() != 0) note($sformatf("rst_core_n drops %0d events", exp_q.size()));
    exp_q.delete();
    alt_q.delete();
    head_failed = 0;
    next_index  = 0;
  endfunction

  task automatic pulse_core_reset();
    leave_edges();
    rst_core_n = 1'b0;
    core_reset_begun();
    #(4.0 * period_ns);
    rst_core_n = 1'b1;
    begin_reload();
  endtask

  task automatic core_reset(string what);
    pulse_core_reset();
    watch_reload(what);
  endtask

  task automatic pulse_bus_reset(bit read_during);
    realtime     release_at;
    logic [31:0] v;
    leave_edges();
    hresetn    = 1'b0;
    release_at = $realtime + 8.0 * HCLK_HALF_NS;
    if (read_during) begin
      reg_read(REG_ID, v);
      if (v !== '0) fail($sformatf("read during hresetn returned %h", v));
    end
    if (release_at > $realtime) #(release_at - $realtime);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  task automatic pulse_both_resets();
    leave_edges();
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    core_reset_begun();
    fork
      begin #(4.0 * period_ns); rst_core_n = 1'b1; begin_reload(); end
      begin #(8.0 * HCLK_HALF_NS); hresetn = 1'b1; end
    join
    @(posedge hclk);
  endtask

  // At OFF after an orderly power down: both ports stopped after the same
  // event and every event begun has sent its trailer.
  function automatic void check_stop(string what);
    if (u_hit.in_event || u_win.in_event)
      fail($sformatf("%s: OFF with a port inside an event (hit %b, window %b)", what,
                     u_hit.in_event, u_win.in_event));
    if (u_hit.events_done != u_win.events_done)
      fail($sformatf("%s: OFF after %0d events on the hit port and %0d on the window port", what,
                     u_hit.events_done, u_win.events_done));
    if (exp_q.size() != 0 && exp_q[0].index < u_hit.events_begun)
      fail($sformatf("%s: OFF before the trailer of event %0d, %s", what, exp_q[0].index, outstanding()));
  endfunction

  task automatic power_down(string what);
    command(CMD_POWER_DOWN, what);
    wait_state(ST_OFF, 40000, what);
    core_quiet = 1;
    check_stop(what);
  endtask

  task automatic power_up(string what);
    core_quiet = 0;
    begin_reload();
    command(CMD_POWER_UP, what, 0);
    watch_reload(what);
    command_idle(what);
    wait_state(ST_ON, 2000, what);
    wait_apply_done(what);
  endtask

  // Waits until traffic is done with the seeder on, powering up where a
  // power down was taken.
  task automatic settle_power(string what);
    logic [31:0] st;
    longint      start;
    start = cycle;
    forever begin
      read_status(st);
      if (int'(st[2:0]) == ST_OFF) begin
        core_quiet = 1;
        check_stop(what);
        power_up(what);
      end else if (int'(st[2:0]) == ST_ON && exp_q.size() == 0 && u_hit.idle() && u_win.idle()) begin
        break;
      end
      if (cycle - start > 4 * stall_limit) begin
        fail($sformatf("%s: not settled after %0d cycles, STATUS %h, %s", what, cycle - start, st, outstanding()));
        return;
      end
      hcycles(8);
    end
  endtask

  // A cut loses every event begun on either port and not sent.
  task automatic cut_confirmed(string what);
    int unsigned last;
    logic [31:0] st;
    int          waited;
    waited = 0;
    read_status(st);
    while (!st[4]) begin
      if (waited > 200) begin
        fail($sformatf("%s: STATUS %h shows no cut", what, st));
        break;
      end
      hcycles(2);
      waited += 4;
      read_status(st);
    end
    last = (u_hit.events_begun > u_win.events_begun) ? u_hit.events_begun : u_win.events_begun;
    note($sformatf("%s: cut after hit-port event %0d and window-port event %0d", what,
                   int'(u_hit.events_begun) - 1, int'(u_win.events_begun) - 1));
    drop_events(last);
  endtask

  task automatic forced_power_down(string what);
    cut_window = 1;
    command(CMD_FORCED, what);
    wait_state(ST_OFF, 400, what);
    core_quiet = 1;
    cut_confirmed(what);
    cut_window = 0;
  endtask

  // The restart after a soft reset is watched as a power-up is. The ports
  // may still be open until the command is taken, so the watch begins once
  // APPLY [1] has read 0, by which time the seed reset has acted.
  task automatic soft_reset(string what);
    logic [31:0] v;
    int          reads;
    cut_window = 1;
    command(CMD_SOFT_RESET, what, 0);
    reads = 0;
    reg_read(REG_APPLY, v);
    while (v[1]) begin
      if (++reads > 100) begin
        fail($sformatf("%s: APPLY reads %h after %0d reads, the seeder kept its set", what, v, reads));
        break;
      end
      reg_read(REG_APPLY, v);
    end
    begin_reload();
    watch_reload({what, ", restart"}, 0);
    command_idle(what);
    cut_confirmed(what);
    cut_window = 0;
  endtask

  task automatic clear_cut(string what);
    reg_write(REG_CLEAR, 32'h1);
    hcycles(20);
    reg_check(REG_STATUS, 32'h0, 32'h10, {what, ", cut flag after CLEAR"});
  endtask

  task automatic run_bist(string what);
    logic [31:0] st;
    longint      start;
    command(CMD_BIST, what);
    start = cycle;
    read_status(st);
    while (!st[5]) begin
      if (cycle - start > 40000) begin
        fail($sformatf("%s: BIST not running %0d cycles after the command, STATUS %h", what,
                       cycle - start, st));
        return;
      end
      hcycles(4);
      read_status(st);
    end
    note($sformatf("%s: BIST running after %0d cycles", what, cycle - start));
    start = cycle;
    while (st[5]) begin
      if (cycle - start > 20000) begin
        fail($sformatf("%s: BIST still running after %0d cycles", what, cycle - start));
        return;
      end
      hcycles(8);
      read_status(st);
    end
    note($sformatf("%s: BIST finished in about %0d cycles, STATUS %h", what, cycle - start, st));
    if (!st[6] || !st[7] || st[31:16] != 16'h0)
      fail($sformatf("%s: BIST done %b pass %b fail mask %h, want 1, 1, 0000", what, st[6], st[7], st[31:16]));
  endtask

  // STATUS is read back to back through a BIST. Each snapshot is taken at
  // one instant, so once BIST running has been read, every read shows running
  // or done until the next command.
  task automatic watch_bist(string what);
    logic [31:0] st;
    bit          seen_running;
    longint      start;
    command(CMD_BIST, what);
    start = cycle;
    seen_running = 0;
    forever begin
      reg_read(REG_STATUS, st);
      if (st[5]) seen_running = 1;
      else if (seen_running) break;
      if (cycle - start > 40000) begin
        fail($sformatf("%s: BIST not over %0d cycles after the command, STATUS %h", what, cycle - start, st));
        return;
      end
    end
    if (!st[6])
      fail($sformatf("%s: STATUS %h shows neither BIST running nor BIST done after running", what, st));
    else if (!st[7] || st[31:16] != 16'h0)
      fail($sformatf("%s: BIST pass %b fail mask %h, want 1, 0000", what, st[7], st[31:16]));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  function automatic string first_case(string fallback);
    return (case_list.size() != 0) ? case_list[0] : fallback;
  endfunction

  task automatic open_case(string name);
    load_case(name);
    apply_set(0);
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    longint start;
    int     n;
    real    event_cycles;
    real    seeds_per_event;
    real    reads_per_event;
    open_case(first_case("reference"));
    set_traffic(0, 0, 100);
    trailer_cycle.delete();
    start = cycle;
    push_case();
    wait_idle("workload");
    n = trailer_cycle.size();
    if (n < 2) begin
      fail("workload needs at least two events");
      return;
    end
    // each trailer interval is one event's time, and the longest is judged
    event_cycles = 0.0;
    for (int i = 1; i < n; i++) begin
      if (real'(trailer_cycle[i] - trailer_cycle[i-1]) > event_cycles)
        event_cycles = real'(trailer_cycle[i] - trailer_cycle[i-1]);
    end
    seeds_per_event = real'(case_seeds) / real'(n_events);
    reads_per_event = real'(size_mem[5]) / real'(n_events);
    $display("FIGURE event_cycles %0d", longint'(event_cycles));
    $display("FIGURE lanes %0d", trs_pkg::LANES);
    $display("FIGURE cycles %0d", trailer_cycle[n-1] - start);
    // seeds and layer-3 reads per event are the model's counts (sizes.mem, expect.mem)
    $display("FIGURE seeds %0d", longint'(seeds_per_event + 0.5));
    $display("FIGURE l3_reads %0d", longint'(reads_per_event + 0.5));
    $display("FIGURE bank_busy_pct %0.1f", 100.0 * reads_per_event / 8.0 / event_cycles);
    note($sformatf("event time %0.1f cycles against %0d at %0d lanes", event_cycles,
                   EVENT_CYCLES_LANES / trs_pkg::LANES, trs_pkg::LANES));
    if (event_cycles > real'(EVENT_CYCLES_LANES / trs_pkg::LANES))
      fail($sformatf("event time %0.1f cycles, above %0d at %0d lanes", event_cycles,
                     EVENT_CYCLES_LANES / trs_pkg::LANES, trs_pkg::LANES));
  endtask

  // ---------------------------------------------------------------- power
  task automatic test_power();
    int      n;
    int      last;
    longint  span;
    longint  reads;
    open_case(first_case("full_occupancy"));
    set_traffic(0, 0, 100);
    trailer_cycle.delete();
    trailer_time.delete();
    push_case();
    wait_idle("power workload");
    n = trailer_cycle.size();
    if (n < 2) begin
      fail("power workload needs at least two events");
      return;
    end
    // From the first trailer to the trailer of the last event seeded while
    // a later one was written, so the window is full occupancy.
    last  = (n >= 3) ? n - 2 : n - 1;
    span  = trailer_cycle[last] - trailer_cycle[0];
    reads = 0;
    for (int k = 1; k <= last; k++) reads += proto[0][k].l3_reads;
    $display("FIGURE power_from_ns %0d", longint'(trailer_time[0]));
    $display("FIGURE power_to_ns %0d", longint'(trailer_time[last]));
    // occupancies from the rules' layer-3 read count over the measured cycles
    $display("FIGURE lane_occupancy_pct %0.1f", 100.0 * real'(reads) / real'(trs_pkg::LANES) / real'(span));
    $display("FIGURE bank_occupancy_pct %0.1f", 100.0 * real'(reads) / 8.0 / real'(span));
    note($sformatf("power window %0d cycles, %0d layer-3 reads", span, reads));
  endtask

  // ---------------------------------------------------------------- random
  task automatic test_random();
    if (case_list.size() == 0) case_list.push_back("random_1");
    foreach (case_list[c]) begin
      open_case(case_list[c]);
      set_traffic(20 + 10 * (c % 3), 30 + 15 * (c % 2), 50 + 15 * (c % 3));
      push_case();
      wait_idle(case_list[c]);
    end
    check_events_register("after the random cases");
  endtask

  // ---------------------------------------------------------------- backpressure
  // The open window still owes many seeds to at least LANES inner hits, so
  // each lane's seed FIFO is full of that window when the stall ends.
  function automatic bit lanes_full_at_stall();
    int     owed[logic [9:0]];
    int     first;
    int     busy_hits;
    tb_event e;
    if (exp_q.size() == 0) return 0;
    e = exp_q[0];
    if (e.window >= e.window_end.size()) return 0;
    first = (e.window == 0) ? 0 : e.window_end[e.window - 1];
    for (int i = first; i < e.window_end[e.window]; i++)
      if (!e.seed_taken[i]) owed[e.seed_word[i][62:53]]++;
    busy_hits = 0;
    foreach (owed[a]) if (owed[a] >= 4 * BURST_CYCLES) busy_hits++;
    return busy_hits >= trs_pkg::LANES;
  endfunction

  task automatic test_backpressure();
    int unsigned target;
    if (case_list.size() == 0) case_list.push_back("dense_window");
    foreach (case_list[c]) begin
      open_case(case_list[c]);

      // seed_ready low for 500 cycles in the middle of a window
      set_traffic(0, 0, 100);
      target = seeds_out + ((case_seeds > 2) ? case_seeds / 3 : 1);
      push_case();
      wait_seeds(target, "seeds before seed_ready low");
      note($sformatf("%s: seed_ready low for 500 cycles after %0d seeds", case_list[c], seeds_out));
      ready_low_until = cycle + 500;
      burst_armed = (exp_q.size() != 0) &&
                    (exp_q[0].seed_word.size() - exp_q[0].seeds_seen >= 2 * BURST_CYCLES);
      rotation_q.delete();
      rotation_armed = lanes_full_at_stall();
      wait_idle({case_list[c], " with seed_ready held low"});
      if (rotation_armed) fail($sformatf("%s: fewer than %0d seeds after the stall", case_list[c],
                                         2 * trs_pkg::LANES));
      rotation_armed = 0;

      // random seed_ready and gaps
      set_traffic(15, 25, 30);
      push_case();
      wait_idle({case_list[c], " with random seed_ready"});
    end
  endtask

  // ---------------------------------------------------------------- reset_alone
  task automatic test_reset_alone();
    open_case(first_case("small"));
    set_traffic(10, 10, 80);

    // hresetn alone: registers to reset values, traffic unharmed
    push_case(3);
    wait_events_out(1, "before hresetn");
    cycles(7);
    pulse_bus_reset(1);
    reg_check(REG_CONFIG0, CONFIG0_RESET, CONFIG0_MASK, "first access after hresetn");
    reg_check(REG_CONFIG1, CONFIG1_RESET, CONFIG1_MASK, "after hresetn");
    reg_check(REG_CONFIG2, CONFIG2_RESET, CONFIG2_MASK, "after hresetn");
    reg_check(REG_CONFIG3, CONFIG3_RESET, CONFIG3_MASK, "after hresetn");
    reg_check(REG_ID, ID_VALUE, '1, "after hresetn");
    reg_check(REG_APPLY, 32'h0, 32'h1, "APPLY busy after hresetn");
    reg_check(REG_COMMAND, 32'h0, 32'h1, "COMMAND busy after hresetn");
    wait_idle("traffic across hresetn");
    hcycles(20);
    reg_check(REG_APPLY, 32'h2, 32'h3, "APPLY after hresetn and its status lag");
    reg_check(REG_STATUS, ST_ON, 32'h7, "power state after hresetn");
    check_events_register("after hresetn");
    apply_set(active_set);

    // rst_core_n alone: sources restart at event 0, numbering from 0
    push_case(3);
    wait_events_out(events_out + 2, "before rst_core_n");
    cycles(5);
    core_reset("rst_core_n alone");
    push_case(2);
    reg_check(REG_CONFIG0, cfg_mem[active_set][0], CONFIG0_MASK, "CONFIG0 kept over rst_core_n");
    reg_check(REG_CONFIG2, cfg_mem[active_set][2], CONFIG2_MASK, "CONFIG2 kept over rst_core_n");
    wait_idle("traffic after rst_core_n");
    reg_check(REG_APPLY, 32'h2, 32'h3, "APPLY after rst_core_n");
    check_events_register("after rst_core_n");

    // a power down in flight over rst_core_n is taken once, before or after it
    push_case(2);
    wait_events_out(events_out + 1, "before the command in flight");
    reg_write(REG_COMMAND, 32'h1 << CMD_POWER_DOWN);
    pulse_core_reset();
    push_case(2);
    command_idle("command in flight over rst_core_n");
    settle_power("command in flight over rst_core_n");

    // seed reset by soft reset: hit port an event ahead, paused mid-event
    push_case();
    stop_hit_ahead(u_hit.pushed, u_win.pushed, 0);
    push_case(2);
    wait_events_out(events_out + 1, "before the soft reset");
    wait_limits("before the soft reset");
    soft_reset("soft reset");
    release_sources();
    wait_idle("traffic after the soft reset");
    reg_check(REG_STATUS, ST_ON, 32'h7, "power state after the soft reset");
    check_events_register("after the soft reset");
    clear_cut("soft reset");

    // scan_mode high and scan_en low: the resets follow their pins, and the
    // bus, the commands, the status and the ports work as in function
    scan_mode = 1'b1;
    hcycles(2);
    push_case(2);
    command(CMD_POWER_UP, "power up in ON under scan_mode");
    wait_idle("traffic under scan_mode");
    check_events_register("under scan_mode");
    reg_check(REG_STATUS, ST_ON, 32'h17, "STATUS under scan_mode");
    pulse_bus_reset(0);
    reg_check(REG_CONFIG0, CONFIG0_RESET, CONFIG0_MASK, "CONFIG0 after hresetn under scan_mode");
    apply_set(active_set);
    push_case(2);
    wait_idle("traffic after hresetn under scan_mode");
    core_reset("rst_core_n under scan_mode");
    push_case(2);
    wait_idle("traffic after rst_core_n under scan_mode");
    check_events_register("after rst_core_n under scan_mode");
    scan_mode = 1'b0;
    hcycles(2);
    push_case();
    wait_idle("traffic after scan_mode");

    // event numbers past 8192 on both counts, then cleared by rst_core_n
    if (case_list.size() > 1) begin
      open_case(case_list[1]);
      set_traffic(0, 0, 100);
      while (next_index < LONG_RUN_EVENTS) begin
        while (exp_q.size() < 32 && next_index < LONG_RUN_EVENTS)
          push_event(next_index % n_events, 1 << active_set);
        cycles(16);
      end
      wait_idle("long run");
      check_events_register("after the long run");
      core_reset("rst_core_n after the long run");
      hcycles(16);
      reg_check(REG_EVENTS, 32'h0, '1, "EVENTS once the status lag has passed after rst_core_n");
    end
  endtask

  // ---------------------------------------------------------------- reset_all
  task automatic test_reset_all();
    logic [31:0] v;
    int          handshake;
    int          phases;
    real         offset;
    open_case(first_case("small"));
    set_traffic(10, 10, 90);

    // handshake length, from back-to-back APPLY reads after the write
    for (int i = 0; i < 4; i++) u_ahb.set_write(i, REG_CONFIG0 + 12'(4 * i), cfg_mem[0][i]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    for (int i = 5; i < 16; i++) u_ahb.set_read(i, REG_APPLY);
    u_ahb.run(16);
    handshake = 0;
    for (int i = 5; i < 16; i++)
      if (u_ahb.list_rdata[i][0]) handshake = i - 3;
    wait_apply_done("apply for the handshake length");
    if (handshake > 11) handshake = 11;
    note($sformatf("apply busy for about %0d hclk cycles", handshake));

    // Both resets at offsets from the APPLY write, across the handshake.
    phases = int'((real'(handshake + 3) * 2.0 * HCLK_HALF_NS) / 6.1) + 3;
    for (int p = 0; p < phases; p++) begin
      offset = -30.0 + 6.1 * real'(p);
      push_case();
      wait_events_out(events_out + (p % 2), "traffic before the resets");
      // the APPLY write takes effect 60 ns after this edge
      u_ahb.set_write(0, REG_APPLY, 32'h1);
      @(posedge hclk);
      fork
        u_ahb.run(1);
        begin
          #(60.0 + offset);
          pulse_both_resets();
        end
      join
      reg_check(REG_CONFIG0, CONFIG0_RESET, CONFIG0_MASK, $sformatf("phase %0d, first access", p));
      watch_reload($sformatf("phase %0d, reload after both resets", p));
      wait_apply_done($sformatf("phase %0d, reload of the reset set", p));
      apply_set(0);
      push_case();
      wait_idle($sformatf("phase %0d traffic", p));
      reg_check(REG_STATUS, ST_ON, 32'h17, $sformatf("phase %0d, STATUS", p));
    end
    note($sformatf("%0d reset phases from %0.1f to %0.1f ns after the APPLY write", phases, -30.0,
                   -30.0 + 6.1 * real'(phases - 1)));

    // rst_core_n inside a long hresetn: the seeder is on without a set until
    // the bus side can send the reload, with both sources offering words
    leave_edges();
    hresetn    = 1'b0;
    rst_core_n = 1'b0;
    core_reset_begun();
    #(4.0 * period_ns);
    rst_core_n = 1'b1;
    begin_reload();
    push_case();
    #(LONG_BUS_RESET_HCLK * 2.0 * HCLK_HALF_NS);
    hresetn = 1'b1;
    hcycles(2);
    watch_reload("rst_core_n inside a long hresetn");
    wait_idle("traffic after the long hresetn");

    // EVENTS read back to back across rst_core_n at moving phases. A read
    // shows one cycle of the clk_core logic, so a cleared hit-port count
    // never comes with an uncleared trailer number.
    for (int p = 0; p < EVENTS_RESET_PHASES; p++) begin
      push_some(0, 1);
      wait_idle($sformatf("event before EVENTS phase %0d", p));
      for (int i = 0; i < 16; i++) u_ahb.set_read(i, REG_EVENTS);
      @(posedge hclk);
      fork
        u_ahb.run(16);
        begin
          #(30.0 + 3.7 * real'(p % 40));
          pulse_core_reset();
        end
      join
      for (int i = 0; i < 16; i++) begin
        v = u_ahb.list_rdata[i];
        if (v[31:16] == 16'd0 && v[15:0] != 16'd0)
          fail($sformatf("EVENTS phase %0d read %0d: %h, a cleared hit-port count with trailer number %0d",
                         p, i, v, v[15:0]));
      end
      watch_reload($sformatf("EVENTS phase %0d", p), 0);
    end
    check_events_register("after the reset phases");
  endtask

  // ---------------------------------------------------------------- power_down
  task automatic test_power_down();
    longint      start;
    longint      span;
    int          samples;
    int unsigned base;
    logic [31:0] st;
    open_case(first_case("small"));
    set_traffic(0, 0, 100);

    start = cycle;
    push_case();
    wait_idle("calibration");
    span = cycle - start;
    samples = 8;

    // requests across the traffic of two events
    for (int i = 0; i < samples; i++) begin
      set_traffic(5 * (i % 3), 5 * (i % 2), 100 - 10 * (i % 3));
      push_case(2);
      cycles(1 + int'(span * longint'(i) / longint'(samples)));
      power_down($sformatf("power down %0d", i));
      if (i == 0) begin
        // commands that OFF ignores
        command(CMD_POWER_DOWN, "power down in OFF");
        command(CMD_FORCED, "forced power down in OFF");
        command(CMD_BIST, "BIST in OFF");
        hcycles(20);
        reg_check(REG_STATUS, ST_OFF, 32'h37, "STATUS after commands ignored in OFF");
      end
      cycles(50);
      power_up($sformatf("power up %0d", i));
      wait_idle($sformatf("traffic after power up %0d", i));
    end

    // seed_ready low for 1000 cycles while draining
    set_traffic(0, 0, 100);
    push_case(2);
    wait_words(words_out + 1, "first word before seed_ready low");
    ready_low_until = cycle + 1000;
    command(CMD_POWER_DOWN, "power down with seed_ready low");
    cycles(400);
    reg_check(REG_STATUS, ST_DRAINING, 32'h7, "draining while seed_ready is low");
    wait_state(ST_OFF, 40000, "power down with seed_ready low");
    core_quiet = 1;
    check_stop("power down with seed_ready low");
    power_up("power up after seed_ready low");
    wait_idle("traffic after seed_ready low");

    // hit port an event ahead of the window port: stop event is the hit port's
    base = u_hit.events_begun;
    stop_hit_ahead(u_hit.pushed, u_win.pushed, 0);
    push_case(2);
    wait_limits("hit port ahead");
    command(CMD_POWER_DOWN, "power down, hit port ahead");
    release_sources();
    wait_state(ST_OFF, 40000, "power down, hit port ahead");
    core_quiet = 1;
    check_stop("power down, hit port ahead");
    if (u_hit.events_done != base + 2)
      fail($sformatf("hit port ahead: OFF after %0d events, want %0d (the hit port's event)",
                     u_hit.events_done - base, 2));
    power_up("power up, hit port ahead");
    wait_idle("traffic after hit port ahead");

    // across the first event of a second case, once with seed_ready low
    if (case_list.size() > 1) begin
      open_case(case_list[1]);
      set_traffic(0, 0, 100);
      start = cycle;
      push_some(0, 1);
      wait_idle("calibration of the second case");
      span = cycle - start;
      for (int i = 0; i < 5; i++) begin
        push_some(0, 2);
        cycles(1 + int'(span * longint'(2 * i + 1) / 10));
        if (i == 4) ready_low_until = cycle + 1000;
        power_down($sformatf("%s power down %0d", case_name, i));
        cycles(20);
        power_up($sformatf("%s power up %0d", case_name, i));
        wait_idle($sformatf("%s traffic after power up %0d", case_name, i));
      end
    end

    // commands that ON ignores
    push_case();
    command(CMD_POWER_UP, "power up in ON");
    reg_write(REG_COMMAND, 32'h3);
    reg_write(REG_COMMAND, 32'h0);
    wait_idle("traffic after ignored commands");
    reg_check(REG_STATUS, ST_ON, 32'h17, "STATUS after commands ignored in ON");
  endtask

  // ---------------------------------------------------------------- cut
  task automatic test_cut();
    open_case(first_case("small"));
    set_traffic(0, 0, 100);

    // forced power down with the hit port an event ahead
    push_case();
    stop_hit_ahead(u_hit.pushed, u_win.pushed, 0);
    push_case(3);
    wait_events_out(events_out + 1, "before the forced power down");
    wait_limits("hit port ahead");
    forced_power_down("forced power down, hit port ahead");
    if (u_hit.events_begun != u_win.events_begun + 1)
      fail($sformatf("forced power down: hit port at event %0d, window port at %0d, want one apart",
                     u_hit.events_begun, u_win.events_begun));
    release_sources();
    cycles(100);
    power_up("power up after the cut");
    wait_idle("traffic after the forced power down");
    clear_cut("forced power down");
    check_events_register("after the forced power down");

    // soft reset with the hit port an event ahead
    stop_hit_ahead(u_hit.pushed, u_win.pushed, 0);
    push_case(3);
    wait_limits("hit port ahead");
    soft_reset("soft reset, hit port ahead");
    release_sources();
    wait_idle("traffic after the soft reset");
    clear_cut("soft reset");

    // forced power down at free-running traffic
    for (int i = 0; i < 3; i++) begin
      set_traffic(10 * i, 20 * i, 100 - 20 * i);
      push_case(3);
      wait_events_out(events_out + 1, "before the forced power down");
      cycles(3 + 17 * i);
      forced_power_down($sformatf("forced power down %0d", i));
      cycles(20);
      power_up($sformatf("power up %0d", i));
      wait_idle($sformatf("traffic after forced power down %0d", i));
      clear_cut($sformatf("forced power down %0d", i));
    end

    // forced power down while draining
    set_traffic(0, 0, 100);
    push_case(2);
    wait_events_out(events_out + 1, "before draining");
    ready_hold = 1;
    cycles(30);
    command(CMD_POWER_DOWN, "power down before the forced one");
    wait_state(ST_DRAINING, 400, "draining");
    forced_power_down("forced power down while draining");
    ready_hold = 0;
    power_up("power up after draining");
    wait_idle("traffic after the forced power down while draining");
    clear_cut("forced power down while draining");
    check_events_register("after the cuts");
  endtask

  // ---------------------------------------------------------------- config
  // Applies a set with CONFIG writes in the transfers right after APPLY,
  // gap idle cycles later, and checks those writes reached only the registers.
  task automatic apply_with_writes(int set, int gap);
    int n;
    generation++;
    set_generation[set] = generation;
    active_set = set;
    for (int i = 0; i < 4; i++) u_ahb.set_write(i, REG_CONFIG0 + 12'(4 * i), cfg_mem[set][i]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    n = 5;
    for (int i = 0; i < gap; i++) u_ahb.set_idle(n++);
    for (int i = 0; i < 4; i++) u_ahb.set_write(n++, REG_CONFIG0 + 12'(4 * i), cfg_mem[1 - set][i]);
    u_ahb.run(n);
    wait_apply_done($sformatf("apply of set %0d with writes after it", set));
    reg_check(REG_CONFIG0, cfg_mem[1 - set][0], CONFIG0_MASK, "CONFIG0 holds the later write");
    reg_check(REG_CONFIG3, cfg_mem[1 - set][3], CONFIG3_MASK, "CONFIG3 holds the later write");
  endtask

  task automatic test_registers();
    logic [31:0] v;
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_CONFIG0, CONFIG0_RESET, CONFIG0_MASK, "CONFIG0 reset value");
    reg_check(REG_CONFIG1, CONFIG1_RESET, CONFIG1_MASK, "CONFIG1 reset value");
    reg_check(REG_CONFIG2, CONFIG2_RESET, CONFIG2_MASK, "CONFIG2 reset value");
    reg_check(REG_CONFIG3, CONFIG3_RESET, CONFIG3_MASK, "CONFIG3 reset value");
    wait_apply_done("reload of the reset set after power-on");
    reg_check(REG_STATUS, ST_ON, 32'hFFFF_0077, "STATUS after power-on");
    reg_check(REG_EVENTS, 32'h0, '1, "EVENTS after power-on");
    reg_check(12'h028, 32'h0, '1, "unmapped 028");
    reg_check(12'hFFC, 32'h0, '1, "unmapped FFC");
    reg_write(12'h028, 32'hFFFF_FFFF);
    reg_check(12'h028, 32'h0, '1, "unmapped 028 after a write");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");

    // read-back in the next transfer, and haddr[1:0] ignored
    u_ahb.set_write(0, REG_CONFIG3, 32'h0123_0045);
    u_ahb.set_read(1, REG_CONFIG3);
    u_ahb.set_read(2, REG_CONFIG3 + 12'h3);
    u_ahb.set_idle(3);
    u_ahb.set_idle(4);
    u_ahb.set_read(5, REG_CONFIG3);
    u_ahb.run(6);
    // a PHI_TOL above 64 is stored as 64
    if ((u_ahb.list_rdata[1] & CONFIG3_MASK) !== (32'h0123_0040 & CONFIG3_MASK))
      fail($sformatf("CONFIG3 written with 01230045 reads %h in the next transfer and %h two cycles later",
                     u_ahb.list_rdata[1], u_ahb.list_rdata[5]));
    if (u_ahb.list_rdata[2] !== u_ahb.list_rdata[1] || u_ahb.list_rdata[5] !== u_ahb.list_rdata[1])
      fail($sformatf("CONFIG3 reads %h at byte 0, %h at byte 3 and %h later", u_ahb.list_rdata[1],
                     u_ahb.list_rdata[2], u_ahb.list_rdata[5]));

    // a byte transfer writes the whole word
    u_ahb.hsize_next = 3'd0;
    reg_write(REG_CONFIG1 + 12'h1, 32'h0011_0222);
    reg_check(REG_CONFIG1, 32'h0011_0222, CONFIG1_MASK, "CONFIG1 after a byte write");
  endtask

  task automatic test_config();
    int          k;
    int unsigned base;
    string       second;
    second = (case_list.size() > 1) ? case_list[1] : "config_b";
    test_registers();
    load_case(first_case("small"));
    load_alt_case(second);
    set_traffic(10, 10, 90);

    // applies with writes right after APPLY, at five hclk phases, each
    // followed by a reset alone; apply counts run 1, 2, ...
    for (int p = 0; p < 6; p++) begin
      cycles(p);
      apply_with_writes(p % 2, p % 3);
      push_case(2);
      wait_idle($sformatf("apply %0d", p + 1));
      push_case(3);
      wait_events_out(events_out + 1, "before the reset");
      cycles(3 * p);
      case (p)
        0, 3: begin
          core_reset($sformatf("rst_core_n after apply %0d", p + 1));
          push_case(2);
          wait_idle($sformatf("rst_core_n after apply %0d", p + 1));
        end
        1, 4: begin
          pulse_bus_reset(0);
          reg_check(REG_CONFIG0, CONFIG0_RESET, CONFIG0_MASK, "CONFIG0 after hresetn");
          wait_idle($sformatf("hresetn after apply %0d", p + 1));
          push_case();
          wait_idle($sformatf("traffic after hresetn, apply %0d", p + 1));
        end
        default: begin
          freeze_sources();
          soft_reset($sformatf("soft reset after apply %0d", p + 1));
          release_sources();
          wait_idle($sformatf("soft reset after apply %0d", p + 1));
          clear_cut("config soft reset");
        end
      endcase
    end

    // an apply while event 0 still owes its seeds is taken at event 1
    apply_set(0);
    ready_hold = 1;
    base = u_win.pushed;
    u_win.limit = base + (ev_win[1] - ev_win[0]);
    base = u_hit.events_done;
    push_event(0, 1);
    for (k = 1; k < n_events; k++) push_event(k, 2);
    wait_sources(base + 1, u_win.limit, "event 0 delivered");
    cycles(200);
    for (int i = 0; i < 4; i++) u_ahb.set_write(i, REG_CONFIG0 + 12'(4 * i), cfg_mem[1][i]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    u_ahb.run(5);
    generation++;
    set_generation[1] = generation;
    active_set = 1;
    cycles(100);
    ready_hold = 0;
    wait_apply_done("apply during event 0");
    release_sources();
    wait_idle("apply while an event owes seeds");

    // an apply at a free phase: each event takes one set, never going back
    for (int r = 0; r < 2; r++) begin
      push_case(2);
      wait_events_out(events_out + 1, "before the free apply");
      cycles(5 + 11 * r);
      apply_set(1 - active_set, 1, 1);
      wait_idle($sformatf("free apply %0d", r));
    end

    // an APPLY while busy is ignored
    for (int i = 0; i < 4; i++) u_ahb.set_write(i, REG_CONFIG0 + 12'(4 * i), cfg_mem[0][i]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    u_ahb.set_write(5, REG_CONFIG0, cfg_mem[1][0]);
    u_ahb.set_write(6, REG_APPLY, 32'h1);
    u_ahb.run(7);
    generation++;
    set_generation[0] = generation;
    active_set = 0;
    wait_apply_done("APPLY while busy");
    push_case(2);
    wait_idle("after an APPLY while busy");

    // An apply between two windows of an event is taken at the next event.
    // The case has windows with seeds after its first, and the second set's
    // seeds come from the rules.
    load_case((case_list.size() > 2) ? case_list[2] : "random_1");
    derive_alt_set();
    apply_set(0);
    k = 0;
    for (int i = 0; i < n_events; i++)
      if (ev_win[i+1] - ev_win[i] > ev_win[k+1] - ev_win[k]) k = i;
    base = u_hit.events_done;
    for (int i = 0; i < k; i++) push_event(i, 1);
    u_win.limit = u_win.pushed + 1;
    push_event(k, 1);
    for (int i = k + 1; i < n_events; i++) push_event(i, 2);
    wait_sources(base + k + 1, u_win.limit, "first window of the held event delivered");
    cycles(200);
    for (int i = 0; i < 4; i++) u_ahb.set_write(i, REG_CONFIG0 + 12'(4 * i), cfg_mem[1][i]);
    u_ahb.set_write(4, REG_APPLY, 32'h1);
    u_ahb.run(5);
    generation++;
    set_generation[1] = generation;
    active_set = 1;
    cycles(300);
    release_sources();
    wait_apply_done("apply between windows of an event");
    wait_idle("apply between windows of an event");
    note($sformatf("apply held event %0d of %s after its first of %0d windows", k, case_name, ev_win[k+1] - ev_win[k]));

    // power up while the CONFIG registers are written: the reload carries
    // the staging set
    power_down("before power up while writing");
    cycles(20);
    core_quiet = 0;
    u_ahb.set_write(0, REG_COMMAND, 32'h1 << CMD_POWER_UP);
    for (int i = 0; i < 12; i++) u_ahb.set_write(i + 1, REG_CONFIG0 + 12'(4 * (i % 4)), cfg_mem[1][i % 4] ^ 32'(i));
    u_ahb.run(13);
    wait_state(ST_ON, 2000, "power up while writing");
    wait_apply_done("power up while writing");
    push_case(2);
    wait_idle("traffic after power up while writing");
  endtask

  // ---------------------------------------------------------------- bist
  task automatic test_bist();
    open_case(first_case("small"));
    set_traffic(0, 0, 100);
    push_case();
    wait_idle("before BIST");
    run_bist("idle BIST");
    push_case(2);
    wait_idle("traffic after BIST");

    set_traffic(10, 10, 70);
    push_case(3);
    wait_events_out(events_out + 1, "before BIST in traffic");
    run_bist("BIST during traffic");
    wait_idle("traffic across BIST");
    check_events_register("after BIST");

    // watched BISTs at moving phases of the status transfer
    for (int i = 0; i < 16; i++) begin
      hcycles(i);
      watch_bist($sformatf("watched BIST %0d", i));
    end
    push_case();
    wait_idle("traffic after the watched BISTs");
  endtask

  // ---------------------------------------------------------------- overflow
  task automatic test_overflow();
    int flagged;
    if (case_list.size() == 0) case_list.push_back("overflow");
    foreach (case_list[c]) begin
      open_case(case_list[c]);
      flagged = 0;
      for (int k = 0; k < proto[0].size(); k++) if (proto[0][k].trailer[62]) flagged++;
      if (flagged == 0) fail($sformatf("case %s flags no event", case_list[c]));
      set_traffic(0, 0, 100);
      push_case();
      wait_idle(case_list[c]);
      set_traffic(20, 20, 60);
      push_case();
      wait_idle({case_list[c], " with gaps"});
    end
  endtask

  // ---------------------------------------------------------------- directed
  task automatic test_directed();
    if (case_list.size() == 0) begin
      case_list.push_back("first_slots");
      case_list.push_back("far_near");
    end
    foreach (case_list[c]) begin
      open_case(case_list[c]);
      set_traffic(0, 0, 100);
      push_case();
      wait_idle(case_list[c]);
    end

    // seed_ready low as each window closes, while lanes hold end marks
    window_end_stall = 24;
    set_traffic(0, 0, 100);
    push_case();
    wait_idle({case_list[case_list.size() - 1], " with stalls at window ends"});
    window_end_stall = 7;
    set_traffic(0, 0, 60);
    push_case();
    wait_idle({case_list[case_list.size() - 1], " with short stalls at window ends"});
    window_end_stall = 0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  task automatic parse_cases();
    string s;
    int    start;
    case_list.delete();
    if (!$value$plusargs("case=%s", s)) return;
    start = 0;
    for (int i = 0; i <= s.len(); i++)
      if (i == s.len() || s.getc(i) == ",") begin
        if (i > start) case_list.push_back(s.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  initial begin
    // settings
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 3000;
    if (!$value$plusargs("stall_limit=%d", stall_limit)) stall_limit = 20000;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    parse_cases();
    error_count = 0;

    // ports and bench state
    clk_core   = 1'b0;
    hclk       = 1'b0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    seed_ready = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    checks_on  = 0;
    core_quiet = 0;
    cut_window = 0;
    reset_since = 1;
    prev_valid = 0;
    prev_ready = 0;
    prev_data  = '0;
    ready_first_high = 0;
    burst_armed = 0;
    burst_base  = 0;
    last_status = '0;
    head_failed = 0;
    next_index = 0;
    generation = 0;
    set_generation[0] = 0;
    set_generation[1] = 0;
    active_set = 0;
    cycle = 0;
    words_out = 0;
    seeds_out = 0;
    events_out = 0;
    events_lost = 0;
    ready_pct = 100;
    ready_low_until = 0;
    ready_hold = 0;
    window_end_stall = 0;
    n_events = 0;
    case_seeds = 0;

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(HCLK_PHASE_NS);
        forever #(HCLK_HALF_NS) hclk = ~hclk;
      end
      begin
        #(real'(watchdog_us) * 1000.0);
        fail($sformatf("watchdog: run still going after %0d us, %s", watchdog_us, outstanding()));
        finish_run();
      end
    join_none

    // power-on reset; nothing is judged before it has acted
    cycles(3);
    checks_on = 1;
    cycles(5);
    leave_edges();
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    begin_reload();
    hcycles(2);
    if (test_name inside {"reset_alone", "reset_all", "power_down", "cut", "config"})
      watch_reload("power-on");

    note($sformatf("clk_core %0.2f ns, hclk %0.1f ns, %0d lanes", period_ns, 2.0 * HCLK_HALF_NS, trs_pkg::LANES));
    case (test_name)
      "workload":     test_workload();
      "power":        test_power();
      "random":       test_random();
      "backpressure": test_backpressure();
      "reset_alone":  test_reset_alone();
      "reset_all":    test_reset_all();
      "power_down":   test_power_down();
      "cut":          test_cut();
      "config":       test_config();
      "bist":         test_bist();
      "overflow":     test_overflow();
      "directed":     test_directed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(20);
    if (exp_q.size() != 0) fail($sformatf("end of run with %s", outstanding()));
    note($sformatf("%0d events checked, %0d lost to cuts, %0d words, %0d cycles", events_out, events_lost,
                   words_out, cycle));
    finish_run();
  end

endmodule
