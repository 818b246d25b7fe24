`timescale 1ns/1ps

// the released bench with counters of the units' busy cycles beside it
module duty_probe;

  carnelian_mot_tb bench ();

  longint cycles = 0;
  longint gate_lane = 0;
  longint gate_pipeline = 0;
  longint kalman = 0;
  longint solver = 0;

  always @(posedge bench.dut.core_clk) begin
    if (bench.dut.core_rst_n) begin
      cycles++;
      gate_lane += bench.dut.u_gate_lane.busy;
      gate_pipeline += bench.dut.u_gate_lane.pipeline_busy;
      kalman += bench.dut.u_kalman.busy;
      solver += bench.dut.u_solver.busy;
    end
  end

  final begin
    $display("DUTY cycles %0d gate_lane %0d gate_pipeline %0d kalman %0d solver %0d", cycles, gate_lane,
             gate_pipeline, kalman, solver);
  end

endmodule
