module cost_packer #(
  parameter logic HALF = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cost_valid,
  input  logic [5:0]   cost_row,
  input  logic [5:0]   cost_column,
  input  logic [15:0]  cost_value,
  output logic [1:0]   mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic [255:0] mem_wdata,
  output logic         idle
);

  logic        in_valid;
  logic [5:0]  in_row;
  logic [4:0]  in_column;
  logic [15:0] in_value;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cost_valid && (cost_column[5] == HALF);
    end
  end

  always_ff @(posedge clk) begin
    in_row <= cost_row;
    in_column <= cost_column[4:0];
    in_value <= cost_value;
  end

  // word assembly
  for (genvar i = 0; i < 16; i++) begin : g_column
    logic column_clk;

    clock_gate u_gate_mem_wdata (
      .clk         (clk),
      .enable      (in_valid && in_column[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      mem_wdata[16 * i +: 16] <= in_value;
    end
  end

  // write a word once its last column is in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 2'b00;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= 2'b00;
      mem_we <= 1'b0;
      if (in_valid && in_column[3:0] == 4'd15) begin
        mem_ce[in_column[4]] <= 1'b1;
        mem_we <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= in_row;
  end

  // the stream always brings whole words, so nothing is held between writes
  assign idle = !in_valid && (mem_ce == 2'b00);

endmodule
