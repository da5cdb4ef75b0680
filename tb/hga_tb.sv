// -----------------------------------------------------------------------------
// hga_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------

module hga_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hga_tb_pkg::*;
  import hga_scoreboard_pkg::*;

  hga_scoreboard sb = new();

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string  test_name    = "random";
  int     seed         = 1;
  real    core_period  = 0.9412;
  real    reg_period   = 10.0;
  real    reg_phase    = 3.3;
  bit     options_read = 0;

  function automatic void read_options();
    if (options_read) return;
    options_read = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    case (test_name)
      "random":    begin reg_period = 10.07; reg_phase = 2.9; end
      "hazards":   begin reg_period =  9.93; reg_phase = 6.1; end
      "resets":    begin reg_period = 10.05; reg_phase = 4.7; end
      "minreset":  begin reg_period =  9.96; reg_phase = 1.3; end
      "config":    begin reg_period = 10.02; reg_phase = 7.7; end
      default:     begin reg_period = 10.0;  reg_phase = 3.3; end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    real high;
    read_options();
    high = real'(int'(core_period * 500.0)) / 1000.0;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    read_options();
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic          rst_n      = 1'b0;
  logic          reg_rst_n  = 1'b0;
  logic [7:0]    pix_valid  = '0;
  logic [223:0]  pix_data   = '0;
  logic [7:0]    fc_valid;
  logic [255:0]  fc_data;
  logic          ro_valid;
  logic          ro_ready   = 1'b0;
  logic [127:0]  ro_data;
  logic          ro_last;
  logic [2:0]    ro_slice;
  logic [7:0]    meta_valid;
  logic [127:0]  meta_maxcll;
  logic [127:0]  meta_maxfall;
  logic          cfg_req    = 1'b0;
  logic          cfg_we     = 1'b0;
  logic [15:0]   cfg_addr   = '0;
  logic [31:0]   cfg_wdata  = '0;
  logic          cfg_ack;
  logic          cfg_err;
  logic [31:0]   cfg_rdata;
  logic          scan_en    = 1'b0;
  logic [35:0]   scan_in    = '0;
  logic [35:0]   scan_out;

  hga_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .fc_valid     (fc_valid),
    .fc_data      (fc_data),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_data      (ro_data),
    .ro_last      (ro_last),
    .ro_slice     (ro_slice),
    .meta_valid   (meta_valid),
    .meta_maxcll  (meta_maxcll),
    .meta_maxfall (meta_maxfall),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Core-domain loop: sample the cycle that just ended, then drive the next
  // ---------------------------------------------------------------------------
  // Reference-model vector check
  // ---------------------------------------------------------------------------

  logic [55:0]  vec_cfg [4096];
  logic [31:0]  vec_pix [65536];
  logic [63:0]  vec_fc  [16384];
  logic [127:0] vec_rec [16384];
  bit           vec_active = 0;
  longint       vec_start  = 0;
  int           vec_fc_pos [SLICES];
  int           vec_rec_pos[SLICES];
  int           vec_meta_pos[SLICES];
  int           vec_fc_total = 0;
  int           vec_records  = 0;
  int           vec_beat     = 0;
  int           vec_slice    = -1;

  // Compare the ports with the vector files while a case streams; called by the core loop
  function automatic void vector_step(longint now);
    longint t = now - vec_start;
    if (vec_active) begin
      for (int s = 0; s < SLICES; s++) begin
        automatic logic [63:0] expect_fc = vec_fc[vec_fc_pos[s]];
        automatic bit          listed    = vec_fc_pos[s] < vec_fc_total && longint'(expect_fc[63:32]) == t;
        if (fc_valid[s] != listed) begin
          sb.fail($sformatf("vectors: slice %0d fc_valid %0d in cycle %0d", s, fc_valid[s], t));
        end else if (listed && fc_data[32*s +: 32] !== expect_fc[31:0]) begin
          sb.fail($sformatf("vectors: slice %0d cycle %0d fc_data %08h, vector %08h", s, t, fc_data[32*s +: 32], expect_fc[31:0]));
        end
        if (listed) vec_fc_pos[s]++;
        if (meta_valid[s]) begin
          automatic logic [127:0] header = vec_rec[vec_meta_pos[s] * RECORD_BEATS];
          if (vec_meta_pos[s] >= vec_records) sb.fail($sformatf("vectors: slice %0d extra metadata pulse", s));
          else if (meta_maxcll[16*s +: 16] !== header[39:24] || meta_maxfall[16*s +: 16] !== header[55:40]) begin
            sb.fail($sformatf("vectors: slice %0d metadata %0d %0d, vector %0d %0d", s, meta_maxcll[16*s +: 16],
                              meta_maxfall[16*s +: 16], header[39:24], header[55:40]));
          end
          vec_meta_pos[s]++;
        end
      end
      if (ro_valid && ro_ready) begin
        if (vec_beat == 0) vec_slice = int'(ro_slice);
        if (vec_rec_pos[vec_slice] >= vec_records) begin
          if (vec_beat == 0) sb.fail($sformatf("vectors: slice %0d extra record", vec_slice));
        end else begin
          automatic logic [127:0] expect_beat = vec_rec[vec_rec_pos[vec_slice] * RECORD_BEATS + vec_beat];
          if (vec_beat == 0) expect_beat[2:0] = 3'(vec_slice);
          if (ro_data !== expect_beat || int'(ro_slice) != vec_slice) begin
            sb.fail($sformatf("vectors: slice %0d record %0d beat %0d %h, vector %h", vec_slice,
                              vec_rec_pos[vec_slice], vec_beat, ro_data, expect_beat));
          end
        end
        vec_beat++;
        if (vec_beat == RECORD_BEATS) begin
          vec_beat = 0;
          vec_rec_pos[vec_slice]++;
        end
      end
    end
  endfunction

  longint cyc      = 0;
  bit     finished = 0;
  bit     judging  = 0;

  always @(posedge clk) begin : core_loop
    automatic longint t = cyc;
    if (!finished && judging) begin
      sb.monitor_fc(t, fc_valid, fc_data);
      sb.monitor_ro(t, ro_valid, ro_data, ro_last, ro_slice);
      sb.monitor_meta(t, meta_valid, meta_maxcll, meta_maxfall);
      sb.step_taps(t);
      vector_step(t);
    end

    cyc = cyc + 1;
    sb.cyc = cyc;
    for (int s = 0; s < SLICES; s++) begin
      automatic int word = sb.drive_pixel(s);
      pix_valid[s] <= word[28];
      pix_data[28*s +: 28] <= word[27:0];
    end
    case (sb.ro_ready_mode)
      0:       sb.ro_ready_driven = 1;
      1:       sb.ro_ready_driven = sb.chance(sb.ro_ready_pct);
      default: sb.ro_ready_driven = 0;
    endcase
    ro_ready <= sb.ro_ready_driven;
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  bit      reg_lock   = 0;

  task automatic take_reg_port();
    while (reg_lock) @(negedge reg_clk);
    reg_lock = 1;
  endtask

  task automatic give_reg_port();
    reg_lock = 0;
  endtask


  bit      last_err;
  int      last_rdata;

  task automatic reg_handshake(input bit we, input int addr, input int wdata, input int answer,
                               input bit locked);
    bit      exp_err;
    int      exp_rdata;
    int      exp_mask;
    int      waited;
    longint  w0;
    int      id;
    if (!locked) take_reg_port();
    @(negedge reg_clk);
    sb.access_id++;
    id = sb.access_id;
    w0 = cyc;
    exp_rdata = 0;
    if (answer == ANSWER_EXACT) sb.predict(we, addr, wdata, w0, exp_err, exp_rdata, exp_mask);
    cfg_req   = 1;
    cfg_we    = we;
    cfg_addr  = 16'(addr);
    // A read carries the complement of its expected answer as write data, which must not land
    cfg_wdata = we ? wdata : ~exp_rdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!cfg_ack && waited < 400 && reg_rst_n);
    if (!cfg_ack) begin
      if (reg_rst_n) sb.fail($sformatf("register access %04h: no cfg_ack", addr));
      last_err = 1;
    end else begin
      last_err   = cfg_err;
      last_rdata = cfg_rdata;
    end
    sb.close_access(id, cyc);
    sb.accesses++;
    if (cfg_ack && answer == ANSWER_EXACT) begin
      if (cfg_err !== exp_err) begin
        sb.fail($sformatf("%s %04h: cfg_err %0d, expected %0d", we ? "write" : "read", addr, cfg_err, exp_err));
      end else if ((cfg_rdata & exp_mask) !== (exp_rdata & exp_mask)) begin
        sb.fail($sformatf("%s %04h: cfg_rdata %08h, expected %08h (mask %08h)", we ? "write" : "read",
                       addr, cfg_rdata, exp_rdata, exp_mask));
      end
    end else if (cfg_ack && answer == ANSWER_ERROR && !cfg_err) begin
      sb.fail($sformatf("access %04h: cfg_err expected", addr));
    end
    if (cfg_ack && cfg_err && cfg_rdata !== 0) sb.fail($sformatf("access %04h: cfg_rdata not zero on an error", addr));
    cfg_req = 0;
    waited = 0;
    while (cfg_ack && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (cfg_ack) sb.fail($sformatf("register access %04h: cfg_ack stuck", addr));
    if (!locked) give_reg_port();
  endtask

  task automatic reg_write(int addr, int wdata);
    reg_handshake(1, addr, wdata, ANSWER_EXACT, 0);
  endtask

  task automatic reg_read(int addr);
    reg_handshake(0, addr, 0, ANSWER_EXACT, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_reg_cycles(int n);
    repeat (n) @(negedge reg_clk);
  endtask

  // Quiet window of a core reset
  longint quiet_from = -1;

  // Core reset for length cycles; pixels in flight are dropped
  task automatic core_reset(int length);
    longint start;
    @(negedge clk);
    start = cyc;
    rst_n = 0;
    sb.core_reset_active = 1;
    quiet_from = start + 5;
    sb.fc_ignore_lo = start + 2;
    sb.fc_ignore_hi = start + LATENCY + 12;
    sb.ro_ignore_lo = start;
    sb.ro_ignore_hi = start + 8;
    // Pixels that would leave after the reset arrives are lost, but stay as look-ahead partners
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < sb.flight[s].size(); i++) begin
        if (sb.flight[s][i].cycle + LATENCY >= start + 2) sb.flight[s][i].lost = 1;
      end
    end
    wait_cycles(length);
    rst_n = 1;
    for (int s = 0; s < SLICES; s++) sb.model_slice_reset(s, cyc);
    sb.model_config_reset();
    sb.ro_current    = -1;
    sb.ro_prev_slice = -1;
    sb.ro_prev_stall = 0;
    for (int s = 0; s < SLICES; s++) sb.stim[s].delete();
    wait_cycles(8);
    quiet_from = -1;
    sb.core_reset_active = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (sb.meta_cll_held[s] !== 0 || sb.meta_fall_held[s] !== 0) sb.fail($sformatf("slice %0d: metadata not cleared by reset", s));
    end
    if (ro_valid) sb.fail("ro_valid high during core reset");
    if (sb.fc_ignore_hi < cyc + 4) sb.fc_ignore_hi = cyc + 4;
  endtask

  // Checks while the core is held in reset
  // The top takes the reset on the fourth edge after rst_n falls, and no pixel
  // taken after the reset can reach fc_* before the window closes.
  always @(posedge clk) begin
    if (quiet_from >= 0 && cyc >= quiet_from) begin
      if (fc_valid != 0)   sb.fail("fc_valid during core reset");
      if (ro_valid)        sb.fail("ro_valid during core reset");
      if (meta_valid != 0) sb.fail("meta_valid during core reset");
    end
  end

  // Wait until a frame sent now would surely be accumulated
  task automatic wait_armed(int s);
    int waited = 0;
    while (!sb.ready_for_frame(s) && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400000) sb.fail($sformatf("bench: slice %0d never ready for a frame", s));
  endtask

  task automatic send(int s);
    foreach (sb.frame_buf[i]) sb.stim[s].push_back(sb.frame_buf[i]);
  endtask

  task automatic wait_sent(int s);
    while (sb.stim[s].size() > 0) @(negedge clk);
  endtask

  // Wait for every expected record and metadata pulse
  task automatic drain_all(int limit);
    int waited = 0;
    bit busy = 1;
    while (busy && waited < limit) begin
      busy = sb.ro_current >= 0;
      for (int s = 0; s < SLICES; s++) begin
        busy |= !sb.slice_quiet(s) || sb.exp_rd[s] != sb.exp_wr[s] || sb.meta_exp[s].size() > 0;
      end
      @(negedge clk);
      waited++;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (!sb.slice_quiet(s)) sb.fail($sformatf("slice %0d: pixels still in flight at the end", s));
      if (sb.exp_rd[s] != sb.exp_wr[s]) sb.fail($sformatf("slice %0d: %0d records never came out", s, sb.exp_wr[s] - sb.exp_rd[s]));
      if (sb.meta_exp[s].size() > 0) sb.fail($sformatf("slice %0d: %0d metadata pulses missing", s, sb.meta_exp[s].size()));
      if (sb.meta_obs[s].size() > 0) sb.fail($sformatf("slice %0d: %0d metadata pulses without a frame", s, sb.meta_obs[s].size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Common set-up
  // ---------------------------------------------------------------------------

  task automatic power_up();
    rst_n     = 0;
    reg_rst_n = 0;
    sb.core_reset_active = 1;
    repeat (6) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1;
    for (int s = 0; s < SLICES; s++) sb.model_slice_reset(s, cyc);
    sb.model_config_reset();
    @(negedge reg_clk);
    reg_rst_n = 1;
    wait_reg_cycles(4);
    sb.core_reset_active = 0;
    sb.ro_current = -1;
    for (int s = 0; s < SLICES; s++) begin
      sb.meta_cll_held[s]  = meta_maxcll[16*s +: 16];
      sb.meta_fall_held[s] = meta_maxfall[16*s +: 16];
    end
    judging = 1;
  endtask

  // Linearizer size: entries from NUM_SEGMENTS on answer with an error
  task automatic probe_segments();
    int low  = 16;
    int high = 64;
    while (low < high) begin
      int mid = (low + high + 1) / 2;
      reg_handshake(0, 16'h0000 | (OFF_LIN + 4 * (mid - 1)), 0, ANSWER_EITHER, 0);
      if (last_err) high = mid - 1;
      else          low = mid;
    end
    sb.segments = low;
    for (int e = 0; e < 64; e++) begin
      sb.pq_entries[e]  = fit_entry(e, sb.segments, 0);
      sb.hlg_entries[e] = fit_entry(e, sb.segments, 1);
    end
    for (int e = 0; e < 24; e++) sb.hlg_gains[e] = fit_gain(e);
    $display("NOTE linearizer has %0d segments", sb.segments);
  endtask

  task automatic load_table(int target, bit hlg);
    for (int e = 0; e < sb.segments; e++) begin
      logic [68:0] entry = hlg ? sb.hlg_entries[e] : sb.pq_entries[e];
      reg_write((target << 12) | (OFF_LIN + 4 * e + 0), int'(entry[23:0]));
      reg_write((target << 12) | (OFF_LIN + 4 * e + 1), int'(entry[48:24]));
      reg_write((target << 12) | (OFF_LIN + 4 * e + 2), int'(entry[68:49]));
    end
  endtask

  task automatic load_gains(int target);
    for (int e = 0; e < 24; e++) reg_write((target << 12) | (OFF_GAIN + e), sb.hlg_gains[e]);
  endtask

  task automatic setup(bit hlg, bit gains);
    power_up();
    probe_segments();
    load_table(8, hlg);
    if (gains) load_gains(8);
  endtask

  function automatic int addr_of(int target, int off);
    return (target << 12) | off;
  endfunction

  // Random shadowed settings for one slice
  task automatic random_config(int s, bit hlg_allowed);
    int n = 2 + sb.rnd(6);
    for (int k = 0; k < n; k++) begin
      int choice = sb.rnd(8);
      case (choice)
        0: begin
          int i = sb.rnd(9);
          reg_write(addr_of(s, OFF_SHADOW + i), (int'(sext(shadow_reset(i), 16)) + sb.rnd(801) - 400) & 16'hFFFF);
        end
        1: reg_write(addr_of(s, OFF_SHADOW + SH_IN_OFFSET + sb.rnd(3)), sb.rnd(8192));
        2: reg_write(addr_of(s, OFF_SHADOW + SH_OUT_OFFSET + sb.rnd(3)), (sb.rnd(601) - 300) & 13'h1FFF);
        3: reg_write(addr_of(s, OFF_ZONE + sb.rnd(7)), sb.rnd(1 << 24) >> sb.rnd(12));
        4: reg_write(addr_of(s, OFF_GEOMETRY), (sb.rnd(5) << 16) | sb.rnd(48));
        5: reg_write(addr_of(s, OFF_PALETTE + sb.rnd(8)), sb.rnd(1 << 24));
        6: reg_write(addr_of(s, OFF_OVERLAY), sb.rnd(8));
        default: reg_write(addr_of(s, OFF_GAMUT_TOL), sb.rnd(4) == 0 ? sb.rnd(65536) : sb.rnd(200));
      endcase
    end
    if (hlg_allowed) reg_write(addr_of(s, OFF_MODE), sb.rnd(2));
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int     frames = 3;
    int     width  = 256;
    int     lines  = 8;
    longint first  = 0;
    setup(0, 0);
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      sb.build_frame(width, lines, GAP_NONE, 0, 2, sb.gray(1900 + 40 * f), 1);
      @(negedge clk);
      if (f == 0) first = cyc;
      for (int s = 0; s < SLICES; s++) send(s);
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end
    drain_all(60000);
    // Every pixel of a frame lands in one bin, so the fullest bin counts the accepted pixels
    begin
      int worst = width * lines;
      for (int s = 0; s < SLICES; s++) begin
        if (sb.max_bin_seen[s] < worst) worst = sb.max_bin_seen[s];
      end
      if (worst != width * lines) sb.fail($sformatf("flat field: fullest bin %0d of %0d pixels", worst, width * lines));
      sb.flat_rate = real'(worst) / real'(width * lines) / core_period;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: random video and configuration
  // ---------------------------------------------------------------------------

  int loops_done = 0;

  task automatic random_slice(int s, int frames);
    for (int f = 0; f < frames; f++) begin
      int width = 48 + 2 * sb.rnd(60);
      int lines = 2 + sb.rnd(4);
      bit early_end = sb.chance(12);
      wait_armed(s);
      random_config(s, 1);
      reg_write(addr_of(s, OFF_CTRL), 32'h100 | int'(sb.chance(75)));
      if (sb.chance(30)) reg_read(addr_of(s, OFF_SHADOW + sb.rnd(SHADOW_REGS)));
      if (sb.chance(30)) reg_read(addr_of(s, OFF_STATUS));
      sb.build_frame(width + (sb.chance(20) ? 1 : 0), lines, GAP_RANDOM, sb.rnd(12), 1, 0, !early_end);
      send(s);
      wait_sent(s);
      if (early_end) begin
        // A sof during accumulation ends the frame; that new frame is not accumulated
        wait_cycles(sb.rnd(30));
        sb.build_frame(40, 1, GAP_RANDOM, 0, 1, 0, 1);
        send(s);
        wait_sent(s);
      end
    end
    loops_done++;
  endtask

  task automatic run_random();
    setup(0, 1);
    sb.ro_ready_mode = 1;
    sb.ro_ready_pct  = 70;
    loops_done = 0;
    for (int i = 0; i < SLICES; i++) begin
      fork
        automatic int s = i;
        random_slice(s, 3);
      join_none
    end
    wait (loops_done == SLICES);
    reg_read(addr_of(15, TOP_OFF_ID));
    drain_all(80000);
    sb.ro_ready_mode = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: update hazards
  // ---------------------------------------------------------------------------

  // Small GEOMETRY sizes: 22 and 41 between them set every counter bit both ways, and the
  // row frames run past row 15
  task automatic geometry_sweep();
    int sizes [2] = '{22, 41};
    for (int round = 0; round < 4; round++) begin
      int size = sizes[round / 2];
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      for (int s = 0; s < SLICES; s++) begin
        bit rows = (s + round) % 2 == 0;
        reg_write(addr_of(s, OFF_GEOMETRY), rows ? ((size << 16) | 1) : ((1 << 16) | size));
        reg_write(addr_of(s, OFF_CTRL), 32'h101);
      end
      for (int s = 0; s < SLICES; s++) begin
        if ((s + round) % 2 == 0) sb.build_frame(4, 16 * size + 2, GAP_NONE, 1, 1, 0, 1);
        else                      sb.build_frame(32 * size + 5, 2, GAP_NONE, 1, 1, 0, 1);
        send(s);
      end
    end
  endtask

  task automatic run_hazards();
    // Column widths: one tile for all, two tiles a word, four pixels a tile
    int widths [3] = '{4095, 1, 4};
    setup(0, 0);
    sb.find_hazard_codes();
    for (int round = 0; round < 3; round++) begin
      sb.pix_list.delete();
      sb.gap_list.delete();
      for (int flagged = 0; flagged < 2; flagged++) begin
        sb.hazard_sweep(0, 0, flagged, 0);
        sb.hazard_sweep(0, 1, flagged, 0);
        sb.hazard_sweep(0, 2, flagged, 0);
        sb.hazard_sweep(0, 1, flagged, 1);
        sb.hazard_sweep(1, 2, flagged, 1);
      end
      // Alternating words
      for (int k = 0; k < 24; k++) begin
        sb.hazard_pixel(sb.hazard_code[k % 2 == 0 ? 0 : 2], k >= 12);
        sb.gap_list.push_back(0);
      end
      for (int k = 0; k < 200; k++) begin
        sb.hazard_pixel(sb.hazard_code[sb.rnd(4)], sb.rnd(2));
        sb.gap_list.push_back(sb.rnd(3) == 0 ? sb.rnd(5) : 0);
      end
      if (sb.pix_list.size() % 2 == 1) begin
        sb.hazard_pixel(sb.hazard_code[3], 0);
        sb.gap_list.push_back(0);
      end
      for (int s = 0; s < SLICES; s++) begin
        wait_armed(s);
        reg_write(addr_of(s, OFF_GEOMETRY), (1 << 16) | widths[round]);
        reg_write(addr_of(s, OFF_CTRL), 32'h101);
      end
      for (int s = 0; s < SLICES; s++) begin
        sb.list_pos = 0;
        sb.gap_pos  = 0;
        sb.build_frame(sb.pix_list.size() / 2, 2, GAP_LIST, 3, 3, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end
    geometry_sweep();
    drain_all(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: color bars and out-of-cube codes
  // ---------------------------------------------------------------------------

  task automatic run_bars();
    real bars [8][3] = '{'{1.0, 1.0, 1.0}, '{1.0, 1.0, 0.0}, '{0.0, 1.0, 1.0}, '{0.0, 1.0, 0.0},
                         '{1.0, 0.0, 1.0}, '{1.0, 0.0, 0.0}, '{0.0, 0.0, 1.0}, '{0.0, 0.0, 0.0}};
    setup(0, 0);
    for (int s = 0; s < SLICES; s++) begin
      reg_write(addr_of(s, OFF_GEOMETRY), (1 << 16) | (8 + 4 * s));
      reg_write(addr_of(s, OFF_CTRL), 32'h101);
    end
    for (int frame = 0; frame < 2; frame++) begin
      longint bar_recipe [8];
      sb.pair_list.delete();
      for (int bar = 0; bar < 8; bar++) begin
        real level = (frame == 0) ? 1.0 : 0.75;
        bar_recipe[bar] = sb.rgb_recipe(bars[bar][0] * level, bars[bar][1] * level, bars[bar][2] * level);
      end
      // Bars whose edges fall on even pixels, then on odd pixels (a pair split across two bars)
      for (int bar = 0; bar < 8; bar++) begin
        longint r    = bar_recipe[bar];
        longint next = bar_recipe[(bar + 1) % 8];
        for (int k = 0; k < 5; k++) sb.pair_list.push_back(r);
        if (bar % 2 == 1) sb.pair_list.push_back({next[47:36], r[35:24], next[23:12], r[11:0]});
      end
      // Out-of-cube codes: negative and over-range R'G'B'
      sb.pair_list.push_back(sb.recipe(2008, 2008, 2048, 256));
      sb.pair_list.push_back(sb.recipe(64, 64, 4000, 4000));
      sb.pair_list.push_back(sb.recipe(3900, 3900, 3800, 3900));
      sb.pair_list.push_back(sb.recipe(4095, 4095, 4095, 4095));
      sb.pair_list.push_back(sb.recipe(0, 0, 0, 0));
      sb.pair_list.push_back(sb.recipe(1000, 1000, 200, 3700));
      for (int s = 0; s < SLICES; s++) begin
        wait_armed(s);
        sb.list_pos   = s;
        sb.pair_combo = s;
        sb.build_frame(2 * sb.pair_list.size() + (s % 2), 3, GAP_PAIRS, 5, 0, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end

    // A frame with readout disabled, whose clear must empty every word before the next record
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      reg_write(addr_of(8, OFF_CTRL), pass);
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(160, 3, GAP_RANDOM, 4, 1, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end
    drain_all(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: readout stalls, overrun and shortest blanking
  // ---------------------------------------------------------------------------

  // Wait until every slice's pixels and metadata pulses are through
  task automatic wait_published();
    int waited = 0;
    bit open   = 1;
    while (open && waited < 20000) begin
      open = 0;
      for (int s = 0; s < SLICES; s++) open |= !sb.slice_quiet(s) || sb.meta_exp[s].size() > 0;
      @(negedge clk);
      waited++;
    end
    if (open) sb.fail("bench: metadata pulses never came");
  endtask

  task automatic status_read(int s, int state);
    reg_handshake(0, addr_of(s, OFF_STATUS), 0, ANSWER_EITHER, 0);
    sb.check_status(s, last_err, last_rdata, state);
  endtask

  // STATUS while armed, accumulating and reading out, with the records held back
  task automatic status_walk();
    int     width = 700;
    longint start;
    sb.ro_ready_mode = 2;
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    for (int s = 0; s < SLICES; s++) status_read(s, 4);
    sb.build_frame(width, 2, GAP_NONE, 0, 1, 0, 1);
    @(negedge clk);
    start = cyc;
    for (int s = 0; s < SLICES; s++) send(s);
    wait_cycles(40);

    // An apply requested in mid-frame stays pending until the next frame
    reg_write(addr_of(8, OFF_CTRL), 32'h101);
    for (int s = 0; s < SLICES; s++) begin
      status_read(s, 1);
      if (cyc + 8 > start + 2 * width + T_TAP_LO) sb.fail("bench: STATUS read after the end of the frame");
    end

    wait_published();
    for (int s = 0; s < SLICES; s++) begin
      status_read(s, 2);
      reg_read(addr_of(s, OFF_CTRL));
    end
    sb.ro_ready_mode = 0;
    drain_all(40000);
    for (int s = 0; s < SLICES; s++) begin
      wait_armed(s);
      status_read(s, 4);
    end
    start_frames(64, 2);
    drain_all(40000);
    for (int s = 0; s < SLICES; s++) wait_armed(s);
  endtask

  // SLICE_ENABLE cleared in mid-record stalls the stream until the slice is enabled again
  task automatic disable_mid_record(int s);
    int waited = 0;
    int beats;
    for (int x = 0; x < SLICES; x++) wait_armed(x);
    sb.build_frame(64, 2, GAP_NONE, 2, 1, 0, 1);
    send(s);
    while (!(sb.ro_current == s && sb.ro_count > 100) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 20000) sb.fail($sformatf("bench: no record from slice %0d", s));
    reg_write(addr_of(15, TOP_OFF_ENABLE), 32'hFF ^ (1 << s));
    wait_cycles(10);
    beats = sb.ro_count;
    wait_cycles(400);
    if (sb.ro_current != s || sb.ro_count != beats) begin
      sb.fail($sformatf("readout moved from beat %0d to %0d while slice %0d was disabled", beats, sb.ro_count, s));
    end
    reg_write(addr_of(15, TOP_OFF_ENABLE), 32'hFF);
    drain_all(40000);
  endtask

  task automatic run_readout();
    setup(0, 0);

    status_walk();

    // Long stalls
    sb.ro_ready_mode = 2;
    for (int s = 0; s < SLICES; s++) begin
      sb.build_frame(64 + 8 * s, 2, GAP_RANDOM, 4, 1, 0, 1);
      send(s);
    end
    wait_cycles(1500);
    // Every slice holds a record back while ro_ready is low
    reg_handshake(0, addr_of(15, TOP_OFF_STATUS), 0, ANSWER_EITHER, 0);
    if (last_err || last_rdata != 32'hFF) sb.fail($sformatf("top STATUS %08h during a stall, expected 000000ff", last_rdata));
    for (int burst = 0; burst < 6; burst++) begin
      sb.ro_ready_mode = 1;
      sb.ro_ready_pct  = 20;
      wait_cycles(400);
      sb.ro_ready_mode = 2;
      wait_cycles(300);
    end
    sb.ro_ready_mode = 0;
    drain_all(40000);
    reg_read(addr_of(15, TOP_OFF_STATUS));

    // Overrun: the next frame starts while the record is held back
    sb.ro_ready_mode = 2;
    for (int s = 0; s < SLICES; s += 2) begin
      sb.build_frame(64, 2, GAP_NONE, 2, 1, 0, 1);
      send(s);
    end
    wait_cycles(800);
    for (int s = 0; s < SLICES; s += 2) begin
      sb.build_frame(64, 2, GAP_NONE, 2, 1, 0, 1);
      send(s);
    end
    wait_cycles(400);
    sb.ro_ready_mode = 0;
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    for (int s = 0; s < SLICES; s += 2) begin
      sb.build_frame(64, 2, GAP_RANDOM, 2, 1, 0, 1);
      send(s);
    end
    drain_all(40000);
    disable_mid_record(5);

    // Shortest vertical blanking: all eight frames end together, next sof 4,400 cycles later
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    sb.build_frame(128, 2, GAP_NONE, 0, 1, 0, 1);
    for (int s = 0; s < SLICES; s++) send(s);
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    wait_cycles(4400 - 1);
    sb.build_frame(128, 2, GAP_NONE, 0, 1, 0, 1);
    for (int s = 0; s < SLICES; s++) begin
      sb.force_next_accept[s] = 1;
      send(s);
    end
    drain_all(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: configuration, apply and table writes
  // ---------------------------------------------------------------------------


  task automatic run_config();
    setup(0, 1);

    // Shadow writes before and after the apply bit, then a frame
    for (int s = 0; s < SLICES; s++) begin
      reg_write(addr_of(s, OFF_PALETTE + 3), 24'h123456);
      reg_write(addr_of(s, OFF_CTRL), 32'h101);
      reg_write(addr_of(s, OFF_ZONE + 2), 50000 + 1000 * s);
      reg_read(addr_of(s, OFF_CTRL));
    end
    for (int s = 0; s < SLICES; s++) begin
      sb.build_frame(96, 2, GAP_RANDOM, 4, 1, 0, 1);
      send(s);
    end
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    for (int s = 0; s < SLICES; s++) reg_read(addr_of(s, OFF_STATUS));

    // Apply against start of frame: staggered sofs across one all-slice write
    for (int round = 0; round < 3; round++) begin
      for (int z = 0; z < 8; z++) reg_write(addr_of(8, OFF_PALETTE + z), sb.distinct_color(8 * round + z));
      for (int g = 0; g < 3; g++) reg_write(addr_of(8, OFF_GAMUT_COL + g), sb.distinct_color(8 * round + 30 + g));
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      fork
        reg_write(addr_of(8, OFF_CTRL), 32'h101);
        begin
          for (int s = 0; s < SLICES; s++) begin
            wait_cycles(3 + round * 2 + 2 * s);
            sb.build_frame(48, 2, GAP_NONE, 2, 1, 0, 1);
            send(s);
          end
        end
      join
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      // A second frame takes any apply that the first one missed
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(48, 1, GAP_NONE, 2, 1, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_armed(s);
    end

    // Shadow writes while the token is in transit
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      reg_write(addr_of(8, OFF_CTRL), 32'h101);
      fork
        begin
          wait_cycles(4 * round);
          case (round)
            0: reg_write(addr_of(8, OFF_PALETTE + 1), sb.distinct_color(40));
            1: reg_write(addr_of(8, OFF_ZONE + 0), 5000);
            2: reg_write(addr_of(8, OFF_GAMUT_COL + 1), sb.distinct_color(41));
            default: reg_write(addr_of(8, OFF_OVERLAY), 2);
          endcase
        end
        begin
          for (int s = 0; s < SLICES; s++) begin
            wait_cycles(5 + 3 * s);
            sb.build_frame(64, 2, GAP_NONE, 2, 1, 0, 1);
            send(s);
          end
        end
      join
    end
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    reg_write(addr_of(8, OFF_CTRL), 32'h101);

    // Table entries rewritten in mid-frame; gray pixels while each write may land
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(250, 6, GAP_RANDOM, 4, 1, 0, 1);
        send(s);
      end
      wait_cycles(60);
      for (int s = 0; s < SLICES; s++) begin
        int          code  = 1800 + 300 * round + 16 * s;
        int          ycc [3] = '{code, 2048, 2048};
        int          rgb [3];
        int          e;
        logic [68:0] entry;
        logic [68:0] scaled;
        bit          negative;
        bit          over;
        int          coef [9];
        int          io [3];
        int          oo [3];
        for (int i = 0; i < 9; i++) coef[i] = sb.working[s][SH_MATRIX + i];
        for (int j = 0; j < 3; j++) begin
          io[j] = sb.working[s][SH_IN_OFFSET + j];
          oo[j] = sb.working[s][SH_OUT_OFFSET + j];
        end
        color_matrix(ycc, coef, io, oo, rgb, negative, over);
        e = segment_of(rgb[0], sb.segments);
        entry  = sb.lin_table[s][e];
        scaled = {entry[68:49], entry[48:24], 24'(entry[23:0] * 4 + 300000)};
        take_reg_port();
        sb.override_code[s] = code;
        sb.override_on[s]   = 1;
        wait_cycles(40);
        reg_handshake(1, addr_of(s, OFF_LIN + 4 * e), int'(scaled[23:0]), ANSWER_EXACT, 1);
        reg_handshake(1, addr_of(s, OFF_LIN + 4 * e + 1), int'(scaled[48:24]), ANSWER_EXACT, 1);
        reg_handshake(1, addr_of(s, OFF_LIN + 4 * e + 2), int'(scaled[68:49]), ANSWER_EXACT, 1);
        wait_cycles(30);
        sb.override_on[s] = 0;
        give_reg_port();
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
      // Restore the curve in blanking: no configuration-changed flag for the next frame
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      load_table(8, 0);
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(64, 2, GAP_RANDOM, 4, 1, 0, 1);
        send(s);
      end
    end

    // Gamut tolerance and gain entries written in mid-frame
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    reg_write(addr_of(8, OFF_MODE), 1);
    reg_write(addr_of(8, OFF_CTRL), 32'h101);
    for (int s = 0; s < SLICES; s++) begin
      sb.build_frame(240, 4, GAP_RANDOM, 4, 1, 0, 1);
      send(s);
    end
    wait_cycles(100);
    reg_write(addr_of(8, OFF_GAMUT_TOL), 4000);
    // Gray pixels of a known gain entry while another entry is rewritten
    begin
      int entry = (gain_index(sb.gray_luma(3, 1500)) + 6) % 24;
      take_reg_port();
      sb.override_code[3] = 1500;
      sb.override_on[3]   = 1;
      wait_cycles(60);
      reg_handshake(1, addr_of(3, OFF_GAIN + entry), 32'h0100_1000, ANSWER_EXACT, 1);
      wait_cycles(60);
      sb.override_on[3] = 0;
      give_reg_port();
    end
    reg_write(addr_of(5, OFF_GAMUT_TOL), 0);
    drain_all(60000);

    // Shadow writes without the apply bit: the next frame keeps the old settings
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    reg_write(addr_of(8, OFF_SHADOW + SH_MATRIX + 4), 4600);
    reg_write(addr_of(8, OFF_SHADOW + SH_IN_OFFSET + 0), 240);
    reg_write(addr_of(8, OFF_SHADOW + SH_IN_OFFSET + 1), 2000);
    reg_write(addr_of(8, OFF_SHADOW + SH_IN_OFFSET + 2), 2100);
    reg_write(addr_of(8, OFF_SHADOW + SH_OUT_OFFSET + 1), 20);
    reg_write(addr_of(8, OFF_SHADOW + SH_OUT_OFFSET + 2), 40);
    reg_write(addr_of(8, OFF_MODE), 0);
    reg_write(addr_of(8, OFF_ZONE + 3), 150000);
    reg_write(addr_of(8, OFF_GEOMETRY), (2 << 16) | 7);
    for (int z = 0; z < 8; z++) reg_write(addr_of(8, OFF_PALETTE + z), sb.distinct_color(50 + z));
    for (int g = 0; g < 3; g++) reg_write(addr_of(8, OFF_GAMUT_COL + g), sb.distinct_color(60 + g));
    reg_write(addr_of(8, OFF_OVERLAY), 5);
    reg_write(addr_of(8, OFF_CTRL), 1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(120, 3, GAP_RANDOM, 4, 1, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
      if (pass == 0) reg_write(addr_of(8, OFF_CTRL), 32'h101);
    end
    drain_all(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets of each domain alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic check_scratch(int value, int alternative, bit two);
    sb.scratch = value;
    reg_handshake(0, addr_of(15, TOP_OFF_SCRATCH), 0, ANSWER_EITHER, 0);
    if (last_err) sb.fail("SCRATCH read answered with an error");
    else if (last_rdata != value && !(two && last_rdata == alternative)) begin
      sb.fail($sformatf("SCRATCH %08h, expected %08h%s", last_rdata, value,
                     two ? $sformatf(" or %08h", alternative) : ""));
    end
    sb.scratch = last_rdata;
  endtask

  task automatic start_frames(int width, int lines);
    for (int s = 0; s < SLICES; s++) begin
      wait_armed(s);
      sb.build_frame(width, lines, GAP_RANDOM, 4, 1, 0, 1);
      send(s);
    end
  endtask

  // Records of the slices in mask, all ready while ro_ready is low, granted from slice first on
  task automatic round_robin(int mask, int first);
    sb.ro_ready_mode = 2;
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    sb.build_frame(48, 2, GAP_NONE, 0, 1, 0, 1);
    @(negedge clk);
    for (int s = 0; s < SLICES; s++) if (mask[s]) send(s);
    wait_published();
    wait_cycles(20);
    sb.grant_log.delete();
    sb.ro_ready_mode = 0;
    drain_all(40000);
    sb.check_grants(mask, first);
  endtask

  task automatic run_resets();
    setup(0, 0);

    // Core reset during active video, with an access running across it
    start_frames(200, 4);
    wait_cycles(300);
    reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'h1111_0001);
    fork
      core_reset(40);
      begin
        wait_cycles(2);
        reg_handshake(1, addr_of(15, TOP_OFF_SCRATCH), 32'h2222_0002, ANSWER_EITHER, 0);
      end
    join
    check_scratch(0, 32'h2222_0002, 1);
    reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'h3333_0003);
    check_scratch(32'h3333_0003, 0, 0);
    start_frames(120, 2);

    // Core reset during readout, mid-record
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    while (!(sb.ro_current >= 0 && sb.ro_count > 100)) @(negedge clk);
    core_reset(12);
    // Access in the first cycle after the core reset ends
    reg_write(addr_of(2, OFF_GAMUT_TOL), 77);
    reg_read(addr_of(2, OFF_GAMUT_TOL));
    start_frames(96, 2);

    // Long core reset: accesses inside it answer with an error
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    fork
      core_reset(400);
      begin
        wait_cycles(40);
        reg_handshake(1, addr_of(15, TOP_OFF_SCRATCH), 32'h4444_0004, ANSWER_ERROR, 0);
        reg_handshake(0, addr_of(4, OFF_GAMUT_TOL), 0, ANSWER_ERROR, 0);
      end
    join
    check_scratch(0, 0, 0);
    start_frames(96, 2);

    // Register-port reset while the request is held: answered with an error, never applied twice
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'h5555_0005);
    for (int k = 0; k < 6; k++) begin
      bit held_err = 1;
      take_reg_port();
      @(negedge reg_clk);
      cfg_req   = 1;
      cfg_we    = 1;
      cfg_addr  = 16'(addr_of(15, TOP_OFF_SCRATCH));
      cfg_wdata = 32'h6666_0000 + k;
      wait_reg_cycles(k + 1);
      reg_rst_n = 0;
      wait_reg_cycles(5);
      if (cfg_ack) sb.fail("cfg_ack high during register-port reset");
      reg_rst_n = 1;
      begin
        int waited = 0;
        while (!cfg_ack && waited < 100) begin
          @(negedge reg_clk);
          waited++;
        end
        if (!cfg_ack) sb.fail("held request after register-port reset: no answer");
        held_err = cfg_err;
        cfg_req = 0;
        waited = 0;
        while (cfg_ack && waited < 100) begin
          @(negedge reg_clk);
          waited++;
        end
      end
      give_reg_port();
      // An error answer means the write landed once before the reset or not at all
      check_scratch(32'h6666_0000 + k, sb.scratch, held_err);
    end

    // Register-port reset with the request dropped, new access in the first cycle after it
    start_frames(128, 3);
    for (int k = 0; k < 4; k++) begin
      take_reg_port();
      @(negedge reg_clk);
      cfg_req   = 1;
      cfg_we    = 1;
      cfg_addr  = 16'(addr_of(15, TOP_OFF_SCRATCH));
      cfg_wdata = 32'h7777_0000 + k;
      wait_reg_cycles(2 + k);
      reg_rst_n = 0;
      @(negedge reg_clk);
      cfg_req = 0;
      wait_reg_cycles(4);
      reg_rst_n = 1;
      reg_handshake(1, addr_of(15, TOP_OFF_SCRATCH), 32'h7878_0000 + k, ANSWER_EXACT, 1);
      give_reg_port();
      check_scratch(32'h7878_0000 + k, 0, 0);
      reg_read(addr_of(1, OFF_GAMUT_TOL));
    end
    drain_all(60000);

    // Round robin: slice 0 first after a core reset, then on from the last grant
    core_reset(8);
    round_robin(32'hFF, 0);
    round_robin(32'h24, 0);
    round_robin(32'hFF, 6);
  endtask

  // ---------------------------------------------------------------------------
  // Run: resets at their minimum length
  // ---------------------------------------------------------------------------

  task automatic run_minreset();
    setup(0, 0);
    for (int n = 0; n < 30; n++) begin
      int k     = n % 10;
      int which = n / 10;
      int value = 32'h0A00_0000 + n;
      reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'h0B00_0000 + n);
      take_reg_port();
      @(negedge reg_clk);
      cfg_req   = 1;
      cfg_we    = 1;
      cfg_addr  = 16'(addr_of(15, TOP_OFF_SCRATCH));
      cfg_wdata = value;
      wait_reg_cycles(k);
      fork
        if (which != 1) core_reset(8);
        if (which != 0) begin
          reg_rst_n = 0;
          wait_reg_cycles(4);
          reg_rst_n = 1;
        end
      join
      begin
        int waited = 0;
        while (cfg_req && waited < 100) begin
          if (cfg_ack) cfg_req = 0;
          @(negedge reg_clk);
          waited++;
        end
        cfg_req = 0;
        waited = 0;
        while (cfg_ack && waited < 100) begin
          @(negedge reg_clk);
          waited++;
        end
        if (cfg_ack) sb.fail("cfg_ack stuck after a minimum-length reset");
      end
      wait_cycles(12);
      sb.core_reset_active = 0;
      give_reg_port();
      // The interrupted write landed once or not at all; a core reset clears SCRATCH
      if (which == 1) check_scratch(value, 32'h0B00_0000 + n, 1);
      else            check_scratch(0, value, 1);
      reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'h0C00_0000 + n);
      check_scratch(32'h0C00_0000 + n, 0, 0);
      if (k == 3) start_frames(64, 2);
    end
    drain_all(40000);

    // Core reset across a table commit: the entry holds the old or the new whole value
    for (int k = 0; k < 11; k++) begin
      int          s         = k % SLICES;
      int          e         = 2 + k;
      logic [68:0] old_entry = sb.lin_table[s][e];
      logic [68:0] new_entry = {20'(sb.mix(k, 1)), 25'(sb.mix(k, 2)), 24'(sb.mix(k, 3))};
      logic [68:0] seen;
      bit          err = 0;
      reg_write(addr_of(s, OFF_LIN + 4 * e), int'(new_entry[23:0]));
      reg_write(addr_of(s, OFF_LIN + 4 * e + 1), int'(new_entry[48:24]));
      if (k == 10) begin
        // The staging register has no reset, so a commit after the reset takes the earlier words
        core_reset(8);
        wait_cycles(12);
        reg_write(addr_of(s, OFF_LIN + 4 * e + 2), int'(new_entry[68:49]));
      end else begin
        int waited = 0;
        take_reg_port();
        @(negedge reg_clk);
        cfg_req   = 1;
        cfg_we    = 1;
        cfg_addr  = 16'(addr_of(s, OFF_LIN + 4 * e + 2));
        cfg_wdata = int'(new_entry[68:49]);
        wait_reg_cycles(k);
        core_reset(8);
        while (!cfg_ack && waited < 100) begin
          @(negedge reg_clk);
          waited++;
        end
        if (!cfg_ack) sb.fail("table write across a core reset: no answer");
        err     = cfg_err;
        cfg_req = 0;
        waited  = 0;
        while (cfg_ack && waited < 100) begin
          @(negedge reg_clk);
          waited++;
        end
        give_reg_port();
      end
      for (int w = 0; w < 3; w++) begin
        reg_handshake(0, addr_of(s, OFF_LIN + 4 * e + w), 0, ANSWER_EITHER, 0);
        case (w)
          0:       seen[23:0]  = last_rdata[23:0];
          1:       seen[48:24] = last_rdata[24:0];
          default: seen[68:49] = last_rdata[19:0];
        endcase
      end
      sb.check_cut_commit(s, e, seen, old_entry, new_entry, err);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: counter saturation
  // ---------------------------------------------------------------------------

  task automatic run_saturation();
    setup(0, 0);
    // One band and one tile for everything: the waveform level passes 255, the error map 65,535
    reg_write(addr_of(8, OFF_GEOMETRY), (4095 << 16) | 4095);
    reg_write(addr_of(8, OFF_CTRL), 32'h101);
    sb.build_frame(256, 258, GAP_NONE, 0, 2, sb.recipe(2008, 2008, 2048, 256), 1);
    send(0);
    sb.build_frame(256, 3, GAP_NONE, 0, 2, sb.gray(2500), 1);
    send(1);
    wait_sent(0);
    drain_all(40000);
  endtask

  // ---------------------------------------------------------------------------
  // Run: HLG
  // ---------------------------------------------------------------------------

  task automatic run_hlg();
    real scene [6][3] = '{'{0.5, 0.5, 0.5}, '{0.5, 0.0, 0.0}, '{0.8, 0.4, 0.4}, '{0.05, 0.05, 0.05},
                          '{1.0, 1.0, 1.0}, '{0.0, 0.6, 0.0}};
    real primary [8][3] = '{'{1.0, 0.0, 0.0}, '{0.0, 1.0, 0.0}, '{0.0, 0.0, 1.0}, '{1.0, 1.0, 0.0},
                            '{1.0, 0.0, 1.0}, '{0.0, 1.0, 1.0}, '{1.0, 0.3, 0.0}, '{0.9, 0.9, 0.9}};
    longint legal = 0;
    setup(1, 1);
    reg_write(addr_of(8, OFF_MODE), 1);
    // Zone thresholds in scene light: 0.5% .. 80% of Lw
    for (int k = 0; k < 7; k++) reg_write(addr_of(8, OFF_ZONE + k), 5120 << k);
    reg_write(addr_of(8, OFF_GEOMETRY), (1 << 16) | 16);
    reg_write(addr_of(8, OFF_CTRL), 32'h101);
    sb.pair_list.delete();
    for (int c = 0; c < 6; c++) begin
      real rgb [3];
      for (int j = 0; j < 3; j++) begin
        real e = scene[c][j];
        // Inverse of the HLG curve
        if (e <= 1.0 / 12.0) rgb[j] = $sqrt(3.0 * e);
        else                 rgb[j] = 0.17883277 * $ln(12.0 * e - 0.28466892) + 0.55991073;
      end
      for (int k = 0; k < 8; k++) sb.pair_list.push_back(sb.rgb_recipe(rgb[0], rgb[1], rgb[2]));
      if (c == 2) legal = sb.rgb_recipe(rgb[0], rgb[1], rgb[2]);
    end
    // The bright legal color must stay inside 709 and P3
    begin
      int ycc [3] = '{int'(legal[11:0]), int'(legal[35:24]), int'(legal[47:36])};
      int regs [SHADOW_REGS];
      result_t r;
      for (int i = 0; i < SHADOW_REGS; i++) regs[i] = sb.shadow[0][i];
      r = sb.eval_pixel(0, ycc, regs, 16, -1, '0, -1, 0, 0, 0, 0);
      if (r.f709 || r.fp3) sb.fail("bench: scene light (0.8, 0.4, 0.4) flagged by the model");
    end
    for (int frame = 0; frame < 3; frame++) begin
      for (int s = 0; s < SLICES; s++) begin
        wait_armed(s);
        sb.list_pos = s * 8 + frame * 16;
        sb.build_frame(96, 3, frame == 2 ? GAP_RANDOM : GAP_NONE, 4, frame == 1 ? 1 : 0, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end

    // Flat saturated colors, each slice with a flat gain on a rounding boundary of Md
    for (int frame = 0; frame < 2; frame++) begin
      for (int s = 0; s < SLICES; s++) begin
        real    level = 1.0 - 0.125 * frame;
        int     pick  = (s + 3 * frame) % 8;
        longint color = sb.rgb_recipe(level * primary[pick][0], level * primary[pick][1], level * primary[pick][2]);
        int     gain;
        wait_armed(s);
        gain = sb.boundary_gain(s, color, 8192 + sb.rnd(50000));
        for (int e = 0; e < 24; e++) reg_write(addr_of(s, OFF_GAIN + e), gain);
        sb.build_frame(64, 2, GAP_RANDOM, 4, 2, color, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end
    drain_all(60000);
  endtask

  // ---------------------------------------------------------------------------
  // Register and table sweeps
  // ---------------------------------------------------------------------------

  task automatic register_sweep();
    sb.plan_register_sweep();

    // Slice select: a value of its own in every slice
    for (int s = 0; s < SLICES; s++) reg_write(addr_of(s, OFF_GAMUT_TOL), 100 + 7 * s);
    for (int s = SLICES - 1; s >= 0; s--) reg_write(addr_of(s, OFF_ZONE), 5000 + 300 * s);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(addr_of(s, OFF_GAMUT_TOL));
      reg_read(addr_of(s, OFF_ZONE));
    end

    // Ascending pattern, then every offset and target one bit away
    foreach (sb.sweep_list[k]) reg_write(addr_of(8, sb.sweep_list[k]), sb.sweep_value[0][k]);
    foreach (sb.alias_offset[i]) reg_write(addr_of(8, sb.alias_offset[i]), sb.alias_value[i]);
    for (int t = 9; t < 15; t++) reg_write(addr_of(t, OFF_GAMUT_TOL), ~sb.sweep_value[0][1]);
    for (int b = 2; b < 12; b++) begin
      reg_write(addr_of(15, TOP_OFF_ENABLE ^ (1 << b)), 0);
      reg_write(addr_of(15, TOP_OFF_SCRATCH ^ (1 << b)), ~sb.scratch);
    end
    reg_read(addr_of(15, TOP_OFF_ENABLE));
    reg_read(addr_of(15, TOP_OFF_SCRATCH));

    // Every register read twice, because a read's own write data must not land
    for (int s = 0; s < SLICES; s++) begin
      foreach (sb.sweep_list[k]) begin
        reg_read(addr_of(s, sb.sweep_list[k]));
        reg_read(addr_of(s, sb.sweep_list[k]));
      end
    end

    // Descending pattern, read once
    for (int k = sb.sweep_list.size() - 1; k >= 0; k--) begin
      reg_write(addr_of(8, sb.sweep_list[k]), sb.sweep_value[1][k]);
    end
    for (int s = 0; s < SLICES; s++) begin
      foreach (sb.sweep_list[k]) reg_read(addr_of(s, sb.sweep_list[k]));
    end

    foreach (sb.sweep_list[k]) reg_write(addr_of(8, sb.sweep_list[k]), sb.register_reset(sb.sweep_list[k]));
  endtask

  task automatic table_sweep();
    // Pattern entries, the unmapped offsets next to them, and a commit from staging alone
    for (int e = 0; e < sb.segments; e++) begin
      for (int w = 0; w < 3; w++) reg_write(addr_of(8, OFF_LIN + 4 * e + w), sb.table_word(e, w));
    end
    for (int e = 0; e < 24; e++) reg_write(addr_of(8, OFF_GAIN + e), sb.gain_word(e));
    sb.plan_table_aliases();
    foreach (sb.alias_offset[i]) reg_write(addr_of(8, sb.alias_offset[i]), sb.alias_value[i]);
    reg_write(addr_of(8, OFF_LIN + 4 + 2), sb.table_word(1, 2));

    // Every word of every entry on every slice, word 2 first so that a read which
    // commits shows in the words after it
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < sb.segments; e++) begin
        reg_read(addr_of(s, OFF_LIN + 4 * e + 2));
        reg_read(addr_of(s, OFF_LIN + 4 * e + 0));
        reg_read(addr_of(s, OFF_LIN + 4 * e + 1));
      end
      reg_read(addr_of(s, OFF_LIN + 2));
      for (int e = 0; e < 24; e++) reg_read(addr_of(s, OFF_GAIN + e));
      reg_read(addr_of(s, OFF_GAIN));
    end

    // Reads of words 0 and 1 must leave the staging register alone
    reg_write(addr_of(8, OFF_LIN + 4 + 2), sb.table_word(1, 2));
    for (int s = 0; s < SLICES; s++) begin
      reg_read(addr_of(s, OFF_LIN + 4 + 0));
      reg_read(addr_of(s, OFF_LIN + 4 + 1));
    end

    // Frames through the pattern tables reach every clamp of the curve and the gain
    for (int mode = 0; mode < 2; mode++) begin
      for (int s = 0; s < SLICES; s++) wait_armed(s);
      reg_write(addr_of(8, OFF_MODE), mode);
      reg_write(addr_of(8, OFF_CTRL), 32'h101);
      for (int s = 0; s < SLICES; s++) begin
        sb.build_frame(96, 2, GAP_RANDOM, 4, 1, 0, 1);
        send(s);
      end
      for (int s = 0; s < SLICES; s++) wait_sent(s);
    end
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    reg_write(addr_of(8, OFF_MODE), 0);
    reg_write(addr_of(8, OFF_CTRL), 32'h101);
    load_table(8, 0);
    load_gains(8);
  endtask

  // ---------------------------------------------------------------------------
  // Run: register map and slice enables
  // ---------------------------------------------------------------------------

  task automatic run_regmap();
    setup(0, 1);

    // Reset values, then write and read back every shadowed register of one slice
    reg_read(addr_of(15, TOP_OFF_ID));
    reg_read(addr_of(15, TOP_OFF_ENABLE));
    reg_read(addr_of(15, TOP_OFF_SCRATCH));
    reg_read(addr_of(15, TOP_OFF_STATUS));
    for (int off = 0; off < 'h40; off++) reg_read(addr_of(3, off));
    for (int i = 0; i < SHADOW_REGS; i++) begin
      if (shadow_unit(i) != UNIT_NONE) begin
        reg_write(addr_of(3, OFF_SHADOW + i), 32'hFFFF_FFFF);
        reg_read(addr_of(3, OFF_SHADOW + i));
        reg_write(addr_of(3, OFF_SHADOW + i), shadow_reset(i));
      end
    end
    reg_write(addr_of(3, OFF_CTRL), 32'hFFFF_FEFF);
    reg_read(addr_of(3, OFF_CTRL));
    reg_write(addr_of(3, OFF_GAMUT_TOL), 32'hFFFF_0010);
    reg_read(addr_of(3, OFF_GAMUT_TOL));

    // Errors: unmapped offsets and targets, read-only writes, table bounds
    reg_write(addr_of(3, OFF_STATUS), 1);
    reg_write(addr_of(15, TOP_OFF_ID), 1);
    reg_write(addr_of(15, TOP_OFF_STATUS), 1);
    reg_read(addr_of(15, 4));
    reg_read(addr_of(15, 'hFFF));
    for (int t = 9; t < 15; t++) reg_read(addr_of(t, 0));
    reg_write(addr_of(12, 0), 0);
    reg_read(addr_of(8, OFF_CTRL));
    reg_write(addr_of(8, 'h028), 0);
    reg_read(addr_of(1, 'h03C));
    reg_read(addr_of(1, 'h100));
    reg_read(addr_of(1, OFF_LIN + 3));
    reg_read(addr_of(1, OFF_LIN + 4 * sb.segments));
    reg_write(addr_of(1, OFF_LIN + 4 * sb.segments + 2), 0);
    reg_read(addr_of(1, OFF_LIN + 4 * 63 + 2));
    reg_read(addr_of(1, OFF_LIN + 4 * (sb.segments - 1) + 2));
    reg_read(addr_of(1, OFF_GAIN + 23));
    reg_read(addr_of(1, OFF_GAIN + 24));
    reg_write(addr_of(1, OFF_GAIN + 31), 0);
    reg_read(addr_of(1, 'h700));
    reg_write(addr_of(15, TOP_OFF_SCRATCH), 32'hA5A5_5A5A);
    reg_read(addr_of(15, TOP_OFF_SCRATCH));

    // Table word 2 alone commits the staged words
    reg_write(addr_of(6, OFF_LIN + 0), 32'h00AB_CDEF);
    reg_write(addr_of(6, OFF_LIN + 1), 32'h0123_4567);
    reg_write(addr_of(6, OFF_LIN + 4 * 5 + 2), 32'h000F_0F0F);
    reg_read(addr_of(6, OFF_LIN + 4 * 5 + 0));
    reg_read(addr_of(6, OFF_LIN + 4 * 5 + 1));
    reg_read(addr_of(6, OFF_LIN + 4 * 5 + 2));
    reg_read(addr_of(6, OFF_LIN + 0));
    load_table(6, 0);

    // Frame number wrap: 65,536 frame starts, all but two skipped behind a held record,
    // sent during the register sweep. The pixel is peak white, which uses only the last
    // linearizer entry, and no sweep write commits that entry.
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    sb.ro_ready_mode = 2;
    sb.build_frame(16, 1, GAP_NONE, 0, 1, 0, 1);
    for (int s = 0; s < SLICES; s++) send(s);
    wait_published();
    sb.build_frame(1, 1, GAP_NONE, 0, 2, sb.gray(3900), 1);
    for (int s = 0; s < SLICES; s++) begin
      repeat (65536 - sb.frame_no[s]) send(s);
    end
    register_sweep();
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    sb.ro_ready_mode = 0;
    drain_all(40000);
    for (int s = 0; s < SLICES; s++) begin
      wait_armed(s);
      status_read(s, 4);
    end
    // A frame of one pixel, which ends as it starts
    for (int s = 0; s < SLICES; s++) send(s);
    drain_all(40000);

    table_sweep();

    // Disabled slices: access errors, no output, all-slice writes skip them
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    reg_write(addr_of(15, TOP_OFF_ENABLE), 32'h0000_00DB);
    reg_read(addr_of(2, OFF_CTRL));
    reg_write(addr_of(5, OFF_GAMUT_TOL), 9);
    reg_write(addr_of(8, OFF_GAMUT_TOL), 33);
    reg_read(addr_of(15, TOP_OFF_ENABLE));
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      sb.build_frame(80, 2, GAP_RANDOM, 4, 1, 0, 1);
      send(s);
    end
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    for (int s = 0; s < SLICES; s++) if (sb.slice_en[s]) wait_armed(s);
    wait_cycles(40);
    reg_write(addr_of(15, TOP_OFF_ENABLE), 0);
    reg_write(addr_of(8, OFF_GAMUT_TOL), 1);
    reg_write(addr_of(15, TOP_OFF_ENABLE), 32'hFF);
    wait_cycles(20);
    reg_read(addr_of(2, OFF_GAMUT_TOL));
    reg_read(addr_of(5, OFF_GAMUT_TOL));
    reg_read(addr_of(0, OFF_GAMUT_TOL));
    for (int s = 0; s < SLICES; s++) reg_read(addr_of(s, OFF_STATUS));
    start_frames(72, 2);
    drain_all(60000);
    reg_read(addr_of(15, TOP_OFF_STATUS));
    for (int s = 0; s < SLICES; s++) reg_read(addr_of(s, OFF_STATUS));
  endtask

  // ---------------------------------------------------------------------------
  // Run: reference-model vectors
  // ---------------------------------------------------------------------------

  task automatic replay_case(string name);
    int lines = 0;
    for (int i = 0; i < 4096; i++)  vec_cfg[i] = '0;
    for (int i = 0; i < 65536; i++) vec_pix[i] = '1;
    for (int i = 0; i < 16384; i++) vec_fc[i]  = '1;
    for (int i = 0; i < 16384; i++) vec_rec[i] = '1;
    $readmemh({"tests/cases/", name, ".cfg.hex"}, vec_cfg);
    $readmemh({"tests/cases/", name, ".pix.hex"}, vec_pix);
    $readmemh({"tests/cases/", name, ".fc.hex"}, vec_fc);
    $readmemh({"tests/cases/", name, ".rec.hex"}, vec_rec);
    vec_fc_total = 0;
    while (vec_fc[vec_fc_total] !== '1 && vec_fc_total < 16383) vec_fc_total++;
    vec_records = 0;
    while (vec_rec[vec_records * RECORD_BEATS] !== '1 && (vec_records + 1) * RECORD_BEATS < 16384) vec_records++;
    if (vec_cfg[0][55:52] == 0 || vec_fc_total == 0 || vec_records == 0) sb.fail($sformatf("vectors: case %s not found or empty", name));
    $display("NOTE case %s: %0d outputs, %0d records", name, vec_fc_total, vec_records);

    judging = 0;
    power_up();
    probe_segments();
    for (int i = 0; i < 4096 && vec_cfg[i][55:52] != 0; i++) begin
      logic [55:0] word = vec_cfg[i];
      reg_handshake(word[55:52] == 1, int'(word[47:32]), int'(word[31:0]), ANSWER_EXACT, 0);
      if (last_err != word[48]) begin
        sb.fail($sformatf("vectors: access %0d cfg_err %0d, vector %0d", i, last_err, word[48]));
      end else if (word[55:52] == 2 && !last_err && last_rdata != word[31:0]) begin
        sb.fail($sformatf("vectors: access %0d cfg_rdata %08h, vector %08h", i, last_rdata, word[31:0]));
      end
    end
    for (int s = 0; s < SLICES; s++) wait_armed(s);
    wait_cycles(200);

    @(negedge clk);
    vec_start = cyc + 1;
    for (int s = 0; s < SLICES; s++) begin
      vec_fc_pos[s]   = 0;
      vec_rec_pos[s]  = 0;
      vec_meta_pos[s] = 0;
    end
    vec_beat   = 0;
    vec_active = 1;
    while (vec_pix[lines] !== 32'hFFFF_FFFF && lines < 65535) begin
      for (int s = 0; s < SLICES; s++) sb.stim[s].push_back(int'(vec_pix[lines][28:0]));
      lines++;
    end
    for (int s = 0; s < SLICES; s++) wait_sent(s);
    drain_all(80000);
    vec_active = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (vec_fc_pos[s] != vec_fc_total) sb.fail($sformatf("vectors: slice %0d gave %0d of %0d outputs", s, vec_fc_pos[s], vec_fc_total));
      if (vec_rec_pos[s] != vec_records) sb.fail($sformatf("vectors: slice %0d gave %0d of %0d records", s, vec_rec_pos[s], vec_records));
      if (vec_meta_pos[s] != vec_records) sb.fail($sformatf("vectors: slice %0d gave %0d of %0d metadata pulses", s, vec_meta_pos[s], vec_records));
    end
  endtask

  task automatic run_vectors();
    replay_case("pq_bars");
    replay_case("hlg_gray_red");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    read_options();
    sb.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(sb.rnd(2));
    $display("NOTE run %s seed %0d core period %0.4f ns register period %0.3f ns",
             test_name, seed, core_period, reg_period);
    case (test_name)
      "workload":   run_workload();
      "random":     run_random();
      "hazards":    run_hazards();
      "bars":       run_bars();
      "readout":    run_readout();
      "config":     run_config();
      "resets":     run_resets();
      "minreset":   run_minreset();
      "saturation": run_saturation();
      "hlg":        run_hlg();
      "regmap":     run_regmap();
      "vectors":    run_vectors();
      default:      sb.fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(10);
    finished = 1;
    if (sb.latency_seen >= 0) $display("FIGURE pixel_latency_cycles %0d", sb.latency_seen);
    else sb.fail("no pixel came out, latency not measured");
    if (sb.flat_rate > 0.0) $display("FIGURE flat_field_gpix_per_s %0.4f", sb.flat_rate);
    $display("NOTE %0d cycles, %0d pixels, %0d register accesses, %0d records, %0d metadata pulses checked",
             cyc, sb.pixels_checked, sb.accesses, sb.records_seen, sb.meta_checked);
    $display("NOTE open choices: %0d apply at a frame start, %0d register values, %0d timed writes; %0d skipped flags, %0d changed flags",
             sb.open_token, sb.open_register, sb.open_timed, sb.skipped_seen, sb.changed_seen);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", sb.errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    read_options();
    #(1_000_000.0);
    sb.fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
