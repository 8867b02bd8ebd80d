module sequencer #(
  parameter int BRANCHES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        boundary,
  input  logic        skip_boundary,
  input  logic signed [11:0] move_d,

  input  logic [1:0]  mode,
  input  logic [7:0]  erase_ratio_in,
  input  logic [2:0]  est_shift_in,
  input  logic [2:0]  var_shift_in,
  input  logic [2:0]  spill_shift_in,
  input  logic [8:0]  spill_range_in,
  input  logic [7:0]  spill_gain_in,
  input  logic [3:0]  soft_gain_in,
  input  logic [4:0]  block_phase,

  output logic        fft_start,
  output logic [1:0]  fft_command,
  output logic        fft_branch,
  output logic signed [11:0] rotate_d,
  input  logic        fft_done,

  output logic        post_start,
  output logic        post_command,
  output logic        post_branch,
  output logic [8:0]  init_first,
  output logic [8:0]  init_last,
  input  logic        post_done,

  output logic [3:0]  partitions,
  output logic [7:0]  erase_ratio,
  output logic [2:0]  est_shift,
  output logic [2:0]  var_shift,
  output logic [2:0]  spill_shift,
  output logic [8:0]  spill_range,
  output logic [7:0]  spill_gain,
  output logic [3:0]  soft_gain,
  output logic [4:0]  block_pos,

  output logic        port_start,
  output logic        port_zero,
  output logic [3:0]  port_partitions,
  input  logic        port_busy,

  output logic        xf_sel_fft,
  output logic        xf_sel_post,
  output logic        st_sel_fft,
  output logic        initializing,
  output logic        busy,
  output logic        active
);

  localparam logic [1:0] FFT_TRANSFORM = 2'd0;
  localparam logic [1:0] FFT_FILL = 2'd1;
  localparam logic [1:0] FFT_ROTATE = 2'd2;
  localparam logic POST_PROCESS = 1'b0;
  localparam logic POST_INIT = 1'b1;
  localparam logic [8:0] STATE_WORDS = 9'd267;
  localparam logic [3:0] WIDEST = 4'd14;

  typedef enum logic [3:0] {
    INIT_START,
    INIT_WAIT,
    IDLE,
    TRANSFORM_A,
    PROCESS_A,
    TRANSFORM_B,
    PROCESS_B,
    DRAIN,
    ROTATE,
    STATE_INIT
  } state_t;

  state_t state;

  // sideband mode decode
  logic [3:0] mode_partitions;

  always_comb begin
    case (mode)
      2'd0: mode_partitions = 4'd10;
      2'd1: mode_partitions = 4'd11;
      2'd2: mode_partitions = 4'd12;
      default: mode_partitions = 4'd14;
    endcase
  end

  // first active word u0 = 266 - 19 P
  function automatic logic [8:0] first_word(input logic [3:0] count);
    case (count)
      4'd10: first_word = 9'd76;
      4'd11: first_word = 9'd57;
      4'd12: first_word = 9'd38;
      default: first_word = 9'd0;
    endcase
  endfunction

  logic widening;
  logic [3:0] state_partitions;
  logic small_move;
  logic small_skip_move;
  logic fft_waiting;
  logic post_waiting;
  logic fft_pending;
  logic post_pending;
  logic move_pending;
  logic skip_move_pending;
  logic signed [11:0] skip_move_d;
  logic zero_pending;
  logic [3:0] zero_partitions;
  logic port_launching;
  logic port_free;
  logic zero_allowed;
  logic [4:0] symbol_count;

  assign widening = mode_partitions > state_partitions;
  assign small_move = (rotate_d >= -12'sd16) && (rotate_d <= 12'sd16);
  assign small_skip_move = (skip_move_d >= -12'sd16) && (skip_move_d <= 12'sd16);
  assign fft_pending = fft_waiting && !fft_done;
  assign post_pending = post_waiting && !post_done;
  assign port_free = !port_busy && !port_launching;
  assign zero_allowed = state == IDLE || state == ROTATE || state == STATE_INIT;

  // in IDLE with none of these, every register holds
  assign active = state != IDLE || boundary || skip_boundary || skip_move_pending || zero_pending
                  || port_start || port_launching || fft_done || post_done;

  // boundaries since initialization, skipped ones included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (boundary || skip_boundary) begin
      symbol_count <= symbol_count + 5'd1;
    end
  end

  // zero symbol, queued until the port and the schedule let it go
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pending <= 1'b0;
      zero_partitions <= WIDEST;
    end else if (skip_boundary) begin
      zero_pending <= 1'b1;
      zero_partitions <= mode_partitions;
    end else if (zero_allowed && port_free) begin
      zero_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_start <= 1'b0;
      port_zero <= 1'b0;
      port_partitions <= WIDEST;
      port_launching <= 1'b0;
    end else begin
      port_start <= 1'b0;

      if (port_busy) begin
        port_launching <= 1'b0;
      end

      if (state == DRAIN && port_free) begin
        port_start <= 1'b1;
        port_zero <= 1'b0;
        port_partitions <= partitions;
        port_launching <= 1'b1;
      end else if (zero_pending && zero_allowed && port_free) begin
        port_start <= 1'b1;
        port_zero <= 1'b1;
        port_partitions <= zero_partitions;
        port_launching <= 1'b1;
      end
    end
  end

  // symbol configuration, latched at an accepted boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partitions <= WIDEST;
      erase_ratio <= '0;
      est_shift <= '0;
      var_shift <= '0;
      spill_shift <= '0;
      spill_range <= '0;
      spill_gain <= '0;
      soft_gain <= '0;
      block_pos <= '0;
    end else if (state == IDLE && boundary) begin
      partitions <= mode_partitions;
      erase_ratio <= erase_ratio_in;
      est_shift <= est_shift_in;
      var_shift <= var_shift_in;
      spill_shift <= spill_shift_in;
      spill_range <= spill_range_in;
      spill_gain <= spill_gain_in;
      soft_gain <= soft_gain_in;
      block_pos <= symbol_count + block_phase;
    end
  end

  // schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT_START;
      fft_start <= 1'b0;
      fft_command <= FFT_TRANSFORM;
      rotate_d <= '0;
      post_start <= 1'b0;
      post_command <= POST_PROCESS;
      init_first <= '0;
      init_last <= '0;
      fft_waiting <= 1'b0;
      post_waiting <= 1'b0;
      state_partitions <= WIDEST;
      move_pending <= 1'b0;
      skip_move_pending <= 1'b0;
      skip_move_d <= '0;
      xf_sel_fft <= 1'b0;
      xf_sel_post <= 1'b0;
      st_sel_fft <= 1'b0;
      initializing <= 1'b1;
      busy <= 1'b0;
    end else begin
      fft_start <= 1'b0;
      post_start <= 1'b0;

      if (fft_done) begin
        fft_waiting <= 1'b0;
      end

      if (post_done) begin
        post_waiting <= 1'b0;
      end

      // a move latched at a skipped boundary waits for the state macros to be free
      if (skip_boundary && move_d != 0) begin
        skip_move_pending <= 1'b1;
        skip_move_d <= move_d;
      end

      case (state)
        // twiddle fill and state initialization run side by side
        INIT_START: begin
          fft_start <= 1'b1;
          fft_command <= FFT_FILL;
          post_start <= 1'b1;
          post_command <= POST_INIT;
          init_first <= '0;
          init_last <= STATE_WORDS;
          fft_waiting <= 1'b1;
          post_waiting <= 1'b1;
          busy <= 1'b1;
          state <= INIT_WAIT;
        end

        INIT_WAIT: begin
          if (!fft_pending && !post_pending) begin
            initializing <= 1'b0;
            busy <= 1'b0;
            state_partitions <= WIDEST;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (boundary) begin
            fft_start <= 1'b1;
            fft_command <= FFT_TRANSFORM;
            fft_waiting <= 1'b1;
            xf_sel_fft <= 1'b1;
            xf_sel_post <= 1'b0;
            busy <= 1'b1;
            state_partitions <= mode_partitions;
            move_pending <= move_d != 0;
            rotate_d <= move_d;
            state <= TRANSFORM_A;

            // words of newly enabled partitions start from their initial value
            if (widening) begin
              post_start <= 1'b1;
              post_command <= POST_INIT;
              init_first <= first_word(mode_partitions);
              init_last <= first_word(state_partitions);
              post_waiting <= 1'b1;
            end
          end else if (skip_move_pending) begin
            skip_move_pending <= 1'b0;
            rotate_d <= skip_move_d;
            busy <= 1'b1;
            if (small_skip_move) begin
              fft_start <= 1'b1;
              fft_command <= FFT_ROTATE;
              st_sel_fft <= 1'b1;
              state <= ROTATE;
            end else begin
              post_start <= 1'b1;
              post_command <= POST_INIT;
              init_first <= '0;
              init_last <= STATE_WORDS;
              state <= STATE_INIT;
            end
          end
        end

        TRANSFORM_A: begin
          if (!fft_pending && !post_pending) begin
            post_start <= 1'b1;
            post_command <= POST_PROCESS;
            xf_sel_fft <= 1'b0;
            xf_sel_post <= 1'b1;
            state <= PROCESS_A;
          end
        end

        // with one branch its soft bits are already in the transform banks
        PROCESS_A: begin
          if (post_done) begin
            if (BRANCHES == 2) begin
              fft_start <= 1'b1;
              fft_command <= FFT_TRANSFORM;
              xf_sel_fft <= 1'b1;
              xf_sel_post <= 1'b0;
              state <= TRANSFORM_B;
            end else begin
              xf_sel_post <= 1'b0;
              state <= DRAIN;
            end
          end
        end

        TRANSFORM_B: begin
          if (fft_done) begin
            post_start <= 1'b1;
            post_command <= POST_PROCESS;
            xf_sel_fft <= 1'b0;
            xf_sel_post <= 1'b1;
            state <= PROCESS_B;
          end
        end

        PROCESS_B: begin
          if (post_done) begin
            xf_sel_post <= 1'b0;
            state <= DRAIN;
          end
        end

        // after the drain starts, a window move turns or clears the state words
        DRAIN: begin
          if (port_free) begin
            move_pending <= 1'b0;
            if (!move_pending) begin
              busy <= 1'b0;
              state <= IDLE;
            end else if (small_move) begin
              fft_start <= 1'b1;
              fft_command <= FFT_ROTATE;
              st_sel_fft <= 1'b1;
              state <= ROTATE;
            end else begin
              post_start <= 1'b1;
              post_command <= POST_INIT;
              init_first <= '0;
              init_last <= STATE_WORDS;
              state <= STATE_INIT;
            end
          end
        end

        ROTATE: begin
          if (fft_done) begin
            st_sel_fft <= 1'b0;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        STATE_INIT: begin
          if (post_done) begin
            state_partitions <= WIDEST;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= INIT_START;
      endcase
    end
  end

  // branch of the transform and of post-processing
  if (BRANCHES == 2) begin : g_branch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fft_branch <= 1'b0;
        post_branch <= 1'b0;
      end else begin
        if (state == IDLE && boundary) begin
          fft_branch <= 1'b0;
        end else if (state == PROCESS_A && post_done) begin
          fft_branch <= 1'b1;
        end
        if (state == TRANSFORM_A && !fft_pending && !post_pending) begin
          post_branch <= 1'b0;
        end else if (state == TRANSFORM_B && fft_done) begin
          post_branch <= 1'b1;
        end
      end
    end
  end else begin : g_no_branch
    assign fft_branch = 1'b0;
    assign post_branch = 1'b0;
  end

endmodule
