`timescale 1ns/1ps

module iboc_tb;

  import iboc_tb_pkg::*;

  localparam realtime BCLK_PERIOD = 83.96;
  localparam realtime BCLK_PHASE = 2.5;
  localparam int MAX_PAIRS = 32768;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_PARAMS = 16;
  localparam realtime SPI_LAST_EDGE = 1575.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_WINDOW = 7'h03;
  localparam logic [6:0] ADDR_ERASE = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h10;
  localparam logic [6:0] ADDR_BIST_MAP = 7'h11;
  localparam logic [6:0] ADDR_SYMBOLS = 7'h12;
  localparam logic [6:0] ADDR_DEV_A = 7'h13;
  localparam logic [6:0] ADDR_DEV_B = 7'h14;

  // configuration: the two-branch chip, or the single-tuner derivative with IBOC_SINGLE
`ifdef IBOC_SINGLE
  localparam int BRANCHES = 1;
`else
  localparam int BRANCHES = 2;
`endif
  localparam logic [15:0] CHIP_ID = BRANCHES == 1 ? 16'h1B1C : 16'h1B0C;
  // BIST_MAP bits of the macros that the configuration has
  localparam logic [15:0] PRESENT_MACROS = BRANCHES == 1 ? 16'h07F3 : 16'h3FFF;
  localparam string CASE_ROOT = BRANCHES == 1 ? "tests/cases/single" : "tests/cases";

  // chip pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tuner_bclk = 1'b0;
  logic tuner_a_ws;
  logic tuner_a_i;
  logic tuner_a_q;
  logic tuner_b_ws;
  logic tuner_b_i;
  logic tuner_b_q;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_en = 1'b0;
  logic [5:0] scan_in = 6'b000000;
  wire spi_miso;
  wire bist_done;
  wire bist_fail;
  wire sb_clk;
  wire [15:0] sb_data;
  wire sb_valid;
  wire sb_sym_start;
  wire [5:0] scan_out;

`ifdef IBOC_SINGLE
  iboc_single dut (
    .clk(clk),
    .rst_n(rst_n),
    .tuner_bclk(tuner_bclk),
    .tuner_a_ws(tuner_a_ws),
    .tuner_a_i(tuner_a_i),
    .tuner_a_q(tuner_a_q),
`else
  iboc_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .tuner_bclk(tuner_bclk),
    .tuner_a_ws(tuner_a_ws),
    .tuner_a_i(tuner_a_i),
    .tuner_a_q(tuner_a_q),
    .tuner_b_ws(tuner_b_ws),
    .tuner_b_i(tuner_b_i),
    .tuner_b_q(tuner_b_q),
`endif
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .scan_in(scan_in),
    .spi_miso(spi_miso),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sb_clk(sb_clk),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_sym_start(sb_sym_start),
    .scan_out(scan_out)
  );

  // case files
  string test_name = "";
  string case_root = "";
  string case_dir = "";
  logic [63:0] pairs [MAX_PAIRS];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] params [MAX_PARAMS];
  int pair_total = 0;
  int b_offset = 0;
  int stop_symbols = 0;
  int expect_timing_lost = 0;
  int expect_clipped = 0;
  int deviation_low = 0;
  int deviation_high = 0;

  // tuners
  int first_edge = -1;
  int missing_b = -1;
  int cut_pair = -1;
  int cut_tuner = 0;
  int cut_bit = 0;
  int index_a;
  int index_b;
  logic [31:0] sample_a;
  logic [31:0] sample_b;

  assign sample_a = pairs[(index_a >= 0 && index_a < MAX_PAIRS) ? index_a : 0][63:32];
  assign sample_b = pairs[(index_b >= 0 && index_b < MAX_PAIRS) ? index_b : 0][31:0];

  tuner_source u_tuner (
    .tuner_bclk(tuner_bclk),
    .first_edge(first_edge),
    .pair_count(pair_total),
    .offset(b_offset),
    .missing_b(missing_b),
    .cut_pair(cut_pair),
    .cut_tuner(cut_tuner),
    .cut_bit(cut_bit),
    .index_a(index_a),
    .index_b(index_b),
    .sample_a(sample_a),
    .sample_b(sample_b),
    .tuner_a_ws(tuner_a_ws),
    .tuner_a_i(tuner_a_i),
    .tuner_a_q(tuner_a_q),
    .tuner_b_ws(tuner_b_ws),
    .tuner_b_i(tuner_b_i),
    .tuner_b_q(tuner_b_q)
  );

  spi_master u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  // clocks
  localparam realtime CLK_PERIOD = 9.598;
  realtime clk_period = CLK_PERIOD;
  bit armed = 1'b0;

  // constant delays keep the simulation fast, so a different period_ns is refused
  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text)) begin
      if (period_text.atoreal() < 0.999 * CLK_PERIOD || period_text.atoreal() > 1.001 * CLK_PERIOD) begin
        fail($sformatf("the bench runs clk at %0.3f ns, not %s", CLK_PERIOD, period_text));
      end
    end
  end

  always #4.799 clk = ~clk;

  initial begin
    #2.5;
    forever begin
      tuner_bclk = 1'b1;
      #41.98;
      tuner_bclk = 1'b0;
      #41.98;
    end
  end

  softbit_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .sb_clk(sb_clk),
    .sb_data(sb_data),
    .sb_valid(sb_valid),
    .sb_sym_start(sb_sym_start),
    .armed(armed)
  );

  // expected register contents
  logic [15:0] shadow [128];
  logic [15:0] writable [128];
  bit bist_ran = 1'b0;
  bit bist_running = 1'b0;
  bit bist_fail_expected = 1'b0;
  realtime bist_start = 0.0;
  realtime bist_end = 0.0;
  bit bist_in_case = 1'b0;
  logic [15:0] held_status;
  logic [31:0] expect_lost_before;
  realtime last_init = 0.0;
  realtime last_chip_reset = 0.0;
  int init_events = 0;

  function automatic void reset_shadow();
    for (int a = 0; a < 128; a++) begin
      shadow[a] = 16'h0000;
      writable[a] = 16'h0000;
    end
    writable[7'h01] = 16'h0003;
    shadow[7'h02] = 16'h0003;
    writable[7'h02] = 16'h0003;
    writable[7'h03] = 16'h07FF;
    shadow[7'h04] = 16'h0040;
    writable[7'h04] = 16'h00FF;
    shadow[7'h05] = 16'h0444;
    writable[7'h05] = 16'h0777;
    shadow[7'h06] = 16'h0092;
    writable[7'h06] = 16'h01FF;
    shadow[7'h07] = 16'h0010;
    writable[7'h07] = 16'h00FF;
    shadow[7'h08] = 16'h0008;
    writable[7'h08] = 16'h000F;
    writable[7'h09] = 16'h001F;
    bist_ran = 1'b0;
    bist_fail_expected = 1'b0;
  endfunction

  // time of rising edge m of tuner_bclk
  function automatic realtime edge_time(input longint m);
    return BCLK_PHASE + real'(m) * BCLK_PERIOD;
  endfunction

  // rising edge that clocks in bit 0 of pair j, later branch; a negative b_offset puts tuner_b first
  function automatic longint pair_edge(input longint j);
    return longint'(first_edge) + (b_offset > 0 ? b_offset : 0) + 16 * j + 15;
  endfunction

  // the same for the earlier branch
  function automatic longint early_edge(input longint j);
    return longint'(first_edge) + (b_offset < 0 ? b_offset : 0) + 16 * j + 15;
  endfunction

  // accesses

  realtime skipped_cleared = 0.0;

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input bit quick_end);
    u_spi.write(address, data, quick_end);
    shadow[address] = data & writable[address];
    if (address == ADDR_STATUS && data[4]) begin
      skipped_cleared = $realtime;
    end
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                           input string what);
    logic [15:0] data;
    u_spi.read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %04h, expected %04h under mask %04h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic check_config(input string what);
    spi_check(ADDR_ID, CHIP_ID, 16'hFFFF, what);
    for (int a = 1; a <= 9; a++) begin
      spi_check(7'(a), shadow[a], 16'hFFFF, what);
    end
  endtask

  // write, read back and restore, so that no boundary latches the scratch value
  task automatic scratch_write(input logic [15:0] value, input string what);
    logic [15:0] keep;
    keep = shadow[ADDR_ERASE];
    spi_write(ADDR_ERASE, value, 1'b0);
    spi_check(ADDR_ERASE, value & 16'h00FF, 16'hFFFF, what);
    spi_write(ADDR_ERASE, keep, 1'b0);
  endtask

  task automatic check_outputs_low(input string what);
    if ({spi_miso, bist_done, bist_fail, sb_clk, sb_data, sb_valid, sb_sym_start} !== '0) begin
      fail($sformatf("outputs not low %s: miso %b done %b fail %b sb_clk %b data %h valid %b start %b", what,
                     spi_miso, bist_done, bist_fail, sb_clk, sb_data, sb_valid, sb_sym_start));
    end
  endtask

  always @(spi_miso or bist_done or bist_fail) begin
    if (armed && $isunknown({spi_miso, bist_done, bist_fail, sb_clk, sb_data, sb_valid, sb_sym_start})) begin
      fail($sformatf("unknown output: miso %b done %b fail %b sb_clk %b data %h valid %b start %b", spi_miso,
                     bist_done, bist_fail, sb_clk, sb_data, sb_valid, sb_sym_start));
    end
  end

  // spi_miso is low whenever no frame runs
  always @(spi_miso) begin
    if (armed && rst_n && spi_cs_n && spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso went to %b with spi_cs_n high", spi_miso));
    end
  end

  // the BIST result holds from the end of a run until the next run or rst_n
  always @(bist_done or bist_fail) begin
    if (armed && rst_n && !bist_running && {bist_done, bist_fail} !== {bist_ran, bist_fail_expected}) begin
      fail($sformatf("bist_done %b bist_fail %b changed with no BIST run", bist_done, bist_fail));
    end
  end

  always @(posedge bist_done) begin
    if (armed && rst_n) begin
      if (!bist_running) begin
        fail("bist_done rose with no BIST run");
      end else begin
        bist_end = $realtime;
        note($sformatf("BIST done after %0d clk cycles, bist_fail %b", int'(($realtime - bist_start) / clk_period),
                       bist_fail));
        if (bist_fail !== bist_fail_expected) begin
          fail($sformatf("bist_fail is %b, expected %b", bist_fail, bist_fail_expected));
        end
      end
    end
  end

  // background accesses, run in the gaps between events
  typedef enum int {
    READ_ID,
    SCRATCH,
    CONFIG,
    STATUS_TIMING,
    BIST_RESULT,
    BUSY_HIGH,
    BUSY_LOW,
    CUT_FRAMES,
    ALL_REGISTERS,
    UNUSED_WRITE,
    INIT_BUSY
  } job_kind;

  job_kind job_queue [$];
  realtime job_after [$];

  function automatic realtime job_length(input job_kind kind);
    case (kind)
      SCRATCH: return 3 * 1800.0;
      CONFIG: return 10 * 1800.0;
      BIST_RESULT: return 2 * 1800.0;
      CUT_FRAMES: return 14 * 1800.0;
      ALL_REGISTERS: return 128 * 1800.0;
      UNUSED_WRITE: return 2 * 1800.0;
      default: return 1730.0;
    endcase
  endfunction

  function automatic void add_job(input job_kind kind, input realtime after);
    job_queue.push_back(kind);
    job_after.push_back(after);
  endfunction

  task automatic run_job(input job_kind kind);
    logic [15:0] data;
    case (kind)
      READ_ID: spi_check(ADDR_ID, CHIP_ID, 16'hFFFF, "ID");
      SCRATCH: scratch_write(16'h00A5, "write after reset");
      CONFIG: check_config("registers");
      STATUS_TIMING: spi_check(ADDR_STATUS, 16'h0001, 16'h0001, "timing_lost after release");
      BIST_RESULT: begin
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
          fail($sformatf("BIST pins done %b fail %b before bist_en falls", bist_done, bist_fail));
        end
        spi_check(ADDR_STATUS, 16'h0004, 16'h000C, "BIST status");
        spi_check(ADDR_BIST_MAP, 16'h0000, 16'hFFFF, "BIST_MAP");
      end
      BUSY_HIGH: spi_check(ADDR_STATUS, 16'h0002, 16'h0002, "busy during processing");
      BUSY_LOW: spi_check(ADDR_STATUS, 16'h0000, 16'h0002, "busy after the drain");
      CUT_FRAMES: begin
        // none of these frames may act
        u_spi.frame(1'b0, ADDR_CTRL, 16'h0001, 31, 1'b0, data);
        u_spi.frame(1'b0, ADDR_WINDOW, shadow[ADDR_WINDOW] ^ 16'h0005, 31, 1'b0, data);
        u_spi.frame(1'b0, ADDR_ERASE, shadow[ADDR_ERASE] ^ 16'h0081, 31, 1'b0, data);
        u_spi.frame(1'b0, ADDR_ERASE, shadow[ADDR_ERASE] ^ 16'h0003, 24, 1'b0, data);
        u_spi.frame(1'b0, ADDR_ERASE, shadow[ADDR_ERASE] ^ 16'h0003, 16, 1'b0, data);
        u_spi.frame(1'b0, ADDR_ERASE, shadow[ADDR_ERASE] ^ 16'h0003, 8, 1'b0, data);
        u_spi.frame(1'b0, ADDR_CTRL, 16'h0002, 1, 1'b0, data);
        u_spi.frame(1'b1, ADDR_ID, 16'h0000, 12, 1'b0, data);
        u_spi.frame(1'b1, ADDR_ID, 16'h0000, 24, 1'b0, data);
        if (data[15:8] !== CHIP_ID[15:8]) begin
          fail($sformatf("read of ID cut after 24 edges gave %02h in its first byte", data[15:8]));
        end
        spi_check(ADDR_CTRL, shadow[ADDR_CTRL], 16'hFFFF, "after cut frames");
        spi_check(ADDR_WINDOW, shadow[ADDR_WINDOW], 16'hFFFF, "after cut frames");
        spi_check(ADDR_ERASE, shadow[ADDR_ERASE], 16'hFFFF, "after cut frames");
        spi_check(ADDR_ID, CHIP_ID, 16'hFFFF, "after cut frames");
      end
      ALL_REGISTERS: begin
        for (int a = 0; a < 128; a++) begin
          u_spi.read(7'(a), data);
          if (a == 0 && data !== CHIP_ID) begin
            fail($sformatf("ID reads %04h", data));
          end else if (a >= 1 && a <= 9 && data !== shadow[a]) begin
            fail($sformatf("register 0x%02h reads %04h, expected %04h", a, data, shadow[a]));
          end else if (a == 7'h10 && data[15:6] !== '0) begin
            fail($sformatf("STATUS reads %04h, unused bits set", data));
          end else if (a == 7'h11 && data !== 16'h0000) begin
            fail($sformatf("BIST_MAP reads %04h", data));
          end else if (a == 7'h14 && BRANCHES == 1 && data !== 16'h0000) begin
            fail($sformatf("DEV_B reads %04h with one branch", data));
          end else if ((a > 9 && a < 7'h10) || a > 7'h14) begin
            if (data !== 16'h0000) begin
              fail($sformatf("unused address 0x%02h reads %04h", a, data));
            end
          end
        end
      end
      UNUSED_WRITE: begin
        u_spi.write(7'h0A, 16'hFFFF, 1'b1);
        spi_check(7'h0A, 16'h0000, 16'hFFFF, "unused address after a write");
      end
      INIT_BUSY: spi_check(ADDR_STATUS, 16'h0002, 16'h0002, "busy during the initialization");
      default: ;
    endcase
    note($sformatf("checked %s", kind.name()));
  endtask

  // runs queued jobs that end before the given time
  task automatic run_jobs_until(input realtime limit);
    while (job_queue.size() > 0) begin
      realtime start;
      start = job_after[0] > $realtime ? job_after[0] : $realtime;
      if (start < u_spi.free_at) begin
        start = u_spi.free_at;
      end
      if (start + job_length(job_queue[0]) + 200.0 > limit) begin
        break;
      end
      if (start > $realtime) begin
        #(start - $realtime);
      end
      run_job(job_queue.pop_front());
      void'(job_after.pop_front());
    end
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // events of the case

  int event_total = 0;

  function automatic bit spi_event(input int number);
    logic [7:0] kind;
    kind = events[number][31:24];
    return kind inside {8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h11, 8'h12} ||
           (kind == 8'h10 && events[number][23:16] < 8'h80);
  endfunction

  // first rising edge of clk after a time; clk rises at 4.799 ns and every period after it
  function automatic realtime clk_rise_after(input realtime when);
    return 4.799 + clk_period * real'(longint'($floor((when - 4.799) / clk_period)) + 1);
  endfunction

  // time for the spi_sclk edge that toggles a request, so that its strobe in clk is high in the given
  // cycle after a boundary pair: cycle 0 starts at the first rising edge of clk after the tuner_bclk
  // edge that completes the pair, and the request's two synchronizer stages take the two edges before
  // the cycle, so the spi_sclk edge falls half a period before the first of them
  function automatic realtime strobe_edge(input longint pair, input int cycle);
    return clk_rise_after(edge_time(pair_edge(pair))) + real'(cycle - 1) * clk_period - clk_period / 2.0;
  endfunction

  // interval for an event's last SPI edge, or for its pin change
  function automatic void event_window(input int number, output realtime earliest, output realtime latest,
                                       output realtime target);
    longint index;
    index = longint'(events[number][63:32]);
    if (timed_event(events[number][31:24])) begin
      // timed: a write's last edge, or a read's edge 7, 1,200 ns before its last edge
      target = strobe_edge(index, int'(events[number][14:0])) + (events[number][31:24] == 8'h0C ? 1200.0 : 0.0);
      earliest = target;
      latest = target;
      return;
    end
    case (events[number][31:24])
      8'h03, 8'h07: begin
        earliest = edge_time(pair_edge(index - 1)) + 100.0;
        latest = edge_time(early_edge(index)) - 100.0;
        target = earliest + 200.0;
      end
      8'h04: begin
        earliest = edge_time(pair_edge(index - 1)) + 100.0;
        latest = edge_time(early_edge(index) - 4) - 50.0;
        target = (earliest + latest) / 2.0;
      end
      8'h05, 8'h09: begin
        // the tuner receiver leaves reset two tuner_bclk edges after the release
        earliest = edge_time(pair_edge(index - 1) - 17) + 20.0;
        latest = edge_time(early_edge(index) - 17) - 60.0;
        target = (earliest + latest) / 2.0;
      end
      default: begin
        earliest = edge_time(pair_edge(index - 1)) + 100.0;
        latest = edge_time(pair_edge(index)) - 100.0;
        target = earliest + 200.0;
      end
    endcase
    if (target > latest) begin
      target = (earliest + latest) / 2.0;
    end
  endfunction

  // the next SPI event must start before the given time
  function automatic realtime next_spi_start(input int number);
    realtime earliest;
    realtime latest;
    realtime target;
    for (int e = number + 1; e < event_total; e++) begin
      if (spi_event(e)) begin
        event_window(e, earliest, latest, target);
        return latest - SPI_LAST_EDGE;
      end else if (events[e][31:24] != 8'h10) begin
        event_window(e, earliest, latest, target);
        return earliest;
      end
    end
    return 1.0e12;
  endfunction

  bit hurry = 1'b0;

  // an access right after a release: the next event if it is close, else a STATUS read
  task automatic access_after_release(input int number, input job_kind kind);
    realtime begin_at;
    begin_at = u_spi.free_at > $realtime ? u_spi.free_at : $realtime;
    if (begin_at + job_length(kind) > next_spi_start(number)) begin
      hurry = 1'b1;
      add_job(kind, 0.0);
    end else begin
      run_job(kind);
    end
  endtask

  task automatic play_event(input int number);
    logic [31:0] index;
    logic [7:0] kind;
    logic [6:0] address;
    logic [15:0] value;
    logic [15:0] unused;
    realtime earliest;
    realtime latest;
    realtime target;
    realtime start;
    bit on_spi;
    bit quick;

    index = events[number][63:32];
    kind = events[number][31:24];
    address = events[number][22:16];
    value = events[number][15:0];
    on_spi = spi_event(number);
    quick = (test_name == "spi") || kind inside {8'h03, 8'h05};

    event_window(number, earliest, latest, target);
    if (hurry) begin
      target = earliest;
      hurry = 1'b0;
    end
    start = on_spi ? target - SPI_LAST_EDGE : target;
    if (start < u_spi.free_at) begin
      start = u_spi.free_at;
      target = on_spi ? start + SPI_LAST_EDGE : start;
    end
    if (timed_event(kind) && (start < $realtime || target > latest)) begin
      fail($sformatf("event %0d (kind %02h after pair %0d) cannot be timed to clk cycle %0d", number, kind, index,
                     events[number][14:0]));
      return;
    end
    if (kind == 8'h10) begin
      // a cut frame has no effect, so its place is free
      run_jobs_until(start);
      wait_until(start);
      u_spi.frame(1'b0, address, value, 31, 1'b0, unused);
      note($sformatf("event %0d: write of %04h to 0x%02h cut before bit 31", number, value, address));
      return;
    end
    if (start < $realtime || target > latest || earliest > latest) begin
      fail($sformatf("event %0d (kind %02h at pair %0d) cannot be placed in its interval", number, kind, index));
      return;
    end

    run_jobs_until(start);
    wait_until(start);

    case (kind)
      8'h01: spi_write(address, value, quick);
      8'h02: spi_write(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001, quick);
      8'h03: begin
        spi_write(ADDR_CTRL, shadow[ADDR_CTRL] & ~16'h0001, quick);
        last_init = $realtime;
        init_events++;
        access_after_release(number, STATUS_TIMING);
      end
      8'h04: begin
        spi_write(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0002, quick);
        // timing_lost is set when the receiver leaves reset, not while it is held
        if (expect_lost_before[0] == 1'b0) begin
          u_spi.read(ADDR_STATUS, held_status);
          if (held_status[0] !== 1'b0) begin
            fail("STATUS.timing_lost set while the tuner receiver is still held in reset");
          end
        end
      end
      8'h05: begin
        spi_write(ADDR_CTRL, shadow[ADDR_CTRL] & ~16'h0002, quick);
        access_after_release(number, STATUS_TIMING);
      end
      8'h06: begin
        bist_en = 1'b1;
        bist_in_case = 1'b1;
        bist_running = 1'b1;
        bist_start = $realtime;
        bist_ran = 1'b1;
        fork
          begin
            #(20.0 * clk_period);
            if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
              fail($sformatf("bist_done %b bist_fail %b after a run started", bist_done, bist_fail));
            end
          end
        join_none
      end
      8'h07: begin
        bist_en = 1'b0;
        last_init = $realtime;
        init_events++;
        fork
          begin
            #(10.0 * clk_period);
            bist_running = 1'b0;
          end
        join_none
      end
      8'h08: begin
        rst_n = 1'b0;
        reset_shadow();
        bist_running = 1'b0;
        fork
          begin
            #(5.0 * clk_period);
            check_outputs_low("during rst_n");
          end
        join_none
      end
      8'h09: begin
        check_outputs_low("before rst_n rises");
        rst_n = 1'b1;
        last_init = $realtime;
        last_chip_reset = $realtime;
        init_events++;
        // first frame in the first clk cycle after the release
        access_after_release(number, READ_ID);
        add_job(SCRATCH, 0.0);
        add_job(CONFIG, 0.0);
      end
      // STATUS.clipped read, or cleared or read in a given clk cycle after a boundary
      8'h0A: spi_check(ADDR_STATUS, {10'd0, value[0], 5'd0}, 16'h0020,
                       $sformatf("STATUS.clipped at pair %0d", index));
      8'h0B: spi_write(ADDR_STATUS, 16'h0020, 1'b0);
      8'h0C: spi_check(ADDR_STATUS, {10'd0, value[15], 5'd0}, 16'h0020,
                       $sformatf("STATUS.clipped read in clk cycle %0d after pair %0d", value[14:0], index));
      // core reset timed to a clk cycle after a boundary, released by a later 0x03
      8'h0D: spi_write(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001, 1'b0);
      8'h0E: spi_check(ADDR_STATUS, {15'd0, value[0]}, 16'h0001, $sformatf("STATUS.timing_lost at pair %0d", index));
      8'h0F: check_deviation(address, value, index);
      // tuner reset timed to a clk cycle after a boundary, released by a later 0x05
      8'h11: spi_write(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0002, 1'b0);
      8'h12: spi_check(ADDR_STATUS, {11'd0, value[0], 4'd0}, 16'h0010, $sformatf("STATUS.skipped at pair %0d", index));
      default: fail($sformatf("event %0d has an unknown kind %02h", number, kind));
    endcase
    note($sformatf("event %0d: kind %02h for pair %0d acted at %0.1f ns; pairs %0d and %0d complete at %0.1f and %0.1f ns",
                   number, kind, index, target, int'(index) - 1, index, edge_time(pair_edge(index - 1)),
                   edge_time(pair_edge(index))));
  endtask

  // a peak deviation read: the model's value, and within the case's bounds of the host's deviation
  task automatic check_deviation(input logic [6:0] address, input logic [15:0] expected, input logic [31:0] index);
    logic [15:0] data;
    string name;
    name = address == ADDR_DEV_B ? "DEV_B" : "DEV_A";
    if (address != ADDR_DEV_A && address != ADDR_DEV_B) begin
      fail($sformatf("deviation read at pair %0d names register 0x%02h", index, address));
      return;
    end
    u_spi.read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %0d at pair %0d, the model gives %0d", name, data, index, expected));
    end else begin
      note($sformatf("%s reads %0d at pair %0d, as the model gives", name, data, index));
    end
    if (address == ADDR_DEV_B && BRANCHES == 1) begin
      if (data !== 16'd0) begin
        fail($sformatf("DEV_B reads %0d at pair %0d with one branch", data, index));
      end
    end else if (deviation_high > 0 && (int'(data) < deviation_low || int'(data) > deviation_high)) begin
      fail($sformatf("%s reads %0d at pair %0d, outside %0d to %0d for the host's deviation", name, data, index,
                     deviation_low, deviation_high));
    end
  endtask

  // symbol boundaries of a run without resets, for the throughput figure
  longint boundary_pair [64];
  int boundary_count = 0;

  function automatic void predict_boundaries();
    longint start;
    longint boundary;
    int latched;
    int pending;
    int next_event;
    int length;

    start = 0;
    latched = 0;
    pending = 0;
    next_event = 0;
    length = 2160;
    boundary_count = 0;
    while (boundary_count < 64) begin
      boundary = start + length - 1;
      if (boundary >= pair_total) begin
        break;
      end
      while (next_event < event_total && longint'(events[next_event][63:32]) <= boundary) begin
        if (events[next_event][31:24] == 8'h01 && events[next_event][22:16] == ADDR_WINDOW) begin
          pending = events[next_event][10:0];
        end
        next_event++;
      end
      boundary_pair[boundary_count] = boundary;
      boundary_count++;
      start = boundary + 1;
      length = 2160 + pending - latched;
      latched = pending;
    end
  endfunction

  // end of run

  task automatic final_checks();
    logic [15:0] status;
    logic [15:0] symbols;
    int zero_after_reset;
    int since_init;
    bit irregular;
    bit any_zero;

    spi_check(ADDR_ID, CHIP_ID, 16'hFFFF, "end of run");
    for (int a = 1; a <= 9; a++) begin
      spi_check(7'(a), shadow[a], 16'hFFFF, "end of run");
    end
    spi_check(ADDR_BIST_MAP, 16'h0000, 16'hFFFF, "end of run");
    spi_check(7'h15, 16'h0000, 16'hFFFF, "end of run, unused address");
    u_spi.read(ADDR_DEV_A, status);
    u_spi.read(ADDR_DEV_B, symbols);
    note($sformatf("DEV_A %0d, DEV_B %0d", status, symbols));
    if ({status, symbols} !== {params[6][15:0], params[7][15:0]}) begin
      fail($sformatf("DEV_A %0d and DEV_B %0d, the last processed symbol had %0d and %0d", status, symbols,
                     params[6], params[7]));
    end

    u_spi.read(ADDR_STATUS, status);
    if (status[0] !== expect_timing_lost[0]) begin
      fail($sformatf("STATUS.timing_lost is %b, the case expects %0d", status[0], expect_timing_lost));
    end
    if (status[2] !== bist_ran || bist_done !== bist_ran) begin
      fail($sformatf("STATUS.bist_done %b, pin %b, expected %b", status[2], bist_done, bist_ran));
    end
    if (status[3] !== 1'b0 || bist_fail !== 1'b0) begin
      fail($sformatf("STATUS.bist_fail %b, pin %b", status[3], bist_fail));
    end
    if (status[5] !== expect_clipped[0]) begin
      fail($sformatf("STATUS.clipped is %b, the case expects %0d", status[5], expect_clipped));
    end
    if (status[15:6] !== '0) begin
      fail($sformatf("STATUS reads %04h", status));
    end

    zero_after_reset = 0;
    since_init = 0;
    for (int k = 0; k < u_monitor.received && k < 64; k++) begin
      if (u_monitor.start_time[k] > last_chip_reset && u_monitor.start_time[k] > skipped_cleared &&
          u_monitor.start_symbol[k] < u_monitor.symbol_total &&
          u_monitor.symbol_flags(u_monitor.start_symbol[k])[0]) begin
        zero_after_reset++;
      end
      if (u_monitor.start_time[k] > last_init) begin
        since_init++;
      end
    end
    any_zero = 1'b0;
    for (int s = 0; s < u_monitor.symbol_total; s++) begin
      any_zero |= u_monitor.symbol_flags(s)[0];
    end
    if (zero_after_reset > 0 && status[4] !== 1'b1) begin
      fail("STATUS.skipped is clear after a skipped symbol");
    end
    if (!any_zero && status[4] !== 1'b0) begin
      fail("STATUS.skipped is set in a case with no skipped symbol");
    end

    irregular = u_monitor.last_irregular > last_init;
    u_spi.read(ADDR_SYMBOLS, symbols);
    if (irregular) begin
      note($sformatf("SYMBOLS reads %0d; not judged after a cut or missing symbol", symbols));
    end else if (symbols !== 16'(since_init)) begin
      fail($sformatf("SYMBOLS reads %0d, %0d symbols were sent since the last initialization", symbols, since_init));
    end
  endtask

  task automatic report_figures();
    realtime worst_start;
    realtime worst_end;
    int worst;
    int cycles;

    if (init_events > 0 || u_monitor.missing > 0 || u_monitor.cut > 0) begin
      note("no throughput figure: the run has resets or cut symbols");
      return;
    end
    worst = -1;
    for (int k = 0; k < u_monitor.received && k < boundary_count; k++) begin
      cycles = int'((u_monitor.start_time[k] - edge_time(pair_edge(boundary_pair[k]))) / clk_period + 0.5);
      note($sformatf("symbol %0d: boundary at pair %0d, sb_sym_start after %0d clk cycles", k, boundary_pair[k],
                     cycles));
      if (cycles > worst) begin
        worst = cycles;
        worst_start = edge_time(pair_edge(boundary_pair[k]));
        worst_end = u_monitor.start_time[k];
      end
    end
    if (worst < 0) begin
      fail("no symbol for the throughput figure");
      return;
    end
    $display("FIGURE symbol_cycles %0d", worst);
    $display("FIGURE busy_start_ns %0d", longint'(worst_start));
    $display("FIGURE busy_end_ns %0d", longint'(worst_end + 0.5));
  endtask

  task automatic end_run();
    // the memory test's window, over which the heavier load is measured for power
    if (bist_in_case && bist_end > bist_start) begin
      $display("FIGURE bist_start_ns %0d", longint'(bist_start));
      $display("FIGURE bist_end_ns %0d", longint'(bist_end));
    end
    note($sformatf("%0d SPI frames; %0d errors", u_spi.frames, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // the watchdog's limit, set by each case
  realtime deadline = 2.0e6;

  initial begin
    #(1000.0);
    while ($realtime < deadline && error_count <= 200) begin
      #(50000.0);
    end
    fail(error_count > 200 ? "too many errors" : "watchdog: the run did not end in time");
    end_run();
  end

  // power-up: the board's pull-up holds rst_n high until the reset supervisor pulls it low, and the
  // host drives spi_cs_n only after that, all before the first clock edge. In a two-state simulation
  // an asynchronous reset that is already active at time 0 never acts, so both resets of the SPI
  // slave are given an edge here.
  initial begin
    #(1.0);
    rst_n = 1'b0;
    #(1.0);
    u_spi.deselect();
  end

  realtime release_time;

  // rst_n held for 40 clk periods, more than the four tuner_bclk periods it needs, and released
  // just after a falling edge of clk
  task automatic chip_reset();
    if (rst_n !== 1'b0) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    #(20.0 * clk_period);
    armed = 1'b1;
    check_outputs_low("during rst_n");
    #(20.0 * clk_period);
    @(negedge clk);
    #(1.3);
    rst_n = 1'b1;
    release_time = $realtime;
    last_init = release_time;
    last_chip_reset = release_time;
  endtask

  task automatic load_case(input string name);
    reset_shadow();
    bist_running = 1'b0;
    init_events = 0;
    skipped_cleared = 0.0;
    hurry = 1'b0;
    job_queue.delete();
    job_after.delete();
    first_edge = -1;
    missing_b = -1;
    cut_pair = -1;
    event_total = 0;
    for (int i = 0; i < MAX_PAIRS; i++) begin
      pairs[i] = '0;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = {32'h0, 8'hFF, 24'h0};
    end
    for (int i = 0; i < MAX_PARAMS; i++) begin
      params[i] = '0;
    end
    params[4] = 32'hFFFFFFFF;
    params[8] = 32'h1;
    params[10] = 32'hFFFFFFFF;

    test_name = name;
    case_dir = {case_root, "/", name};
    $readmemh({case_dir, "/in.hex"}, pairs);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/params.hex"}, params);
    u_monitor.load(case_dir);
    pair_total = params[0];
    b_offset = params[1];
    stop_symbols = params[2];
    expect_timing_lost = params[3];
    expect_lost_before = params[8];
    expect_clipped = params[9];
    if (params[4] != 32'hFFFFFFFF) begin
      missing_b = params[4];
    end
    if (params[10] != 32'hFFFFFFFF) begin
      cut_pair = params[10];
      cut_tuner = params[11];
      cut_bit = params[12];
    end
    deviation_low = params[13];
    deviation_high = params[14];
    while (event_total < MAX_EVENTS && events[event_total][31:24] != 8'hFF) begin
      event_total++;
    end
    note($sformatf("case %s: %0d pairs, tuner_b offset %0d, %0d events, %0d symbols expected, stop after %0d",
                   case_dir, pair_total, b_offset, event_total, u_monitor.symbol_total, stop_symbols));
    if (cut_pair >= 0) begin
      note($sformatf("tuner_%s cuts sample %0d with a word select %0d bits after its bit 15",
                     cut_tuner == 0 ? "a" : "b", cut_pair, cut_bit));
    end
    if (pair_total < 1 || pair_total > MAX_PAIRS || b_offset > 15 || b_offset < -15 || stop_symbols < 1 ||
        stop_symbols > u_monitor.symbol_total ||
        (BRANCHES == 1 && (b_offset != 0 || missing_b >= 0 || cut_pair >= 0)) ||
        (cut_pair >= 0 && (cut_pair >= pair_total || cut_tuner < 0 || cut_tuner > 1 || cut_bit < 1 || cut_bit > 15)) ||
        deviation_low > deviation_high) begin
      fail("case parameters out of range");
      end_run();
    end
    predict_boundaries();
  endtask

  task automatic play_case(input string name);
    realtime traffic_end;

    load_case(name);
    chip_reset();

    // pair 0 starts once initialization has had 1,000 clk cycles
    first_edge = int'((release_time + 1000.0 * clk_period - BCLK_PHASE) / BCLK_PERIOD) + 1;
    deadline = edge_time(pair_edge(pair_total)) + 700000.0;
    traffic_end = edge_time(pair_edge(pair_total - 1));

    // first frame in the first clk cycle after the release
    if (test_name == "spi") begin
      scratch_write(16'h005A, "first write after rst_n");
      add_job(READ_ID, 0.0);
    end else begin
      run_job(READ_ID);
      // sampled about 380 clk cycles after the release, within the initialization
      add_job(INIT_BUSY, release_time + 3230.0);
      add_job(SCRATCH, 0.0);
    end
    add_job(CONFIG, 0.0);

    if (test_name == "spi") begin
      add_job(CUT_FRAMES, edge_time(pair_edge(600)));
      add_job(ALL_REGISTERS, edge_time(pair_edge(2400)));
      add_job(UNUSED_WRITE, 0.0);
      add_job(CUT_FRAMES, edge_time(pair_edge(5000)));
    end
    if (test_name == "workload" && boundary_count > 1) begin
      add_job(BUSY_HIGH, edge_time(pair_edge(boundary_pair[1])) + 5000.0 * clk_period);
      add_job(BUSY_LOW, edge_time(pair_edge(boundary_pair[1])) + 120000.0 * clk_period);
    end

    for (int e = 0; e < event_total; e++) begin
      if (events[e][31:24] == 8'h07) begin
        // BIST results are read shortly before bist_en falls
        run_jobs_until(edge_time(pair_edge(events[e][63:32] - 1)) - 6000.0);
        wait_until(edge_time(pair_edge(events[e][63:32] - 1)) - 5000.0);
        run_job(BIST_RESULT);
      end
      if (events[e][31:24] != 8'h10 || events[e][23:16] < 8'h80) begin
        play_event(e);
      end
    end

    // the case ends with its last expected symbol
    while (u_monitor.next_symbol < stop_symbols &&
           $realtime < traffic_end + 40000.0 * clk_period) begin
      run_jobs_until($realtime + 300000.0);
      #(10000.0);
    end
    if (u_monitor.next_symbol < stop_symbols) begin
      fail($sformatf("only %0d of %0d symbols arrived", u_monitor.next_symbol, stop_symbols));
    end
    run_jobs_until($realtime + 1.0e9);
    final_checks();
    if (test_name == "workload") begin
      report_figures();
    end
    note($sformatf("case %s: %0d symbols matched (%0d of them zero), %0d cut, %0d missing, %0d failed",
                   name, u_monitor.matched, u_monitor.zero_seen, u_monitor.cut, u_monitor.missing,
                   u_monitor.failed_symbols));

    // a following case starts from rst_n, with the traffic of this one stopped
    first_edge = -1;
    armed = 1'b0;
  endtask

  // memory test with cell faults
  function automatic logic [15:0] fault_map(input string list);
    string names [14] = '{"cap_a0", "cap_a1", "cap_b0", "cap_b1", "xf0", "xf1", "xf2", "xf3", "twiddle",
                          "state_a_lo", "state_a_up", "state_b_lo", "state_b_up", "softbit_buf"};
    logic [15:0] map;
    int from;
    string name;
    bit known;
    map = '0;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(from, i - 1);
        from = i + 1;
        known = 1'b0;
        for (int m = 0; m < 14; m++) begin
          if (name == names[m] && PRESENT_MACROS[m]) begin
            map[m] = 1'b1;
            known = 1'b1;
          end
        end
        if (!known) begin
          fail($sformatf("no macro is named %s", name));
        end
      end
    end
    return map;
  endfunction

  // the memory models apply the faults of each memory test in turn (tb/sram_models.sv)
  task automatic faulty_bist(input logic [15:0] expected_map, input string what);
    logic [15:0] status;
    logic [15:0] map;

    bist_fail_expected = expected_map != '0;
    bist_en = 1'b1;
    bist_running = 1'b1;
    bist_start = $realtime;
    bist_ran = 1'b1;
    wait_until($realtime + 11000.0 * clk_period);
    if (bist_done !== 1'b1 || bist_fail !== bist_fail_expected) begin
      fail($sformatf("%s: bist_done %b bist_fail %b after the run", what, bist_done, bist_fail));
    end
    u_spi.read(ADDR_STATUS, status);
    u_spi.read(ADDR_BIST_MAP, map);
    note($sformatf("%s: STATUS %04h, BIST_MAP %04h", what, status, map));
    if (status[3:2] !== {bist_fail_expected, 1'b1}) begin
      fail($sformatf("%s: STATUS.bist_done %b, bist_fail %b", what, status[2], status[3]));
    end
    if (map !== expected_map) begin
      fail($sformatf("%s: BIST_MAP reads %04h, expected %04h", what, map, expected_map));
    end

    bist_en = 1'b0;
    #(10.0 * clk_period);
    bist_running = 1'b0;
    #(1000.0 * clk_period);
  endtask

  task automatic memory_fault_run();
    string stuck_list;
    string transition_list;
    logic [15:0] stuck_map;
    logic [15:0] transition_map;

    test_name = "memory_fault";
    reset_shadow();
    if (!$value$plusargs("stuck=%s", stuck_list) || !$value$plusargs("transition=%s", transition_list)) begin
      fail("the memory fault run needs +stuck= and +transition=");
      end_run();
    end
    stuck_map = fault_map(stuck_list);
    transition_map = fault_map(transition_list);
    chip_reset();
    deadline = $realtime + 100000.0 * clk_period;
    #(1000.0 * clk_period);

    faulty_bist(stuck_map, "stuck-at faults");
    faulty_bist(transition_map, "transition faults");
    faulty_bist(PRESENT_MACROS, "stuck-at faults in every macro");
    faulty_bist(16'h0000, "no fault");

    // rst_n clears the result
    faulty_bist(stuck_map, "stuck-at faults again");
    rst_n = 1'b0;
    reset_shadow();
    #(5.0 * clk_period);
    check_outputs_low("during rst_n after a failed memory test");
    chip_reset();
    spi_check(ADDR_BIST_MAP, 16'h0000, 16'hFFFF, "BIST_MAP after rst_n");
    spi_check(ADDR_STATUS, 16'h0000, 16'h000C, "BIST status after rst_n");
  endtask

  // main sequence: one case, or several in turn, each from rst_n
  initial begin
    string list;
    int from;

    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = CASE_ROOT;
    end
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    wait (rst_n === 1'b0);

    if (list == "memory_fault") begin
      memory_fault_run();
    end else begin
      from = 0;
      for (int i = 0; i <= list.len() && error_count <= 200; i++) begin
        if (i == list.len() || list[i] == ",") begin
          play_case(list.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    end_run();
  end

endmodule
