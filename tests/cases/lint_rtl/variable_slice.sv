// Counter word update with slices written through variable bases.
module variable_slice #(
  parameter int FIELDS = 4) (
  input  logic        clk,
  input  logic [1:0]  update_index,
  input  logic [15:0] new_count,
  input  logic [63:0] read_data,
  output logic [63:0] updated_word,
  output logic [63:0] packed_word,
  output logic [63:0] spread_word,
  output logic [7:0]  low_byte,
  output logic        small);

  // VARIABLE BASES
  always_comb begin
    updated_word = read_data;
    updated_word[16*update_index +: 16] = new_count;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++)
      packed_word[lane*8 +: 8] <= read_data[8*lane +: 8];
  end

  always_comb begin
    {low_byte, spread_word[update_index*16 -: 16]} = {read_data[7:0], new_count};
  end

  // CONSTANT BASES AND READS
  for (genvar field = 0; field < FIELDS; field++) begin : gen_field
    assign spread_word[16*field +: 16] = read_data[16*update_index +: 16];
  end

  assign small = read_data[16*update_index +: 16] <= new_count;

endmodule
