module cfm_regs
  import cfm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_async_n,
  input  logic                    rst_sync_n,
  input  logic                    core_rst_sync_n,

  input  logic [REG_AW-1:0]       axil_awaddr,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [31:0]             axil_wdata,
  input  logic [3:0]              axil_wstrb,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  output logic [1:0]              axil_bresp,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  input  logic [REG_AW-1:0]       axil_araddr,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  output logic [31:0]             axil_rdata,
  output logic [1:0]              axil_rresp,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,

  output logic [NUM_DEV-1:0]      dev_enable,
  output logic [HOLD_REACT_W-1:0] hold_react,
  output logic                    write_strobe,
  output logic [REG_AW-3:0]       write_word,
  output logic [31:0]             write_data,
  output logic [3:0]              write_bytes,

  input  logic [NUM_DEV*32-1:0]   fail_count,
  input  logic [NUM_DEV*32-1:0]   drop_count,
  input  logic [NUM_DEV*32-1:0]   skip_count,
  input  logic [31:0]             upload_count,
  input  logic [31:0]             discard_count,
  input  logic [NUM_DEV-1:0]      drop_sticky,
  input  logic [NUM_QUAD+1:0]     status,
  input  logic                    fifo_full_seen
);

  localparam logic [REG_AW-3:0] ID_WORD         = 10'h000;
  localparam logic [REG_AW-3:0] DEV_ENABLE_WORD = 10'h001;
  localparam logic [REG_AW-3:0] HOLD_REACT_WORD = 10'h002;
  localparam logic [REG_AW-3:0] STICKY_WORD     = 10'h003;
  localparam logic [REG_AW-3:0] STATUS_WORD     = 10'h004;
  localparam logic [REG_AW-3:0] UPLOAD_WORD     = 10'h005;
  localparam logic [REG_AW-3:0] DISCARD_WORD    = 10'h006;
  localparam logic [3:0]        COUNTER_BLOCK   = 4'h1;

  logic                    aw_held;
  logic                    w_held;
  logic                    ar_held;
  logic [REG_AW-3:0]       read_word;
  logic                    aw_take;
  logic                    w_take;
  logic                    ar_take;
  logic                    write_fire;
  logic                    read_fire;
  logic                    core_target;
  logic [HOLD_REACT_W-1:0] react_written;
  logic [31:0]             read_value;

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  assign aw_take    = axil_awvalid && axil_awready;
  assign w_take     = axil_wvalid && axil_wready;
  assign ar_take    = axil_arvalid && axil_arready;
  // a write to a clk_core register waits, with its address and data held and no response,
  // while the core's synchronous reset is applied, so that it takes effect after the release.
  // The core reset is a clk_core register, timed into clk_cfg like the counters that it clears.
  assign write_fire = aw_held && w_held && !axil_bvalid && (core_rst_sync_n || !core_target);
  assign read_fire  = ar_held && !axil_rvalid;

  // write channels
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
      axil_bvalid  <= 1'b0;
    end else begin
      aw_held      <= (aw_held && !write_fire) || aw_take;
      w_held       <= (w_held && !write_fire) || w_take;
      axil_awready <= !((aw_held && !write_fire) || aw_take);
      axil_wready  <= !((w_held && !write_fire) || w_take);
      if (write_fire) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // no reset, so that rst_cfg_n never moves what clk_core samples with the strobe
  always_ff @(posedge clk) begin
    if (aw_take) begin
      write_word <= axil_awaddr[REG_AW-1:2];
    end
    if (w_take) begin
      write_data  <= axil_wdata;
      write_bytes <= axil_wstrb;
    end
  end

  // registers on clk_cfg
  assign core_target = write_word == STICKY_WORD
                    || write_word == STATUS_WORD
                    || write_word == UPLOAD_WORD
                    || write_word == DISCARD_WORD
                    || (write_word[REG_AW-3:6] == COUNTER_BLOCK && write_word[5:4] != 2'b11);

  always_comb begin
    react_written = hold_react;
    if (write_bytes[0]) begin
      if (write_data[HOLD_REACT_W-1:0] > HOLD_REACT_W'(HOLD_REACT_MAX)) begin
        react_written = HOLD_REACT_W'(HOLD_REACT_MAX);
      end else begin
        react_written = write_data[HOLD_REACT_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dev_enable   <= '0;
      hold_react   <= HOLD_REACT_W'(HOLD_REACT_MAX);
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= write_fire && core_target;
      if (write_fire && write_word == DEV_ENABLE_WORD) begin
        for (int b = 0; b < NUM_DEV / 8; b++) begin
          if (write_bytes[b]) begin
            dev_enable[b*8 +: 8] <= write_data[b*8 +: 8];
          end
        end
      end
      if (write_fire && write_word == HOLD_REACT_WORD) begin
        hold_react <= react_written;
      end
    end
  end

  // read channel
  always_ff @(posedge clk) begin
    if (ar_take) begin
      read_word <= axil_araddr[REG_AW-1:2];
    end
  end

  // counters, sticky bits and status are clk_core registers read over the timed path
  always_comb begin
    read_value = '0;
    if (read_word[REG_AW-3:6] == COUNTER_BLOCK) begin
      case (read_word[5:4])
        2'd0:    read_value = fail_count[read_word[3:0]*32 +: 32];
        2'd1:    read_value = drop_count[read_word[3:0]*32 +: 32];
        2'd2:    read_value = skip_count[read_word[3:0]*32 +: 32];
        default: read_value = '0;
      endcase
    end else begin
      case (read_word)
        ID_WORD:         read_value = ID_VALUE;
        DEV_ENABLE_WORD: read_value = 32'(dev_enable);
        HOLD_REACT_WORD: read_value = 32'(hold_react);
        STICKY_WORD:     read_value = 32'(drop_sticky);
        STATUS_WORD:     read_value = 32'({fifo_full_seen, status});
        UPLOAD_WORD:     read_value = upload_count;
        DISCARD_WORD:    read_value = discard_count;
        default:         read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      ar_held      <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid  <= 1'b0;
      axil_rdata   <= '0;
    end else begin
      ar_held      <= (ar_held && !read_fire) || ar_take;
      axil_arready <= !((ar_held && !read_fire) || ar_take);
      if (read_fire) begin
        axil_rvalid <= 1'b1;
        axil_rdata  <= read_value;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
