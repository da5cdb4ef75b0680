// -----------------------------------------------------------------------------
// hga_reg_hold_tb.sv : register port of hga_top with the request held after
// the acknowledge
// -----------------------------------------------------------------------------
//
// Interface, section 7.1: the block raises cfg_ack with cfg_err and cfg_rdata
// and holds all three while cfg_ack is high, and lowers cfg_ack only after the
// master has lowered cfg_req. A master may keep cfg_req high for as long as it
// likes after it sees cfg_ack. This bench keeps it high for 0 to 8 reg_clk
// cycles after cfg_ack and fails the run when, before cfg_req falls:
//   * cfg_ack falls,
//   * cfg_err or cfg_rdata changes,
// and, at any time:
//   * cfg_ack rises while cfg_req is low,
//   * an answer differs from the register map of interface section 5.2 and
//     5.3, or cfg_rdata is not 0 on a write or an error (section 7.1),
//   * cfg_ack does not rise within 400 reg_clk cycles of cfg_req, or does not
//     fall within 400 reg_clk cycles of cfg_req falling.
//
// Accesses: writes and reads of the top's SCRATCH, a read of the top's ID,
// reads and writes of a slice's GAMUT_TOL, a read of top offset 0x004 and a
// write of ID (both answered with cfg_err). A write read back after its held
// access shows that the access landed once with its own data.
//
// The bench prints one ERROR line a failure and ends with
// "PASS hga_reg_hold_tb" or "FAIL hga_reg_hold_tb".

module hga_reg_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9412;
  localparam real REG_PERIOD  = 10.0;
  localparam int  WAIT_LIMIT  = 400;
  localparam int  MAX_HOLD    = 8;

  localparam int  TOP         = 15;
  localparam int  TOP_ID      = 'h000;
  localparam int  TOP_SCRATCH = 'h002;
  localparam int  ID_VALUE    = 32'h4847_4131;
  localparam int  GAMUT_TOL   = 'h002;
  localparam int  TOL_RESET   = 16;

  // ---------------------------------------------------------------------------
  // Clocks: core_clk at the standard grade, reg_clk at 100 MHz, unrelated
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #(1.0);
    forever begin
      clk = 1'b1;
      #(0.471);
      clk = 1'b0;
      #(CORE_PERIOD - 0.471);
    end
  end

  initial begin
    #(3.3);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test: the pixel, readout and scan inputs stay idle
  // ---------------------------------------------------------------------------

  logic          rst_n     = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic          cfg_req   = 1'b0;
  logic          cfg_we    = 1'b0;
  logic [15:0]   cfg_addr  = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic          cfg_err;
  logic [31:0]   cfg_rdata;
  logic [7:0]    fc_valid;
  logic [255:0]  fc_data;
  logic          ro_valid;
  logic [127:0]  ro_data;
  logic          ro_last;
  logic [2:0]    ro_slice;
  logic [7:0]    meta_valid;
  logic [127:0]  meta_maxcll;
  logic [127:0]  meta_maxfall;
  logic [35:0]   scan_out;

  hga_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .pix_valid    (8'h00),
    .pix_data     (224'h0),
    .fc_valid     (fc_valid),
    .fc_data      (fc_data),
    .ro_valid     (ro_valid),
    .ro_ready     (1'b1),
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
    .scan_en      (1'b0),
    .scan_in      (36'h0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  int errors   = 0;
  int accesses = 0;
  int held     = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // cfg_ack rises only for a request (section 7.1, phase 2)
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_rst_n && rst_n && cfg_ack === 1'b1 && ack_before === 1'b0 && req_before !== 1'b1) begin
      fail("cfg_ack rose while cfg_req was low");
    end
    ack_before <= cfg_ack;
    req_before <= cfg_req;
  end

  function automatic int addr_of(int target, int offset);
    return (target << 12) | offset;
  endfunction

  // ---------------------------------------------------------------------------
  // One access. The master drives at reg_clk's falling edge and samples there.
  // hold: reg_clk cycles for which cfg_req stays high after cfg_ack is seen.
  // ---------------------------------------------------------------------------

  task automatic access(input bit we, input int addr, input int wdata, input bit exp_err,
                        input int exp_rdata, input int hold);
    int          waited;
    bit          held_err;
    logic [31:0] held_rdata;
    string       what;
    what = $sformatf("%s %04h (hold %0d)", we ? "write" : "read", addr, hold);
    @(negedge reg_clk);
    if (cfg_ack) fail($sformatf("%s: cfg_ack high before cfg_req was raised", what));
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = 16'(addr);
    // A read carries the complement of its expected answer, which must not land
    cfg_wdata = we ? wdata : ~exp_rdata;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!cfg_ack && waited < WAIT_LIMIT);
    accesses++;
    if (!cfg_ack) begin
      fail($sformatf("%s: no cfg_ack in %0d reg_clk cycles", what, WAIT_LIMIT));
    end else begin
      if (cfg_err !== exp_err) begin
        fail($sformatf("%s: cfg_err %b, expected %0d", what, cfg_err, exp_err));
      end
      if (cfg_rdata !== 32'(exp_rdata)) begin
        fail($sformatf("%s: cfg_rdata %08h, expected %08h", what, cfg_rdata, 32'(exp_rdata)));
      end
      held_err   = cfg_err;
      held_rdata = cfg_rdata;
      for (int h = 1; h <= hold; h++) begin
        @(negedge reg_clk);
        held++;
        if (cfg_ack !== 1'b1) begin
          fail($sformatf("%s: cfg_ack fell with cfg_req held high, %0d cycles after it was seen", what, h));
          break;
        end
        if (cfg_err !== held_err || cfg_rdata !== held_rdata) begin
          fail($sformatf("%s: answer changed while cfg_ack was high (err %b rdata %08h, then err %b rdata %08h)",
                         what, held_err, held_rdata, cfg_err, cfg_rdata));
          break;
        end
      end
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < WAIT_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("%s: cfg_ack still high %0d cycles after cfg_req fell", what, WAIT_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int scratch;
    int tol;

    // Both resets together, then the core, then the register port
    repeat (6) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    // Unheld accesses first: the reset values
    access(0, addr_of(TOP, TOP_ID), 0, 0, ID_VALUE, 0);
    access(0, addr_of(TOP, TOP_SCRATCH), 0, 0, 0, 0);
    access(0, addr_of(3, GAMUT_TOL), 0, 0, TOL_RESET, 0);

    scratch = 0;
    tol     = TOL_RESET;
    for (int hold = 0; hold <= MAX_HOLD; hold++) begin
      // Top register: a held write, then an unheld and a held read of it
      access(1, addr_of(TOP, TOP_SCRATCH), 32'h3C3C_0000 + hold, 0, 0, hold);
      scratch = 32'h3C3C_0000 + hold;
      access(0, addr_of(TOP, TOP_SCRATCH), 0, 0, scratch, 0);
      access(0, addr_of(TOP, TOP_SCRATCH), 0, 0, scratch, hold);
      access(0, addr_of(TOP, TOP_ID), 0, 0, ID_VALUE, hold);
      // Slice register, through the core domain
      access(1, addr_of(3, GAMUT_TOL), 0, 0, 0, hold);
      access(1, addr_of(3, GAMUT_TOL), 16'h0100 + hold, 0, 0, hold);
      tol = 16'h0100 + hold;
      access(0, addr_of(3, GAMUT_TOL), 0, 0, tol, hold);
      // Error answers: an unlisted top offset, and a write to ID
      access(0, addr_of(TOP, 'h004), 0, 1, 0, hold);
      access(1, addr_of(TOP, TOP_ID), 32'h0BAD_0BAD, 1, 0, hold);
      // Neither error answer had an effect
      access(0, addr_of(TOP, TOP_ID), 0, 0, ID_VALUE, 0);
      access(0, addr_of(TOP, TOP_SCRATCH), 0, 0, scratch, 0);
    end

    repeat (4) @(negedge reg_clk);
    $display("NOTE %0d accesses, %0d reg_clk cycles with cfg_req held after cfg_ack", accesses, held);
    if (errors == 0 && accesses > 0 && held > 0) begin
      $display("PASS hga_reg_hold_tb");
    end else begin
      $display("FAIL hga_reg_hold_tb: %0d errors", errors);
    end
    $finish;
  end

  // A hang is a failure
  initial begin
    #(2_000_000.0);
    fail("time-out at 2 ms");
    $display("FAIL hga_reg_hold_tb: %0d errors", errors);
    $finish;
  end

endmodule
