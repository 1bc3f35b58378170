// One counter bank: 1,024 saturating 16-bit row counters in a 256x64 memory.
module rha_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bank bus from dispatch
  input  logic        op_select,       // this bank takes the operation on the bus
  input  logic        op_act,
  input  logic        op_fail,
  input  logic        op_refresh,
  input  logic        op_thresh,
  input  logic [15:0] op_arg,          // physical row, or threshold

  // result toward the collector
  output logic        result_hit,
  output logic [3:0]  result_flags,    // p-2, p-1, p+1, p+2 in bits 0 to 3
  output logic [63:0] result_counts    // p-2 in 15:0 up to p+2 in 63:48
);

  // STAGE 1: DISPATCH REGISTER, FIRST READ OR CLEAR
  logic        stage1_act;
  logic        stage1_fail;
  logic        stage1_refresh;
  logic        stage1_thresh;
  logic [15:0] stage1_arg;
  logic        stage1_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_act <= 1'b0;
      stage1_fail <= 1'b0;
      stage1_refresh <= 1'b0;
      stage1_thresh <= 1'b0;
    end else begin
      stage1_act <= op_select && op_act;
      stage1_fail <= op_select && op_fail;
      stage1_refresh <= op_select && op_refresh;
      stage1_thresh <= op_select && op_thresh;
    end
  end

  rha_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (op_select),
    .test_enable (scan_en),
    .gclk        (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_arg <= op_arg;
  end

  // STAGE 2: COUNT UPDATE OR SECOND READ
  logic        stage2_act;
  logic        stage2_fail;
  logic        stage2_thresh;
  logic [15:0] stage2_arg;
  logic        stage2_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_act <= 1'b0;
      stage2_fail <= 1'b0;
      stage2_thresh <= 1'b0;
    end else begin
      stage2_act <= stage1_act;
      stage2_fail <= stage1_fail;
      stage2_thresh <= stage1_thresh;
    end
  end

  rha_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_act || stage1_fail || stage1_thresh),
    .test_enable (scan_en),
    .gclk        (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_arg <= stage1_arg;
  end

  // STAGE 3: NEIGHBOR COUNT SELECT
  logic        stage3_fail;
  logic        stage3_thresh;
  logic [15:0] stage3_arg;
  logic        stage3_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_fail <= 1'b0;
      stage3_thresh <= 1'b0;
    end else begin
      stage3_fail <= stage2_fail;
      stage3_thresh <= stage2_thresh;
    end
  end

  rha_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_fail || stage2_thresh),
    .test_enable (scan_en),
    .gclk        (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_arg <= stage2_arg;
  end

  // READ ADDRESSES
  // A fail capture reads the word of p-2 and then the word of p+2, so the
  // five rows p-2 to p+2 lie in these two. The addresses wrap at the ends of
  // the bank, where the wrapped word feeds only neighbors that read as zero.
  logic [7:0]  stage1_word;
  logic [7:0]  stage2_word;
  logic [7:0]  low_word;
  logic [7:0]  high_word;
  logic        first_read;
  logic        second_read;
  logic        read_now;
  logic [7:0]  read_word;

  assign stage1_word = stage1_arg[9:2];
  assign stage2_word = stage2_arg[9:2];
  assign low_word = stage1_arg[1] ? stage1_word : stage1_word - 8'd1;
  assign high_word = stage2_arg[1] ? stage2_word + 8'd1 : stage2_word;

  assign first_read = stage1_act || stage1_fail;
  assign second_read = stage2_fail;
  assign read_now = first_read || second_read;

  always_comb begin
    if (stage1_fail)
      read_word = low_word;
    else if (stage1_act)
      read_word = stage1_word;
    else
      read_word = high_word;
  end

  // PENDING WRITE
  // The pending word goes to the memory in the update cycle of the next
  // activation, when the port is free, and reads forward from it until then.
  // A clear cancels it, so no count of the old window reaches the memory.
  logic        pending_valid;
  logic [7:0]  pending_word;
  logic [63:0] pending_data;
  logic [31:0] pending_data_low;
  logic [31:0] pending_data_high;
  logic        clear_now;
  logic        update_now;
  logic        write_now;
  logic        pending_low_clock;
  logic        pending_high_clock;
  logic        pending_word_clock;
  logic [63:0] updated_word;

  assign clear_now = stage1_refresh;
  assign update_now = stage2_act;
  assign write_now = pending_valid && update_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (update_now)
      pending_valid <= 1'b1;
    else if (clear_now)
      pending_valid <= 1'b0;
  end

  rha_clock_gate u_gate_pending_low (
    .clk         (clk),
    .enable      (update_now),
    .test_enable (scan_en),
    .gclk        (pending_low_clock)
  );

  rha_clock_gate u_gate_pending_high (
    .clk         (clk),
    .enable      (update_now),
    .test_enable (scan_en),
    .gclk        (pending_high_clock)
  );

  rha_clock_gate u_gate_pending_word (
    .clk         (clk),
    .enable      (update_now),
    .test_enable (scan_en),
    .gclk        (pending_word_clock)
  );

  always_ff @(posedge pending_low_clock) begin
    pending_data_low <= updated_word[31:0];
  end

  always_ff @(posedge pending_high_clock) begin
    pending_data_high <= updated_word[63:32];
  end

  assign pending_data = {pending_data_high, pending_data_low};

  always_ff @(posedge pending_word_clock) begin
    pending_word <= stage2_word;
  end

  // WORD-VALID MAP
  logic [255:0] word_valid;

  for (genvar group = 0; group < 8; group++) begin : gen_valid_group
    logic        group_clock;
    logic [31:0] group_valid;

    rha_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || clear_now || (write_now && pending_word[7:5] == group)),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (!rst_n || clear_now)
        group_valid <= '0;
      else
        group_valid <= group_valid | (32'd1 << pending_word[4:0]);
    end

    assign word_valid[32*group +: 32] = group_valid;
  end

  // COUNTER MEMORY
  logic [63:0] memory_data;

  rha_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (read_now || write_now),
    .write_enable (write_now),
    .address      (write_now ? pending_word : read_word),
    .write_data   (pending_data),
    .read_data    (memory_data)
  );

  // READ DATA
  // Forwarding and the valid bit are looked up at the read edge, because the
  // pending word cannot change between a read and the cycle that uses it.
  logic        read_forward;
  logic        read_word_valid;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    read_forward <= pending_valid && pending_word == read_word;
    read_word_valid <= word_valid[read_word];
  end

  always_comb begin
    if (read_forward)
      read_data = pending_data;
    else if (read_word_valid)
      read_data = memory_data;
    else
      read_data = 64'd0;
  end

  // ACTIVATION UPDATE
  logic [1:0]  update_index;
  logic [15:0] old_count;
  logic [15:0] new_count;

  assign update_index = stage2_arg[1:0];
  assign old_count = read_data[16*update_index +: 16];
  assign new_count = old_count == 16'hFFFF ? old_count : old_count + 16'd1;

  // Each field is written through a constant slice. Yosys writes a variable
  // slice on the left as a shift by a negative amount, which Verilator applies
  // without the offset, so the new count would be lost in the netlist form.
  for (genvar field = 0; field < 4; field++) begin : gen_update
    assign updated_word[16*field +: 16] = update_index == field ? new_count : read_data[16*field +: 16];
  end

  // LOW WORD OF A FAIL CAPTURE
  logic [63:0] low_data;
  logic [31:0] low_data_low;
  logic [31:0] low_data_high;
  logic        low_data_low_clock;
  logic        low_data_high_clock;

  rha_clock_gate u_gate_low_data_low (
    .clk         (clk),
    .enable      (stage2_fail),
    .test_enable (scan_en),
    .gclk        (low_data_low_clock)
  );

  rha_clock_gate u_gate_low_data_high (
    .clk         (clk),
    .enable      (stage2_fail),
    .test_enable (scan_en),
    .gclk        (low_data_high_clock)
  );

  always_ff @(posedge low_data_low_clock) begin
    low_data_low <= read_data[31:0];
  end

  always_ff @(posedge low_data_high_clock) begin
    low_data_high <= read_data[63:32];
  end

  assign low_data = {low_data_high, low_data_low};

  // NEIGHBOR COUNTS
  // The low word always holds p-2 and the high word p+2. Row p-1 lies in the
  // high word only when it starts a word (p = 4k+1), and row p+1 lies in the
  // low word only when it ends one (p = 4k+2).
  logic [9:0]  stage3_row;
  logic [1:0]  index;
  logic [1:0]  index_minus_two;
  logic [1:0]  index_minus_one;
  logic [1:0]  index_plus_one;
  logic [1:0]  index_plus_two;
  logic [63:0] minus_one_data;
  logic [63:0] plus_one_data;
  logic [63:0] neighbor_counts;

  assign stage3_row = stage3_arg[9:0];
  assign index = stage3_row[1:0];
  assign index_minus_two = index - 2'd2;
  assign index_minus_one = index - 2'd1;
  assign index_plus_one = index + 2'd1;
  assign index_plus_two = index + 2'd2;
  assign minus_one_data = index == 2'd1 ? read_data : low_data;
  assign plus_one_data = index == 2'd2 ? low_data : read_data;

  assign neighbor_counts[15:0] = stage3_row >= 10'd2 ? low_data[16*index_minus_two +: 16] : 16'd0;
  assign neighbor_counts[31:16] = stage3_row != 10'd0 ? minus_one_data[16*index_minus_one +: 16] : 16'd0;
  assign neighbor_counts[47:32] = stage3_row != 10'd1023 ? plus_one_data[16*index_plus_one +: 16] : 16'd0;
  assign neighbor_counts[63:48] = stage3_row <= 10'd1021 ? read_data[16*index_plus_two +: 16] : 16'd0;

  // STAGE 4: THRESHOLD COMPARE
  logic        stage4_fail;
  logic [63:0] stage4_counts;
  logic [31:0] stage4_counts_low;
  logic [31:0] stage4_counts_high;
  logic        stage4_low_clock;
  logic        stage4_high_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage4_fail <= 1'b0;
    else
      stage4_fail <= stage3_fail;
  end

  rha_clock_gate u_gate_stage4_low (
    .clk         (clk),
    .enable      (stage3_fail),
    .test_enable (scan_en),
    .gclk        (stage4_low_clock)
  );

  rha_clock_gate u_gate_stage4_high (
    .clk         (clk),
    .enable      (stage3_fail),
    .test_enable (scan_en),
    .gclk        (stage4_high_clock)
  );

  always_ff @(posedge stage4_low_clock) begin
    stage4_counts_low <= neighbor_counts[31:0];
  end

  always_ff @(posedge stage4_high_clock) begin
    stage4_counts_high <= neighbor_counts[63:32];
  end

  assign stage4_counts = {stage4_counts_high, stage4_counts_low};

  // THRESHOLD
  // A threshold write reaches this register in the same cycle in which an
  // operation issued with it would compare, so records keep their order.
  logic [15:0] threshold;
  logic        threshold_clock;

  rha_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (stage3_thresh || !rst_n),
    .test_enable (scan_en),
    .gclk        (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (!rst_n)
      threshold <= 16'hFFFF;
    else
      threshold <= stage3_arg;
  end

  // RESULT
  logic [3:0] flags;

  for (genvar neighbor = 0; neighbor < 4; neighbor++) begin : gen_compare
    assign flags[neighbor] = stage4_counts[16*neighbor +: 16] > threshold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_hit <= 1'b0;
    else
      result_hit <= stage4_fail && flags != 4'd0;
  end

  always_ff @(posedge clk) begin
    result_flags <= flags;
  end

  // The counts stay in stage 4 for two cycles, because the next fail capture
  // of this bank reaches it two cycles later at the earliest.
  assign result_counts = stage4_counts;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_now && read_now))
        else $error("bank update cycle collides with a read");
      assert (!(op_select && (op_act || op_fail || op_refresh) && (stage1_act || stage1_fail || stage1_refresh)))
        else $error("bank operation issued to a busy bank");
    end
  end

endmodule
