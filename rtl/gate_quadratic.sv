module gate_quadratic (
  input  logic               clk,
  input  logic signed [15:0] dx,
  input  logic signed [15:0] dy,
  input  logic signed [23:0] inverse_xx,
  input  logic signed [23:0] inverse_xy,
  input  logic signed [23:0] inverse_yy,
  output logic signed [56:0] num
);

  logic [30:0]        square_x;
  logic [30:0]        square_y;
  logic signed [31:0] product_xy;
  logic signed [32:0] product_xy_double;

  logic [41:0]        low_xx;
  logic signed [43:0] low_xy;
  logic [41:0]        low_yy;
  logic signed [41:0] high_xx;
  logic signed [42:0] high_xy;
  logic signed [41:0] high_yy;

  logic signed [45:0] low_sum;
  logic signed [44:0] high_sum;

  // squares and cross product
  always_ff @(posedge clk) begin
    square_x <= 31'(dx * dx);
    square_y <= 31'(dy * dy);
    product_xy <= dx * dy;
  end

  assign product_xy_double = {product_xy, 1'b0};

  // inverse entries split into a signed high and an unsigned low half
  // Each product is registered alone, so that one cycle holds a 12-row multiply and the next
  // cycle the three-term sums.
  always_ff @(posedge clk) begin
    low_xx <= inverse_xx[11:0] * square_x;
    low_xy <= $signed({1'b0, inverse_xy[11:0]}) * product_xy_double;
    low_yy <= inverse_yy[11:0] * square_y;
    high_xx <= $signed(inverse_xx[23:12]) * $signed({1'b0, square_x});
    high_xy <= $signed(inverse_xy[23:12]) * product_xy_double;
    high_yy <= $signed(inverse_yy[23:12]) * $signed({1'b0, square_y});
  end

  // partial sums
  always_ff @(posedge clk) begin
    low_sum <= 46'(low_xx) + 46'(low_xy) + 46'(low_yy);
    high_sum <= 45'(high_xx) + 45'(high_xy) + 45'(high_yy);
  end

  always_ff @(posedge clk) begin
    num <= (57'(high_sum) <<< 12) + 57'(low_sum);
  end

endmodule
