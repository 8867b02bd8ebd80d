module mbist #(
  parameter logic [13:0] PRESENT = '1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  output logic hold,
  output logic [13:0] bist_enable,
  output logic bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [9:0] bist_addr,
  output logic bist_data,
  input  logic [13:0][63:0] dout,
  output logic done,
  output logic fail,
  output logic [13:0] fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    SETUP,
    MARCH,
    DRAIN,
    TAIL
  } state_t;

  // macros of 16 and 64 bits and of 512 words, in bist_enable order
  localparam logic [13:0] NARROW = 14'b10_0000_0000_0000;
  localparam logic [13:0] WIDE = 14'b01_1110_0000_0000;
  localparam logic [13:0] SHALLOW = 14'b01_1111_1111_0000;

  // The datapath reset follows hold through one flop, and some memory
  // enables through one more, so the macros' BIST enable waits four cycles.
  localparam logic [2:0] LEAD_CYCLES = 3'd4;

  state_t state;
  logic bist_en_delayed;
  logic enable;
  logic [2:0] count;
  logic [2:0] element;
  logic [9:0] address;
  logic operation;
  logic two_operations;
  logic descending;
  logic read;
  logic data;
  logic element_end;
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic high_1;
  logic high_2;
  logic [13:0] mismatch;

  assign bist_enable = {14{enable}};

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read = (element == 3'd5) || (two_operations && !operation);
  assign data = (element == 3'd2 || element == 3'd4) ? ~operation : (two_operations && operation);
  assign element_end = descending ? (address == 10'd0) : (address == 10'd1023);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en_delayed <= 1'b0;
      hold <= 1'b0;
      enable <= 1'b0;
      count <= '0;
      element <= '0;
      address <= '0;
      operation <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      bist_en_delayed <= bist_en;
      hold <= bist_en || (state != IDLE && state != TAIL);
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_en && !bist_en_delayed) begin
            state <= LEAD;
            hold <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            count <= '0;
          end
        end
        LEAD: begin
          count <= count + 3'd1;
          if (count == LEAD_CYCLES - 3'd1) begin
            state <= SETUP;
            enable <= 1'b1;
          end
        end
        SETUP: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          operation <= 1'b0;
        end
        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= ~read;
          bist_ren <= read;
          bist_addr <= address;
          bist_data <= data;
          if (two_operations && !operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (element == 3'd5) begin
              state <= DRAIN;
              count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end
          end
        end
        DRAIN: begin
          count <= count + 3'd1;
          if (count == 3'd3) begin
            state <= TAIL;
            enable <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
          fail <= |fail_map;
        end
      endcase
    end
  end

  // compare the registered read data two cycles after each read
  for (genvar m = 0; m < 14; m++) begin : g_compare
    logic low;
    logic middle;
    logic top;

    assign low = |(dout[m][15:0] ^ {16{expect_2}});
    assign middle = |(dout[m][31:16] ^ {16{expect_2}});
    assign top = |(dout[m][63:32] ^ {32{expect_2}});
    assign mismatch[m] = !(SHALLOW[m] && high_2) && (low || (!NARROW[m] && middle) || (WIDE[m] && top));

    // an absent macro keeps its bit of the map and reads 0
    if (PRESENT[m]) begin : g_present
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fail_map[m] <= 1'b0;
        end else if (state == IDLE && bist_en && !bist_en_delayed) begin
          fail_map[m] <= 1'b0;
        end else if (check_2) begin
          fail_map[m] <= fail_map[m] | mismatch[m];
        end
      end
    end else begin : g_absent
      assign fail_map[m] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      high_1 <= 1'b0;
      high_2 <= 1'b0;
    end else begin
      check_1 <= bist_ren;
      check_2 <= check_1;
      expect_1 <= bist_data;
      expect_2 <= expect_1;
      high_1 <= bist_addr[9];
      high_2 <= high_1;
    end
  end

endmodule
