module solver_select #(
  parameter int INDEX_BITS = 5
) (
  input  logic signed [24:0]     low_value,
  input  logic [INDEX_BITS-1:0]  low_index,
  input  logic signed [24:0]     high_value,
  input  logic [INDEX_BITS-1:0]  high_index,
  output logic signed [24:0]     value,
  output logic [INDEX_BITS-1:0]  index
);

  // the lower index wins a tie
  logic low_wins;

  assign low_wins = low_value <= high_value;
  assign value = low_wins ? low_value : high_value;
  assign index = low_wins ? low_index : high_index;

endmodule
