`timescale 1ns/1ps

// Value dump of one time window of the bench, then the end of the run
module idle_ratio_window;

  real from_ns;
  real to_ns;
  string file;

  // The scope given to $dumpvars is ignored and every traced signal is dumped. The power tool reads only the
  // design's scope.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("IDLE_RATIO FAIL: dump_file needs dump_from_ns and dump_to_ns");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, donghae_seq_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("IDLE_RATIO window %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule
