module workload_window;

  tile_binner_tb bench ();

  // The bench runs unchanged. With an end time given, the activity of its design is written from
  // the start and the run stops at that time, so that two runs give the window by difference.
  initial begin
    real until_ns;
    string activity_file;
    if ($value$plusargs("activity=%s", activity_file) && $value$plusargs("until_ns=%f", until_ns)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(until_ns);
      $dumpflush;
      $display("FIGURE activity_until_ns %0d", longint'(until_ns));
      $finish;
    end
  end

endmodule
