module cfm_drain_arb
  import cfm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [NUM_QUAD-1:0]       drn_valid,
  input  logic [NUM_QUAD*2-1:0]     drn_dev,
  input  logic [NUM_QUAD*REC_W-1:0] drn_data,
  output logic [NUM_QUAD-1:0]       drn_credit,
  input  logic                      fifo_ready,
  output logic                      fifo_push,
  output logic [UP_W-1:0]           fifo_data,
  output logic [NUM_QUAD-1:0]       drain_busy
);

  // the head register holds one of the CREDITS records, the slots the rest
  localparam int SLOTS   = CREDITS - 1;
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int ENTRY_W = 2 + REC_W;
  localparam int QUAD_W  = $clog2(NUM_QUAD);

  logic [NUM_QUAD-1:0]     pending;
  logic [NUM_QUAD-1:0]     grant;
  logic [QUAD_W-1:0]       last_grant;
  logic [ENTRY_W-1:0]      head [NUM_QUAD];
  logic [QUAD_W-1:0]       grant_index;
  logic [ENTRY_W-1:0]      grant_entry;

  function automatic logic [SLOT_W-1:0] next_slot(logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // input buffers, one per partition
  for (genvar q = 0; q < NUM_QUAD; q++) begin : g_buffer
    logic [ENTRY_W-1:0] entries [SLOTS];
    logic [ENTRY_W-1:0] incoming;
    logic [ENTRY_W-1:0] oldest;
    logic [ENTRY_W-1:0] source;
    logic [SLOT_W-1:0]  write_slot;
    logic [SLOT_W-1:0]  read_slot;
    logic [SLOT_W:0]    fill;
    logic               head_valid;
    logic [ENTRY_W-1:0] head_data;
    logic               head_free;
    logic               bypass;
    logic               refill;

    assign incoming = {drn_dev[q*2 +: 2], drn_data[q*REC_W +: REC_W]};

    // one clock gate per slot, since ungated these flops alone would keep
    // clk_core below its share of gated flops. the slot under write_slot is
    // written on every push, also when the record goes straight to the head,
    // so that the gate enables do not wait for the grant.
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic               slot_clk;
      logic [ENTRY_W-1:0] entry;

      cfm_clk_gate u_gate (
        .clk_in      (clk),
        .enable      (drn_valid[q] && write_slot == SLOT_W'(i)),
        .test_enable (scan_en),
        .clk_out     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        entry <= incoming;
      end

      assign entries[i] = entry;
    end

    always_comb begin
      oldest = entries[0];
      for (int i = 1; i < SLOTS; i++) begin
        if (read_slot == SLOT_W'(i)) begin
          oldest = entries[i];
        end
      end
    end

    // head register, next to the slots. the grant only enables it, and the
    // source is chosen from the registered fill.
    assign head_free = !head_valid || grant[q];
    assign bypass    = head_free && fill == '0;
    assign refill    = head_free && fill != '0;
    assign source    = (fill != '0) ? oldest : incoming;

    always_ff @(posedge clk) begin
      if (head_free && (fill != '0 || drn_valid[q])) begin
        head_data <= source;
      end
    end

    // credits bound the writes, so a full buffer is never written
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid <= 1'b0;
        write_slot <= '0;
        read_slot  <= '0;
        fill       <= '0;
      end else begin
        if (head_free) begin
          head_valid <= fill != '0 || drn_valid[q];
        end
        if (drn_valid[q] && !bypass) begin
          write_slot <= next_slot(write_slot);
        end
        if (refill) begin
          read_slot <= next_slot(read_slot);
        end
        fill <= fill + (drn_valid[q] && !bypass) - refill;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(drn_valid[q] && !bypass && !refill && fill == (SLOT_W + 1)'(SLOTS)));

    assign pending[q] = head_valid;
    assign head[q]    = head_data;
  end

  // round-robin merge, from registered flags alone
  always_comb begin
    grant       = '0;
    grant_index = '0;
    if (fifo_ready) begin
      for (int step = 1; step <= NUM_QUAD; step++) begin
        if (grant == '0 && pending[QUAD_W'(last_grant + step)]) begin
          grant[QUAD_W'(last_grant + step)] = 1'b1;
          grant_index                       = QUAD_W'(last_grant + step);
        end
      end
    end
  end

  assign grant_entry = head[grant_index];
  assign fifo_push   = grant != '0;
  assign fifo_data   = {{QUAD_W'(grant_index), grant_entry[ENTRY_W-1 -: 2]}, grant_entry[REC_W-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (fifo_push) begin
      last_grant <= grant_index;
    end
  end

  // credit return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_credit <= '0;
    end else begin
      drn_credit <= grant;
    end
  end

  assign drain_busy = pending | drn_credit | drn_valid;

endmodule
