// Sticky saturating error counters, cleared only by the core reset.
module rha_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  overflow_event,
  input  logic        lock_loss,
  input  logic        record_dropped,
  output logic [31:0] overflow_count,   // lane N in bits 8N+7:8N
  output logic [7:0]  lock_loss_count,
  output logic [15:0] drop_count
);

  // LANE OVERFLOW EVENTS
  logic [7:0] lane_overflows [4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_overflows[lane] <= '0;
      else if (overflow_event[lane] && lane_overflows[lane] != 8'hFF)
        lane_overflows[lane] <= lane_overflows[lane] + 8'd1;
    end

    assign overflow_count[8*lane +: 8] = lane_overflows[lane];
  end

  // LOCK LOSSES
  always_ff @(posedge clk) begin
    if (!rst_n)
      lock_loss_count <= '0;
    else if (lock_loss && lock_loss_count != 8'hFF)
      lock_loss_count <= lock_loss_count + 8'd1;
  end

  // DROPPED RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_count <= '0;
    else if (record_dropped && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

endmodule
