module cfm_alloc
  import cfm_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic [QUAD_DEV-1:0]                 head_valid,
  input  logic [QUAD_DEV-1:0][REC_W-1:0]      head_record,
  input  logic [QUAD_DEV-1:0]                 ring_read,
  input  logic [NUM_BANK-1:0]                 priority_bank,
  output logic [QUAD_DEV-1:0]                 pop,
  output logic [NUM_BANK-1:0]                 bank_request,
  output logic [QUAD_DEV-1:0]                 ring_nonempty,
  output logic [QUAD_DEV-1:0]                 ring_nonempty_next,
  output logic [NUM_BANK-1:0]                 bank_write,
  output logic [NUM_BANK-1:0][BANK_AW-1:0]    bank_write_addr,
  output logic [NUM_BANK-1:0][BANK_DW-1:0]    bank_write_data
);

  localparam int DEV_W   = $clog2(QUAD_DEV);
  localparam int COUNT_W = RING_PTR_W + 1;
  localparam int RING_RECORDS = NUM_BANK * RING_ENTRIES;

  logic [QUAD_DEV-1:0][RING_PTR_W-1:0] write_ptr_q;
  logic [QUAD_DEV-1:0][NUM_BANK-1:0]   write_bank_q;
  logic [QUAD_DEV-1:0][COUNT_W-1:0]    ring_count_q;
  logic [QUAD_DEV-1:0]                 ring_full_q;
  logic [QUAD_DEV-1:0]                 ring_nonempty_q;
  logic [NUM_BANK-1:0][DEV_W-1:0]      last_q;

  logic [NUM_BANK-1:0][QUAD_DEV-1:0]   request;
  logic [NUM_BANK-1:0][QUAD_DEV-1:0]   grant;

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

  // requests and grants
  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      for (int d = 0; d < QUAD_DEV; d++) begin
        request[b][d] = head_valid[d] & !ring_full_q[d] & write_bank_q[d][b];
      end
      bank_request[b] = |request[b];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      grant[b] = round_robin(request[b] & {QUAD_DEV{!priority_bank[b]}}, last_q[b]);
    end
  end

  always_comb begin
    for (int d = 0; d < QUAD_DEV; d++) begin
      pop[d] = 1'b0;
      for (int b = 0; b < NUM_BANK; b++) begin
        pop[d] = pop[d] | grant[b][d];
      end
    end
  end

  // crossbar
  always_comb begin
    for (int b = 0; b < NUM_BANK; b++) begin
      bank_write[b]      = |grant[b];
      bank_write_addr[b] = '0;
      bank_write_data[b] = '0;
      for (int d = 0; d < QUAD_DEV; d++) begin
        if (grant[b][d]) begin
          bank_write_addr[b] = bank_write_addr[b] | {DEV_W'(d), write_ptr_q[d][RING_PTR_W-1:2]};
          bank_write_data[b] = bank_write_data[b] | BANK_DW'(head_record[d]);
        end
      end
    end
  end

  // round-robin pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last_q <= {NUM_BANK{DEV_W'(QUAD_DEV - 1)}};
    end else begin
      for (int b = 0; b < NUM_BANK; b++) begin
        for (int d = 0; d < QUAD_DEV; d++) begin
          if (grant[b][d]) begin
            last_q[b] <= DEV_W'(d);
          end
        end
      end
    end
  end

  // write pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_ptr_q <= '0;
      for (int d = 0; d < QUAD_DEV; d++) begin
        write_bank_q[d] <= NUM_BANK'(1) << d;
      end
    end else begin
      for (int d = 0; d < QUAD_DEV; d++) begin
        if (pop[d]) begin
          write_ptr_q[d]  <= write_ptr_q[d] + 1'b1;
          write_bank_q[d] <= {write_bank_q[d][NUM_BANK-2:0], write_bank_q[d][NUM_BANK-1]};
        end
      end
    end
  end

  // ring occupancy is a count with registered full and non-empty flags, which
  // keeps the requests and the drain's choice on flops. the drain registers
  // its priority choice from the next non-empty flags.
  logic [QUAD_DEV-1:0][COUNT_W-1:0] ring_count_next;
  logic [QUAD_DEV-1:0]              ring_full_next;

  always_comb begin
    for (int d = 0; d < QUAD_DEV; d++) begin
      ring_count_next[d]    = ring_count_q[d];
      ring_full_next[d]     = ring_full_q[d];
      ring_nonempty_next[d] = ring_nonempty_q[d];
      if (pop[d] && !ring_read[d]) begin
        ring_count_next[d]    = ring_count_q[d] + 1'b1;
        ring_full_next[d]     = ring_count_q[d] == COUNT_W'(RING_RECORDS - 1);
        ring_nonempty_next[d] = 1'b1;
      end else if (ring_read[d] && !pop[d]) begin
        ring_count_next[d]    = ring_count_q[d] - 1'b1;
        ring_full_next[d]     = 1'b0;
        ring_nonempty_next[d] = ring_count_q[d] != COUNT_W'(1);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ring_count_q    <= '0;
      ring_full_q     <= '0;
      ring_nonempty_q <= '0;
    end else begin
      ring_count_q    <= ring_count_next;
      ring_full_q     <= ring_full_next;
      ring_nonempty_q <= ring_nonempty_next;
    end
  end

  assign ring_nonempty = ring_nonempty_q;

  // ring checks
  for (genvar d = 0; d < QUAD_DEV; d++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n) !pop[d] || (head_valid[d] && !ring_full_q[d]));
    assert property (@(posedge clk_core) disable iff (!rst_core_n) !ring_read[d] || ring_nonempty_q[d]);
  end

  for (genvar b = 0; b < NUM_BANK; b++) begin : g_bank_check
    assert property (@(posedge clk_core) disable iff (!rst_core_n) (grant[b] & (grant[b] - 1'b1)) == '0);
  end

endmodule
