// Dumps the bench's activity over one window to a VCD file and ends the run.
`timescale 1ns/1ps
module power_trace;
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars;
      #(to_ns - from_ns);
      $dumpflush;
      // The bench prints the window's closing FIGURE line on the same edge, so the run ends a little later.
      #1;
      $finish;
    end
  end
endmodule
