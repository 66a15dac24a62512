// Bench top that records the toggle activity of the chip during one bench run.
`timescale 1ns / 1ps

module activity_top;

  brx_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity_file=%s", activity_file)) activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
