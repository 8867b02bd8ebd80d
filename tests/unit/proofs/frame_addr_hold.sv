// With bit 0 of frame_addr read inverted at its flop's output, the SPI slave still writes the
// address that it loaded. The bit is loaded at bit 7 of a frame and read only by the write at bit
// 31, 24 edges later. In between it toggles on each of the 23 holds, because the hold path reads
// it inverted too, and the write inverts it once more.
//   good: the SPI slave as built
//   mutant: the same, with the inverter that the proof script puts on u_mutant's frame_addr flop
//   both see the same spi_sclk, which is the proof's clock, and the same free inputs
module frame_addr_hold (
  input logic spi_sclk,
  input logic rst_n,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic [15:0] rd_data
);

  typedef struct packed {
    logic spi_miso;
    logic wr_toggle;
    logic [6:0] wr_addr;
    logic [15:0] wr_data;
    logic rd_toggle;
    logic [6:0] rd_addr;
  } side_t;

  side_t good;
  side_t mutant;

  // the proof starts in reset
  logic first = 1'b1;

  always_ff @(posedge spi_sclk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  spi_slave u_good (
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(good.spi_miso),
    .wr_toggle(good.wr_toggle),
    .wr_addr(good.wr_addr),
    .wr_data(good.wr_data),
    .rd_toggle(good.rd_toggle),
    .rd_addr(good.rd_addr),
    .rd_data(rd_data)
  );

  spi_slave u_mutant (
    .spi_sclk(spi_sclk),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(mutant.spi_miso),
    .wr_toggle(mutant.wr_toggle),
    .wr_addr(mutant.wr_addr),
    .wr_data(mutant.wr_data),
    .rd_toggle(mutant.rd_toggle),
    .rd_addr(mutant.rd_addr),
    .rd_data(rd_data)
  );

  always_comb begin
    assert (good.spi_miso == mutant.spi_miso);
    assert (good.wr_toggle == mutant.wr_toggle);
    assert (good.wr_addr == mutant.wr_addr);
    assert (good.wr_data == mutant.wr_data);
    assert (good.rd_toggle == mutant.rd_toggle);
    assert (good.rd_addr == mutant.rd_addr);
  end

  // induction: the sides differ only in the held bit, which the mutant reads inverted at an even
  // bit count and true at an odd one, from the load to the write at bit 31
  always_comb begin
    assert (u_good.bit_count == u_mutant.bit_count);
    assert (u_good.frame_done == u_mutant.frame_done);
    assert (u_good.shift == u_mutant.shift);
    assert (u_good.read_frame == u_mutant.read_frame);
    assert (u_good.miso_shift == u_mutant.miso_shift);
    assert (u_good.frame_addr[6:1] == u_mutant.frame_addr[6:1]);
    if (!u_good.frame_done && u_good.bit_count >= 5'd8) begin
      assert (u_mutant.frame_addr[0] == (u_good.frame_addr[0] ^ !u_good.bit_count[0]));
    end
  end

endmodule
