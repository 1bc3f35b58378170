`timescale 1ns/1ps

module rha_collect_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int  LINE_DEPTH = 6;           // issue to record build, in cycles
  localparam int  FIFO_DEPTH = 4;
  localparam int  QUEUE_DEPTH = 256;
  localparam int  REPORT_LIMIT = 5;         // messages printed of one kind
  localparam int  ERROR_LIMIT = 1000;
  localparam int  WATCHDOG_CYCLES = 200_000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // DEVICE UNDER TEST
  logic         issue_fail = 1'b0;
  logic         issue_status = 1'b0;
  logic [2:0]   issue_bank = '0;
  logic [9:0]   issue_row = '0;
  logic [9:0]   issue_physical_row = '0;
  logic [31:0]  issue_tag = '0;
  logic [7:0]   bank_hit = '0;
  logic [31:0]  bank_flags = '0;
  logic [511:0] bank_counts = '0;
  logic [31:0]  overflow_count = '0;
  logic [7:0]   lock_loss_count = '0;
  logic [15:0]  drop_count = '0;
  logic         record_dropped;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready = 1'b0;

  rha_collect dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .issue_fail         (issue_fail),
    .issue_status       (issue_status),
    .issue_bank         (issue_bank),
    .issue_row          (issue_row),
    .issue_physical_row (issue_physical_row),
    .issue_tag          (issue_tag),
    .bank_hit           (bank_hit),
    .bank_flags         (bank_flags),
    .bank_counts        (bank_counts),
    .overflow_count     (overflow_count),
    .lock_loss_count    (lock_loss_count),
    .drop_count         (drop_count),
    .record_dropped     (record_dropped),
    .res_data           (res_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready)
  );

  // ERRORS
  int errors = 0;
  int errors_of_kind [string];
  int cycle = 0;

  task automatic fail(string kind, string message);
    errors++;
    if (!errors_of_kind.exists(kind))
      errors_of_kind[kind] = 0;
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= REPORT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      finish_run();
    end
  endtask

  // CASES
  typedef enum int {
    CASE_WRITE,
    CASE_READ,
    CASE_PUSH_BESIDE_WRITE,
    CASE_QUEUE_FULL,
    CASE_DROPPED,
    CASE_BYPASS,
    CASES
  } case_t;

  string case_names [CASES] = '{
    "status built with a queue write",
    "status built with a queue read",
    "status pushed into a full FIFO beside a queue write",
    "status built with the queue full",
    "status dropped",
    "status through the bypass"
  };
  int case_counts [CASES];

  // ISSUE LINE MODEL
  typedef struct {
    bit          valid;
    bit          status;
    bit          flagged;
    logic [2:0]  bank;
    logic [9:0]  row;
    logic [9:0]  physical_row;
    logic [31:0] tag;
    logic [3:0]  flags;
    logic [63:0] counts;
  } issue_t;

  issue_t line [LINE_DEPTH];
  issue_t driven_issue;                 // on the issue inputs for the next edge

  function automatic issue_t no_issue();
    issue_t entry;
    entry.valid = 1'b0;
    entry.status = 1'b0;
    entry.flagged = 1'b0;
    entry.bank = '0;
    entry.row = '0;
    entry.physical_row = '0;
    entry.tag = '0;
    entry.flags = '0;
    entry.counts = '0;
    return entry;
  endfunction

  // QUEUE MODEL
  // n_f and n_q are the sizes of the two record lists.
  logic [127:0] fifo_records [$];
  logic [127:0] queue_records [$];
  logic [127:0] read_record;            // the queue read in flight
  logic [127:0] out_record;
  logic [127:0] second_record;
  bit           p;
  bit           o;
  bit           s;
  bit           w;
  bit           out_fresh;              // output entry loaded at the last edge
  logic [127:0] held_data;
  int           model_drops;

  typedef struct {
    int    cycle;
    string access;
  } build_note_t;

  build_note_t status_notes [int];
  bit          dropped_tags [int];

  int checked_correlation = 0;
  int checked_status = 0;
  int largest_occupancy = 0;

  function automatic void model_reset();
    for (int stage = 0; stage < LINE_DEPTH; stage++)
      line[stage] = no_issue();
    driven_issue = no_issue();
    fifo_records.delete();
    queue_records.delete();
    p = 1'b0;
    o = 1'b0;
    s = 1'b0;
    w = 1'b0;
    out_fresh = 1'b0;
    model_drops = 0;
  endfunction

  function automatic int record_tag(logic [127:0] record);
    return record[1:0] == 2'b10 ? int'(record[31:16]) : int'(record[47:32]);
  endfunction

  function automatic bit model_idle();
    for (int stage = 0; stage < LINE_DEPTH; stage++)
      if (line[stage].valid)
        return 1'b0;
    return !driven_issue.valid && fifo_records.size() == 0 && queue_records.size() == 0 && !p && !o && !s;
  endfunction

  // PORT CHECKS
  task automatic check_record(logic [127:0] got, logic [127:0] expected);
    int          got_tag;
    int          expected_tag;
    build_note_t note;

    got_tag = record_tag(got);
    expected_tag = record_tag(expected);
    if (got[1:0] !== expected[1:0] || got_tag != expected_tag) begin
      if ((got[1:0] === 2'b01 || got[1:0] === 2'b10) && dropped_tags.exists(got_tag))
        fail("order", $sformatf("record %h reached the port although the model dropped it, expected %h",
                                16'(got_tag), 16'(expected_tag)));
      else
        fail("order", $sformatf("record %h of type %b at the port, the model expects %h of type %b",
                                16'(got_tag), got[1:0], 16'(expected_tag), expected[1:0]));
      return;
    end

    if (expected[1:0] == 2'b01) begin
      if (got !== expected)
        fail("correlation", $sformatf("correlation record %h\n  got      %h\n  expected %h",
                                      16'(expected_tag), got, expected));
      checked_correlation++;
      return;
    end

    note = status_notes[expected_tag];
    status_notes.delete(expected_tag);
    if (got[96:88] !== expected[96:88])
      fail({"occupancy ", note.access},
           $sformatf("status record %h built in cycle %0d %s has occupancy %0d, the model has %0d",
                     16'(expected_tag), note.cycle, note.access, got[96:88], expected[96:88]));
    if (got[127:97] !== '0)
      fail("status high", $sformatf("status record %h has bits 127:97 %h, not zero", 16'(expected_tag), got[127:97]));
    if (got[87:0] !== expected[87:0])
      fail("status fields", $sformatf("status record %h bits 87:0\n  got      %h\n  expected %h",
                                      16'(expected_tag), got[87:0], expected[87:0]));
    if (int'(expected[96:88]) > largest_occupancy)
      largest_occupancy = int'(expected[96:88]);
    checked_status++;
  endtask

  // MODEL CYCLE
  // Runs at each edge out of reset on the values that the edge samples,
  // before any of the bench's own updates.
  task automatic model_cycle();
    issue_t       head;
    logic [127:0] built;
    logic [127:0] push_record;
    string        access;
    bit           r;
    int           n_f;
    int           n_q;
    bit           empty;
    bit           bypass;
    bit           want_write;
    bit           want_read;
    bit           write;
    bit           read;
    bit           fifo_push;
    bit           dropped;
    bit           push;
    bit           pop;
    bit           next_o;
    bit           next_s;

    head = line[LINE_DEPTH-1];
    r = head.valid && (head.status || head.flagged);
    n_f = fifo_records.size();
    n_q = queue_records.size();

    // QUEUE CONTROL TERMS
    empty = n_f == 0 && n_q == 0 && !p;
    bypass = r && empty && !s;
    want_write = n_f > 0 && n_q < QUEUE_DEPTH;
    want_read = n_q > 0 && !s && !(o && p);
    write = want_write && (!want_read || n_f > 2 || !w);
    read = want_read && !write;
    fifo_push = r && !bypass && (n_f < FIFO_DEPTH || write);
    dropped = r && !bypass && !fifo_push;
    push = bypass || p;
    pop = o && res_ready;

    // RESULT PORT
    if (res_valid !== o) begin
      fail("res_valid", $sformatf("res_valid is %b in cycle %0d, the model has %b", res_valid, cycle, o));
    end else if (o) begin
      if (out_fresh)
        check_record(res_data, out_record);
      else if (res_data !== held_data)
        fail("hold", $sformatf("res_data changed in cycle %0d while res_ready was low", cycle));
      held_data = res_data;
    end

    // DROPS
    if (record_dropped !== dropped)
      fail("record_dropped", $sformatf("record_dropped is %b in cycle %0d, the model has %b", record_dropped, cycle, dropped));
    if (drop_count != 16'(model_drops))
      fail("drop_count", $sformatf("drop count %0d in cycle %0d, the model has %0d", drop_count, cycle, model_drops));

    // RECORD BUILD
    if (write)
      access = "with a queue write";
    else if (read)
      access = "with a queue read";
    else if (p)
      access = "beside a read in flight";
    else
      access = "with no queue access";

    if (head.status) begin
      built = {31'd0, 9'(n_q), 16'(model_drops), lock_loss_count, overflow_count, head.tag[15:0], 11'd0, head.bank, 2'b10};
      status_notes[int'(head.tag[15:0])] = '{cycle: cycle, access: access};
      if (write && fifo_push)
        case_counts[CASE_WRITE]++;
      if (read && fifo_push)
        case_counts[CASE_READ]++;
      if (write && fifo_push && n_f == FIFO_DEPTH)
        case_counts[CASE_PUSH_BESIDE_WRITE]++;
      if (n_q == QUEUE_DEPTH && fifo_push)
        case_counts[CASE_QUEUE_FULL]++;
      if (dropped)
        case_counts[CASE_DROPPED]++;
      if (bypass)
        case_counts[CASE_BYPASS]++;
    end else begin
      built = {head.counts, head.tag, 3'd0, head.flags, head.physical_row, head.row, head.bank, 2'b01};
    end

    if (dropped) begin
      dropped_tags[record_tag(built)] = 1'b1;
      status_notes.delete(record_tag(built));
      if (model_drops < 65535)
        model_drops++;
    end

    // CLOCK EDGE
    if (push && s)
      fail("model", $sformatf("the model pushes into a full skid buffer in cycle %0d", cycle));
    push_record = p ? read_record : built;
    next_o = o && !pop;
    next_s = s && !pop;
    out_fresh = 1'b0;
    if (s && pop) begin
      out_record = second_record;
      next_o = 1'b1;
      out_fresh = 1'b1;
    end else if (push && (!o || pop)) begin
      out_record = push_record;
      next_o = 1'b1;
      out_fresh = 1'b1;
    end
    if (push && o && !pop) begin
      second_record = push_record;
      next_s = 1'b1;
    end
    o = next_o;
    s = next_s;

    if (write)
      queue_records.push_back(fifo_records.pop_front());
    if (fifo_push)
      fifo_records.push_back(built);
    if (read)
      read_record = queue_records.pop_front();
    p = read;
    if (write)
      w = 1'b1;
    else if (read)
      w = 1'b0;

    for (int stage = LINE_DEPTH - 1; stage > 0; stage--)
      line[stage] = line[stage-1];
    line[0] = driven_issue;
  endtask

  // STIMULUS
  typedef enum int {ISSUE_NONE, ISSUE_STATUS, ISSUE_FLAGGED, ISSUE_UNFLAGGED} issue_kind_t;

  issue_kind_t plan [$];
  bit          random_traffic = 1'b0;
  int          issue_percent = 0;
  int          status_percent = 0;
  int          flagged_percent = 0;
  int          ready_percent = 100;
  int          ready_low_cycles = 0;      // of every 1000
  bit          hold_ready_low = 1'b0;
  logic [15:0] next_tag = '0;

  function automatic logic [511:0] noise_512();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_inputs();
    issue_kind_t  kind;
    issue_t       entry;
    logic [511:0] counts;
    logic [31:0]  flags;

    // next issue
    kind = ISSUE_NONE;
    if (rst_n && plan.size() > 0)
      kind = plan.pop_front();
    else if (rst_n && random_traffic && $urandom_range(99) < issue_percent) begin
      if ($urandom_range(99) < status_percent)
        kind = ISSUE_STATUS;
      else if ($urandom_range(99) < flagged_percent)
        kind = ISSUE_FLAGGED;
      else
        kind = ISSUE_UNFLAGGED;
    end

    entry = no_issue();
    entry.valid = kind != ISSUE_NONE;
    entry.status = kind == ISSUE_STATUS;
    entry.flagged = kind == ISSUE_FLAGGED;
    entry.bank = 3'($urandom);
    entry.row = 10'($urandom);
    entry.physical_row = 10'($urandom);
    entry.tag = {16'($urandom), next_tag};
    entry.flags = 4'($urandom_range(15, 1));
    entry.counts = {$urandom, $urandom};
    if (entry.valid) begin
      dropped_tags.delete(int'(next_tag));
      status_notes.delete(int'(next_tag));
      next_tag++;
    end
    driven_issue = entry;
    issue_fail <= entry.valid && !entry.status;
    issue_status <= entry.status;
    issue_bank <= entry.bank;
    issue_row <= entry.row;
    issue_physical_row <= entry.physical_row;
    issue_tag <= entry.tag;

    // bank result for the fail capture that reaches the bank output next
    counts = noise_512();
    flags = $urandom;
    if (rst_n && line[LINE_DEPTH-2].valid && line[LINE_DEPTH-2].flagged) begin
      counts[64*line[LINE_DEPTH-2].bank +: 64] = line[LINE_DEPTH-2].counts;
      flags[4*line[LINE_DEPTH-2].bank +: 4] = line[LINE_DEPTH-2].flags;
      bank_hit <= 8'd1 << line[LINE_DEPTH-2].bank;
    end else begin
      bank_hit <= 8'd0;
    end
    bank_counts <= counts;
    bank_flags <= flags;

    // status figures
    if ($urandom_range(4) == 0)
      overflow_count <= $urandom;
    if ($urandom_range(4) == 0)
      lock_loss_count <= 8'($urandom);

    // result port
    if (hold_ready_low)
      res_ready <= 1'b0;
    else if (cycle % 1000 < ready_low_cycles)
      res_ready <= 1'b0;
    else
      res_ready <= $urandom_range(99) < ready_percent;
  endtask

  // EDGE
  // The edge process draws every random value, so the seed goes to it.
  int seed = 1;

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      void'($urandom(seed));
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog", $sformatf("no end after %0d cycles", cycle));
      finish_run();
    end

    if (!rst_n) begin
      model_reset();
      drop_count <= '0;
    end else begin
      model_cycle();
      if (record_dropped === 1'b1 && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
    end
    drive_inputs();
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
    rst_n = 1'b1;
  endtask

  task automatic wait_plan();
    while (plan.size() > 0)
      cycles(1);
  endtask

  task automatic drain();
    random_traffic = 1'b0;
    wait_plan();
    hold_ready_low = 1'b0;
    ready_low_cycles = 0;
    ready_percent = 100;
    while (!model_idle())
      cycles(1);
    cycles(4);
  endtask

  task automatic set_traffic(int issue, int status, int flagged, int ready, int ready_low);
    issue_percent = issue;
    status_percent = status;
    flagged_percent = flagged;
    ready_percent = ready;
    ready_low_cycles = ready_low;
    random_traffic = 1'b1;
  endtask

  // EMPTY QUEUE
  // Lone status requests, and each one right behind a correlation record,
  // take the bypass.
  task automatic run_bypass();
    $display("phase bypass");
    ready_percent = 100;
    repeat (10) begin
      plan.push_back(ISSUE_STATUS);
      drain();
    end
    repeat (10) begin
      plan.push_back(ISSUE_FLAGGED);
      plan.push_back(ISSUE_UNFLAGGED);
      plan.push_back(ISSUE_STATUS);
      plan.push_back(ISSUE_STATUS);
      drain();
    end
  endtask

  // FULL QUEUE
  // With the port held, 258 records fill the skid buffer and the queue and
  // leave the FIFO empty, so the next four status records read 256 and the
  // ones after them are dropped.
  task automatic run_fill();
    $display("phase fill");
    hold_ready_low = 1'b1;
    for (int index = 0; index < QUEUE_DEPTH + 2; index++)
      plan.push_back(index % 10 == 5 ? ISSUE_STATUS : ISSUE_FLAGGED);
    wait_plan();
    cycles(LINE_DEPTH + 4);
    repeat (6)
      plan.push_back(ISSUE_STATUS);
    repeat (3)
      plan.push_back(ISSUE_FLAGGED);
    plan.push_back(ISSUE_STATUS);
    wait_plan();
    cycles(LINE_DEPTH + 4);
  endtask

  // OVERLOAD
  // One record a cycle into the full queue with the port ready. Reads and
  // writes alternate with the FIFO full, so records built beside a read are
  // dropped and those beside a write enter the full FIFO. Lighter traffic
  // then drains the queue.
  task automatic run_overload();
    $display("phase overload");
    hold_ready_low = 1'b0;
    set_traffic(100, 30, 100, 100, 0);
    cycles(600);
    set_traffic(30, 30, 80, 100, 0);
    cycles(800);
    drain();
  endtask

  // RANDOM TRAFFIC
  task automatic run_random();
    $display("phase random");
    set_traffic(60, 15, 70, 70, 0);
    cycles(4000);
    set_traffic(90, 10, 80, 60, 450);
    cycles(4000);
    set_traffic(40, 25, 60, 30, 0);
    cycles(4000);
    set_traffic(100, 20, 90, 90, 300);
    cycles(4000);
    drain();
  endtask

  // RESULT
  task automatic finish_run();
    foreach (case_counts[index])
      $display("case %6d  %s", case_counts[index], case_names[index]);
    $display("checked %0d correlation and %0d status records, %0d drops, occupancy up to %0d, %0d cycles",
             checked_correlation, checked_status, model_drops, largest_occupancy, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    model_reset();

    apply_reset(8);
    cycles(3);
    run_bypass();
    run_fill();
    run_overload();
    run_random();

    drain();
    cycles(20);
    if (res_valid !== 1'b0)
      fail("end", "result port not idle at the end");
    if (status_notes.size() != 0)
      fail("end", $sformatf("%0d status records never reached the port", status_notes.size()));
    foreach (case_counts[index])
      if (case_counts[index] == 0)
        fail("case", $sformatf("case never met: %s", case_names[index]));
    finish_run();
  end

endmodule
