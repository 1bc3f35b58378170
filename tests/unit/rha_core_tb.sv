`timescale 1ns/1ps

module rha_core_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int  LATENCY_LIMIT = 8;        // acceptance in cycle 3 to res_valid in cycle 11
  localparam int  QUEUE_CAPACITY = 262;     // skid buffer 2, FIFO 4, queue 256
  localparam int  WATCHDOG_CYCLES = 1_500_000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // DEVICE UNDER TEST
  logic         rec_valid = 1'b0;
  logic [127:0] rec_data = '0;
  logic         rec_ready;
  logic [3:0]   overflow_event = '0;
  logic         lock_loss = 1'b0;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;

  rha_core dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .overflow_event (overflow_event),
    .lock_loss      (lock_loss),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  // REFERENCE MODEL
  typedef struct {
    int           accept_edge;
    int           build_edge;
    int           first_valid_edge;
    bit           status;
    logic [127:0] record;
  } result_entry_t;

  logic [15:0]   model_count [8][1024];
  logic [39:0]   model_select [8];
  logic [9:0]    model_mask [8];
  logic [15:0]   model_threshold [8];
  int            model_overflows [4];
  int            model_lock_losses;
  int            model_drops;
  result_entry_t in_flight [$];
  result_entry_t expected [$];
  int            last_issue_edge;
  logic [7:0]    last_need;
  int            stall_cycle;

  function automatic void model_reset();
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 1024; row++)
        model_count[bank][row] = '0;
      model_select[bank] = 40'h98_7654_3210;
      model_mask[bank] = '0;
      model_threshold[bank] = 16'hFFFF;
    end
    for (int lane = 0; lane < 4; lane++)
      model_overflows[lane] = 0;
    model_lock_losses = 0;
    model_drops = 0;
    in_flight.delete();
    expected.delete();
    last_issue_edge = -10;
    last_need = '0;
    stall_cycle = -10;
  endfunction

  function automatic logic [9:0] scramble(logic [2:0] bank, logic [9:0] row);
    logic [9:0] physical;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      int source;
      source = int'(model_select[bank][4*bit_index +: 4]);
      physical[bit_index] = (source <= 9 ? row[source] : 1'b0) ^ model_mask[bank][bit_index];
    end
    return physical;
  endfunction

  function automatic logic [15:0] neighbor_count(logic [2:0] bank, int row);
    if (row < 0 || row > 1023)
      return 16'd0;
    return model_count[bank][row];
  endfunction

  // Apply one accepted record in order, and predict when dispatch issues it.
  function automatic void model_accept(logic [127:0] record, int accept_edge);
    logic [1:0]    kind;
    logic [2:0]    bank;
    logic [9:0]    physical;
    logic [7:0]    need;
    int            issue_edge;
    result_entry_t entry;

    kind = record[1:0];
    bank = record[4:2];
    physical = scramble(bank, record[14:5]);
    need = '0;
    if (kind == 2'd0 || kind == 2'd1)
      need = 8'd1 << bank;
    else if (kind == 2'd2)
      need = record[23:16];

    issue_edge = accept_edge + 1;
    if (last_issue_edge == accept_edge && (need & last_need) != 8'd0)
      issue_edge = accept_edge + 2;
    if (issue_edge == accept_edge + 2)
      stall_cycle = accept_edge + 1;
    last_issue_edge = issue_edge;
    last_need = need;

    entry.accept_edge = accept_edge;
    entry.build_edge = issue_edge + 6;
    entry.first_valid_edge = -1;
    entry.status = 1'b0;

    case (kind)
      2'd0: begin
        if (model_count[bank][physical] != 16'hFFFF)
          model_count[bank][physical] = model_count[bank][physical] + 16'd1;
      end
      2'd1: begin
        logic [63:0] counts;
        logic [3:0]  flags;
        counts = {neighbor_count(bank, int'(physical) + 2), neighbor_count(bank, int'(physical) + 1),
                  neighbor_count(bank, int'(physical) - 1), neighbor_count(bank, int'(physical) - 2)};
        for (int neighbor = 0; neighbor < 4; neighbor++)
          flags[neighbor] = counts[16*neighbor +: 16] > model_threshold[bank];
        if (flags != 4'd0) begin
          entry.record = {counts, record[63:32], 3'd0, flags, physical, record[14:5], bank, 2'b01};
          in_flight.push_back(entry);
        end
      end
      2'd2: begin
        for (int masked = 0; masked < 8; masked++) begin
          if (record[16 + masked]) begin
            for (int row = 0; row < 1024; row++)
              model_count[masked][row] = '0;
          end
        end
      end
      default: begin
        case (record[7:5])
          3'd0: model_select[bank] = record[103:64];
          3'd1: model_mask[bank] = record[73:64];
          3'd2: model_threshold[bank] = record[79:64];
          default: ;
        endcase
        if (record[8]) begin
          entry.status = 1'b1;
          entry.record = {96'd0, record[31:16], 11'd0, bank, 2'b10};
          in_flight.push_back(entry);
        end
      end
    endcase
  endfunction

  // A record is built in the cycle before it can reach the skid buffer. Status
  // figures are taken then, and the queue is full when it holds its capacity.
  function automatic void model_build(int edge_number);
    while (in_flight.size() > 0 && in_flight[0].build_edge <= edge_number) begin
      result_entry_t entry;
      entry = in_flight.pop_front();
      if (entry.build_edge != edge_number)
        $error("model lost track of build time");
      if (entry.status) begin
        entry.record[87:72] = 16'(model_drops);
        entry.record[71:64] = 8'(model_lock_losses);
        for (int lane = 0; lane < 4; lane++)
          entry.record[32 + 8*lane +: 8] = 8'(model_overflows[lane]);
      end
      if (expected.size() >= QUEUE_CAPACITY) begin
        if (model_drops < 65535)
          model_drops++;
      end else begin
        expected.push_back(entry);
      end
    end
  endfunction

  // RECORD BUILDERS
  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] activation(logic [2:0] bank, logic [9:0] row);
    logic [127:0] record;
    record = noise();
    record[14:0] = {row, bank, 2'd0};
    return record;
  endfunction

  function automatic logic [127:0] fail_capture(logic [2:0] bank, logic [9:0] row);
    logic [127:0] record;
    record = noise();
    record[14:0] = {row, bank, 2'd1};
    return record;
  endfunction

  function automatic logic [127:0] refresh(logic [7:0] mask);
    logic [127:0] record;
    record = noise();
    record[1:0] = 2'd2;
    record[23:16] = mask;
    return record;
  endfunction

  function automatic logic [127:0] configure(logic [2:0] bank, logic [2:0] register_select, logic [63:0] value, logic status_request);
    logic [127:0] record;
    record = noise();
    record[8:0] = {status_request, register_select, bank, 2'd3};
    record[127:64] = value;
    return record;
  endfunction

  function automatic logic [63:0] wide(logic [39:0] value);
    logic [63:0] padded;
    padded = {$urandom, $urandom};
    padded[39:0] = value;
    return padded;
  endfunction

  function automatic logic [63:0] with_noise(logic [15:0] value);
    logic [63:0] padded;
    padded = {$urandom, $urandom};
    padded[15:0] = value;
    return padded;
  endfunction

  // STIMULUS AND CHECKS
  logic [127:0] send_queue [$];
  int           gap_percent = 0;
  int           ready_percent = 100;
  int           ready_burst_low = 0;
  int           pulse_permille = 0;
  bit           hold_ready_low = 1'b0;
  int           edge_count = 0;
  int           check_ready_from = 1 << 30;
  logic         previous_rst_n = 1'b0;
  int           reset_edges = 0;
  int           errors = 0;
  int           checked_records = 0;
  int           checked_status = 0;
  int           max_latency = 0;
  int           last_latency = 0;
  int           transfers = 0;
  logic         was_stalled = 1'b0;
  logic [127:0] stalled_data;

  always @(posedge clk) begin
    edge_count++;
    previous_rst_n <= rst_n;

    if (edge_count > WATCHDOG_CYCLES) begin
      $error("watchdog: no end after %0d cycles", edge_count);
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      was_stalled <= 1'b0;
      check_ready_from = 1 << 30;
      if (reset_edges > 0 && (res_valid !== 1'b0 || rec_ready !== 1'b0)) begin
        $error("res_valid or rec_ready high in reset");
        errors++;
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
      // first edge out of reset, rec_ready still at its reset value
      if (!previous_rst_n)
        check_ready_from = edge_count + 1;

      // builds before this edge's transfer and pulses
      model_build(edge_count);

      // no unknown control output
      if (edge_count >= check_ready_from && ($isunknown(res_valid) || $isunknown(rec_ready))) begin
        $error("unknown control output at edge %0d", edge_count);
        errors++;
      end

      // held result while stalled
      if (was_stalled && (res_valid !== 1'b1 || res_data !== stalled_data)) begin
        $error("res_data changed while res_ready was low");
        errors++;
      end
      was_stalled <= res_valid && !res_ready;
      stalled_data <= res_data;

      // latency and transfer
      if (res_valid === 1'b1) begin
        if (expected.size() == 0) begin
          $error("unexpected result record %h", res_data);
          errors++;
        end else begin
          if (expected[0].first_valid_edge < 0)
            expected[0].first_valid_edge = edge_count;
          if (res_ready) begin
            result_entry_t entry;
            int latency;
            entry = expected.pop_front();
            latency = entry.first_valid_edge - entry.accept_edge;
            if (latency > max_latency)
              max_latency = latency;
            last_latency = latency;
            transfers++;
            if (res_data !== entry.record) begin
              $error("result mismatch at edge %0d\n  got      %h\n  expected %h", edge_count, res_data, entry.record);
              errors++;
            end
            if (entry.status)
              checked_status++;
            else
              checked_records++;
          end
        end
      end

      // dispatch stalls exactly behind a busy bank
      if (edge_count >= check_ready_from && rec_ready !== (stall_cycle != edge_count)) begin
        $error("rec_ready is %b at edge %0d", rec_ready, edge_count);
        errors++;
      end

      // status pulses sampled at this edge
      for (int lane = 0; lane < 4; lane++)
        if (overflow_event[lane] && model_overflows[lane] < 255)
          model_overflows[lane]++;
      if (lock_loss && model_lock_losses < 255)
        model_lock_losses++;

      // record acceptance
      if (rec_valid && rec_ready)
        model_accept(rec_data, edge_count);
    end

    // next record
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (!rec_valid || rec_ready) begin
      if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        rec_valid <= 1'b1;
        rec_data <= send_queue.pop_front();
      end else begin
        rec_valid <= 1'b0;
        rec_data <= noise();
      end
    end

    // result port
    if (hold_ready_low)
      res_ready <= 1'b0;
    else if (ready_burst_low > 0 && edge_count % 400 < ready_burst_low)
      res_ready <= 1'b0;
    else
      res_ready <= $urandom_range(99) < ready_percent;

    // status pulses
    for (int lane = 0; lane < 4; lane++)
      overflow_event[lane] <= $urandom_range(999) < pulse_permille;
    lock_loss <= $urandom_range(999) < pulse_permille;
  end

  // SEQUENCING
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The reset changes at the falling edge, so that no simulator can order it
  // against the rising edge that samples it.
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length)
      @(negedge clk);
    model_reset();
    send_queue.delete();
    rst_n = 1'b1;
  endtask

  task automatic wait_idle();
    int saved_ready;
    saved_ready = ready_percent;
    ready_percent = 100;
    ready_burst_low = 0;
    while (send_queue.size() > 0 || rec_valid || in_flight.size() > 0 || expected.size() > 0)
      cycles(1);
    cycles(4);
    ready_percent = saved_ready;
  endtask

  task automatic send(logic [127:0] record);
    send_queue.push_back(record);
  endtask

  // LATENCY
  // Each probe is a lone record behind an empty pipeline and queue.
  task automatic measure_latency(logic [127:0] record, inout int worst);
    int earlier_transfers;
    earlier_transfers = transfers;
    send(record);
    for (int waited = 0; transfers == earlier_transfers; waited++) begin
      if (waited == 1000) begin
        $error("latency probe gave no result record in %0d cycles", waited);
        errors++;
        break;
      end
      cycles(1);
    end
    if (last_latency > LATENCY_LIMIT) begin
      $error("latency %0d cycles is over the limit of %0d", last_latency, LATENCY_LIMIT);
      errors++;
    end
    if (last_latency > worst)
      worst = last_latency;
    wait_idle();
  endtask

  task automatic run_latency();
    int probe_rows [7] = '{0, 1, 2, 511, 1021, 1022, 1023};
    int worst;
    worst = 0;
    $display("test latency");
    gap_percent = 0;
    ready_percent = 100;
    for (int bank = 0; bank < 8; bank++) begin
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
      foreach (probe_rows[index]) begin
        logic [9:0] row;
        row = 10'(probe_rows[index]);
        send(activation(3'(bank), row == 10'd1023 ? row - 10'd1 : row + 10'd1));
        wait_idle();
        measure_latency(fail_capture(3'(bank), row), worst);
      end
    end

    measure_latency(configure(3'd6, 3'd7, with_noise(16'd0), 1'b1), worst);
    $display("FIGURE fail_latency_cycles %0d", worst);
  endtask

  // ORDERING CASES
  task automatic run_ordering();
    $display("test ordering");
    gap_percent = 0;
    ready_percent = 100;
    for (int bank = 0; bank < 8; bank++)
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));

    // activations back to back, one row
    repeat (20)
      send(activation(3'd0, 10'd100));
    send(fail_capture(3'd0, 10'd101));
    send(fail_capture(3'd0, 10'd99));

    // activations back to back, one word
    send(activation(3'd0, 10'd200));
    send(activation(3'd0, 10'd201));
    send(activation(3'd0, 10'd202));
    send(activation(3'd0, 10'd203));
    send(activation(3'd0, 10'd201));
    send(activation(3'd0, 10'd203));
    send(fail_capture(3'd0, 10'd202));
    send(fail_capture(3'd0, 10'd201));

    // activation, then fail capture on a neighbor
    send(activation(3'd1, 10'd50));
    send(fail_capture(3'd1, 10'd51));
    send(activation(3'd1, 10'd53));
    send(fail_capture(3'd1, 10'd51));

    // interleaved banks at one operation a cycle
    for (int round = 0; round < 6; round++) begin
      for (int bank = 0; bank < 8; bank++)
        send(activation(3'(bank), 10'(300 + round)));
      for (int bank = 0; bank < 8; bank++)
        send(fail_capture(3'(bank), 10'(301 + round)));
    end

    // refresh-window marker while a count is still being written
    send(activation(3'd2, 10'd10));
    send(activation(3'd2, 10'd10));
    send(refresh(8'h04));
    send(activation(3'd2, 10'd11));
    send(fail_capture(3'd2, 10'd12));
    send(fail_capture(3'd2, 10'd9));

    // refresh-window marker and fail capture in one bank
    send(activation(3'd3, 10'd10));
    send(fail_capture(3'd3, 10'd11));
    send(refresh(8'h08));
    send(fail_capture(3'd3, 10'd11));
    send(activation(3'd3, 10'd12));
    send(fail_capture(3'd3, 10'd11));
    send(activation(3'd4, 10'd7));
    send(refresh(8'hF0));
    send(fail_capture(3'd4, 10'd8));
    send(activation(3'd5, 10'd7));
    send(fail_capture(3'd5, 10'd8));

    // configuration writes with records in flight
    send(activation(3'd4, 10'd5));
    send(fail_capture(3'd4, 10'd6));
    send(configure(3'd4, 3'd2, with_noise(16'hFFFF), 1'b0));
    send(fail_capture(3'd4, 10'd6));
    send(configure(3'd4, 3'd2, with_noise(16'd0), 1'b1));
    send(fail_capture(3'd4, 10'd6));
    send(configure(3'd5, 3'd0, wide(40'h98_7654_3201), 1'b0));
    send(activation(3'd5, 10'd0));
    send(configure(3'd5, 3'd1, wide(40'h3), 1'b1));
    send(activation(3'd5, 10'd0));
    send(configure(3'd5, 3'd0, wide(40'hFF_FFFF_FFFF), 1'b0));
    send(activation(3'd5, 10'd777));
    send(configure(3'd5, 3'd1, wide(40'h0), 1'b0));
    send(activation(3'd5, 10'd777));
    send(configure(3'd5, 3'd0, wide(40'h98_7654_3210), 1'b0));
    send(fail_capture(3'd5, 10'd1));
    send(fail_capture(3'd5, 10'd2));
    send(configure(3'd5, 3'd5, wide(40'h12_3456_789A), 1'b1));
    send(fail_capture(3'd5, 10'd1));

    // row edges
    send(activation(3'd6, 10'd0));
    send(activation(3'd6, 10'd1));
    send(activation(3'd6, 10'd1022));
    send(activation(3'd6, 10'd1023));
    send(fail_capture(3'd6, 10'd0));
    send(fail_capture(3'd6, 10'd1));
    send(fail_capture(3'd6, 10'd2));
    send(fail_capture(3'd6, 10'd1021));
    send(fail_capture(3'd6, 10'd1022));
    send(fail_capture(3'd6, 10'd1023));
    wait_idle();
  endtask

  // RANDOM TRAFFIC
  logic [9:0] hot_base [8];

  function automatic logic [127:0] random_record();
    logic [2:0] bank;
    logic [9:0] row;
    int         choice;
    bank = 3'($urandom_range(7));
    row = hot_base[bank] + 10'($urandom_range(11));
    choice = $urandom_range(99);
    if (choice < 58)
      return activation(bank, row);
    if (choice < 84)
      return fail_capture(bank, row);
    if (choice < 86)
      return refresh(8'($urandom));
    choice = $urandom_range(99);
    if (choice < 12) begin
      logic [39:0] select;
      select = 40'h98_7654_3210;
      if ($urandom_range(3) == 0)
        select = 40'({$urandom, $urandom});
      else
        select[39:32] = {select[35:32], select[39:36]};
      return configure(bank, 3'd0, wide(select), $urandom_range(3) == 0);
    end
    if (choice < 30)
      return configure(bank, 3'd1, wide(40'($urandom_range(3) == 0 ? $urandom : $urandom_range(7))), $urandom_range(3) == 0);
    if (choice < 85)
      return configure(bank, 3'd2, with_noise($urandom_range(9) == 0 ? 16'($urandom) : 16'($urandom_range(5))), $urandom_range(3) == 0);
    return configure(bank, 3'($urandom_range(7, 3)), wide(40'({$urandom, $urandom})), 1'b1);
  endfunction

  task automatic random_phase(int count, int gap, int ready, int burst_low, int pulses);
    for (int bank = 0; bank < 8; bank++) begin
      case ($urandom_range(3))
        0: hot_base[bank] = 10'd0;
        1: hot_base[bank] = 10'd1014;
        default: hot_base[bank] = 10'($urandom);
      endcase
    end
    gap_percent = gap;
    ready_percent = ready;
    ready_burst_low = burst_low;
    pulse_permille = pulses;
    repeat (count)
      send(random_record());
    while (send_queue.size() > 0)
      cycles(1);
    pulse_permille = 0;
    wait_idle();
  endtask

  task automatic run_random();
    $display("test random");
    random_phase(6000, 0, 100, 0, 10);
    random_phase(6000, 30, 70, 0, 20);
    random_phase(6000, 0, 50, 120, 5);
    random_phase(6000, 60, 90, 0, 0);
  endtask

  // RESET IN MID TRAFFIC
  task automatic run_reset();
    $display("test reset");
    for (int round = 0; round < 4; round++) begin
      gap_percent = 10;
      ready_percent = 60;
      pulse_permille = 20;
      repeat (400)
        send(random_record());
      cycles(150 + $urandom_range(100));
      apply_reset(2 + $urandom_range(6));
      repeat (300)
        send(random_record());
      while (send_queue.size() > 0)
        cycles(1);
      pulse_permille = 0;
      wait_idle();
    end
  endtask

  // QUEUE FULL
  task automatic run_drop();
    $display("test drop");
    apply_reset(4);
    gap_percent = 0;
    ready_percent = 100;
    for (int bank = 0; bank < 8; bank++) begin
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
      send(activation(3'(bank), 10'd600));
    end
    wait_idle();
    hold_ready_low = 1'b1;
    for (int index = 0; index < QUEUE_CAPACITY + 40; index++) begin
      send(fail_capture(3'(index % 8), 10'd601));
      if (index == QUEUE_CAPACITY + 20)
        send(configure(3'd2, 3'd7, wide(40'd0), 1'b1));
    end
    while (send_queue.size() > 0 || rec_valid || in_flight.size() > 0)
      cycles(1);
    cycles(20);
    hold_ready_low = 1'b0;
    ready_percent = 40;
    send(configure(3'd1, 3'd7, wide(40'd0), 1'b1));
    wait_idle();
    if (model_drops != 41) begin
      $error("drop test dropped %0d records in the model", model_drops);
      errors++;
    end
  endtask

  // RESULT BURSTS
  // Flagged fail captures at one a cycle meet a queue backlog, so the FIFO
  // fills and must win the port, and the skid buffer drains and refills
  // around records that still wait in the FIFO. The backlog stays under the
  // queue size, because the model knows the drop point only with res_ready
  // held low.
  task automatic run_burst();
    int sent;
    $display("test burst");
    apply_reset(4);
    gap_percent = 0;
    ready_percent = 100;
    for (int bank = 0; bank < 8; bank++) begin
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
      send(activation(3'(bank), 10'd600));
    end
    wait_idle();
    sent = 0;
    for (int round = 0; round < 8; round++) begin
      hold_ready_low = 1'b1;
      repeat (10 + 15 * round) begin
        send(fail_capture(3'(sent % 8), 10'd601));
        sent++;
      end
      while (send_queue.size() > 0)
        cycles(1);
      cycles(12);
      hold_ready_low = 1'b0;
      ready_percent = round % 2 == 0 ? 100 : 50;
      repeat (120) begin
        send(fail_capture(3'(sent % 8), 10'(599 + 2 * (sent % 2))));
        sent++;
      end
      while (send_queue.size() > 0)
        cycles(1);
      wait_idle();
    end

    // short bursts into an empty queue with the port half ready
    ready_percent = 50;
    repeat (300) begin
      repeat (2 + $urandom_range(4)) begin
        send(fail_capture(3'(sent % 8), 10'(599 + 2 * (sent % 2))));
        sent++;
      end
      while (send_queue.size() > 0)
        cycles(1);
      cycles($urandom_range(12));
    end
    wait_idle();
    if (model_drops != 0) begin
      $error("burst test dropped %0d records in the model", model_drops);
      errors++;
    end
  endtask

  // SATURATION
  task automatic run_saturate();
    $display("test saturate");
    apply_reset(4);
    gap_percent = 0;
    ready_percent = 100;
    for (int index = 0; index < 65540; index++) begin
      send(activation(3'd0, 10'd100));
      send(activation(3'd1, 10'd100));
      if (index == 65530) begin
        send(configure(3'd0, 3'd2, with_noise(16'hFFFE), 1'b0));
        send(configure(3'd1, 3'd2, with_noise(16'hFFFE), 1'b0));
      end
      if (send_queue.size() > 1000)
        cycles(500);
    end
    send(fail_capture(3'd0, 10'd101));
    send(fail_capture(3'd1, 10'd99));
    wait_idle();

    pulse_permille = 1000;
    cycles(300);
    pulse_permille = 0;
    send(configure(3'd3, 3'd6, wide(40'd0), 1'b1));
    wait_idle();

    for (int bank = 2; bank < 8; bank++) begin
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
      send(activation(3'(bank), 10'd100));
    end
    wait_idle();
    hold_ready_low = 1'b1;
    for (int index = 0; index < 65536 + QUEUE_CAPACITY + 10; index++) begin
      send(fail_capture(3'(2 + index % 6), 10'd101));
      if (send_queue.size() > 1000)
        cycles(500);
    end
    while (send_queue.size() > 0 || rec_valid || in_flight.size() > 0)
      cycles(1);
    cycles(20);
    hold_ready_low = 1'b0;
    send(configure(3'd7, 3'd7, wide(40'd0), 1'b1));
    wait_idle();
    if (model_drops != 65535) begin
      $error("saturation test counted %0d drops in the model", model_drops);
      errors++;
    end
  endtask

  // COUNTER WIDTH
  // In every bank the four rows of one word count to 8,192 and a pace row in
  // another word to 16,384. The pace row is activated after every second row,
  // so half the updates read the word from the SRAM and half from the write
  // register. Fail captures around both words one round before the end and at
  // the end see every count bit up to bit 13, and bit 14 of the pace row, set
  // in every neighbor position of the result.
  localparam int WIDTH_ROUNDS = 8192;

  function automatic logic [9:0] width_row(int bank);
    return 10'(4 * (20 + 29 * bank));
  endfunction

  function automatic logic [9:0] pace_row(int bank);
    return 10'(4 * (240 + bank) + bank % 4);
  endfunction

  task automatic width_round(int field_first);
    for (int field = field_first; field < field_first + 2; field++)
      for (int bank = 0; bank < 8; bank++)
        send(activation(3'(bank), width_row(bank) + 10'(field)));
    for (int bank = 0; bank < 8; bank++)
      send(activation(3'(bank), pace_row(bank)));
  endtask

  task automatic width_reads();
    for (int bank = 0; bank < 8; bank++) begin
      send(fail_capture(3'(bank), width_row(bank) + 10'd1));
      send(fail_capture(3'(bank), width_row(bank) + 10'd2));
    end
    for (int offset = -2; offset <= 2; offset++)
      if (offset != 0)
        for (int bank = 0; bank < 8; bank++)
          send(fail_capture(3'(bank), pace_row(bank) + 10'(offset)));
  endtask

  task automatic run_width();
    $display("test width");
    apply_reset(4);
    gap_percent = 0;
    ready_percent = 100;
    for (int bank = 0; bank < 8; bank++)
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
    for (int round = 0; round < WIDTH_ROUNDS; round++) begin
      if (round == WIDTH_ROUNDS - 1)
        width_reads();
      width_round(0);
      width_round(2);
      while (send_queue.size() > 2000)
        cycles(200);
    end
    width_reads();
    wait_idle();
  endtask

  // WORD-VALID MAP
  // One row of every word of every bank is counted once and read back as a
  // neighbor of a fail capture. After a reset, and after a refresh of every
  // bank, the same captures must find only zero counts and give no record.
  function automatic logic [9:0] map_row(int bank, int word);
    return 10'(4 * word + (word + bank) % 4);
  endfunction

  task automatic map_reads();
    for (int word = 0; word < 256; word++)
      for (int bank = 0; bank < 8; bank++)
        send(fail_capture(3'(bank), map_row(bank, word) == 10'd1023 ? 10'd1022 : map_row(bank, word) + 10'd1));
    wait_idle();
  endtask

  task automatic map_writes();
    for (int bank = 0; bank < 8; bank++)
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
    for (int word = 0; word < 256; word++)
      for (int bank = 0; bank < 8; bank++)
        send(activation(3'(bank), map_row(bank, word)));
  endtask

  task automatic run_valid_map();
    int earlier_transfers;
    $display("test valid_map");
    apply_reset(4);
    gap_percent = 0;
    ready_percent = 100;
    map_writes();
    map_reads();

    apply_reset(4);
    for (int bank = 0; bank < 8; bank++)
      send(configure(3'(bank), 3'd2, with_noise(16'd0), 1'b0));
    earlier_transfers = transfers;
    map_reads();
    map_writes();
    send(refresh(8'hFF));
    map_reads();
    if (transfers != earlier_transfers) begin
      $error("%0d records came from counts that a reset or a refresh had cleared", transfers - earlier_transfers);
      errors++;
    end
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    test = "all";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int bank = 0; bank < 8; bank++)
      hot_base[bank] = '0;
    model_reset();

    apply_reset(8);
    cycles(3);

    if (test == "all" || test == "latency")
      run_latency();
    if (test == "all" || test == "ordering")
      run_ordering();
    if (test == "all" || test == "random")
      run_random();
    if (test == "all" || test == "reset")
      run_reset();
    if (test == "all" || test == "valid_map")
      run_valid_map();
    if (test == "all" || test == "width")
      run_width();
    if (test == "all" || test == "burst")
      run_burst();
    if (test == "all" || test == "drop")
      run_drop();
    if (test == "saturate")
      run_saturate();

    wait_idle();
    cycles(20);
    if (res_valid !== 1'b0) begin
      $error("result port not idle at the end");
      errors++;
    end
    $display("checked %0d correlation and %0d status records, longest latency %0d cycles, %0d drops",
             checked_records, checked_status, max_latency, model_drops);
    if (errors == 0 && checked_records > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
