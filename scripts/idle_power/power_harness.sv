`timescale 1ns/1ps

module power_harness;

  seedsnipe_fec_tb tb ();

  // ACTIVITY FROM TIME ZERO
  real end_ns;
  string activity_file;

  initial begin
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
