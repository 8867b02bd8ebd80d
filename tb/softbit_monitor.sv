`timescale 1ns/1ps

module softbit_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        sb_clk,
  input logic [15:0] sb_data,
  input logic        sb_valid,
  input logic        sb_sym_start,
  input logic        armed
);

  import iboc_tb_pkg::*;

  localparam int MAX_WORDS = 32768;
  localparam int MAX_SYMBOLS = 64;
  localparam int SYMBOL_WORDS = 1008;

  logic [15:0] expected_words [MAX_WORDS];
  logic [31:0] symbol_table [MAX_SYMBOLS + 1];
  int symbol_total = 0;
  int word_offset [MAX_SYMBOLS + 1];

  // progress through the expected symbols
  int next_symbol = 0;
  int matched = 0;
  int cut = 0;
  int missing = 0;
  int zero_seen = 0;
  int failed_symbols = 0;
  realtime last_irregular = -1.0;

  // received symbols in order
  int received = 0;
  realtime start_time [MAX_SYMBOLS];
  int start_symbol [MAX_SYMBOLS];

  logic [15:0] words [SYMBOL_WORDS];
  int word_count = 0;
  bit in_symbol = 1'b0;
  realtime symbol_start = 0.0;

  realtime reset_fall = -1.0;
  bit dump_words = 1'b0;

  initial begin
    dump_words = $test$plusargs("dump_words");
  end

  function automatic void load(input string directory);
    int total;
    next_symbol = 0;
    matched = 0;
    cut = 0;
    missing = 0;
    zero_seen = 0;
    failed_symbols = 0;
    last_irregular = -1.0;
    received = 0;
    word_count = 0;
    in_symbol = 1'b0;
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected_words[i] = 16'hxxxx;
    end
    for (int i = 0; i <= MAX_SYMBOLS; i++) begin
      symbol_table[i] = '0;
    end
    $readmemh({directory, "/out.hex"}, expected_words);
    $readmemh({directory, "/sym.hex"}, symbol_table);
    symbol_total = symbol_table[0];
    if (symbol_total < 1 || symbol_total > MAX_SYMBOLS) begin
      fail($sformatf("sym.hex gives %0d symbols", symbol_total));
      symbol_total = 0;
    end
    total = 0;
    for (int s = 0; s < symbol_total; s++) begin
      word_offset[s] = total;
      total += symbol_words(s);
    end
    word_offset[symbol_total] = total;
    if (total > MAX_WORDS || $isunknown(expected_words[total - 1])) begin
      fail($sformatf("out.hex holds fewer than the %0d words of sym.hex", total));
    end
  endfunction

  function automatic int symbol_words(input int s);
    return int'(symbol_table[s + 1][15:0]);
  endfunction

  function automatic logic [15:0] symbol_flags(input int s);
    return symbol_table[s + 1][31:16];
  endfunction

  // first word of the received symbol that differs from expected symbol s, -1 if none
  function automatic int first_difference(input int s, input int count);
    for (int w = 0; w < count; w++) begin
      if (words[w] !== expected_words[word_offset[s] + w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic bit whole_match(input int s);
    return s < symbol_total && word_count == symbol_words(s) && first_difference(s, word_count) < 0;
  endfunction

  function automatic bit fits(input int s);
    if (whole_match(s)) begin
      return 1'b1;
    end
    return symbol_flags(s)[1] && word_count < symbol_words(s) && first_difference(s, word_count) < 0;
  endfunction

  function automatic void finish_symbol();
    int s;
    int difference;

    s = next_symbol;

    // symbols that an event may remove are passed over when a later one fits
    if (s < symbol_total && !fits(s)) begin
      for (int later = s; later < symbol_total && symbol_flags(later)[1]; later++) begin
        if (later + 1 < symbol_total && fits(later + 1)) begin
          for (int gone = s; gone <= later; gone++) begin
            note($sformatf("symbol %0d of the case did not appear", gone));
            missing++;
            last_irregular = symbol_start;
          end
          s = later + 1;
          break;
        end
      end
    end

    if (received < MAX_SYMBOLS) begin
      start_time[received] = symbol_start;
      start_symbol[received] = s;
    end
    received++;

    if (s >= symbol_total) begin
      fail($sformatf("symbol of %0d words at %0.1f ns is beyond the %0d symbols of the case", word_count,
                     symbol_start, symbol_total));
      failed_symbols++;
      next_symbol = s;
      return;
    end

    if (word_count == symbol_words(s)) begin
      difference = first_difference(s, word_count);
    end else if (word_count < symbol_words(s) && symbol_flags(s)[1]) begin
      difference = first_difference(s, word_count);
      if (difference < 0) begin
        note($sformatf("symbol %0d cut after %0d of %0d words", s, word_count, symbol_words(s)));
        cut++;
        last_irregular = symbol_start;
      end
    end else begin
      difference = first_difference(s, word_count < symbol_words(s) ? word_count : symbol_words(s));
      fail($sformatf("symbol %0d started at %0.1f ns has %0d words, expected %0d", s, symbol_start,
                     word_count, symbol_words(s)));
      failed_symbols++;
      difference = -1;
    end

    if (difference >= 0) begin
      int wrong;
      int sign_flips;
      wrong = 0;
      sign_flips = 0;
      for (int w = 0; w < word_count && w < symbol_words(s); w++) begin
        if (words[w] !== expected_words[word_offset[s] + w]) begin
          wrong++;
          if (words[w][15] != expected_words[word_offset[s] + w][15]) begin
            sign_flips++;
          end
        end
      end
      if (dump_words) begin
        for (int w = 0; w < word_count && w < symbol_words(s); w++) begin
          $display("WORD %0d %0d %04h %04h", s, w, words[w], expected_words[word_offset[s] + w]);
        end
      end
      fail($sformatf("symbol %0d started at %0.1f ns: first mismatch at word %0d: got %04h, expected %04h; %0d of %0d words differ, %0d in sign",
                     s, symbol_start, difference, words[difference],
                     expected_words[word_offset[s] + difference], wrong, word_count, sign_flips));
      failed_symbols++;
    end else if (word_count == symbol_words(s)) begin
      matched++;
      if (symbol_flags(s)[0]) begin
        zero_seen++;
      end
      if (symbol_flags(s)[0]) begin
        note($sformatf("symbol %0d matches (%0d words of zero)", s, word_count));
      end else begin
        note($sformatf("symbol %0d matches (%0d words)", s, word_count));
      end
    end
    next_symbol = s + 1;
  endfunction

  always @(negedge rst_n) begin
    reset_fall = $realtime;
  end

  // sb_clk before each rising edge of clk, and the length of its present level
  logic sb_clk_sampled = 1'b0;
  int level_length = 0;
  bit shape_known = 1'b0;
  realtime clk_rise = -1.0;
  realtime sb_clk_rise = -1.0;
  realtime previous_clk_rise = -1.0;

  // Sampling on clk rather than on sb_clk keeps the bench fast. One clk edge after a rising
  // edge of sb_clk the words are still those that the host samples on that edge.
  always @(posedge clk) begin
    previous_clk_rise = clk_rise;
    clk_rise = $realtime;
    if (!armed || !rst_n) begin
      shape_known = 1'b0;
      level_length = 0;
    end else begin
      if ($isunknown(sb_clk)) begin
        fail("sb_clk is unknown");
      end
      if (sb_clk !== sb_clk_sampled) begin
        if (sb_clk === 1'b1) begin
          sb_clk_rise = previous_clk_rise;
        end
        if (shape_known && level_length != 2) begin
          fail($sformatf("sb_clk at %b for %0d clk periods", sb_clk_sampled, level_length));
        end
        shape_known = 1'b1;
        level_length = 1;
        if (sb_clk === 1'b1) begin
          take_word();
        end
      end else begin
        level_length++;
      end
    end
    sb_clk_sampled = sb_clk;
  end

  // outputs change only on a falling edge of sb_clk, seen here just after the clk edge
  always @(sb_data or sb_valid or sb_sym_start) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (armed && rst_n && reset_fall != changed) begin
      if (clk_rise != changed || sb_clk_sampled !== 1'b1 || sb_clk !== 1'b0) begin
        fail($sformatf("soft-bit outputs changed at %0.3f ns, away from a falling edge of sb_clk", changed));
      end
    end
  end

  function automatic void take_word();
    if ($isunknown({sb_data, sb_valid, sb_sym_start})) begin
      fail($sformatf("soft-bit port unknown: data %h valid %b start %b", sb_data, sb_valid, sb_sym_start));
    end else if (sb_sym_start && !sb_valid) begin
      fail("sb_sym_start without sb_valid");
    end else if (sb_valid && sb_sym_start) begin
      if (in_symbol) begin
        finish_symbol();
      end
      in_symbol = 1'b1;
      symbol_start = sb_clk_rise;
      words[0] = sb_data;
      word_count = 1;
    end else if (sb_valid) begin
      if (!in_symbol) begin
        fail("sb_valid outside a symbol");
      end else if (word_count >= SYMBOL_WORDS) begin
        fail("symbol longer than 1008 words");
        in_symbol = 1'b0;
      end else begin
        words[word_count] = sb_data;
        word_count++;
      end
    end else begin
      if (in_symbol) begin
        in_symbol = 1'b0;
        finish_symbol();
      end
      if (sb_data !== 16'h0000) begin
        fail($sformatf("sb_data is %h between symbols", sb_data));
      end
    end
  endfunction

  // a symbol cut by a reset ends with the reset
  always @(negedge rst_n) begin
    if (armed && in_symbol) begin
      in_symbol = 1'b0;
      finish_symbol();
    end
  end

endmodule
