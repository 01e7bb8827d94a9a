module cfm_top
  import cfm_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_cfg,
  input  logic                   clk_up,
  input  logic                   scan_clk,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   rst_up_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [NUM_DEV*CAP_W-1:0] dev_cap,
  output logic [NUM_DEV-1:0]     dev_hold,
  input  logic [CAP_W-1:0]       exp_data,
  input  logic [CAP_W-1:0]       exp_mask,
  input  logic [ADDR_W-1:0]      exp_addr,
  input  logic                   exp_valid,
  output logic [UP_W-1:0]        up_data,
  output logic                   up_valid,
  input  logic                   up_ready,
  input  logic [REG_AW-1:0]      axil_awaddr,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [REG_AW-1:0]      axil_araddr,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready
);

  // clocks
  logic                      core_clk;
  logic                      cfg_clk;
  logic                      up_clk;
  logic [NUM_QUAD-1:0]       quad_clk;

  // resets
  logic                      core_rst_async_n;
  logic                      core_rst_sync_n;
  logic                      cfg_rst_async_n;
  logic                      cfg_rst_sync_n;
  logic                      up_rst_async_n;

  // expected stream
  logic [NUM_QUAD*CAP_W-1:0]  quad_exp_data;
  logic [NUM_QUAD*CAP_W-1:0]  quad_exp_mask;
  logic [NUM_QUAD*ADDR_W-1:0] quad_exp_addr;
  logic [NUM_QUAD-1:0]        quad_exp_valid;

  // partition outputs
  logic [NUM_QUAD-1:0]       drn_valid;
  logic [NUM_QUAD*2-1:0]     drn_dev;
  logic [NUM_QUAD*REC_W-1:0] drn_data;
  logic [NUM_QUAD-1:0]       drn_credit;
  logic [NUM_DEV-1:0]        evt_fail;
  logic [NUM_DEV-1:0]        evt_drop;
  logic [NUM_DEV-1:0]        evt_skip;
  logic [NUM_QUAD-1:0]       evt_busy;
  logic [NUM_QUAD-1:0]       drain_busy;

  // configuration
  logic [NUM_DEV-1:0]        cfg_dev_enable;
  logic [HOLD_REACT_W-1:0]   cfg_hold_react;
  logic [NUM_DEV-1:0]        dev_enable;
  logic [HOLD_REACT_W-1:0]   hold_react;
  logic                      write_strobe;
  logic [REG_AW-3:0]         write_word;
  logic [31:0]               write_data;
  logic [3:0]                write_bytes;

  // upload path
  logic                      fifo_push;
  logic [UP_W-1:0]           fifo_data;
  logic                      fifo_ready;
  logic                      fifo_full;
  logic                      fifo_restarting;
  logic [FIFO_PTR_W-1:0]     accepted_inc;
  logic                      discard_valid;
  logic [FIFO_PTR_W-1:0]     discard_amount;
  logic                      fetch;
  logic                      fetch_ok;
  logic [UP_W-1:0]           fetch_data;
  logic                      fetch_halt;
  logic                      fetch_flush;
  logic                      offered;
  logic                      taken;

  // counters
  logic [NUM_DEV*32-1:0]     fail_count;
  logic [NUM_DEV*32-1:0]     drop_count;
  logic [NUM_DEV*32-1:0]     skip_count;
  logic [31:0]               upload_count;
  logic [31:0]               discard_count;
  logic [NUM_DEV-1:0]        drop_sticky;
  logic [NUM_QUAD+1:0]       status;
  logic                      fifo_full_seen;

  // own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  cfm_clock_root u_clock_root (
    .clk_core_pin (clk_core),
    .clk_cfg_pin  (clk_cfg),
    .clk_up_pin   (clk_up),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_core_n   (core_rst_async_n),
    .dev_enable   (dev_enable),
    .quad_busy    (evt_busy),
    .drain_busy   (drain_busy),
    .clk_core     (core_clk),
    .clk_quad     (quad_clk),
    .clk_cfg      (cfg_clk),
    .clk_up       (up_clk)
  );

  cfm_reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  cfm_reset_sync u_rst_cfg (
    .clk         (cfg_clk),
    .rst_pin_n   (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_async_n (cfg_rst_async_n),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  cfm_reset_sync u_rst_up (
    .clk         (up_clk),
    .rst_pin_n   (rst_up_n),
    .test_mode   (test_mode),
    .rst_async_n (up_rst_async_n),
    .rst_sync_n  ()
  );

  cfm_bcast u_bcast (
    .clk            (core_clk),
    .rst_n          (core_rst_async_n),
    .exp_data       (exp_data),
    .exp_mask       (exp_mask),
    .exp_addr       (exp_addr),
    .exp_valid      (exp_valid),
    .quad_exp_data  (quad_exp_data),
    .quad_exp_mask  (quad_exp_mask),
    .quad_exp_addr  (quad_exp_addr),
    .quad_exp_valid (quad_exp_valid)
  );

  // partitions
  cfm_quad u_quad0 (
    .clk_core       (quad_clk[0]),
    .rst_core_n     (core_rst_async_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 0*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 0*QUAD_CHAINS +: QUAD_CHAINS]),
    .dev_cap        (dev_cap[0*QUAD_DEV*CAP_W +: QUAD_DEV*CAP_W]),
    .dev_hold       (dev_hold[0*QUAD_DEV +: QUAD_DEV]),
    .exp_data       (quad_exp_data[0*CAP_W +: CAP_W]),
    .exp_mask       (quad_exp_mask[0*CAP_W +: CAP_W]),
    .exp_addr       (quad_exp_addr[0*ADDR_W +: ADDR_W]),
    .exp_valid      (quad_exp_valid[0]),
    .cfg_dev_enable (dev_enable[0*QUAD_DEV +: QUAD_DEV]),
    .cfg_hold_react (hold_react),
    .drn_valid      (drn_valid[0]),
    .drn_dev        (drn_dev[0*2 +: 2]),
    .drn_data       (drn_data[0*REC_W +: REC_W]),
    .drn_credit     (drn_credit[0]),
    .evt_fail       (evt_fail[0*QUAD_DEV +: QUAD_DEV]),
    .evt_drop       (evt_drop[0*QUAD_DEV +: QUAD_DEV]),
    .evt_skip       (evt_skip[0*QUAD_DEV +: QUAD_DEV]),
    .evt_busy       (evt_busy[0])
  );

  cfm_quad u_quad1 (
    .clk_core       (quad_clk[1]),
    .rst_core_n     (core_rst_async_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 1*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 1*QUAD_CHAINS +: QUAD_CHAINS]),
    .dev_cap        (dev_cap[1*QUAD_DEV*CAP_W +: QUAD_DEV*CAP_W]),
    .dev_hold       (dev_hold[1*QUAD_DEV +: QUAD_DEV]),
    .exp_data       (quad_exp_data[1*CAP_W +: CAP_W]),
    .exp_mask       (quad_exp_mask[1*CAP_W +: CAP_W]),
    .exp_addr       (quad_exp_addr[1*ADDR_W +: ADDR_W]),
    .exp_valid      (quad_exp_valid[1]),
    .cfg_dev_enable (dev_enable[1*QUAD_DEV +: QUAD_DEV]),
    .cfg_hold_react (hold_react),
    .drn_valid      (drn_valid[1]),
    .drn_dev        (drn_dev[1*2 +: 2]),
    .drn_data       (drn_data[1*REC_W +: REC_W]),
    .drn_credit     (drn_credit[1]),
    .evt_fail       (evt_fail[1*QUAD_DEV +: QUAD_DEV]),
    .evt_drop       (evt_drop[1*QUAD_DEV +: QUAD_DEV]),
    .evt_skip       (evt_skip[1*QUAD_DEV +: QUAD_DEV]),
    .evt_busy       (evt_busy[1])
  );

  cfm_quad u_quad2 (
    .clk_core       (quad_clk[2]),
    .rst_core_n     (core_rst_async_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 2*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 2*QUAD_CHAINS +: QUAD_CHAINS]),
    .dev_cap        (dev_cap[2*QUAD_DEV*CAP_W +: QUAD_DEV*CAP_W]),
    .dev_hold       (dev_hold[2*QUAD_DEV +: QUAD_DEV]),
    .exp_data       (quad_exp_data[2*CAP_W +: CAP_W]),
    .exp_mask       (quad_exp_mask[2*CAP_W +: CAP_W]),
    .exp_addr       (quad_exp_addr[2*ADDR_W +: ADDR_W]),
    .exp_valid      (quad_exp_valid[2]),
    .cfg_dev_enable (dev_enable[2*QUAD_DEV +: QUAD_DEV]),
    .cfg_hold_react (hold_react),
    .drn_valid      (drn_valid[2]),
    .drn_dev        (drn_dev[2*2 +: 2]),
    .drn_data       (drn_data[2*REC_W +: REC_W]),
    .drn_credit     (drn_credit[2]),
    .evt_fail       (evt_fail[2*QUAD_DEV +: QUAD_DEV]),
    .evt_drop       (evt_drop[2*QUAD_DEV +: QUAD_DEV]),
    .evt_skip       (evt_skip[2*QUAD_DEV +: QUAD_DEV]),
    .evt_busy       (evt_busy[2])
  );

  cfm_quad u_quad3 (
    .clk_core       (quad_clk[3]),
    .rst_core_n     (core_rst_async_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_CHAINS + 3*QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out       (scan_out[TOP_CHAINS + 3*QUAD_CHAINS +: QUAD_CHAINS]),
    .dev_cap        (dev_cap[3*QUAD_DEV*CAP_W +: QUAD_DEV*CAP_W]),
    .dev_hold       (dev_hold[3*QUAD_DEV +: QUAD_DEV]),
    .exp_data       (quad_exp_data[3*CAP_W +: CAP_W]),
    .exp_mask       (quad_exp_mask[3*CAP_W +: CAP_W]),
    .exp_addr       (quad_exp_addr[3*ADDR_W +: ADDR_W]),
    .exp_valid      (quad_exp_valid[3]),
    .cfg_dev_enable (dev_enable[3*QUAD_DEV +: QUAD_DEV]),
    .cfg_hold_react (hold_react),
    .drn_valid      (drn_valid[3]),
    .drn_dev        (drn_dev[3*2 +: 2]),
    .drn_data       (drn_data[3*REC_W +: REC_W]),
    .drn_credit     (drn_credit[3]),
    .evt_fail       (evt_fail[3*QUAD_DEV +: QUAD_DEV]),
    .evt_drop       (evt_drop[3*QUAD_DEV +: QUAD_DEV]),
    .evt_skip       (evt_skip[3*QUAD_DEV +: QUAD_DEV]),
    .evt_busy       (evt_busy[3])
  );

  // record merge and upload
  cfm_drain_arb u_drain_arb (
    .clk        (core_clk),
    .rst_n      (core_rst_async_n),
    .scan_en    (scan_en),
    .drn_valid  (drn_valid),
    .drn_dev    (drn_dev),
    .drn_data   (drn_data),
    .drn_credit (drn_credit),
    .fifo_ready (fifo_ready),
    .fifo_push  (fifo_push),
    .fifo_data  (fifo_data),
    .drain_busy (drain_busy)
  );

  cfm_up_fifo u_up_fifo (
    .clk_core       (core_clk),
    .rst_core_n     (core_rst_async_n),
    .push           (fifo_push),
    .push_data      (fifo_data),
    .ready          (fifo_ready),
    .full           (fifo_full),
    .restarting     (fifo_restarting),
    .accepted_inc   (accepted_inc),
    .discard_valid  (discard_valid),
    .discard_amount (discard_amount),
    .clk_up         (up_clk),
    .rst_up_n       (up_rst_async_n),
    .fetch          (fetch),
    .fetch_ok       (fetch_ok),
    .fetch_data     (fetch_data),
    .halt           (fetch_halt),
    .flush          (fetch_flush),
    .offered        (offered),
    .taken          (taken)
  );

  cfm_upload u_upload (
    .clk        (up_clk),
    .rst_n      (up_rst_async_n),
    .fetch_ok   (fetch_ok),
    .fetch      (fetch),
    .fetch_data (fetch_data),
    .halt       (fetch_halt),
    .flush      (fetch_flush),
    .offered    (offered),
    .taken      (taken),
    .up_data    (up_data),
    .up_valid   (up_valid),
    .up_ready   (up_ready)
  );

  // registers and counters
  cfm_regs u_regs (
    .clk            (cfg_clk),
    .rst_async_n    (cfg_rst_async_n),
    .rst_sync_n     (cfg_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .axil_awaddr    (axil_awaddr),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_bresp     (axil_bresp),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_araddr    (axil_araddr),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .dev_enable     (cfg_dev_enable),
    .hold_react     (cfg_hold_react),
    .write_strobe   (write_strobe),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_bytes    (write_bytes),
    .fail_count     (fail_count),
    .drop_count     (drop_count),
    .skip_count     (skip_count),
    .upload_count   (upload_count),
    .discard_count  (discard_count),
    .drop_sticky    (drop_sticky),
    .status         (status),
    .fifo_full_seen (fifo_full_seen)
  );

  cfm_counters u_counters (
    .clk             (core_clk),
    .rst_async_n     (core_rst_async_n),
    .rst_sync_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg_dev_enable  (cfg_dev_enable),
    .cfg_hold_react  (cfg_hold_react),
    .dev_enable      (dev_enable),
    .hold_react      (hold_react),
    .write_strobe    (write_strobe),
    .write_word      (write_word),
    .write_data      (write_data),
    .write_bytes     (write_bytes),
    .evt_fail        (evt_fail),
    .evt_drop        (evt_drop),
    .evt_skip        (evt_skip),
    .quad_busy       (evt_busy),
    .accepted_inc    (accepted_inc),
    .discard_valid   (discard_valid),
    .discard_amount  (discard_amount),
    .fifo_restarting (fifo_restarting),
    .fifo_full       (fifo_full),
    .fail_count      (fail_count),
    .drop_count      (drop_count),
    .skip_count      (skip_count),
    .upload_count    (upload_count),
    .discard_count   (discard_count),
    .drop_sticky     (drop_sticky),
    .status          (status),
    .fifo_full_seen  (fifo_full_seen)
  );

endmodule
