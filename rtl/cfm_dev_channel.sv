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

  logic [SKID_DEPTH-1:0][REC_W-1:0] skid_q;
  logic [SKID_DEPTH-1:0][REC_W-1:0] skid_shifted;
  logic [SKID_DEPTH-1:0]            skid_load;
  logic [COUNT_W-1:0]               count_q;
  logic [COUNT_W-1:0]               count_next;
  logic                             full_q;
  logic                             head_valid_q;
  logic                             push;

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
  assign push = fail_c3_q & !full_q;

  assign count_next = count_q + COUNT_W'(push) - COUNT_W'(pop);

  assign skid_shifted = skid_q >> REC_W;

  always_comb begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (pop) begin
        skid_load[i] = push & (count_q == COUNT_W'(i + 1));
      end else begin
        skid_load[i] = push & (count_q == COUNT_W'(i));
      end
    end
  end

  always_ff @(posedge clk_channel or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_q <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_load[i]) begin
          skid_q[i] <= {exp_addr, bits_c3_q};
        end else if (pop) begin
          skid_q[i] <= skid_shifted[i];
        end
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

  assign head_record  = skid_q[0];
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
