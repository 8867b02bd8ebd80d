`timescale 1ns / 1ps

module front_end_tb;

  localparam int STREAM = 40000;

  logic clk = 1'b0;
  logic tuner_bclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tuner_rst_n = 1'b0;
  logic tuner_in_reset;
  logic a_ws = 1'b0;
  logic a_i = 1'b0;
  logic a_q = 1'b0;
  logic b_ws = 1'b0;
  logic b_i = 1'b0;
  logic b_q = 1'b0;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic toggle_a;
  logic toggle_b;
  logic [10:0] window_offset = '0;
  logic cap_wen;
  logic cap_bank;
  logic [9:0] cap_addr;
  logic [31:0] cap_a_din;
  logic [31:0] cap_b_din;
  logic boundary;
  logic skip_boundary;
  logic signed [11:0] move_d;
  logic [15:0] dev_a;
  logic [15:0] dev_b;
  logic timing_lost;

  logic [31:0] stream_a [STREAM];
  logic [31:0] stream_b [STREAM];
  int log_file;
  int boundaries = 0;
  int drop_a = 0;
  int drop_b = 0;
  int cut_a = 0;

  assign tuner_in_reset = !tuner_rst_n;

  tuner_rx u_tuner_rx (
    .tuner_bclk(tuner_bclk),
    .rst_n(tuner_rst_n),
    .a_ws(a_ws),
    .a_i(a_i),
    .a_q(a_q),
    .b_ws(b_ws),
    .b_i(b_i),
    .b_q(b_q),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b)
  );

  front_end dut (
    .clk(clk),
    .rst_n(core_rst_n),
    .tuner_in_reset(tuner_in_reset),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b),
    .window_offset(window_offset),
    .cap_wen(cap_wen),
    .cap_bank(cap_bank),
    .cap_addr(cap_addr),
    .cap_a_din(cap_a_din),
    .cap_b_din(cap_b_din),
    .boundary(boundary),
    .skip_boundary(skip_boundary),
    .move_d(move_d),
    .dev_a(dev_a),
    .dev_b(dev_b),
    .timing_lost(timing_lost),
    .scan_en(1'b0)
  );

  always #4.799 clk = ~clk;

  function automatic longint now();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    #13.7;
    forever #41.98 tuner_bclk = ~tuner_bclk;
  end

  // tuner A: cut_a shortens one sample to seven bits, drop_a sends one
  // sample without word select
  initial begin
    int k;
    bit dropping;
    k = 0;
    forever begin
      dropping = (drop_a == 1);
      if (dropping) drop_a = 2;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        @(negedge tuner_bclk);
        a_ws = (bit_index == 15) && !dropping;
        a_i = stream_a[k][16 + bit_index];
        a_q = stream_a[k][bit_index];
        if (bit_index == 15) $fdisplay(log_file, "%s a %0d %h", dropping ? "D" : "S", now(), stream_a[k]);
        if (bit_index == 9 && cut_a == 1) begin
          $fdisplay(log_file, "C a %0d %h", now(), stream_a[k]);
          cut_a = 2;
          break;
        end
      end
      k++;
    end
  end

  // tuner B, five bits behind; drop_b sends one sample without word select
  initial begin
    int k;
    bit dropping;
    k = 0;
    repeat (5) @(negedge tuner_bclk);
    forever begin
      dropping = (drop_b == 1);
      if (dropping) drop_b = 2;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        @(negedge tuner_bclk);
        b_ws = (bit_index == 15) && !dropping;
        b_i = stream_b[k][16 + bit_index];
        b_q = stream_b[k][bit_index];
        if (bit_index == 15) $fdisplay(log_file, "%s b %0d %h", dropping ? "D" : "S", now(), stream_b[k]);
      end
      k++;
    end
  end

  // event log for the checker
  always @(toggle_a) $fdisplay(log_file, "T a %0d %h", now(), word_a);
  always @(toggle_b) $fdisplay(log_file, "T b %0d %h", now(), word_b);

  always @(posedge clk) begin
    if (dut.step) $fdisplay(log_file, "P %0d %h %h", now(), dut.pair_a, dut.pair_b);
    if (cap_wen) $fdisplay(log_file, "W %0d %0d %0d %h %h", now(), cap_bank, cap_addr, cap_a_din, cap_b_din);
    if (boundary || skip_boundary) begin
      $fdisplay(log_file, "B %0d %0d %0d %0d %0d", now(), skip_boundary, move_d, dev_a, dev_b);
      boundaries++;
    end
    if (timing_lost) $fdisplay(log_file, "L %0d", now());
  end

  task automatic wait_boundaries(input int count);
    int target;
    target = boundaries + count;
    while (boundaries < target) @(posedge clk);
  endtask

  task automatic core_reset(input real length_ns);
    $fdisplay(log_file, "R core 1 %0d", now());
    core_rst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    core_rst_n = 1'b1;
    $fdisplay(log_file, "R core 0 %0d", now());
  endtask

  task automatic tuner_reset(input real length_ns);
    @(negedge clk);
    $fdisplay(log_file, "R tuner 1 %0d", now());
    tuner_rst_n = 1'b0;
    #(length_ns);
    @(negedge clk);
    tuner_rst_n = 1'b1;
    $fdisplay(log_file, "R tuner 0 %0d", now());
  endtask

  task automatic set_offset(input int value);
    @(negedge clk);
    window_offset = 11'(value);
    $fdisplay(log_file, "O %0d %0d", now(), value);
  endtask

  initial begin
    $readmemh("stream_a.hex", stream_a);
    $readmemh("stream_b.hex", stream_b);
    log_file = $fopen("front_end.log", "w");
    $fdisplay(log_file, "R core 1 0");
    $fdisplay(log_file, "R tuner 1 0");
    #1000;
    @(negedge clk);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    $fdisplay(log_file, "R core 0 %0d", now());
    $fdisplay(log_file, "R tuner 0 %0d", now());

    // window moves of +3 and -2
    wait_boundaries(1);
    #100000;
    set_offset(3);
    wait_boundaries(2);
    #100000;
    set_offset(1);
    wait_boundaries(2);

    // core reset alone, three times at different phases
    #1000000;
    core_reset(2000.0);
    #523456.7;
    core_reset(45.1);
    #777777.7;
    // released clear of a toggle, which the synchronizer reload can either take or drop
    core_reset(1650.3);
    wait_boundaries(1);

    // tuner reset alone, twice
    #1000000;
    tuner_reset(5000.0);
    #300001.3;
    tuner_reset(700.0);
    wait_boundaries(1);

    // missing and cut samples: B leads, so a missing A sample breaks a pair
    #500000;
    drop_b = 1;
    #500000;
    cut_a = 1;
    #500000;
    drop_a = 1;
    wait_boundaries(1);
    set_offset(1500);
    wait_boundaries(1);
    #100000;
    $fdisplay(log_file, "E %0d", now());
    $fclose(log_file);
    $display("front_end_tb: simulation done, %0d boundaries", boundaries);
    $finish;
  end

  initial begin
    #80ms;
    $display("front_end_tb: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
