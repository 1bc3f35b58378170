// In-order issue of decoded records to the counter banks, one per cycle.
module rha_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // record from the aligner and its decode
  input  logic        rec_valid,
  output logic        rec_ready,
  output logic        rec_accept,
  input  logic        in_act,
  input  logic        in_fail,
  input  logic        in_refresh,
  input  logic        in_thresh,
  input  logic        in_status,
  input  logic [2:0]  in_bank,
  input  logic [15:0] in_arg,
  input  logic [9:0]  in_row,
  input  logic [31:0] in_tag,

  // bank bus, registered at each bank
  output logic [7:0]  bank_select,
  output logic        bank_act,
  output logic        bank_fail,
  output logic        bank_refresh,
  output logic        bank_thresh,
  output logic [15:0] bank_arg,

  // issue record toward the collector
  output logic        issue_fail,
  output logic        issue_status,
  output logic [2:0]  issue_bank,
  output logic [9:0]  issue_row,
  output logic [31:0] issue_tag
);

  // OPERATION REGISTER
  logic        op_valid;
  logic        op_act;
  logic        op_fail;
  logic        op_refresh;
  logic        op_thresh;
  logic        op_status;
  logic [2:0]  op_bank;
  logic [15:0] op_arg;
  logic [9:0]  op_row;
  logic [31:0] op_tag;
  logic        op_clock;
  logic        op_row_clock;
  logic        op_tag_clock;

  assign rec_accept = rec_valid && rec_ready;

  rha_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (rec_accept),
    .test_enable (scan_en),
    .gclk        (op_clock)
  );

  rha_clock_gate u_gate_op_row (
    .clk         (clk),
    .enable      (rec_accept),
    .test_enable (scan_en),
    .gclk        (op_row_clock)
  );

  rha_clock_gate u_gate_op_tag (
    .clk         (clk),
    .enable      (rec_accept),
    .test_enable (scan_en),
    .gclk        (op_tag_clock)
  );

  always_ff @(posedge op_clock) begin
    op_act <= in_act;
    op_fail <= in_fail;
    op_refresh <= in_refresh;
    op_thresh <= in_thresh;
    op_status <= in_status;
    op_bank <= in_bank;
    op_arg <= in_arg;
  end

  always_ff @(posedge op_row_clock) begin
    op_row <= in_row;
  end

  always_ff @(posedge op_tag_clock) begin
    op_tag <= in_tag;
  end

  // BANK OCCUPANCY
  // Every bank operation holds its bank for two cycles, so a bank is busy
  // exactly when it took an operation at the last edge.
  logic [7:0] busy;
  logic [7:0] op_need;
  logic [7:0] in_need;
  logic       issue;

  always_comb begin
    if (op_act || op_fail)
      op_need = 8'd1 << op_bank;
    else if (op_refresh)
      op_need = op_arg[7:0];
    else
      op_need = 8'd0;
  end

  always_comb begin
    if (in_act || in_fail)
      in_need = 8'd1 << in_bank;
    else if (in_refresh)
      in_need = in_arg[7:0];
    else
      in_need = 8'd0;
  end

  assign issue = op_valid && (op_need & busy) == 8'd0;

  // NEXT STATE
  // rec_ready is computed one cycle ahead from the operation that will sit
  // in the register, so that it leaves a flop toward the aligner.
  logic       op_valid_next;
  logic [7:0] need_next;
  logic [7:0] busy_next;

  assign op_valid_next = rec_accept || (op_valid && !issue);
  assign need_next = rec_accept ? in_need : op_need;
  assign busy_next = issue ? op_need : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      busy <= '0;
      rec_ready <= 1'b0;
    end else begin
      op_valid <= op_valid_next;
      busy <= busy_next;
      rec_ready <= !op_valid_next || (need_next & busy_next) == 8'd0;
    end
  end

  // BANK BUS
  always_comb begin
    if (!issue)
      bank_select = 8'd0;
    else if (op_thresh)
      bank_select = 8'd1 << op_bank;
    else
      bank_select = op_need;
  end

  assign bank_act = op_act;
  assign bank_fail = op_fail;
  assign bank_refresh = op_refresh;
  assign bank_thresh = op_thresh;
  assign bank_arg = op_arg;

  // ISSUE RECORD
  assign issue_fail = issue && op_fail;
  assign issue_status = issue && op_status;
  assign issue_bank = op_bank;
  assign issue_row = op_row;
  assign issue_tag = op_tag;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rec_accept && op_valid && !issue))
        else $error("dispatch accepted a record while the operation register stalls");
    end
  end

endmodule
