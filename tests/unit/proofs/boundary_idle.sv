// A symbol boundary finds the sequencer idle, so the configuration that it latches there is never
// latched outside IDLE. The other units are replaced by the bounds that hold them:
//   boundaries: 2,160 pairs of 140 clk cycles after the last boundary of either kind or a reset
//   skipped boundaries: at least 113 pairs after the last boundary (a window move of -2,047)
//   fft_done: within 12,000 cycles of fft_start (11 passes of 1,029 issues and the pipeline)
//   post_done: within 1,200 cycles of post_start (534 steps of two cycles, or 267 state words)
//   port_busy: high for at most 4,100 cycles at a time (1,008 words of four cycles)
module boundary_idle (
  input logic clk,
  input logic rst_n,
  input logic boundary,
  input logic skip_boundary,
  input logic fft_start,
  input logic fft_done,
  input logic post_start,
  input logic post_done,
  input logic port_busy,
  input logic idle
);

  localparam int SYMBOL = 2160 * 140;
  localparam int SHORTEST = 113 * 140;

  logic start = 1'b1;
  logic [18:0] since_boundary = '0;
  logic [13:0] fft_age = '0;
  logic fft_running = 1'b0;
  logic [10:0] post_age = '0;
  logic post_running = 1'b0;
  logic [12:0] busy_age = '0;

  always_ff @(posedge clk) begin
    start <= 1'b0;
    if (boundary || skip_boundary || !rst_n) begin
      since_boundary <= '0;
    end else if (since_boundary != '1) begin
      since_boundary <= since_boundary + 19'd1;
    end
    if (fft_start) begin
      fft_running <= 1'b1;
      fft_age <= '0;
    end else if (fft_done || !rst_n) begin
      fft_running <= 1'b0;
    end else if (fft_running && fft_age != '1) begin
      fft_age <= fft_age + 14'd1;
    end
    if (post_start) begin
      post_running <= 1'b1;
      post_age <= '0;
    end else if (post_done || !rst_n) begin
      post_running <= 1'b0;
    end else if (post_running && post_age != '1) begin
      post_age <= post_age + 11'd1;
    end
    busy_age <= port_busy && busy_age != '1 ? busy_age + 13'd1 : '0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
    if (boundary) begin
      assume (since_boundary >= 19'(SYMBOL - 1));
    end
    if (skip_boundary) begin
      assume (since_boundary >= 19'(SHORTEST - 1));
    end
    assume (!(boundary && skip_boundary));
    assume (!fft_done || fft_running);
    assume (!(fft_running && fft_age >= 14'd12000 && !fft_done));
    assume (!post_done || post_running);
    assume (!(post_running && post_age >= 11'd1200 && !post_done));
    assume (busy_age < 13'd4100);
    if (rst_n && boundary) begin
      assert (idle);
    end
  end

endmodule

bind sequencer boundary_idle u_boundary_idle (
  .clk(clk),
  .rst_n(rst_n),
  .boundary(boundary),
  .skip_boundary(skip_boundary),
  .fft_start(fft_start),
  .fft_done(fft_done),
  .post_start(post_start),
  .post_done(post_done),
  .port_busy(port_busy),
  .idle(state == IDLE)
);
