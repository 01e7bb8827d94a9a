module cfm_up_fifo
  import cfm_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  push,
  input  logic [UP_W-1:0]       push_data,
  output logic                  ready,
  output logic                  full,
  output logic                  restarting,
  output logic [FIFO_PTR_W-1:0] accepted_inc,
  output logic                  discard_valid,
  output logic [FIFO_PTR_W-1:0] discard_amount,

  input  logic                  clk_up,
  input  logic                  rst_up_n,
  input  logic                  fetch,
  output logic                  fetch_ok,
  output logic [UP_W-1:0]       fetch_data,
  output logic                  halt,
  output logic                  flush,
  input  logic                  offered,
  input  logic                  taken
);

  localparam int SETTLE_CYCLES = 4;
  localparam int SETTLE_W      = $clog2(SETTLE_CYCLES);

  function automatic logic [FIFO_PTR_W-1:0] to_gray(logic [FIFO_PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [FIFO_PTR_W-1:0] from_gray(logic [FIFO_PTR_W-1:0] value);
    logic [FIFO_PTR_W-1:0] result;
    result[FIFO_PTR_W-1] = value[FIFO_PTR_W-1];
    for (int i = FIFO_PTR_W - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  typedef enum logic [1:0] {
    WRITE_RUN,
    WRITE_SETTLE,
    WRITE_ZERO,
    WRITE_REQUEST
  } write_state_t;

  typedef enum logic [1:0] {
    READ_RUN,
    READ_HALT,
    READ_FLUSHED,
    READ_ACK
  } read_state_t;

  write_state_t          write_state;
  write_state_t          write_state_next;
  logic [FIFO_PTR_W-1:0] write_ptr;
  logic [FIFO_PTR_W-1:0] write_ptr_next;
  logic [FIFO_PTR_W-1:0] write_gray;
  logic [SETTLE_W-1:0]   settle_count;
  logic                  flush_request;
  logic                  sram_write;
  logic [FIFO_AW-1:0]    sram_write_addr;
  logic [UP_W-1:0]       sram_write_data;
  logic [FIFO_PTR_W-1:0] accepted_gray_core;
  logic [FIFO_PTR_W-1:0] accepted_now;
  logic [FIFO_PTR_W-1:0] accepted_seen;
  logic [FIFO_PTR_W-1:0] fill_next;
  logic                  flush_ack_core;
  logic                  wants_flush_core;

  read_state_t           read_state;
  logic [FIFO_PTR_W-1:0] read_ptr;
  logic [FIFO_PTR_W-1:0] accepted_ptr;
  logic [FIFO_PTR_W-1:0] accepted_gray;
  logic [FIFO_PTR_W-1:0] write_gray_up;
  logic [FIFO_PTR_W-1:0] written_up;
  logic                  flush_request_up;
  logic                  core_running_up;
  logic                  core_stop;
  logic                  wants_flush;
  logic                  flush_ack;

  // storage
  cfm_sram_2p u_sram_low (
    .wr_clk    (clk_core),
    .wr_enable (sram_write),
    .wr_addr   (sram_write_addr),
    .wr_data   (sram_write_data[31:0]),
    .rd_clk    (clk_up),
    .rd_enable (fetch),
    .rd_addr   (read_ptr[FIFO_AW-1:0]),
    .rd_data   (fetch_data[31:0])
  );

  cfm_sram_2p u_sram_high (
    .wr_clk    (clk_core),
    .wr_enable (sram_write),
    .wr_addr   (sram_write_addr),
    .wr_data   (sram_write_data[63:32]),
    .rd_clk    (clk_up),
    .rd_enable (fetch),
    .rd_addr   (read_ptr[FIFO_AW-1:0]),
    .rd_data   (fetch_data[63:32])
  );

  // crossings into clk_core
  cfm_sync #(.WIDTH(FIFO_PTR_W)) u_sync_accepted_gray (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (accepted_gray),
    .q     (accepted_gray_core)
  );

  cfm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_flush_ack (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (flush_ack),
    .q     (flush_ack_core)
  );

  cfm_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_wants_flush (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wants_flush),
    .q     (wants_flush_core)
  );

  // crossings into clk_up
  cfm_sync #(.WIDTH(FIFO_PTR_W)) u_sync_write_gray (
    .clk   (clk_up),
    .rst_n (rst_up_n),
    .d     (write_gray),
    .q     (write_gray_up)
  );

  cfm_sync #(.WIDTH(1)) u_sync_flush_request (
    .clk   (clk_up),
    .rst_n (rst_up_n),
    .d     (flush_request),
    .q     (flush_request_up)
  );

  cfm_sync #(.WIDTH(1)) u_sync_core_running (
    .clk   (clk_up),
    .rst_n (rst_up_n),
    .d     (rst_core_n),
    .q     (core_running_up)
  );

  // write side restart sequence
  assign accepted_now = from_gray(accepted_gray_core);

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_RUN: begin
        if (wants_flush_core) begin
          write_state_next = WRITE_SETTLE;
        end
      end
      WRITE_SETTLE: begin
        if (settle_count == SETTLE_W'(SETTLE_CYCLES - 1)) begin
          write_state_next = WRITE_ZERO;
        end
      end
      WRITE_ZERO: begin
        if (write_ptr == '0 && write_gray == '0 && !flush_ack_core) begin
          write_state_next = WRITE_REQUEST;
        end
      end
      default: begin
        if (flush_ack_core && !wants_flush_core && accepted_now == '0) begin
          write_state_next = WRITE_RUN;
        end
      end
    endcase
  end

  always_comb begin
    write_ptr_next = write_ptr;
    if (write_state == WRITE_ZERO) begin
      write_ptr_next = '0;
    end else if (push) begin
      write_ptr_next = write_ptr + 1'b1;
    end
  end

  assign fill_next = write_ptr_next - accepted_now;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_state    <= WRITE_ZERO;
      write_ptr      <= '0;
      write_gray     <= '0;
      settle_count   <= '0;
      flush_request  <= 1'b0;
      accepted_seen  <= '0;
      accepted_inc   <= '0;
      discard_valid  <= 1'b0;
      discard_amount <= '0;
      ready          <= 1'b0;
      full           <= 1'b0;
    end else begin
      write_state   <= write_state_next;
      write_ptr     <= write_ptr_next;
      write_gray    <= to_gray(write_ptr);
      flush_request <= write_state_next == WRITE_REQUEST;
      accepted_seen <= accepted_now;
      discard_valid <= 1'b0;

      if (write_state == WRITE_SETTLE) begin
        settle_count <= settle_count + 1'b1;
      end else begin
        settle_count <= '0;
      end

      // records taken count only while the pointer is live
      if (write_state == WRITE_RUN || write_state == WRITE_SETTLE) begin
        accepted_inc <= accepted_now - accepted_seen;
      end else begin
        accepted_inc <= '0;
      end

      // taken here from the settled accepted pointer, which also gives the
      // last upload count, so counted and discarded records add up to those written
      if (write_state == WRITE_SETTLE && write_state_next == WRITE_ZERO) begin
        discard_valid  <= 1'b1;
        discard_amount <= write_ptr - accepted_now;
      end

      ready <= write_state_next == WRITE_RUN && !fill_next[FIFO_AW];
      full  <= write_state_next == WRITE_RUN && fill_next[FIFO_AW];
    end
  end

  assign restarting = write_state != WRITE_RUN;

  // write register in front of the macros
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sram_write <= 1'b0;
    end else begin
      sram_write <= push;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      sram_write_addr <= write_ptr[FIFO_AW-1:0];
      sram_write_data <= push_data;
    end
  end

  // read side restart sequence
  assign core_stop = !core_running_up;

  always_ff @(posedge clk_up or negedge rst_up_n) begin
    if (!rst_up_n) begin
      read_state  <= READ_HALT;
      read_ptr    <= '0;
      written_up  <= '0;
      wants_flush <= 1'b1;
      flush_ack   <= 1'b0;
    end else begin
      written_up <= from_gray(write_gray_up);

      if (fetch) begin
        read_ptr <= read_ptr + 1'b1;
      end

      case (read_state)
        READ_RUN: begin
          if (core_stop || flush_request_up) begin
            read_state <= READ_HALT;
          end
        end
        READ_HALT: begin
          if (flush_request_up && !core_stop && !offered) begin
            read_state  <= READ_FLUSHED;
            read_ptr    <= '0;
            wants_flush <= 1'b0;
          end
        end
        READ_FLUSHED: begin
          if (written_up == '0) begin
            read_state <= READ_ACK;
            flush_ack  <= 1'b1;
          end
        end
        default: begin
          if (!flush_request_up) begin
            read_state <= READ_RUN;
            flush_ack  <= 1'b0;
          end
        end
      endcase
    end
  end

  assign flush    = read_state == READ_HALT && flush_request_up && !core_stop && !offered;
  assign halt     = read_state != READ_RUN || core_stop;
  assign fetch_ok = read_state == READ_RUN && !core_stop && read_ptr != written_up;

  // no reset, because the write side counts discards from it after rst_up_n
  // the flush gives it a defined value after power-on
  always_ff @(posedge clk_up) begin
    if (flush) begin
      accepted_ptr  <= '0;
      accepted_gray <= '0;
    end else if (taken) begin
      accepted_ptr  <= accepted_ptr + 1'b1;
      accepted_gray <= to_gray(accepted_ptr + 1'b1);
    end
  end

endmodule
