// Lane receiver with an elastic buffer between its recovered clock and clk_core.
module rha_lane #(
  parameter int EB_DEPTH = 32,
  parameter int CREDITS = 8) (
  input  logic        rx_clk,           // rxclkN after its mux
  input  logic [32:0] lane_data,
  input  logic        lane_rst_n,       // asynchronous
  input  logic        core_rst_n,       // asynchronous
  input  logic        clk,              // clk_core after its mux
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        credit_return,
  output logic        word_valid,
  output logic [33:0] word,             // {loss, control flag, data}
  output logic        rst_n,            // core side of the lane, synchronous to clk
  output logic        overflow_event);

  // Pointers run over a symmetric slice of the reflected binary code with
  // 2 * EB_DEPTH codes, so the wrap is a one-bit step at every even depth.
  localparam int CODE_WIDTH = $clog2(2 * EB_DEPTH);
  localparam int CODE_FIRST = (2 ** CODE_WIDTH - 2 * EB_DEPTH) / 2;
  localparam int CODE_LAST = CODE_FIRST + 2 * EB_DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(EB_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  typedef logic [CODE_WIDTH-1:0] code_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;

  localparam code_t FIRST_CODE = code_t'(CODE_FIRST);
  localparam code_t LAST_CODE = code_t'(CODE_LAST);
  localparam index_t LAST_INDEX = index_t'(EB_DEPTH - 1);
  localparam logic [CODE_WIDTH:0] CODE_SPAN = (CODE_WIDTH + 1)'(2 * EB_DEPTH);
  localparam logic [CODE_WIDTH:0] FULL_FILL = (CODE_WIDTH + 1)'(EB_DEPTH);

  function automatic code_t to_gray(code_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic code_t from_gray(code_t value);
    code_t result;
    result[CODE_WIDTH-1] = value[CODE_WIDTH-1];
    for (int bit_index = CODE_WIDTH - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  function automatic code_t next_gray(code_t gray);
    code_t value;
    value = from_gray(gray);
    if (value == LAST_CODE) begin
      value = FIRST_CODE;
    end else begin
      value = value + 1'b1;
    end
    return to_gray(value);
  endfunction

  function automatic index_t next_index(index_t index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  code_t rd_gray;                       // clk_core register, synchronized below

  // RECEIVE SIDE RESET
  // The core reset clears the write side as well, and running tells the core
  // side that this clock has actually come out of reset.
  logic rx_rst_n;
  logic rx_running;

  rha_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .arst_n(lane_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_n(rx_rst_n),
    .running(rx_running));

  // INPUT CAPTURE
  logic [32:0] capture;

  always_ff @(posedge rx_clk) begin
    capture <= lane_data;
  end

  // WRITE POINTER AND FULL FLAG
  code_t wr_gray;
  index_t wr_index;
  code_t rd_gray_sync;
  logic dropping;                       // words lost since the last write
  logic overflow_toggle;
  logic [CODE_WIDTH:0] fill;
  logic full;
  logic write;

  rha_sync #(
    .WIDTH(CODE_WIDTH)) u_rd_gray_sync (
    .clk(rx_clk),
    .d(rd_gray),
    .q(rd_gray_sync));

  always_comb begin
    code_t write_code;
    code_t read_code;
    write_code = from_gray(wr_gray);
    read_code = from_gray(rd_gray_sync);
    if (write_code >= read_code) begin
      fill = {1'b0, write_code} - {1'b0, read_code};
    end else begin
      fill = {1'b0, write_code} + CODE_SPAN - {1'b0, read_code};
    end
  end

  assign full = fill >= FULL_FILL;
  assign write = rx_rst_n && !full;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      wr_gray <= to_gray(FIRST_CODE);
      wr_index <= '0;
      dropping <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (full) begin
      dropping <= 1'b1;
      overflow_toggle <= overflow_toggle ^ !dropping;
    end else begin
      wr_gray <= next_gray(wr_gray);
      wr_index <= next_index(wr_index);
      dropping <= 1'b0;
    end
  end

  // BUFFER ENTRIES
  logic [EB_DEPTH-1:0][33:0] entries;

  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [33:0] value;

    rha_clock_gate u_entry_gate (
      .clk(rx_clk),
      .enable(write && wr_index == index_t'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk));

    always_ff @(posedge entry_clk) begin
      value <= {dropping, capture};
    end

    assign entries[entry] = value;
  end

  // CORE SIDE RESET
  // The core side leaves reset only after the receive side reports that it
  // has, so a lane reset taken while rx_clk is stopped keeps the lane idle
  // until its clock returns.
  logic running_sync;
  logic lane_rst_q;

  rha_sync u_running_sync (
    .clk(clk),
    .d(rx_running),
    .q(running_sync));

  always_ff @(posedge clk) begin
    lane_rst_q <= running_sync;
  end

  assign rst_n = lane_rst_q | test_mode;

  // READ POINTER AND CREDITS
  code_t wr_gray_sync;
  index_t rd_index;
  logic [CREDIT_WIDTH-1:0] credits;
  logic empty;
  logic read;

  rha_sync #(
    .WIDTH(CODE_WIDTH)) u_wr_gray_sync (
    .clk(clk),
    .d(wr_gray),
    .q(wr_gray_sync));

  assign empty = rd_gray == wr_gray_sync;
  assign read = !empty && credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_gray <= to_gray(FIRST_CODE);
      rd_index <= '0;
      credits <= CREDIT_WIDTH'(CREDITS);
      word_valid <= 1'b0;
    end else begin
      if (read) begin
        rd_gray <= next_gray(rd_gray);
        rd_index <= next_index(rd_index);
      end
      credits <= credits + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(read);
      word_valid <= read;
    end
  end

  // LANE OUTPUT REGISTER
  logic word_clk;

  rha_clock_gate u_word_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en),
    .gclk(word_clk));

  // An AND-OR read mux stays balanced at depths that are not a power of two.
  logic [33:0] read_word;

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < EB_DEPTH; entry++) begin
      read_word |= entries[entry] & {34{rd_index == index_t'(entry)}};
    end
  end

  always_ff @(posedge word_clk) begin
    word <= read_word;
  end

  // OVERFLOW EVENTS
  // The edge detector follows the synchronized toggle during reset, so the
  // toggle clearing with the lane never counts as an event.
  logic overflow_sync;
  logic overflow_seen;

  rha_sync u_overflow_sync (
    .clk(clk),
    .d(overflow_toggle),
    .q(overflow_sync));

  always_ff @(posedge clk) begin
    overflow_seen <= overflow_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= overflow_sync ^ overflow_seen;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits <= CREDIT_WIDTH'(CREDITS));
  assert property (@(posedge rx_clk) disable iff (rx_rst_n !== 1'b1)
    fill <= FULL_FILL);

endmodule
