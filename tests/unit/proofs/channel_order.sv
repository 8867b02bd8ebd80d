// Between the first reference of a sideband and its second one, the base and slope that the first
// reference wrote are never read to interpolate a data subcarrier.
module channel_order (
  input logic clk,
  input logic rst_n,
  input logic weight_valid,
  input logic weight_upper,
  input logic error_valid,
  input logic error_reference,
  input logic error_first,
  input logic error_upper
);

  // the proof starts in reset
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // a later reference seen since the first one, per sideband
  logic [1:0] second_seen = 2'b11;

  always_ff @(posedge clk) begin
    if (error_valid && error_reference) begin
      second_seen[error_upper] <= !error_first;
    end
  end

  always_comb begin
    if (weight_valid) begin
      assert (second_seen[weight_upper]);
    end
  end

endmodule

bind postproc channel_order u_channel_order (
  .clk(clk),
  .rst_n(rst_n),
  .weight_valid(weight_valid),
  .weight_upper(pipe[0].upper),
  .error_valid(error_valid),
  .error_reference(pipe[1].is_reference),
  .error_first(pipe[1].first),
  .error_upper(pipe[1].upper)
);

