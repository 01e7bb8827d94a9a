`timescale 1ns/1ps

// A second top beside the locked bench, which cannot write files itself. It
// dumps the design for the power estimate and prints the times that bound
// the opening stretch of a run.
module cfm_power_dump;

  string file;

  // first stream and first upload measurement of the run
  initial begin
    @(posedge cfm_tb.stream_on);
    $display("STRETCH stream_ns %0.3f", $realtime);
    @(negedge cfm_tb.up_measure);
    $display("STRETCH measured_ns %0.3f", $realtime);
  end

  initial begin
    if ($value$plusargs("dump=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, cfm_tb.dut);
    end
  end

endmodule
