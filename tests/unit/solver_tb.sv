`timescale 1ns / 1ps

module solver_tb;

  parameter int LANES = 32;

  localparam int WORDS_PER_CASE = 66;
  localparam int MAX_CASES = 64;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam realtime QUERY_STEP = 0.005;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [63:0] row_live = '0;
  logic [6:0] det_count = '0;
  logic [7:0] nonassign_cost = '0;
  logic busy;
  logic done;
  logic cost_ce;
  logic [5:0] cost_addr;
  logic [1023:0] cost_rdata;
  logic [5:0] query_row = '0;
  logic query_accepted;
  logic [5:0] query_column;

  logic [1023:0] vectors [1 + MAX_CASES * WORDS_PER_CASE];
  logic [1023:0] cost_memory [64];
  string vector_file;
  string solver_name;
  logic early_end;
  int errors = 0;
  int reads;
  int steps;
  int cycles;
  int worst_steps = 0;
  int worst_cycles = 0;
  string starts;
  int resets = 0;
  int busy_resets = 0;

  always #0.5555 clk = !clk;

  solver #(.SOLVER_LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .row_live       (row_live),
    .det_count      (det_count),
    .nonassign_cost (nonassign_cost),
    .busy           (busy),
    .done           (done),
    .cost_ce        (cost_ce),
    .cost_addr      (cost_addr),
    .cost_rdata     (cost_rdata),
    .query_row      (query_row),
    .query_accepted (query_accepted),
    .query_column   (query_column)
  );

  // cost memory with a registered read; the output is scrambled in every cycle
  // without a read, so that a late or early capture fails
  always @(posedge clk) begin
    if (cost_ce) begin
      cost_rdata <= cost_memory[cost_addr];
    end else begin
      for (int word = 0; word < 32; word++) begin
        cost_rdata[32*word +: 32] <= $urandom;
      end
    end
  end

  always @(posedge clk) begin
    if (busy) begin
      cycles <= cycles + 1;
      if (cost_ce) begin
        reads <= reads + 1;
      end
    end
  end

  task automatic check_results(input int number, input logic [1023:0] expected);
    for (int row = 0; row < 64; row++) begin
      logic want_accepted;
      logic [5:0] want_column;
      want_accepted = expected[row];
      want_column = want_accepted ? expected[64 + 6*row +: 6] : 6'd0;
      query_row = 6'(row);
      #(QUERY_STEP);
      if (query_accepted !== want_accepted || query_column !== want_column) begin
        $display("BENCH FAIL: case %0d row %0d gives %0b/%0d, expected %0b/%0d", number, row,
                 query_accepted, query_column, want_accepted, want_column);
        errors++;
      end
    end
  endtask

  task automatic scramble_inputs();
    row_live = {$urandom, $urandom};
    det_count = 7'($urandom);
    nonassign_cost = 8'($urandom);
  endtask

  // a case is a header (live rows, detection count, non-assignment cost, steps,
  // pairs before rejection), 64 cost rows and the expected result by row
  task automatic run_case(input int number);
    int base;
    logic [1023:0] header;
    int expected_steps;
    int pairs;
    int waited;
    logic idle;
    base = 1 + number * WORDS_PER_CASE;
    header = vectors[base];
    for (int row = 0; row < 64; row++) begin
      cost_memory[row] = vectors[base + 1 + row];
    end
    expected_steps = int'(header[95:80]);
    pairs = int'(header[102:96]);

    // a first start cut off by a reset
    if (starts == "after_reset") begin
      @(negedge clk);
      row_live = header[63:0];
      det_count = header[70:64];
      nonassign_cost = header[79:72];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      repeat ($urandom_range(5 * expected_steps)) begin
        if (!done) begin
          @(negedge clk);
        end
      end

      // every fourth case runs to its end instead, so that the reset meets held results
      if (number % 4 == 3) begin
        while (!done) begin
          @(negedge clk);
        end
        repeat (1 + $urandom % 3) @(negedge clk);
      end
      busy_resets += busy;
      resets++;
      rst_n = 1'b0;
      repeat (1 + $urandom % 3) @(negedge clk);
      if (busy || done || cost_ce) begin
        $display("BENCH FAIL: case %0d not idle in reset", number);
        errors++;
      end
      check_results(number, '0);
      rst_n = 1'b1;
    end else if (starts == "random") begin
      @(negedge clk);
    end

    row_live = header[63:0];
    det_count = header[70:64];
    nonassign_cost = header[79:72];
    reads = 0;
    cycles = 0;
    start = 1'b1;
    idle = !busy;
    @(negedge clk);
    if (!busy && idle) begin
      $display("BENCH FAIL: case %0d start in an idle cycle not taken", number);
      $fatal(1);
    end
    start = starts == "back_to_back";
    waited = 0;
    while (!done && waited < WATCHDOG_CYCLES) begin
      if (!busy) begin
        $display("BENCH FAIL: case %0d busy fell before done", number);
        errors++;
      end

      // a start while busy is ignored
      start = starts == "back_to_back" || waited == 7;
      @(negedge clk);
      waited++;
    end
    start = starts == "back_to_back";
    if (!done) begin
      $display("BENCH FAIL: case %0d no done after %0d cycles", number, WATCHDOG_CYCLES);
      $fatal(1);
    end
    if (busy) begin
      $display("BENCH FAIL: case %0d busy high with done", number);
      errors++;
    end
    check_results(number, vectors[base + 65]);

    // the result pass reads one cost row for each pair before rejection
    steps = reads - pairs;

    // results hold after done whatever the inputs do
    if (starts != "back_to_back") begin
      start = 1'b0;
      scramble_inputs();
      repeat (starts == "random" ? 1 + $urandom % 20 : 1) @(negedge clk);
      check_results(number, vectors[base + 65]);
    end

    if (steps != expected_steps) begin
      $display("BENCH FAIL: case %0d took %0d steps, the model %0d", number, steps, expected_steps);
      errors++;
    end
    $display("case %0d: %0d steps, %0d cycles", number, steps, cycles);
    if (steps > worst_steps) begin
      worst_steps = steps;
    end
    if (cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
  endtask

  initial begin
    int cases;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/solver/solver_vectors.hex";
    end

    // random: starts 2 to 21 cycles after done; after_done: in the cycle after done; back_to_back:
    // start held high, so each case starts in its predecessor's done cycle; after_reset: each case is
    // cut off by a reset in mid-solve and started again in the first cycle after the reset
    if (!$value$plusargs("starts=%s", starts)) begin
      starts = "random";
    end
    if (starts != "random" && starts != "after_done" && starts != "back_to_back" && starts != "after_reset") begin
      $display("BENCH FAIL: unknown +starts=%s", starts);
      $fatal(1);
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0][15:0]);
    if (cases == 0 || cases > MAX_CASES) begin
      $display("BENCH FAIL: no vectors in %s", vector_file);
      $fatal(1);
    end

    // the first word says whether the vectors model revision A1's early end
    early_end = vectors[0][16];
    $display("vectors for the %s solver", early_end ? "revision A1" : "base");
    if ($value$plusargs("solver=%s", solver_name) && solver_name != (early_end ? "a1" : "base")) begin
      $display("BENCH FAIL: +solver=%s with vectors for the %s solver", solver_name, early_end ? "revision A1" : "base");
      $fatal(1);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({busy, done, cost_ce, query_accepted, query_column}) || busy || done || cost_ce || query_accepted) begin
      $display("BENCH FAIL: outputs not idle after reset");
      errors++;
    end

    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end
    start = 1'b0;

    // a reset in mid-solve leaves the unit idle, and the next solve is whole
    @(negedge clk);
    row_live = '1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (busy || query_accepted) begin
      $display("BENCH FAIL: outputs not idle after a reset in mid-solve");
      errors++;
    end
    run_case(cases - 1);

    $display("starts %s", starts);
    if (starts == "after_reset") begin
      $display("resets %0d, %0d of them in mid-solve", resets, busy_resets);
    end
    $display("FIGURE solver_lanes %0d", LANES);
    $display("FIGURE solve_steps %0d", worst_steps);
    $display("FIGURE solve_cycles %0d", worst_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
