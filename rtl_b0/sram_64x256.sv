module sram_64x256 #(
  parameter int USERS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [USERS-1:0]        ce,
  input  logic [USERS-1:0]        we,
  input  logic [USERS-1:0][5:0]   addr,
  input  logic [USERS-1:0][255:0] wdata,
  output logic [255:0]            rdata
);

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // port select
  // Write data is ORed without a gate, because each macro has a single writer and
  // every reading user ties its write data to zero.
  always_comb begin
    macro_ce = 1'b0;
    macro_we = 1'b0;
    macro_addr = '0;
    macro_wdata = '0;
    for (int u = 0; u < USERS; u++) begin
      macro_ce = macro_ce | ce[u];
      macro_we = macro_we | (ce[u] & we[u]);
      macro_addr = macro_addr | (addr[u] & {6{ce[u]}});
      macro_wdata = macro_wdata | wdata[u];
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  one_user : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(ce))
    else $error("sram_64x256: more than one user enabled");

endmodule
