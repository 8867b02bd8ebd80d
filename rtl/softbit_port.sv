module softbit_port (
  input  logic clk,
  input  logic chip_rst_n,
  input  logic abort,
  input  logic start,
  input  logic zero,
  input  logic [3:0] partitions,
  output logic busy,
  output logic [3:0] xf_men,
  output logic [3:0] xf_ren,
  output logic [3:0][8:0] xf_addr,
  input  logic [3:0][31:0] xf_dout,
  output logic sb_clk,
  output logic sb_valid,
  output logic sb_sym_start,
  output logic [15:0] sb_data,
  output logic symbol_sent,
  input  logic scan_en
);

  localparam logic [10:0] LOWER_FIRST = 11'd1503;

  logic [1:0] phase;
  logic issue;
  logic present;
  logic issuing;
  logic zero_symbol;
  logic [3:0] partition_count;
  logic [3:0] partition;
  logic [4:0] column;
  logic upper;
  logic half;
  logic first;
  logic [10:0] point;
  logic [10:0] upper_first;
  logic [3:0] partitions_clamped;
  logic [1:0] bank;
  logic [8:0] word_address;
  logic last_word;
  logic launch_valid;
  logic launch_first;
  logic launch_last;
  logic launch_half;
  logic launch_zero;
  logic [1:0] launch_bank;
  logic [31:0] read_word;
  logic [15:0] q_hold;

  // sb_clk is high after phases 3 and 0 and falls at the edge that ends phase 1
  assign present = (phase == 2'd1);
  assign issue = (phase == 2'd2);

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      phase <= 2'd1;
      sb_clk <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      sb_clk <= (phase == 2'd3) || (phase == 2'd0);
    end
  end

  // The divider above runs on clk, because sb_clk never stops. Between
  // symbols, once the last word has left the port, the rest holds.
  logic port_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy || sb_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  // point a = bitrev11(m) lies in bank 2 * parity(a) + a[0] at word a[10:2]
  assign bank = {^point, point[10]};
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      word_address[8 - k] = point[k];
    end
  end

  assign partitions_clamped = (partitions > 4'd14) ? 4'd14 : partitions;
  assign last_word = upper && half && (column == 5'd18) && (partition == partition_count - 4'd1);
  assign read_word = xf_dout[launch_bank];

  // walk through the data subcarriers: the point rises by one, and by two
  // across each reference subcarrier, in both sidebands
  always_ff @(posedge port_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      zero_symbol <= 1'b0;
      partition_count <= 4'd14;
      upper_first <= '0;
      partition <= '0;
      column <= 5'd1;
      upper <= 1'b0;
      half <= 1'b0;
      first <= 1'b0;
      point <= LOWER_FIRST;
      launch_valid <= 1'b0;
      launch_first <= 1'b0;
      launch_last <= 1'b0;
      launch_half <= 1'b0;
      launch_zero <= 1'b0;
      launch_bank <= '0;
      xf_men <= '0;
      xf_ren <= '0;
      xf_addr <= '0;
    end else begin
      xf_men <= '0;
      xf_ren <= '0;
      if (abort) begin
        busy <= 1'b0;
        issuing <= 1'b0;
        launch_valid <= 1'b0;
      end else if (start && !busy) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        zero_symbol <= zero;
        partition_count <= partitions_clamped;
        upper_first <= 11'd547 - 11'(partitions_clamped) * 11'd19;
        partition <= '0;
        column <= 5'd1;
        upper <= 1'b0;
        half <= 1'b0;
        first <= 1'b1;
        point <= LOWER_FIRST;
      end else if (issue && issuing) begin
        launch_valid <= 1'b1;
        launch_first <= first;
        launch_last <= last_word;
        launch_half <= half;
        launch_zero <= zero_symbol;
        launch_bank <= bank;
        first <= 1'b0;
        if (!half && !zero_symbol) begin
          xf_men[bank] <= 1'b1;
          xf_ren[bank] <= 1'b1;
          xf_addr[bank] <= word_address;
        end
        half <= ~half;
        if (last_word) begin
          issuing <= 1'b0;
        end else if (half) begin
          if (column == 5'd18) begin
            column <= 5'd1;
            if (partition == partition_count - 4'd1) begin
              partition <= '0;
              upper <= 1'b1;
              point <= upper_first;
            end else begin
              partition <= partition + 4'd1;
              point <= point + 11'd2;
            end
          end else begin
            column <= column + 5'd1;
            point <= point + 11'd1;
          end
        end
      end else if (present) begin
        launch_valid <= 1'b0;
        if (launch_valid && launch_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // port outputs change only where sb_clk falls
  always_ff @(posedge port_clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      sb_valid <= 1'b0;
      sb_sym_start <= 1'b0;
      sb_data <= '0;
      q_hold <= '0;
      symbol_sent <= 1'b0;
    end else begin
      symbol_sent <= 1'b0;
      if (present) begin
        sb_valid <= launch_valid;
        sb_sym_start <= launch_valid && launch_first;
        symbol_sent <= launch_valid && launch_first;
        if (!launch_valid || launch_zero) begin
          sb_data <= '0;
        end else if (launch_half) begin
          sb_data <= q_hold;
        end else begin
          sb_data <= read_word[31:16];
          q_hold <= read_word[15:0];
        end
      end
    end
  end

endmodule
