`timescale 1ns / 1ps

module kalman_tb;

  localparam int WIDTH = 1212;
  localparam int DEPTH = 8192;
  localparam int TIMEOUT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         mode = 1'b0;
  logic [255:0] mean_in = '0;
  logic [255:0] cov_in = '0;
  logic [22:0]  det_x = '0;
  logic [22:0]  det_y = '0;
  logic [15:0]  frame_interval = '0;
  logic [22:0]  q_pos = '0;
  logic [22:0]  q_vel = '0;
  logic [22:0]  r_xx = '0;
  logic [22:0]  r_yy = '0;
  logic [23:0]  r_xy = '0;
  logic         busy;
  logic         done;
  logic         singular;
  logic [255:0] mean_out;
  logic [255:0] cov_out;

  logic [WIDTH-1:0] vectors [DEPTH];
  logic [WIDTH-1:0] vector;
  string            path;
  int               count;
  int               errors;
  int               cycles;
  int               predict_cycles;
  int               update_cycles;
  int               predicts;
  int               updates;
  int               singular_predicts;
  string            starts;
  int               gap;
  int               resets;
  int               busy_resets;
  logic             idle;

  always #0.5555 clk = ~clk;

  kalman dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .mode           (mode),
    .mean_in        (mean_in),
    .cov_in         (cov_in),
    .det_x          (det_x),
    .det_y          (det_y),
    .frame_interval (frame_interval),
    .q_pos          (q_pos),
    .q_vel          (q_vel),
    .r_xx           (r_xx),
    .r_yy           (r_yy),
    .r_xy           (r_xy),
    .busy           (busy),
    .done           (done),
    .singular       (singular),
    .mean_out       (mean_out),
    .cov_out        (cov_out)
  );

  task automatic present(input logic [WIDTH-1:0] vector);
    mode = vector[1208];
    mean_in = vector[1207:952];
    cov_in = vector[951:696];
    det_x = vector[694:672];
    det_y = vector[670:648];
    frame_interval = vector[647:632];
    q_pos = vector[630:608];
    q_vel = vector[606:584];
    r_xx = vector[582:560];
    r_yy = vector[558:536];
    r_xy = vector[535:512];
  endtask

  task automatic scramble_words();
    mean_in[173:0] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cov_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    det_x = 23'($urandom);
    det_y = 23'($urandom);
    mode = 1'($urandom);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/kalman/kalman_vectors.hex";
    end

    // random: starts 1 to 4 cycles after done; after_done: in the cycle after done; back_to_back:
    // start held high, so each vector starts in the first cycle the unit takes it; after_reset: each
    // vector is cut off by a reset in mid-work and started again in the first cycle after the reset
    if (!$value$plusargs("starts=%s", starts)) begin
      starts = "random";
    end
    if (starts != "random" && starts != "after_done" && starts != "back_to_back" && starts != "after_reset") begin
      $display("BENCH FAIL unknown +starts=%s", starts);
      $fatal(1);
    end
    resets = 0;
    busy_resets = 0;
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    errors = 0;
    predicts = 0;
    updates = 0;
    singular_predicts = 0;
    predict_cycles = 0;
    update_cycles = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    count = 0;
    while (vectors[count][WIDTH-1 -: 4] != 4'hf) begin
      vector = vectors[count];

      // a first start cut off by a reset
      if (starts == "after_reset") begin
        present(vector);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        scramble_words();
        repeat ($urandom_range(25)) begin
          if (!done) begin
            @(negedge clk);
          end
        end
        busy_resets += busy;
        resets++;
        rst_n = 1'b0;
        repeat (1 + $urandom_range(2)) @(negedge clk);
        if (busy || done || singular) begin
          $display("BENCH FAIL vector %0d: not idle in reset", count);
          errors++;
        end
        rst_n = 1'b1;
      end

      // issue
      present(vector);
      start = 1'b1;
      idle = !busy;
      @(negedge clk);
      while (!busy) begin
        if (idle) begin
          $display("BENCH FAIL vector %0d: start in an idle cycle not taken", count);
          $fatal(1);
        end
        idle = 1'b1;
        @(negedge clk);
      end
      start = (starts == "back_to_back");
      scramble_words();
      cycles = 1;

      // a start while busy is ignored
      while (!done) begin
        if (!busy) begin
          $display("BENCH FAIL vector %0d: busy low before done", count);
          errors++;
        end
        if (singular) begin
          $display("BENCH FAIL vector %0d: singular before done", count);
          errors++;
        end
        start = (starts == "back_to_back") || ($urandom_range(7) == 0);
        @(negedge clk);
        cycles++;
        if (cycles > TIMEOUT) begin
          $display("BENCH FAIL vector %0d: no done", count);
          $fatal(1);
        end
      end
      start = (starts == "back_to_back");

      // check
      if (singular !== (!vector[1208] && vector[461])) begin
        $display("BENCH FAIL vector %0d: singular %b with NOT_GATED %b", count, singular, vector[461]);
        errors++;
      end
      if (mean_out !== vector[511:256] || cov_out !== vector[255:0]) begin
        errors++;
        if (errors < 10) begin
          $display("BENCH FAIL vector %0d mode %0d", count, vector[1208]);
          $display("  mean %h", mean_out);
          $display("  want %h", vector[511:256]);
          $display("  cov  %h", cov_out);
          $display("  want %h", vector[255:0]);
        end
      end
      if (vector[1208]) begin
        updates++;
        update_cycles = cycles;
      end else begin
        predicts++;
        predict_cycles = cycles;
        if (vector[461]) begin
          singular_predicts++;
        end
      end

      // outputs hold until the next start
      gap = (starts == "random") ? 1 + $urandom_range(3) : (starts == "back_to_back") ? 0 : 1;
      repeat (gap) begin
        @(negedge clk);
        if (busy || singular || mean_out !== vector[511:256] || cov_out !== vector[255:0]) begin
          $display("BENCH FAIL vector %0d: outputs not held after done", count);
          errors++;
        end
      end
      count++;
    end
    start = 1'b0;

    $display("vectors %0d (predict %0d, of them not gated %0d, update %0d), starts %s", count, predicts, singular_predicts, updates, starts);
    if (starts == "after_reset") begin
      $display("resets %0d, %0d of them in mid-work", resets, busy_resets);
    end
    $display("FIGURE predict_cycles %0d", predict_cycles);
    $display("FIGURE update_cycles %0d", update_cycles);
    if (singular_predicts == 0) begin
      $display("BENCH FAIL no predict with a singular innovation covariance");
      errors++;
    end
    if (errors == 0 && count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
