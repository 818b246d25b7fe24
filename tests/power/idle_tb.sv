`timescale 1ns/1ps

// idle activity for power: both clocks running, both resets released, no frame in flight and no bus
// transfer; the routed netlist's switching is dumped over a window after it has settled
module idle_tb;

  localparam int SETTLE_CYCLES = 400;
  localparam int WINDOW_CYCLES = 2000;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic         det_last = 1'b0;
  logic [63:0]  det_data = '0;
  logic         trk_valid;
  logic         trk_ready = 1'b1;
  logic         trk_last;
  logic [127:0] trk_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  carnelian_mot dut (.*);

  real core_half_ns = 0.5555;
  string dump_file = "idle.vcd";

  initial begin
    real period_ns;
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    void'($value$plusargs("vcd=%s", dump_file));
  end

  always #(core_half_ns) core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  initial begin
    repeat (8) @(posedge fab_clk);
    #0.1;
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (WINDOW_CYCLES) @(posedge core_clk);
    $dumpoff;
    $display("IDLE window %0d core_clk cycles of %0.4f ns from %0.3f ns", WINDOW_CYCLES, 2.0 * core_half_ns,
             $realtime - WINDOW_CYCLES * 2.0 * core_half_ns);
    $finish;
  end

endmodule
