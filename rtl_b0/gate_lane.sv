module gate_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  row_live,
  input  logic [6:0]   det_count,
  input  logic         det_bank,
  input  logic [15:0]  gate_threshold,
  output logic         busy,
  output logic         done,
  output logic         mean_ce,
  output logic [5:0]   mean_addr,
  input  logic [255:0] mean_rdata,
  output logic [3:0]   det_ce,
  output logic [4:0]   det_addr,
  input  logic [183:0] det_rdata,
  output logic         cost_valid,
  output logic [5:0]   cost_row,
  output logic [5:0]   cost_column,
  output logic [15:0]  cost_value,
  input  logic [1:0]   packer_idle
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    DRAIN
  } phase_t;

  phase_t      phase;
  logic [5:0]  row;
  logic [5:0]  column;
  logic [63:0] later_rows;
  logic        later_found;
  logic [5:0]  later_row;
  logic        next_found;
  logic [5:0]  next_row;
  logic        row_end;
  logic        pipeline_busy;
  logic        pipeline_clock_enable;

  logic        read_valid;
  logic [1:0]  read_macro;
  logic        read_allowed;
  logic        read_first;
  logic [5:0]  read_row;
  logic [5:0]  read_column;
  logic        return_valid;
  logic [1:0]  return_macro;
  logic        return_allowed;
  logic        return_first;
  logic [5:0]  return_row;
  logic [5:0]  return_column;
  logic        held_valid;
  logic        held_allowed;
  logic        held_first;
  logic [5:0]  held_row;
  logic [5:0]  held_column;
  logic signed [22:0] held_x;
  logic signed [22:0] held_y;
  logic        held_x_clk;
  logic        held_y_clk;
  logic        mean_return;

  logic signed [23:0] row_x;
  logic signed [23:0] row_y;
  logic signed [23:0] row_xx;
  logic signed [23:0] row_xy;
  logic signed [23:0] row_yy;
  logic [5:0]         row_exponent;
  logic               row_not_gated;
  logic               row_x_clk;
  logic               row_y_clk;
  logic               row_xx_clk;
  logic               row_xy_clk;
  logic               row_yy_clk;

  logic [45:0]        detection;
  logic signed [24:0] offset_x;
  logic signed [24:0] offset_y;
  logic               in_range;

  logic               offset_valid;
  logic               offset_first;
  logic [5:0]         offset_row;
  logic [5:0]         offset_column;
  logic               offset_forbidden;
  logic signed [15:0] offset_dx;
  logic signed [15:0] offset_dy;
  logic               offset_dx_clk;
  logic               offset_dy_clk;

  logic [3:0]         stage_valid;
  logic [2:0]         stage_first;
  logic [5:0]         stage_row [4];
  logic [5:0]         stage_column [4];
  logic [3:0]         stage_forbidden;

  logic signed [23:0] form_xx;
  logic signed [23:0] form_xy;
  logic signed [23:0] form_yy;
  logic [5:0]         scale_exponent;
  logic               form_load;
  logic               form_xx_clk;
  logic               form_xy_clk;
  logic               form_yy_clk;
  logic signed [56:0] num;

  logic [67:0]        scaled;
  logic [55:0]        above;
  logic               oversize;
  logic [15:0]        cost;
  logic               cost_value_clk;

  // next live row
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      later_rows[i] = row_live[i] && (phase == IDLE || 6'(i) > row);
    end
  end

  always_comb begin
    later_found = 1'b0;
    later_row = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (later_rows[i]) begin
        later_found = 1'b1;
        later_row = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    next_found <= later_found;
    next_row <= later_row;
  end

  // sequencer
  // The east packer stays busy through the last 32 columns of a row, so its idle flag may
  // arrive a few cycles late.
  assign row_end = (column == 6'd63);
  assign pipeline_busy = read_valid || return_valid || held_valid || offset_valid || (|stage_valid) || cost_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= later_found ? WALK : DRAIN;
          end
        end
        WALK: begin
          if (row_end && !next_found) begin
            phase <= DRAIN;
          end
        end
        default: begin
          if (!pipeline_busy && packer_idle == 2'b11) begin
            done <= 1'b1;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      row <= later_row;
      column <= 6'd0;
    end else if (phase == WALK) begin
      column <= column + 6'd1;
      if (row_end) begin
        row <= next_row;
      end
    end
  end

  assign busy = (phase != IDLE);

  // pipeline clock
  // The data stages' gates are open in every cycle in which a stage from the return to the last stage of
  // the quadratic form holds a valid entry, drain included. The enable is formed a cycle ahead from the
  // valid bits one stage earlier, so that it comes straight from a flop to the early gate clocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipeline_clock_enable <= 1'b0;
    end else begin
      pipeline_clock_enable <= read_valid || return_valid || held_valid || offset_valid || (|stage_valid[2:0]);
    end
  end

  pipeline_no_load_missed : assert property (@(posedge clk) disable iff (!rst_n)
    (return_valid || held_valid || offset_valid || (|stage_valid)) |-> pipeline_clock_enable)
    else $error("gate_lane: a valid pipeline entry met a closed clock gate");

  pipeline_closed_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (phase == IDLE && !start) |-> !pipeline_clock_enable)
    else $error("gate_lane: pipeline clock open while idle");

  // detection and mean reads
  // A row's mean word is read with its first detection, and its position is taken one
  // cycle before that detection reaches the offset stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      mean_ce <= 1'b0;
      mean_return <= 1'b0;
      det_ce <= 4'd0;
    end else begin
      read_valid <= (phase == WALK);
      mean_ce <= (phase == WALK) && (column == 6'd0);
      mean_return <= mean_ce;
      det_ce <= 4'd0;
      if (phase == WALK) begin
        det_ce[{det_bank, column[5]}] <= ({1'b0, column} < det_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    mean_addr <= row;
    det_addr <= column[4:0];
    read_macro <= {det_bank, column[5]};
    read_allowed <= ({1'b0, column} < det_count);
    read_first <= (column == 6'd0);
    read_row <= row;
    read_column <= column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_macro <= read_macro;
    return_allowed <= read_allowed;
    return_first <= read_first;
    return_row <= read_row;
    return_column <= read_column;
  end

  // row parameters
  clock_gate u_gate_row_x (
    .clk         (clk),
    .enable      (mean_return),
    .test_enable (scan_en),
    .gated_clk   (row_x_clk)
  );

  always_ff @(posedge row_x_clk) begin
    row_x <= mean_rdata[23:0];
  end

  clock_gate u_gate_row_y (
    .clk         (clk),
    .enable      (mean_return),
    .test_enable (scan_en),
    .gated_clk   (row_y_clk)
  );

  always_ff @(posedge row_y_clk) begin
    row_y <= mean_rdata[47:24];
  end

  clock_gate u_gate_row_xx (
    .clk         (clk),
    .enable      (mean_return),
    .test_enable (scan_en),
    .gated_clk   (row_xx_clk)
  );

  always_ff @(posedge row_xx_clk) begin
    row_xx <= mean_rdata[119:96];
  end

  clock_gate u_gate_row_xy (
    .clk         (clk),
    .enable      (mean_return),
    .test_enable (scan_en),
    .gated_clk   (row_xy_clk)
  );

  always_ff @(posedge row_xy_clk) begin
    row_xy <= mean_rdata[143:120];
  end

  clock_gate u_gate_row_yy (
    .clk         (clk),
    .enable      (mean_return),
    .test_enable (scan_en),
    .gated_clk   (row_yy_clk)
  );

  always_ff @(posedge row_yy_clk) begin
    row_yy <= mean_rdata[167:144];
  end

  always_ff @(posedge clk) begin
    if (mean_return) begin
      row_exponent <= mean_rdata[173:168];
      row_not_gated <= mean_rdata[205];
    end
  end

  // The selected detection is registered ahead of the subtraction, because the macros take
  // a fifth of the cycle to deliver it.
  always_comb begin
    case (return_macro)
      2'd0: detection = det_rdata[45:0];
      2'd1: detection = det_rdata[91:46];
      2'd2: detection = det_rdata[137:92];
      default: detection = det_rdata[183:138];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_allowed <= return_allowed;
    held_first <= return_first;
    held_row <= return_row;
    held_column <= return_column;
  end

  clock_gate u_gate_held_x (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (held_x_clk)
  );

  always_ff @(posedge held_x_clk) begin
    held_x <= detection[22:0];
  end

  clock_gate u_gate_held_y (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (held_y_clk)
  );

  always_ff @(posedge held_y_clk) begin
    held_y <= detection[45:23];
  end

  // offsets and range check
  assign offset_x = 25'(held_x) - 25'(row_x);
  assign offset_y = 25'(held_y) - 25'(row_y);
  assign in_range = (offset_x >= -25'sd32768) && (offset_x <= 25'sd32767) && (offset_y >= -25'sd32768) && (offset_y <= 25'sd32767);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_first <= held_first;
    offset_row <= held_row;
    offset_column <= held_column;
    offset_forbidden <= !held_allowed || !in_range || row_not_gated;
  end

  clock_gate u_gate_offset_dx (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_dx_clk)
  );

  always_ff @(posedge offset_dx_clk) begin
    offset_dx <= offset_x[15:0];
  end

  clock_gate u_gate_offset_dy (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_dy_clk)
  );

  always_ff @(posedge offset_dy_clk) begin
    offset_dy <= offset_y[15:0];
  end

  // quadratic form
  assign form_load = offset_valid && offset_first;

  clock_gate u_gate_form_xx (
    .clk         (clk),
    .enable      (form_load),
    .test_enable (scan_en),
    .gated_clk   (form_xx_clk)
  );

  always_ff @(posedge form_xx_clk) begin
    form_xx <= row_xx;
  end

  clock_gate u_gate_form_xy (
    .clk         (clk),
    .enable      (form_load),
    .test_enable (scan_en),
    .gated_clk   (form_xy_clk)
  );

  always_ff @(posedge form_xy_clk) begin
    form_xy <= row_xy;
  end

  clock_gate u_gate_form_yy (
    .clk         (clk),
    .enable      (form_load),
    .test_enable (scan_en),
    .gated_clk   (form_yy_clk)
  );

  always_ff @(posedge form_yy_clk) begin
    form_yy <= row_yy;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_first[2]) begin
      scale_exponent <= row_exponent;
    end
  end

  gate_quadratic u_quadratic (
    .clk                   (clk),
    .scan_en               (scan_en),
    .pipeline_clock_enable (pipeline_clock_enable),
    .dx                    (offset_dx),
    .dy                    (offset_dy),
    .inverse_xx            (form_xx),
    .inverse_xy            (form_xy),
    .inverse_yy            (form_yy),
    .num                   (num)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], offset_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], offset_first};
    stage_forbidden <= {stage_forbidden[2:0], offset_forbidden};
    stage_row[0] <= offset_row;
    stage_row[1] <= stage_row[0];
    stage_row[2] <= stage_row[1];
    stage_row[3] <= stage_row[2];
    stage_column[0] <= offset_column;
    stage_column[1] <= stage_column[0];
    stage_column[2] <= stage_column[1];
    stage_column[3] <= stage_column[2];
  end

  // scale by 2^(12-e) and apply the threshold
  assign scaled = {num[55:0], 12'd0} >> scale_exponent;

  always_comb begin
    for (int i = 0; i < 56; i++) begin
      above[i] = num[i] && (7'(i) >= 7'(scale_exponent) + 7'd4);
    end
  end

  assign oversize = |above;

  always_comb begin
    if (stage_forbidden[3]) begin
      cost = 16'hffff;
    end else if (num[56]) begin
      cost = 16'h0000;
    end else if (oversize || scaled[15:0] > gate_threshold) begin
      cost = 16'hffff;
    end else if (scaled[15:0] == 16'hffff) begin
      cost = 16'hfffe;
    end else begin
      cost = scaled[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    cost_row <= stage_row[3];
    cost_column <= stage_column[3];
  end

  clock_gate u_gate_cost_value (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (cost_value_clk)
  );

  always_ff @(posedge cost_value_clk) begin
    cost_value <= cost;
  end

endmodule
