// Self-checking top-level testbench of Mannheim-RHA, driven by the cases in tests/cases.
`timescale 1ns / 1ps

module rha_tb;

  localparam int SETUP_DEPTH = 32;
  localparam int STREAM_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int EVENT_DEPTH = 64;
  localparam real NOMINAL_WORD_NS = 1000.0 / 531.25;
  localparam real LAUNCH_NS = 0.3;           // lane data change after its rxclk edge
  localparam real READY_NS = 0.05;           // res_ready change after the clk_core edge
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] MARKER = 32'hB5A3_C01E;
  localparam logic [31:0] IDLE = 32'h1D1E_0000;

  // EXPECTED RECORD CLASSES AND STATUS MODES
  localparam logic [1:0] EXACT = 2'd0;
  localparam logic [1:0] DROPPABLE = 2'd1;
  localparam logic [1:0] LOOSE = 2'd2;
  localparam logic [1:0] MODE_ABSOLUTE = 2'd0;
  localparam logic [1:0] MODE_IGNORE = 2'd1;
  localparam logic [1:0] MODE_AT_LEAST = 2'd2;
  localparam logic [1:0] MODE_EQUAL = 2'd3;

  // EVENTS
  localparam logic [7:0] EVENT_RESET = 8'd1;
  localparam logic [7:0] EVENT_CLOCK_STOP = 8'd2;
  localparam logic [7:0] EVENT_CLOCK_PPM = 8'd3;
  localparam logic [7:0] EVENT_READY_LOW = 8'd4;
  localparam logic [7:0] EVENT_READY_RATE = 8'd5;
  localparam logic [7:0] ALIGN_CORE = 8'd1;
  localparam logic [7:0] ALIGN_LANE = 8'd2;

  // DESIGN PORTS
  logic clk_core = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] rxclk = '0;
  logic [3:0] lane_rst_n = '0;
  logic [32:0] lane_data [4];
  logic [127:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  rha dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .rxclk0      (rxclk[0]),
    .rxclk1      (rxclk[1]),
    .rxclk2      (rxclk[2]),
    .rxclk3      (rxclk[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CASE FILES
  string test = "";
  logic [31:0] setup [SETUP_DEPTH];
  logic [159:0] stream [STREAM_DEPTH];
  logic [287:0] expected [EXPECTED_DEPTH];
  logic [127:0] events [EVENT_DEPTH];
  int stream_count;
  int functional_count;                     // stream entries before the scan clock phase
  int expected_count;
  int functional_expected;
  int event_count;
  bit loaded = 1'b0;
  real core_period_ns = 0.941;

  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "setup.hex"}, setup);
    stream_count = setup[0];
    expected_count = setup[1];
    event_count = setup[2];
    if (stream_count < 1 || stream_count > STREAM_DEPTH || expected_count > EXPECTED_DEPTH
        || event_count > EVENT_DEPTH) begin
      $display("BENCH FAIL: case %s has sizes %0d %0d %0d beyond the bench", test,
               stream_count, expected_count, event_count);
      $finish;
    end
    $readmemh({folder, "stream.hex"}, stream);
    if (expected_count > 0)
      $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "events.hex"}, events);
    void'($urandom(setup[3]));
    functional_count = stream_count;
    for (int entry = 0; entry < stream_count; entry++)
      if (stream[entry][155]) begin
        functional_count = entry;
        break;
      end
    functional_expected = functional_count < stream_count ? int'(setup[23]) : expected_count;
    $display("case %s: %0d stream entries, %0d expected records, %0d events, clk_core %0.4f ns",
             test, stream_count, expected_count, event_count, core_period_ns);
    loaded = 1'b1;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  initial begin
    wait (loaded);
    #(real'(setup[21]));
    fail($sformatf("watchdog after %0d ns", setup[21]));
    $display("BENCH FAIL");
    $finish;
  end

  // CORE CLOCK
  initial begin
    real edge_ns;
    wait (loaded);
    edge_ns = 0.0;
    forever begin
      edge_ns += core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
    end
  end

  // RESETS AT THE START
  initial begin
    wait (loaded);
    fork
      begin
        #(real'(setup[19]) / 1000.0);
        lane_rst_n = 4'hF;
      end
      begin
        #(real'(setup[18]) / 1000.0);
        core_rst_n = 1'b1;
      end
    join
  end

  // LANES
  real lane_period_ns [4];
  real lane_stop_until_ns [4];
  int lane_words [4] = '{default: -1};      // stream index launched last
  bit lane_done [4] = '{default: 1'b0};
  bit scan_phase = 1'b0;
  real probe_capture_ns [4];
  real probe_period_ns [4];
  bit probe_armed [4] = '{default: 1'b0};
  bit probe_pending [4] = '{default: 1'b0};
  logic [15:0] probe_ident;
  real window_start_ns = -1.0;
  real window_end_ns = -1.0;
  int window_records = 0;
  bit window_open = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    initial begin
      real edge_ns;
      real jitter_ns;
      int ticks;
      int start_tick;
      int entry;
      int repeats;
      logic [159:0] slot;
      logic [32:0] word;
      int after;

      wait (loaded);
      lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + real'($signed(setup[4 + lane])) * 1.0e-6);
      lane_stop_until_ns[lane] = 0.0;
      lane_data[lane] = {1'b1, IDLE};
      edge_ns = real'(setup[8 + lane]) / 1000.0 + 1.0;
      ticks = 0;
      start_tick = -1;
      entry = 0;
      repeats = 0;
      after = 0;

      forever begin
        jitter_ns = 0.0;
        if (setup[16] != 0)
          jitter_ns = (real'($urandom_range(2 * setup[16])) - real'(setup[16])) / 1000.0;
        #(edge_ns + jitter_ns - $realtime);
        if ($realtime >= lane_stop_until_ns[lane])
          rxclk[lane] = 1'b1;
        ticks++;

        // capture edge of a probed word
        if (probe_pending[lane]) begin
          probe_pending[lane] = 1'b0;
          probe_capture_ns[lane] = $realtime;
          probe_period_ns[lane] = lane_period_ns[lane];
          probe_armed[lane] = 1'b1;
        end

        // word for this edge
        word = {1'b1, IDLE};
        if (start_tick < 0 && $realtime * 1000.0 >= real'(setup[20]))
          start_tick = ticks + int'(setup[12 + lane]);
        if (start_tick >= 0 && ticks >= start_tick) begin
          if (entry < functional_count) begin
            if (repeats == 0) begin
              slot = stream[entry];
              repeats = int'(slot[151:132]);
            end
            word = slot[33 * lane +: 33];
            lane_words[lane]++;
            if (slot[152]) begin
              probe_pending[lane] = 1'b1;
              if (lane == 1)
                probe_ident = word[31:16];
            end
            if (lane == 0) begin
              if (slot[153] && window_start_ns < 0.0) begin
                window_start_ns = $realtime;
                window_open = 1'b1;
              end
              if (slot[154] && window_open) begin
                window_end_ns = $realtime;
                window_open = 1'b0;
              end
              if (window_open && !word[32])
                window_records++;
            end
            slot[152] = 1'b0;
            slot[153] = 1'b0;
            slot[154] = 1'b0;
            repeats--;
            if (repeats == 0)
              entry++;
          end else begin
            lane_done[lane] = 1'b1;
            after++;
            if (after % 1024 == 0)
              word = {1'b1, MARKER};
          end
        end

        #(LAUNCH_NS);
        if (!scan_phase)
          lane_data[lane] = word;
        #(lane_period_ns[lane] / 2.0 - LAUNCH_NS);
        rxclk[lane] = 1'b0;
        edge_ns += lane_period_ns[lane];
      end
    end
  end

  // PORT CLOCK
  // The port is timed by the design's own clock root, which test_mode switches to scan_clk.
  logic port_clock;

  assign port_clock = test_mode ? scan_clk : clk_core;

  // RESULT PORT READY
  int ready_rate;
  real ready_low_until_ns = 0.0;

  initial begin
    wait (loaded);
    ready_rate = int'(setup[17]);
    forever begin
      @(posedge port_clock);
      #(READY_NS);
      res_ready = $realtime >= ready_low_until_ns && $urandom_range(999) < ready_rate;
    end
  end

  // EVENTS
  int core_resets = 0;

  task automatic lane_edge(logic [3:0] target);
    if (target[0])
      @(posedge rxclk[0]);
    else if (target[1])
      @(posedge rxclk[1]);
    else if (target[2])
      @(posedge rxclk[2]);
    else
      @(posedge rxclk[3]);
  endtask

  task automatic run_event(int number);
    logic [7:0] kind;
    logic [7:0] target;
    logic [7:0] align;
    real offset_ns;
    int parameter_value;
    kind = events[number][127:120];
    target = events[number][119:112];
    align = events[number][111:104];
    offset_ns = real'(events[number][63:32]) / 1000.0;
    parameter_value = $signed(events[number][31:0]);

    if (align == ALIGN_CORE)
      @(posedge clk_core);
    else if (align == ALIGN_LANE)
      lane_edge(target[3:0]);
    #(offset_ns);

    case (kind)
      EVENT_RESET: begin
        lane_rst_n = lane_rst_n & ~target[3:0];
        if (target[4]) begin
          core_rst_n = 1'b0;
          core_resets++;
        end
        #(real'(parameter_value) / 1000.0);
        lane_rst_n = lane_rst_n | target[3:0];
        if (target[4])
          core_rst_n = 1'b1;
      end
      EVENT_CLOCK_STOP: begin
        for (int lane = 0; lane < 4; lane++)
          if (target[lane])
            lane_stop_until_ns[lane] = $realtime + real'(parameter_value) / 1000.0;
      end
      EVENT_CLOCK_PPM: begin
        for (int lane = 0; lane < 4; lane++)
          if (target[lane])
            lane_period_ns[lane] = NOMINAL_WORD_NS / (1.0 + real'(parameter_value) * 1.0e-6);
      end
      EVENT_READY_LOW:
        ready_low_until_ns = $realtime + real'(parameter_value) / 1000.0;
      EVENT_READY_RATE:
        ready_rate = parameter_value;
      default: ;
    endcase
  endtask

  initial begin
    wait (loaded);
    for (int number = 0; number < event_count; number++) begin
      wait (lane_words[0] >= int'(events[number][95:64]));
      fork
        automatic int current = number;
        run_event(current);
      join_none
    end
  end

  // SCOREBOARD
  int pointer = 0;
  int skipped = 0;
  int received = 0;
  int latency_worst = -1;
  logic [15:0] previous [6];
  real last_transfer_ns = 0.0;

  function automatic logic [15:0] tag_check(logic [15:0] ident, logic [2:0] bank, logic [9:0] row);
    logic [15:0] spread;
    spread = ident * 16'h9E37;
    return {3'b000, bank, row} ^ spread ^ 16'hA5C3;
  endfunction

  function automatic logic [15:0] record_ident(logic [127:0] record);
    return record[1:0] == 2'b01 ? record[63:48] : record[31:16];
  endfunction

  function automatic int status_field(logic [127:0] record, int place);
    case (place)
      0: return int'(record[39:32]);
      1: return int'(record[47:40]);
      2: return int'(record[55:48]);
      3: return int'(record[63:56]);
      4: return int'(record[71:64]);
      default: return int'(record[87:72]);
    endcase
  endfunction

  function automatic string describe(logic [127:0] record);
    if (record[1:0] == 2'b01)
      return $sformatf("correlation id %0d bank %0d row %0d physical %0d flags %b counts %0d %0d %0d %0d",
                       record[63:48], record[4:2], record[14:5], record[24:15], record[28:25],
                       record[79:64], record[95:80], record[111:96], record[127:112]);
    if (record[1:0] == 2'b10)
      return $sformatf("status id %0d bank %0d overflow %0d %0d %0d %0d lock losses %0d dropped %0d",
                       record[31:16], record[4:2], record[39:32], record[47:40], record[55:48],
                       record[63:56], record[71:64], record[87:72]);
    return $sformatf("record of type %b: %h", record[1:0], record);
  endfunction

  task automatic check_correlation(logic [127:0] record, logic [31:0] control);
    logic [15:0] count;
    int physical;
    int neighbor;
    if (record[31:29] != 3'b000)
      fail($sformatf("bits 31:29 not zero: %s", describe(record)));
    if (record[28:25] == 4'b0000)
      fail($sformatf("correlation record without a flag: %s", describe(record)));
    if (record[47:32] != tag_check(record[63:48], record[4:2], record[14:5]))
      fail($sformatf("fail tag does not belong to this bank and row (misassembled): %s",
                     describe(record)));
    physical = int'(record[24:15]);
    for (int place = 0; place < 4; place++) begin
      count = record[64 + 16 * place +: 16];
      neighbor = physical + (place < 2 ? place - 2 : place - 1);
      if ((neighbor < 0 || neighbor > 1023) && (count != 0 || record[25 + place]))
        fail($sformatf("neighbor %0d outside the bank is not zero: %s", neighbor, describe(record)));
      if (control[2] && record[25 + place] != (count > control[18:3]))
        fail($sformatf("flag %0d disagrees with threshold %0d: %s", place, control[18:3],
                       describe(record)));
    end
  endtask

  task automatic check_status(logic [127:0] record, logic [127:0] want, logic [31:0] control);
    int actual;
    int base;
    int delta;
    int largest;
    logic [1:0] mode;
    for (int place = 0; place < 6; place++) begin
      actual = status_field(record, place);
      delta = status_field(want, place);
      mode = control[20 + 2 * place +: 2];
      largest = place == 5 ? 65535 : 255;
      base = place == 5 ? skipped : int'(previous[place]);
      if (base + delta < largest)
        largest = base + delta;
      case (mode)
        MODE_ABSOLUTE:
          if (actual != delta)
            fail($sformatf("status field %0d is %0d, expected %0d: %s", place, actual, delta,
                           describe(record)));
        MODE_AT_LEAST:
          if (actual < largest)
            fail($sformatf("status field %0d is %0d, expected at least %0d: %s", place, actual,
                           largest, describe(record)));
        MODE_EQUAL:
          if (actual != largest)
            fail($sformatf("status field %0d is %0d, expected %0d: %s", place, actual, largest,
                           describe(record)));
        default: ;
      endcase
    end
    if (control[1:0] == EXACT)
      for (int place = 0; place < 5; place++)
        previous[place] = 16'(status_field(record, place));
  endtask

  task automatic take(logic [127:0] record);
    logic [15:0] ident;
    logic [287:0] entry;
    int found;
    received++;
    if (record[1:0] != 2'b01 && record[1:0] != 2'b10) begin
      fail($sformatf("result of wrong type: %s", describe(record)));
      return;
    end
    if (record[1:0] == 2'b01)
      check_correlation(record, 32'd0);
    ident = record_ident(record);

    // find the record; entries passed on the way must be allowed to be missing
    found = -1;
    for (int look = pointer; look < expected_count; look++) begin
      entry = expected[look];
      if (entry[1:0] == record[1:0] && record_ident(entry[127:0]) == ident) begin
        found = look;
        break;
      end
    end
    if (found < 0) begin
      entry = expected[pointer];
      fail($sformatf("unexpected %s; next expected %s", describe(record),
                     pointer < expected_count ? describe(entry[127:0]) : "nothing"));
      return;
    end
    for (int look = pointer; look < found; look++) begin
      entry = expected[look];
      if (entry[257:256] == DROPPABLE)
        skipped++;
      else if (entry[257:256] == EXACT)
        fail($sformatf("record %0d is missing before id %0d: %s", look, ident,
                       describe(entry[127:0])));
    end
    pointer = found + 1;

    entry = expected[found];
    if ((record & entry[255:128]) != (entry[127:0] & entry[255:128]))
      fail($sformatf("record %0d differs: got %s, expected %s", found, describe(record),
                     describe(entry[127:0])));
    if (record[1:0] == 2'b01 && entry[257:256] == LOOSE)
      check_correlation(record, entry[287:256]);
    if (record[1:0] == 2'b10) begin
      $display("%0.3f ns: %s", $realtime, describe(record));
      check_status(record, entry[127:0], entry[287:256]);
    end

    if (record[1:0] == 2'b01 && ident == probe_ident && probe_armed[0] && probe_armed[1]
        && probe_armed[2] && probe_armed[3])
      measure_latency();
  endtask

  // LATENCY
  real valid_since_ns = 0.0;
  real previous_edge_ns = 0.0;

  // An isolated fail capture reaches the port 11 core cycles after the core side reads it
  // from the lane buffers (interface, Throughput and latency), so res_valid rises on the tenth
  // clk_core edge after that read. Before the read the pins add one rxclk period to write the
  // buffer entry, up to one core cycle to the first clk_core edge after the write, and two
  // edges for the pointer synchronizer and the read. The queue path adds at least two cycles.
  // With test_mode high every domain runs on scan_clk, so the same count gives exactly 14 whole
  // scan_clk cycles, plus the words that each lane buffer brought over from the functional
  // clocks. One clock on both sides of a buffer never drains them, and the skew limit keeps
  // them to 8.
  task automatic measure_latency();
    real arrival_ns;
    real bound_ns;
    real cycle_ns;
    real cycles_real;
    int last;
    int cycles;
    last = 0;
    for (int lane = 1; lane < 4; lane++)
      if (probe_capture_ns[lane] > probe_capture_ns[last])
        last = lane;
    arrival_ns = probe_capture_ns[last];
    cycle_ns = scan_phase ? SCAN_PERIOD_NS : core_period_ns;
    bound_ns = probe_period_ns[last] + 13.0 * cycle_ns;
    cycles_real = (valid_since_ns - arrival_ns) / cycle_ns;
    if (scan_phase)
      $display("fail capture %0d: res_valid %0.3f scan_clk cycles after the lane words' capture edge",
               probe_ident, cycles_real);
    else
      $display("fail capture %0d: res_valid %0.3f core cycles after the last lane's capture edge",
               probe_ident, cycles_real);
    if (scan_phase) begin
      cycles = int'($floor(cycles_real + 0.5));
      if (cycles_real - real'(cycles) > 0.001 || real'(cycles) - cycles_real > 0.001
          || cycles < 14 || cycles > 14 + 8)
        fail($sformatf("fail capture %0d reached the port %0.3f scan_clk cycles after its lane words, expected 14 to 22 whole cycles",
                       probe_ident, cycles_real));
    end else begin
      bound_ns += 2.0 * real'(setup[16]) / 1000.0 + 0.002;
      cycles = int'($ceil(cycles_real - 0.01));
      if (cycles > latency_worst)
        latency_worst = cycles;
      if (valid_since_ns - arrival_ns > bound_ns)
        fail($sformatf("fail capture %0d reached the port %0.3f ns after its last lane word, bound %0.3f ns",
                       probe_ident, valid_since_ns - arrival_ns, bound_ns));
    end
    for (int lane = 0; lane < 4; lane++)
      probe_armed[lane] = 1'b0;
  endtask

  // PORT CHECKS
  bit started = 1'b0;
  bit holding = 1'b0;
  logic [127:0] held_data;
  int reset_edges = 0;

  always @(posedge port_clock) begin
    if (!core_rst_n) begin
      reset_edges++;
      holding = 1'b0;
      if (reset_edges == 1) begin
        skipped = 0;
        for (int place = 0; place < 6; place++)
          previous[place] = '0;
      end
    end else begin
      reset_edges = 0;
      started = 1'b1;
    end

    if (started && $isunknown(res_valid))
      fail("res_valid is unknown");
    else if (!core_rst_n && reset_edges > 3 && res_valid)
      fail("res_valid high while the core is in reset");

    if (started && res_valid === 1'b1 && !holding)
      valid_since_ns = previous_edge_ns;
    if (holding && core_rst_n) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell while res_ready was low");
      else if (res_data !== held_data)
        fail("res_data changed while res_ready was low");
    end

    if (started && res_valid === 1'b1 && res_ready) begin
      if ($isunknown(res_data))
        fail($sformatf("res_data has unknown bits: %h", res_data));
      take(res_data);
      last_transfer_ns = $realtime;
    end
    holding = started && res_valid === 1'b1 && !res_ready && core_rst_n;
    held_data = res_data;
    previous_edge_ns = $realtime;
  end

  // SCAN CLOCK PHASE
  // test_mode rises while clk_core and scan_clk are both low, so no clock root sees a false
  // edge. From then on every domain must run on scan_clk alone while clk_core and the rxclks
  // go on at their own rates, so res_valid and res_data may change only on a scan_clk edge.
  real scan_edge_ns = -1.0;
  int scan_changes = 0;

  always @(posedge scan_clk)
    scan_edge_ns = $realtime;

  always @(res_valid or res_data)
    if (test_mode) begin
      scan_changes++;
      if ($realtime - scan_edge_ns > 0.001)
        fail($sformatf("result port changed %0.3f ns after the last scan_clk edge with test_mode high",
                       $realtime - scan_edge_ns));
    end

  task automatic run_scan_phase();
    logic [159:0] slot;
    int repeats;
    bit probe_next;

    @(negedge clk_core);
    scan_phase = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = {1'b1, IDLE};
    #(0.1);
    test_mode = 1'b1;
    fork
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = ~scan_clk;
      end
    join_none

    // every lane sends the same slot on each scan_clk edge
    probe_next = 1'b0;
    for (int entry = functional_count; entry < stream_count; entry++) begin
      slot = stream[entry];
      repeats = int'(slot[151:132]);
      for (int count = 0; count < repeats; count++) begin
        @(posedge scan_clk);
        if (probe_next) begin
          for (int lane = 0; lane < 4; lane++) begin
            probe_capture_ns[lane] = $realtime;
            probe_period_ns[lane] = SCAN_PERIOD_NS;
            probe_armed[lane] = 1'b1;
          end
          probe_next = 1'b0;
        end
        if (slot[152] && count == 0) begin
          probe_next = 1'b1;
          probe_ident = slot[33 +: 32] >> 16;
        end
        #(LAUNCH_NS);
        for (int lane = 0; lane < 4; lane++)
          lane_data[lane] = slot[33 * lane +: 33];
      end
    end
    @(posedge scan_clk);
    #(LAUNCH_NS);
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] = {1'b1, IDLE};

    last_transfer_ns = $realtime;
    while ($realtime - last_transfer_ns < 40.0 * SCAN_PERIOD_NS || res_valid === 1'b1)
      @(posedge scan_clk);
    if (scan_changes == 0)
      fail("the result port never changed with test_mode high");
  endtask

  // END OF RUN
  task automatic check_arrived(int last);
    logic [287:0] entry;
    for (int look = pointer; look < last; look++) begin
      entry = expected[look];
      if (entry[257:256] == EXACT)
        fail($sformatf("record %0d never arrived: %s", look, describe(entry[127:0])));
      else if (entry[257:256] == DROPPABLE)
        skipped++;
    end
    if (pointer < last)
      pointer = last;
  endtask

  initial begin
    real quiet_ns;
    int records_per_us;
    wait (loaded);
    wait (lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]);
    last_transfer_ns = $realtime;
    quiet_ns = 400.0 * core_period_ns;
    while ($realtime - last_transfer_ns < quiet_ns || res_valid === 1'b1)
      @(posedge clk_core);
    check_arrived(functional_expected);

    if (functional_count < stream_count) begin
      run_scan_phase();
      check_arrived(expected_count);
    end

    $display("received %0d records, %0d dropped records skipped, %0d core resets", received,
             skipped, core_resets);
    if (setup[22][0]) begin
      if (window_end_ns <= window_start_ns) begin
        fail("throughput window never closed");
      end else begin
        records_per_us = int'($floor(real'(window_records) * 1000.0 / (window_end_ns - window_start_ns)));
        $display("throughput window: %0d records in %0.1f ns", window_records,
                 window_end_ns - window_start_ns);
        $display("FIGURE records_per_us %0d", records_per_us);
      end
    end
    if (setup[22][1]) begin
      if (latency_worst < 0)
        fail("no latency probe was measured");
      else
        $display("FIGURE fail_latency_core_cycles %0d", latency_worst);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
