module sram_sp #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      din,
  output logic [BITS-1:0]      dout,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]      bist_din,
  input  logic                 scan_en
);

  logic [BITS-1:0] macro_dout;
  logic read_strobe;
  logic dout_load;
  logic dout_clk;

  // A_DOUT changes only after a read, so the data register is clocked only in the cycle after one.
  // During a memory test it loads in every cycle, which keeps the test engine's read strobes, which
  // cross the die, off this register.
  assign read_strobe = bist_en || (men && ren);

  always_ff @(posedge clk) begin
    dout_load <= read_strobe;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(dout_load),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  // read data register at the macro pins
  always_ff @(posedge dout_clk) begin
    dout <= macro_dout;
  end

  // A_DLY is tied high as the datasheet requires
  generate
    if (WORDS == 1024 && BITS == 32) begin : g_1024x32
      RM_IHPSG13_1P_1024x32_c2_bm_bist macro (
        .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
        .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist macro (
        .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
        .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
      );
    end else if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist macro (
        .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
        .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
      );
    end else begin : g_1024x16
      RM_IHPSG13_1P_1024x16_c2_bm_bist macro (
        .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
        .A_DLY(1'b1), .A_DOUT(macro_dout), .A_BM({BITS{1'b1}}),
        .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM({BITS{1'b1}})
      );
    end
  endgenerate

endmodule
