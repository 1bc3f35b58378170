// Fail-capture latency monitor for RTL runs of the top-level testbench, bound into rha.
module rha_latency_monitor (
  input logic             clk,                // clk_core after its mux
  input logic             test_mode,
  input logic [3:0]       lane_rst_n,         // core side of each lane
  input logic [3:0]       lane_read,
  input logic [3:0][33:0] lane_read_word,
  input logic [3:0]       pop,
  input logic             load,
  input logic [3:0][31:0] head_data,
  input logic [127:0]     res_data,
  input logic             res_valid,
  input logic             res_ready);

  localparam int LIMIT = 14;
  localparam int ISOLATION = 16;              // cycles with no other record before the lockstep read
  localparam int STREAM_DEPTH = 16384;
  localparam logic [1:0] FAIL_CAPTURE = 2'b01;

  typedef struct {
    int          edge_number;
    real         time_ns;
    logic [33:0] word;
  } lane_entry_t;

  typedef struct {
    logic [44:0] key;                         // {fail tag, bank, logical row}
    int          last_read;
    int          lockstep;
    int          lane_reads [4];
    real         last_read_ns;
    bit          isolated;
  } capture_t;

  function automatic logic [44:0] record_key(logic [127:0] record);
    return {record[63:32], record[14:2]};
  endfunction

  // ISOLATED FAIL CAPTURES OF THE CASE
  // They are the slots that the case marks as latency probes. Probes in the scan clock
  // phase are left out, because their cycles are not clk_core cycles.
  logic [44:0] probes [$];
  string test;

  initial begin
    logic [31:0] setup [32];
    logic [159:0] stream [STREAM_DEPTH];
    logic [127:0] record;
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "LATENCY FAIL no +test=NAME given");
    $readmemh({"tests/cases/", test, "/setup.hex"}, setup);
    $readmemh({"tests/cases/", test, "/stream.hex"}, stream);
    if ($isunknown(setup[0]) || setup[0] < 1 || setup[0] > STREAM_DEPTH)
      $fatal(1, "LATENCY FAIL case %s has no readable stream", test);
    for (int entry = 0; entry < int'(setup[0]); entry++) begin
      if (stream[entry][155])
        break;
      for (int lane = 0; lane < 4; lane++)
        record[32 * lane +: 32] = stream[entry][33 * lane +: 32];
      if (stream[entry][152] && record[1:0] == FAIL_CAPTURE)
        probes.push_back(record_key(record));
    end
  end

  // CYCLE COUNT
  // Rising edges of clk are numbered, and the count of a fail capture runs from the edge at
  // which the last of its four lane words is read from its lane buffer (read high, the word
  // taken into the lane output register) to the first edge that samples res_valid high with
  // its correlation record. The read edge closes cycle 0, so a record at the port in cycle M
  // counts M. This is the read that completes the aligned record. Earlier lanes wait in
  // their skid slices, and that wait is skew, not latency.
  int edge_number = 0;
  lane_entry_t lanes [4][$];
  capture_t flight [$];
  int last_load = -ISOLATION - 1;
  bit holding = 1'b0;
  int measured = 0;
  int worst = -1;
  int other_count = 0;
  int other_low = 0;
  int other_high = -1;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    $display("LATENCY FAIL %s", message);
  endfunction

  always @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      foreach (lanes[lane])
        lanes[lane].delete();
      holding = 1'b0;
    end else begin
      edge_number++;

      // LOCKSTEP READ
      if (load === 1'b1 && head_data[0][1:0] == FAIL_CAPTURE) begin
        capture_t capture;
        capture.key = record_key(head_data);
        capture.last_read = -1;
        capture.last_read_ns = 0.0;
        capture.lockstep = edge_number;
        for (int lane = 0; lane < 4; lane++) begin
          if (lanes[lane].size() == 0 || lanes[lane][0].word[31:0] !== head_data[lane]) begin
            error($sformatf("lane %0d: the aligned word %h is not the oldest word read", lane,
                            head_data[lane]));
            capture.lane_reads[lane] = edge_number;
          end else begin
            capture.lane_reads[lane] = lanes[lane][0].edge_number;
            if (capture.lane_reads[lane] >= capture.last_read)
              capture.last_read_ns = lanes[lane][0].time_ns;
          end
          if (capture.lane_reads[lane] > capture.last_read)
            capture.last_read = capture.lane_reads[lane];
        end
        // A record loaded in the ISOLATION cycles before this one, or while it is in flight,
        // can make it wait, so a probe is judged only when it had the pipeline to itself.
        capture.isolated = edge_number - last_load > ISOLATION;
        foreach (flight[number])
          flight[number].isolated = 1'b0;
        flight.push_back(capture);
      end
      if (load === 1'b1)
        last_load = edge_number;

      // SKID SLICE POPS
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_rst_n[lane] !== 1'b1) begin
          lanes[lane].delete();
        end else if (pop[lane] === 1'b1) begin
          if (lanes[lane].size() == 0)
            error($sformatf("lane %0d popped a word that was never read", lane));
          else
            void'(lanes[lane].pop_front());
        end
      end

      // LANE BUFFER READS
      for (int lane = 0; lane < 4; lane++)
        if (lane_rst_n[lane] === 1'b1 && lane_read[lane] === 1'b1)
          lanes[lane].push_back('{edge_number, $realtime, lane_read_word[lane]});

      // RESULT PORT
      if (res_valid === 1'b1 && !holding && res_data[1:0] == FAIL_CAPTURE) begin
        int found;
        found = -1;
        foreach (flight[number])
          if (found < 0 && flight[number].key == record_key(res_data))
            found = number;
        if (found < 0) begin
          error($sformatf("correlation record for tag %h bank %0d row %0d has no fail capture in flight",
                          res_data[63:32], res_data[4:2], res_data[14:5]));
        end else begin
          settle(flight[found], edge_number);
          flight.delete(found);
        end
      end
      holding = res_valid === 1'b1 && res_ready !== 1'b1;
    end
  end

  // FIGURES
  task automatic settle(capture_t capture, int arrival);
    int cycles;
    int place;
    cycles = arrival - capture.last_read;
    place = -1;
    foreach (probes[number])
      if (place < 0 && probes[number] == capture.key)
        place = number;
    if (place < 0) begin
      other_count++;
      if (other_high < 0 || cycles < other_low)
        other_low = cycles;
      if (cycles > other_high)
        other_high = cycles;
      return;
    end
    probes.delete(place);
    measured++;
    $display("LATENCY fail capture %0d: %0d core cycles from the aligned read to res_valid",
             capture.key[44:29], cycles);
    $display("LATENCY fail capture %0d: lane reads in cycles %0d %0d %0d %0d, lockstep read in cycle %0d, last lane read at %0.3f ns",
             capture.key[44:29], capture.lane_reads[0] - capture.last_read,
             capture.lane_reads[1] - capture.last_read, capture.lane_reads[2] - capture.last_read,
             capture.lane_reads[3] - capture.last_read, capture.lockstep - capture.last_read,
             capture.last_read_ns);
    if (!capture.isolated)
      error($sformatf("fail capture %0d met another record in the pipeline", capture.key[44:29]));
    if (cycles > worst)
      worst = cycles;
  endtask

  // VERDICT
  final begin
    if (other_count > 0)
      $display("LATENCY %0d other fail captures took %0d to %0d core cycles, not judged", other_count,
               other_low, other_high);
    foreach (probes[number])
      error($sformatf("fail capture %0d: no correlation record reached the port", probes[number][44:29]));
    if (measured == 0)
      error($sformatf("no isolated fail capture was measured in case %s", test));
    else if (worst > LIMIT)
      error($sformatf("worst %0d core cycles (limit %0d)", worst, LIMIT));
    if (errors == 0)
      $display("LATENCY PASS worst %0d core cycles (limit %0d)", worst, LIMIT);
    else
      $fatal(1, "LATENCY FAIL %0d errors", errors);
  end

endmodule

bind rha rha_latency_monitor u_latency_monitor (
  .clk            (clk),
  .test_mode      (test_mode),
  .lane_rst_n     (lane_rst_n),
  .lane_read      ({u_lane3.read, u_lane2.read, u_lane1.read, u_lane0.read}),
  .lane_read_word ({u_lane3.read_word, u_lane2.read_word, u_lane1.read_word, u_lane0.read_word}),
  .pop            (u_align.pop),
  .load           (u_align.load),
  .head_data      (u_align.head_data),
  .res_data       (res_data),
  .res_valid      (res_valid),
  .res_ready      (res_ready));
