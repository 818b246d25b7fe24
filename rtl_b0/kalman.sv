module kalman (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         mode,
  input  logic [255:0] mean_in,
  input  logic [255:0] cov_in,
  input  logic [22:0]  det_x,
  input  logic [22:0]  det_y,
  input  logic [15:0]  frame_interval,
  input  logic [22:0]  q_pos,
  input  logic [22:0]  q_vel,
  input  logic [22:0]  r_xx,
  input  logic [22:0]  r_yy,
  input  logic [23:0]  r_xy,
  output logic         busy,
  output logic         done,
  output logic         singular,
  output logic [255:0] mean_out,
  output logic [255:0] cov_out
);

  localparam logic PREDICT = 1'b0;

  localparam logic [5:0] PREDICT_LAST = 6'd35;
  localparam logic [5:0] UPDATE_LAST = 6'd25;

  // register file
  localparam logic [4:0] POS_X = 5'd0;
  localparam logic [4:0] POS_Y = 5'd1;
  localparam logic [4:0] VEL_X = 5'd2;
  localparam logic [4:0] VEL_Y = 5'd3;
  localparam logic [4:0] INV_XX = 5'd4;
  localparam logic [4:0] INV_XY = 5'd5;
  localparam logic [4:0] INV_YY = 5'd6;
  localparam logic [4:0] COV_XX = 5'd7;
  localparam logic [4:0] COV_XY = 5'd8;
  localparam logic [4:0] COV_XVX = 5'd9;
  localparam logic [4:0] COV_XVY = 5'd10;
  localparam logic [4:0] COV_YY = 5'd11;
  localparam logic [4:0] COV_YVX = 5'd12;
  localparam logic [4:0] COV_YVY = 5'd13;
  localparam logic [4:0] COV_VXVX = 5'd14;
  localparam logic [4:0] COV_VXVY = 5'd15;
  localparam logic [4:0] COV_VYVY = 5'd16;
  localparam logic [4:0] TEMP0 = 5'd17;
  localparam logic [4:0] TEMP1 = 5'd18;
  localparam logic [4:0] TEMP2 = 5'd19;
  localparam logic [4:0] TEMP3 = 5'd20;
  localparam logic [4:0] TEMP4 = 5'd21;
  localparam logic [4:0] TEMP5 = 5'd22;
  localparam logic [4:0] TEMP6 = 5'd23;
  localparam logic [4:0] TEMP7 = 5'd24;
  localparam logic [4:0] TEMP8 = 5'd25;
  localparam logic [4:0] TEMP9 = 5'd26;
  localparam logic [4:0] NONE = 5'd31;
  localparam int REGISTERS = 27;

  logic               running;
  logic               mode_q;
  logic [5:0]         step;
  logic               closing;
  logic               issue_next;
  logic               operand_clock_enable;

  logic signed [23:0] state [REGISTERS];
  logic [5:0]         exponent;
  logic               not_gated;

  logic                 load_start;
  logic signed [23:0]   start_word [REGISTERS];
  logic [REGISTERS-1:0] mac_hit;
  logic [REGISTERS-1:0] alu_hit;
  logic [REGISTERS-1:0] state_enable;
  logic [REGISTERS-1:0] state_clk;

  logic signed [23:0] interval;
  logic signed [23:0] pos_noise;
  logic signed [23:0] vel_noise;
  logic signed [23:0] noise_xx;
  logic signed [23:0] noise_yy;
  logic signed [23:0] noise_xy;
  logic signed [6:0]  gain_shift;

  logic               mac_issue;
  logic signed [23:0] mac_a1;
  logic signed [23:0] mac_b1;
  logic signed [23:0] mac_a2;
  logic signed [23:0] mac_b2;
  logic signed [23:0] mac_c;
  logic               mac_negate1;
  logic               mac_negate2;
  logic signed [24:0] mac_operand1;
  logic signed [24:0] mac_operand2;
  logic signed [6:0]  mac_shift;
  logic [4:0]         mac_dest;
  logic               mac_floor;

  logic signed [48:0] mac_sum;
  logic               mac_write;
  logic [4:0]         mac_write_dest;
  logic signed [23:0] mac_result;

  logic               alu_write;
  logic signed [23:0] alu_a;
  logic signed [23:0] alu_b;
  logic               alu_subtract;
  logic [4:0]         alu_dest;
  logic               alu_floor;
  logic signed [24:0] alu_sum;
  logic signed [23:0] alu_clamped;
  logic signed [23:0] alu_result;

  logic               divider_load;
  logic               exponent_write;
  logic [5:0]         divider_exponent;
  logic               divider_singular;
  logic [23:0]        reciprocal;

  // sequencer
  assign closing = (step == (mode_q ? UPDATE_LAST : PREDICT_LAST) - 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && closing;
      if (start && !running) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      step <= 6'd0;
      mode_q <= mode;
    end else if (running) begin
      step <= step + 6'd1;
    end
  end

  assign busy = running;
  assign singular = done && (mode_q == PREDICT) && not_gated;

  // configuration operands
  assign interval = {8'd0, frame_interval};
  assign pos_noise = {1'b0, q_pos};
  assign vel_noise = {1'b0, q_vel};
  assign noise_xx = {1'b0, r_xx};
  assign noise_yy = {1'b0, r_yy};
  assign noise_xy = r_xy;
  assign gain_shift = $signed({1'b0, exponent}) - 7'sd20;

  // microprogram
  always_comb begin
    mac_issue = 1'b0;
    mac_a1 = '0;
    mac_b1 = '0;
    mac_a2 = '0;
    mac_b2 = '0;
    mac_c = '0;
    mac_negate1 = 1'b0;
    mac_negate2 = 1'b0;
    mac_shift = 7'sd8;
    mac_dest = NONE;
    mac_floor = 1'b0;
    alu_write = 1'b0;
    alu_a = '0;
    alu_b = '0;
    alu_subtract = 1'b0;
    alu_dest = NONE;
    alu_floor = 1'b0;
    divider_load = 1'b0;
    exponent_write = 1'b0;
    if (running && mode_q == PREDICT) begin
      case (step)
        6'd0: begin
          // P3, and a copy of p_x,vx for P7
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[COV_VXVX];
          mac_c = state[COV_XVX];
          mac_dest = COV_XVX;
          alu_write = 1'b1;
          alu_a = state[COV_XVX];
          alu_dest = TEMP0;
        end
        6'd1: begin
          // P4, and a copy of p_y,vy for P8
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[COV_VYVY];
          mac_c = state[COV_YVY];
          mac_dest = COV_YVY;
          alu_write = 1'b1;
          alu_a = state[COV_YVY];
          alu_dest = TEMP1;
        end
        6'd2: begin
          // P5, and a copy of p_x,vy for P9
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[COV_VXVY];
          mac_c = state[COV_XVY];
          mac_dest = COV_XVY;
          alu_write = 1'b1;
          alu_a = state[COV_XVY];
          alu_dest = TEMP2;
        end
        6'd3: begin
          // P6
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[COV_VXVY];
          mac_c = state[COV_YVX];
          mac_dest = COV_YVX;
        end
        6'd4: begin
          // P7
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[TEMP0];
          mac_a2 = interval;
          mac_b2 = state[COV_XVX];
          mac_c = state[COV_XX];
          mac_dest = COV_XX;
        end
        6'd5: begin
          // P8
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[TEMP1];
          mac_a2 = interval;
          mac_b2 = state[COV_YVY];
          mac_c = state[COV_YY];
          mac_dest = COV_YY;
        end
        6'd6: begin
          // P1
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[VEL_X];
          mac_c = state[POS_X];
          mac_shift = 7'sd16;
          mac_dest = POS_X;
        end
        6'd7: begin
          // P9
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[TEMP2];
          mac_a2 = interval;
          mac_b2 = state[COV_YVX];
          mac_c = state[COV_XY];
          mac_dest = COV_XY;
        end
        6'd8: begin
          // P2 and P10
          mac_issue = 1'b1;
          mac_a1 = interval;
          mac_b1 = state[VEL_Y];
          mac_c = state[POS_Y];
          mac_shift = 7'sd16;
          mac_dest = POS_Y;
          alu_write = 1'b1;
          alu_a = state[COV_XX];
          alu_b = pos_noise;
          alu_dest = COV_XX;
          alu_floor = 1'b1;
        end
        6'd9: begin
          // P11
          alu_write = 1'b1;
          alu_a = state[COV_YY];
          alu_b = pos_noise;
          alu_dest = COV_YY;
          alu_floor = 1'b1;
        end
        6'd10: begin
          // S1
          alu_write = 1'b1;
          alu_a = state[COV_XX];
          alu_b = noise_xx;
          alu_dest = TEMP3;
        end
        6'd11: begin
          // S2
          alu_write = 1'b1;
          alu_a = state[COV_YY];
          alu_b = noise_yy;
          alu_dest = TEMP4;
        end
        6'd12: begin
          // S3
          alu_write = 1'b1;
          alu_a = state[COV_XY];
          alu_b = noise_xy;
          alu_dest = TEMP6;
        end
        6'd13: begin
          // S4, and neg(s_xy) for S8
          mac_issue = 1'b1;
          mac_a1 = state[TEMP3];
          mac_b1 = state[TEMP4];
          mac_a2 = state[TEMP6];
          mac_b2 = state[TEMP6];
          mac_negate2 = 1'b1;
          mac_shift = 7'sd0;
          alu_write = 1'b1;
          alu_b = state[TEMP6];
          alu_subtract = 1'b1;
          alu_dest = TEMP5;
        end
        6'd14: begin
          // P12
          alu_write = 1'b1;
          alu_a = state[COV_VXVX];
          alu_b = vel_noise;
          alu_dest = COV_VXVX;
          alu_floor = 1'b1;
        end
        6'd15: begin
          // P13
          alu_write = 1'b1;
          alu_a = state[COV_VYVY];
          alu_b = vel_noise;
          alu_dest = COV_VYVY;
          alu_floor = 1'b1;
        end
        6'd16: begin
          // S5 and S6 start from the determinant
          divider_load = 1'b1;
        end
        6'd29: begin
          // S7, S10 and NOT_GATED
          mac_issue = 1'b1;
          mac_a1 = state[TEMP4];
          mac_b1 = reciprocal;
          mac_shift = 7'sd23;
          mac_dest = INV_XX;
          exponent_write = 1'b1;
        end
        6'd30: begin
          // S8
          mac_issue = 1'b1;
          mac_a1 = state[TEMP5];
          mac_b1 = reciprocal;
          mac_shift = 7'sd23;
          mac_dest = INV_XY;
        end
        6'd31: begin
          // S9
          mac_issue = 1'b1;
          mac_a1 = state[TEMP3];
          mac_b1 = reciprocal;
          mac_shift = 7'sd23;
          mac_dest = INV_YY;
        end
        default: begin
        end
      endcase
    end else if (running) begin
      case (step)
        6'd0: begin
          // U1 for x, and K_x,x
          mac_issue = 1'b1;
          mac_a1 = state[COV_XX];
          mac_b1 = state[INV_XX];
          mac_a2 = state[COV_XY];
          mac_b2 = state[INV_XY];
          mac_shift = gain_shift;
          mac_dest = TEMP2;
          alu_write = 1'b1;
          alu_a = state[TEMP0];
          alu_b = state[POS_X];
          alu_subtract = 1'b1;
          alu_dest = TEMP0;
        end
        6'd1: begin
          // U1 for y, and K_x,y
          mac_issue = 1'b1;
          mac_a1 = state[COV_XX];
          mac_b1 = state[INV_XY];
          mac_a2 = state[COV_XY];
          mac_b2 = state[INV_YY];
          mac_shift = gain_shift;
          mac_dest = TEMP3;
          alu_write = 1'b1;
          alu_a = state[TEMP1];
          alu_b = state[POS_Y];
          alu_subtract = 1'b1;
          alu_dest = TEMP1;
        end
        6'd2: begin
          // K_y,x
          mac_issue = 1'b1;
          mac_a1 = state[COV_XY];
          mac_b1 = state[INV_XX];
          mac_a2 = state[COV_YY];
          mac_b2 = state[INV_XY];
          mac_shift = gain_shift;
          mac_dest = TEMP4;
        end
        6'd3: begin
          // K_y,y
          mac_issue = 1'b1;
          mac_a1 = state[COV_XY];
          mac_b1 = state[INV_XY];
          mac_a2 = state[COV_YY];
          mac_b2 = state[INV_YY];
          mac_shift = gain_shift;
          mac_dest = TEMP5;
        end
        6'd4: begin
          // K_vx,x
          mac_issue = 1'b1;
          mac_a1 = state[COV_XVX];
          mac_b1 = state[INV_XX];
          mac_a2 = state[COV_YVX];
          mac_b2 = state[INV_XY];
          mac_shift = gain_shift;
          mac_dest = TEMP6;
        end
        6'd5: begin
          // K_vx,y
          mac_issue = 1'b1;
          mac_a1 = state[COV_XVX];
          mac_b1 = state[INV_XY];
          mac_a2 = state[COV_YVX];
          mac_b2 = state[INV_YY];
          mac_shift = gain_shift;
          mac_dest = TEMP7;
        end
        6'd6: begin
          // K_vy,x
          mac_issue = 1'b1;
          mac_a1 = state[COV_XVY];
          mac_b1 = state[INV_XX];
          mac_a2 = state[COV_YVY];
          mac_b2 = state[INV_XY];
          mac_shift = gain_shift;
          mac_dest = TEMP8;
        end
        6'd7: begin
          // K_vy,y
          mac_issue = 1'b1;
          mac_a1 = state[COV_XVY];
          mac_b1 = state[INV_XY];
          mac_a2 = state[COV_YVY];
          mac_b2 = state[INV_YY];
          mac_shift = gain_shift;
          mac_dest = TEMP9;
        end
        6'd8: begin
          // U6 for x
          mac_issue = 1'b1;
          mac_a1 = state[TEMP2];
          mac_b1 = state[TEMP0];
          mac_a2 = state[TEMP3];
          mac_b2 = state[TEMP1];
          mac_c = state[POS_X];
          mac_shift = 7'sd20;
          mac_dest = POS_X;
        end
        6'd9: begin
          // U6 for y
          mac_issue = 1'b1;
          mac_a1 = state[TEMP4];
          mac_b1 = state[TEMP0];
          mac_a2 = state[TEMP5];
          mac_b2 = state[TEMP1];
          mac_c = state[POS_Y];
          mac_shift = 7'sd20;
          mac_dest = POS_Y;
        end
        6'd10: begin
          // U7 for vx
          mac_issue = 1'b1;
          mac_a1 = state[TEMP6];
          mac_b1 = state[TEMP0];
          mac_a2 = state[TEMP7];
          mac_b2 = state[TEMP1];
          mac_c = state[VEL_X];
          mac_shift = 7'sd12;
          mac_dest = VEL_X;
        end
        6'd11: begin
          // U7 for vy
          mac_issue = 1'b1;
          mac_a1 = state[TEMP8];
          mac_b1 = state[TEMP0];
          mac_a2 = state[TEMP9];
          mac_b2 = state[TEMP1];
          mac_c = state[VEL_Y];
          mac_shift = 7'sd12;
          mac_dest = VEL_Y;
        end
        // U8 and U9
        // An entry is written four steps after its operation issues, so the velocity block
        // goes first and every predicted entry is read before it is replaced.
        6'd12: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP6];
          mac_b1 = state[COV_XVX];
          mac_a2 = state[TEMP7];
          mac_b2 = state[COV_YVX];
          mac_c = state[COV_VXVX];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_VXVX;
          mac_floor = 1'b1;
        end
        6'd13: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP6];
          mac_b1 = state[COV_XVY];
          mac_a2 = state[TEMP7];
          mac_b2 = state[COV_YVY];
          mac_c = state[COV_VXVY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_VXVY;
        end
        6'd14: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP8];
          mac_b1 = state[COV_XVY];
          mac_a2 = state[TEMP9];
          mac_b2 = state[COV_YVY];
          mac_c = state[COV_VYVY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_VYVY;
          mac_floor = 1'b1;
        end
        6'd15: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP2];
          mac_b1 = state[COV_XVX];
          mac_a2 = state[TEMP3];
          mac_b2 = state[COV_YVX];
          mac_c = state[COV_XVX];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_XVX;
        end
        6'd16: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP4];
          mac_b1 = state[COV_XVX];
          mac_a2 = state[TEMP5];
          mac_b2 = state[COV_YVX];
          mac_c = state[COV_YVX];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_YVX;
        end
        6'd17: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP2];
          mac_b1 = state[COV_XVY];
          mac_a2 = state[TEMP3];
          mac_b2 = state[COV_YVY];
          mac_c = state[COV_XVY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_XVY;
        end
        6'd18: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP4];
          mac_b1 = state[COV_XVY];
          mac_a2 = state[TEMP5];
          mac_b2 = state[COV_YVY];
          mac_c = state[COV_YVY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_YVY;
        end
        6'd19: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP2];
          mac_b1 = state[COV_XX];
          mac_a2 = state[TEMP3];
          mac_b2 = state[COV_XY];
          mac_c = state[COV_XX];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_XX;
          mac_floor = 1'b1;
        end
        6'd20: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP2];
          mac_b1 = state[COV_XY];
          mac_a2 = state[TEMP3];
          mac_b2 = state[COV_YY];
          mac_c = state[COV_XY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_XY;
        end
        6'd21: begin
          mac_issue = 1'b1;
          mac_a1 = state[TEMP4];
          mac_b1 = state[COV_XY];
          mac_a2 = state[TEMP5];
          mac_b2 = state[COV_YY];
          mac_c = state[COV_YY];
          mac_negate1 = 1'b1;
          mac_negate2 = 1'b1;
          mac_shift = 7'sd20;
          mac_dest = COV_YY;
          mac_floor = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // multiply-accumulate
  assign mac_operand1 = mac_negate1 ? -25'(mac_a1) : 25'(mac_a1);
  assign mac_operand2 = mac_negate2 ? -25'(mac_a2) : 25'(mac_a2);

  // operand clock
  // The operand registers' gate takes the next step's issue from a flop, because the microprogram's
  // decode of step is too deep for the early gate clock. This schedule must match the steps that set
  // mac_issue, and the MAC's assertions compare the two in every sequence.
  always_comb begin
    if (mode_q == PREDICT) begin
      issue_next = step < 6'd8 || step == 6'd12 || (step >= 6'd28 && step < 6'd31);
    end else begin
      issue_next = step < 6'd21;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_clock_enable <= 1'b0;
    end else begin
      operand_clock_enable <= load_start || (running && issue_next);
    end
  end

  kalman_mac u_mac (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .operand_clock_enable (operand_clock_enable),
    .issue_valid          (mac_issue),
    .issue_a1             (mac_operand1),
    .issue_b1             (mac_b1),
    .issue_a2             (mac_operand2),
    .issue_b2             (mac_b2),
    .issue_c              (mac_c),
    .issue_shift          (mac_shift),
    .issue_dest           (mac_dest),
    .issue_floor          (mac_floor),
    .sum                  (mac_sum),
    .result_valid         (mac_write),
    .result_dest          (mac_write_dest),
    .result               (mac_result)
  );

  // adder for sums, differences and copies
  assign alu_sum = alu_subtract ? 25'(alu_a) - 25'(alu_b) : 25'(alu_a) + 25'(alu_b);

  always_comb begin
    if (alu_sum > 25'sh7fffff) begin
      alu_clamped = 24'sh7fffff;
    end else if (alu_sum < -25'sh800000) begin
      alu_clamped = 24'sh800000;
    end else begin
      alu_clamped = alu_sum[23:0];
    end
  end

  assign alu_result = (alu_floor && alu_clamped < 24'sd16) ? 24'sd16 : alu_clamped;

  // reciprocal of the determinant
  kalman_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (divider_load),
    .determinant (mac_sum),
    .exponent    (divider_exponent),
    .singular    (divider_singular),
    .reciprocal  (reciprocal)
  );

  determinant_loaded : assert property (@(posedge clk) disable iff (!rst_n) divider_load |-> mac_write)
    else $error("kalman: divider loaded without a fresh determinant");

  // state registers
  // Words from TEMP2 up take no start value, and they hold in a start cycle even when a result
  // is written to them then.
  assign load_start = start && !running;

  always_comb begin
    start_word = '{default: '0};
    start_word[POS_X] = mean_in[23:0];
    start_word[POS_Y] = mean_in[47:24];
    start_word[VEL_X] = mean_in[71:48];
    start_word[VEL_Y] = mean_in[95:72];
    start_word[INV_XX] = mean_in[119:96];
    start_word[INV_XY] = mean_in[143:120];
    start_word[INV_YY] = mean_in[167:144];
    start_word[COV_XX] = cov_in[23:0];
    start_word[COV_XY] = cov_in[47:24];
    start_word[COV_XVX] = cov_in[71:48];
    start_word[COV_XVY] = cov_in[95:72];
    start_word[COV_YY] = cov_in[119:96];
    start_word[COV_YVX] = cov_in[143:120];
    start_word[COV_YVY] = cov_in[167:144];
    start_word[COV_VXVX] = cov_in[191:168];
    start_word[COV_VXVY] = cov_in[215:192];
    start_word[COV_VYVY] = cov_in[239:216];
    start_word[TEMP0] = {det_x[22], det_x};
    start_word[TEMP1] = {det_y[22], det_y};
  end

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      mac_hit[i] = mac_write && (mac_write_dest == 5'(i));
      alu_hit[i] = alu_write && (alu_dest == 5'(i));
      if (5'(i) < TEMP2) begin
        state_enable[i] = load_start || mac_hit[i] || alu_hit[i];
      end else begin
        state_enable[i] = !load_start && (mac_hit[i] || alu_hit[i]);
      end
    end
  end

  clock_gate u_gate_state [REGISTERS-1:0] (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  for (genvar i = 0; i < REGISTERS; i++) begin : g_state
    logic signed [23:0] word;

    always_ff @(posedge state_clk[i]) begin
      if (5'(i) < TEMP2 && load_start) begin
        word <= start_word[i];
      end else if (mac_hit[i]) begin
        word <= mac_result;
      end else begin
        word <= alu_result;
      end
    end

    assign state[i] = word;
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      exponent <= mean_in[173:168];
      not_gated <= mean_in[205];
    end else if (exponent_write) begin
      exponent <= divider_exponent;
      not_gated <= divider_singular;
    end
  end

  // identifier and status pass straight through
  assign mean_out = {mean_in[255:206], not_gated, mean_in[204:174], exponent, state[INV_YY], state[INV_XY], state[INV_XX], state[VEL_Y], state[VEL_X], state[POS_Y], state[POS_X]};
  assign cov_out = {16'd0, state[COV_VYVY], state[COV_VXVY], state[COV_VXVX], state[COV_YVY], state[COV_YVX], state[COV_YY], state[COV_XVY], state[COV_XVX], state[COV_XY], state[COV_XX]};

endmodule
