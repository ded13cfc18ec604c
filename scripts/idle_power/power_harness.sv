`timescale 1ns/1ps

`ifndef POWER_BENCH
`define POWER_BENCH seedsnipe_fec_tb
`endif

module power_harness;

  `POWER_BENCH tb ();

  // ACTIVITY FROM TIME ZERO
  // The plusargs are held in automatic variables, which no dump records,
  // because they differ between the two dumps of a window.
  initial begin : activity
    automatic real end_ns;
    automatic string activity_file;
    if ($value$plusargs("activity_end_ns=%f", end_ns) && $value$plusargs("activity_file=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(1, tb.dut);
      #(end_ns);
      $dumpflush;
      $display("ACTIVITY END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
