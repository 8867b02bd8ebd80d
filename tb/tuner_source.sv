`timescale 1ns/1ps

module tuner_source (
  input  logic        tuner_bclk,
  input  int          first_edge,
  input  int          pair_count,
  input  int          offset,
  input  int          missing_b,
  input  int          cut_pair,
  input  int          cut_tuner,
  input  int          cut_bit,
  output int          index_a,
  output int          index_b,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  output logic        tuner_a_ws,
  output logic        tuner_a_i,
  output logic        tuner_a_q,
  output logic        tuner_b_ws,
  output logic        tuner_b_i,
  output logic        tuner_b_q
);

  // index of the next rising edge of tuner_bclk, the first being 0
  int next_edge = 0;

  initial begin
    index_a = 0;
    index_b = 0;
    tuner_a_ws = 1'b0;
    tuner_a_i = 1'b0;
    tuner_a_q = 1'b0;
    tuner_b_ws = 1'b0;
    tuner_b_i = 1'b0;
    tuner_b_q = 1'b0;
  end

  always @(posedge tuner_bclk) begin
    next_edge <= next_edge + 1;
  end

  // A cut tuner raises its word select again cut_bit bits after bit 15 of sample cut_pair and sends that
  // sample from its bit 15 once more, and the next word select, in step with the other tuner, cuts that
  // word too. Returns the bit sent in a slot, 15 for the one with the word select.
  function automatic int slot_bit(input int slot_index, input int place, input int tuner);
    if (slot_index == cut_pair && tuner == cut_tuner && place >= cut_bit) begin
      return 15 - (place - cut_bit);
    end
    return 15 - place;
  endfunction

  // bits change 10 ns after a rising edge, well inside the 45% budget, for the rising edge that follows
  always @(posedge tuner_bclk) begin
    int bit_a;
    int bit_b;
    int position;

    #(10.0);

    bit_a = next_edge - first_edge;
    bit_b = bit_a - offset;

    if (first_edge >= 0 && bit_a >= 0 && bit_a < 16 * pair_count) begin
      position = slot_bit(bit_a / 16, bit_a % 16, 0);
      tuner_a_ws <= (position == 15);
      tuner_a_i <= sample_a[16 + position];
      tuner_a_q <= sample_a[position];
    end else begin
      tuner_a_ws <= 1'b0;
      tuner_a_i <= 1'b0;
      tuner_a_q <= 1'b0;
    end

    // a missing sample of tuner B is sent as an idle word without word select
    if (first_edge >= 0 && bit_b >= 0 && bit_b < 16 * pair_count && bit_b / 16 != missing_b) begin
      position = slot_bit(bit_b / 16, bit_b % 16, 1);
      tuner_b_ws <= (position == 15);
      tuner_b_i <= sample_b[16 + position];
      tuner_b_q <= sample_b[position];
    end else begin
      tuner_b_ws <= 1'b0;
      tuner_b_i <= 1'b0;
      tuner_b_q <= 1'b0;
    end

    // the sample for the next bit is fetched a half period ahead
    if (bit_a + 1 >= 0) begin
      index_a <= (bit_a + 1) / 16;
    end
    if (bit_b + 1 >= 0) begin
      index_b <= (bit_b + 1) / 16;
    end
  end

endmodule
