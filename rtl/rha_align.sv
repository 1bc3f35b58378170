// Lane aligner that locks on markers and reads the four lanes in lockstep.
module rha_align #(
  parameter int SKID_DEPTH = 8) (
  input  logic             clk,
  input  logic             rst_n,            // core reset
  input  logic             scan_en,
  input  logic [3:0]       lane_rst_n,       // core side of each lane
  input  logic [3:0]       word_valid,
  input  logic [3:0][33:0] word,             // {loss, control flag, data}
  output logic [3:0]       credit_return,
  output logic             rec_valid,
  output logic [127:0]     rec_data,
  input  logic             rec_ready,
  output logic             lock_loss);

  localparam logic [31:0] MARKER = 32'hB5A3_C01E;
  localparam int STORAGE = SKID_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORAGE);
  localparam int COUNT_WIDTH = $clog2(STORAGE + 1);

  // A held marker is dropped at the end of its 25th cycle at the head, and
  // lock is lost at the end of the 32nd cycle that a lane stays empty while
  // another lane holds words. Both counters start at 0.
  localparam logic [4:0] HOLD_LAST = 5'd24;
  localparam logic [4:0] EMPTY_LAST = 5'd31;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;
  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    PROVISIONAL = 2'd1,
    CONFIRMED = 2'd2
  } lock_state_t;

  localparam pointer_t LAST_POINTER = pointer_t'(STORAGE - 1);

  logic [3:0] head_valid;
  logic [3:0] head_marker;
  logic [3:0] head_loss;
  logic [3:0] head_control;
  logic [3:0][31:0] head_data;
  logic [3:0] pop;

  // SKID SLICES
  // Each slice is a head register and STORAGE entries behind it, so it holds
  // SKID_DEPTH words, one for every credit of its lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    logic [34:0] incoming;              // {marker, loss, control flag, data}
    logic [34:0] head;
    logic [STORAGE-1:0][34:0] stored;
    pointer_t read_pointer;
    pointer_t write_pointer;
    logic [COUNT_WIDTH-1:0] count;
    logic valid;
    logic stored_empty;
    logic to_head;
    logic to_storage;
    logic head_load;
    logic head_clk;
    logic unload;
    logic returned;
    logic [34:0] stored_head;

    assign incoming = {word[lane][32] && word[lane][31:0] == MARKER, word[lane]};
    assign stored_empty = count == '0;
    assign to_head = word_valid[lane] && stored_empty && (!valid || pop[lane]);
    assign to_storage = word_valid[lane] && !to_head;
    assign head_load = (!valid || pop[lane]) && (word_valid[lane] || !stored_empty);
    assign unload = pop[lane] && !stored_empty;

    // HEAD REGISTER
    rha_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gclk(head_clk));

    always_comb begin
      stored_head = '0;
      for (int entry = 0; entry < STORAGE; entry++) begin
        stored_head |= stored[entry] & {35{read_pointer == pointer_t'(entry)}};
      end
    end

    always_ff @(posedge head_clk) begin
      head <= stored_empty ? incoming : stored_head;
    end

    // STORAGE ENTRIES
    for (genvar entry = 0; entry < STORAGE; entry++) begin : g_entry
      logic entry_clk;
      logic [34:0] value;

      rha_clock_gate u_entry_gate (
        .clk(clk),
        .enable(to_storage && write_pointer == pointer_t'(entry)),
        .test_enable(scan_en),
        .gclk(entry_clk));

      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end

      assign stored[entry] = value;
    end

    // SLICE CONTROL
    always_ff @(posedge clk) begin
      if (!lane_rst_n[lane]) begin
        valid <= 1'b0;
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        returned <= 1'b0;
      end else begin
        if (head_load) begin
          valid <= 1'b1;
        end else if (pop[lane]) begin
          valid <= 1'b0;
        end
        if (unload) begin
          read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
        end
        if (to_storage) begin
          write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
        end
        count <= count + COUNT_WIDTH'(to_storage) - COUNT_WIDTH'(unload);
        returned <= pop[lane];
      end
    end

    assign credit_return[lane] = returned;
    assign head_valid[lane] = valid;
    assign head_marker[lane] = head[34];
    assign head_loss[lane] = head[33];
    assign head_control[lane] = head[32];
    assign head_data[lane] = head[31:0];

    assert property (@(posedge clk) disable iff (lane_rst_n[lane] !== 1'b1)
      !(to_storage && count == COUNT_WIDTH'(STORAGE)));
  end

  // LOCK STATE
  lock_state_t state;
  lock_state_t state_next;
  logic [3:0][4:0] hold_count;
  logic [3:0][4:0] empty_count;
  logic [3:0] held;
  logic [3:0] waiting;
  logic [3:0] expired;
  logic locked;
  logic all_valid;
  logic marker_group;
  logic slot_bad;
  logic lane_in_reset;
  logic starved;
  logic record_free;
  logic step;
  logic lose;
  logic load;

  assign locked = state != SEARCH;
  assign all_valid = &head_valid;
  assign marker_group = all_valid && &head_marker;
  assign slot_bad = (|head_control && !(&head_control))
                 || (|head_marker && !(&head_marker))
                 || |head_loss;
  assign lane_in_reset = !(&lane_rst_n);
  assign held = head_valid & head_marker;
  assign waiting = ~head_valid & {4{|head_valid}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_expired
    assign expired[lane] = empty_count[lane] == EMPTY_LAST;
  end

  assign starved = |(waiting & expired);

  // LOCKSTEP READ
  // rec_ready only enters through record_free, which keeps the path from the
  // port into the slice pops and the record gates short.
  assign record_free = !rec_valid || rec_ready;
  assign step = locked && all_valid && !slot_bad && !lane_in_reset
             && (state == PROVISIONAL || record_free);
  assign lose = locked && (lane_in_reset || starved || (all_valid && slot_bad));
  assign load = step && state == CONFIRMED && !(|head_control);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (locked) begin
        pop[lane] = step;
      end else begin
        pop[lane] = head_valid[lane]
                 && (marker_group || !head_marker[lane] || hold_count[lane] == HOLD_LAST);
      end
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      SEARCH: begin
        if (marker_group) begin
          state_next = PROVISIONAL;
        end
      end
      PROVISIONAL: begin
        if (lose) begin
          state_next = SEARCH;
        end else if (step && marker_group) begin
          state_next = CONFIRMED;
        end
      end
      default: begin
        if (lose) begin
          state_next = SEARCH;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEARCH;
      lock_loss <= 1'b0;
      hold_count <= '0;
      empty_count <= '0;
    end else begin
      state <= state_next;
      lock_loss <= lose;
      for (int lane = 0; lane < 4; lane++) begin
        hold_count[lane] <= (!locked && held[lane] && !pop[lane]) ? hold_count[lane] + 1'b1 : '0;
        empty_count[lane] <= (locked && waiting[lane]) ? empty_count[lane] + 1'b1 : '0;
      end
    end
  end

  // RECORD REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_record
    logic record_clk;
    logic [31:0] value;

    rha_clock_gate u_record_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(record_clk));

    always_ff @(posedge record_clk) begin
      value <= head_data[part];
    end

    assign rec_data[32*part +: 32] = value;
  end

endmodule
