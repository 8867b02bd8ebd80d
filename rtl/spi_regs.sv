module spi_regs #(
  parameter int BRANCHES = 2,
  parameter logic [15:0] CHIP_ID = 16'h1B0C
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_toggle,
  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic        rd_toggle,
  input  logic [6:0]  rd_addr,
  output logic [15:0] rd_data,

  output logic        core_reset,
  output logic        tuner_reset,
  output logic [1:0]  mode,
  output logic [10:0] window_offset,
  output logic [7:0]  erase_ratio,
  output logic [2:0]  est_shift,
  output logic [2:0]  var_shift,
  output logic [2:0]  spill_shift,
  output logic [8:0]  spill_range,
  output logic [7:0]  spill_gain,
  output logic [3:0]  soft_gain,
  output logic [4:0]  block_phase,

  input  logic        timing_lost,
  input  logic        skipped,
  input  logic        clip_event,
  input  logic        busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_map,
  input  logic        symbol_sent,
  input  logic        symbols_clear,
  input  logic        boundary,
  input  logic [15:0] dev_a_in,
  input  logic [15:0] dev_b_in,
  output logic [15:0] dev_a,
  output logic [15:0] dev_b,
  input  logic        scan_en
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_MODE = 7'h02;
  localparam logic [6:0] ADDR_WINDOW = 7'h03;
  localparam logic [6:0] ADDR_ERASE = 7'h04;
  localparam logic [6:0] ADDR_SMOOTH = 7'h05;
  localparam logic [6:0] ADDR_SPILL_RANGE = 7'h06;
  localparam logic [6:0] ADDR_SPILL_GAIN = 7'h07;
  localparam logic [6:0] ADDR_SOFT_GAIN = 7'h08;
  localparam logic [6:0] ADDR_BLOCK_PHASE = 7'h09;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_BIST_MAP = 7'h11;
  localparam logic [6:0] ADDR_SYMBOLS = 7'h12;
  localparam logic [6:0] ADDR_DEV_A = 7'h13;
  localparam logic [6:0] ADDR_DEV_B = 7'h14;

  // request toggles from the spi_sclk domain
  logic wr_toggle_sync;
  logic rd_toggle_sync;
  logic wr_toggle_seen;
  logic rd_toggle_seen;
  logic write_strobe;
  logic read_strobe;

  sync_2ff u_wr_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(wr_toggle),
    .q(wr_toggle_sync)
  );

  sync_2ff u_rd_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rd_toggle),
    .q(rd_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle_seen <= 1'b0;
      rd_toggle_seen <= 1'b0;
    end else begin
      wr_toggle_seen <= wr_toggle_sync;
      rd_toggle_seen <= rd_toggle_sync;
    end
  end

  assign write_strobe = wr_toggle_sync ^ wr_toggle_seen;
  assign read_strobe = rd_toggle_sync ^ rd_toggle_seen;

  // every register below changes only on one of these
  logic register_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(write_strobe || read_strobe || boundary || symbol_sent || symbols_clear
            || timing_lost || skipped || clip_event),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  // control and configuration registers
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      tuner_reset <= 1'b0;
      mode <= 2'd3;
      window_offset <= '0;
      erase_ratio <= 8'h40;
      est_shift <= 3'd4;
      var_shift <= 3'd4;
      spill_shift <= 3'd4;
      spill_range <= 9'h092;
      spill_gain <= 8'h10;
      soft_gain <= 4'h8;
      block_phase <= '0;
    end else if (write_strobe) begin
      case (wr_addr)
        ADDR_CTRL: begin
          core_reset <= wr_data[0];
          tuner_reset <= wr_data[1];
        end
        ADDR_MODE: mode <= wr_data[1:0];
        ADDR_WINDOW: window_offset <= wr_data[10:0];
        ADDR_ERASE: erase_ratio <= wr_data[7:0];
        ADDR_SMOOTH: begin
          est_shift <= wr_data[2:0];
          var_shift <= wr_data[6:4];
          spill_shift <= wr_data[10:8];
        end
        ADDR_SPILL_RANGE: spill_range <= wr_data[8:0];
        ADDR_SPILL_GAIN: spill_gain <= wr_data[7:0];
        ADDR_SOFT_GAIN: soft_gain <= wr_data[3:0];
        ADDR_BLOCK_PHASE: block_phase <= wr_data[4:0];
        default: ;
      endcase
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  logic timing_lost_flag;
  logic skipped_flag;
  logic clipped_flag;
  logic clear_timing_lost;
  logic clear_skipped;
  logic clear_clipped;

  assign clear_timing_lost = write_strobe && wr_addr == ADDR_STATUS && wr_data[0];
  assign clear_skipped = write_strobe && wr_addr == ADDR_STATUS && wr_data[4];
  assign clear_clipped = write_strobe && wr_addr == ADDR_STATUS && wr_data[5];

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_lost_flag <= 1'b0;
      skipped_flag <= 1'b0;
      clipped_flag <= 1'b0;
    end else begin
      if (timing_lost) begin
        timing_lost_flag <= 1'b1;
      end else if (clear_timing_lost) begin
        timing_lost_flag <= 1'b0;
      end

      if (skipped) begin
        skipped_flag <= 1'b1;
      end else if (clear_skipped) begin
        skipped_flag <= 1'b0;
      end

      if (clip_event) begin
        clipped_flag <= 1'b1;
      end else if (clear_clipped) begin
        clipped_flag <= 1'b0;
      end
    end
  end

  // symbols sent and deviation of the last latched symbol
  logic [15:0] symbols;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else if (symbols_clear) begin
      symbols <= '0;
    end else if (symbol_sent) begin
      symbols <= symbols + 16'd1;
    end
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      dev_a <= '0;
    end else if (boundary) begin
      dev_a <= dev_a_in;
    end
  end

  if (BRANCHES == 2) begin : g_dev_b
    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        dev_b <= '0;
      end else if (boundary) begin
        dev_b <= dev_b_in;
      end
    end
  end else begin : g_no_dev_b
    assign dev_b = '0;
  end

  // read data held for the spi_sclk domain
  logic [15:0] read_value;

  always_comb begin
    case (rd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {14'd0, tuner_reset, core_reset};
      ADDR_MODE: read_value = {14'd0, mode};
      ADDR_WINDOW: read_value = {5'd0, window_offset};
      ADDR_ERASE: read_value = {8'd0, erase_ratio};
      ADDR_SMOOTH: read_value = {5'd0, spill_shift, 1'b0, var_shift, 1'b0, est_shift};
      ADDR_SPILL_RANGE: read_value = {7'd0, spill_range};
      ADDR_SPILL_GAIN: read_value = {8'd0, spill_gain};
      ADDR_SOFT_GAIN: read_value = {12'd0, soft_gain};
      ADDR_BLOCK_PHASE: read_value = {11'd0, block_phase};
      ADDR_STATUS: read_value = {10'd0, clipped_flag, skipped_flag, bist_fail, bist_done, busy, timing_lost_flag};
      ADDR_BIST_MAP: read_value = {2'd0, bist_map};
      ADDR_SYMBOLS: read_value = symbols;
      ADDR_DEV_A: read_value = dev_a;
      ADDR_DEV_B: read_value = dev_b;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_strobe) begin
      rd_data <= read_value;
    end
  end

endmodule
