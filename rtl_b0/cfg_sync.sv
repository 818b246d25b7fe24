module cfg_sync #(
  parameter int                 WIDTH    = 214,
  parameter logic [WIDTH-1:0]   DEFAULTS = '0
) (
  input  logic             fab_clk,
  input  logic             fab_rst_n,
  input  logic             core_seen_rst_n,
  input  logic             apply,
  input  logic [WIDTH-1:0] staging,
  output logic             apply_pending,
  output logic             apply_queued,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             fab_seen_rst_n,
  input  logic             frame_busy,
  output logic             request,
  output logic [WIDTH-1:0] shadow,

  input  logic             scan_en
);

  logic             fab_both_n;
  logic [1:0]       fab_link;
  logic             fab_up;
  logic [WIDTH-1:0] hold;
  logic [WIDTH-1:0] snapshot;
  logic             queued;
  logic             hold_valid;
  logic             send_wanted;
  logic             request_toggle;
  logic             ack_sync;
  logic             inflight;
  logic             sending;
  logic             free;
  logic             queued_next;
  logic             load_staging;
  logic             load_snapshot;
  logic             take_snapshot;
  logic             hold_enable;
  logic             snapshot_enable;
  logic             hold_clk;
  logic             snapshot_clk;

  logic             core_both_n;
  logic [1:0]       core_link;
  logic             core_up;
  logic             request_sync;
  logic             ack_toggle;
  logic             take_request;
  logic             shadow_enable;
  logic             shadow_clk;

  // fab side: link after both resets
  assign fab_both_n = fab_rst_n & core_seen_rst_n;
  assign fab_up = (fab_link == 2'd3);

  always_ff @(posedge fab_clk) begin
    if (!fab_both_n) begin
      fab_link <= '0;
    end else if (!fab_up) begin
      fab_link <= fab_link + 2'd1;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_both_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign inflight = request_toggle ^ (fab_up & ack_sync);
  assign sending = send_wanted & fab_up & ~inflight;
  assign free = ~inflight & ~sending;

  // apply, queue and resend
  always_comb begin
    queued_next = queued;
    load_staging = 1'b0;
    load_snapshot = 1'b0;
    take_snapshot = 1'b0;
    if (apply && free) begin
      load_staging = 1'b1;
      queued_next = 1'b0;
    end else if (apply) begin
      take_snapshot = 1'b1;
      queued_next = 1'b1;
    end else if (queued && free) begin
      load_snapshot = 1'b1;
      queued_next = 1'b0;
    end
  end

  // A core reset resends the hold register once it holds an applied set; a fab reset forgets that
  // set, so that a later core reset leaves the core on its defaults.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      queued <= 1'b0;
      hold_valid <= 1'b0;
      send_wanted <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      queued <= queued_next;
      hold_valid <= hold_valid | load_staging | load_snapshot;
      if (!core_seen_rst_n) begin
        send_wanted <= hold_valid | load_staging | load_snapshot;
        request_toggle <= 1'b0;
      end else if (load_staging || load_snapshot) begin
        send_wanted <= 1'b1;
      end else if (sending) begin
        request_toggle <= ~request_toggle;
        send_wanted <= 1'b0;
      end
    end
  end

  // hold and snapshot registers
  // Neither has a reset. The hold register loads only while no toggle is outstanding, and a fab reset
  // leaves it as it is, so the core never samples a word that is changing, even when it takes a
  // request at a core_clk edge after the fab reset's assertion.
  assign hold_enable = load_staging || load_snapshot;
  assign snapshot_enable = take_snapshot;

  clock_gate u_gate_hold (
    .clk         (fab_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_gate_snapshot (
    .clk         (fab_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (load_staging) begin
      hold <= staging;
    end else begin
      hold <= snapshot;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    snapshot <= staging;
  end

  // a queued set stays pending in the cycle in which it moves into the hold register
  assign apply_pending = inflight | send_wanted | apply | load_snapshot;
  assign apply_queued = queued_next;

  // core side: link after both resets
  assign core_both_n = core_rst_n & fab_seen_rst_n;
  assign core_up = (core_link == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!core_both_n) begin
      core_link <= '0;
    end else if (!core_up) begin
      core_link <= core_link + 2'd1;
    end
  end

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request = core_up & (request_sync ^ ack_toggle);

  assign take_request = request && !frame_busy;

  always_ff @(posedge core_clk) begin
    if (!core_both_n) begin
      ack_toggle <= 1'b0;
    end else if (take_request) begin
      ack_toggle <= request_sync;
    end
  end

  // shadow registers
  assign shadow_enable = take_request || !core_rst_n;

  clock_gate u_gate_shadow (
    .clk         (core_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n) begin
      shadow <= DEFAULTS;
    end else begin
      shadow <= hold;
    end
  end

endmodule
