module cfm_dev_channel
  import cfm_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    settle,
  input  logic                    dev_enable,
  input  logic [HOLD_REACT_W-1:0] hold_react,
  input  logic [CAP_W-1:0]        dev_cap,
  input  logic [CAP_W-1:0]        exp_data,
  input  logic [CAP_W-1:0]        exp_mask,
  input  logic                    exp_valid,
  input  logic [ADDR_W-1:0]       exp_addr,
  input  logic                    pop,
  output logic [REC_W-1:0]        head_record,
  output logic                    head_valid,
  output logic                    fail_pending,
  output logic                    hold_pending,
  output logic                    dev_hold,
  output logic                    evt_fail,
  output logic                    evt_drop,
  output logic                    evt_skip
);

  localparam int COUNT_W  = $clog2(SKID_DEPTH + 1);
  localparam int LINGER_W = $clog2(GATE_LINGER + 1);

  // the head register holds one of the SKID_DEPTH records, the body the rest
  localparam int BODY_DEPTH = SKID_DEPTH - 1;
  localparam int PTR_W      = $clog2(BODY_DEPTH);

  logic clk_channel;

  logic [LINGER_W-1:0] linger_q;
  logic                gate_enable_q;

  logic enable_c1_q;
  logic enable_c2_q;
  logic run;

  logic [HOLD_HIST-1:0] stopped_q;
  logic                 hold_n_q;
  logic [HOLD_REACT_W-1:0] react;
  logic                 active_word;
  logic [COUNT_W-1:0]   hold_threshold;

  logic [CAP_W-1:0] cap_c1_q;
  logic             active_c1_q;
  logic [CAP_W-1:0] cap_c2_q;
  logic             active_c2_q;
  logic [CAP_W-1:0] fail_bits;
  logic [CAP_W-1:0] bits_c3_q;
  logic             fail_c3_q;

  logic [REC_W-1:0]   record;
  logic [REC_W-1:0]   body [BODY_DEPTH];
  logic [REC_W-1:0]   oldest;
  logic [REC_W-1:0]   head_q;
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_next;
  logic               full_q;
  logic               head_valid_q;
  logic               push;
  logic               body_ready;
  logic               bypass;
  logic               refill;

  logic evt_fail_q;
  logic evt_drop_q;
  logic evt_skip_q;

  // channel clock gate
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      linger_q <= '0;
    end else if (dev_enable) begin
      linger_q <= LINGER_W'(GATE_LINGER);
    end else if (linger_q != '0) begin
      linger_q <= linger_q - 1'b1;
    end
  end

  // the enable covers every register below that can still change. the clock
  // must not stop with an event, a record or a raised hold history inside.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_enable_q <= 1'b1;
    end else begin
      gate_enable_q <= dev_enable
                     | (linger_q != '0)
                     | settle
                     | enable_c1_q
                     | enable_c2_q
                     | fail_c3_q
                     | head_valid_q
                     | !hold_n_q
                     | (|stopped_q);
    end
  end

  cfm_clk_gate u_gate (
    .clk_in      (clk_core),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .clk_out     (clk_channel)
  );

  // compares start once c1 and c2 hold words taken on this clock
  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_c1_q <= 1'b0;
      enable_c2_q <= 1'b0;
    end else begin
      enable_c1_q <= dev_enable;
      enable_c2_q <= enable_c1_q;
    end
  end

  assign run = enable_c2_q;

  // hold history
  always_comb begin
    react = hold_react;
    if (hold_react > HOLD_REACT_W'(HOLD_REACT_MAX)) begin
      react = HOLD_REACT_W'(HOLD_REACT_MAX);
    end
  end

  always_comb begin
    active_word = 1'b0;
    for (int i = 0; i < HOLD_HIST; i++) begin
      if (react == HOLD_REACT_W'(i)) begin
        active_word = !stopped_q[i];
      end
    end
  end

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stopped_q <= '1;
    end else begin
      stopped_q[0] <= !hold_n_q;
      for (int i = 1; i < HOLD_HIST; i++) begin
        stopped_q[i] <= stopped_q[i - 1];
      end
    end
  end

  // c1 and c2 capture
  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cap_c1_q    <= '0;
      active_c1_q <= 1'b0;
      cap_c2_q    <= '0;
      active_c2_q <= 1'b0;
    end else begin
      cap_c1_q    <= dev_cap;
      active_c1_q <= active_word;
      cap_c2_q    <= cap_c1_q;
      active_c2_q <= active_c1_q;
    end
  end

  // c3 compare
  assign fail_bits = (cap_c2_q ^ exp_data) & exp_mask;

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bits_c3_q  <= '0;
      fail_c3_q  <= 1'b0;
      evt_skip_q <= 1'b0;
    end else begin
      bits_c3_q  <= fail_bits;
      fail_c3_q  <= exp_valid & run & active_c2_q & (|fail_bits);
      evt_skip_q <= exp_valid & run & !active_c2_q;
    end
  end

  // c4 skid buffer
  function automatic logic [PTR_W-1:0] next_entry(logic [PTR_W-1:0] entry);
    return (entry == PTR_W'(BODY_DEPTH - 1)) ? '0 : entry + 1'b1;
  endfunction

  assign record = {exp_addr, bits_c3_q};
  assign push   = fail_c3_q & !full_q;

  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);

  // body entries are written in place, each behind a gate of its own. the
  // entry under write_ptr_q takes every push, also one that goes straight to
  // the head, because a gate enable from pop would lengthen the grant path,
  // which already ends the partition's worst path on a bank pin.
  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_body
    logic             body_clk;
    logic [REC_W-1:0] entry;

    cfm_clk_gate u_gate (
      .clk_in      (clk_core),
      .enable      (push && write_ptr_q == PTR_W'(i)),
      .test_enable (scan_en),
      .clk_out     (body_clk)
    );

    always_ff @(posedge body_clk) begin
      entry <= record;
    end

    assign body[i] = entry;
  end

  always_comb begin
    oldest = body[0];
    for (int i = 1; i < BODY_DEPTH; i++) begin
      if (read_ptr_q == PTR_W'(i)) begin
        oldest = body[i];
      end
    end
  end

  // head register, which the allocator's write-data mux takes straight from
  // its flops. the body holds records only behind a valid head.
  assign body_ready = count_q > COUNT_W'(1);
  assign refill     = pop & body_ready;
  assign bypass     = push & (!head_valid_q | (pop & !body_ready));

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_q <= '0;
    end else if (refill) begin
      head_q <= oldest;
    end else if (bypass) begin
      head_q <= record;
    end
  end

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
    end else begin
      if (push && !bypass) begin
        write_ptr_q <= next_entry(write_ptr_q);
      end
      if (refill) begin
        read_ptr_q <= next_entry(read_ptr_q);
      end
    end
  end

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_q      <= '0;
      full_q       <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      count_q      <= count_next;
      full_q       <= count_next == COUNT_W'(SKID_DEPTH);
      head_valid_q <= count_next != '0;
    end
  end

  // c4 events
  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      evt_fail_q <= 1'b0;
      evt_drop_q <= 1'b0;
    end else begin
      evt_fail_q <= fail_c3_q;
      evt_drop_q <= fail_c3_q & full_q;
    end
  end

  // c5 hold decision
  assign hold_threshold = COUNT_W'(SKID_DEPTH - HOLD_STAGES) - COUNT_W'(react);

  // the register holds the inverse, and reset clears it to raise the flag.
  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_n_q <= 1'b0;
    end else begin
      hold_n_q <= count_q < hold_threshold;
    end
  end

  assign head_record  = head_q;
  assign head_valid   = head_valid_q;
  assign fail_pending = fail_c3_q;
  assign hold_pending = !hold_n_q | (|stopped_q);
  assign dev_hold     = !hold_n_q;
  assign evt_fail     = evt_fail_q;
  assign evt_drop     = evt_drop_q;
  assign evt_skip     = evt_skip_q;

  // gate coverage
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(fail_c3_q | pop) || gate_enable_q);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !pop || head_valid_q);

endmodule
