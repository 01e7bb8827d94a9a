module cfm_counters
  import cfm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_async_n,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,

  input  logic [NUM_DEV-1:0]         cfg_dev_enable,
  input  logic [HOLD_REACT_W-1:0]    cfg_hold_react,
  output logic [NUM_DEV-1:0]         dev_enable,
  output logic [HOLD_REACT_W-1:0]    hold_react,

  input  logic                       write_strobe,
  input  logic [REG_AW-3:0]          write_word,
  input  logic [31:0]                write_data,
  input  logic [3:0]                 write_bytes,

  input  logic [NUM_DEV-1:0]         evt_fail,
  input  logic [NUM_DEV-1:0]         evt_drop,
  input  logic [NUM_DEV-1:0]         evt_skip,
  input  logic [NUM_QUAD-1:0]        quad_busy,
  input  logic [FIFO_PTR_W-1:0]      accepted_inc,
  input  logic                       discard_valid,
  input  logic [FIFO_PTR_W-1:0]      discard_amount,
  input  logic                       fifo_restarting,
  input  logic                       fifo_full,

  output logic [NUM_DEV*32-1:0]      fail_count,
  output logic [NUM_DEV*32-1:0]      drop_count,
  output logic [NUM_DEV*32-1:0]      skip_count,
  output logic [31:0]                upload_count,
  output logic [31:0]                discard_count,
  output logic [NUM_DEV-1:0]         drop_sticky,
  output logic [NUM_QUAD+1:0]        status,
  output logic                       fifo_full_seen
);

  localparam logic [REG_AW-3:0] STICKY_WORD  = 10'h003;
  localparam logic [REG_AW-3:0] STATUS_WORD  = 10'h004;
  localparam logic [REG_AW-3:0] UPLOAD_WORD  = 10'h005;
  localparam logic [REG_AW-3:0] DISCARD_WORD = 10'h006;
  localparam logic [REG_AW-3:0] FAIL_WORD    = 10'h040;
  localparam logic [REG_AW-3:0] DROP_WORD    = 10'h050;
  localparam logic [REG_AW-3:0] SKIP_WORD    = 10'h060;

  logic              write_strobe_seen;
  logic [REG_AW-3:0] write_word_seen;
  logic              write_now;
  logic [31:0]       write_mask;
  logic              full_seen_clear;
  logic              upload_written;
  logic              discard_written;

  function automatic logic [31:0] after_write(logic [31:0] old_value);
    return (old_value & ~write_mask) | (write_data & write_mask);
  endfunction

  // configuration shadows
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      dev_enable <= '0;
      hold_react <= HOLD_REACT_W'(HOLD_REACT_MAX);
    end else begin
      dev_enable <= cfg_dev_enable;
      hold_react <= cfg_hold_react;
    end
  end

  // the strobe is a clk_cfg level seen in two clk_core cycles, so only its
  // rising edge writes
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      write_strobe_seen <= 1'b0;
    end else begin
      write_strobe_seen <= write_strobe;
    end
  end

  // The register block loads write_word at least one clk_cfg cycle before the strobe rises and
  // holds it until the strobe falls, so a clk_core copy taken every cycle already holds the word
  // when the strobe's edge writes. The word is then decoded from the copy, and only the strobe
  // crosses from clk_cfg into the counters' carry chains. No reset, as in the register block.
  always_ff @(posedge clk) begin
    write_word_seen <= write_word;
  end

  assign write_now  = write_strobe && !write_strobe_seen;
  assign write_mask = {{8{write_bytes[3]}}, {8{write_bytes[2]}}, {8{write_bytes[1]}}, {8{write_bytes[0]}}};

  // one gate per counter, so that each enable takes one event pin of one
  // partition and each gate drives 32 flops. a gate is also open while
  // rst_sync_n is low, because the counters clear only on an edge and the
  // partitions drop their events at once.
  logic [NUM_DEV-1:0] fail_clk;
  logic [NUM_DEV-1:0] drop_clk;
  logic [NUM_DEV-1:0] skip_clk;
  logic               upload_clk;
  logic               discard_clk;

  // per-device counters
  for (genvar d = 0; d < NUM_DEV; d++) begin : g_device
    logic        fail_written;
    logic        drop_written;
    logic        skip_written;
    logic [31:0] fail_value;
    logic [31:0] drop_value;
    logic [31:0] skip_value;
    logic [31:0] fail_base;
    logic [31:0] drop_base;
    logic [31:0] skip_base;

    assign fail_written = write_now && write_word_seen == FAIL_WORD + d;
    assign drop_written = write_now && write_word_seen == DROP_WORD + d;
    assign skip_written = write_now && write_word_seen == SKIP_WORD + d;

    // the event selects between a count and its increment, both made from the register and the
    // write, so the event's long route from the partition does not run down the carry chain. The
    // increments are kept nets: without them synthesis folds the choice back into the carry, as
    // base plus the event.
    (* keep *) logic [31:0] fail_next;
    (* keep *) logic [31:0] drop_next;
    (* keep *) logic [31:0] skip_next;

    assign fail_base = fail_written ? after_write(fail_value) : fail_value;
    assign drop_base = drop_written ? after_write(drop_value) : drop_value;
    assign skip_base = skip_written ? after_write(skip_value) : skip_value;
    assign fail_next = fail_base + 1'b1;
    assign drop_next = drop_base + 1'b1;
    assign skip_next = skip_base + 1'b1;

    cfm_clk_gate u_fail_gate (
      .clk_in      (clk),
      .enable      (evt_fail[d] || fail_written || !rst_sync_n),
      .test_enable (scan_en),
      .clk_out     (fail_clk[d])
    );

    cfm_clk_gate u_drop_gate (
      .clk_in      (clk),
      .enable      (evt_drop[d] || drop_written || !rst_sync_n),
      .test_enable (scan_en),
      .clk_out     (drop_clk[d])
    );

    cfm_clk_gate u_skip_gate (
      .clk_in      (clk),
      .enable      (evt_skip[d] || skip_written || !rst_sync_n),
      .test_enable (scan_en),
      .clk_out     (skip_clk[d])
    );

    always_ff @(posedge fail_clk[d]) begin
      if (!rst_sync_n) begin
        fail_value <= '0;
      end else begin
        fail_value <= evt_fail[d] ? fail_next : fail_base;
      end
    end

    always_ff @(posedge drop_clk[d]) begin
      if (!rst_sync_n) begin
        drop_value <= '0;
      end else begin
        drop_value <= evt_drop[d] ? drop_next : drop_base;
      end
    end

    always_ff @(posedge skip_clk[d]) begin
      if (!rst_sync_n) begin
        skip_value <= '0;
      end else begin
        skip_value <= evt_skip[d] ? skip_next : skip_base;
      end
    end

    assign fail_count[d*32 +: 32] = fail_value;
    assign drop_count[d*32 +: 32] = drop_value;
    assign skip_count[d*32 +: 32] = skip_value;
  end

  // upload counters
  assign upload_written  = write_now && write_word_seen == UPLOAD_WORD;
  assign discard_written = write_now && write_word_seen == DISCARD_WORD;

  cfm_clk_gate u_upload_gate (
    .clk_in      (clk),
    .enable      (accepted_inc != '0 || upload_written || !rst_sync_n),
    .test_enable (scan_en),
    .clk_out     (upload_clk)
  );

  cfm_clk_gate u_discard_gate (
    .clk_in      (clk),
    .enable      (discard_valid || discard_written || !rst_sync_n),
    .test_enable (scan_en),
    .clk_out     (discard_clk)
  );

  always_ff @(posedge upload_clk) begin
    if (!rst_sync_n) begin
      upload_count <= '0;
    end else begin
      upload_count <= (upload_written ? after_write(upload_count) : upload_count) + 32'(accepted_inc);
    end
  end

  always_ff @(posedge discard_clk) begin
    if (!rst_sync_n) begin
      discard_count <= '0;
    end else begin
      discard_count <= (discard_written ? after_write(discard_count) : discard_count) + (discard_valid ? 32'(discard_amount) : 32'd0);
    end
  end

  // sticky bits and status
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      drop_sticky <= '0;
      status      <= '0;
    end else begin
      status <= {fifo_full, fifo_restarting, quad_busy};

      // a drop in the cycle of the clear keeps its bit
      if (write_now && write_word_seen == STICKY_WORD) begin
        drop_sticky <= (drop_sticky & ~(write_data[NUM_DEV-1:0] & write_mask[NUM_DEV-1:0])) | evt_drop;
      end else begin
        drop_sticky <= drop_sticky | evt_drop;
      end
    end
  end

  // a full FIFO wins over a clear in the same cycle
  assign full_seen_clear = write_now && write_word_seen == STATUS_WORD && write_bytes[0] && write_data[6];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fifo_full_seen <= 1'b0;
    end else if (fifo_full) begin
      fifo_full_seen <= 1'b1;
    end else if (full_seen_clear) begin
      fifo_full_seen <= 1'b0;
    end
  end

endmodule
