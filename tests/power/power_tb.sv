`timescale 1ns/1ps

module power_tb;

  og2deq_tb bench ();

  // activity of the design alone over a window of the run
  initial begin
    string path;
    real from_ns;
    real to_ns;
    if ($value$plusargs("activity=%s", path)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL: no window given");
        $finish;
      end
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end

  final
    $display("RUN ENDS %0.1f", $realtime);

endmodule
