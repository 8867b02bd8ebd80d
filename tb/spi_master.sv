`timescale 1ns/1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import iboc_tb_pkg::*;

  localparam real HALF_PERIOD = 25.0;
  localparam real FRAME_GAP = 100.0;
  localparam real SETUP = 5.0;
  localparam real OUTPUT_DELAY = 0.4 * 2.0 * HALF_PERIOD;

  // time from the falling edge of spi_cs_n to rising edge 31
  localparam real LAST_EDGE = HALF_PERIOD + 31.0 * 2.0 * HALF_PERIOD;

  realtime free_at = 0.0;
  int frames = 0;

  // spi_cs_n stays low until the host has started
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
  end

  task automatic deselect();
    spi_cs_n = 1'b1;
  endtask

  // spi_miso changes within the output delay after a rising edge, and is stable from the host's
  // setup time before the next one until that edge
  realtime last_rise = 0.0;
  realtime miso_changed = 0.0;

  always @(posedge spi_sclk) begin
    if (!spi_cs_n && miso_changed > $realtime - SETUP && miso_changed < $realtime) begin
      fail($sformatf("spi_miso changed %0.3f ns before a rising edge of spi_sclk", $realtime - miso_changed));
    end
    last_rise = $realtime;
  end

  always @(spi_miso) begin
    miso_changed = $realtime;
    if (!spi_cs_n && $realtime - last_rise > OUTPUT_DELAY) begin
      fail($sformatf("spi_miso changed %0.3f ns after a rising edge of spi_sclk", $realtime - last_rise));
    end
  end

  function automatic realtime frame_length(input bit quick_end);
    return quick_end ? LAST_EDGE + 2.0 : LAST_EDGE + 2.0 * HALF_PERIOD;
  endfunction

  // One frame. edges is the number of rising edges before spi_cs_n rises
  // (32 for a whole frame); quick_end raises spi_cs_n 2 ns after edge 31.
  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] data,
                       input int edges, input bit quick_end, output logic [15:0] read_data);
    logic [31:0] word;
    logic [31:0] seen;

    word = {read, address, 8'h00, read ? 16'h0000 : data};
    seen = '0;
    read_data = '0;

    if ($realtime < free_at) begin
      #(free_at - $realtime);
    end
    if (spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b before a frame", spi_miso));
    end

    spi_cs_n = 1'b0;
    spi_mosi = word[31];
    #(HALF_PERIOD - SETUP);
    for (int k = 0; k < edges; k++) begin
      // taken at the setup time before the rising edge, so that a bit launched on that edge is not seen
      seen[31 - k] = spi_miso;
      #(SETUP);
      spi_sclk = 1'b1;
      if (k == 31 && quick_end) begin
        #2.0;
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
      end else begin
        // the next bit changes just after the rising edge, within 40% of the period
        #(0.1 * HALF_PERIOD);
        if (k < 31) begin
          spi_mosi = word[30 - k];
        end
        #(0.9 * HALF_PERIOD);
        spi_sclk = 1'b0;
        #(HALF_PERIOD - SETUP);
      end
    end
    if (!(quick_end && edges == 32)) begin
      #(SETUP);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frames++;

    // spi_miso is low outside the data bits of a read frame
    for (int k = 0; k < edges; k++) begin
      if ((k < 16 || !read) && seen[31 - k] !== 1'b0) begin
        fail($sformatf("spi_miso is %b at edge %0d of a %s frame to 0x%02h", seen[31 - k], k,
                       read ? "read" : "write", address));
        break;
      end
    end
    read_data = seen[15:0];
    if (read && edges == 32 && $isunknown(read_data)) begin
      fail($sformatf("read of 0x%02h returned %h", address, read_data));
    end

    free_at = $realtime + FRAME_GAP;
    fork
      begin
        #(HALF_PERIOD);
        if (spi_miso !== 1'b0 && spi_cs_n) begin
          fail($sformatf("spi_miso is %b after a frame", spi_miso));
        end
      end
    join_none
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data, input bit quick_end);
    logic [15:0] unused;
    frame(1'b0, address, data, 32, quick_end, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame(1'b1, address, 16'h0000, 32, 1'b0, data);
  endtask

endmodule
