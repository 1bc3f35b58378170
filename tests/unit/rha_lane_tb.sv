`timescale 1ns/1ps

module rha_lane_tb;

  localparam int  EB_DEPTH = 32;
  localparam int  CREDITS = 8;
  localparam real RX_PERIOD = 1.882;
  localparam real RESET_WIDTH = 8.0;
  localparam int  NO_LIMIT = 1 << 30;

  // CLOCKS AND LINK
  // The link sends one word per rxclk period, also while the recovered clock
  // is stopped, and changes the pins 0.4 ns after each rising edge.
  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic [32:0] lane_data = '0;
  bit          rx_stopped = 1'b0;
  int          link_sequence = 0;
  bit          first_armed = 1'b0;
  int          first_edges = 0;
  bit          first_known = 1'b0;
  int          first_sequence = 0;

  always #0.4705 clk = !clk;

  function automatic logic [32:0] pattern(int number);
    logic [15:0] low;
    low = 16'(number);
    return {low[0] ^ low[7], ~low, low};
  endfunction

  // The word on the pins at the third rising edge after a release is the
  // first that the lane delivers.
  initial begin
    #0.3;
    forever begin
      if (!rx_stopped) begin
        rx_clk = 1'b1;
        if (first_armed) begin
          first_edges++;
          if (first_edges == 3) begin
            first_sequence = link_sequence;
            first_known = 1'b1;
            first_armed = 1'b0;
          end
        end
      end
      #0.4;
      link_sequence++;
      lane_data = pattern(link_sequence);
      #(RX_PERIOD / 2.0 - 0.4);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
    end
  end

  // DEVICE UNDER TEST
  logic        lane_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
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

  // MONITOR
  int   errors = 0;
  bit   expect_first = 1'b0;
  int   last_sequence = 0;
  int   delivered = 0;
  int   returned = 0;
  int   credit_limit = NO_LIMIT;
  int   losses = 0;
  int   overflow_events = 0;
  int   releases = 0;
  logic previous_rst_n = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check_word(logic [33:0] value);
    int received;
    int step;
    received = int'(value[15:0]);
    if (value[32:0] !== pattern(received))
      fail($sformatf("lane delivered %h, which the link never sent", value));
    if (expect_first) begin
      expect_first = 1'b0;
      if (!first_known)
        fail($sformatf("lane delivered %h before the link sent its first word after the reset", value));
      else if (value[15:0] != 16'(first_sequence) || value[33])
        fail($sformatf("lane delivered %h first after its reset, not %h", value[15:0], 16'(first_sequence)));
    end else begin
      step = int'(16'(value[15:0] - 16'(last_sequence)));
      if (value[33] && (step < 2 || step > 1000))
        fail($sformatf("loss mark on %h after %h", value[15:0], 16'(last_sequence)));
      else if (!value[33] && step != 1)
        fail($sformatf("lane delivered %h after %h without a loss mark", value[15:0], 16'(last_sequence)));
    end
    losses += int'(value[33]);
    last_sequence = received;
    delivered++;
  endtask

  // The bench stands for the aligner and returns one credit a cycle for the
  // words it has taken, up to credit_limit of them.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && previous_rst_n !== 1'b1)
      releases++;
    previous_rst_n = rst_n;
    if (rst_n !== 1'b1) begin
      if (word_valid === 1'b1)
        fail("word_valid high while the core side is in reset");
      delivered = 0;
      returned = 0;
      credit_return <= 1'b0;
    end else begin
      if ($isunknown({word_valid, overflow_event}))
        fail("unknown control output");
      if (word_valid)
        check_word(word);
      if (overflow_event)
        overflow_events++;
      if (returned < delivered && returned < credit_limit) begin
        credit_return <= 1'b1;
        returned++;
      end else begin
        credit_return <= 1'b0;
      end
    end
  end

  // SEQUENCING
  task automatic rx_cycles(int count);
    #(count * RX_PERIOD);
  endtask

  task automatic wait_delivered(int count, string step);
    int waited;
    waited = 0;
    while (delivered < count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (delivered < count)
      fail($sformatf("%s: only %0d words delivered", step, delivered));
  endtask

  task automatic arm_release();
    first_known = 1'b0;
    first_edges = 0;
    first_armed = 1'b1;
  endtask

  // Stops the reader so that the buffer holds words when a reset comes.
  task automatic fill_buffer();
    credit_limit = delivered + 3;
    rx_cycles(EB_DEPTH / 2);
  endtask

  task automatic expect_one_release(int first_releases, int first_events, string step);
    if (releases - first_releases != 1)
      fail($sformatf("%s: the core side left reset %0d times", step, releases - first_releases));
    if (overflow_events != first_events)
      fail($sformatf("%s: %0d overflow events counted across the reset", step, overflow_events - first_events));
  endtask

  // OVERFLOW AT EVERY ENTRY
  // The reader stops after credit_limit + CREDITS words, and the buffer then
  // fills exactly EB_DEPTH entries further on. The stop is chosen so that the
  // buffer is full when the next write would go to entry `target`.
  task automatic overflow_case(int target);
    int stop;
    int first_events;
    int first_losses;
    first_events = overflow_events;
    first_losses = losses;
    stop = delivered + 2;
    while ((stop + CREDITS) % EB_DEPTH != target)
      stop++;
    credit_limit = stop;
    wait_delivered(stop + CREDITS, "overflow");
    rx_cycles(EB_DEPTH + 6 + $urandom_range(10));
    credit_limit = NO_LIMIT;
    wait_delivered(stop + CREDITS + EB_DEPTH + 20, "overflow");
    if (overflow_events - first_events != 1)
      fail($sformatf("overflow at entry %0d: %0d overflow events", target, overflow_events - first_events));
    if (losses - first_losses != 1)
      fail($sformatf("overflow at entry %0d: %0d loss marks", target, losses - first_losses));
  endtask

  // RESETS
  task automatic reset_running(bit core, string step);
    int first_releases;
    int first_events;
    fill_buffer();
    first_releases = releases;
    first_events = overflow_events;
    if (core)
      core_rst_n = 1'b0;
    else
      lane_rst_n = 1'b0;
    expect_first = 1'b1;
    #(RESET_WIDTH);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    credit_limit = NO_LIMIT;
    arm_release();
    wait_delivered(100, step);
    expect_one_release(first_releases, first_events, step);
  endtask

  // The core side must stay in reset until the clock returns, and then the
  // lane restarts from a cleared buffer.
  task automatic reset_stopped(bit stop_first, string step);
    int first_releases;
    int first_events;
    fill_buffer();
    first_releases = releases;
    first_events = overflow_events;
    if (stop_first) begin
      rx_stopped = 1'b1;
      rx_cycles(20);
      lane_rst_n = 1'b0;
    end else begin
      lane_rst_n = 1'b0;
      #(0.5 + 0.1 * $urandom_range(20));
      rx_stopped = 1'b1;
    end
    expect_first = 1'b1;
    #(RESET_WIDTH);
    lane_rst_n = 1'b1;
    credit_limit = NO_LIMIT;
    repeat (200) begin
      @(posedge clk);
      if (rst_n !== 1'b0) begin
        fail($sformatf("%s: core side out of reset while rx_clk is stopped", step));
        break;
      end
    end
    arm_release();
    rx_stopped = 1'b0;
    wait_delivered(100, step);
    expect_one_release(first_releases, first_events, step);
  endtask

  // MAIN
  initial begin
    #1;
    expect_first = 1'b1;
    #(RESET_WIDTH + 10);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    arm_release();
    wait_delivered(200, "start");
    if (releases != 1)
      fail($sformatf("start: the core side left reset %0d times", releases));

    $display("test overflow");
    for (int target = 0; target < EB_DEPTH; target++)
      overflow_case((target * 7 + 3) % EB_DEPTH);

    $display("test reset");
    for (int round = 0; round < 3; round++) begin
      reset_running(1'b0, "lane reset");
      reset_running(1'b1, "core reset");
      reset_stopped(1'b1, "clock stopped, then lane reset");
      reset_stopped(1'b0, "lane reset, clock stopped during it");
      overflow_case(round);
    end

    $display("delivered %0d words after the last reset, %0d overflow events, %0d loss marks",
             delivered, overflow_events, losses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    fail("time-out");
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
