module frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] bank_closed,
  input  logic [6:0] bank_count0,
  input  logic [6:0] bank_count1,
  output logic       release_bank,
  output logic       process_bank,

  input  logic       config_request,
  input  logic       status_ready,
  output logic       frame_busy,
  output logic [6:0] det_count,

  output logic       predict_start,
  input  logic       predict_done,
  output logic       gate_start,
  input  logic       gate_done,
  output logic       solve_start,
  input  logic       solve_done,
  output logic       update_start,
  input  logic       update_done,
  output logic       egress_start,
  input  logic       egress_done,
  output logic       status_capture
);

  typedef enum logic [2:0] {
    IDLE,
    PREDICT,
    GATE,
    SOLVE,
    UPDATE,
    EGRESS,
    FINISH
  } state_t;

  state_t state;

  assign frame_busy = (state != IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      process_bank <= 1'b0;
      det_count <= '0;
      predict_start <= 1'b0;
      gate_start <= 1'b0;
      solve_start <= 1'b0;
      update_start <= 1'b0;
      egress_start <= 1'b0;
      release_bank <= 1'b0;
      status_capture <= 1'b0;
    end else begin
      predict_start <= 1'b0;
      gate_start <= 1'b0;
      solve_start <= 1'b0;
      update_start <= 1'b0;
      egress_start <= 1'b0;
      release_bank <= 1'b0;
      status_capture <= 1'b0;

      case (state)
        IDLE: begin
          // a configuration that has arrived is taken before the frame starts
          if (bank_closed[process_bank] && !config_request) begin
            state <= PREDICT;
            det_count <= process_bank ? bank_count1 : bank_count0;
            predict_start <= 1'b1;
          end
        end

        PREDICT: begin
          if (predict_done) begin
            state <= GATE;
            gate_start <= 1'b1;
          end
        end

        GATE: begin
          if (gate_done) begin
            state <= SOLVE;
            solve_start <= 1'b1;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            state <= UPDATE;
            update_start <= 1'b1;
          end
        end

        UPDATE: begin
          if (update_done) begin
            state <= EGRESS;
            release_bank <= 1'b1;
            egress_start <= 1'b1;
          end
        end

        EGRESS: begin
          if (egress_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (status_ready) begin
            state <= IDLE;
            process_bank <= ~process_bank;
            status_capture <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
