// A symbol boundary finds the sequencer idle, so the configuration that it latches there is never
// latched outside IDLE. The other units are replaced by the bounds that hold them:
//   boundaries: 2,160 pairs of 140 clk cycles after the last boundary of either kind or a reset
//   skipped boundaries: at least 113 pairs after the last boundary (a window move of -2,047)
//   fft_done: within 12,000 cycles of fft_start, and only while a command runs
//   post_done: within 1,200 cycles of post_start, and only while a command runs
//   port_busy: set in the cycle after port_start, set only then, and high for at most 4,100
//   cycles at a time (1,008 words of four cycles)
// The sequencer's clock gate shuts only while every register holds, so the proof clocks it freely.
module boundary_idle (
  input logic clk,
  input logic rst_n,
  input logic boundary,
  input logic skip_boundary,
  input logic fft_start,
  input logic fft_done,
  input logic post_start,
  input logic post_done,
  input logic port_start,
  input logic port_busy,
  input logic [3:0] state,
  input logic fft_waiting,
  input logic post_waiting,
  input logic skip_move_pending,
  input logic port_launching
);

  localparam int SYMBOL = 2160 * 140;
  localparam int SHORTEST = 113 * 140;
  localparam int FFT_LIMIT = 12000;
  localparam int POST_LIMIT = 1200;
  localparam int PORT_LIMIT = 4100;

  localparam logic [3:0] INIT_START = 4'd0;
  localparam logic [3:0] INIT_WAIT = 4'd1;
  localparam logic [3:0] IDLE = 4'd2;
  localparam logic [3:0] TRANSFORM_A = 4'd3;
  localparam logic [3:0] PROCESS_A = 4'd4;
  localparam logic [3:0] TRANSFORM_B = 4'd5;
  localparam logic [3:0] PROCESS_B = 4'd6;
  localparam logic [3:0] DRAIN = 4'd7;
  localparam logic [3:0] ROTATE = 4'd8;
  localparam logic [3:0] STATE_INIT = 4'd9;

  logic start = 1'b1;
  logic [18:0] since_boundary = '0;
  logic [13:0] fft_age = '0;
  logic fft_running = 1'b0;
  logic [10:0] post_age = '0;
  logic post_running = 1'b0;
  logic [12:0] busy_age = '0;
  logic port_started = 1'b0;
  logic port_was_busy = 1'b0;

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
    port_started <= port_start && rst_n;
    port_was_busy <= port_busy;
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
    assume (!(fft_running && fft_age >= 14'(FFT_LIMIT) && !fft_done));
    assume (!post_done || post_running);
    assume (!(post_running && post_age >= 11'(POST_LIMIT) && !post_done));
    assume (busy_age < 13'(PORT_LIMIT));
    if (port_started) begin
      assume (port_busy);
    end
    if (port_busy && !port_was_busy) begin
      assume (port_started);
    end
    if (rst_n && boundary) begin
      assert (state == IDLE);
    end
  end

  // Induction counts the cycles in the current state and in the current job, which starts when
  // the sequencer leaves IDLE or reset. A job lasts at most 42,510 cycles, and the time since the
  // last boundary or skip stays within two jobs of the current one, far below the symbol.
  localparam int FFT_STATE = FFT_LIMIT + 1;
  localparam int POST_STATE = POST_LIMIT + 1;
  localparam int PORT_STATE = PORT_LIMIT;
  localparam int PROCESS_A_FROM = FFT_STATE + 1;
  localparam int TRANSFORM_B_FROM = PROCESS_A_FROM + POST_STATE + 1;
  localparam int PROCESS_B_FROM = TRANSFORM_B_FROM + FFT_STATE + 1;
  localparam int DRAIN_FROM = PROCESS_B_FROM + POST_STATE + 1;
  localparam int CLOSING_FROM = DRAIN_FROM + PORT_STATE + 1;
  localparam int LONGEST_JOB = CLOSING_FROM + FFT_STATE;
  localparam int BOUNDARY_SLACK = LONGEST_JOB + 4;

  logic [3:0] last_state = '0;
  logic [13:0] held = '0;
  logic [13:0] phase_age;
  logic [16:0] job_age = '0;

  assign phase_age = state == last_state ? held : '0;

  always_ff @(posedge clk) begin
    last_state <= state;
    held <= !rst_n ? '0 : phase_age + 14'd1;
    job_age <= state == IDLE || !rst_n ? '0 : job_age + 17'd1;
  end

  logic fft_state;
  logic post_state;
  logic [13:0] phase_limit;
  logic [16:0] job_from;

  assign fft_state = state == INIT_WAIT || state == TRANSFORM_A || state == TRANSFORM_B
                     || state == ROTATE;
  assign post_state = state == INIT_WAIT || state == PROCESS_A || state == PROCESS_B
                      || state == STATE_INIT || (state == TRANSFORM_A && post_waiting);

  always_comb begin
    case (state)
      INIT_START: phase_limit = '0;
      INIT_WAIT, TRANSFORM_A, TRANSFORM_B, ROTATE: phase_limit = 14'(FFT_STATE);
      PROCESS_A, PROCESS_B, STATE_INIT: phase_limit = 14'(POST_STATE);
      DRAIN: phase_limit = 14'(PORT_STATE);
      default: phase_limit = '1;
    endcase
    case (state)
      INIT_WAIT: job_from = 17'd1;
      PROCESS_A: job_from = 17'(PROCESS_A_FROM);
      TRANSFORM_B: job_from = 17'(TRANSFORM_B_FROM);
      PROCESS_B: job_from = 17'(PROCESS_B_FROM);
      DRAIN: job_from = 17'(DRAIN_FROM);
      ROTATE, STATE_INIT: job_from = 17'(CLOSING_FROM);
      default: job_from = '0;
    endcase
  end

  always_comb begin
    if (rst_n) begin
      assert (state <= STATE_INIT);
      assert (!fft_running || fft_age <= 14'(FFT_LIMIT));
      assert (!post_running || post_age <= 11'(POST_LIMIT));
      assert (!port_launching || port_start || port_busy);

      // commands go out only in the first cycle of the state that waits for them
      if (fft_start) begin
        assert (fft_state && phase_age == '0);
      end
      if (post_start) begin
        assert (post_state && phase_age == '0);
      end
      if (port_start) begin
        assert (state == IDLE || state == TRANSFORM_A || state == ROTATE || state == STATE_INIT);
      end

      // a running command is the one that the state waits for
      if (fft_state && phase_age != '0) begin
        assert (!fft_start);
        if (fft_waiting || state == TRANSFORM_B || state == ROTATE) begin
          assert (fft_running && 14'(fft_age + 14'd1) == phase_age);
        end
      end
      if (fft_running) begin
        assert (fft_state && (fft_waiting || state == TRANSFORM_B || state == ROTATE));
      end
      if (post_state && phase_age != '0) begin
        assert (!post_start);
        if (post_waiting || state == PROCESS_A || state == PROCESS_B || state == STATE_INIT) begin
          assert (post_running && 14'(post_age) + 14'd1 == phase_age);
        end
      end
      if (post_running) begin
        assert (post_state && (post_waiting || state == PROCESS_A || state == PROCESS_B
                               || state == STATE_INIT));
      end
      if (state == TRANSFORM_A && phase_age == '0) begin
        assert (fft_start && fft_waiting && post_start == post_waiting);
      end
      if (state == INIT_WAIT && phase_age == '0) begin
        assert (fft_start && fft_waiting && post_start && post_waiting);
      end
      if (state != INIT_WAIT && state != TRANSFORM_A) begin
        assert (!fft_waiting && !post_waiting);
      end

      // the drain waits only for a symbol that the port already sends
      if (state == DRAIN) begin
        assert (!port_start);
        if (port_busy) begin
          assert (phase_age <= 14'(busy_age) + 14'd1);
        end
      end

      // time bounds
      assert (phase_age <= phase_limit);
      if (state == IDLE) begin
        assert (job_age <= 17'(LONGEST_JOB + 1));
      end else begin
        assert (job_age <= job_from + 17'(phase_age));
        assert (since_boundary <= 19'(job_age) + 19'(BOUNDARY_SLACK));
      end
      if (skip_move_pending) begin
        assert (since_boundary <= 19'(job_age) + 19'd2);
      end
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
  .port_start(port_start),
  .port_busy(port_busy),
  .state(state),
  .fft_waiting(fft_waiting),
  .post_waiting(post_waiting),
  .skip_move_pending(skip_move_pending),
  .port_launching(port_launching)
);
