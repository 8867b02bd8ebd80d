`timescale 1ns / 1ps

module pairing_tb;

  localparam int SAMPLE = 140;
  localparam int SYMBOL = 2160;
  localparam int PREFIX = 112;
  localparam int CASES = 10;
  localparam int WRITE_LATE = 20;
  localparam int LOST_LATE = 12;
  localparam int BOUNDARY_LATE = 150;

  typedef enum int {AT_ONCE, LATER_EDGE} pair_kind_t;

  typedef struct {
    int due;
    logic bank;
    logic [9:0] addr;
    logic [31:0] a;
    logic [31:0] b;
    pair_kind_t kind;
    bit restart_first;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic toggle_a = 1'b0;
  logic toggle_b = 1'b0;
  logic [31:0] word_a = '0;
  logic [31:0] word_b = '0;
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

  front_end #(
    .BRANCHES(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .tuner_in_reset(1'b0),
    .word_a(word_a),
    .word_b(word_b),
    .toggle_a(toggle_a),
    .toggle_b(toggle_b),
    .window_offset(11'd0),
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

  int errors = 0;
  int cycle = 0;
  string phase_name [int];
  int phase_start [int];
  int phase = 0;
  int phase_errors [int];

  // a failure is reported with the phase whose edges were sent at the given cycle
  task automatic fail(input string message, input int at);
    int named;
    named = 0;
    for (int p = 1; p <= phase; p++) if (phase_start[p] <= at) named = p;
    errors++;
    phase_errors[named] = phase_errors.exists(named) ? phase_errors[named] + 1 : 1;
    if (phase_errors[named] <= 3) $display("FAIL %s: %s at cycle %0d", phase_name[named], message, cycle);
  endtask

  // reference pairing, run when an edge is scheduled, from the toggle cycles
  write_t writes [$];
  int boundaries_due [$];
  int lost_due [$];
  int position = 0;
  bit waiting = 1'b0;
  bit waiting_b = 1'b0;
  logic [31:0] held;
  bit since_break = 1'b0;
  int breaks_expected = 0;
  int writes_expected = 0;
  int boundaries_expected = 0;

  function automatic void expect_pair(input logic [31:0] a, input logic [31:0] b, input int due,
                                      input pair_kind_t kind);
    write_t w;
    if (position >= PREFIX) begin
      w.due = due;
      w.bank = 1'((position - PREFIX) >> 10);
      w.addr = 10'(position - PREFIX);
      w.a = a;
      w.b = b;
      w.kind = kind;
      w.restart_first = since_break && (position == PREFIX);
      if (position == PREFIX) since_break = 1'b0;
      writes.push_back(w);
      writes_expected++;
    end
    if (position == SYMBOL - 1) begin
      boundaries_due.push_back(due);
      boundaries_expected++;
    end
    position = (position + 1) % SYMBOL;
  endfunction

  // the samples of one edge, each branch's with its toggle cycle
  function automatic void expect_group(input bit has_a, input bit has_b, input logic [31:0] a,
                                       input logic [31:0] b, input int due_a, input int due_b);
    int later;
    later = (has_a && has_b) ? ((due_a > due_b) ? due_a : due_b) : (has_a ? due_a : due_b);
    if (waiting && ((!waiting_b && has_a) || (waiting_b && has_b))) begin
      lost_due.push_back(waiting_b ? due_b : due_a);
      breaks_expected++;
      waiting = 1'b0;
      position = 0;
      since_break = 1'b1;
    end
    if (waiting) begin
      if (waiting_b) expect_pair(a, held, later, LATER_EDGE);
      else expect_pair(held, b, later, LATER_EDGE);
      waiting = 1'b0;
    end else if (has_a && has_b) begin
      expect_pair(a, b, later, AT_ONCE);
    end else begin
      waiting = 1'b1;
      waiting_b = has_b;
      held = has_b ? b : a;
    end
  endfunction

  // stimulus: one edge every 140 cycles, each tuner's toggle at its own offset in cycles
  int edge_cycle = 0;
  int edge_index = 0;

  task automatic send_edge(input int offset_a, input int offset_b, input bit send_a, input bit send_b);
    logic [31:0] a;
    logic [31:0] b;
    int due_a;
    int due_b;
    int last;
    // each word names its tuner, phase and edge
    a = {4'hA, 4'(phase), 24'(edge_index)};
    b = {4'hB, 4'(phase), 24'(edge_index)};
    due_a = edge_cycle + offset_a;
    due_b = edge_cycle + offset_b;
    if (send_a && send_b && due_a - due_b < 4 && due_b - due_a < 4) begin
      expect_group(1'b1, 1'b1, a, b, due_a, due_b);
    end else if (send_a && send_b && due_a < due_b) begin
      expect_group(1'b1, 1'b0, a, b, due_a, due_b);
      expect_group(1'b0, 1'b1, a, b, due_a, due_b);
    end else if (send_a && send_b) begin
      expect_group(1'b0, 1'b1, a, b, due_a, due_b);
      expect_group(1'b1, 1'b0, a, b, due_a, due_b);
    end else if (send_a || send_b) begin
      expect_group(send_a, send_b, a, b, due_a, due_b);
    end
    last = (offset_a > offset_b) ? offset_a : offset_b;
    for (int k = 0; k <= last; k++) begin
      while (cycle < edge_cycle + k) @(negedge clk);
      if (send_a && k == offset_a) begin
        word_a = a;
        toggle_a = ~toggle_a;
      end
      if (send_b && k == offset_b) begin
        word_b = b;
        toggle_b = ~toggle_b;
      end
    end
    edge_cycle += SAMPLE;
    edge_index++;
  endtask

  task automatic send_edges(input int count, input int offset_a, input int offset_b);
    repeat (count) send_edge(offset_a, offset_b, 1'b1, 1'b1);
  endtask

  // every phase starts from a reset, after the last one's pairs are through
  int resets = 0;

  task automatic end_phase();
    repeat (3 * SAMPLE) @(negedge clk);
    if (writes.size() != 0 || boundaries_due.size() != 0 || lost_due.size() != 0) begin
      fail($sformatf("%0d capture writes, %0d boundaries and %0d timing_lost pulses still expected",
                     writes.size(), boundaries_due.size(), lost_due.size()), cycle);
    end
    writes.delete();
    boundaries_due.delete();
    lost_due.delete();
  endtask

  task automatic start_phase(input string name);
    end_phase();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    waiting = 1'b0;
    position = 0;
    since_break = 1'b0;
    phase++;
    phase_name[phase] = name;
    phase_start[phase] = cycle;
    rst_n = 1'b1;
    lost_due.push_back(cycle);
    resets++;
    edge_cycle = cycle + 20;
  endtask

  // scoreboard on the capture-write port, boundary and timing_lost
  int latency_at_once = -1;
  int later_edge_writes = 0;
  int writes_seen = 0;
  int boundaries_seen = 0;
  int lost_seen = 0;
  int restart_writes = 0;
  int restart_writes_expected = 0;

  always @(posedge clk) begin
    write_t w;
    int latency;
    cycle++;
    if (cap_wen) begin
      writes_seen++;
      if (writes.size() == 0) begin
        fail($sformatf("capture write bank %0d address %0d (%h %h) with none expected", cap_bank, cap_addr,
                       cap_a_din, cap_b_din), cycle - WRITE_LATE);
      end else begin
        w = writes.pop_front();
        latency = cycle - w.due;
        if (cap_bank !== w.bank || cap_addr !== w.addr || cap_a_din !== w.a || cap_b_din !== w.b) begin
          fail($sformatf("capture write bank %0d address %0d (%h %h), expected bank %0d address %0d (%h %h)",
                         cap_bank, cap_addr, cap_a_din, cap_b_din, w.bank, w.addr, w.a, w.b), w.due);
        end else if (w.restart_first) begin
          restart_writes++;
        end
        if (w.restart_first) restart_writes_expected++;
        // a pair of one edge is processed at once, one with a sample of an earlier edge four cycles
        // after the later arrival
        if (w.kind == AT_ONCE && latency_at_once < 0) latency_at_once = latency;
        if (w.kind == LATER_EDGE) later_edge_writes++;
        if (latency_at_once < 0) begin
          fail("a capture write before any pair of one edge", w.due);
        end else if ((w.kind == AT_ONCE && latency != latency_at_once)
                     || (w.kind == LATER_EDGE && latency != latency_at_once + 4)) begin
          fail($sformatf("capture write %0d cycles after the later toggle (%s), %0d for a pair of one edge",
                         latency, w.kind.name(), latency_at_once), w.due);
        end
      end
    end
    while (writes.size() > 0 && cycle - writes[0].due > WRITE_LATE) begin
      w = writes.pop_front();
      fail($sformatf("no capture write of bank %0d address %0d (%h %h)", w.bank, w.addr, w.a, w.b), w.due);
    end

    if (boundary) begin
      boundaries_seen++;
      if (boundaries_due.size() == 0) fail("boundary with none expected", cycle - BOUNDARY_LATE);
      else void'(boundaries_due.pop_front());
    end
    if (skip_boundary) fail("skipped boundary with the window offset unchanged", cycle - BOUNDARY_LATE);
    while (boundaries_due.size() > 0 && cycle - boundaries_due[0] > BOUNDARY_LATE) begin
      fail("no boundary after the pair at position 2159", boundaries_due.pop_front());
    end

    if (timing_lost) begin
      lost_seen++;
      if (lost_due.size() == 0) fail("timing_lost with no broken pair", cycle - LOST_LATE);
      else void'(lost_due.pop_front());
    end
    while (lost_due.size() > 0 && cycle - lost_due[0] > LOST_LATE) begin
      fail("no timing_lost for a broken pair", lost_due.pop_front());
    end
  end

  // cut cases: the cut tuner's sample of one edge is lost, the other's waits, and the next edge breaks the pair
  int cut_offset_a [5] = '{0, 1, 2, 0, 0};
  int cut_offset_b [5] = '{0, 0, 0, 1, 2};
  string cut_skew [5] = '{"toggles in one cycle", "B one cycle ahead", "B two cycles ahead",
                          "A one cycle ahead", "A two cycles ahead"};
  // positions that the cut edge would have had, several just before the boundary
  int cut_position [CASES] = '{2150, 2159, 0, 1500, 2158, 111, 112, 2000, 2155, 700};

  task automatic cut_case(input bit cut_b, input int offset_a, input int offset_b, input int at_position);
    int breaks_before;
    breaks_before = breaks_expected;
    // normal pairing with this skew over a whole symbol and a boundary, then up to the cut
    send_edges(SYMBOL - position + at_position, offset_a, offset_b);
    send_edge(offset_a, offset_b, cut_b, !cut_b);
    send_edge(offset_a, offset_b, 1'b1, 1'b1);
    if (breaks_expected != breaks_before + 1) fail("the reference pairing broke no pair", edge_cycle);
    send_edges(PREFIX + 100, offset_a, offset_b);
  endtask

  initial begin
    phase_name[0] = "reset";
    for (int c = 0; c < CASES; c++) begin
      start_phase($sformatf("cut of tuner %s, then %s", (c < 5) ? "A" : "B", cut_skew[c % 5]));
      cut_case(c >= 5, cut_offset_a[c % 5], cut_offset_b[c % 5], cut_position[c]);
    end

    // arrivals three cycles apart are one edge, four apart are two
    start_phase("toggles three cycles apart");
    send_edges(PREFIX + 300, 0, 3);
    start_phase("toggles four cycles apart");
    send_edges(PREFIX + 300, 0, 4);

    // word selects that are not aligned
    start_phase("B five bits after A");
    send_edges(SYMBOL + 140, 0, 44);
    start_phase("B three bits before A");
    send_edges(SYMBOL + 140, 26, 0);

    // cuts with word selects that are not aligned: the waiting branch's next sample breaks the pair,
    // and a sample of the other branch pairs with the next one to arrive
    for (int c = 0; c < 4; c++) begin
      int offset_a;
      int offset_b;
      string order;
      string tuner;
      offset_a = (c < 2) ? 26 : 0;
      offset_b = (c < 2) ? 0 : 44;
      order = (c < 2) ? "before" : "after";
      tuner = c[0] ? "B" : "A";
      start_phase($sformatf("B %s A, cut of %s", order, tuner));
      send_edges(PREFIX + 200, offset_a, offset_b);
      send_edge(offset_a, offset_b, c[0], !c[0]);
      send_edges(PREFIX + 200, offset_a, offset_b);
    end

    end_phase();
    if (restart_writes != restart_writes_expected || restart_writes_expected < CASES) begin
      fail($sformatf("%0d of %0d restarted symbols wrote their pair at position 112 to bank 0 address 0",
                     restart_writes, restart_writes_expected), cycle);
    end
    if (breaks_expected != CASES + 2 || lost_seen != breaks_expected + resets) begin
      fail($sformatf("%0d timing_lost pulses, %0d broken pairs and %0d resets expected", lost_seen, breaks_expected,
                     resets), cycle);
    end
    $display("pairing: %0d edges, %0d capture writes of %0d, %0d boundaries of %0d, %0d broken pairs, %0d timing_lost",
             edge_index, writes_seen, writes_expected, boundaries_seen, boundaries_expected, breaks_expected, lost_seen);
    $display("pairing: toggle to capture write %0d cycles for a pair of one edge, four more for %0d pairs with an earlier edge",
             latency_at_once, later_edge_writes);
    foreach (phase_errors[p]) $display("pairing: %0d errors in %s", phase_errors[p], phase_name[p]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("pairing: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
