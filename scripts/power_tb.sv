// Bench run with a waveform of the chip from a given time on

`timescale 1ns/1ps

module power_trace;

  barograph_tb bench ();

  initial begin
    string file;
    real from_ns;
    if ($value$plusargs("trace=%s", file)) begin
      if (!$value$plusargs("trace_from_ns=%f", from_ns))
        from_ns = 0.0;
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
