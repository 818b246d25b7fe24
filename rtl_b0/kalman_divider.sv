module kalman_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic signed [48:0] determinant,
  output logic [5:0]         exponent,
  output logic               singular,
  output logic [23:0]        reciprocal
);

  logic        positive;
  logic [47:0] magnitude;
  logic [5:0]  group_any;
  logic [5:0]  group_higher;
  logic [47:0] local_higher;
  logic [47:0] higher;
  logic [47:0] leading;
  logic [5:0]  position;
  logic [48:0] divisor;
  logic [48:0] remainder;
  logic [23:0] quotient;
  logic [23:0] clamped;
  logic [3:0]  count;
  logic        stepping;
  logic        divide_enable;
  logic        divisor_clk;
  logic        remainder_clk;
  logic        quotient_clk;

  logic [49:0]        double_one;
  logic signed [50:0] less_one;
  logic [48:0]        partial;
  logic [49:0]        double_two;
  logic signed [50:0] less_two;

  // leading one of the determinant, in groups of eight bits
  assign positive = !determinant[48] && (determinant[47:0] != 48'd0);
  assign magnitude = positive ? determinant[47:0] : 48'd1;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_any[g] = |determinant[8 * g +: 8];
    end
  end

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_higher[g] = |(group_any >> (g + 1));
    end
  end

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      for (int i = 0; i < 8; i++) begin
        local_higher[8 * g + i] = |(determinant[8 * g +: 8] >> (i + 1));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      higher[i] = group_higher[i / 8] || local_higher[i];
    end
  end

  assign leading = positive ? (determinant[47:0] & ~higher) : 48'd1;

  always_comb begin
    position = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (leading[i]) begin
        position = 6'(i);
      end
    end
  end

  // Dividing 2^(n-1) by twice the determinant gives the same quotient bits as 2^(n+22) / det
  // without a normalizing shift, and keeps the first remainder below the divisor.
  assign double_one = {remainder, 1'b0};
  assign less_one = $signed({1'b0, double_one}) - $signed({2'b00, divisor});
  assign partial = less_one[50] ? double_one[48:0] : less_one[48:0];
  assign double_two = {partial, 1'b0};
  assign less_two = $signed({1'b0, double_two}) - $signed({2'b00, divisor});

  // twelve steps of two quotient bits
  assign stepping = (count != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
    end else if (load) begin
      count <= 4'd12;
    end else if (stepping) begin
      count <= count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      exponent <= position;
      singular <= !positive;
    end
  end

  // divisor, remainder and quotient
  // These registers have no reset, so their enables leave it out and they keep their values
  // through a reset as they did on a free clock.
  assign divide_enable = load || stepping;

  clock_gate u_gate_divisor (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  clock_gate u_gate_remainder (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  clock_gate u_gate_quotient (
    .clk         (clk),
    .enable      (divide_enable),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= {magnitude, 1'b0};
  end

  always_ff @(posedge remainder_clk) begin
    if (load) begin
      remainder <= {1'b0, leading};
    end else begin
      remainder <= less_two[50] ? double_two[48:0] : less_two[48:0];
    end
  end

  always_ff @(posedge quotient_clk) begin
    if (load) begin
      quotient <= 24'd0;
    end else begin
      quotient <= {quotient[21:0], !less_one[50], !less_two[50]};
    end
  end

  // A determinant at or below 0 gives a zero reciprocal, so every inverse mantissa comes out 0.
  assign clamped = quotient[23] ? 24'h7fffff : quotient;
  assign reciprocal = clamped & {24{!singular}};

endmodule
