`timescale 1ps / 1ps

module spi_tb;

  localparam int CLK_HALF = 4799;
  localparam int SCLK_HALF = 25000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic        wr_toggle;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        rd_toggle;
  logic [6:0]  rd_addr;
  logic [15:0] rd_data;

  logic        core_reset;
  logic        tuner_reset;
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
  logic [15:0] dev_a;
  logic [15:0] dev_b;

  logic        timing_lost = 1'b0;
  logic        skipped = 1'b0;
  logic        clip_event = 1'b0;
  logic        busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [13:0] bist_map = '0;
  logic        symbol_sent = 1'b0;
  logic        symbols_clear = 1'b0;
  logic        boundary = 1'b0;
  logic [15:0] dev_a_in = '0;
  logic [15:0] dev_b_in = '0;

  logic rst_clk_n;

  always #(CLK_HALF) clk = ~clk;

  reset_sync u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_clk_n)
  );

  spi_slave u_slave (
    .spi_sclk(spi_sclk),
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

  spi_regs u_regs (
    .clk(clk),
    .rst_n(rst_clk_n),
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
    .skipped(skipped),
    .clip_event(clip_event),
    .busy(busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_map(bist_map),
    .symbol_sent(symbol_sent),
    .symbols_clear(symbols_clear),
    .boundary(boundary),
    .dev_a_in(dev_a_in),
    .dev_b_in(dev_b_in),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .scan_en(1'b0)
  );

  int errors = 0;
  int checks = 0;
  time last_edge;

  task automatic check(input string what, input logic [15:0] got, input logic [15:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, want %h at %0t", what, got, want, $time);
    end
  endtask

  localparam int CS_AFTER_FRAME = -1;
  localparam int GAP_VARIED = -1;
  localparam int FRAME_GAP = 100000;

  // one frame as the host drives it, of the given number of rising edges; spi_cs_n rises cs_delay ps
  // after the last rising edge (CS_AFTER_FRAME: a quarter period after the last falling edge) and stays
  // high for gap ps (GAP_VARIED: a little more than 100 ns with a varying phase)
  task automatic frame(input logic rw, input logic [6:0] addr, input logic [15:0] data, input int bits,
                       input int cs_delay, input int gap, output logic [15:0] miso_word);
    logic [31:0] word;
    int          miso_high;
    time         cs_rise;
    word = {rw, addr, 8'h5A, data};
    miso_word = '0;
    miso_high = 0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = word[31 - i];
      #(SCLK_HALF);
      // the host samples spi_miso at the rising edge
      if (i >= 16) begin
        miso_word[31 - i] = spi_miso;
      end else if (spi_miso !== 1'b0) begin
        miso_high++;
      end
      if (!rw && spi_miso !== 1'b0) begin
        miso_high++;
      end
      spi_sclk = 1'b1;
      last_edge = $time;
      if (i == bits - 1 && cs_delay >= 0) begin
        if (cs_delay > 0) #(cs_delay);
        spi_cs_n = 1'b1;
        cs_rise = $time;
        #(SCLK_HALF - cs_delay);
      end else begin
        #(SCLK_HALF);
      end
      spi_sclk = 1'b0;
    end
    check("miso low outside read data", 16'(miso_high), 16'd0);
    #(SCLK_HALF / 2);
    check("miso low after the frame", 16'(spi_miso), 16'd0);
    if (cs_delay < 0) begin
      spi_cs_n = 1'b1;
      cs_rise = $time;
    end
    spi_mosi = 1'b0;
    #(SCLK_HALF / 2);
    check("miso low with cs high", 16'(spi_miso), 16'd0);
    if (gap == GAP_VARIED) #(100000 + 64'($urandom_range(0, 9597)) - ($time - cs_rise));
    else #(64'(gap) - ($time - cs_rise));
  endtask

  task automatic write_reg(input logic [6:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, addr, data, 32, CS_AFTER_FRAME, GAP_VARIED, unused);
  endtask

  task automatic read_reg(input logic [6:0] addr, output logic [15:0] data);
    frame(1'b1, addr, 16'hFFFF, 32, CS_AFTER_FRAME, GAP_VARIED, data);
  endtask

  task automatic expect_reg(input string what, input logic [6:0] addr, input logic [15:0] want);
    logic [15:0] data;
    read_reg(addr, data);
    check(what, data, want);
  endtask

  // write latency from rising edge 31 to the register output
  time write_seen;
  logic [10:0] window_before;

  always @(posedge clk) begin
    if (window_offset !== window_before) begin
      write_seen = $time;
    end
    window_before = window_offset;
  end

  initial begin
    logic [15:0] data;

    $display("spi unit test");
    #500;
    spi_cs_n = 1'b1;
    // the synchronized reset is released first, so that the register file sees rst_n fall
    #(6 * CLK_HALF);
    rst_n = 1'b0;
    #(3 * CLK_HALF + 1234);
    rst_n = 1'b1;

    // first frame after reset is a read, the second a write
    #(20000);
    expect_reg("first read ID", 7'h00, 16'h1B0C);
    write_reg(7'h03, 16'h0123);
    check("first write WINDOW", 16'(window_offset), 16'h0123);
    $display("write latency %0t ps", write_seen - last_edge);
    check("write latency", 16'((write_seen - last_edge) < 4 * 2 * CLK_HALF), 16'd1);

    // reset values
    expect_reg("CTRL reset", 7'h01, 16'h0000);
    expect_reg("MODE reset", 7'h02, 16'h0003);
    expect_reg("ERASE reset", 7'h04, 16'h0040);
    expect_reg("SMOOTH reset", 7'h05, 16'h0444);
    expect_reg("SPILL_RANGE reset", 7'h06, 16'h0092);
    expect_reg("SPILL_GAIN reset", 7'h07, 16'h0010);
    expect_reg("SOFT_GAIN reset", 7'h08, 16'h0008);
    expect_reg("BLOCK_PHASE reset", 7'h09, 16'h0000);
    expect_reg("STATUS reset", 7'h10, 16'h0000);
    expect_reg("BIST_MAP reset", 7'h11, 16'h0000);
    expect_reg("SYMBOLS reset", 7'h12, 16'h0000);
    expect_reg("DEV_A reset", 7'h13, 16'h0000);
    expect_reg("DEV_B reset", 7'h14, 16'h0000);

    // every writable register, unused bits dropped
    write_reg(7'h01, 16'hFFFF);
    check("CTRL outputs", {14'd0, tuner_reset, core_reset}, 16'h0003);
    expect_reg("CTRL", 7'h01, 16'h0003);
    write_reg(7'h01, 16'h0002);
    expect_reg("CTRL tuner only", 7'h01, 16'h0002);
    write_reg(7'h01, 16'h0000);
    write_reg(7'h02, 16'hFFFE);
    expect_reg("MODE", 7'h02, 16'h0002);
    write_reg(7'h03, 16'hFFFF);
    expect_reg("WINDOW", 7'h03, 16'h07FF);
    write_reg(7'h04, 16'hA5C3);
    expect_reg("ERASE", 7'h04, 16'h00C3);
    write_reg(7'h05, 16'hFFFF);
    expect_reg("SMOOTH", 7'h05, 16'h0777);
    check("SMOOTH fields", {est_shift, var_shift, spill_shift}, 16'h01FF);
    write_reg(7'h05, 16'h0123);
    check("SMOOTH split", {4'd0, spill_shift, 1'b0, var_shift, 1'b0, est_shift}, 16'h0123);
    write_reg(7'h06, 16'hFFFF);
    expect_reg("SPILL_RANGE", 7'h06, 16'h01FF);
    write_reg(7'h07, 16'h1234);
    expect_reg("SPILL_GAIN", 7'h07, 16'h0034);
    write_reg(7'h08, 16'hFFF5);
    expect_reg("SOFT_GAIN", 7'h08, 16'h0005);
    write_reg(7'h09, 16'hFFFF);
    expect_reg("BLOCK_PHASE", 7'h09, 16'h001F);

    // read-only and unused addresses ignore writes
    write_reg(7'h00, 16'h0000);
    expect_reg("ID after write", 7'h00, 16'h1B0C);
    write_reg(7'h13, 16'hFFFF);
    expect_reg("DEV_A after write", 7'h13, 16'h0000);
    write_reg(7'h7F, 16'hFFFF);
    expect_reg("unused address", 7'h7F, 16'h0000);
    expect_reg("unused address 0x0A", 7'h0A, 16'h0000);
    expect_reg("MODE kept", 7'h02, 16'h0002);

    // writes whose spi_cs_n rises a few ps after rising edge 31, in the time step of that edge,
    // and 1 ns after it
    frame(1'b0, 7'h03, 16'h0456, 32, 5, GAP_VARIED, data);
    check("WINDOW with cs 5 ps after edge 31", 16'(window_offset), 16'h0456);
    frame(1'b0, 7'h07, 16'h00A5, 32, 5, GAP_VARIED, data);
    check("SPILL_GAIN with cs 5 ps after edge 31", 16'(spill_gain), 16'h00A5);
    frame(1'b0, 7'h03, 16'h03A9, 32, 0, GAP_VARIED, data);
    check("WINDOW with cs at edge 31", 16'(window_offset), 16'h03A9);
    frame(1'b0, 7'h02, 16'h0001, 32, 0, GAP_VARIED, data);
    check("MODE with cs at edge 31", 16'(mode), 16'h0001);
    frame(1'b0, 7'h03, 16'h0456, 32, 1000, GAP_VARIED, data);
    check("WINDOW with cs 1 ns after edge 31", 16'(window_offset), 16'h0456);
    expect_reg("SPILL_GAIN read back", 7'h07, 16'h00A5);
    expect_reg("MODE read back", 7'h02, 16'h0001);

    // frames cut short have no effect, a cut after edge 30 included
    frame(1'b0, 7'h03, 16'h0789, 31, CS_AFTER_FRAME, GAP_VARIED, data);
    check("write cut after edge 30", 16'(window_offset), 16'h0456);
    frame(1'b0, 7'h03, 16'h0789, 31, 5, GAP_VARIED, data);
    check("write cut 5 ps after edge 30", 16'(window_offset), 16'h0456);
    frame(1'b0, 7'h03, 16'h0789, 31, 0, GAP_VARIED, data);
    check("write cut at edge 30", 16'(window_offset), 16'h0456);
    frame(1'b0, 7'h03, 16'h0789, 20, 1000, GAP_VARIED, data);
    check("write cut after edge 19", 16'(window_offset), 16'h0456);
    frame(1'b0, 7'h03, 16'h0789, 5, CS_AFTER_FRAME, GAP_VARIED, data);
    check("write cut after edge 4", 16'(window_offset), 16'h0456);
    frame(1'b1, 7'h03, 16'h0000, 12, CS_AFTER_FRAME, GAP_VARIED, data);
    frame(1'b1, 7'h03, 16'h0000, 7, CS_AFTER_FRAME, GAP_VARIED, data);
    expect_reg("WINDOW after cut frames", 7'h03, 16'h0456);

    // frames exactly 100 ns apart, with cut frames and early chip selects among them
    frame(1'b0, 7'h03, 16'h0123, 32, CS_AFTER_FRAME, FRAME_GAP, data);
    frame(1'b0, 7'h03, 16'h0789, 31, 5, FRAME_GAP, data);
    frame(1'b0, 7'h06, 16'h01C7, 32, 5, FRAME_GAP, data);
    frame(1'b1, 7'h03, 16'h0000, 32, CS_AFTER_FRAME, FRAME_GAP, data);
    check("WINDOW 100 ns after a cut frame", data, 16'h0123);
    frame(1'b1, 7'h06, 16'h0000, 32, 0, FRAME_GAP, data);
    check("SPILL_RANGE 100 ns apart", data, 16'h01C7);
    frame(1'b0, 7'h03, 16'h0321, 32, 0, FRAME_GAP, data);
    frame(1'b0, 7'h06, 16'h0000, 12, 5, FRAME_GAP, data);
    frame(1'b1, 7'h03, 16'h0000, 32, CS_AFTER_FRAME, FRAME_GAP, data);
    check("WINDOW 100 ns apart", data, 16'h0321);
    expect_reg("SPILL_RANGE after frames 100 ns apart", 7'h06, 16'h01C7);

    // status: sticky bits, live bits and write-one-to-clear, the core's pulses driven between clk edges
    @(negedge clk);
    timing_lost = 1'b1;
    skipped = 1'b1;
    clip_event = 1'b1;
    @(negedge clk);
    timing_lost = 1'b0;
    skipped = 1'b0;
    clip_event = 1'b0;
    busy = 1'b1;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    bist_map = 14'h2A5B;
    expect_reg("STATUS all set", 7'h10, 16'h003F);
    expect_reg("BIST_MAP", 7'h11, 16'h2A5B);
    write_reg(7'h10, 16'h0001);
    expect_reg("STATUS timing_lost cleared", 7'h10, 16'h003E);
    write_reg(7'h10, 16'h0010);
    expect_reg("STATUS skipped cleared", 7'h10, 16'h002E);
    write_reg(7'h10, 16'h0020);
    expect_reg("STATUS clipped cleared", 7'h10, 16'h000E);
    busy = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    expect_reg("STATUS idle", 7'h10, 16'h0000);

    // symbols sent and latched deviation
    repeat (3) begin
      @(negedge clk);
      symbol_sent = 1'b1;
      @(negedge clk);
      symbol_sent = 1'b0;
    end
    expect_reg("SYMBOLS", 7'h12, 16'h0003);
    @(negedge clk);
    symbols_clear = 1'b1;
    @(negedge clk);
    symbols_clear = 1'b0;
    expect_reg("SYMBOLS cleared", 7'h12, 16'h0000);
    @(negedge clk);
    dev_a_in = 16'h1357;
    dev_b_in = 16'h2468;
    boundary = 1'b1;
    @(negedge clk);
    boundary = 1'b0;
    dev_a_in = 16'hFFFF;
    dev_b_in = 16'hFFFF;
    expect_reg("DEV_A", 7'h13, 16'h1357);
    expect_reg("DEV_B", 7'h14, 16'h2468);

    // chip reset in the middle of a write frame
    fork
      begin
        logic [15:0] ignored;
        frame(1'b0, 7'h09, 16'h0007, 32, CS_AFTER_FRAME, GAP_VARIED, ignored);
      end
      begin
        #(10 * 2 * SCLK_HALF);
        rst_n = 1'b0;
        #(20 * 2 * SCLK_HALF);
        rst_n = 1'b1;
      end
    join
    check("reset mid-frame BLOCK_PHASE", 16'(block_phase), 16'h0000);
    check("reset mid-frame WINDOW", 16'(window_offset), 16'h0000);
    expect_reg("read after reset", 7'h02, 16'h0003);
    write_reg(7'h09, 16'h0011);
    expect_reg("write after reset", 7'h09, 16'h0011);

    // first write right after a reset
    rst_n = 1'b0;
    #(50000);
    rst_n = 1'b1;
    #(2000);
    write_reg(7'h04, 16'h0077);
    check("first write after reset", 16'(erase_ratio), 16'h0077);

    // back-to-back traffic at random phases
    for (int i = 0; i < 40; i++) begin
      logic [15:0] value;
      value = 16'($urandom);
      write_reg(7'h06, value);
      expect_reg("random SPILL_RANGE", 7'h06, {7'd0, value[8:0]});
    end

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(64'd4_000_000_000);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
