module solver_min_tree #(
  parameter int INPUTS = 32,
  parameter int LEVELS = 3,
  parameter int INDEX_BITS = 5
) (
  input  logic [INPUTS-1:0][24:0]                     in_value,
  input  logic [INPUTS-1:0][INDEX_BITS-1:0]           in_index,
  output logic [(INPUTS>>LEVELS)-1:0][24:0]           out_value,
  output logic [(INPUTS>>LEVELS)-1:0][INDEX_BITS-1:0] out_index
);

  logic [LEVELS:0][INPUTS-1:0][24:0] level_value;
  logic [LEVELS:0][INPUTS-1:0][INDEX_BITS-1:0] level_index;

  assign level_value[0] = in_value;
  assign level_index[0] = in_index;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int NODES = INPUTS >> (level + 1);

    for (genvar node = 0; node < NODES; node++) begin : g_node
      solver_select #(.INDEX_BITS(INDEX_BITS)) u_select (
        .low_value  (level_value[level][2*node]),
        .low_index  (level_index[level][2*node]),
        .high_value (level_value[level][2*node+1]),
        .high_index (level_index[level][2*node+1]),
        .value      (level_value[level+1][node]),
        .index      (level_index[level+1][node])
      );
    end

    // positions past the last node of a level carry nothing
    if (NODES < INPUTS) begin : g_unused
      assign level_value[level+1][INPUTS-1:NODES] = '0;
      assign level_index[level+1][INPUTS-1:NODES] = '0;
    end
  end

  for (genvar node = 0; node < (INPUTS >> LEVELS); node++) begin : g_out
    assign out_value[node] = level_value[LEVELS][node];
    assign out_index[node] = level_index[LEVELS][node];
  end

endmodule
