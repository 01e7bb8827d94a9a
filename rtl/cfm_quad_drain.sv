module cfm_quad_drain
  import cfm_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic [QUAD_DEV-1:0]                 ring_nonempty,
  input  logic [QUAD_DEV-1:0]                 ring_nonempty_next,
  input  logic [NUM_BANK-1:0]                 bank_request,
  input  logic [NUM_BANK-1:0][BANK_DW-1:0]    bank_rdata,
  input  logic                                drn_credit,
  output logic [QUAD_DEV-1:0]                 ring_read,
  output logic [NUM_BANK-1:0]                 priority_bank,
  output logic [NUM_BANK-1:0]                 bank_read,
  output logic [BANK_AW-1:0]                  bank_read_addr,
  output logic                                drn_valid,
  output logic [1:0]                          drn_dev,
  output logic [REC_W-1:0]                    drn_data,
  output logic                                busy
);

  localparam int DEV_W  = $clog2(QUAD_DEV);
  localparam int BANK_W = $clog2(NUM_BANK);
  localparam int WAIT_W = $clog2(DRAIN_WAIT + 1);

  logic [QUAD_DEV-1:0][RING_PTR_W-1:0] read_ptr_q;
  logic [QUAD_DEV-1:0][NUM_BANK-1:0]   read_bank_q;
  logic [QUAD_DEV-1:0][NUM_BANK-1:0]   read_bank_next;
  logic [QUAD_DEV-1:0][WAIT_W-1:0]     wait_q;
  logic [QUAD_DEV-1:0][WAIT_W-1:0]     wait_next;
  logic [DEV_W-1:0]                    last_q;
  logic [DEV_W-1:0]                    last_next;
  logic [CREDIT_W-1:0]                 credits_q;
  logic [CREDIT_W-1:0]                 credits_next;
  logic                                credit_held_q;
  logic                                credit_held_next;

  logic [QUAD_DEV-1:0] eligible;
  logic [QUAD_DEV-1:0] eligible_next;
  logic [QUAD_DEV-1:0] starving_q;
  logic [QUAD_DEV-1:0] starving_next;
  logic [QUAD_DEV-1:0] priority_pick_q;
  logic [QUAD_DEV-1:0] priority_pick_next;
  logic [NUM_BANK-1:0] priority_bank_q;
  logic [NUM_BANK-1:0] priority_bank_next;
  logic [QUAD_DEV-1:0] unopposed;
  logic [QUAD_DEV-1:0] plain_pick;
  logic [QUAD_DEV-1:0] pick;
  logic                read_issue;
  logic                plain_read;
  logic [DEV_W-1:0]    pick_dev;
  logic [BANK_W-1:0]   pick_bank;

  logic              access_valid_q;
  logic [DEV_W-1:0]  access_dev_q;
  logic [BANK_W-1:0] access_bank_q;
  logic              capture_valid_q;
  logic [DEV_W-1:0]  capture_dev_q;
  logic [BANK_W-1:0] capture_bank_q;

  logic             drn_valid_q;
  logic [1:0]       drn_dev_q;
  logic [REC_W-1:0] drn_data_q;

  function automatic logic [QUAD_DEV-1:0] round_robin(
    input logic [QUAD_DEV-1:0] candidates,
    input logic [DEV_W-1:0]    last
  );
    logic [QUAD_DEV-1:0] winner;
    logic [DEV_W-1:0]    index;
    winner = '0;
    for (int step = 1; step <= QUAD_DEV; step++) begin
      index = last + DEV_W'(step);
      if (candidates[index] && winner == '0) begin
        winner[index] = 1'b1;
      end
    end
    return winner;
  endfunction

  // read choice
  always_comb begin
    for (int d = 0; d < QUAD_DEV; d++) begin
      eligible[d]  = ring_nonempty[d] & credit_held_q;
      unopposed[d] = eligible[d] & !(|(read_bank_q[d] & bank_request));
    end
    plain_pick = round_robin(unopposed, last_q);
    pick       = (|starving_q) ? priority_pick_q : plain_pick;
    read_issue = |pick;
    plain_read = !(|starving_q) && (|plain_pick);
  end

  always_comb begin
    bank_read      = '0;
    bank_read_addr = '0;
    pick_dev       = '0;
    pick_bank      = '0;
    for (int d = 0; d < QUAD_DEV; d++) begin
      if (pick[d]) begin
        bank_read      = bank_read | read_bank_q[d];
        bank_read_addr = bank_read_addr | {DEV_W'(d), read_ptr_q[d][RING_PTR_W-1:2]};
        pick_dev       = pick_dev | DEV_W'(d);
      end
    end
    for (int b = 0; b < NUM_BANK; b++) begin
      if (bank_read[b]) begin
        pick_bank = pick_bank | BANK_W'(b);
      end
    end
  end

  assign ring_read = pick;

  // read pointers and waiting
  always_comb begin
    last_next = read_issue ? pick_dev : last_q;
    for (int d = 0; d < QUAD_DEV; d++) begin
      read_bank_next[d] = read_bank_q[d];
      wait_next[d]      = wait_q[d];
      if (pick[d]) begin
        read_bank_next[d] = {read_bank_q[d][NUM_BANK-2:0], read_bank_q[d][NUM_BANK-1]};
      end
      // a wait counts the cycles in which the device is eligible and the drain makes no plain
      // read: it reads no device, or reads one by priority. A plain read of another device, on a
      // bank that no writer requests, leaves the wait as it is, so that a device whose bank a
      // writer holds takes that bank only when the drain would otherwise stand idle.
      if (!eligible[d] || pick[d]) begin
        wait_next[d] = '0;
      end else if (!plain_read && wait_q[d] != WAIT_W'(DRAIN_WAIT)) begin
        wait_next[d] = wait_q[d] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_ptr_q <= '0;
      wait_q     <= '0;
      last_q     <= DEV_W'(QUAD_DEV - 1);
      for (int d = 0; d < QUAD_DEV; d++) begin
        read_bank_q[d] <= NUM_BANK'(1) << d;
      end
    end else begin
      last_q      <= last_next;
      read_bank_q <= read_bank_next;
      wait_q      <= wait_next;
      for (int d = 0; d < QUAD_DEV; d++) begin
        if (pick[d]) begin
          read_ptr_q[d] <= read_ptr_q[d] + 1'b1;
        end
      end
    end
  end

  // priority choice a cycle ahead
  // the allocator takes the priority bank from the writers in the same cycle,
  // so the choice is made at the previous edge from the next state of the
  // drain and of the rings, and the grant starts at a register.
  always_comb begin
    for (int d = 0; d < QUAD_DEV; d++) begin
      eligible_next[d] = ring_nonempty_next[d] & credit_held_next;
      starving_next[d] = eligible_next[d] & (wait_next[d] == WAIT_W'(DRAIN_WAIT));
    end
    priority_pick_next = round_robin(starving_next, last_next);
    priority_bank_next = '0;
    for (int d = 0; d < QUAD_DEV; d++) begin
      if (priority_pick_next[d]) begin
        priority_bank_next = priority_bank_next | read_bank_next[d];
      end
    end
  end

  // reset leaves every wait at zero, so nothing starves in the first cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      starving_q      <= '0;
      priority_pick_q <= '0;
      priority_bank_q <= '0;
    end else begin
      starving_q      <= starving_next;
      priority_pick_q <= priority_pick_next;
      priority_bank_q <= priority_bank_next;
    end
  end

  assign priority_bank = priority_bank_q;

  // credits
  assign credits_next     = credits_q - CREDIT_W'(read_issue) + CREDIT_W'(drn_credit);
  assign credit_held_next = credits_next != '0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credits_q     <= CREDIT_W'(CREDITS);
      credit_held_q <= 1'b1;
    end else begin
      credits_q     <= credits_next;
      credit_held_q <= credit_held_next;
    end
  end

  // read pipeline
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_valid_q  <= 1'b0;
      access_dev_q    <= '0;
      access_bank_q   <= '0;
      capture_valid_q <= 1'b0;
      capture_dev_q   <= '0;
      capture_bank_q  <= '0;
    end else begin
      access_valid_q  <= read_issue;
      access_dev_q    <= pick_dev;
      access_bank_q   <= pick_bank;
      capture_valid_q <= access_valid_q;
      capture_dev_q   <= access_dev_q;
      capture_bank_q  <= access_bank_q;
    end
  end

  // record push
  // idle cycles push zeros to keep unread bank contents off the port.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drn_valid_q <= 1'b0;
      drn_dev_q   <= '0;
      drn_data_q  <= '0;
    end else begin
      drn_valid_q <= capture_valid_q;
      drn_dev_q   <= 2'(capture_dev_q);
      if (capture_valid_q) begin
        drn_data_q <= bank_rdata[capture_bank_q][REC_W-1:0];
      end else begin
        drn_data_q <= '0;
      end
    end
  end

  assign drn_valid = drn_valid_q;
  assign drn_dev   = drn_dev_q;
  assign drn_data  = drn_data_q;

  assign busy = access_valid_q
              | capture_valid_q
              | drn_valid_q
              | (credits_q != CREDIT_W'(CREDITS));

  // credit checks
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !read_issue || credit_held_q);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !drn_credit || (credits_q != CREDIT_W'(CREDITS)));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) (pick & (pick - 1'b1)) == '0);

  // registered choice against the present state
  logic [QUAD_DEV-1:0] starving_check;
  logic [NUM_BANK-1:0] priority_bank_check;

  always_comb begin
    priority_bank_check = '0;
    for (int d = 0; d < QUAD_DEV; d++) begin
      starving_check[d] = eligible[d] & (wait_q[d] == WAIT_W'(DRAIN_WAIT));
      if (priority_pick_q[d]) begin
        priority_bank_check = priority_bank_check | read_bank_q[d];
      end
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n) starving_q == starving_check);
  assert property (@(posedge clk_core) disable iff (!rst_core_n) priority_pick_q == round_robin(starving_check, last_q));
  assert property (@(posedge clk_core) disable iff (!rst_core_n) priority_bank_q == priority_bank_check);

endmodule
