module gate_quadratic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               pipeline_clock_enable,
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
  logic               square_x_clk;
  logic               square_y_clk;
  logic               product_xy_clk;

  logic [41:0]        low_xx;
  logic signed [43:0] low_xy;
  logic [41:0]        low_yy;
  logic signed [41:0] high_xx;
  logic signed [42:0] high_xy;
  logic signed [41:0] high_yy;
  logic               low_xx_clk;
  logic               low_xy_clk;
  logic               low_yy_clk;
  logic               high_xx_clk;
  logic               high_xy_clk;
  logic               high_yy_clk;

  logic signed [45:0] low_sum;
  logic signed [44:0] high_sum;
  logic               low_sum_clk;
  logic               high_sum_clk;
  logic               num_clk;

  // squares and cross product
  clock_gate u_gate_square_x (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (square_x_clk)
  );

  always_ff @(posedge square_x_clk) begin
    square_x <= 31'(dx * dx);
  end

  clock_gate u_gate_square_y (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (square_y_clk)
  );

  always_ff @(posedge square_y_clk) begin
    square_y <= 31'(dy * dy);
  end

  clock_gate u_gate_product_xy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (product_xy_clk)
  );

  always_ff @(posedge product_xy_clk) begin
    product_xy <= dx * dy;
  end

  assign product_xy_double = {product_xy, 1'b0};

  // inverse entries split into a signed high and an unsigned low half
  // Each product is registered alone, so that one cycle holds a 12-row multiply and the next
  // cycle the three-term sums.
  clock_gate u_gate_low_xx (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low_xx_clk)
  );

  always_ff @(posedge low_xx_clk) begin
    low_xx <= inverse_xx[11:0] * square_x;
  end

  clock_gate u_gate_low_xy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low_xy_clk)
  );

  always_ff @(posedge low_xy_clk) begin
    low_xy <= $signed({1'b0, inverse_xy[11:0]}) * product_xy_double;
  end

  clock_gate u_gate_low_yy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low_yy_clk)
  );

  always_ff @(posedge low_yy_clk) begin
    low_yy <= inverse_yy[11:0] * square_y;
  end

  clock_gate u_gate_high_xx (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high_xx_clk)
  );

  always_ff @(posedge high_xx_clk) begin
    high_xx <= $signed(inverse_xx[23:12]) * $signed({1'b0, square_x});
  end

  clock_gate u_gate_high_xy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high_xy_clk)
  );

  always_ff @(posedge high_xy_clk) begin
    high_xy <= $signed(inverse_xy[23:12]) * product_xy_double;
  end

  clock_gate u_gate_high_yy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high_yy_clk)
  );

  always_ff @(posedge high_yy_clk) begin
    high_yy <= $signed(inverse_yy[23:12]) * $signed({1'b0, square_y});
  end

  // partial sums
  clock_gate u_gate_low_sum (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low_sum_clk)
  );

  always_ff @(posedge low_sum_clk) begin
    low_sum <= 46'(low_xx) + 46'(low_xy) + 46'(low_yy);
  end

  clock_gate u_gate_high_sum (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high_sum_clk)
  );

  always_ff @(posedge high_sum_clk) begin
    high_sum <= 45'(high_xx) + 45'(high_xy) + 45'(high_yy);
  end

  clock_gate u_gate_num (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (num_clk)
  );

  always_ff @(posedge num_clk) begin
    num <= (57'(high_sum) <<< 12) + 57'(low_sum);
  end

endmodule
