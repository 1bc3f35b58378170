// Record decode, configuration writes and the per-bank row scrambler.
module rha_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_accept,
  input  logic [127:0] rec_data,
  output logic         op_act,
  output logic         op_fail,
  output logic         op_refresh,
  output logic         op_thresh,
  output logic         op_status,
  output logic [2:0]   op_bank,
  output logic [15:0]  op_arg,      // physical row, bank mask or threshold
  output logic [9:0]   op_row,
  output logic [31:0]  op_tag       // fail tag, or packet bits 31:16 for a status request
);

  localparam logic [1:0] KIND_ACTIVATION = 2'd0;
  localparam logic [1:0] KIND_FAIL = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  localparam logic [2:0] REGISTER_SELECT = 3'd0;
  localparam logic [2:0] REGISTER_MASK = 3'd1;
  localparam logic [2:0] REGISTER_THRESH = 3'd2;

  localparam logic [39:0] SELECT_IDENTITY = 40'h98_7654_3210;

  // RECORD FIELDS
  logic [1:0]  kind;
  logic [9:0]  logical_row;
  logic [2:0]  register_select;
  logic        status_request;
  logic [63:0] write_data;
  logic        config_write;

  assign kind = rec_data[1:0];
  assign op_bank = rec_data[4:2];
  assign logical_row = rec_data[14:5];
  assign register_select = rec_data[7:5];
  assign status_request = rec_data[8];
  assign write_data = rec_data[127:64];
  assign config_write = rec_accept && kind == KIND_CONFIG;

  // CONFIGURATION REGISTERS
  logic [39:0] row_select [8];
  logic [9:0]  row_mask [8];

  for (genvar bank = 0; bank < 8; bank++) begin : gen_config
    logic        select_write;
    logic        mask_write;
    logic        select_low_clock;
    logic        select_high_clock;
    logic        mask_clock;
    logic [19:0] select_low;
    logic [19:0] select_high;
    logic [9:0]  mask;

    assign select_write = config_write && op_bank == bank && register_select == REGISTER_SELECT;
    assign mask_write = config_write && op_bank == bank && register_select == REGISTER_MASK;

    rha_clock_gate u_gate_select_low (
      .clk         (clk),
      .enable      (select_write || !rst_n),
      .test_enable (scan_en),
      .gclk        (select_low_clock)
    );

    rha_clock_gate u_gate_select_high (
      .clk         (clk),
      .enable      (select_write || !rst_n),
      .test_enable (scan_en),
      .gclk        (select_high_clock)
    );

    rha_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mask_write || !rst_n),
      .test_enable (scan_en),
      .gclk        (mask_clock)
    );

    always_ff @(posedge select_low_clock) begin
      if (!rst_n)
        select_low <= SELECT_IDENTITY[19:0];
      else
        select_low <= write_data[19:0];
    end

    always_ff @(posedge select_high_clock) begin
      if (!rst_n)
        select_high <= SELECT_IDENTITY[39:20];
      else
        select_high <= write_data[39:20];
    end

    always_ff @(posedge mask_clock) begin
      if (!rst_n)
        mask <= '0;
      else
        mask <= write_data[9:0];
    end

    assign row_select[bank] = {select_high, select_low};
    assign row_mask[bank] = mask;
  end

  // SCRAMBLER
  logic [39:0] bank_select;
  logic [9:0]  bank_mask;
  logic [15:0] row_source;
  logic [9:0]  physical_row;

  assign bank_select = row_select[op_bank];
  assign bank_mask = row_mask[op_bank];

  // Field values 10 to 15 index the zero padding, so they drive 0.
  assign row_source = {6'd0, logical_row};

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : gen_scramble
    assign physical_row[bit_index] = row_source[bank_select[4*bit_index +: 4]] ^ bank_mask[bit_index];
  end

  // DECODED OPERATION
  assign op_act = kind == KIND_ACTIVATION;
  assign op_fail = kind == KIND_FAIL;
  assign op_refresh = kind == KIND_REFRESH;
  assign op_thresh = kind == KIND_CONFIG && register_select == REGISTER_THRESH;
  assign op_status = kind == KIND_CONFIG && status_request;
  assign op_row = logical_row;

  always_comb begin
    if (op_refresh)
      op_arg = {8'd0, rec_data[23:16]};
    else if (kind == KIND_CONFIG)
      op_arg = write_data[15:0];
    else
      op_arg = {6'd0, physical_row};
  end

  assign op_tag = op_fail ? rec_data[63:32] : {16'd0, rec_data[31:16]};

  logic unused_fields;
  assign unused_fields = ^{rec_data[15], write_data[63:40]};

endmodule
