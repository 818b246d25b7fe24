`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 200;
  localparam int CONTROLS = 6;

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

  always #0.5555 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  bit          watching = 1'b0;
  int          samples = 0;
  int          unknown [CONTROLS];
  realtime     first_unknown [CONTROLS];
  const string control_names [CONTROLS] = '{"det_ready", "trk_valid", "trk_last", "ahb_hreadyout",
                                            "ahb_hresp", "irq"};

  task automatic sample();
    logic [CONTROLS-1:0] controls;

    controls = {irq, ahb_hresp, ahb_hreadyout, trk_last, trk_valid, det_ready};
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown[i]++;
      end
    end
  endtask

  // sampled in the middle of every cycle of either clock
  always @(negedge core_clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge fab_clk) begin
    if (watching) begin
      sample();
    end
  end

  int    failed;
  string failed_list;

  initial begin
    foreach (unknown[i]) begin
      unknown[i] = 0;
    end

    // both resets for a few fab_clk cycles, with every input idle
    repeat (RESET_CYCLES) @(posedge fab_clk);

    // ahb_hresetn rises just after a fab_clk edge, as the fabric releases it, and core_rst_n
    // rises at once, since its synchronizer takes it at any time
    #0.1;
    ahb_hresetn = 1'b1;
    core_rst_n = 1'b1;
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    watching = 1'b0;

    failed = 0;
    failed_list = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] > 0) begin
        failed++;
        failed_list = {failed_list, (failed > 1) ? ", " : "", control_names[i]};
        $display("%s is X or Z in %0d of %0d samples, first at %0.3f ns", control_names[i], unknown[i],
                 samples, first_unknown[i]);
      end
    end
    if (failed > 0) begin
      $display("FAIL %s unknown after reset", failed_list);
      $error("unknown control outputs");
    end else begin
      $display("PASS %0d control outputs known in %0d samples over %0d fab_clk cycles after reset", CONTROLS,
               samples, WATCH_CYCLES);
    end
    $finish;
  end

endmodule
