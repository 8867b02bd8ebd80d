`timescale 1ns/1ps

package iboc_tb_pkg;

  int error_count = 0;
  int printed_errors = 0;

  // prints the first 40 errors, then only counts them
  function automatic void fail(string message);
    error_count++;
    if (printed_errors < 40) begin
      printed_errors++;
      $display("%0.1f ns: ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // event kinds timed to a clk cycle after a boundary pair rather than placed between two pairs
  function automatic bit timed_event(input logic [7:0] kind);
    return kind inside {8'h0B, 8'h0C, 8'h0D, 8'h11};
  endfunction

endpackage
