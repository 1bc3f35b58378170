`timescale 1ns/1ps

module rha_lane_late_clock_tb;

  localparam real CORE_HALF = 0.4;
  localparam real RESET_FALL = 2.052;
  localparam real RESET_WIDTH = 8.0;
  localparam real TIME_LIMIT = 400.0;

  // CLOCK AND RESETS
  // clk_core is high from time 0, so its first rising edge is at 1.1 ns.
  logic  clk = 1'b1;
  logic  core_rst_n = 1'b1;
  logic  lane_rst_n = 1'b1;
  string reset_name = "core";
  int    seed = 0;

  initial begin
    #(1.1 - CORE_HALF);
    forever begin
      clk = 1'b0;
      #(CORE_HALF);
      clk = 1'b1;
      #(CORE_HALF);
    end
  end

  // LANES
  int errors_deep;
  int errors_shallow;
  bit done_deep;
  bit done_shallow;

  rha_lane_late_clock_lane #(
    .EB_DEPTH(48),
    .FIXED_DELAY(2.6)) u_deep (
    .clk(clk),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .errors(errors_deep),
    .done(done_deep));

  rha_lane_late_clock_lane #(
    .EB_DEPTH(24),
    .FIXED_DELAY(7.4)) u_shallow (
    .clk(clk),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .errors(errors_shallow),
    .done(done_shallow));

  // MAIN
  // The lanes start from inconsistent flop values, which the design's
  // assertions would report, so they stay off until the reset ends.
  initial begin
    int errors;
    $assertoff;
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("seed=%d", seed));
    $display("case: %s reset, seed %0d", reset_name, seed);
    errors = 0;
    if (reset_name != "core" && reset_name != "lane") begin
      $error("no reset named %s", reset_name);
      errors++;
    end

    #(RESET_FALL);
    if (reset_name == "lane")
      lane_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    #(RESET_WIDTH);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    $asserton;

    wait (done_deep && done_shallow);
    errors += errors_deep + errors_shallow;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $error("time-out at %0.3f ns with %0d and %0d words delivered at depths 48 and 24",
           $realtime, u_deep.delivered, u_shallow.delivered);
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule

// One lane with a recovered clock of its own, which starts only after the
// reset has ended.
module rha_lane_late_clock_lane #(
  parameter int  EB_DEPTH = 48,
  parameter real FIXED_DELAY = 2.6) (    // first rx_clk edge after the rise, seed 0
  input  logic clk,
  input  logic lane_rst_n,
  input  logic core_rst_n,
  output int   errors,
  output bit   done);

  localparam int  CREDITS = 8;
  localparam int  CODE_WIDTH = $clog2(2 * EB_DEPTH);
  localparam int  CODE_FIRST = (2 ** CODE_WIDTH - 2 * EB_DEPTH) / 2;
  localparam int  INDEX_WIDTH = $clog2(EB_DEPTH);
  localparam int  CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam real RX_PERIOD = 1.6 / 1.0003;
  localparam int  JITTER_PS = 19;
  localparam int  FIRST_WORD = 2;       // on the pins at the third rx_clk edge
  localparam int  HELD_EDGE = 5;        // core edges after the fall until rst_n is low
  localparam int  WORDS = 100;

  typedef logic [CODE_WIDTH-1:0] code_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;

  function automatic code_t to_gray(int value);
    code_t code;
    code = code_t'(value);
    return code ^ (code >> 1);
  endfunction

  function automatic int from_gray(code_t gray);
    code_t value;
    value = gray;
    for (int shift = 1; shift < CODE_WIDTH; shift++)
      value ^= gray >> shift;
    return int'(value);
  endfunction

  // The write side's fill, in its own width.
  function automatic int fill_of(code_t write_gray, code_t read_gray);
    int difference;
    difference = from_gray(write_gray) - from_gray(read_gray);
    if (difference < 0)
      difference += 2 * EB_DEPTH;
    return difference & ((1 << (CODE_WIDTH + 1)) - 1);
  endfunction

  function automatic logic [32:0] pattern(int number);
    logic [15:0] low;
    low = 16'(number);
    return {low[0] ^ low[7], ~low, low};
  endfunction

  task automatic fail(string message);
    errors++;
    $error("depth %0d at %0.3f ns: %s", EB_DEPTH, $realtime, message);
  endtask

  // DEVICE UNDER TEST
  logic        rx_clk = 1'b0;
  logic [32:0] lane_data;
  logic        credit_return = 1'b0;
  logic        word_valid;
  logic [33:0] word;
  logic        rst_n;
  logic        overflow_event;

  rha_lane #(
    .EB_DEPTH(EB_DEPTH),
    .CREDITS(CREDITS)) u_lane (
    .rx_clk(rx_clk),
    .lane_data(lane_data),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .clk(clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .credit_return(credit_return),
    .word_valid(word_valid),
    .word(word),
    .rst_n(rst_n),
    .overflow_event(overflow_event));

  // POWER-UP STATE
  // Every flop of the lane starts from a known value, as in silicon. The
  // reset synchronizer's output shows a release, and the write pointer and
  // the synchronized read pointer are far apart. A four-state start from x
  // would switch off the checks that test rx_rst_n against 1.
  int           seed = 0;
  code_t        power_write;
  index_t       power_index;
  code_t        power_read;
  code_t        power_read_stage1;
  bit           power_running;
  int           power_fill;
  logic [127:0] power_bits;
  logic [33:0]  power_entries [EB_DEPTH];
  bit           power_drawn = 1'b0;
  bit           power_released = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 131 + EB_DEPTH));
    for (int part = 0; part < 4; part++)
      power_bits[32*part +: 32] = $urandom;
    foreach (power_entries[entry])
      power_entries[entry] = {$urandom, $urandom};
    power_read_stage1 = code_t'($urandom);
    if (seed == 0) begin
      power_write = to_gray(CODE_FIRST + 3 * EB_DEPTH / 2);
      power_index = index_t'(EB_DEPTH / 2);
      power_read = to_gray(CODE_FIRST);
      power_running = 1'b1;
    end else begin
      do begin
        power_write = code_t'($urandom);
        power_read = code_t'($urandom);
      end while (fill_of(power_write, power_read) <= EB_DEPTH);
      power_index = index_t'($urandom);
      power_running = $urandom_range(1);
    end
    power_fill = fill_of(power_write, power_read);
    power_drawn = 1'b1;

    force u_lane.u_rx_reset_sync.reset_stage1 = power_bits[0];
    force u_lane.u_rx_reset_sync.reset_stage2 = power_bits[1];
    force u_lane.u_rx_reset_sync.reset_q = 1'b1;
    force u_lane.u_rx_reset_sync.running_q = power_running;
    force u_lane.capture = power_bits[34:2];
    force u_lane.wr_gray = power_write;
    force u_lane.wr_index = power_index;
    force u_lane.u_rd_gray_sync.sync_stage1 = power_read_stage1;
    force u_lane.u_rd_gray_sync.sync_stage2 = power_read;
    force u_lane.dropping = power_bits[35];
    force u_lane.overflow_toggle = power_bits[36];
    force u_lane.u_running_sync.sync_stage1 = power_bits[37];
    force u_lane.u_running_sync.sync_stage2 = power_bits[38];
    force u_lane.lane_rst_q = power_bits[39];
    force u_lane.u_wr_gray_sync.sync_stage1 = power_bits[40 +: CODE_WIDTH];
    force u_lane.u_wr_gray_sync.sync_stage2 = power_bits[48 +: CODE_WIDTH];
    force u_lane.rd_gray = power_bits[56 +: CODE_WIDTH];
    force u_lane.rd_index = power_bits[64 +: INDEX_WIDTH];
    force u_lane.credits = power_bits[72 +: CREDIT_WIDTH];
    force u_lane.word_valid = power_bits[76];
    force u_lane.word = power_bits[110:77];
    force u_lane.u_overflow_sync.sync_stage1 = power_bits[111];
    force u_lane.u_overflow_sync.sync_stage2 = power_bits[112];
    force u_lane.overflow_seen = power_bits[113];
    force u_lane.overflow_event = power_bits[114];

    // A released variable keeps its forced value until the next assignment.
    #0.01;
    release u_lane.u_rx_reset_sync.reset_stage1;
    release u_lane.u_rx_reset_sync.reset_stage2;
    release u_lane.u_rx_reset_sync.reset_q;
    release u_lane.u_rx_reset_sync.running_q;
    release u_lane.capture;
    release u_lane.wr_gray;
    release u_lane.wr_index;
    release u_lane.u_rd_gray_sync.sync_stage1;
    release u_lane.u_rd_gray_sync.sync_stage2;
    release u_lane.dropping;
    release u_lane.overflow_toggle;
    release u_lane.u_running_sync.sync_stage1;
    release u_lane.u_running_sync.sync_stage2;
    release u_lane.lane_rst_q;
    release u_lane.u_wr_gray_sync.sync_stage1;
    release u_lane.u_wr_gray_sync.sync_stage2;
    release u_lane.rd_gray;
    release u_lane.rd_index;
    release u_lane.credits;
    release u_lane.word_valid;
    release u_lane.word;
    release u_lane.u_overflow_sync.sync_stage1;
    release u_lane.u_overflow_sync.sync_stage2;
    release u_lane.overflow_seen;
    release u_lane.overflow_event;
    power_released = 1'b1;

    #0.01;
    if (u_lane.u_rx_reset_sync.reset_q !== 1'b1 || u_lane.rx_rst_n !== 1'b1)
      fail("the reset synchronizer's output did not take its power-up release");
    if (u_lane.wr_gray !== power_write || u_lane.wr_index !== power_index
        || u_lane.rd_gray_sync !== power_read)
      fail("the pointers did not take their power-up values");
    if (u_lane.fill !== (CODE_WIDTH + 1)'(power_fill))
      fail($sformatf("the lane's fill is %0d at power-up, the bench expected %0d", u_lane.fill, power_fill));
    if ($isunknown({u_lane.credits, u_lane.rd_gray, u_lane.lane_rst_q, u_lane.word, u_lane.capture}))
      fail("a core-side flop did not take its power-up value");
    $display("depth %0d: power-up write code %0d, read code %0d, fill %0d",
             EB_DEPTH, from_gray(power_write), from_gray(power_read), power_fill);
  end

  // BUFFER ENTRIES AT POWER-UP
  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_power
    initial begin
      wait (power_drawn);
      force u_lane.g_entry[entry].value = power_entries[entry];
      wait (power_released);
      release u_lane.g_entry[entry].value;
    end
  end

  // RECOVERED CLOCK AND LINK
  // rx_clk has no edge until the reset is over. The link changes the pins
  // 0.4 ns after each rising edge, and the pins at edge N hold word N - 1.
  int  rx_edges = 0;
  int  link_sequence = 0;
  real released_at;
  real first_edge_at;

  initial begin
    real start_delay;
    real edge_at;
    int  jitter_ps;
    lane_data = pattern(0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 137 + EB_DEPTH + 1));
    start_delay = seed == 0 ? FIXED_DELAY : 2.6 + 0.001 * $urandom_range(4800);

    wait (lane_rst_n === 1'b0 || core_rst_n === 1'b0);
    wait (lane_rst_n === 1'b1 && core_rst_n === 1'b1);
    released_at = $realtime;
    first_edge_at = released_at + start_delay;

    forever begin
      edge_at = first_edge_at + rx_edges * RX_PERIOD;
      if (seed != 0 && rx_edges > 0) begin
        jitter_ps = $urandom_range(2 * JITTER_PS);
        edge_at += 0.001 * (jitter_ps - JITTER_PS);
      end
      #(edge_at - $realtime);
      if (rx_edges == 0)
        check_first_edge();
      rx_clk = 1'b1;
      rx_edges++;
      #0.1;
      check_write_side();
      #0.3;
      link_sequence++;
      lane_data = pattern(link_sequence);
      #(RX_PERIOD / 2.0 - 0.4);
      rx_clk = 1'b0;
    end
  end

  // The power-up pointers must still stand at the first edge, with the
  // output flop's stale release and the running flag cleared.
  task automatic check_first_edge();
    if (u_lane.rx_rst_n !== 1'b1 || u_lane.rx_running !== 1'b0)
      fail($sformatf("rx_rst_n %b and rx_running %b before the first rx_clk edge, not 1 and 0",
                     u_lane.rx_rst_n, u_lane.rx_running));
    if (u_lane.fill !== (CODE_WIDTH + 1)'(power_fill))
      fail($sformatf("fill %0d before the first rx_clk edge, not the power-up %0d", u_lane.fill, power_fill));
    $display("depth %0d: first rx_clk edge %0.3f ns after the rise, rx_rst_n %b, rx_running %b, fill %0d",
             EB_DEPTH, $realtime - released_at, u_lane.rx_rst_n, u_lane.rx_running, u_lane.fill);
  endtask

  // The write side is in reset at the second and third edges and writes
  // from the fourth.
  task automatic check_write_side();
    if (rx_edges == 2 || rx_edges == 3) begin
      if (u_lane.wr_gray !== to_gray(CODE_FIRST) || u_lane.wr_index !== '0 || u_lane.dropping !== 1'b0)
        fail($sformatf("write pointer %h, index %0d after rx_clk edge %0d, not cleared",
                       u_lane.wr_gray, u_lane.wr_index, rx_edges));
    end else if (rx_edges == 4) begin
      if (u_lane.wr_gray !== to_gray(CODE_FIRST + 1) || u_lane.wr_index !== index_t'(1))
        fail($sformatf("write pointer %h, index %0d after rx_clk edge 4, no first write",
                       u_lane.wr_gray, u_lane.wr_index));
    end
  endtask

  // CORE SIDE
  // The bench stands for the aligner and returns one credit a cycle for the
  // words it has taken.
  int   core_edges = 0;
  bit   reset_seen = 1'b0;
  int   delivered = 0;
  int   returned = 0;
  int   releases = 0;
  int   last_sequence = 0;
  logic previous_rst_n = 1'b0;
  real  release_delay;

  task automatic check_word(logic [33:0] value);
    int received;
    received = int'(value[15:0]);
    if (value[32:0] !== pattern(received))
      fail($sformatf("lane delivered %h, which the link never sent", value));
    else if (value[33] !== 1'b0)
      fail($sformatf("loss mark on word %0d", received));
    else if (delivered == 0 && received != FIRST_WORD)
      fail($sformatf("first word %0d, not %0d, the word on the pins at the third rx_clk edge",
                     received, FIRST_WORD));
    else if (delivered > 0 && received != last_sequence + 1)
      fail($sformatf("word %0d after %0d", received, last_sequence));
    last_sequence = received;
    delivered++;
  endtask

  always @(posedge clk) begin
    if (lane_rst_n === 1'b0 || core_rst_n === 1'b0)
      reset_seen = 1'b1;
    if (reset_seen)
      core_edges++;

    if (core_edges >= HELD_EDGE && !done) begin
      if (rst_n === 1'b1 && previous_rst_n !== 1'b1) begin
        releases++;
        if (rx_edges < 4)
          fail($sformatf("core side out of reset after %0d rx_clk edges", rx_edges));
      end
      previous_rst_n = rst_n;

      if (rst_n !== 1'b1) begin
        if (rst_n !== 1'b0)
          fail("unknown rst_n");
        if (word_valid !== 1'b0)
          fail("word_valid not low while the core side is in reset");
        if (releases > 0)
          fail("core side back in reset");
        credit_return <= 1'b0;
      end else begin
        if ($isunknown({word_valid, overflow_event}))
          fail("unknown control output");
        if (overflow_event === 1'b1)
          fail("overflow event after the reset");
        if (word_valid === 1'b1)
          check_word(word);
        if (returned < delivered) begin
          credit_return <= 1'b1;
          returned++;
        end else begin
          credit_return <= 1'b0;
        end
        if (delivered >= WORDS) begin
          if (releases != 1)
            fail($sformatf("core side left reset %0d times", releases));
          $display("depth %0d: %0d words from word %0d, core side out of reset %0.3f ns after the first rx_clk edge",
                   EB_DEPTH, delivered, FIRST_WORD, release_delay);
          credit_return <= 1'b0;
          done = 1'b1;
        end
      end
    end
  end

  always @(posedge rst_n)
    if (core_edges >= HELD_EDGE)
      release_delay = $realtime - first_edge_at;

endmodule
