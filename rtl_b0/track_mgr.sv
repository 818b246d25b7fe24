module track_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         predict_start,
  output logic         predict_done,
  input  logic         update_start,
  output logic         update_done,
  input  logic [6:0]   det_count,
  input  logic         det_bank,

  input  logic [22:0]  p0_pos,
  input  logic [22:0]  p0_vel,
  input  logic [3:0]   confirm_m,
  input  logic [3:0]   confirm_n,
  input  logic [3:0]   delete_d,

  output logic [63:0]  live_mask,
  output logic [6:0]   live_count,
  output logic [6:0]   accepted_count,
  output logic         birth_drop,

  output logic         mean_ce,
  output logic         mean_we,
  output logic [5:0]   mean_addr,
  output logic [255:0] mean_wdata,
  input  logic [255:0] mean_rdata,
  output logic         cov_ce,
  output logic         cov_we,
  output logic [5:0]   cov_addr,
  output logic [255:0] cov_wdata,
  input  logic [255:0] cov_rdata,
  output logic [3:0]   det_ce,
  output logic [4:0]   det_addr,
  input  logic [183:0] det_rdata,

  output logic [5:0]   query_row,
  input  logic         query_accepted,
  input  logic [5:0]   query_column,

  output logic         kalman_start,
  output logic         kalman_mode,
  output logic [255:0] kalman_mean_in,
  output logic [255:0] kalman_cov_in,
  output logic [22:0]  kalman_det_x,
  output logic [22:0]  kalman_det_y,
  input  logic         kalman_done,
  input  logic [255:0] kalman_mean_out,
  input  logic [255:0] kalman_cov_out
);

  typedef enum logic [3:0] {
    IDLE,
    P_SCAN,
    P_READ,
    P_CAPTURE,
    P_WAIT,
    U_SCAN,
    U_READ,
    U_CAPTURE,
    U_DETECTION,
    U_WAIT,
    U_MERGE,
    B_SCAN,
    B_READ,
    B_BUILD,
    WRITE
  } state_t;

  state_t       state;
  logic         updating;
  logic [6:0]   slot;
  logic [6:0]   detection;
  logic [5:0]   row;
  logic         accepted;
  logic [5:0]   column;
  logic [1:0]   det_select;
  logic [63:0]  det_used;
  logic [15:0]  identifier;
  logic         ce;
  logic         we;
  logic [255:0] work_mean;
  logic [255:0] work_cov;
  logic [45:0]  work_det;

  logic [45:0]  det_word;
  logic [5:0]   free_slot;
  logic         free_found;
  logic [81:0]  merged_fields;
  logic [81:0]  birth_fields;

  logic         read_capture;
  logic         predict_return;
  logic         update_return;
  logic         birth_build;
  logic         work_load;
  logic         filter_clk;
  logic         mean_identifier_clk;
  logic         fields_clk;
  logic         upper_clk;
  logic         cov_clk;
  logic         det_clk;
  logic         identifier_clk;

  // lowest free slot
  always_comb begin
    free_slot = '0;
    free_found = 1'b0;
    for (int s = 63; s >= 0; s--) begin
      if (!live_mask[s]) begin
        free_slot = 6'(s);
        free_found = 1'b1;
      end
    end
  end

  // detection read data
  always_comb begin
    case (det_select)
      2'd0: det_word = det_rdata[45:0];
      2'd1: det_word = det_rdata[91:46];
      2'd2: det_word = det_rdata[137:92];
      default: det_word = det_rdata[183:138];
    endcase
  end

  // confirmation and deletion
  function automatic logic [81:0] manage_fields(
    input logic [15:0] id,
    input logic [7:0]  hits,
    input logic [3:0]  misses,
    input logic        confirmed,
    input logic        associated
  );
    logic [3:0] window;
    logic [3:0] ones;
    logic [3:0] limit;
    logic       deleted;
    logic       confirmed_now;
    window = (confirm_n > 4'd8) ? 4'd8 : confirm_n;
    ones = '0;
    for (int b = 0; b < 8; b++) begin
      if (4'(b) < window) begin
        ones = ones + {3'd0, hits[b]};
      end
    end
    limit = (delete_d == 4'd0) ? 4'd1 : delete_d;
    deleted = !associated && (misses >= limit);
    confirmed_now = confirmed || (ones >= confirm_m);
    return {51'd0, associated, confirmed_now, !deleted, misses, hits, id};
  endfunction

  always_comb begin
    logic [7:0] hits;
    logic [3:0] misses;
    hits = {work_mean[196:190], accepted};
    if (accepted) begin
      misses = 4'd0;
    end else if (work_mean[201:198] == 4'd15) begin
      misses = 4'd15;
    end else begin
      misses = work_mean[201:198] + 4'd1;
    end
    merged_fields = manage_fields(work_mean[189:174], hits, misses, work_mean[203], accepted);
    birth_fields = manage_fields(identifier, 8'd1, 4'd0, 1'b0, 1'b1);
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      updating <= 1'b0;
      slot <= '0;
      detection <= '0;
      row <= '0;
      accepted <= 1'b0;
      column <= '0;
      det_select <= '0;
      det_used <= '0;
      ce <= 1'b0;
      we <= 1'b0;
      det_ce <= '0;
      det_addr <= '0;
      live_mask <= '0;
      live_count <= '0;
      accepted_count <= '0;
      birth_drop <= 1'b0;
      predict_done <= 1'b0;
      update_done <= 1'b0;
      kalman_start <= 1'b0;
      kalman_mode <= 1'b0;
    end else begin
      predict_done <= 1'b0;
      update_done <= 1'b0;
      birth_drop <= 1'b0;
      kalman_start <= 1'b0;
      ce <= 1'b0;
      we <= 1'b0;
      det_ce <= '0;

      case (state)
        IDLE: begin
          slot <= '0;
          detection <= '0;
          if (predict_start) begin
            state <= P_SCAN;
            updating <= 1'b0;
          end
          if (update_start) begin
            state <= U_SCAN;
            updating <= 1'b1;
            det_used <= '0;
            accepted_count <= '0;
          end
        end

        // predict pass
        P_SCAN: begin
          if (slot[6]) begin
            state <= IDLE;
            predict_done <= 1'b1;
          end else if (live_mask[slot[5:0]]) begin
            state <= P_READ;
            row <= slot[5:0];
            ce <= 1'b1;
          end else begin
            slot <= slot + 7'd1;
          end
        end

        P_READ: begin
          state <= P_CAPTURE;
        end

        P_CAPTURE: begin
          state <= P_WAIT;
          kalman_start <= 1'b1;
          kalman_mode <= 1'b0;
        end

        P_WAIT: begin
          if (kalman_done) begin
            state <= WRITE;
            ce <= 1'b1;
            we <= 1'b1;
          end
        end

        // update pass
        U_SCAN: begin
          if (slot[6]) begin
            state <= B_SCAN;
          end else if (live_mask[slot[5:0]]) begin
            state <= U_READ;
            row <= slot[5:0];
            accepted <= query_accepted;
            column <= query_column;
            ce <= 1'b1;
          end else begin
            slot <= slot + 7'd1;
          end
        end

        U_READ: begin
          state <= U_CAPTURE;
          det_select <= {det_bank, column[5]};
          det_addr <= column[4:0];
          if (accepted) begin
            det_ce[{det_bank, column[5]}] <= 1'b1;
          end
        end

        U_CAPTURE: begin
          state <= accepted ? U_DETECTION : U_MERGE;
        end

        U_DETECTION: begin
          state <= U_WAIT;
          kalman_start <= 1'b1;
          kalman_mode <= 1'b1;
        end

        U_WAIT: begin
          if (kalman_done) begin
            state <= WRITE;
            ce <= 1'b1;
            we <= 1'b1;
          end
        end

        U_MERGE: begin
          state <= WRITE;
          ce <= 1'b1;
          we <= 1'b1;
        end

        // birth pass
        B_SCAN: begin
          if (detection >= det_count) begin
            state <= IDLE;
            update_done <= 1'b1;
          end else if (det_used[detection[5:0]]) begin
            detection <= detection + 7'd1;
          end else if (!free_found) begin
            birth_drop <= 1'b1;
            detection <= detection + 7'd1;
          end else begin
            state <= B_READ;
            row <= free_slot;
            det_select <= {det_bank, detection[5]};
            det_addr <= detection[4:0];
            det_ce[{det_bank, detection[5]}] <= 1'b1;
          end
        end

        B_READ: begin
          state <= B_BUILD;
        end

        B_BUILD: begin
          state <= WRITE;
          ce <= 1'b1;
          we <= 1'b1;
        end

        // write back and account
        WRITE: begin
          if (!updating) begin
            state <= P_SCAN;
            slot <= slot + 7'd1;
          end else if (!slot[6]) begin
            state <= U_SCAN;
            slot <= slot + 7'd1;
            if (accepted) begin
              accepted_count <= accepted_count + 7'd1;
              det_used[column] <= 1'b1;
            end
            if (!work_mean[202]) begin
              live_mask[row] <= 1'b0;
              live_count <= live_count - 7'd1;
            end
          end else begin
            state <= B_SCAN;
            detection <= detection + 7'd1;
            live_mask[row] <= 1'b1;
            live_count <= live_count + 7'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // work registers
  // The mean word is gated in four parts whose bits load together. The predict pass keeps bits 255
  // to 206, a merge rewrites bits 255 to 190, and the identifier in bits 189 to 174 is loaded only by
  // a read, the predict pass or a birth.
  assign read_capture = state == P_CAPTURE || state == U_CAPTURE;
  assign predict_return = state == P_WAIT && kalman_done;
  assign update_return = state == U_WAIT && kalman_done;
  assign birth_build = state == B_BUILD;
  assign work_load = read_capture || predict_return || update_return || birth_build;

  clock_gate u_gate_work_mean_filter (
    .clk         (clk),
    .enable      (!rst_n || work_load),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      work_mean[173:0] <= '0;
    end else if (read_capture) begin
      work_mean[173:0] <= mean_rdata[173:0];
    end else if (birth_build) begin
      work_mean[173:0] <= {126'd0, det_word[45], det_word[45:23], det_word[22], det_word[22:0]};
    end else begin
      work_mean[173:0] <= kalman_mean_out[173:0];
    end
  end

  clock_gate u_gate_work_mean_identifier (
    .clk         (clk),
    .enable      (!rst_n || read_capture || predict_return || birth_build),
    .test_enable (scan_en),
    .gated_clk   (mean_identifier_clk)
  );

  always_ff @(posedge mean_identifier_clk) begin
    if (!rst_n) begin
      work_mean[189:174] <= '0;
    end else if (read_capture) begin
      work_mean[189:174] <= mean_rdata[189:174];
    end else if (birth_build) begin
      work_mean[189:174] <= birth_fields[15:0];
    end else begin
      work_mean[189:174] <= kalman_mean_out[189:174];
    end
  end

  clock_gate u_gate_work_mean_fields (
    .clk         (clk),
    .enable      (!rst_n || work_load || state == U_MERGE),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      work_mean[205:190] <= '0;
    end else if (read_capture) begin
      work_mean[205:190] <= mean_rdata[205:190];
    end else if (predict_return) begin
      work_mean[205:190] <= kalman_mean_out[205:190];
    end else if (birth_build) begin
      work_mean[205:190] <= birth_fields[31:16];
    end else begin
      work_mean[205:190] <= merged_fields[31:16];
    end
  end

  clock_gate u_gate_work_mean_upper (
    .clk         (clk),
    .enable      (!rst_n || read_capture || update_return || state == U_MERGE || birth_build),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    if (!rst_n) begin
      work_mean[255:206] <= '0;
    end else if (read_capture) begin
      work_mean[255:206] <= mean_rdata[255:206];
    end else if (birth_build) begin
      work_mean[255:206] <= birth_fields[81:32];
    end else begin
      work_mean[255:206] <= merged_fields[81:32];
    end
  end

  clock_gate u_gate_work_cov (
    .clk         (clk),
    .enable      (!rst_n || work_load),
    .test_enable (scan_en),
    .gated_clk   (cov_clk)
  );

  always_ff @(posedge cov_clk) begin
    if (!rst_n) begin
      work_cov <= '0;
    end else if (read_capture) begin
      work_cov <= cov_rdata;
    end else if (birth_build) begin
      work_cov <= {16'd0, 1'b0, p0_vel, 24'd0, 1'b0, p0_vel, 48'd0, 1'b0, p0_pos, 72'd0, 1'b0, p0_pos};
    end else begin
      work_cov <= {16'd0, kalman_cov_out[239:0]};
    end
  end

  clock_gate u_gate_work_det (
    .clk         (clk),
    .enable      (!rst_n || state == U_DETECTION),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    if (!rst_n) begin
      work_det <= '0;
    end else begin
      work_det <= det_word;
    end
  end

  // identifier of the next birth
  clock_gate u_gate_identifier (
    .clk         (clk),
    .enable      (!rst_n || (state == WRITE && updating && slot[6])),
    .test_enable (scan_en),
    .gated_clk   (identifier_clk)
  );

  always_ff @(posedge identifier_clk) begin
    if (!rst_n) begin
      identifier <= '0;
    end else begin
      identifier <= identifier + 16'd1;
    end
  end

  // track-state ports
  assign mean_ce = ce;
  assign mean_we = we;
  assign mean_addr = row;
  assign mean_wdata = work_mean;
  assign cov_ce = ce;
  assign cov_we = we;
  assign cov_addr = row;
  assign cov_wdata = work_cov;

  assign query_row = slot[5:0];

  assign kalman_mean_in = work_mean;
  assign kalman_cov_in = work_cov;
  assign kalman_det_x = work_det[22:0];
  assign kalman_det_y = work_det[45:23];

endmodule
