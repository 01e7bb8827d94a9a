module cfm_upload
  import cfm_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fetch_ok,
  output logic            fetch,
  input  logic [UP_W-1:0] fetch_data,
  input  logic            halt,
  input  logic            flush,
  output logic            offered,
  output logic            taken,
  output logic [UP_W-1:0] up_data,
  output logic            up_valid,
  input  logic            up_ready
);

  // a record is counted for three cycles from its fetch to its transfer, so
  // four places keep the port at one record a cycle
  localparam int CAPACITY    = 4;
  localparam int QUEUE_DEPTH = CAPACITY - 1;
  localparam int COUNT_W     = $clog2(CAPACITY + 1);
  localparam int SLOT_W      = $clog2(QUEUE_DEPTH);

  logic                 read_pending;
  logic                 prefetch_valid;
  logic [UP_W-1:0]      prefetch_data;
  logic [UP_W-1:0]      queue_data [QUEUE_DEPTH];
  logic [UP_W-1:0]      queue_head_data;
  logic [SLOT_W-1:0]    queue_head;
  logic [SLOT_W-1:0]    queue_tail;
  logic [SLOT_W:0]      queue_fill;
  logic [COUNT_W-1:0]   occupancy;
  logic                 output_free;
  logic                 candidate_valid;
  logic [UP_W-1:0]      candidate_data;
  logic                 load_output;
  logic                 queue_push;
  logic                 queue_pop;

  function automatic logic [SLOT_W-1:0] next_slot(logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(QUEUE_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  assign fetch   = fetch_ok && occupancy < COUNT_W'(CAPACITY);
  assign offered = up_valid;
  assign taken   = up_valid && up_ready;

  // sram output register, placed beside the macros
  always_ff @(posedge clk) begin
    prefetch_data <= fetch_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      read_pending   <= fetch && !flush;
      prefetch_valid <= read_pending && !flush;
    end
  end

  // output stage loading
  assign output_free        = !up_valid || up_ready;
  assign candidate_valid    = !halt && (queue_fill != '0 || prefetch_valid);
  assign candidate_data     = (queue_fill != '0) ? queue_head_data : prefetch_data;
  assign load_output        = output_free && candidate_valid;
  assign queue_push         = prefetch_valid && !(load_output && queue_fill == '0) && !flush;
  assign queue_pop          = load_output && queue_fill != '0;

  // the tail slot is written whenever the prefetch register holds a record,
  // so that up_ready, which arrives late, only moves the pointers
  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      queue_data[queue_tail] <= prefetch_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else if (flush) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (queue_pop) begin
        queue_head <= next_slot(queue_head);
      end
      queue_fill <= queue_fill + queue_push - queue_pop;
    end
  end

  always_comb begin
    queue_head_data = queue_data[QUEUE_DEPTH-1];
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (queue_head == SLOT_W'(i)) begin
        queue_head_data = queue_data[i];
      end
    end
  end

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_data  <= '0;
    end else if (load_output) begin
      up_valid <= 1'b1;
      up_data  <= candidate_data;
    end else if (up_ready) begin
      up_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (flush) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + fetch - taken;
    end
  end

endmodule
