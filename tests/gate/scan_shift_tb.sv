`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam real HALF_PERIOD = 5.0;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic         det_last = 1'b0;
  logic [63:0]  det_data = '0;
  logic         trk_valid;
  logic         trk_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  carnelian_mot dut (.*);

  // both clocks at the shift period, in phase
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) fab_clk = ~fab_clk;

  int          length [CHAINS];
  bit          sent [CHAINS][MAX_LENGTH * 2 + 1];
  logic [30:0] pattern [CHAINS];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  logic        first_seen [CHAINS];

  // chain report: "chain INDEX CLOCK EDGE LENGTH SCAN_IN SCAN_OUT", then one flop a line
  task automatic read_chains(input string path);
    int    file;
    int    index;
    int    count;
    string line;
    string clock_name;
    string edge_name;

    foreach (length[k]) begin
      length[k] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read the chain report %s", path);
      $fatal(1);
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %s %d", index, clock_name, edge_name, count) == 4) begin
        if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH) begin
          $display("FAIL the chain report has a bad line for chain %0d", index);
          $fatal(1);
        end
        length[index] = count;
      end
    end
    $fclose(file);
    foreach (length[k]) begin
      if (length[k] == 0) begin
        $display("FAIL chain %0d is missing from %s", k, path);
        $fatal(1);
      end
    end
  endtask

  // 31-bit maximal-length sequence, a different start for each chain
  function automatic logic [30:0] advance(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  string chain_report;
  int    longest;
  int    cycles;
  int    failed_chains;
  string failed_list;
  int    flops;
  int    bits;

  initial begin
    if (!$value$plusargs("chains=%s", chain_report)) begin
      $display("FAIL no +chains=REPORT given");
      $fatal(1);
    end
    read_chains(chain_report);

    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
      pattern[k] = 31'h1234567 ^ (31'(k + 1) * 31'h0B3F1D);
      compared[k] = 0;
      wrong[k] = 0;
    end

    // every chain is filled once with known bits and then emptied once
    cycles = 2 * longest;
    for (int n = 1; n <= cycles; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n > length[k]) begin
          check_output(k, n - 1);
        end
        pattern[k] = advance(pattern[k]);
        sent[k][n] = pattern[k][0];
        scan_in[k] = pattern[k][0];
      end
    end
    @(negedge core_clk);
    for (int k = 0; k < CHAINS; k++) begin
      check_output(k, cycles);
    end

    failed_chains = 0;
    failed_list = "";
    flops = 0;
    bits = 0;
    for (int k = 0; k < CHAINS; k++) begin
      flops += length[k];
      bits += compared[k];
      if (wrong[k] > 0) begin
        failed_chains++;
        failed_list = {failed_list, (failed_chains > 1) ? ", " : "", $sformatf("%0d", k)};
        $display("chain %0d (%0d flops): %0d of %0d bits wrong, first after shift %0d, where %b came out",
                 k, length[k], wrong[k], compared[k], first_wrong[k], first_seen[k]);
      end
    end
    if (failed_chains > 0) begin
      $display("FAIL wrong data out of chain%s %s of %0d", (failed_chains > 1) ? "s" : "", failed_list, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS %0d chains (%0d flops) shift %0d known bits in and out, with the inversion of each flop",
               CHAINS, flops, bits);
    end
    $finish;
  end

  // after shift n, scan_out shows the bit that went in at shift n - length + 1, inverted once
  // for each flop, because the scan flop has only QN
  task automatic check_output(input int k, input int n);
    logic expected;

    expected = sent[k][n - length[k] + 1] ^ length[k][0];
    compared[k]++;
    if (scan_out[k] !== expected) begin
      if (wrong[k] == 0) begin
        first_wrong[k] = n;
        first_seen[k] = scan_out[k];
      end
      wrong[k]++;
    end
  endtask

endmodule
