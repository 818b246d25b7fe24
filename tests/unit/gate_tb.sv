`timescale 1ns / 1ps

module gate_tb;

  localparam int SCENARIOS = 64;
  localparam int TIMEOUT = 6000;
  localparam logic [255:0] POISON = {16{16'ha5c3}};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [63:0]  row_live = '0;
  logic [6:0]   det_count = '0;
  logic         det_bank = 1'b0;
  logic [15:0]  gate_threshold = '0;
  logic         busy;
  logic         done;
  logic         mean_ce;
  logic [5:0]   mean_addr;
  logic [255:0] mean_rdata;
  logic [3:0]   det_ce;
  logic [4:0]   det_addr;
  logic [183:0] det_rdata;
  logic         cost_valid;
  logic [5:0]   cost_row;
  logic [5:0]   cost_column;
  logic [15:0]  cost_value;
  logic [1:0]   packer_idle;
  logic [1:0]   ce_a;
  logic         we_a;
  logic [5:0]   addr_a;
  logic [255:0] wdata_a;
  logic [1:0]   ce_b;
  logic         we_b;
  logic [5:0]   addr_b;
  logic [255:0] wdata_b;

  logic [91:0]   config_file [SCENARIOS + 1];
  logic [255:0]  mean_file [SCENARIOS * 64];
  logic [47:0]   det_file [SCENARIOS * 128];
  logic [1023:0] cost_file [SCENARIOS * 64];

  logic [255:0] mean_mem [64];
  logic [45:0]  det_mem [4][32];
  logic [255:0] cost_mem [4][64];
  int           mean_reads [64];
  int           cost_writes [4][64];

  string path;
  int    scenario;
  int    errors;
  int    cycles;
  int    live_rows;
  int    total_rows;
  int    total_cycles;
  int    worst_overhead;
  logic  stream_started;
  logic  idle;
  string starts;
  int    resets;
  int    busy_resets;
  logic [5:0] last_row;
  logic [5:0] last_column;

  always #0.5555 clk = ~clk;

  gate_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .row_live       (row_live),
    .det_count      (det_count),
    .det_bank       (det_bank),
    .gate_threshold (gate_threshold),
    .busy           (busy),
    .done           (done),
    .mean_ce        (mean_ce),
    .mean_addr      (mean_addr),
    .mean_rdata     (mean_rdata),
    .det_ce         (det_ce),
    .det_addr       (det_addr),
    .det_rdata      (det_rdata),
    .cost_valid     (cost_valid),
    .cost_row       (cost_row),
    .cost_column    (cost_column),
    .cost_value     (cost_value),
    .packer_idle    (packer_idle)
  );

  cost_packer #(.HALF(1'b0)) u_packer_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cost_valid  (cost_valid),
    .cost_row    (cost_row),
    .cost_column (cost_column),
    .cost_value  (cost_value),
    .mem_ce      (ce_a),
    .mem_we      (we_a),
    .mem_addr    (addr_a),
    .mem_wdata   (wdata_a),
    .idle        (packer_idle[0])
  );

  cost_packer #(.HALF(1'b1)) u_packer_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .cost_valid  (cost_valid),
    .cost_row    (cost_row),
    .cost_column (cost_column),
    .cost_value  (cost_value),
    .mem_ce      (ce_b),
    .mem_we      (we_b),
    .mem_addr    (addr_b),
    .mem_wdata   (wdata_b),
    .idle        (packer_idle[1])
  );

  // macro models with a registered read; a macro not read returns noise
  always @(posedge clk) begin
    if (mean_ce) begin
      mean_rdata <= mean_mem[mean_addr];
      mean_reads[mean_addr] <= mean_reads[mean_addr] + 1;
    end else begin
      mean_rdata <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    for (int q = 0; q < 4; q++) begin
      if (det_ce[q]) begin
        det_rdata[46 * q +: 46] <= det_mem[q][det_addr];
      end else begin
        det_rdata[46 * q +: 46] <= {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (ce_a[q]) begin
        cost_mem[q][addr_a] <= wdata_a;
        cost_writes[q][addr_a] <= cost_writes[q][addr_a] + 1;
      end
      if (ce_b[q]) begin
        cost_mem[q + 2][addr_b] <= wdata_b;
        cost_writes[q + 2][addr_b] <= cost_writes[q + 2][addr_b] + 1;
      end
    end
  end

  // port rules
  always @(negedge clk) begin
    if (rst_n) begin
      if (mean_ce && !row_live[mean_addr]) begin
        $display("BENCH FAIL scenario %0d: mean read of free row %0d", scenario, mean_addr);
        errors++;
      end
      if ($countones(det_ce) > 1) begin
        $display("BENCH FAIL scenario %0d: two detection macros read at once", scenario);
        errors++;
      end
      for (int q = 0; q < 4; q++) begin
        if (det_ce[q] && (q / 2 != int'(det_bank) || 32 * (q % 2) + int'(det_addr) >= int'(det_count))) begin
          $display("BENCH FAIL scenario %0d: detection read of macro %0d address %0d", scenario, q, det_addr);
          errors++;
        end
      end
      if ((ce_a != 2'b00 && (!we_a || ce_a == 2'b11)) || (ce_b != 2'b00 && (!we_b || ce_b == 2'b11))) begin
        $display("BENCH FAIL scenario %0d: packer access is not a single write", scenario);
        errors++;
      end
      if (cost_valid) begin
        if (!row_live[cost_row]) begin
          $display("BENCH FAIL scenario %0d: cost for free row %0d", scenario, cost_row);
          errors++;
        end
        if (stream_started && !(cost_row == last_row && cost_column == last_column + 6'd1) && !(cost_row > last_row && cost_column == 6'd0 && last_column == 6'd63)) begin
          $display("BENCH FAIL scenario %0d: cost stream out of order at row %0d column %0d", scenario, cost_row, cost_column);
          errors++;
        end
        if (!stream_started && cost_column != 6'd0) begin
          $display("BENCH FAIL scenario %0d: cost stream starts at column %0d", scenario, cost_column);
          errors++;
        end
        stream_started = 1'b1;
        last_row = cost_row;
        last_column = cost_column;
      end
    end
  end

  task automatic load_scenario();
    row_live = config_file[scenario][91:28];
    det_count = config_file[scenario][26:20];
    det_bank = config_file[scenario][16];
    gate_threshold = config_file[scenario][15:0];
    for (int row = 0; row < 64; row++) begin
      mean_mem[row] = mean_file[64 * scenario + row];
      mean_reads[row] = 0;
    end
    for (int i = 0; i < 128; i++) begin
      det_mem[2 * (i / 64) + (i % 64) / 32][i % 32] = det_file[128 * scenario + i][45:0];
    end
    for (int q = 0; q < 4; q++) begin
      for (int row = 0; row < 64; row++) begin
        cost_mem[q][row] = POISON;
        cost_writes[q][row] = 0;
      end
    end
    live_rows = $countones(row_live);
    stream_started = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/kalman";
    end
    for (int i = 0; i <= SCENARIOS; i++) begin
      config_file[i] = '1;
    end
    $readmemh({path, "/gate_config.hex"}, config_file);
    $readmemh({path, "/gate_mean.hex"}, mean_file);
    $readmemh({path, "/gate_det.hex"}, det_file);
    $readmemh({path, "/gate_cost.hex"}, cost_file);

    // random: starts 0 to 3 cycles after done; after_done: in the cycle after done; back_to_back:
    // start held high, so each scenario starts in its predecessor's done cycle; after_reset: each
    // scenario is cut off by a reset in mid-work and started again in the first cycle after the reset
    if (!$value$plusargs("starts=%s", starts)) begin
      starts = "random";
    end
    if (starts != "random" && starts != "after_done" && starts != "back_to_back" && starts != "after_reset") begin
      $display("BENCH FAIL unknown +starts=%s", starts);
      $fatal(1);
    end
    resets = 0;
    busy_resets = 0;
    errors = 0;
    total_rows = 0;
    total_cycles = 0;
    worst_overhead = 0;
    scenario = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (config_file[scenario][27:20] != 8'hff) begin

      // a first start cut off by a reset
      if (starts == "after_reset") begin
        load_scenario();
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat ($urandom_range(64 * live_rows)) begin
          if (!done) begin
            @(negedge clk);
          end
        end
        busy_resets += busy;
        resets++;
        rst_n = 1'b0;
        repeat (1 + $urandom_range(2)) @(negedge clk);
        if (busy || done || cost_valid) begin
          $display("BENCH FAIL scenario %0d: not idle in reset", scenario);
          errors++;
        end
        rst_n = 1'b1;
      end

      // run
      load_scenario();
      start = 1'b1;
      idle = !busy;
      @(negedge clk);
      if (!busy && idle) begin
        $display("BENCH FAIL scenario %0d: start in an idle cycle not taken", scenario);
        $fatal(1);
      end
      start = (starts == "back_to_back");
      cycles = 1;
      while (!done) begin
        if (!busy) begin
          $display("BENCH FAIL scenario %0d: busy low before done", scenario);
          errors++;
        end
        @(negedge clk);
        cycles++;
        if (cycles > TIMEOUT) begin
          $display("BENCH FAIL scenario %0d: no done", scenario);
          $fatal(1);
        end
      end
      if (packer_idle != 2'b11) begin
        $display("BENCH FAIL scenario %0d: done before the packers are idle", scenario);
        errors++;
      end

      // check the cost matrix
      for (int row = 0; row < 64; row++) begin
        for (int q = 0; q < 4; q++) begin
          if (row_live[row] && (cost_mem[q][row] !== cost_file[64 * scenario + row][256 * q +: 256] || cost_writes[q][row] != 1)) begin
            errors++;
            if (errors < 10) begin
              $display("BENCH FAIL scenario %0d row %0d macro %0d written %0d times", scenario, row, q, cost_writes[q][row]);
              $display("  cost %h", cost_mem[q][row]);
              $display("  want %h", cost_file[64 * scenario + row][256 * q +: 256]);
            end
          end
          if (!row_live[row] && cost_writes[q][row] != 0) begin
            $display("BENCH FAIL scenario %0d: free row %0d written", scenario, row);
            errors++;
          end
        end
        if (mean_reads[row] != (row_live[row] ? 1 : 0)) begin
          $display("BENCH FAIL scenario %0d: row %0d mean read %0d times", scenario, row, mean_reads[row]);
          errors++;
        end
      end

      $display("scenario %0d: %0d live rows, det_count %0d, %0d cycles", scenario, live_rows, det_count, cycles);
      total_rows += live_rows;
      total_cycles += cycles;
      if (cycles - 64 * live_rows > worst_overhead) begin
        worst_overhead = cycles - 64 * live_rows;
      end
      repeat (starts == "random" ? $urandom_range(3) : starts == "back_to_back" ? 0 : 1) @(negedge clk);
      scenario++;
    end
    start = 1'b0;

    $display("starts %s", starts);
    if (starts == "after_reset") begin
      $display("resets %0d, %0d of them in mid-work", resets, busy_resets);
    end
    $display("FIGURE gate_rows %0d", total_rows);
    $display("FIGURE gate_cycles %0d", total_cycles);
    $display("FIGURE gate_overhead_cycles %0d", worst_overhead);
    if (errors == 0 && scenario > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
