`timescale 1ns/1ps

// a second top beside the testbench, which writes no file of its own
module activity_window;
  string file_name;
  real from_ns;
  real to_ns;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", file_name) || !$value$plusargs("activity_from_ns=%f", from_ns)
        || !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "activity window: +activity_vcd, +activity_from_ns and +activity_to_ns are needed, in order");

    // nets of the netlist only; the timer maps them onto cell pins
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(1, iboc_tb.dut);

    // the run ends with the interval, so that the dump never holds values from outside it
    #(to_ns - from_ns);
    $dumpflush;
    $display("ACTIVITY window %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end
endmodule
