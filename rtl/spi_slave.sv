module spi_slave (
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        wr_toggle,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  output logic        rd_toggle,
  output logic [6:0]  rd_addr,
  input  logic [15:0] rd_data
);

  logic [4:0]  bit_count;
  logic        frame_done;
  logic [14:0] shift;
  logic        read_frame;
  logic [6:0]  frame_addr;
  logic [15:0] miso_shift;
  logic        last_bit;
  logic        header_bit;
  logic        load_bit;
  logic        frame_reset;

  assign header_bit = (bit_count == 5'd7);
  assign load_bit = (bit_count == 5'd15);
  assign last_bit = (bit_count == 5'd31);

  // frame state, cleared while spi_cs_n is high
  // a chip reset clears it too, so that a frame cut by the reset has no effect.
  assign frame_reset = spi_cs_n || !rst_n;

  always_ff @(posedge spi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      bit_count <= '0;
      frame_done <= 1'b0;
      shift <= '0;
      read_frame <= 1'b0;
      miso_shift <= '0;
    end else if (!frame_done) begin
      bit_count <= bit_count + 5'd1;
      frame_done <= last_bit;
      shift <= {shift[13:0], spi_mosi};

      if (bit_count == 5'd0) begin
        read_frame <= spi_mosi;
      end

      if (load_bit && read_frame) begin
        miso_shift <= rd_data;
      end else begin
        miso_shift <= {miso_shift[14:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_shift[15];

  // holding flops keep a completed request after spi_cs_n rises
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_toggle <= 1'b0;
      rd_addr <= '0;
    end else if (!frame_done && header_bit && read_frame) begin
      rd_toggle <= ~rd_toggle;
      rd_addr <= {shift[5:0], spi_mosi};
    end
  end

  // address of a write, kept for bit 31
  always_ff @(posedge spi_sclk or posedge frame_reset) begin
    if (frame_reset) begin
      frame_addr <= '0;
    end else if (!frame_done && header_bit) begin
      frame_addr <= {shift[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_toggle <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else if (!frame_done && last_bit && !read_frame) begin
      wr_toggle <= ~wr_toggle;
      wr_addr <= frame_addr;
      wr_data <= {shift, spi_mosi};
    end
  end

endmodule
