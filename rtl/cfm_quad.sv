module cfm_quad
  import cfm_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic [QUAD_CHAINS-1:0]    scan_in,
  output logic [QUAD_CHAINS-1:0]    scan_out,
  input  logic [4*CAP_W-1:0]        dev_cap,
  output logic [3:0]                dev_hold,
  input  logic [31:0]               exp_data,
  input  logic [31:0]               exp_mask,
  input  logic [27:0]               exp_addr,
  input  logic                      exp_valid,
  input  logic [3:0]                cfg_dev_enable,
  input  logic [3:0]                cfg_hold_react,
  output logic                      drn_valid,
  output logic [1:0]                drn_dev,
  output logic [59:0]               drn_data,
  input  logic                      drn_credit,
  output logic [3:0]                evt_fail,
  output logic [3:0]                evt_drop,
  output logic [3:0]                evt_skip,
  output logic                      evt_busy
);

  localparam int SETTLE_W = $clog2(RESET_SETTLE + 1);

  logic [CAP_W-1:0]  exp_data_c2_q;
  logic [CAP_W-1:0]  exp_mask_c2_q;
  logic [ADDR_W-1:0] exp_addr_c2_q;
  logic              exp_valid_c2_q;
  logic [ADDR_W-1:0] exp_addr_c3_q;
  logic              exp_valid_c3_q;

  logic [SETTLE_W-1:0] settle_q;
  logic                settle;
  logic                bank_gate_q;
  logic                evt_busy_q;

  logic [QUAD_DEV-1:0][REC_W-1:0] head_record;
  logic [QUAD_DEV-1:0]            head_valid;
  logic [QUAD_DEV-1:0]            fail_pending;
  logic [QUAD_DEV-1:0]            hold_pending;
  logic [QUAD_DEV-1:0]            pop;

  logic [NUM_BANK-1:0]              bank_request;
  logic [QUAD_DEV-1:0]              ring_nonempty;
  logic [QUAD_DEV-1:0]              ring_nonempty_next;
  logic [QUAD_DEV-1:0]              ring_read;
  logic [NUM_BANK-1:0]              priority_bank;
  logic [NUM_BANK-1:0]              bank_write;
  logic [NUM_BANK-1:0][BANK_AW-1:0] bank_write_addr;
  logic [NUM_BANK-1:0][BANK_DW-1:0] bank_write_data;
  logic [NUM_BANK-1:0]              bank_read;
  logic [BANK_AW-1:0]               bank_read_addr;
  logic [NUM_BANK-1:0][BANK_DW-1:0] bank_rdata;
  logic                             drain_busy;

  assign scan_out = '0;

  // c2 and c3 expected stream
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      exp_data_c2_q  <= '0;
      exp_mask_c2_q  <= '0;
      exp_addr_c2_q  <= '0;
      exp_valid_c2_q <= 1'b0;
      exp_addr_c3_q  <= '0;
      exp_valid_c3_q <= 1'b0;
    end else begin
      exp_data_c2_q  <= exp_data;
      exp_mask_c2_q  <= exp_mask;
      exp_addr_c2_q  <= exp_addr;
      exp_valid_c2_q <= exp_valid;
      exp_addr_c3_q  <= exp_addr_c2_q;
      exp_valid_c3_q <= exp_valid_c2_q;
    end
  end

  // reset settle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_q <= SETTLE_W'(RESET_SETTLE);
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 1'b1;
    end
  end

  assign settle = settle_q != '0;

  // device channels
  cfm_dev_channel u_chan0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .settle       (settle),
    .dev_enable   (cfg_dev_enable[0]),
    .hold_react   (cfg_hold_react),
    .dev_cap      (dev_cap[31:0]),
    .exp_data     (exp_data_c2_q),
    .exp_mask     (exp_mask_c2_q),
    .exp_valid    (exp_valid_c2_q),
    .exp_addr     (exp_addr_c3_q),
    .pop          (pop[0]),
    .head_record  (head_record[0]),
    .head_valid   (head_valid[0]),
    .fail_pending (fail_pending[0]),
    .hold_pending (hold_pending[0]),
    .dev_hold     (dev_hold[0]),
    .evt_fail     (evt_fail[0]),
    .evt_drop     (evt_drop[0]),
    .evt_skip     (evt_skip[0])
  );

  cfm_dev_channel u_chan1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .settle       (settle),
    .dev_enable   (cfg_dev_enable[1]),
    .hold_react   (cfg_hold_react),
    .dev_cap      (dev_cap[63:32]),
    .exp_data     (exp_data_c2_q),
    .exp_mask     (exp_mask_c2_q),
    .exp_valid    (exp_valid_c2_q),
    .exp_addr     (exp_addr_c3_q),
    .pop          (pop[1]),
    .head_record  (head_record[1]),
    .head_valid   (head_valid[1]),
    .fail_pending (fail_pending[1]),
    .hold_pending (hold_pending[1]),
    .dev_hold     (dev_hold[1]),
    .evt_fail     (evt_fail[1]),
    .evt_drop     (evt_drop[1]),
    .evt_skip     (evt_skip[1])
  );

  cfm_dev_channel u_chan2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .settle       (settle),
    .dev_enable   (cfg_dev_enable[2]),
    .hold_react   (cfg_hold_react),
    .dev_cap      (dev_cap[95:64]),
    .exp_data     (exp_data_c2_q),
    .exp_mask     (exp_mask_c2_q),
    .exp_valid    (exp_valid_c2_q),
    .exp_addr     (exp_addr_c3_q),
    .pop          (pop[2]),
    .head_record  (head_record[2]),
    .head_valid   (head_valid[2]),
    .fail_pending (fail_pending[2]),
    .hold_pending (hold_pending[2]),
    .dev_hold     (dev_hold[2]),
    .evt_fail     (evt_fail[2]),
    .evt_drop     (evt_drop[2]),
    .evt_skip     (evt_skip[2])
  );

  cfm_dev_channel u_chan3 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_en      (scan_en),
    .settle       (settle),
    .dev_enable   (cfg_dev_enable[3]),
    .hold_react   (cfg_hold_react),
    .dev_cap      (dev_cap[127:96]),
    .exp_data     (exp_data_c2_q),
    .exp_mask     (exp_mask_c2_q),
    .exp_valid    (exp_valid_c2_q),
    .exp_addr     (exp_addr_c3_q),
    .pop          (pop[3]),
    .head_record  (head_record[3]),
    .head_valid   (head_valid[3]),
    .fail_pending (fail_pending[3]),
    .hold_pending (hold_pending[3]),
    .dev_hold     (dev_hold[3]),
    .evt_fail     (evt_fail[3]),
    .evt_drop     (evt_drop[3]),
    .evt_skip     (evt_skip[3])
  );

  cfm_alloc u_alloc (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .head_valid         (head_valid),
    .head_record        (head_record),
    .ring_read          (ring_read),
    .priority_bank      (priority_bank),
    .pop                (pop),
    .bank_request       (bank_request),
    .ring_nonempty      (ring_nonempty),
    .ring_nonempty_next (ring_nonempty_next),
    .bank_write         (bank_write),
    .bank_write_addr    (bank_write_addr),
    .bank_write_data    (bank_write_data)
  );

  // fail banks
  // one enable serves the four bank gates. it is a superset of every access
  // and read-register capture, taken a cycle ahead from flops.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_gate_q <= 1'b0;
    end else begin
      bank_gate_q <= (|head_valid) | (|fail_pending) | (|ring_nonempty);
    end
  end

  cfm_bank u_bank0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .gate_enable (bank_gate_q),
    .write       (bank_write[0]),
    .write_addr  (bank_write_addr[0]),
    .write_data  (bank_write_data[0]),
    .read        (bank_read[0]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_rdata[0])
  );

  cfm_bank u_bank1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .gate_enable (bank_gate_q),
    .write       (bank_write[1]),
    .write_addr  (bank_write_addr[1]),
    .write_data  (bank_write_data[1]),
    .read        (bank_read[1]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_rdata[1])
  );

  cfm_bank u_bank2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .gate_enable (bank_gate_q),
    .write       (bank_write[2]),
    .write_addr  (bank_write_addr[2]),
    .write_data  (bank_write_data[2]),
    .read        (bank_read[2]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_rdata[2])
  );

  cfm_bank u_bank3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .gate_enable (bank_gate_q),
    .write       (bank_write[3]),
    .write_addr  (bank_write_addr[3]),
    .write_data  (bank_write_data[3]),
    .read        (bank_read[3]),
    .read_addr   (bank_read_addr),
    .read_data   (bank_rdata[3])
  );

  cfm_quad_drain u_drain (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .ring_nonempty      (ring_nonempty),
    .ring_nonempty_next (ring_nonempty_next),
    .bank_request       (bank_request),
    .bank_rdata         (bank_rdata),
    .drn_credit         (drn_credit),
    .ring_read          (ring_read),
    .priority_bank      (priority_bank),
    .bank_read          (bank_read),
    .bank_read_addr     (bank_read_addr),
    .drn_valid          (drn_valid),
    .drn_dev            (drn_dev),
    .drn_data           (drn_data),
    .busy               (drain_busy)
  );

  // busy
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      evt_busy_q <= 1'b0;
    end else begin
      evt_busy_q <= ((|cfg_dev_enable) & (exp_valid | exp_valid_c2_q | exp_valid_c3_q))
                  | (|fail_pending)
                  | (|head_valid)
                  | (|ring_nonempty)
                  | (|hold_pending)
                  | drain_busy;
    end
  end

  assign evt_busy = evt_busy_q;

endmodule
