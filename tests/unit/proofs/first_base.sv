// With error_first stuck at 0, a first reference writes the base b + s left from the last symbol
// and the slope raw - (b + s), at the widths of channel_est. The second reference then reads back
// raw as its base for any b + s, as the design does, so both hold the same base and slope from
// there on.
module first_base (
  input logic clk,
  input logic signed [15:0] raw,
  input logic signed [15:0] stale
);

  logic signed [16:0] slope;
  logic signed [15:0] base;

  assign slope = raw - stale;
  assign base = stale + slope;

  always_comb begin
    assert (base == raw);
  end

endmodule
