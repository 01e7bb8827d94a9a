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

  // a record is counted for four cycles from its fetch to its transfer, so
  // five places keep the port at one record a cycle
  localparam int CAPACITY    = 5;
  localparam int QUEUE_DEPTH = CAPACITY - 1;
  localparam int COUNT_W     = $clog2(CAPACITY + 1);
  localparam int SLOT_W      = $clog2(QUEUE_DEPTH);

  logic                 read_pending;
  logic                 prefetch_valid;
  logic [UP_W-1:0]      prefetch_data;
  logic                 landing_valid;
  logic [UP_W-1:0]      landing_data;
  logic [UP_W-1:0]      queue_data [QUEUE_DEPTH];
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

  assign fetch   = fetch_ok && occupancy < COUNT_W'(CAPACITY);
  assign offered = up_valid;
  assign taken   = up_valid && up_ready;

  // sram output register, placed beside the macros
  always_ff @(posedge clk) begin
    prefetch_data <= fetch_data;
  end

  // landing register at the output stage. it is the only load of the
  // prefetch register, so the strip wire has a whole cycle with no logic.
  always_ff @(posedge clk) begin
    landing_data <= prefetch_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      prefetch_valid <= 1'b0;
      landing_valid  <= 1'b0;
    end else begin
      read_pending   <= fetch && !flush;
      prefetch_valid <= read_pending && !flush;
      landing_valid  <= prefetch_valid && !flush;
    end
  end

  // output stage loading
  assign output_free     = !up_valid || up_ready;
  assign candidate_valid = !halt && (queue_fill != '0 || landing_valid);
  assign candidate_data  = (queue_fill != '0) ? queue_data[queue_head] : landing_data;
  assign load_output     = output_free && candidate_valid;
  assign queue_push      = landing_valid && !(load_output && queue_fill == '0) && !flush;
  assign queue_pop       = load_output && queue_fill != '0;

  // the tail slot is written whenever the landing register holds a record,
  // so that up_ready, which arrives late, only moves the pointers
  always_ff @(posedge clk) begin
    if (landing_valid) begin
      queue_data[queue_tail] <= landing_data;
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
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_fill <= queue_fill + queue_push - queue_pop;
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
