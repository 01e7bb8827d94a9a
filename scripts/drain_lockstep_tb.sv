`timescale 1ns / 1ps

module drain_lockstep_tb;
  import cfm_pkg::*;

  localparam real PERIOD = 7.5;

  logic                   clk_core = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [QUAD_CHAINS-1:0] scan_in = '0;
  logic [4*CAP_W-1:0]     dev_cap = '0;
  logic [31:0]            exp_data = '0;
  logic [31:0]            exp_mask = '0;
  logic [27:0]            exp_addr = '0;
  logic                   exp_valid = 1'b0;
  logic [3:0]             cfg_dev_enable = '0;
  logic [3:0]             cfg_hold_react = '0;
  logic                   drn_credit = 1'b0;

  // outputs of release 2.1 and of the present partition
  logic [QUAD_CHAINS-1:0] release_scan_out, present_scan_out;
  logic [3:0]             release_dev_hold, present_dev_hold;
  logic                   release_drn_valid, present_drn_valid;
  logic [1:0]             release_drn_dev, present_drn_dev;
  logic [59:0]            release_drn_data, present_drn_data;
  logic [3:0]             release_evt_fail, present_evt_fail;
  logic [3:0]             release_evt_drop, present_evt_drop;
  logic [3:0]             release_evt_skip, present_evt_skip;
  logic                   release_evt_busy, present_evt_busy;

  release_cfm_quad u_release (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out),
    .dev_cap        (dev_cap),
    .dev_hold       (release_dev_hold),
    .exp_data       (exp_data),
    .exp_mask       (exp_mask),
    .exp_addr       (exp_addr),
    .exp_valid      (exp_valid),
    .cfg_dev_enable (cfg_dev_enable),
    .cfg_hold_react (cfg_hold_react),
    .drn_valid      (release_drn_valid),
    .drn_dev        (release_drn_dev),
    .drn_data       (release_drn_data),
    .drn_credit     (drn_credit),
    .evt_fail       (release_evt_fail),
    .evt_drop       (release_evt_drop),
    .evt_skip       (release_evt_skip),
    .evt_busy       (release_evt_busy)
  );

  cfm_quad u_present (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (present_scan_out),
    .dev_cap        (dev_cap),
    .dev_hold       (present_dev_hold),
    .exp_data       (exp_data),
    .exp_mask       (exp_mask),
    .exp_addr       (exp_addr),
    .exp_valid      (exp_valid),
    .cfg_dev_enable (cfg_dev_enable),
    .cfg_hold_react (cfg_hold_react),
    .drn_valid      (present_drn_valid),
    .drn_dev        (present_drn_dev),
    .drn_data       (present_drn_data),
    .drn_credit     (drn_credit),
    .evt_fail       (present_evt_fail),
    .evt_drop       (present_evt_drop),
    .evt_skip       (present_evt_skip),
    .evt_busy       (present_evt_busy)
  );

  always #(PERIOD / 2) clk_core = !clk_core;

  // run length and patterns
  int unsigned cycles = 40000;
  int unsigned seed;

  typedef enum {SPREAD, HOTSPOT, ALL_FAIL, QUIET} pattern_t;

  pattern_t    pattern;
  int unsigned pattern_left;
  int unsigned hot_device;
  int unsigned fail_percent;
  int unsigned credit_percent;
  int unsigned credit_stall;
  int unsigned reset_gap;
  int unsigned owed;
  logic [31:0] exp_ahead;

  // counts
  longint unsigned cycle;
  int unsigned     resets;
  int unsigned     priority_reads;
  int unsigned     priority_blocks;
  int unsigned     records;
  int unsigned     mismatches;

  task automatic compare(string port, logic [127:0] release_value, logic [127:0] present_value);
    if (release_value !== present_value) begin
      $display("LOCKSTEP FAIL seed %0d cycle %0d port %s: release 2.1 %0h, present %0h",
               seed, cycle, port, release_value, present_value);
      mismatches++;
    end
  endtask

  // slow credit returns let the rings fill, which starves the drain
  task automatic choose_pattern();
    int unsigned draw;
    draw = $urandom_range(9);
    pattern = (draw < 3) ? SPREAD : (draw < 6) ? HOTSPOT : (draw < 9) ? ALL_FAIL : QUIET;
    pattern_left = $urandom_range(200, 3000);
    hot_device   = $urandom_range(QUAD_DEV - 1);
    case (pattern)
      SPREAD:   fail_percent = $urandom_range(20, 90);
      HOTSPOT:  fail_percent = $urandom_range(0, 10);
      ALL_FAIL: fail_percent = 100;
      QUIET:    fail_percent = $urandom_range(0, 3);
    endcase
    credit_percent = ($urandom_range(3) == 0) ? $urandom_range(5, 40) : $urandom_range(80, 100);
  endtask

  // the next word's expected data is drawn a cycle early, because the
  // channels compare each capture word with the expected word of the cycle after.
  task automatic drive();
    logic [31:0] exp_next;
    exp_next = $urandom;
    exp_data = exp_ahead;
    exp_mask = ($urandom_range(9) == 0) ? $urandom : '1;
    exp_addr = $urandom;
    exp_valid = $urandom_range(99) < 95;
    for (int d = 0; d < QUAD_DEV; d++) begin
      bit fail;
      fail = (pattern == HOTSPOT && d == hot_device) ? ($urandom_range(99) < 97)
                                                     : ($urandom_range(99) < fail_percent);
      dev_cap[d*CAP_W +: CAP_W] = fail ? exp_next ^ ($urandom | 32'h1) : exp_next;
    end
    exp_ahead = exp_next;
    if ($urandom_range(999) == 0) cfg_dev_enable = $urandom;
    if ($urandom_range(999) == 0) cfg_hold_react = $urandom;
    scan_in = $urandom;

    // credits go back one at a time for records taken from drn_*, with stalls
    if (credit_stall > 0) begin
      credit_stall--;
      drn_credit = 1'b0;
    end else begin
      if ($urandom_range(499) == 0) credit_stall = $urandom_range(10, 200);
      drn_credit = owed > 0 && $urandom_range(99) < credit_percent;
    end
    if (drn_credit) owed--;

    if (pattern_left == 0) choose_pattern();
    else pattern_left--;
  endtask

  task automatic reset_both();
    rst_core_n   = 1'b0;
    drn_credit   = 1'b0;
    owed         = 0;
    credit_stall = 0;
    repeat ($urandom_range(1, 4)) @(negedge clk_core);
    #($urandom_range(1, 6));
    rst_core_n = 1'b1;
    reset_gap  = $urandom_range(500, 8000);
    resets++;
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cfg_dev_enable = '1;
    cfg_hold_react = $urandom;
    exp_ahead      = $urandom;
    choose_pattern();
    reset_both();

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);

      // ports of both, settled since the last edge
      compare("scan_out", release_scan_out, present_scan_out);
      compare("dev_hold", release_dev_hold, present_dev_hold);
      compare("drn_valid", release_drn_valid, present_drn_valid);
      compare("drn_dev", release_drn_dev, present_drn_dev);
      compare("drn_data", release_drn_data, present_drn_data);
      compare("evt_fail", release_evt_fail, present_evt_fail);
      compare("evt_drop", release_evt_drop, present_evt_drop);
      compare("evt_skip", release_evt_skip, present_evt_skip);
      compare("evt_busy", release_evt_busy, present_evt_busy);
      if (mismatches > 0) break;

      // the drain's priority reads in the coming edge, from release 2.1's choice
      if (rst_core_n && |u_release.u_drain.starving) begin
        priority_reads++;
        if (|(u_release.u_drain.priority_bank & u_release.u_drain.bank_request))
          priority_blocks++;
      end
      if (release_drn_valid) begin
        owed++;
        records++;
      end

      if (reset_gap == 0) begin
        reset_both();
      end else begin
        reset_gap--;
        drive();
      end
    end

    if (mismatches == 0 && priority_reads > 0) begin
      $display("LOCKSTEP PASS seed %0d: %0d cycles, %0d resets, %0d records, %0d drain priority reads, %0d of them on a bank a writer requested",
               seed, cycle, resets, records, priority_reads, priority_blocks);
    end else if (mismatches == 0) begin
      $display("LOCKSTEP FAIL seed %0d: no drain priority read in %0d cycles", seed, cycle);
    end
    $finish;
  end

endmodule
