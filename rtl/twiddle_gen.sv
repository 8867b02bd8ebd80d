module twiddle_gen
  import twiddle_constants_pkg::*;
(
  input  logic [8:0] index,
  output logic signed [16:0] coarse_re,
  output logic signed [16:0] coarse_im,
  output logic signed [15:0] fine_re,
  output logic signed [15:0] fine_im
);

  // Entry 32 h + l is the product of the coarse and fine angles, which the
  // butterfly multiplier forms as (coarse_re + j coarse_im) (fine_re - j fine_im)
  // rounded at bit 16. The coarse angle is doubled and the fine sine negated so
  // that this gives the table's rounding at bit 15 exactly.
  logic [3:0] coarse;
  logic [4:0] fine;

  assign coarse = index[8:5];
  assign fine = index[4:0];

  assign coarse_re = {1'b0, coarse_cos(coarse)} <<< 1;
  assign coarse_im = {1'b0, coarse_sin(coarse)} <<< 1;
  assign fine_re = fine_cos(fine);
  assign fine_im = -fine_sin(fine);

endmodule
