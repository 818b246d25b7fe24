module carnelian_mot #(
  parameter int SOLVER_LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,

  input  logic         det_valid,
  output logic         det_ready,
  input  logic         det_last,
  input  logic [63:0]  det_data,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic         trk_last,
  output logic [127:0] trk_data,

  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // configuration word, low field first:
  // dt, Q_POS, Q_VEL, R_XX, P0_POS, P0_VEL, gate threshold, non-assignment cost, M, N, D, R_YY, R_XY
  localparam int CONFIG_WIDTH = 214;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULTS = {
    24'd0, 23'd64, 4'd3, 4'd5, 4'd3, 8'hFF, 16'h0900, 23'd1600, 23'd256, 23'd64, 23'd16, 23'd16, 16'h0100
  };

  // resets
  logic rst_n;
  logic fab_seen_rst_n;
  logic core_seen_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (rst_n)
  );

  reset_sync u_fab_reset_core (
    .clk         (core_clk),
    .async_rst_n (ahb_hresetn),
    .rst_n       (fab_seen_rst_n)
  );

  reset_sync u_core_reset_fab (
    .clk         (fab_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_seen_rst_n)
  );

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // configuration
  logic [CONFIG_WIDTH-1:0] config_staging;
  logic [CONFIG_WIDTH-1:0] config_shadow;
  logic                    config_apply;
  logic                    config_pending;
  logic                    config_queued;
  logic                    config_request;
  logic [15:0]             frame_interval;
  logic [22:0]             q_pos;
  logic [22:0]             q_vel;
  logic [22:0]             r_xx;
  logic [22:0]             r_yy;
  logic [23:0]             r_xy;
  logic [22:0]             p0_pos;
  logic [22:0]             p0_vel;
  logic [15:0]             gate_threshold;
  logic [7:0]              nonassign_cost;
  logic [3:0]              confirm_m;
  logic [3:0]              confirm_n;
  logic [3:0]              delete_d;

  assign frame_interval = config_shadow[15:0];
  assign q_pos = config_shadow[38:16];
  assign q_vel = config_shadow[61:39];
  assign r_xx = config_shadow[84:62];
  assign p0_pos = config_shadow[107:85];
  assign p0_vel = config_shadow[130:108];
  assign gate_threshold = config_shadow[146:131];
  assign nonassign_cost = config_shadow[154:147];
  assign confirm_m = config_shadow[158:155];
  assign confirm_n = config_shadow[162:159];
  assign delete_d = config_shadow[166:163];
  assign r_yy = config_shadow[189:167];
  assign r_xy = config_shadow[213:190];

  // status
  logic        status_clear;
  logic [31:0] status_next;
  logic        frame_event;
  logic        error_event;
  logic        status_ready;
  logic        status_capture;

  // frame control
  logic       frame_busy;
  logic       process_bank;
  logic       release_bank;
  logic [1:0] bank_closed;
  logic [6:0] bank_count0;
  logic [6:0] bank_count1;
  logic [6:0] det_count;
  logic       predict_start;
  logic       predict_done;
  logic       gate_start;
  logic       gate_done;
  logic       solve_start;
  logic       solve_done;
  logic       update_start;
  logic       update_done;
  logic       egress_start;
  logic       egress_done;

  // track state
  logic [63:0] live_mask;
  logic [6:0]  live_count;
  logic [6:0]  accepted_count;
  logic        birth_drop;
  logic        excess_drop;

  // macro users
  logic [255:0]  mean_rdata;
  logic [255:0]  cov_rdata;
  logic [255:0]  cost_rdata [4];
  logic [45:0]   det_rdata [4];
  logic          manager_mean_ce;
  logic          manager_mean_we;
  logic [5:0]    manager_mean_addr;
  logic [255:0]  manager_mean_wdata;
  logic          manager_cov_ce;
  logic          manager_cov_we;
  logic [5:0]    manager_cov_addr;
  logic [255:0]  manager_cov_wdata;
  logic [3:0]    manager_det_ce;
  logic [4:0]    manager_det_addr;
  logic          gate_mean_ce;
  logic [5:0]    gate_mean_addr;
  logic [3:0]    gate_det_ce;
  logic [4:0]    gate_det_addr;
  logic          egress_mean_ce;
  logic [5:0]    egress_mean_addr;
  logic [3:0]    ingress_ce;
  logic          ingress_we;
  logic [4:0]    ingress_addr;
  logic [45:0]   ingress_wdata;
  logic          solver_cost_ce;
  logic [5:0]    solver_cost_addr;
  logic [1:0]    packer_a_ce;
  logic          packer_a_we;
  logic [5:0]    packer_a_addr;
  logic [255:0]  packer_a_wdata;
  logic [1:0]    packer_b_ce;
  logic          packer_b_we;
  logic [5:0]    packer_b_addr;
  logic [255:0]  packer_b_wdata;
  logic [3:0]    packer_ce;
  logic [3:0]    packer_we;
  logic [5:0]    packer_addr [4];
  logic [255:0]  packer_wdata [4];

  // solver, gate and kalman links
  logic [5:0]   query_row;
  logic         query_accepted;
  logic [5:0]   query_column;
  logic         cost_valid;
  logic [5:0]   cost_row;
  logic [5:0]   cost_column;
  logic [15:0]  cost_value;
  logic [1:0]   packer_idle;
  logic         kalman_start;
  logic         kalman_mode;
  logic [255:0] kalman_mean_in;
  logic [255:0] kalman_cov_in;
  logic [22:0]  kalman_det_x;
  logic [22:0]  kalman_det_y;
  logic         kalman_done;
  logic         kalman_singular;
  logic [255:0] kalman_mean_out;
  logic [255:0] kalman_cov_out;

  // memories
  sram_64x256 #(.USERS(3)) u_trk_mean (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({egress_mean_ce, gate_mean_ce, manager_mean_ce}),
    .we          ({1'b0, 1'b0, manager_mean_we}),
    .addr        ({egress_mean_addr, gate_mean_addr, manager_mean_addr}),
    .wdata       ({256'd0, 256'd0, manager_mean_wdata}),
    .rdata       (mean_rdata)
  );

  sram_64x256 #(.USERS(1)) u_trk_cov (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          (manager_cov_ce),
    .we          (manager_cov_we),
    .addr        (manager_cov_addr),
    .wdata       (manager_cov_wdata),
    .rdata       (cov_rdata)
  );

  assign packer_ce = {packer_b_ce, packer_a_ce};
  assign packer_we = {packer_b_we, packer_b_we, packer_a_we, packer_a_we};
  assign packer_addr[0] = packer_a_addr;
  assign packer_addr[1] = packer_a_addr;
  assign packer_addr[2] = packer_b_addr;
  assign packer_addr[3] = packer_b_addr;
  assign packer_wdata[0] = packer_a_wdata;
  assign packer_wdata[1] = packer_a_wdata;
  assign packer_wdata[2] = packer_b_wdata;
  assign packer_wdata[3] = packer_b_wdata;

  sram_64x256 #(.USERS(2)) u_cost0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({solver_cost_ce, packer_ce[0]}),
    .we          ({1'b0, packer_we[0]}),
    .addr        ({solver_cost_addr, packer_addr[0]}),
    .wdata       ({256'd0, packer_wdata[0]}),
    .rdata       (cost_rdata[0])
  );

  sram_64x256 #(.USERS(2)) u_cost1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({solver_cost_ce, packer_ce[1]}),
    .we          ({1'b0, packer_we[1]}),
    .addr        ({solver_cost_addr, packer_addr[1]}),
    .wdata       ({256'd0, packer_wdata[1]}),
    .rdata       (cost_rdata[1])
  );

  sram_64x256 #(.USERS(2)) u_cost2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({solver_cost_ce, packer_ce[2]}),
    .we          ({1'b0, packer_we[2]}),
    .addr        ({solver_cost_addr, packer_addr[2]}),
    .wdata       ({256'd0, packer_wdata[2]}),
    .rdata       (cost_rdata[2])
  );

  sram_64x256 #(.USERS(2)) u_cost3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({solver_cost_ce, packer_ce[3]}),
    .we          ({1'b0, packer_we[3]}),
    .addr        ({solver_cost_addr, packer_addr[3]}),
    .wdata       ({256'd0, packer_wdata[3]}),
    .rdata       (cost_rdata[3])
  );

  sram_32x46 #(.USERS(3)) u_det0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({manager_det_ce[0], gate_det_ce[0], ingress_ce[0]}),
    .we          ({1'b0, 1'b0, ingress_we}),
    .addr        ({manager_det_addr, gate_det_addr, ingress_addr}),
    .wdata       ({46'd0, 46'd0, ingress_wdata}),
    .rdata       (det_rdata[0])
  );

  sram_32x46 #(.USERS(3)) u_det1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({manager_det_ce[1], gate_det_ce[1], ingress_ce[1]}),
    .we          ({1'b0, 1'b0, ingress_we}),
    .addr        ({manager_det_addr, gate_det_addr, ingress_addr}),
    .wdata       ({46'd0, 46'd0, ingress_wdata}),
    .rdata       (det_rdata[1])
  );

  sram_32x46 #(.USERS(3)) u_det2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({manager_det_ce[2], gate_det_ce[2], ingress_ce[2]}),
    .we          ({1'b0, 1'b0, ingress_we}),
    .addr        ({manager_det_addr, gate_det_addr, ingress_addr}),
    .wdata       ({46'd0, 46'd0, ingress_wdata}),
    .rdata       (det_rdata[2])
  );

  sram_32x46 #(.USERS(3)) u_det3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .ce          ({manager_det_ce[3], gate_det_ce[3], ingress_ce[3]}),
    .we          ({1'b0, 1'b0, ingress_we}),
    .addr        ({manager_det_addr, gate_det_addr, ingress_addr}),
    .wdata       ({46'd0, 46'd0, ingress_wdata}),
    .rdata       (det_rdata[3])
  );

  // detection stream
  det_ingress u_det_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_last       (det_last),
    .det_data       (det_data),
    .release_bank   (release_bank),
    .release_select (process_bank),
    .bank_closed    (bank_closed),
    .bank_count0    (bank_count0),
    .bank_count1    (bank_count1),
    .drop           (excess_drop),
    .wr_ce          (ingress_ce),
    .wr_we          (ingress_we),
    .wr_addr        (ingress_addr),
    .wr_data        (ingress_wdata)
  );

  // phase sequence
  frame_ctrl u_frame_ctrl (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .bank_closed    (bank_closed),
    .bank_count0    (bank_count0),
    .bank_count1    (bank_count1),
    .release_bank   (release_bank),
    .process_bank   (process_bank),
    .config_request (config_request),
    .status_ready   (status_ready),
    .frame_busy     (frame_busy),
    .det_count      (det_count),
    .predict_start  (predict_start),
    .predict_done   (predict_done),
    .gate_start     (gate_start),
    .gate_done      (gate_done),
    .solve_start    (solve_start),
    .solve_done     (solve_done),
    .update_start   (update_start),
    .update_done    (update_done),
    .egress_start   (egress_start),
    .egress_done    (egress_done),
    .status_capture (status_capture)
  );

  kalman u_kalman (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (kalman_start),
    .mode           (kalman_mode),
    .mean_in        (kalman_mean_in),
    .cov_in         (kalman_cov_in),
    .det_x          (kalman_det_x),
    .det_y          (kalman_det_y),
    .frame_interval (frame_interval),
    .q_pos          (q_pos),
    .q_vel          (q_vel),
    .r_xx           (r_xx),
    .r_yy           (r_yy),
    .r_xy           (r_xy),
    .busy           (),
    .done           (kalman_done),
    .singular       (kalman_singular),
    .mean_out       (kalman_mean_out),
    .cov_out        (kalman_cov_out)
  );

  gate_lane u_gate_lane (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (gate_start),
    .row_live       (live_mask),
    .det_count      (det_count),
    .det_bank       (process_bank),
    .gate_threshold (gate_threshold),
    .busy           (),
    .done           (gate_done),
    .mean_ce        (gate_mean_ce),
    .mean_addr      (gate_mean_addr),
    .mean_rdata     (mean_rdata),
    .det_ce         (gate_det_ce),
    .det_addr       (gate_det_addr),
    .det_rdata      ({det_rdata[3], det_rdata[2], det_rdata[1], det_rdata[0]}),
    .cost_valid     (cost_valid),
    .cost_row       (cost_row),
    .cost_column    (cost_column),
    .cost_value     (cost_value),
    .packer_idle    (packer_idle)
  );

  cost_packer #(.HALF(1'b0)) u_packer_a (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cost_valid  (cost_valid),
    .cost_row    (cost_row),
    .cost_column (cost_column),
    .cost_value  (cost_value),
    .mem_ce      (packer_a_ce),
    .mem_we      (packer_a_we),
    .mem_addr    (packer_a_addr),
    .mem_wdata   (packer_a_wdata),
    .idle        (packer_idle[0])
  );

  cost_packer #(.HALF(1'b1)) u_packer_b (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cost_valid  (cost_valid),
    .cost_row    (cost_row),
    .cost_column (cost_column),
    .cost_value  (cost_value),
    .mem_ce      (packer_b_ce),
    .mem_we      (packer_b_we),
    .mem_addr    (packer_b_addr),
    .mem_wdata   (packer_b_wdata),
    .idle        (packer_idle[1])
  );

  solver #(.SOLVER_LANES(SOLVER_LANES)) u_solver (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (solve_start),
    .row_live       (live_mask),
    .det_count      (det_count),
    .nonassign_cost (nonassign_cost),
    .busy           (),
    .done           (solve_done),
    .cost_ce        (solver_cost_ce),
    .cost_addr      (solver_cost_addr),
    .cost_rdata     ({cost_rdata[3], cost_rdata[2], cost_rdata[1], cost_rdata[0]}),
    .query_row      (query_row),
    .query_accepted (query_accepted),
    .query_column   (query_column)
  );

  track_mgr u_track_mgr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .predict_start   (predict_start),
    .predict_done    (predict_done),
    .update_start    (update_start),
    .update_done     (update_done),
    .det_count       (det_count),
    .det_bank        (process_bank),
    .p0_pos          (p0_pos),
    .p0_vel          (p0_vel),
    .confirm_m       (confirm_m),
    .confirm_n       (confirm_n),
    .delete_d        (delete_d),
    .live_mask       (live_mask),
    .live_count      (live_count),
    .accepted_count  (accepted_count),
    .birth_drop      (birth_drop),
    .mean_ce         (manager_mean_ce),
    .mean_we         (manager_mean_we),
    .mean_addr       (manager_mean_addr),
    .mean_wdata      (manager_mean_wdata),
    .mean_rdata      (mean_rdata),
    .cov_ce          (manager_cov_ce),
    .cov_we          (manager_cov_we),
    .cov_addr        (manager_cov_addr),
    .cov_wdata       (manager_cov_wdata),
    .cov_rdata       (cov_rdata),
    .det_ce          (manager_det_ce),
    .det_addr        (manager_det_addr),
    .det_rdata       ({det_rdata[3], det_rdata[2], det_rdata[1], det_rdata[0]}),
    .query_row       (query_row),
    .query_accepted  (query_accepted),
    .query_column    (query_column),
    .kalman_start    (kalman_start),
    .kalman_mode     (kalman_mode),
    .kalman_mean_in  (kalman_mean_in),
    .kalman_cov_in   (kalman_cov_in),
    .kalman_det_x    (kalman_det_x),
    .kalman_det_y    (kalman_det_y),
    .kalman_done     (kalman_done),
    .kalman_mean_out (kalman_mean_out),
    .kalman_cov_out  (kalman_cov_out)
  );

  // track stream
  trk_egress u_trk_egress (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (egress_start),
    .done       (egress_done),
    .live_mask  (live_mask),
    .live_count (live_count),
    .mean_ce    (egress_mean_ce),
    .mean_addr  (egress_mean_addr),
    .mean_rdata (mean_rdata),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_last   (trk_last),
    .trk_data   (trk_data)
  );

  // fabric side
  ahb_regs #(
    .WIDTH    (CONFIG_WIDTH),
    .DEFAULTS (CONFIG_DEFAULTS)
  ) u_ahb_regs (
    .clk           (fab_clk),
    .rst_n         (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .staging       (config_staging),
    .apply         (config_apply),
    .apply_pending (config_pending),
    .apply_queued  (config_queued),
    .status_clear  (status_clear),
    .status_next   (status_next),
    .core_in_reset (~core_seen_rst_n),
    .frame_event   (frame_event),
    .error_event   (error_event)
  );

  // crossings
  cfg_sync #(
    .WIDTH    (CONFIG_WIDTH),
    .DEFAULTS (CONFIG_DEFAULTS)
  ) u_cfg_sync (
    .fab_clk         (fab_clk),
    .fab_rst_n       (ahb_hresetn),
    .core_seen_rst_n (core_seen_rst_n),
    .apply           (config_apply),
    .staging         (config_staging),
    .apply_pending   (config_pending),
    .apply_queued    (config_queued),
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .fab_seen_rst_n  (fab_seen_rst_n),
    .frame_busy      (frame_busy),
    .request         (config_request),
    .shadow          (config_shadow),
    .scan_en         (scan_en)
  );

  status_sync u_status_sync (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .fab_seen_rst_n  (fab_seen_rst_n),
    .capture         (status_capture),
    .live_count      (live_count),
    .det_count       (det_count),
    .accepted_count  (accepted_count),
    .birth_drop      (birth_drop),
    .singular        (kalman_singular),
    .excess_drop     (excess_drop),
    .ready           (status_ready),
    .fab_clk         (fab_clk),
    .fab_rst_n       (ahb_hresetn),
    .core_seen_rst_n (core_seen_rst_n),
    .clear           (status_clear),
    .status_next     (status_next),
    .frame_event     (frame_event),
    .error_event     (error_event),
    .scan_en         (scan_en)
  );

endmodule
