module iboc_core #(
  parameter int METRIC_WIDTH = 12,
  parameter int BRANCHES = 2,
  localparam int STATE_MACROS = 2 * BRANCHES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tuner_bclk,
  input  logic        tuner_a_ws,
  input  logic        tuner_a_i,
  input  logic        tuner_a_q,
  input  logic        tuner_b_ws,
  input  logic        tuner_b_i,
  input  logic        tuner_b_q,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic [5:0]  scan_in,
  output logic        spi_miso,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        sb_clk,
  output logic [15:0] sb_data,
  output logic        sb_valid,
  output logic        sb_sym_start,
  output logic [5:0]  scan_out
);

  // the two-branch chip and the single-tuner part read their own identity
  localparam logic [15:0] CHIP_ID = (BRANCHES == 2) ? 16'h1B0C : 16'h1B1C;

  // macros that the memory test runs, in the order of BIST_MAP
  localparam logic [13:0] MACROS_PRESENT = (BRANCHES == 2) ? 14'h3fff : 14'h07f3;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // test-mode clocks
  logic tuner_clk;
  logic spi_clk;

  clock_mux u_tuner_clk_mux (
    .clk_func(tuner_bclk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(tuner_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk_func(spi_sclk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(spi_clk)
  );

  // resets
  // in test mode every generated reset is taken from the pin, so that shifting through the
  // synchronizers and the datapath reset flop never resets the chains.
  logic chip_sync_n;
  logic chip_rst_n;
  logic tuner_async_n;
  logic tuner_sync_n;
  logic tuner_rst_n;
  logic datapath_flop_n;
  logic datapath_rst_n;
  logic core_reset;
  logic tuner_reset;
  logic mbist_hold;

  reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(chip_sync_n)
  );

  reset_mux u_chip_reset_mux (
    .rst_func_n(chip_sync_n),
    .rst_test_n(rst_n),
    .select_test(test_mode),
    .rst_out_n(chip_rst_n)
  );

  // the tuner reset bit is a scanned register, so in test mode only the pin reaches the synchronizer
  reset_mux u_tuner_request_mux (
    .rst_func_n(rst_n & ~tuner_reset),
    .rst_test_n(rst_n),
    .select_test(test_mode),
    .rst_out_n(tuner_async_n)
  );

  reset_sync u_tuner_reset_sync (
    .clk(tuner_clk),
    .rst_n(tuner_async_n),
    .rst_sync_n(tuner_sync_n)
  );

  reset_mux u_tuner_reset_mux (
    .rst_func_n(tuner_sync_n),
    .rst_test_n(rst_n),
    .select_test(test_mode),
    .rst_out_n(tuner_rst_n)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      datapath_flop_n <= 1'b0;
    end else begin
      datapath_flop_n <= !(core_reset || mbist_hold);
    end
  end

  reset_mux u_datapath_reset_mux (
    .rst_func_n(datapath_flop_n),
    .rst_test_n(rst_n),
    .select_test(test_mode),
    .rst_out_n(datapath_rst_n)
  );

  // bist request
  logic bist_en_sync;

  sync_2ff u_bist_en_sync (
    .clk(clk),
    .rst_n(chip_rst_n),
    .d(bist_en),
    .q(bist_en_sync)
  );

  // tuner receiver
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic        toggle_a;
  logic        toggle_b;

  tuner_rx #(
    .BRANCHES(BRANCHES)
  ) u_tuner_rx (
    .tuner_bclk(tuner_clk),
    .rst_n(tuner_rst_n),
    .a_ws(tuner_a_ws),
    .a_i(tuner_a_i),
    .a_q(tuner_a_q),
    .b_ws(tuner_b_ws),
    .b_i(tuner_b_i),
    .b_q(tuner_b_q),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b)
  );

  // spi
  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic [15:0] rd_data;

  spi_slave u_spi_slave (
    .spi_sclk(spi_clk),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // registers
  logic [1:0]  mode;
  logic [10:0] window_offset;
  logic [7:0]  erase_ratio;
  logic [2:0]  est_shift;
  logic [2:0]  var_shift;
  logic [2:0]  spill_shift;
  logic [8:0]  spill_range;
  logic [7:0]  spill_gain;
  logic [3:0]  soft_gain;
  logic [4:0]  block_phase;
  logic        timing_lost;
  logic        skip_boundary;
  logic        boundary;
  logic signed [11:0] move_d;
  logic [15:0] front_dev_a;
  logic [15:0] front_dev_b;
  logic [15:0] dev_a;
  logic [15:0] dev_b;
  logic        busy;
  logic        initializing;
  logic [13:0] bist_map;
  logic        symbol_sent;
  logic        clip_event;

  spi_regs #(
    .BRANCHES(BRANCHES),
    .CHIP_ID(CHIP_ID)
  ) u_regs (
    .clk(clk),
    .rst_n(chip_rst_n),
    .wr_toggle(wr_toggle),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_toggle(rd_toggle),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .core_reset(core_reset),
    .tuner_reset(tuner_reset),
    .mode(mode),
    .window_offset(window_offset),
    .erase_ratio(erase_ratio),
    .est_shift(est_shift),
    .var_shift(var_shift),
    .spill_shift(spill_shift),
    .spill_range(spill_range),
    .spill_gain(spill_gain),
    .soft_gain(soft_gain),
    .block_phase(block_phase),
    .timing_lost(timing_lost),
    .skipped(skip_boundary),
    .clip_event(clip_event),
    .busy(busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map),
    .symbol_sent(symbol_sent),
    .symbols_clear(initializing),
    .boundary(boundary),
    .dev_a_in(front_dev_a),
    .dev_b_in(front_dev_b),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .scan_en(scan_en)
  );

  // front end
  logic        fe_cap_wen;
  logic        fe_cap_bank;
  logic [9:0]  fe_cap_addr;
  logic [31:0] fe_cap_a_din;
  logic [31:0] fe_cap_b_din;

  front_end #(
    .BRANCHES(BRANCHES)
  ) u_front_end (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .tuner_in_reset(tuner_reset),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b),
    .window_offset(window_offset),
    .cap_wen(fe_cap_wen),
    .cap_bank(fe_cap_bank),
    .cap_addr(fe_cap_addr),
    .cap_a_din(fe_cap_a_din),
    .cap_b_din(fe_cap_b_din),
    .boundary(boundary),
    .skip_boundary(skip_boundary),
    .move_d(move_d),
    .dev_a(front_dev_a),
    .dev_b(front_dev_b),
    .timing_lost(timing_lost),
    .scan_en(scan_en)
  );

  // sequencer
  logic        fft_start;
  logic [1:0]  fft_command;
  logic        fft_branch;
  logic signed [11:0] rotate_d;
  logic        fft_done;
  logic        post_start;
  logic        post_command;
  logic        post_branch;
  logic [8:0]  init_first;
  logic [8:0]  init_last;
  logic        post_done;
  logic [3:0]  symbol_partitions;
  logic [7:0]  symbol_erase_ratio;
  logic [2:0]  symbol_est_shift;
  logic [2:0]  symbol_var_shift;
  logic [2:0]  symbol_spill_shift;
  logic [8:0]  symbol_spill_range;
  logic [7:0]  symbol_spill_gain;
  logic [3:0]  symbol_soft_gain;
  logic [4:0]  block_pos;
  logic        port_start;
  logic        port_zero;
  logic [3:0]  port_partitions;
  logic        port_busy;
  logic        xf_sel_fft;
  logic        xf_sel_post;
  logic        st_sel_fft;
  logic        sequencer_active;
  logic        sequencer_clk;

  clock_gate u_sequencer_clock_gate (
    .clk(clk),
    .enable(sequencer_active),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  sequencer #(
    .BRANCHES(BRANCHES)
  ) u_sequencer (
    .clk(sequencer_clk),
    .rst_n(datapath_rst_n),
    .boundary(boundary),
    .skip_boundary(skip_boundary),
    .move_d(move_d),
    .mode(mode),
    .erase_ratio_in(erase_ratio),
    .est_shift_in(est_shift),
    .var_shift_in(var_shift),
    .spill_shift_in(spill_shift),
    .spill_range_in(spill_range),
    .spill_gain_in(spill_gain),
    .soft_gain_in(soft_gain),
    .block_phase(block_phase),
    .fft_start(fft_start),
    .fft_command(fft_command),
    .fft_branch(fft_branch),
    .rotate_d(rotate_d),
    .fft_done(fft_done),
    .post_start(post_start),
    .post_command(post_command),
    .post_branch(post_branch),
    .init_first(init_first),
    .init_last(init_last),
    .post_done(post_done),
    .partitions(symbol_partitions),
    .erase_ratio(symbol_erase_ratio),
    .est_shift(symbol_est_shift),
    .var_shift(symbol_var_shift),
    .spill_shift(symbol_spill_shift),
    .spill_range(symbol_spill_range),
    .spill_gain(symbol_spill_gain),
    .soft_gain(symbol_soft_gain),
    .block_pos(block_pos),
    .port_start(port_start),
    .port_zero(port_zero),
    .port_partitions(port_partitions),
    .port_busy(port_busy),
    .xf_sel_fft(xf_sel_fft),
    .xf_sel_post(xf_sel_post),
    .st_sel_fft(st_sel_fft),
    .initializing(initializing),
    .busy(busy),
    .active(sequencer_active)
  );

  // memory read data
  logic [31:0] cap_a0_dout;
  logic [31:0] cap_a1_dout;
  logic [31:0] cap_b0_dout;
  logic [31:0] cap_b1_dout;
  logic [3:0][31:0] xf_dout;
  logic [31:0] tw_dout;
  logic [STATE_MACROS-1:0][63:0] st_dout;
  logic [15:0] sb_dout;

  // transform engine
  logic        fft_cap_men;
  logic        fft_cap_ren;
  logic [9:0]  fft_cap_addr;
  logic [3:0]  fft_xf_men;
  logic [3:0]  fft_xf_wen;
  logic [3:0]  fft_xf_ren;
  logic [3:0][8:0] fft_xf_addr;
  logic [3:0][31:0] fft_xf_din;
  logic        tw_men;
  logic        tw_wen;
  logic        tw_ren;
  logic [8:0]  tw_addr;
  logic [31:0] tw_din;
  logic [STATE_MACROS-1:0] fft_st_men;
  logic [STATE_MACROS-1:0] fft_st_wen;
  logic [STATE_MACROS-1:0] fft_st_ren;
  logic [STATE_MACROS-1:0][8:0] fft_st_addr;
  logic [STATE_MACROS-1:0][63:0] fft_st_din;
  logic        fft_active;
  logic        fft_enable;
  logic        fft_north_clk;
  logic        fft_south_clk;

  // The transform engine and post-processing have registers on both sides of the middle macro
  // strip, so each gets one gate a side on one enable, and no gated tree has to cross the strip.
  // The start pulse opens the gates in its own cycle, so the engine's first edge sees it.
  assign fft_enable = fft_start || fft_active;

  clock_gate u_fft_north_clock_gate (
    .clk(clk),
    .enable(fft_enable),
    .test_enable(scan_en),
    .gated_clk(fft_north_clk)
  );

  clock_gate u_fft_south_clock_gate (
    .clk(clk),
    .enable(fft_enable),
    .test_enable(scan_en),
    .gated_clk(fft_south_clk)
  );

  fft_engine #(
    .BRANCHES(BRANCHES)
  ) u_fft (
    .north_clk(fft_north_clk),
    .south_clk(fft_south_clk),
    .rst_n(datapath_rst_n),
    .start(fft_start),
    .command(fft_command),
    .branch(fft_branch),
    .rotate_d(rotate_d),
    .done(fft_done),
    .active(fft_active),
    .cap_men(fft_cap_men),
    .cap_ren(fft_cap_ren),
    .cap_addr(fft_cap_addr),
    .cap0_dout(fft_branch ? cap_b0_dout : cap_a0_dout),
    .cap1_dout(fft_branch ? cap_b1_dout : cap_a1_dout),
    .xf_men(fft_xf_men),
    .xf_wen(fft_xf_wen),
    .xf_ren(fft_xf_ren),
    .xf_addr(fft_xf_addr),
    .xf_din(fft_xf_din),
    .xf_dout(xf_dout),
    .tw_men(tw_men),
    .tw_wen(tw_wen),
    .tw_ren(tw_ren),
    .tw_addr(tw_addr),
    .tw_din(tw_din),
    .tw_dout(tw_dout),
    .st_men(fft_st_men),
    .st_wen(fft_st_wen),
    .st_ren(fft_st_ren),
    .st_addr(fft_st_addr),
    .st_din(fft_st_din),
    .st_dout(st_dout)
  );

  // post-processing
  logic [3:0]  post_xf_men;
  logic [3:0]  post_xf_wen;
  logic [3:0]  post_xf_ren;
  logic [3:0][8:0] post_xf_addr;
  logic [3:0][31:0] post_xf_din;
  logic [STATE_MACROS-1:0] post_st_men;
  logic [STATE_MACROS-1:0] post_st_wen;
  logic [STATE_MACROS-1:0] post_st_ren;
  logic [STATE_MACROS-1:0][8:0] post_st_addr;
  logic [STATE_MACROS-1:0][63:0] post_st_din;
  logic        sb_men;
  logic        sb_wen;
  logic        sb_ren;
  logic [9:0]  sb_addr;
  logic [15:0] sb_din;
  logic        post_active;
  logic        post_enable;
  logic        post_north_clk;
  logic        post_south_clk;

  assign post_enable = post_start || post_active;

  clock_gate u_post_north_clock_gate (
    .clk(clk),
    .enable(post_enable),
    .test_enable(scan_en),
    .gated_clk(post_north_clk)
  );

  clock_gate u_post_south_clock_gate (
    .clk(clk),
    .enable(post_enable),
    .test_enable(scan_en),
    .gated_clk(post_south_clk)
  );

  postproc #(
    .METRIC_WIDTH(METRIC_WIDTH),
    .BRANCHES(BRANCHES)
  ) u_postproc (
    .north_clk(post_north_clk),
    .south_clk(post_south_clk),
    .rst_n(datapath_rst_n),
    .start(post_start),
    .command(post_command),
    .branch(post_branch),
    .init_first(init_first),
    .init_last(init_last),
    .done(post_done),
    .active(post_active),
    .partitions(symbol_partitions),
    .est_shift(symbol_est_shift),
    .var_shift(symbol_var_shift),
    .spill_shift(symbol_spill_shift),
    .spill_range(symbol_spill_range),
    .spill_gain(symbol_spill_gain),
    .erase_ratio(symbol_erase_ratio),
    .soft_gain(symbol_soft_gain),
    .block_pos(block_pos),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .xf_men(post_xf_men),
    .xf_wen(post_xf_wen),
    .xf_ren(post_xf_ren),
    .xf_addr(post_xf_addr),
    .xf_din(post_xf_din),
    .xf_dout(xf_dout),
    .st_men(post_st_men),
    .st_wen(post_st_wen),
    .st_ren(post_st_ren),
    .st_addr(post_st_addr),
    .st_din(post_st_din),
    .st_dout(st_dout),
    .sb_men(sb_men),
    .sb_wen(sb_wen),
    .sb_ren(sb_ren),
    .sb_addr(sb_addr),
    .sb_din(sb_din),
    .sb_dout(sb_dout),
    .clip_event(clip_event)
  );

  // soft-bit port
  logic [3:0]  port_xf_men;
  logic [3:0]  port_xf_ren;
  logic [3:0][8:0] port_xf_addr;

  softbit_port u_port (
    .clk(clk),
    .chip_rst_n(chip_rst_n),
    .abort(!datapath_rst_n),
    .start(port_start),
    .zero(port_zero),
    .partitions(port_partitions),
    .busy(port_busy),
    .xf_men(port_xf_men),
    .xf_ren(port_xf_ren),
    .xf_addr(port_xf_addr),
    .xf_dout(xf_dout),
    .sb_clk(sb_clk),
    .sb_valid(sb_valid),
    .sb_sym_start(sb_sym_start),
    .sb_data(sb_data),
    .symbol_sent(symbol_sent),
    .scan_en(scan_en)
  );

  // memory bist
  logic [13:0] bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_men_low;
  logic [13:0][63:0] bist_dout;
  logic        mbist_clk;

  // The sequencer is held in reset during a test, so the engine's gate is
  // opened from the chip-reset domain alone.
  clock_gate u_mbist_clock_gate (
    .clk(clk),
    .enable(bist_en_sync || mbist_hold),
    .test_enable(scan_en),
    .gated_clk(mbist_clk)
  );

  mbist #(
    .PRESENT(MACROS_PRESENT)
  ) u_mbist (
    .clk(mbist_clk),
    .rst_n(chip_rst_n),
    .bist_en(bist_en_sync),
    .hold(mbist_hold),
    .bist_enable(bist_enable),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .dout(bist_dout),
    .done(bist_done),
    .fail(bist_fail),
    .fail_map(bist_map)
  );

  // 512-word macros see only the lower half of the bist address range
  assign bist_men_low = bist_men && !bist_addr[9];

  assign bist_dout[0] = {32'd0, cap_a0_dout};
  assign bist_dout[1] = {32'd0, cap_a1_dout};
  assign bist_dout[2] = {32'd0, cap_b0_dout};
  assign bist_dout[3] = {32'd0, cap_b1_dout};
  assign bist_dout[4] = {32'd0, xf_dout[0]};
  assign bist_dout[5] = {32'd0, xf_dout[1]};
  assign bist_dout[6] = {32'd0, xf_dout[2]};
  assign bist_dout[7] = {32'd0, xf_dout[3]};
  assign bist_dout[8] = {32'd0, tw_dout};
  assign bist_dout[9] = st_dout[0];
  assign bist_dout[10] = st_dout[1];
  assign bist_dout[13] = {48'd0, sb_dout};

  // capture banks
  // the transform engine owns a branch's banks only in the cycles in which it reads them, so
  // the front end keeps writing the next symbol during the later passes of branch B.
  logic cap_sel_a;
  logic cap_sel_b;
  logic fe_write0;
  logic fe_write1;

  assign cap_sel_a = fft_cap_men && !fft_branch;
  assign cap_sel_b = fft_cap_men && fft_branch;
  assign fe_write0 = fe_cap_wen && !fe_cap_bank;
  assign fe_write1 = fe_cap_wen && fe_cap_bank;

  sram_sp #(.WORDS(1024), .BITS(32)) cap_a0 (
    .clk(clk),
    .men(cap_sel_a || fe_write0),
    .wen(!cap_sel_a && fe_write0),
    .ren(cap_sel_a && fft_cap_ren),
    .addr(cap_sel_a ? fft_cap_addr : fe_cap_addr),
    .din(fe_cap_a_din),
    .dout(cap_a0_dout),
    .bist_en(bist_enable[0]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  sram_sp #(.WORDS(1024), .BITS(32)) cap_a1 (
    .clk(clk),
    .men(cap_sel_a || fe_write1),
    .wen(!cap_sel_a && fe_write1),
    .ren(cap_sel_a && fft_cap_ren),
    .addr(cap_sel_a ? fft_cap_addr : fe_cap_addr),
    .din(fe_cap_a_din),
    .dout(cap_a1_dout),
    .bist_en(bist_enable[1]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  if (BRANCHES == 2) begin : g_capture_b
    sram_sp #(.WORDS(1024), .BITS(32)) cap_b0 (
      .clk(clk),
      .men(cap_sel_b || fe_write0),
      .wen(!cap_sel_b && fe_write0),
      .ren(cap_sel_b && fft_cap_ren),
      .addr(cap_sel_b ? fft_cap_addr : fe_cap_addr),
      .din(fe_cap_b_din),
      .dout(cap_b0_dout),
      .bist_en(bist_enable[2]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din({32{bist_data}}),
      .scan_en(scan_en)
    );

    sram_sp #(.WORDS(1024), .BITS(32)) cap_b1 (
      .clk(clk),
      .men(cap_sel_b || fe_write1),
      .wen(!cap_sel_b && fe_write1),
      .ren(cap_sel_b && fft_cap_ren),
      .addr(cap_sel_b ? fft_cap_addr : fe_cap_addr),
      .din(fe_cap_b_din),
      .dout(cap_b1_dout),
      .bist_en(bist_enable[3]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din({32{bist_data}}),
      .scan_en(scan_en)
    );
  end else begin : g_no_capture_b
    assign cap_b0_dout = '0;
    assign cap_b1_dout = '0;
  end

  // transform banks: transform engine, post-processing, or the port's drain
  logic [3:0]  xf_men;
  logic [3:0]  xf_wen;
  logic [3:0]  xf_ren;
  logic [3:0][8:0] xf_addr;
  logic [3:0][31:0] xf_din;

  always_comb begin
    if (xf_sel_fft) begin
      xf_men = fft_xf_men;
      xf_wen = fft_xf_wen;
      xf_ren = fft_xf_ren;
      xf_addr = fft_xf_addr;
    end else if (xf_sel_post) begin
      xf_men = post_xf_men;
      xf_wen = post_xf_wen;
      xf_ren = post_xf_ren;
      xf_addr = post_xf_addr;
    end else begin
      xf_men = port_xf_men;
      xf_wen = '0;
      xf_ren = port_xf_ren;
      xf_addr = port_xf_addr;
    end
  end

  assign xf_din = xf_sel_fft ? fft_xf_din : post_xf_din;

  sram_sp #(.WORDS(512), .BITS(32)) xf0 (
    .clk(clk),
    .men(xf_men[0]),
    .wen(xf_wen[0]),
    .ren(xf_ren[0]),
    .addr(xf_addr[0]),
    .din(xf_din[0]),
    .dout(xf_dout[0]),
    .bist_en(bist_enable[4]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  sram_sp #(.WORDS(512), .BITS(32)) xf1 (
    .clk(clk),
    .men(xf_men[1]),
    .wen(xf_wen[1]),
    .ren(xf_ren[1]),
    .addr(xf_addr[1]),
    .din(xf_din[1]),
    .dout(xf_dout[1]),
    .bist_en(bist_enable[5]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  sram_sp #(.WORDS(512), .BITS(32)) xf2 (
    .clk(clk),
    .men(xf_men[2]),
    .wen(xf_wen[2]),
    .ren(xf_ren[2]),
    .addr(xf_addr[2]),
    .din(xf_din[2]),
    .dout(xf_dout[2]),
    .bist_en(bist_enable[6]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  sram_sp #(.WORDS(512), .BITS(32)) xf3 (
    .clk(clk),
    .men(xf_men[3]),
    .wen(xf_wen[3]),
    .ren(xf_ren[3]),
    .addr(xf_addr[3]),
    .din(xf_din[3]),
    .dout(xf_dout[3]),
    .bist_en(bist_enable[7]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  // twiddle table
  sram_sp #(.WORDS(512), .BITS(32)) twiddle (
    .clk(clk),
    .men(tw_men),
    .wen(tw_wen),
    .ren(tw_ren),
    .addr(tw_addr),
    .din(tw_din),
    .dout(tw_dout),
    .bist_en(bist_enable[8]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({32{bist_data}}),
    .scan_en(scan_en)
  );

  // state macros: post-processing, or the transform engine during estimate rotation
  logic [STATE_MACROS-1:0] st_men;
  logic [STATE_MACROS-1:0] st_wen;
  logic [STATE_MACROS-1:0] st_ren;
  logic [STATE_MACROS-1:0][8:0] st_addr;
  logic [STATE_MACROS-1:0][63:0] st_din;

  assign st_men = st_sel_fft ? fft_st_men : post_st_men;
  assign st_wen = st_sel_fft ? fft_st_wen : post_st_wen;
  assign st_ren = st_sel_fft ? fft_st_ren : post_st_ren;
  assign st_addr = st_sel_fft ? fft_st_addr : post_st_addr;
  assign st_din = st_sel_fft ? fft_st_din : post_st_din;

  sram_sp #(.WORDS(512), .BITS(64)) state_a_lo (
    .clk(clk),
    .men(st_men[0]),
    .wen(st_wen[0]),
    .ren(st_ren[0]),
    .addr(st_addr[0]),
    .din(st_din[0]),
    .dout(st_dout[0]),
    .bist_en(bist_enable[9]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({64{bist_data}}),
    .scan_en(scan_en)
  );

  sram_sp #(.WORDS(512), .BITS(64)) state_a_up (
    .clk(clk),
    .men(st_men[1]),
    .wen(st_wen[1]),
    .ren(st_ren[1]),
    .addr(st_addr[1]),
    .din(st_din[1]),
    .dout(st_dout[1]),
    .bist_en(bist_enable[10]),
    .bist_men(bist_men_low),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[8:0]),
    .bist_din({64{bist_data}}),
    .scan_en(scan_en)
  );

  // branch B's state and branch A's soft bits
  if (BRANCHES == 2) begin : g_branch_b
    sram_sp #(.WORDS(512), .BITS(64)) state_b_lo (
      .clk(clk),
      .men(st_men[2]),
      .wen(st_wen[2]),
      .ren(st_ren[2]),
      .addr(st_addr[2]),
      .din(st_din[2]),
      .dout(st_dout[2]),
      .bist_en(bist_enable[11]),
      .bist_men(bist_men_low),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr[8:0]),
      .bist_din({64{bist_data}}),
      .scan_en(scan_en)
    );

    sram_sp #(.WORDS(512), .BITS(64)) state_b_up (
      .clk(clk),
      .men(st_men[3]),
      .wen(st_wen[3]),
      .ren(st_ren[3]),
      .addr(st_addr[3]),
      .din(st_din[3]),
      .dout(st_dout[3]),
      .bist_en(bist_enable[12]),
      .bist_men(bist_men_low),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr[8:0]),
      .bist_din({64{bist_data}}),
      .scan_en(scan_en)
    );

    sram_sp #(.WORDS(1024), .BITS(16)) softbit_buf (
      .clk(clk),
      .men(sb_men),
      .wen(sb_wen),
      .ren(sb_ren),
      .addr(sb_addr),
      .din(sb_din),
      .dout(sb_dout),
      .bist_en(bist_enable[13]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din({16{bist_data}}),
      .scan_en(scan_en)
    );

    assign bist_dout[11] = st_dout[2];
    assign bist_dout[12] = st_dout[3];
  end else begin : g_no_branch_b
    assign sb_dout = '0;
    assign bist_dout[11] = '0;
    assign bist_dout[12] = '0;
  end

endmodule
