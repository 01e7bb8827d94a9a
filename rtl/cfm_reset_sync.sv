module cfm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic level1;
  logic level2;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // both edges synchronous, for registers that another domain samples
  always_ff @(posedge clk) begin
    level1 <= rst_pin_n;
    level2 <= level1;
  end

  // scan shift drives the resets straight from the pin
  assign rst_async_n = test_mode ? rst_pin_n : stage2;
  assign rst_sync_n  = test_mode ? rst_pin_n : level2;

endmodule
