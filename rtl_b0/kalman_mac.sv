module kalman_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               operand_clock_enable,
  input  logic               issue_valid,
  input  logic signed [24:0] issue_a1,
  input  logic signed [23:0] issue_b1,
  input  logic signed [24:0] issue_a2,
  input  logic signed [23:0] issue_b2,
  input  logic signed [23:0] issue_c,
  input  logic signed [6:0]  issue_shift,
  input  logic [4:0]         issue_dest,
  input  logic               issue_floor,
  output logic signed [48:0] sum,
  output logic               result_valid,
  output logic [4:0]         result_dest,
  output logic signed [23:0] result
);

  logic               product_clock_enable;
  logic               sum_clock_enable;

  logic               op_valid;
  logic signed [24:0] op_a1;
  logic signed [23:0] op_b1;
  logic signed [24:0] op_a2;
  logic signed [23:0] op_b2;
  logic signed [23:0] op_c;
  logic signed [6:0]  op_shift;
  logic [4:0]         op_dest;
  logic               op_floor;
  logic               op_a1_clk;
  logic               op_b1_clk;
  logic               op_a2_clk;
  logic               op_b2_clk;
  logic               op_c_clk;

  logic signed [48:0] scaled_c;
  logic signed [48:0] rounding;

  logic signed [32:0] high1;
  logic signed [33:0] middle1;
  logic signed [33:0] low1;
  logic signed [32:0] high2;
  logic signed [33:0] middle2;
  logic signed [33:0] low2;
  logic               product_valid;
  logic signed [48:0] product_addend;
  logic [5:0]         product_position;
  logic [6:0]         product_limit;
  logic [4:0]         product_dest;
  logic               product_floor;
  logic               high1_clk;
  logic               middle1_clk;
  logic               low1_clk;
  logic               high2_clk;
  logic               middle2_clk;
  logic               low2_clk;
  logic               product_addend_clk;

  logic               sum_valid;
  logic [5:0]         sum_position;
  logic [6:0]         sum_limit;
  logic [4:0]         sum_dest;
  logic               sum_floor;
  logic               sum_clk;

  logic signed [68:0] widened;
  logic signed [68:0] aligned;
  logic [48:0]        differs;
  logic               overflow;
  logic signed [23:0] clamped;

  // stage clocks
  // Each stage's gates open only in the cycle in which an operation enters the stage. Every reader
  // takes a stage under its valid bit, and the divider takes sum only with result_valid.
  assign product_clock_enable = op_valid;
  assign sum_clock_enable = product_valid;

  operand_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    issue_valid |-> operand_clock_enable)
    else $error("kalman_mac: an issued operation met a closed operand clock gate");

  operand_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !issue_valid |-> !operand_clock_enable)
    else $error("kalman_mac: operand clock open without an issue");

  product_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    op_valid |-> product_clock_enable)
    else $error("kalman_mac: an operation met a closed product clock gate");

  product_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !op_valid |-> !product_clock_enable)
    else $error("kalman_mac: product clock open without an operation");

  sum_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    product_valid |-> sum_clock_enable)
    else $error("kalman_mac: an operation met a closed sum clock gate");

  sum_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !product_valid |-> !sum_clock_enable)
    else $error("kalman_mac: sum clock open without an operation");

  // operand registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_shift <= issue_shift;
    op_dest <= issue_dest;
    op_floor <= issue_floor;
  end

  clock_gate u_gate_op_a1 (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (op_a1_clk)
  );

  always_ff @(posedge op_a1_clk) begin
    op_a1 <= issue_a1;
  end

  clock_gate u_gate_op_b1 (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (op_b1_clk)
  );

  always_ff @(posedge op_b1_clk) begin
    op_b1 <= issue_b1;
  end

  clock_gate u_gate_op_a2 (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (op_a2_clk)
  );

  always_ff @(posedge op_a2_clk) begin
    op_a2 <= issue_a2;
  end

  clock_gate u_gate_op_b2 (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (op_b2_clk)
  );

  always_ff @(posedge op_b2_clk) begin
    op_b2 <= issue_b2;
  end

  clock_gate u_gate_op_c (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (op_c_clk)
  );

  always_ff @(posedge op_c_clk) begin
    op_c <= issue_c;
  end

  // addend
  // The addend c is scaled only by the shifts that the tables pair with it. Every other
  // operation issues c = 0. The rounding bit lies below the scaled addend, so the two merge
  // without a carry.
  always_comb begin
    case (op_shift)
      7'sd8: scaled_c = 49'(op_c) <<< 8;
      7'sd12: scaled_c = 49'(op_c) <<< 12;
      7'sd16: scaled_c = 49'(op_c) <<< 16;
      7'sd20: scaled_c = 49'(op_c) <<< 20;
      default: scaled_c = '0;
    endcase
  end

  always_comb begin
    if (op_shift > 7'sd0) begin
      rounding = 49'sd1 <<< 6'(op_shift - 7'sd1);
    end else begin
      rounding = '0;
    end
  end

  // partial products, b split into a signed high byte and two unsigned lower bytes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_position <= 6'(op_shift + 7'sd20);
    product_limit <= 7'(op_shift + 7'sd23);
    product_dest <= op_dest;
    product_floor <= op_floor;
  end

  clock_gate u_gate_high1 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high1_clk)
  );

  always_ff @(posedge high1_clk) begin
    high1 <= op_a1 * $signed(op_b1[23:16]);
  end

  clock_gate u_gate_middle1 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (middle1_clk)
  );

  always_ff @(posedge middle1_clk) begin
    middle1 <= op_a1 * $signed({1'b0, op_b1[15:8]});
  end

  clock_gate u_gate_low1 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low1_clk)
  );

  always_ff @(posedge low1_clk) begin
    low1 <= op_a1 * $signed({1'b0, op_b1[7:0]});
  end

  clock_gate u_gate_high2 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (high2_clk)
  );

  always_ff @(posedge high2_clk) begin
    high2 <= op_a2 * $signed(op_b2[23:16]);
  end

  clock_gate u_gate_middle2 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (middle2_clk)
  );

  always_ff @(posedge middle2_clk) begin
    middle2 <= op_a2 * $signed({1'b0, op_b2[15:8]});
  end

  clock_gate u_gate_low2 (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (low2_clk)
  );

  always_ff @(posedge low2_clk) begin
    low2 <= op_a2 * $signed({1'b0, op_b2[7:0]});
  end

  clock_gate u_gate_product_addend (
    .clk         (clk),
    .enable      (product_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (product_addend_clk)
  );

  always_ff @(posedge product_addend_clk) begin
    product_addend <= scaled_c | rounding;
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_position <= product_position;
    sum_limit <= product_limit;
    sum_dest <= product_dest;
    sum_floor <= product_floor;
  end

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= (49'(high1) <<< 16) + (49'(middle1) <<< 8) + 49'(low1) + (49'(high2) <<< 16) + (49'(middle2) <<< 8) + 49'(low2) + product_addend;
  end

  // shift, saturate and floor
  assign widened = {sum, 20'b0};
  assign aligned = widened >>> sum_position;

  always_comb begin
    for (int i = 0; i < 49; i++) begin
      differs[i] = (sum[i] != sum[48]) && (7'(i) >= sum_limit);
    end
  end

  assign overflow = |differs;

  always_comb begin
    if (overflow && sum[48]) begin
      clamped = 24'sh800000;
    end else if (overflow) begin
      clamped = 24'sh7fffff;
    end else begin
      clamped = aligned[23:0];
    end
  end

  always_comb begin
    if (sum_floor && clamped < 24'sd16) begin
      result = 24'sd16;
    end else begin
      result = clamped;
    end
  end

  assign result_valid = sum_valid;
  assign result_dest = sum_dest;

endmodule
