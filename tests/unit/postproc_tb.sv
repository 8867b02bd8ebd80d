`timescale 1ns/1ps

module postproc_tb;

  localparam int METRIC_WIDTH = `METRIC_WIDTH;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.799 clk = !clk;

  // unit under test
  logic start = 1'b0;
  logic command = 1'b0;
  logic branch = 1'b0;
  logic [8:0] init_first = '0;
  logic [8:0] init_last = '0;
  logic done;
  logic [3:0] partitions = 4'd14;
  logic [2:0] est_shift = '0;
  logic [2:0] var_shift = '0;
  logic [2:0] spill_shift = '0;
  logic [8:0] spill_range = '0;
  logic [7:0] spill_gain = '0;
  logic [7:0] erase_ratio = '0;
  logic [3:0] soft_gain = '0;
  logic [4:0] block_pos = '0;
  logic [15:0] dev_a = '0;
  logic [15:0] dev_b = '0;
  logic [3:0] xf_men;
  logic [3:0] xf_wen;
  logic [3:0] xf_ren;
  logic [3:0][8:0] xf_addr;
  logic [3:0][31:0] xf_din;
  logic [3:0][31:0] xf_dout;
  logic [3:0] st_men;
  logic [3:0] st_wen;
  logic [3:0] st_ren;
  logic [3:0][8:0] st_addr;
  logic [3:0][63:0] st_din;
  logic [3:0][63:0] st_dout;
  logic sb_men;
  logic sb_wen;
  logic sb_ren;
  logic [9:0] sb_addr;
  logic [15:0] sb_din;
  logic [15:0] sb_dout;
  logic active;
  logic clip_event;

  postproc #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) dut (
    .north_clk(clk), .south_clk(clk), .rst_n(rst_n), .start(start), .command(command), .branch(branch),
    .init_first(init_first), .init_last(init_last), .done(done), .active(active),
    .partitions(partitions), .est_shift(est_shift), .var_shift(var_shift),
    .spill_shift(spill_shift), .spill_range(spill_range), .spill_gain(spill_gain),
    .erase_ratio(erase_ratio), .soft_gain(soft_gain), .block_pos(block_pos),
    .dev_a(dev_a), .dev_b(dev_b),
    .xf_men(xf_men), .xf_wen(xf_wen), .xf_ren(xf_ren), .xf_addr(xf_addr),
    .xf_din(xf_din), .xf_dout(xf_dout),
    .st_men(st_men), .st_wen(st_wen), .st_ren(st_ren), .st_addr(st_addr),
    .st_din(st_din), .st_dout(st_dout),
    .sb_men(sb_men), .sb_wen(sb_wen), .sb_ren(sb_ren), .sb_addr(sb_addr),
    .sb_din(sb_din), .sb_dout(sb_dout), .clip_event(clip_event)
  );

  // memories, owned by the testbench while it loads and dumps them
  logic own = 1'b0;
  logic [3:0] t_xf_men = '0;
  logic [3:0] t_xf_wen = '0;
  logic [3:0] t_xf_ren = '0;
  logic [8:0] t_addr9 = '0;
  logic [9:0] t_addr10 = '0;
  logic [3:0][31:0] t_xf_din = '0;
  logic [3:0] t_st_men = '0;
  logic [3:0] t_st_wen = '0;
  logic [3:0] t_st_ren = '0;
  logic [3:0][63:0] t_st_din = '0;
  logic t_sb_men = 1'b0;
  logic t_sb_wen = 1'b0;
  logic t_sb_ren = 1'b0;
  logic [15:0] t_sb_din = '0;

  for (genvar b = 0; b < 4; b++) begin : g_xf
    sram_sp #(.WORDS(512), .BITS(32)) u_ram (
      .clk(clk),
      .men(own ? t_xf_men[b] : xf_men[b]),
      .wen(own ? t_xf_wen[b] : xf_wen[b]),
      .ren(own ? t_xf_ren[b] : xf_ren[b]),
      .addr(own ? t_addr9 : xf_addr[b]),
      .din(own ? t_xf_din[b] : xf_din[b]),
      .dout(xf_dout[b]),
      .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
      .bist_addr(9'd0), .bist_din(32'd0), .scan_en(1'b0)
    );
  end

  for (genvar m = 0; m < 4; m++) begin : g_st
    sram_sp #(.WORDS(512), .BITS(64)) u_ram (
      .clk(clk),
      .men(own ? t_st_men[m] : st_men[m]),
      .wen(own ? t_st_wen[m] : st_wen[m]),
      .ren(own ? t_st_ren[m] : st_ren[m]),
      .addr(own ? t_addr9 : st_addr[m]),
      .din(own ? t_st_din[m] : st_din[m]),
      .dout(st_dout[m]),
      .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
      .bist_addr(9'd0), .bist_din(64'd0), .scan_en(1'b0)
    );
  end

  sram_sp #(.WORDS(1024), .BITS(16)) u_softbit_buf (
    .clk(clk),
    .men(own ? t_sb_men : sb_men),
    .wen(own ? t_sb_wen : sb_wen),
    .ren(own ? t_sb_ren : sb_ren),
    .addr(own ? t_addr10 : sb_addr),
    .din(own ? t_sb_din : sb_din),
    .dout(sb_dout),
    .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0),
    .bist_addr(10'd0), .bist_din(16'd0), .scan_en(1'b0)
  );

  // access rules while the unit owns the memories
  int cycle = 0;
  int errors = 0;
  bit running = 1'b0;
  bit processing_run = 1'b0;
  int read_parity = -1;
  int read_cycle [4][512];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (running) begin
      if (processing_run && read_parity < 0 && |(st_men & st_ren)) begin
        read_parity = cycle % 2;
      end
      for (int m = 0; m < 4; m++) begin
        if (st_men[m] && st_wen[m] && st_ren[m]) begin
          $display("ERROR state macro %0d read and written in cycle %0d", m, cycle);
          errors++;
        end
        if (processing_run && st_men[m] && st_ren[m]) begin
          read_cycle[m][st_addr[m]] = cycle;
          if (cycle % 2 != read_parity) begin
            $display("ERROR state read in a write slot, cycle %0d", cycle);
            errors++;
          end
        end
        if (processing_run && st_men[m] && st_wen[m]) begin
          if (cycle - read_cycle[m][st_addr[m]] != 5) begin
            $display("ERROR state word %0d of macro %0d written %0d cycles after its read",
                     st_addr[m], m, cycle - read_cycle[m][st_addr[m]]);
            errors++;
          end
        end
        if (xf_men[m] && xf_wen[m] && xf_ren[m]) begin
          $display("ERROR transform bank %0d read and written in cycle %0d", m, cycle);
          errors++;
        end
        if (processing_run && xf_men[m] && xf_ren[m] && cycle % 2 != read_parity) begin
          $display("ERROR bin read in a write slot, cycle %0d", cycle);
          errors++;
        end
        if (processing_run && xf_men[m] && xf_wen[m] && cycle % 2 == read_parity) begin
          $display("ERROR bin write in a read slot, cycle %0d", cycle);
          errors++;
        end
      end
      if ($countones(xf_men) > 1) begin
        $display("ERROR two transform banks enabled in cycle %0d", cycle);
        errors++;
      end
      if ($countones(st_men) > 1 && processing_run) begin
        $display("ERROR two state macros enabled in cycle %0d", cycle);
        errors++;
      end
      if (sb_men && sb_wen && sb_ren) begin
        $display("ERROR soft-bit buffer read and written in cycle %0d", cycle);
        errors++;
      end
    end else if (rst_n && (|xf_men || |st_men || sb_men)) begin
      $display("ERROR memory enabled while idle in cycle %0d", cycle);
      errors++;
    end
  end

  // images
  logic [31:0] xf_image [2048];
  logic [63:0] st_image [2048];
  logic [15:0] sb_image [1024];

  task automatic load_xf(input string name);
    $readmemh(name, xf_image);
    @(negedge clk);
    own = 1'b1;
    for (int w = 0; w < 512; w++) begin
      t_addr9 <= 9'(w);
      t_xf_men <= 4'hf;
      t_xf_wen <= 4'hf;
      for (int b = 0; b < 4; b++) begin
        t_xf_din[b] <= xf_image[b * 512 + w];
      end
      @(negedge clk);
    end
    t_xf_men <= '0;
    t_xf_wen <= '0;
    @(negedge clk);
    own = 1'b0;
  endtask

  task automatic load_state(input string name);
    $readmemh(name, st_image);
    @(negedge clk);
    own = 1'b1;
    for (int w = 0; w < 512; w++) begin
      t_addr9 <= 9'(w);
      t_st_men <= 4'hf;
      t_st_wen <= 4'hf;
      for (int m = 0; m < 4; m++) begin
        t_st_din[m] <= st_image[m * 512 + w];
      end
      @(negedge clk);
    end
    t_st_men <= '0;
    t_st_wen <= '0;
    @(negedge clk);
    own = 1'b0;
  endtask

  task automatic load_softbuf(input string name);
    $readmemh(name, sb_image);
    @(negedge clk);
    own = 1'b1;
    for (int w = 0; w < 1024; w++) begin
      t_addr10 <= 10'(w);
      t_sb_men <= 1'b1;
      t_sb_wen <= 1'b1;
      t_sb_din <= sb_image[w];
      @(negedge clk);
    end
    t_sb_men <= 1'b0;
    t_sb_wen <= 1'b0;
    @(negedge clk);
    own = 1'b0;
  endtask

  // reads every word through the ports; dout follows two edges after the address
  task automatic dump(input string tag);
    int fd;
    own = 1'b1;
    for (int w = 0; w < 1026; w++) begin
      @(negedge clk);
      if (w >= 2) begin
        if (w - 2 < 512) begin
          for (int b = 0; b < 4; b++) begin
            xf_image[b * 512 + w - 2] = xf_dout[b];
            st_image[b * 512 + w - 2] = st_dout[b];
          end
        end
        sb_image[w - 2] = sb_dout;
      end
      t_addr9 <= 9'(w);
      t_addr10 <= 10'(w);
      t_xf_men <= w < 512 ? 4'hf : 4'h0;
      t_xf_ren <= w < 512 ? 4'hf : 4'h0;
      t_st_men <= w < 512 ? 4'hf : 4'h0;
      t_st_ren <= w < 512 ? 4'hf : 4'h0;
      t_sb_men <= w < 1024;
      t_sb_ren <= w < 1024;
    end
    @(negedge clk);
    t_xf_men <= '0;
    t_xf_ren <= '0;
    t_st_men <= '0;
    t_st_ren <= '0;
    t_sb_men <= 1'b0;
    t_sb_ren <= 1'b0;
    @(negedge clk);
    own = 1'b0;
    fd = $fopen({"dump_xf_", tag, ".hex"}, "w");
    for (int i = 0; i < 2048; i++) $fdisplay(fd, "%08x", xf_image[i]);
    $fclose(fd);
    fd = $fopen({"dump_st_", tag, ".hex"}, "w");
    for (int i = 0; i < 2048; i++) $fdisplay(fd, "%016x", st_image[i]);
    $fclose(fd);
    fd = $fopen({"dump_sb_", tag, ".hex"}, "w");
    for (int i = 0; i < 1024; i++) $fdisplay(fd, "%04x", sb_image[i]);
    $fclose(fd);
  endtask

  // cycles counts from the cycle with start high to the cycle with done high
  task automatic run_unit(output int cycles);
    @(negedge clk);
    start = 1'b1;
    read_parity = -1;
    running = 1'b1;
    cycles = 0;
    @(negedge clk);
    start = 1'b0;
    while (!done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    cycles++;
    if (!done) begin
      $display("ERROR no done");
      errors++;
    end
    @(negedge clk);
    running = 1'b0;
  endtask

  initial begin
    int fd;
    int code;
    int cycles;
    int op;
    int index;
    int values [12];

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    fd = $fopen("plan.txt", "r");
    if (fd == 0) begin
      $display("ERROR no plan.txt");
      $finish;
    end
    forever begin
      code = $fscanf(fd, "%d", op);
      if (code != 1 || op == 0) break;
      case (op)
        1: begin
          code = $fscanf(fd, "%d", index);
          load_xf($sformatf("xf%02d.hex", index));
        end
        2: begin
          code = $fscanf(fd, "%d", index);
          load_state($sformatf("state%02d.hex", index));
        end
        3: begin
          code = $fscanf(fd, "%d", index);
          load_softbuf($sformatf("softbuf%02d.hex", index));
        end
        4: begin
          code = $fscanf(fd, "%d %d", values[0], values[1]);
          command <= 1'b1;
          init_first <= 9'(values[0]);
          init_last <= 9'(values[1]);
          processing_run = 1'b0;
          run_unit(cycles);
          $display("initialize %0d to %0d: %0d cycles", values[0], values[1], cycles);
        end
        5: begin
          for (int i = 0; i < 12; i++) begin
            code = $fscanf(fd, "%d", values[i]);
          end
          command <= 1'b0;
          branch <= values[0][0];
          partitions <= 4'(values[1]);
          est_shift <= 3'(values[2]);
          var_shift <= 3'(values[3]);
          spill_shift <= 3'(values[4]);
          spill_range <= 9'(values[5]);
          spill_gain <= 8'(values[6]);
          erase_ratio <= 8'(values[7]);
          soft_gain <= 4'(values[8]);
          block_pos <= 5'(values[9]);
          dev_a <= 16'(values[10]);
          dev_b <= 16'(values[11]);
          processing_run = 1'b1;
          run_unit(cycles);
          $display("branch %0d, %0d partitions: %0d cycles from start to done",
                   values[0], values[1], cycles);
        end
        6: begin
          code = $fscanf(fd, "%d", index);
          dump($sformatf("%02d", index));
        end
        default: begin
          $display("ERROR unknown plan step %0d", op);
          errors++;
        end
      endcase
    end
    $fclose(fd);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
