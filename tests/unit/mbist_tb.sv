`timescale 1ns / 1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_en = 1'b0;
  logic hold;
  logic [13:0] bist_enable;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [9:0] bist_addr;
  logic bist_data;
  logic [13:0][63:0] dout;
  logic done;
  logic fail;
  logic [13:0] fail_map;

  // a datapath whose memory enables follow hold two cycles late
  logic [1:0] hold_delayed = '0;
  logic [13:0] func_men;
  logic [13:0] func_men_previous = '0;
  logic [13:0] bist_enable_previous = '0;
  logic [63:0] func_din;
  logic [9:0] func_addr;
  int fault = 0;
  int errors = 0;

  mbist dut (.*);

  always #4.799 clk = ~clk;

  always_ff @(posedge clk) begin
    hold_delayed <= {hold_delayed[0], hold};
    func_men <= hold_delayed[1] ? '0 : 14'($urandom);
    func_addr <= 10'($urandom);
    func_din <= {$urandom, $urandom};
  end

  // the 512-word macros see the BIST port only below address 512
  localparam logic [13:0] SHALLOW = 14'b01_1111_1111_0000;
  logic [13:0] men;
  for (genvar m = 0; m < 14; m++) begin : g_men
    assign men[m] = bist_men && !(SHALLOW[m] && bist_addr[9]);
  end

  logic [31:0] dout_1024x32 [4];
  logic [31:0] dout_512x32 [5];
  logic [63:0] dout_512x64 [4];
  logic [15:0] dout_1024x16;

  for (genvar m = 0; m < 4; m++) begin : g_cap
    sram_sp #(.WORDS(1024), .BITS(32)) u_ram (
      .clk(clk), .men(func_men[m]), .wen(1'b1), .ren(1'b0), .addr(func_addr), .din(func_din[31:0]),
      .dout(dout_1024x32[m]), .bist_en(bist_enable[m]), .bist_men(men[m]), .bist_wen(bist_wen),
      .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({32{bist_data}}), .scan_en(1'b0)
    );
    assign dout[m] = 64'(dout_1024x32[m]);
  end
  for (genvar m = 0; m < 5; m++) begin : g_xf
    sram_sp #(.WORDS(512), .BITS(32)) u_ram (
      .clk(clk), .men(func_men[4 + m]), .wen(1'b1), .ren(1'b0), .addr(func_addr[8:0]), .din(func_din[31:0]),
      .dout(dout_512x32[m]), .bist_en(bist_enable[4 + m]), .bist_men(men[4 + m]), .bist_wen(bist_wen),
      .bist_ren(bist_ren), .bist_addr(bist_addr[8:0]), .bist_din({32{bist_data}}), .scan_en(1'b0)
    );
    assign dout[4 + m] = 64'(dout_512x32[m]);
  end
  for (genvar m = 0; m < 4; m++) begin : g_state
    sram_sp #(.WORDS(512), .BITS(64)) u_ram (
      .clk(clk), .men(func_men[9 + m]), .wen(1'b1), .ren(1'b0), .addr(func_addr[8:0]), .din(func_din),
      .dout(dout_512x64[m]), .bist_en(bist_enable[9 + m]), .bist_men(men[9 + m]), .bist_wen(bist_wen),
      .bist_ren(bist_ren), .bist_addr(bist_addr[8:0]), .bist_din({64{bist_data}}), .scan_en(1'b0)
    );
    assign dout[9 + m] = dout_512x64[m];
  end
  sram_sp #(.WORDS(1024), .BITS(16)) u_softbit (
    .clk(clk), .men(func_men[13]), .wen(1'b1), .ren(1'b0), .addr(func_addr), .din(func_din[15:0]),
    .dout(dout_1024x16), .bist_en(bist_enable[13]), .bist_men(men[13]), .bist_wen(bist_wen),
    .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din({16{bist_data}}), .scan_en(1'b0)
  );
  assign dout[13] = 64'(dout_1024x16);

  // injected faults: xf2 word 37 bit 5 stuck at 1, softbit_buf word 1000 bit 15
  // stuck at 0, state_b_up word 511 bit 63 stuck at 1
  always @(negedge clk) begin
    if (fault == 1) g_xf[2].u_ram.g_512x32.macro.i_SRAM_1P_behavioral_bm_bist.memory[37][5] = 1'b1;
    if (fault == 2) u_softbit.g_1024x16.macro.i_SRAM_1P_behavioral_bm_bist.memory[1000][15] = 1'b0;
    if (fault == 3) g_state[3].u_ram.g_512x64.macro.i_SRAM_1P_behavioral_bm_bist.memory[511][63] = 1'b1;
  end

  // no functional access next to a change of the BIST enable
  always @(posedge clk) begin
    #1;
    if (((bist_enable | bist_enable_previous) & (func_men | func_men_previous)) != 0) begin
      errors++;
      $display("%t: functional access next to a BIST enable", $realtime);
    end
    if ((bist_enable != 0) && !hold) begin
      errors++;
      $display("%t: BIST enabled without hold", $realtime);
    end
    func_men_previous = func_men;
    bist_enable_previous = bist_enable;
  end

  task automatic run(input int with_fault, input logic [13:0] expected_map);
    int cycles;
    fault = with_fault;
    @(negedge clk);
    bist_en = 1'b1;
    cycles = 0;
    @(negedge clk);
    @(negedge clk);
    if (done || fail || fail_map != 0 || !hold) begin
      errors++;
      $display("%t: results not cleared or no hold at the start of a run", $realtime);
    end
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    $display("mbist_tb: run with fault %0d: %0d cycles, fail %b, map %b", with_fault, cycles, fail, fail_map);
    if (fail_map != expected_map || fail != (expected_map != 0)) begin
      errors++;
      $display("fail map %b, expected %b", fail_map, expected_map);
    end
    repeat (20) @(negedge clk);
    if (!hold || !done) begin
      errors++;
      $display("%t: hold or done dropped while bist_en is high", $realtime);
    end
    bist_en = 1'b0;
    fault = 0;
    repeat (4) @(negedge clk);
    if (hold || !done || fail != (expected_map != 0)) begin
      errors++;
      $display("%t: hold not released or result lost after bist_en fell", $realtime);
    end
    repeat (200) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);
    run(0, 14'b0);
    run(1, 14'b00_0000_0100_0000);
    run(2, 14'b10_0000_0000_0000);
    run(3, 14'b01_0000_0000_0000);
    run(0, 14'b0);
    rst_n = 1'b0;
    #1;
    if (done || fail || hold) begin
      errors++;
      $display("results not cleared by reset");
    end
    $display("mbist_tb: %0d errors", errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("mbist_tb: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
