module solver_lane (
  input  logic               dual,
  input  logic signed [24:0] broadcast,
  input  logic [15:0]        cost,
  input  logic signed [24:0] distance,
  input  logic               reached,
  input  logic signed [24:0] potential,
  input  logic               visited,
  output logic signed [24:0] sum,
  output logic               improve
);

  // a search step forms broadcast + cost + potential, and the dual update
  // forms broadcast - distance + potential, on the same adder
  logic [24:0] addend;

  assign addend = dual ? ~distance : {9'd0, cost};
  assign sum = broadcast + addend + potential + {24'd0, dual};
  assign improve = !visited && cost != 16'hffff && (!reached || sum < distance);

endmodule
