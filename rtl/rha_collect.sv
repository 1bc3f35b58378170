// Result record build, correlation queue and the result port skid buffer.
module rha_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // issue record from dispatch
  input  logic         issue_fail,
  input  logic         issue_status,
  input  logic [2:0]   issue_bank,
  input  logic [9:0]   issue_row,
  input  logic [9:0]   issue_physical_row,
  input  logic [31:0]  issue_tag,

  // bank results, bank N in the Nth slice
  input  logic [7:0]   bank_hit,
  input  logic [31:0]  bank_flags,
  input  logic [511:0] bank_counts,

  // status figures
  input  logic [31:0]  overflow_count,
  input  logic [7:0]   lock_loss_count,
  input  logic [15:0]  drop_count,
  output logic         record_dropped,

  // result port
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  // ISSUE LINE
  // The issue record of each fail capture and status request is delayed by
  // the bank pipeline depth, so it meets the bank result in the build cycle.
  localparam int LINE_DEPTH = 6;

  logic [LINE_DEPTH-2:0] line_valid;
  logic [LINE_DEPTH-1:0] line_status;
  logic [54:0]           line_payload [LINE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_status <= '0;
    end else begin
      line_valid <= {line_valid[LINE_DEPTH-3:0], issue_fail || issue_status};
      line_status <= {line_status[LINE_DEPTH-2:0], issue_status};
    end
  end

  for (genvar stage = 0; stage < LINE_DEPTH; stage++) begin : gen_line
    logic        load;
    logic [54:0] incoming;
    logic [22:0] payload_low;
    logic [31:0] payload_high;
    logic        low_clock;
    logic        high_clock;

    if (stage == 0) begin : gen_head
      assign load = issue_fail || issue_status;
      assign incoming = {issue_tag, issue_physical_row, issue_row, issue_bank};
    end else begin : gen_body
      assign load = line_valid[stage-1];
      assign incoming = line_payload[stage-1];
    end

    rha_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (low_clock)
    );

    rha_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (high_clock)
    );

    always_ff @(posedge low_clock) begin
      payload_low <= incoming[22:0];
    end

    always_ff @(posedge high_clock) begin
      payload_high <= incoming[54:23];
    end

    assign line_payload[stage] = {payload_high, payload_low};
  end

  // BANK RESULT COMBINE
  logic [3:0]  combined_flags;
  logic [63:0] combined_counts;

  always_comb begin
    combined_flags = 4'd0;
    combined_counts = 64'd0;
    for (int bank = 0; bank < 8; bank++) begin
      combined_flags = combined_flags | (bank_flags[4*bank +: 4] & {4{bank_hit[bank]}});
      combined_counts = combined_counts | (bank_counts[64*bank +: 64] & {64{bank_hit[bank]}});
    end
  end

  // COLLECT STAGE
  logic        collect_hit;
  logic [3:0]  collect_flags;
  logic [63:0] collect_counts;
  logic [31:0] collect_counts_low;
  logic [31:0] collect_counts_high;
  logic        collect_low_clock;
  logic        collect_high_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      collect_hit <= 1'b0;
    else
      collect_hit <= bank_hit != 8'd0;
  end

  always_ff @(posedge clk) begin
    collect_flags <= combined_flags;
  end

  rha_clock_gate u_gate_collect_low (
    .clk         (clk),
    .enable      (bank_hit != 8'd0),
    .test_enable (scan_en),
    .gclk        (collect_low_clock)
  );

  rha_clock_gate u_gate_collect_high (
    .clk         (clk),
    .enable      (bank_hit != 8'd0),
    .test_enable (scan_en),
    .gclk        (collect_high_clock)
  );

  always_ff @(posedge collect_low_clock) begin
    collect_counts_low <= combined_counts[31:0];
  end

  always_ff @(posedge collect_high_clock) begin
    collect_counts_high <= combined_counts[63:32];
  end

  assign collect_counts = {collect_counts_high, collect_counts_low};

  // RECORD BUILD
  logic [54:0]  head;
  logic [2:0]   head_bank;
  logic [9:0]   head_row;
  logic [9:0]   head_physical_row;
  logic [31:0]  head_tag;
  logic         head_status;
  logic         new_valid;
  logic [127:0] new_record;

  assign head = line_payload[LINE_DEPTH-1];
  assign head_bank = head[2:0];
  assign head_row = head[12:3];
  assign head_physical_row = head[22:13];
  assign head_tag = head[54:23];
  assign head_status = line_status[LINE_DEPTH-1];
  assign new_valid = collect_hit || head_status;

  always_comb begin
    if (head_status)
      new_record = {40'd0, drop_count, lock_loss_count, overflow_count, head_tag[15:0], 11'd0, head_bank, 2'b10};
    else
      new_record = {collect_counts, head_tag, 3'd0, collect_flags, head_physical_row, head_row, head_bank, 2'b01};
  end

  // QUEUE CONTROL
  // A record goes straight to the skid buffer only when nothing older waits
  // in the FIFO, the queue or a queue read. The port takes only writes while
  // the FIFO holds more than two records, so a burst of one record a cycle
  // fills the FIFO only when the queue is full.
  localparam logic [2:0] FIFO_DEPTH = 3'd4;
  localparam logic [8:0] QUEUE_DEPTH = 9'd256;

  logic [2:0]   fifo_count;
  logic [1:0]   fifo_write_pointer;
  logic [1:0]   fifo_read_pointer;   // the queue write pointer counts the FIFO reads
  logic [8:0]   queue_count;
  logic [7:0]   queue_write_pointer;
  logic [7:0]   queue_read_pointer;
  logic         read_pending;
  logic         last_was_write;
  logic         out_valid;
  logic         spare_valid;

  logic         queue_empty;
  logic         bypass;
  logic         want_write;
  logic         want_read;
  logic         do_write;
  logic         do_read;
  logic         fifo_push;

  assign queue_empty = fifo_count == 3'd0 && queue_count == 9'd0 && !read_pending;
  assign bypass = new_valid && queue_empty && !spare_valid;
  assign want_write = fifo_count != 3'd0 && queue_count != QUEUE_DEPTH;
  assign want_read = queue_count != 9'd0 && !spare_valid && !(out_valid && read_pending);
  assign do_write = want_write && (!want_read || fifo_count > 3'd2 || !last_was_write);
  assign do_read = want_read && !do_write;
  assign fifo_push = new_valid && !bypass && (fifo_count != FIFO_DEPTH || do_write);
  assign record_dropped = new_valid && !bypass && !fifo_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 3'd0;
      fifo_write_pointer <= 2'd0;
      queue_count <= 9'd0;
      queue_write_pointer <= 8'd0;
      queue_read_pointer <= 8'd0;
      read_pending <= 1'b0;
      last_was_write <= 1'b0;
    end else begin
      if (fifo_push && !do_write)
        fifo_count <= fifo_count + 3'd1;
      else if (do_write && !fifo_push)
        fifo_count <= fifo_count - 3'd1;
      if (fifo_push)
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      if (do_write)
        queue_count <= queue_count + 9'd1;
      else if (do_read)
        queue_count <= queue_count - 9'd1;
      if (do_write)
        queue_write_pointer <= queue_write_pointer + 8'd1;
      if (do_read)
        queue_read_pointer <= queue_read_pointer + 8'd1;
      read_pending <= do_read;
      if (do_write)
        last_was_write <= 1'b1;
      else if (do_read)
        last_was_write <= 1'b0;
    end
  end

  assign fifo_read_pointer = queue_write_pointer[1:0];

  // FIFO
  // An entry keeps one of the two type bits, because they are always
  // complementary in a built record.
  logic [127:0] fifo_entry [4];

  for (genvar entry = 0; entry < 4; entry++) begin : gen_fifo
    logic [127:1] entry_data;

    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      localparam int LOW = slice == 0 ? 1 : 32 * slice;

      logic                  slice_clock;
      logic [32*slice+31:LOW] slice_data;

      rha_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_push && fifo_write_pointer == entry),
        .test_enable (scan_en),
        .gclk        (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice_data <= new_record[32*slice+31:LOW];
      end

      assign entry_data[32*slice+31:LOW] = slice_data;
    end

    assign fifo_entry[entry] = {entry_data, !entry_data[1]};
  end

  // QUEUE MEMORY
  logic [127:0] queue_data;

  rha_sram_256x128 u_queue (
    .clk          (clk),
    .chip_enable  (do_write || do_read),
    .write_enable (do_write),
    .address      (do_write ? queue_write_pointer : queue_read_pointer),
    .write_data   (fifo_entry[fifo_read_pointer]),
    .read_data    (queue_data)
  );

  // OUTPUT SKID BUFFER
  // res_ready reaches only the enables of these registers, and res_data and
  // res_valid leave straight from them.
  logic         push;
  logic [127:0] push_data;
  logic         pop;
  logic         out_load;
  logic         spare_load;
  logic [127:0] out_next;
  logic [127:0] out_data;
  logic [127:0] spare_data;

  assign push = bypass || read_pending;
  assign push_data = read_pending ? queue_data : new_record;
  assign pop = out_valid && res_ready;
  assign out_load = (spare_valid && pop) || (push && (!out_valid || pop));
  assign spare_load = push && out_valid && !pop;
  assign out_next = spare_valid ? spare_data : push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= 1'b1;
      else if (pop)
        out_valid <= 1'b0;
      if (spare_load)
        spare_valid <= 1'b1;
      else if (pop)
        spare_valid <= 1'b0;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : gen_skid
    logic        out_clock;
    logic        spare_clock;
    logic [31:0] out_slice;
    logic [31:0] spare_slice;

    rha_clock_gate u_gate_out (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gclk        (out_clock)
    );

    rha_clock_gate u_gate_spare (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gclk        (spare_clock)
    );

    always_ff @(posedge out_clock) begin
      out_slice <= out_next[32*slice +: 32];
    end

    always_ff @(posedge spare_clock) begin
      spare_slice <= push_data[32*slice +: 32];
    end

    assign out_data[32*slice +: 32] = out_slice;
    assign spare_data[32*slice +: 32] = spare_slice;
  end

  assign res_data = out_data;
  assign res_valid = out_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(bank_hit))
        else $error("two banks returned a result in one cycle");
      assert (!(collect_hit && head_status))
        else $error("bank result meets a status request");
      assert (!(push && spare_valid))
        else $error("skid buffer overrun");
    end
  end

endmodule
