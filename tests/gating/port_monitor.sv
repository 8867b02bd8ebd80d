module port_monitor (
  input logic clk,
  input logic rst_n,
  input logic tuner_bclk,
  input logic tuner_a_ws,
  input logic tuner_a_i,
  input logic tuner_a_q,
`ifndef IBOC_SINGLE
  input logic tuner_b_ws,
  input logic tuner_b_i,
  input logic tuner_b_q,
`endif
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic test_mode,
  input logic scan_en,
  input logic bist_en,
  input logic [5:0] scan_in,
  input logic spi_miso,
  input logic bist_done,
  input logic bist_fail,
  input logic sb_clk,
  input logic [15:0] sb_data,
  input logic sb_valid,
  input logic sb_sym_start,
  input logic [5:0] scan_out
);

  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;

  logic [63:0] ports;
`ifdef IBOC_SINGLE
  // the derivative has no tuner B, whose places in the record stay 0
  logic tuner_b_ws = 1'b0;
  logic tuner_b_i = 1'b0;
  logic tuner_b_q = 1'b0;
`endif
  logic [63:0] cycle_hash = 64'hcbf2_9ce4_8422_2325;
  logic [63:0] change_hash = 64'hcbf2_9ce4_8422_2325;
  longint cycles = 0;
  longint changes = 0;
  int every = 1000;
  int record = 0;

  assign ports = {15'd0, clk, rst_n, tuner_bclk, tuner_a_ws, tuner_a_i, tuner_a_q, tuner_b_ws, tuner_b_i,
                  tuner_b_q, spi_sclk, spi_cs_n, spi_mosi, test_mode, scan_en, bist_en, scan_in, spi_miso,
                  bist_done, bist_fail, sb_clk, sb_data, sb_valid, sb_sym_start, scan_out};

  initial begin
    string path;
    void'($value$plusargs("gating_every=%d", every));
    if (!$value$plusargs("gating_record=%s", path)) begin
      $fatal(1, "port_monitor: no +gating_record=FILE given");
    end
    record = $fopen(path, "w");
    if (record == 0) begin
      $fatal(1, "port_monitor: cannot write %s", path);
    end
  end

  // every change of any port, with its time in picoseconds
  always @(ports) begin
    change_hash = (change_hash ^ ports) * FNV_PRIME;
    change_hash = (change_hash ^ 64'(longint'($realtime * 1000.0))) * FNV_PRIME;
    changes++;
  end

  // the ports once per clk cycle, in its low phase
  always @(negedge clk) begin
    cycle_hash = (cycle_hash ^ ports) * FNV_PRIME;
    cycles++;
    if (cycles % every == 0) begin
      $fwrite(record, "cycle %0d ports %h cycle_hash %h changes %0d change_hash %h\n", cycles, ports,
              cycle_hash, changes, change_hash);
    end
  end

  final begin
    $fwrite(record, "end cycle %0d ports %h cycle_hash %h changes %0d change_hash %h\n", cycles, ports,
            cycle_hash, changes, change_hash);
    $fclose(record);
  end

endmodule

`ifdef IBOC_SINGLE
bind iboc_single port_monitor u_port_monitor (.*);
`else
bind iboc_chip port_monitor u_port_monitor (.*);
`endif
