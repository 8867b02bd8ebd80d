// With the twiddle macro's read enable held at 1, the twiddle fill's writes also load the read data
// register, and the chip's ports still see the same. The enable reaches only the twiddle table, and
// the table's read data only the transform engine and the memory test, which compares it two cycles
// after its own read. The rest of the core sees the pair only through the engine's ports, so equal
// engine ports, and equal table data wherever the memory test compares it, leave every chip port
// equal. A port's address and write data count only where its enables use them.
//   good: the engine and the table as built
//   mutant: the same, with the table's read enable tied to 1
//   both see the same commands, resets, read data of the other macros and memory test accesses
//   the engine's clocks are gated as in the core, on its start or active
module twiddle_read #(
  parameter int BRANCHES = 2
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [1:0] command,
  input logic branch,
  input logic signed [11:0] rotate_d,
  input logic [31:0] cap0_dout,
  input logic [31:0] cap1_dout,
  input logic [3:0][31:0] xf_dout,
  input logic [3:0][63:0] st_dout,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren,
  input logic [8:0] bist_addr,
  input logic [31:0] bist_din,
  input logic [31:0] stored
);

  typedef struct packed {
    logic done;
    logic active;
    logic cap_men;
    logic cap_ren;
    logic [9:0] cap_addr;
    logic [3:0] xf_men;
    logic [3:0] xf_wen;
    logic [3:0] xf_ren;
    logic [3:0][8:0] xf_addr;
    logic [3:0][31:0] xf_din;
    logic tw_men;
    logic tw_wen;
    logic tw_ren;
    logic [8:0] tw_addr;
    logic [31:0] tw_din;
    logic [31:0] tw_dout;
    logic [3:0] st_men;
    logic [3:0] st_wen;
    logic [3:0] st_ren;
    logic [3:0][8:0] st_addr;
    logic [3:0][63:0] st_din;
    logic north_clk;
    logic south_clk;
  } side_t;

  side_t good;
  side_t mutant;

  // the proof starts in reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // the memory test holds the engine in reset while it owns the macros
  always_comb begin
    if (first || bist_en) begin
      assume (!rst_n);
    end
  end

  // good side
  clock_gate u_good_north_gate (
    .clk(clk),
    .enable(start || good.active),
    .test_enable(1'b0),
    .gated_clk(good.north_clk)
  );

  clock_gate u_good_south_gate (
    .clk(clk),
    .enable(start || good.active),
    .test_enable(1'b0),
    .gated_clk(good.south_clk)
  );

  fft_engine #(.BRANCHES(BRANCHES)) u_good (
    .north_clk(good.north_clk),
    .south_clk(good.south_clk),
    .rst_n(rst_n),
    .start(start),
    .command(command),
    .branch(branch),
    .rotate_d(rotate_d),
    .done(good.done),
    .active(good.active),
    .cap_men(good.cap_men),
    .cap_ren(good.cap_ren),
    .cap_addr(good.cap_addr),
    .cap0_dout(cap0_dout),
    .cap1_dout(cap1_dout),
    .xf_men(good.xf_men),
    .xf_wen(good.xf_wen),
    .xf_ren(good.xf_ren),
    .xf_addr(good.xf_addr),
    .xf_din(good.xf_din),
    .xf_dout(xf_dout),
    .tw_men(good.tw_men),
    .tw_wen(good.tw_wen),
    .tw_ren(good.tw_ren),
    .tw_addr(good.tw_addr),
    .tw_din(good.tw_din),
    .tw_dout(good.tw_dout),
    .st_men(good.st_men),
    .st_wen(good.st_wen),
    .st_ren(good.st_ren),
    .st_addr(good.st_addr),
    .st_din(good.st_din),
    .st_dout(st_dout)
  );

  sram_sp #(.WORDS(512), .BITS(32)) u_good_table (
    .clk(clk),
    .men(good.tw_men),
    .wen(good.tw_wen),
    .ren(good.tw_ren),
    .addr(good.tw_addr),
    .din(good.tw_din),
    .dout(good.tw_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .scan_en(1'b0)
  );

  // mutant side
  clock_gate u_mutant_north_gate (
    .clk(clk),
    .enable(start || mutant.active),
    .test_enable(1'b0),
    .gated_clk(mutant.north_clk)
  );

  clock_gate u_mutant_south_gate (
    .clk(clk),
    .enable(start || mutant.active),
    .test_enable(1'b0),
    .gated_clk(mutant.south_clk)
  );

  fft_engine #(.BRANCHES(BRANCHES)) u_mutant (
    .north_clk(mutant.north_clk),
    .south_clk(mutant.south_clk),
    .rst_n(rst_n),
    .start(start),
    .command(command),
    .branch(branch),
    .rotate_d(rotate_d),
    .done(mutant.done),
    .active(mutant.active),
    .cap_men(mutant.cap_men),
    .cap_ren(mutant.cap_ren),
    .cap_addr(mutant.cap_addr),
    .cap0_dout(cap0_dout),
    .cap1_dout(cap1_dout),
    .xf_men(mutant.xf_men),
    .xf_wen(mutant.xf_wen),
    .xf_ren(mutant.xf_ren),
    .xf_addr(mutant.xf_addr),
    .xf_din(mutant.xf_din),
    .xf_dout(xf_dout),
    .tw_men(mutant.tw_men),
    .tw_wen(mutant.tw_wen),
    .tw_ren(mutant.tw_ren),
    .tw_addr(mutant.tw_addr),
    .tw_din(mutant.tw_din),
    .tw_dout(mutant.tw_dout),
    .st_men(mutant.st_men),
    .st_wen(mutant.st_wen),
    .st_ren(mutant.st_ren),
    .st_addr(mutant.st_addr),
    .st_din(mutant.st_din),
    .st_dout(st_dout)
  );

  sram_sp #(.WORDS(512), .BITS(32)) u_mutant_table (
    .clk(clk),
    .men(mutant.tw_men),
    .wen(mutant.tw_wen),
    .ren(1'b1),
    .addr(mutant.tw_addr),
    .din(mutant.tw_din),
    .dout(mutant.tw_dout),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .scan_en(1'b0)
  );

  // the memory test compares the read data two cycles after its own read
  logic bist_read_1 = 1'b0;
  logic bist_read_2 = 1'b0;

  always_ff @(posedge clk) begin
    bist_read_1 <= bist_en && bist_men && bist_ren;
    bist_read_2 <= bist_read_1 && bist_en;
  end

  always_comb begin
    assert (good.done == mutant.done);
    assert (good.active == mutant.active);
    assert (good.cap_men == mutant.cap_men);
    assert (good.cap_ren == mutant.cap_ren);
    if (good.cap_men) begin
      assert (good.cap_addr == mutant.cap_addr);
    end
    assert (good.xf_men == mutant.xf_men);
    assert (good.xf_wen == mutant.xf_wen);
    assert (good.xf_ren == mutant.xf_ren);
    for (int b = 0; b < 4; b++) begin
      if (good.xf_men[b]) begin
        assert (good.xf_addr[b] == mutant.xf_addr[b]);
      end
      if (good.xf_men[b] && good.xf_wen[b]) begin
        assert (good.xf_din[b] == mutant.xf_din[b]);
      end
    end
    assert (good.st_men == mutant.st_men);
    assert (good.st_wen == mutant.st_wen);
    assert (good.st_ren == mutant.st_ren);
    for (int q = 0; q < 4; q++) begin
      if (good.st_men[q]) begin
        assert (good.st_addr[q] == mutant.st_addr[q]);
      end
    end
    if (|(good.st_men & good.st_wen)) begin
      assert (good.st_din == mutant.st_din);
    end

    // the two tables hold the same words while their writes agree, so one read word serves both
    assert (good.tw_men == mutant.tw_men);
    assert (good.tw_wen == mutant.tw_wen);
    if (good.tw_men) begin
      assert (good.tw_addr == mutant.tw_addr);
    end
    if (good.tw_men && good.tw_wen) begin
      assert (good.tw_din == mutant.tw_din);
    end
    if (bist_read_2) begin
      assert (good.tw_dout == mutant.tw_dout);
    end
  end


  // The solver is not asked to prove two multipliers equal: the products are cut free and are
  // equal whenever their operands are.
  always_comb begin
    if (u_good.operand_re == u_mutant.operand_re && u_good.twiddle_cos == u_mutant.twiddle_cos) begin
      assume (u_good.product_rc == u_mutant.product_rc);
    end
    if (u_good.operand_im == u_mutant.operand_im && u_good.twiddle_sin == u_mutant.twiddle_sin) begin
      assume (u_good.product_is == u_mutant.product_is);
    end
    if (u_good.operand_im == u_mutant.operand_im && u_good.twiddle_cos == u_mutant.twiddle_cos) begin
      assume (u_good.product_ic == u_mutant.product_ic);
    end
    if (u_good.operand_re == u_mutant.operand_re && u_good.twiddle_sin == u_mutant.twiddle_sin) begin
      assume (u_good.product_rs == u_mutant.product_rs);
    end
  end

  // induction: the sides differ only in data that no valid step takes
  // the fourth command code issues steps but reads and writes nothing
  logic good_reading;
  logic good_writing;

  assign good_reading = u_good.transform_mode || u_good.rotate_mode;
  assign good_writing = good_reading || u_good.fill_mode;

  always_comb begin
    assert (u_good.busy == u_mutant.busy);
    assert (u_good.issued == u_mutant.issued);
    assert (u_good.mode == u_mutant.mode);
    assert (u_good.pass == u_mutant.pass);
    assert (u_good.count == u_mutant.count);
    assert (u_good.low_mask == u_mutant.low_mask);
    assert (u_good.span_bit == u_mutant.span_bit);
    assert (u_good.move == u_mutant.move);
    assert (u_good.angle == u_mutant.angle);
    assert (u_good.stage_valid == u_mutant.stage_valid);
    if (u_good.stage_valid != '0) begin
      assert (u_good.busy);
    end
    assert (good.tw_ren == mutant.tw_ren);
    for (int k = 0; k < 5; k++) begin
      if (u_good.stage_valid[k]) begin
        assert (u_good.stage[k] == u_mutant.stage[k]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (u_good.stage_valid[k]) begin
        assert (u_good.flags[k] == u_mutant.flags[k]);
      end
    end
    if (u_good.stage_valid[1] && good_reading) begin
      assert (u_good_table.dout_load && u_mutant_table.dout_load);
      assert (u_good_table.macro_dout == u_mutant_table.macro_dout);
    end
    if (u_good.stage_valid[2] && good_reading) begin
      assert (good.tw_dout == mutant.tw_dout);
    end
    if (u_good.stage_valid[3] && good_writing) begin
      assert (u_good.operand_re == u_mutant.operand_re);
      assert (u_good.operand_im == u_mutant.operand_im);
      assert (u_good.twiddle_cos == u_mutant.twiddle_cos);
      assert (u_good.twiddle_sin == u_mutant.twiddle_sin);
      assert (u_good.carried[0] == u_mutant.carried[0]);
    end
    if (u_good.stage_valid[4] && good_writing) begin
      assert (u_good.scaled_re == u_mutant.scaled_re);
      assert (u_good.scaled_im == u_mutant.scaled_im);
      assert (u_good.carried[1] == u_mutant.carried[1]);
    end
    if (bist_read_1) begin
      assert (u_good_table.macro_dout == u_mutant_table.macro_dout);
    end
  end

endmodule

// a word read from the table, the same for both sides
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic enable;
  logic write;
  logic read;
  logic [31:0] data;

  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;

  // a write with the read enable high returns the written word
  always_ff @(posedge A_CLK) begin
    if (enable && read) begin
      A_DOUT <= write ? data : twiddle_read.stored;
    end
  end

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
