module status_sync (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_seen_rst_n,
  input  logic        capture,
  input  logic [6:0]  live_count,
  input  logic [6:0]  det_count,
  input  logic [6:0]  accepted_count,
  input  logic        birth_drop,
  input  logic        singular,
  input  logic        excess_drop,
  output logic        ready,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_seen_rst_n,
  input  logic        clear,
  output logic [31:0] status_next,
  output logic        frame_event,
  output logic        error_event,

  input  logic        scan_en
);

  logic        core_both_n;
  logic [1:0]  core_link;
  logic        core_up;
  logic        request_toggle;
  logic        ack_sync;
  logic        clear_sync;
  logic        clear_seen;
  logic        clear_event;
  logic        clear_pending;
  logic        clear_now;
  logic        sticky_drop;
  logic        sticky_singular;
  logic        sticky_excess;
  logic        frame_error;
  logic [23:0] word;
  logic        word_error;
  logic        word_enable;
  logic        word_clk;

  // Bit 0 of the upper byte is EXCESS_DROP (STATUS bit 24). The others are flops with their inputs
  // tied low, so that a later metal change can give one of them a function.
  (* keep *) logic [7:0] word_reserved;

  logic        fab_both_n;
  logic [1:0]  fab_link;
  logic        fab_up;
  logic        request_sync;
  logic        ack_toggle;
  logic        clear_toggle;
  logic [31:0] status;
  logic [23:0] status_low;
  (* keep *) logic [7:0] status_reserved;
  logic        status_enable;
  logic        status_clk;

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

  sync_2ff u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  sync_2ff u_clear_sync (
    .clk   (core_clk),
    .rst_n (core_both_n),
    .d     (clear_toggle),
    .q     (clear_sync)
  );

  assign ready = ~(request_toggle ^ (core_up & ack_sync));
  assign clear_event = core_up & (clear_sync ^ clear_seen);

  always_ff @(posedge core_clk) begin
    if (!core_both_n) begin
      request_toggle <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      if (capture && core_up) begin
        request_toggle <= ~request_toggle;
      end
      if (core_up) begin
        clear_seen <= clear_sync;
      end
    end
  end

  // frame-end capture and sticky flags
  // A clear waits for the next capture and acts in the cycle after it, so every
  // flag is reported once before it is cleared.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sticky_drop <= 1'b0;
      sticky_singular <= 1'b0;
      sticky_excess <= 1'b0;
      frame_error <= 1'b0;
      clear_pending <= 1'b0;
      clear_now <= 1'b0;
    end else begin
      clear_now <= capture & clear_pending;
      if (capture) begin
        clear_pending <= clear_event;
        frame_error <= 1'b0;
      end else begin
        clear_pending <= clear_pending | clear_event;
        frame_error <= frame_error | birth_drop | singular;
      end
      sticky_drop <= (sticky_drop & ~clear_now) | birth_drop;
      sticky_singular <= (sticky_singular & ~clear_now) | singular;
      sticky_excess <= (sticky_excess & ~clear_now) | excess_drop;
    end
  end

  // captured word, reserved bits and error bit included
  // None has a reset: a core reset leaves the last captured word as it is, so that the fab side, which
  // sees the reset later, never takes a word that is changing or cleared.
  assign word_enable = capture;

  clock_gate u_gate_word (
    .clk         (core_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {1'b0, sticky_singular | singular, sticky_drop | birth_drop, accepted_count, det_count, live_count};
    word_reserved <= {7'd0, sticky_excess | excess_drop};
    word_error <= frame_error | birth_drop | singular;
  end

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

  sync_2ff u_request_sync (
    .clk   (fab_clk),
    .rst_n (fab_both_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign frame_event = fab_up & (request_sync ^ ack_toggle);
  assign error_event = frame_event & word_error;
  assign status = {status_reserved, status_low};
  assign status_next = frame_event ? {word_reserved, word} : status;

  always_ff @(posedge fab_clk) begin
    if (!fab_both_n) begin
      ack_toggle <= 1'b0;
      clear_toggle <= 1'b0;
    end else begin
      if (frame_event) begin
        ack_toggle <= request_sync;
      end
      if (clear) begin
        clear_toggle <= ~clear_toggle;
      end
    end
  end

  // STATUS keeps the last word through a core reset
  assign status_enable = frame_event || !fab_rst_n;

  clock_gate u_gate_status_low (
    .clk         (fab_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!fab_rst_n) begin
      status_low <= '0;
      status_reserved <= '0;
    end else begin
      status_low <= word;
      status_reserved <= word_reserved;
    end
  end

endmodule
