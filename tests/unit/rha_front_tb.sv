// Unit testbench for the four lanes and the aligner, with a record sink.
module rha_front_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int EB_DEPTH = 32;

  localparam int SKID_DEPTH = 8;
  localparam logic [31:0] MARKER = 32'hB5A3_C01E;
  localparam int SLOTS = 1 << 17;
  localparam real RX_NOMINAL = 1882.353;
  localparam int RESET_WIDTH = 8000;
  localparam int RELOCK_TIMEOUT = 40000000;

  localparam byte RECORD = 0;
  localparam byte IDLE = 1;
  localparam byte MARK = 2;

  // TRANSMITTER SCHEDULE
  byte kind [SLOTS];
  int corrupt_lane [SLOTS];
  bit corrupt_as_record [SLOTS];
  int ahead [4];
  real phase [4];
  real rx_period;
  int ppm;
  bit [3:0] rx_stopped;
  string fault;                         // a fault to inject, to see the checks fail

  function automatic int marker_gap();
    if ($urandom_range(0, 9) == 0) begin
      return 2048;
    end
    return $urandom_range(64, 256);
  endfunction

  initial begin
    int next_marker;
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 300;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    rx_period = RX_NOMINAL / (1.0 + ppm * 1.0e-6);
    next_marker = $urandom_range(20, 60);
    for (int slot = 0; slot < SLOTS; slot++) begin
      corrupt_lane[slot] = -1;
      corrupt_as_record[slot] = 1'b0;
      if (slot == next_marker) begin
        kind[slot] = MARK;
        next_marker = slot + marker_gap();
      end else if ($urandom_range(0, 15) == 0) begin
        kind[slot] = IDLE;
      end else begin
        kind[slot] = RECORD;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = $urandom_range(0, 8);
      phase[lane] = 1000.0 + $urandom_range(0, 1881);
    end
    ahead[$urandom_range(0, 3)] = 0;
    ahead[$urandom_range(0, 3)] = 8;
    rx_stopped = '0;
    $display("ppm %0d, rx period %0.3f ps, words ahead %0d %0d %0d %0d", ppm, rx_period,
             ahead[0], ahead[1], ahead[2], ahead[3]);
  end

  function automatic logic [32:0] lane_word(int lane, int slot);
    if (kind[slot] == MARK && corrupt_lane[slot] != lane) begin
      return {1'b1, MARKER};
    end
    if (kind[slot] == MARK) begin
      return {!corrupt_as_record[slot], 2'(lane), 30'(slot)};
    end
    return {kind[slot] == IDLE, 2'(lane), 30'(slot)};
  endfunction

  function automatic bit is_marker_on(int lane, int slot);
    return kind[slot] == MARK && corrupt_lane[slot] != lane;
  endfunction

  function automatic bit is_marker_group(int slot);
    return kind[slot] == MARK && corrupt_lane[slot] < 0;
  endfunction

  // CLOCKS
  logic clk;
  logic [3:0] rx_clk;
  logic [3:0][32:0] lane_data;
  int tx_slot [4];
  int release_edges [4];                // rising edges since a reset release, or -1
  int first_slot [4];                   // slot on the pins at the third of them

  initial begin
    clk = 1'b0;
    forever begin
      #470;
      clk = 1'b1;
      #471;
      clk = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx
    logic clock;
    logic [32:0] data;

    initial begin
      longint edge_count;
      real rise;
      clock = 1'b0;
      data = '0;
      edge_count = 0;
      release_edges[lane] = -1;
      tx_slot[lane] = 0;
      #10;
      forever begin
        rise = phase[lane] + edge_count * rx_period + ($urandom_range(0, 60) - 30.0);
        if (rise > $realtime) begin
          #(rise - $realtime);
        end
        if (!rx_stopped[lane]) begin
          clock = 1'b1;
          if (release_edges[lane] >= 0) begin
            release_edges[lane]++;
          end
          if (release_edges[lane] == 3) begin
            first_slot[lane] = tx_slot[lane];
            release_edges[lane] = -1;
          end
        end
        tx_slot[lane] = int'(edge_count) + ahead[lane];
        #400;
        data = lane_word(lane, tx_slot[lane]);
        #(rx_period / 2.0 - 400.0);
        clock = 1'b0;
        edge_count++;
      end
    end

    assign rx_clk[lane] = clock;
    assign lane_data[lane] = data;
  end

  // DEVICE UNDER TEST
  logic core_rst_n;
  logic [3:0] lane_rst_n;
  logic [3:0] core_lane_rst_n;
  logic [3:0] word_valid;
  logic [3:0][33:0] word;
  logic [3:0] credit_return;
  logic [3:0] overflow_event;
  logic rec_valid;
  logic [127:0] rec_data;
  logic rec_ready;
  logic lock_loss;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rha_lane #(
      .EB_DEPTH(EB_DEPTH),
      .CREDITS(SKID_DEPTH)) u_lane (
      .rx_clk(rx_clk[lane]),
      .lane_data(lane_data[lane]),
      .lane_rst_n(lane_rst_n[lane]),
      .core_rst_n(core_rst_n),
      .clk(clk),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .credit_return(credit_return[lane]),
      .word_valid(word_valid[lane]),
      .word(word[lane]),
      .rst_n(core_lane_rst_n[lane]),
      .overflow_event(overflow_event[lane]));
  end

  logic align_rst_n;
  logic align_running;

  rha_reset_sync u_reset_sync_core (
    .clk(clk),
    .arst_n(core_rst_n),
    .test_mode(1'b0),
    .rst_n(align_rst_n),
    .running(align_running));

  rha_align #(
    .SKID_DEPTH(SKID_DEPTH)) u_align (
    .clk(clk),
    .rst_n(align_rst_n),
    .scan_en(1'b0),
    .lane_rst_n(core_lane_rst_n),
    .word_valid(word_valid),
    .word(word),
    .credit_return(credit_return),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .lock_loss(lock_loss));

  // RECORD SINK
  int sink_mode;                        // 0 always ready, 1 random, 2 stalled

  always @(posedge clk) begin
    case (sink_mode)
      0: rec_ready <= 1'b1;
      1: rec_ready <= $urandom_range(0, 3) != 0;
      default: rec_ready <= 1'b0;
    endcase
  end

  // MONITORS
  int errors;
  int cycle;
  bit monitoring;                       // set once the first reset has been applied
  int last_slot [4];
  bit [3:0] disturbed;
  bit [3:0] expect_first;
  int last_read [SLOTS];
  int last_record;
  bit loss_since_record;
  bit rec_hold;
  bit exact_latency;
  int records;
  int records_since_loss;
  int losses;
  int overflows [4];
  int latency_min;
  int latency_max;

  task automatic fail(string message);
    errors++;
    $display("%0t ps: ERROR %s", $time, message);
  endtask

  function automatic int next_word_slot(int lane, int slot);
    int next;
    next = slot + 1;
    while (is_marker_on(lane, next)) begin
      next++;
    end
    return next;
  endfunction

  function automatic int next_record_slot(int slot);
    int next;
    next = slot + 1;
    while (kind[next] != RECORD) begin
      next++;
    end
    return next;
  endfunction

  function automatic int marker_groups_between(int first, int last);
    int groups;
    groups = 0;
    for (int slot = first + 1; slot < last; slot++) begin
      groups += int'(is_marker_group(slot));
    end
    return groups;
  endfunction

  // The receive side keeps words from the third rising edge of its clock
  // after a reset release, so that word is the first that the lane delivers.
  task automatic check_lane_word(int lane, logic [33:0] value, int stamp);
    int slot;
    bit marker;
    marker = value[32] && value[31:0] == MARKER;
    slot = int'(value[29:0]);
    if (expect_first[lane]) begin
      expect_first[lane] = 1'b0;
      if (marker ? !is_marker_on(lane, first_slot[lane]) : slot != first_slot[lane]) begin
        fail($sformatf("lane %0d delivered %s first after its reset, not slot %0d", lane,
                       marker ? "a marker" : $sformatf("slot %0d", slot), first_slot[lane]));
      end
    end
    if (marker) begin
      return;
    end
    if (int'(value[31:30]) != lane) begin
      fail($sformatf("lane %0d delivered a word of lane %0d", lane, value[31:30]));
    end
    if (slot <= last_slot[lane]) begin
      fail($sformatf("lane %0d delivered slot %0d after slot %0d", lane, slot, last_slot[lane]));
    end else if (last_slot[lane] >= 0 && slot != next_word_slot(lane, last_slot[lane])
                 && !value[33] && !disturbed[lane]) begin
      fail($sformatf("lane %0d lost words before slot %0d without a loss mark", lane, slot));
    end
    last_slot[lane] = slot;
    if (stamp - 1 > last_read[slot]) begin
      last_read[slot] = stamp - 1;
    end
  endtask

  task automatic check_record(logic [127:0] data);
    int slot;
    slot = int'(data[29:0]);
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(data[32*lane+30 +: 2]) != lane || int'(data[32*lane +: 30]) != slot) begin
        fail($sformatf("misassembled record %h", data));
        return;
      end
    end
    if (kind[slot] != RECORD) begin
      fail($sformatf("slot %0d passed but is not a record", slot));
    end
    if (slot <= last_record) begin
      fail($sformatf("record %0d after record %0d", slot, last_record));
    end else if (loss_since_record) begin
      if (marker_groups_between(last_record, slot) < 2) begin
        fail($sformatf("record %0d passed without two marker groups after the loss", slot));
      end
    end else if (last_record >= 0 && slot != next_record_slot(last_record)) begin
      fail($sformatf("records between %0d and %0d were dropped in lock", last_record, slot));
    end
    last_record = slot;
    loss_since_record = 1'b0;
    records++;
    records_since_loss++;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    monitoring = 1'b0;
    disturbed = '1;
    expect_first = '0;
    last_record = -1;
    loss_since_record = 1'b1;
    rec_hold = 1'b0;
    exact_latency = 1'b0;
    records = 0;
    records_since_loss = 0;
    losses = 0;
    latency_min = 1000;
    latency_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      last_slot[lane] = -1;
      overflows[lane] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_read[slot] = -1;
    end
  end

  task automatic sample(int stamp);
    int slot;
    int latency;
    if (align_rst_n === 1'b1 && $isunknown({rec_valid, lock_loss})) begin
      fail("rec_valid or lock_loss is unknown after reset");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (core_lane_rst_n[lane] === 1'b1
          && $isunknown({word_valid[lane], credit_return[lane], overflow_event[lane]})) begin
        fail($sformatf("a control output of lane %0d is unknown after reset", lane));
      end
      if (word_valid[lane] && core_lane_rst_n[lane]) begin
        check_lane_word(lane, word[lane], stamp);
      end
      if (overflow_event[lane] && core_lane_rst_n[lane]) begin
        overflows[lane]++;
        $display("%0t ps: lane %0d overflow event", $time, lane);
      end
    end

    // The record register loads on the cycle in which rec_valid is first
    // seen for it, which is where the latency is counted.
    if (rec_valid && align_rst_n && !rec_hold) begin
      slot = int'(rec_data[29:0]);
      latency = stamp - last_read[slot];
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < 3 || (exact_latency && latency != 3)) begin
        fail($sformatf("record %0d reached rec_valid %0d cycles after its last read", slot, latency));
      end
    end
    if (rec_valid && rec_ready && align_rst_n) begin
      check_record(rec_data);
    end
    rec_hold = rec_valid && !rec_ready;

    if (lock_loss && align_rst_n) begin
      losses++;
      loss_since_record = 1'b1;
      records_since_loss = 0;
    end
  endtask

  always @(posedge clk) begin
    if (monitoring) begin
      sample(cycle);
    end
    cycle++;
  end

  // The credits of each lane, the words between the lane and its slice, the
  // slice contents and the returning credits always add up to SKID_DEPTH.
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    always @(posedge clk) begin
      int total;
      if (monitoring && core_lane_rst_n[lane]) begin
        total = int'(g_lane[lane].u_lane.credits) + int'(word_valid[lane])
              + int'(u_align.g_slice[lane].valid) + int'(u_align.g_slice[lane].count)
              + int'(credit_return[lane]);
        if (total != SKID_DEPTH) begin
          fail($sformatf("lane %0d holds %0d credits and words", lane, total));
        end
      end
    end
  end

  // Every step of a Gray pointer changes at most one bit, the wrap included.
  for (genvar lane = 0; lane < 4; lane++) begin : g_gray
    logic [7:0] write_held;
    logic [7:0] read_held;
    bit write_stepping;
    bit read_stepping;

    initial begin
      write_stepping = 1'b0;
      read_stepping = 1'b0;
    end

    always @(posedge rx_clk[lane]) begin
      if (monitoring && write_stepping && $countones(8'(g_lane[lane].u_lane.wr_gray) ^ write_held) > 1) begin
        fail($sformatf("lane %0d write pointer stepped from %b to %b", lane, write_held,
                       g_lane[lane].u_lane.wr_gray));
      end
      write_held = 8'(g_lane[lane].u_lane.wr_gray);
      write_stepping = g_lane[lane].u_lane.rx_rst_n === 1'b1;
    end

    always @(posedge clk) begin
      if (monitoring && read_stepping && $countones(8'(g_lane[lane].u_lane.rd_gray) ^ read_held) > 1) begin
        fail($sformatf("lane %0d read pointer stepped from %b to %b", lane, read_held,
                       g_lane[lane].u_lane.rd_gray));
      end
      read_held = 8'(g_lane[lane].u_lane.rd_gray);
      read_stepping = core_lane_rst_n[lane] === 1'b1;
    end
  end

  // SCENARIO TASKS
  task automatic wait_records(int count, string step);
    int waited;
    waited = 0;
    while (records_since_loss < count && waited < RELOCK_TIMEOUT) begin
      #1000;
      waited += 1000;
    end
    if (records_since_loss < count) begin
      fail($sformatf("%s: only %0d records after %0d ns", step, records_since_loss, waited / 1000));
    end
  endtask

  task automatic wait_loss(int first, string step);
    int waited;
    waited = 0;
    while (losses == first && waited < RELOCK_TIMEOUT) begin
      #1000;
      waited += 1000;
    end
    if (losses == first) begin
      fail($sformatf("%s: lock was never lost", step));
    end
  endtask

  task automatic expect_losses(int first, int count, string step);
    if (losses - first != count) begin
      fail($sformatf("%s: %0d lock losses, expected %0d", step, losses - first, count));
    end
  endtask

  task automatic settle(string step);
    wait_records(200, step);
    disturbed = '0;
    $display("%0t ps: %s done, %0d records, %0d losses", $time, step, records, losses);
  endtask

  function automatic int next_marker_slot(int lane);
    int slot;
    slot = tx_slot[lane] + 24;
    while (kind[slot] != MARK) begin
      slot++;
    end
    return slot;
  endfunction

  task automatic note_release(bit [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        release_edges[lane] = 0;
        expect_first[lane] = 1'b1;
      end
    end
  endtask

  task automatic lane_reset(int lane);
    #($urandom_range(0, 4000));
    disturbed[lane] = 1'b1;
    if (fault == "slice_not_reset") begin
      force u_align.lane_rst_n = 4'b1111;
    end
    lane_rst_n[lane] = 1'b0;
    #(RESET_WIDTH);
    lane_rst_n[lane] = 1'b1;
    note_release(4'b0001 << lane);
    if (fault == "slice_not_reset") begin
      #40000;
      release u_align.lane_rst_n;
    end
  endtask

  // A running flag that keeps its state while rx_clk is stopped
  task automatic force_running(int lane, bit apply);
    if (fault != "stale_release") begin
      return;
    end
    if (apply) begin
      case (lane)
        0: force g_lane[0].u_lane.rx_running = 1'b1;
        1: force g_lane[1].u_lane.rx_running = 1'b1;
        2: force g_lane[2].u_lane.rx_running = 1'b1;
        default: force g_lane[3].u_lane.rx_running = 1'b1;
      endcase
    end else begin
      case (lane)
        0: release g_lane[0].u_lane.rx_running;
        1: release g_lane[1].u_lane.rx_running;
        2: release g_lane[2].u_lane.rx_running;
        default: release g_lane[3].u_lane.rx_running;
      endcase
    end
  endtask

  // R7: after a lane reset taken with rx_clk stopped, the core side of the
  // lane must stay in reset until the clock runs again.
  task automatic hold_check(int lane, int duration);
    for (int waited = 0; waited < duration; waited += 1000) begin
      #1000;
      if (core_lane_rst_n[lane]) begin
        fail($sformatf("lane %0d core side left reset while rx_clk was stopped", lane));
        return;
      end
    end
  endtask

  task automatic wait_release(int lane);
    int waited;
    waited = 0;
    while (!core_lane_rst_n[lane] && waited < 100000) begin
      #1000;
      waited += 1000;
    end
    if (!core_lane_rst_n[lane]) begin
      fail($sformatf("lane %0d core side still in reset after its clock returned", lane));
    end
  endtask

  initial begin
    #2000000000;
    $error("FAIL rha_front_tb: time-out");
    $finish;
  end

  // SCENARIO
  initial begin
    int first_loss;
    int first_overflow [4];
    int slot;
    int lane;
    // The resets fall just after time 0, so that asynchronous clears see an
    // edge from any start state.
    sink_mode = 0;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    #1;
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    #20000;
    monitoring = 1'b1;
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    note_release(4'b1111);

    // START
    wait_records(300, "start");
    expect_losses(0, 0, "start");
    exact_latency = 1'b1;
    wait_records(1000, "steady traffic");
    exact_latency = 1'b0;
    settle("start");

    // SINK BACKPRESSURE
    first_loss = losses;
    sink_mode = 1;
    #20000000;
    sink_mode = 0;
    expect_losses(first_loss, 0, "backpressure");
    settle("backpressure");

    // CORRUPTED MARKERS
    first_loss = losses;
    slot = next_marker_slot(0);
    corrupt_lane[slot] = 2;
    wait_loss(first_loss, "marker replaced by idle");
    settle("marker replaced by idle");
    expect_losses(first_loss, 1, "marker replaced by idle");

    first_loss = losses;
    slot = next_marker_slot(0);
    corrupt_lane[slot] = 0;
    corrupt_as_record[slot] = 1'b1;
    wait_loss(first_loss, "marker replaced by record");
    settle("marker replaced by record");
    expect_losses(first_loss, 1, "marker replaced by record");

    // OVERFLOW
    first_loss = losses;
    for (int index = 0; index < 4; index++) begin
      first_overflow[index] = overflows[index];
    end
    sink_mode = 2;
    #600000;
    sink_mode = 0;
    wait_loss(first_loss, "overflow");
    wait_records(200, "overflow");
    expect_losses(first_loss, 1, "overflow");
    for (int index = 0; index < 4; index++) begin
      if (overflows[index] - first_overflow[index] != 1) begin
        fail($sformatf("lane %0d counted %0d overflow events for one stall", index,
                       overflows[index] - first_overflow[index]));
      end
      first_overflow[index] = overflows[index];
    end
    settle("overflow");

    // LANE RESETS
    for (int index = 0; index < 4; index++) begin
      first_loss = losses;
      lane_reset(index);
      wait_loss(first_loss, $sformatf("lane %0d reset", index));
      settle($sformatf("lane %0d reset", index));
      expect_losses(first_loss, 1, $sformatf("lane %0d reset", index));
    end
    for (int index = 0; index < 4; index++) begin
      if (overflows[index] != first_overflow[index]) begin
        fail($sformatf("lane %0d counted an overflow event across its reset", index));
      end
    end

    first_loss = losses;
    #($urandom_range(0, 4000));
    disturbed = '1;
    lane_rst_n = '0;
    #(RESET_WIDTH);
    lane_rst_n = '1;
    note_release(4'b1111);
    wait_loss(first_loss, "all lanes reset");
    settle("all lanes reset");
    expect_losses(first_loss, 1, "all lanes reset");

    // CLOCK STOPPED, THEN RESET
    // Every lane has its own reset synchronizer, so each one takes this case.
    for (lane = 0; lane < 4; lane++) begin
      first_loss = losses;
      disturbed[lane] = 1'b1;
      rx_stopped[lane] = 1'b1;
      #($urandom_range(100000, 200000));
      force_running(lane, 1'b1);
      lane_rst_n[lane] = 1'b0;
      #(RESET_WIDTH);
      lane_rst_n[lane] = 1'b1;
      note_release(4'b0001 << lane);
      #20000;
      hold_check(lane, 2000000);
      rx_stopped[lane] = 1'b0;
      force_running(lane, 1'b0);
      wait_release(lane);
      wait_loss(first_loss, $sformatf("lane %0d clock stopped, then reset", lane));
      settle($sformatf("lane %0d clock stopped, then reset", lane));
      expect_losses(first_loss, 1, $sformatf("lane %0d clock stopped, then reset", lane));
    end

    // RESET, CLOCK STOPPED DURING IT
    first_loss = losses;
    lane = $urandom_range(0, 3);
    disturbed[lane] = 1'b1;
    lane_rst_n[lane] = 1'b0;
    #($urandom_range(500, 4000));
    rx_stopped[lane] = 1'b1;
    #(RESET_WIDTH);
    lane_rst_n[lane] = 1'b1;
    note_release(4'b0001 << lane);
    #20000;
    hold_check(lane, 1000000);
    rx_stopped[lane] = 1'b0;
    wait_release(lane);
    wait_loss(first_loss, "clock stopped during reset");
    settle("clock stopped during reset");
    expect_losses(first_loss, 1, "clock stopped during reset");

    // PAUSED CLOCK WITHOUT RESET
    first_loss = losses;
    lane = $urandom_range(0, 3);
    disturbed[lane] = 1'b1;
    if (fault == "no_empty_rule") begin
      force u_align.starved = 1'b0;
    end
    rx_stopped[lane] = 1'b1;
    #($urandom_range(60000, 300000));
    rx_stopped[lane] = 1'b0;
    #2000000;
    wait_loss(first_loss, "paused clock");
    settle("paused clock");
    release u_align.starved;
    expect_losses(first_loss, 1, "paused clock");

    // CORE RESET
    #($urandom_range(0, 4000));
    disturbed = '1;
    core_rst_n = 1'b0;
    #(RESET_WIDTH);
    core_rst_n = 1'b1;
    note_release(4'b1111);
    loss_since_record = 1'b1;
    records_since_loss = 0;
    settle("core reset");

    // FINAL STEADY RUN
    exact_latency = 1'b1;
    wait_records(500, "final");
    $display("records %0d, lock losses %0d, overflow events %0d %0d %0d %0d, latency %0d..%0d",
             records, losses, overflows[0], overflows[1], overflows[2], overflows[3],
             latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS rha_front_tb");
    end else begin
      $error("FAIL rha_front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
