`timescale 1ns / 100fs

module crossing_tb;

  localparam int WIDTH = 24;
  localparam logic [WIDTH-1:0] DEFAULTS = 24'h5ac396;
  localparam logic [WIDTH-1:0] SET_X = 24'h13579b;
  localparam logic [WIDTH-1:0] SET_Y = 24'heca864;
  localparam logic [WIDTH-1:0] SET_A = 24'h2468ac;
  localparam logic [WIDTH-1:0] SET_B = 24'hdb9753;
  localparam logic [WIDTH-1:0] SET_Z = 24'h718e42;
  localparam logic [WIDTH-1:0] LATER_WRITE = 24'h0ff03c;

  localparam realtime FAB_HALF = 1.25;
  localparam realtime STEP = 0.015;
  localparam int STATUS_SWEEP_CYCLES = 12;
  localparam int STATUS_SAFE_FAB_CYCLES = 4;
  localparam int CONFIG_EARLY_CYCLES = 2;
  localparam int CONFIG_SWEEP_CYCLES = 11;
  localparam int TIMEOUT = 60;

  // Every clock edge falls on a whole picosecond. Stimulus changes 50.3 ps after an edge, and the
  // swept resets keep that 0.3 ps, so no asynchronous assertion meets an edge in the same time step.
  localparam realtime AFTER = 0.0503;
  localparam realtime OFF_GRID = 0.0003;

  // clocks
  logic    core_clk = 1'b0;
  logic    fab_clk = 1'b0;
  realtime core_high = 0.556;
  realtime core_low = 0.555;
  realtime last_core_edge = 0.0;
  realtime fab_slip = 0.0;
  realtime slip_now;

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      last_core_edge = $realtime;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // a low phase of the fab clock is stretched now and then, so that the two clocks meet at every phase
  initial begin
    #0.7;
    forever begin
      fab_clk = 1'b1;
      #(FAB_HALF);
      fab_clk = 1'b0;
      slip_now = fab_slip;
      fab_slip = 0.0;
      #(FAB_HALF + slip_now);
    end
  end

  // resets as at the top level
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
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

  // configuration crossing
  logic             apply = 1'b0;
  logic [WIDTH-1:0] staging = LATER_WRITE;
  logic             apply_pending;
  logic             apply_queued;
  logic             frame_busy = 1'b0;
  logic             request;
  logic [WIDTH-1:0] shadow;

  cfg_sync #(
    .WIDTH    (WIDTH),
    .DEFAULTS (DEFAULTS)
  ) u_cfg_sync (
    .fab_clk         (fab_clk),
    .fab_rst_n       (ahb_hresetn),
    .core_seen_rst_n (core_seen_rst_n),
    .apply           (apply),
    .staging         (staging),
    .apply_pending   (apply_pending),
    .apply_queued    (apply_queued),
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .fab_seen_rst_n  (fab_seen_rst_n),
    .frame_busy      (frame_busy),
    .request         (request),
    .shadow          (shadow),
    .scan_en         (1'b0)
  );

  // status crossing
  logic        capture = 1'b0;
  logic [6:0]  live_count = '0;
  logic [6:0]  det_count = '0;
  logic [6:0]  accepted_count = '0;
  logic        birth_drop = 1'b0;
  logic        singular = 1'b0;
  logic        excess_drop = 1'b0;
  logic        ready;
  logic        clear = 1'b0;
  logic [31:0] status_next;
  logic        frame_event;
  logic        error_event;

  status_sync u_status_sync (
    .core_clk        (core_clk),
    .core_rst_n      (rst_n),
    .fab_seen_rst_n  (fab_seen_rst_n),
    .capture         (capture),
    .live_count      (live_count),
    .det_count       (det_count),
    .accepted_count  (accepted_count),
    .birth_drop      (birth_drop),
    .singular        (singular),
`ifndef NO_EXCESS_DROP
    .excess_drop     (excess_drop),
`endif
    .ready           (ready),
    .fab_clk         (fab_clk),
    .fab_rst_n       (ahb_hresetn),
    .core_seen_rst_n (core_seen_rst_n),
    .clear           (clear),
    .status_next     (status_next),
    .frame_event     (frame_event),
    .error_event     (error_event),
    .scan_en         (1'b0)
  );

  // failures, at most three lines of each kind
  string pass_name = "";
  int    errors = 0;
  int    failures [string];

  function automatic void fail(string kind, string text);
    string key = {pass_name, ", ", kind};
    errors++;
    if (!failures.exists(key)) begin
      failures[key] = 0;
    end
    failures[key]++;
    if (failures[key] <= 3) begin
      $display("BENCH FAIL %s: %s (at %0.4f ns)", key, text, $realtime);
    end
  endfunction

  // status word that the core must capture
  logic        model_drop = 1'b0;
  logic        model_singular = 1'b0;
  logic        model_excess = 1'b0;
  logic        model_error = 1'b0;
  logic [31:0] own_word = '0;
  logic        own_error = 1'b0;
  logic        own_valid = 1'b0;
  logic        own_delivered = 1'b0;
  int          captures = 0;

`ifdef NO_EXCESS_DROP
  localparam logic EXCESS_BIT = 1'b0;
`else
  localparam logic EXCESS_BIT = 1'b1;
`endif

  always @(posedge core_clk) begin
    if (!rst_n) begin
      model_drop = 1'b0;
      model_singular = 1'b0;
      model_excess = 1'b0;
      model_error = 1'b0;
    end else begin
      if (capture) begin
        own_word = {7'd0, EXCESS_BIT & (model_excess | excess_drop), 1'b0, model_singular | singular,
                    model_drop | birth_drop, accepted_count, det_count, live_count};
        own_error = model_error | birth_drop | singular;
        own_valid = 1'b1;
        own_delivered = 1'b0;
        model_error = 1'b0;
        captures++;
      end else begin
        model_error = model_error | birth_drop | singular;
      end
      model_drop = model_drop | birth_drop;
      model_singular = model_singular | singular;
      model_excess = model_excess | excess_drop;
    end
  end

  // STATUS as read in each fab_clk cycle
  logic        status_check = 1'b0;
  logic [31:0] shown = '0;
  int          frame_events = 0;
  int          events_in_core_reset = 0;

  always @(posedge fab_clk) begin
    if (status_check) begin
      if (frame_event) begin
        frame_events++;
        events_in_core_reset += !core_rst_n;
        if (!own_valid || own_delivered) begin
          fail("status word across a core reset",
               $sformatf("frame event with STATUS %h and no frame waiting", status_next));
        end else if (status_next !== own_word) begin
          fail("status word across a core reset",
               $sformatf("frame event with STATUS %h, the frame's own word is %h and the previous %h",
                         status_next, own_word, shown));
        end
        if (own_valid && !own_delivered && error_event !== own_error) begin
          fail("error event",
               $sformatf("error event %b with a frame whose error bit is %b", error_event, own_error));
        end
        own_delivered = 1'b1;
      end else begin
        if (error_event !== 1'b0) begin
          fail("error event", "error event without a frame event");
        end
        if (status_next !== shown) begin
          fail("status word across a core reset",
               $sformatf("STATUS %h without a frame event, previous %h, frame's own %h", status_next, shown, own_word));
        end
      end
      shown = status_next;
    end
  end

  // shadow at every core_clk edge
  logic             shadow_check = 1'b0;
  logic [WIDTH-1:0] allowed [3];
  string            shadow_case = "";
  string            trial_note = "";
  logic             shadow_failed = 1'b0;
  logic             seen_a = 1'b0;
  logic             seen_y = 1'b0;
  int               taken_in_fab_reset = 0;
  int               fab_reset_edges = 0;

  always @(posedge core_clk) begin
    if (shadow_check && !shadow_failed && shadow !== allowed[0] && shadow !== allowed[1]
        && shadow !== allowed[2]) begin
      fail(shadow_case, $sformatf("shadow %h, only %h, %h or %h may be seen%s", shadow, allowed[0], allowed[1],
                                  allowed[2], trial_note));
      shadow_failed = 1'b1;
    end
    if (shadow === SET_A) begin
      seen_a = 1'b1;
    end
    if (shadow === SET_Y) begin
      seen_y = 1'b1;
    end
    if (ahb_hresetn === 1'b0 && request === 1'b1 && frame_busy === 1'b0) begin
      taken_in_fab_reset++;
      if (fab_reset_edges > 0) begin
        fail("configuration across a fab reset",
             $sformatf("a request taken at core_clk edge %0d after ahb_hresetn fell", fab_reset_edges + 1));
      end
    end
    fab_reset_edges = (ahb_hresetn === 1'b0) ? fab_reset_edges + 1 : 0;
  end

  function automatic void allow(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second, logic [WIDTH-1:0] third,
                                string name);
    allowed[0] = first;
    allowed[1] = second;
    allowed[2] = third;
    shadow_case = name;
    shadow_failed = 1'b0;
    trial_note = "";
    shadow_check = 1'b1;
  endfunction

  // no request may reach the core
  logic request_check = 1'b0;
  string request_case = "";

  always @(posedge core_clk) begin
    if (request_check && request !== 1'b0) begin
      fail(request_case, "a request reaches the core with no apply");
      request_check = 1'b0;
    end
  end

  // (APPLY_PENDING, APPLY_QUEUED) in each fab_clk cycle
  logic             pending_record = 1'b0;
  logic [WIDTH-1:0] pending_target;
  logic [1:0]       pending_pairs [$];
  logic             pending_reached [$];

  always @(posedge fab_clk) begin
    if (pending_record) begin
      pending_pairs.push_back({apply_pending, apply_queued});
      pending_reached.push_back(shadow === pending_target);
    end
  end

  // APPLY_QUEUED stays 0, and APPLY_PENDING stays 1 until the shadow holds the target, then falls for good
  function automatic void check_pending_until_taken(string what);
    logic bad = 1'b0;
    logic fallen = 1'b0;
    for (int i = 0; i < pending_pairs.size(); i++) begin
      bad |= (pending_pairs[i][0] !== 1'b0);
      bad |= (pending_pairs[i][1] !== 1'b1 && !pending_reached[i]);
      bad |= (fallen && pending_pairs[i][1] !== 1'b0);
      fallen |= (pending_pairs[i][1] === 1'b0);
    end
    if (bad || !fallen) begin
      fail(what, $sformatf("(APPLY_PENDING, APPLY_QUEUED) reads%s", pairs_text()));
    end
  endfunction

  function automatic void start_pending_record(logic [WIDTH-1:0] target);
    pending_target = target;
    pending_pairs.delete();
    pending_reached.delete();
    pending_record = 1'b1;
  endfunction

  function automatic string pairs_text();
    string text = "";
    int    run = 0;
    for (int i = 0; i < pending_pairs.size(); i++) begin
      run++;
      if (i == pending_pairs.size() - 1 || pending_pairs[i + 1] !== pending_pairs[i]) begin
        text = {text, $sformatf(" %b%b x%0d", pending_pairs[i][1], pending_pairs[i][0], run)};
        run = 0;
      end
    end
    return text;
  endfunction

  // stimulus, 50.3 ps after an edge
  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
    #(AFTER);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(AFTER);
  endtask

  task automatic apply_set(logic [WIDTH-1:0] value);
    fab_cycles(1);
    staging = value;
    apply = 1'b1;
    fab_cycles(1);
    apply = 1'b0;
    staging = LATER_WRITE;
  endtask

  task automatic wait_shadow(logic [WIDTH-1:0] value, string what);
    int cycles = 0;
    while (shadow !== value && cycles < TIMEOUT) begin
      @(posedge fab_clk);
      cycles++;
    end
    #(AFTER);
    if (shadow !== value) begin
      fail(what, $sformatf("shadow %h after %0d fab_clk cycles, %h expected", shadow, TIMEOUT, value));
    end
  endtask

  task automatic wait_idle(string what);
    int cycles = 0;
    while (apply_pending !== 1'b0 && cycles < TIMEOUT) begin
      @(posedge fab_clk);
      cycles++;
    end
    #(AFTER);
    if (apply_pending !== 1'b0) begin
      fail(what, $sformatf("APPLY_PENDING still 1 after %0d fab_clk cycles", TIMEOUT));
    end
  endtask

  task automatic slip_fab_clock();
    fab_slip = $urandom_range(0, 2499) * 0.001;
    fab_cycles(2);
  endtask

  // a core_clk edge taken after a fab_clk edge would keep near one phase of it without this wait
  task automatic random_wait();
    #($urandom_range(0, 2499) * 0.001);
  endtask

  // a frame end; returns at the capture edge, with capture still high
  task automatic frame_capture(logic [6:0] live, logic [6:0] detections, logic [6:0] accepted, int kind,
                               output realtime capture_edge);
    int cycles = 0;
    core_cycles(1);
    if (kind == 2) begin
      singular = 1'b1;
      core_cycles(1);
      singular = 1'b0;
      core_cycles(1);
    end
    while (!ready && cycles < TIMEOUT) begin
      core_cycles(1);
      cycles++;
    end
    if (!ready) begin
      fail("status crossing", "ready stays low");
    end
    live_count = live;
    det_count = detections;
    accepted_count = accepted;
    birth_drop = (kind == 1);
    excess_drop = (kind == 3);
    capture = 1'b1;
    @(posedge core_clk);
    capture_edge = $realtime;
  endtask

  task automatic end_capture();
    capture = 1'b0;
    birth_drop = 1'b0;
    excess_drop = 1'b0;
    live_count = 7'h55;
    det_count = 7'h2a;
    accepted_count = 7'h66;
  endtask

  task automatic wait_delivery(string what);
    int cycles = 0;
    while (!own_delivered && cycles < TIMEOUT) begin
      @(posedge fab_clk);
      cycles++;
    end
    #(AFTER);
    if (!own_delivered) begin
      fail(what, $sformatf("no frame event within %0d fab_clk cycles of the capture", TIMEOUT));
    end
  endtask

  // both resets, then release; the fab reset is released first in one pass and last in the other
  task automatic power_on(logic fab_first);
    status_check = 1'b0;
    shadow_check = 1'b0;
    frame_busy = 1'b0;
    apply = 1'b0;
    staging = LATER_WRITE;
    end_capture();
    ahb_hresetn = 1'b0;
    core_rst_n = 1'b0;
    fab_cycles(8);
    allow(DEFAULTS, DEFAULTS, DEFAULTS, "shadow at power-on");
    request_check = 1'b1;
    request_case = "request at power-on";
    own_valid = 1'b0;
    shown = '0;
    if (fab_first) begin
      ahb_hresetn = 1'b1;
      status_check = 1'b1;
      fab_cycles(5);
      #(0.3137);
      core_rst_n = 1'b1;
    end else begin
      #(0.4121);
      core_rst_n = 1'b1;
      fab_cycles(5);
      ahb_hresetn = 1'b1;
      status_check = 1'b1;
    end
    fab_cycles(40);
    if (shadow !== DEFAULTS) begin
      fail("shadow at power-on", $sformatf("shadow %h, the defaults %h expected", shadow, DEFAULTS));
    end
    request_check = 1'b0;
  endtask

  // status word across a core reset, asserted at an offset from the capture
  int status_trials;
  int status_kept_own;
  realtime latest_loss;

  task automatic status_trial(int trial, realtime offset);
    realtime capture_edge;
    logic [6:0] base = 7'(trial % 50);
    slip_fab_clock();

    // previous frame, delivered
    frame_capture(base + 7'd1, base + 7'd3, base + 7'd2, 0, capture_edge);
    #(AFTER);
    end_capture();
    wait_delivery("status crossing without a reset");
    random_wait();

    // the frame under test
    frame_capture(base + 7'd61, base + 7'd17, base + 7'd40, trial % 4, capture_edge);
    fork
      begin
        #(AFTER);
        end_capture();
      end
      begin
        #(offset + OFF_GRID);
        core_rst_n = 1'b0;
      end
    join
    fab_cycles(30);
    #($urandom_range(0, 2499) * 0.001 + OFF_GRID);
    core_rst_n = 1'b1;
    fab_cycles(12);
    status_trials++;
    status_kept_own += own_delivered;
    if (!own_delivered && offset > latest_loss) begin
      latest_loss = offset;
    end
    if (!own_delivered && offset >= STATUS_SAFE_FAB_CYCLES * 2.0 * FAB_HALF) begin
      fail("status word across a core reset",
           $sformatf("frame lost to a core reset %0.3f ns after its capture", offset));
    end
  endtask

  // configuration across a fab reset: set Y waits behind a frame, and ahb_hresetn falls around the
  // frame's end
  int config_trials;
  int config_took_y;
  int directed_trials;

  task automatic config_trial(realtime offset, realtime gap, int release_cycles);
    realtime busy_falls;
    realtime next_fab;
    realtime assertion;
    realtime period;
    realtime last_before;
    int      tries;
    logic    found;
    slip_fab_clock();
    allow(SET_X, SET_Y, SET_Y, "configuration across a fab reset");
    if (gap < 0.0) begin
      trial_note = $sformatf(", ahb_hresetn fell %+0.3f ns from the fall of frame_busy and rose %0d fab_clk cycles later",
                             offset, release_cycles);
    end else begin
      trial_note = $sformatf(", ahb_hresetn fell %0.3f ns before a fab_clk edge and rose %0d fab_clk cycles later", gap,
                             release_cycles);
    end
    seen_y = 1'b0;
    core_cycles(1);
    frame_busy = 1'b1;
    apply_set(SET_Y);
    fab_cycles(8);
    if (shadow !== SET_X) begin
      fail("configuration during a frame",
           $sformatf("shadow %h while the frame is in process, %h expected", shadow, SET_X));
    end

    if (gap < 0.0) begin
      random_wait();
      core_cycles(1);
      busy_falls = $realtime + 2.0 * (core_high + core_low);
      if (offset < 0.0) begin
        #(busy_falls + offset - $realtime);
        ahb_hresetn = 1'b0;
        #(busy_falls - $realtime);
        frame_busy = 1'b0;
      end else begin
        #(busy_falls - $realtime);
        frame_busy = 1'b0;
        #(offset);
        ahb_hresetn = 1'b0;
      end
    end else begin
      // ahb_hresetn falls gap before a fab_clk edge with no core_clk edge between, and the core's
      // first edge after frame_busy falls comes after that fab_clk edge
      found = 1'b0;
      tries = 0;
      period = core_high + core_low;
      while (!found && tries < TIMEOUT) begin
        if (tries % 4 == 3) begin
          fab_slip = $urandom_range(0, 2499) * 0.001;
          repeat (2) @(posedge fab_clk);
        end
        @(posedge fab_clk);
        tries++;
        next_fab = $realtime + 2.0 * FAB_HALF;
        assertion = next_fab - gap;
        last_before = last_core_edge + $floor((assertion - AFTER - 0.001 - last_core_edge) / period) * period;
        found = (last_before > $realtime) && (last_before + period > next_fab + 0.001);
      end
      if (!found) begin
        fail("directed fab reset", "no phase found");
      end
      #(last_before + AFTER - $realtime);
      frame_busy = 1'b0;
      #(assertion + OFF_GRID - $realtime);
      ahb_hresetn = 1'b0;
      directed_trials++;
    end

    repeat (release_cycles) @(posedge fab_clk);
    #(AFTER);
    config_trials++;

    // an apply in the first cycle after the fab reset
    ahb_hresetn = 1'b1;
    staging = SET_X;
    apply = 1'b1;
    fab_cycles(1);
    apply = 1'b0;
    staging = LATER_WRITE;
    wait_shadow(SET_X, "apply in the first cycle after a fab reset");
    wait_idle("apply in the first cycle after a fab reset");
    config_took_y += seen_y;
  endtask

  // a fab reset alone, then a core reset alone
  task automatic fab_then_core_reset();
    logic idle = 1'b1;
    allow(SET_X, SET_X, SET_X, "fab reset alone");
    request_check = 1'b1;
    request_case = "fab reset alone";
    fab_cycles(3);
    #(0.7771);
    ahb_hresetn = 1'b0;
    fab_cycles(3);
    ahb_hresetn = 1'b1;
    fab_cycles(12);
    request_check = 1'b0;

    // nothing applied since the fab reset, so nothing is sent again
    allow(SET_X, DEFAULTS, DEFAULTS, "core reset after a fab reset");
    start_pending_record(SET_X);
    #(0.4441);
    core_rst_n = 1'b0;
    core_cycles(4);
    allow(DEFAULTS, DEFAULTS, DEFAULTS, "core reset after a fab reset");
    fab_cycles(20);
    #(0.9093);
    core_rst_n = 1'b1;
    fab_cycles(40);
    pending_record = 1'b0;
    foreach (pending_pairs[i]) begin
      idle &= (pending_pairs[i] === 2'b00);
    end
    if (!idle) begin
      fail("core reset after a fab reset", $sformatf("(APPLY_PENDING, APPLY_QUEUED) reads%s", pairs_text()));
    end

    allow(DEFAULTS, SET_Z, SET_Z, "apply after both resets");
    apply_set(SET_Z);
    wait_shadow(SET_Z, "apply after both resets");
    wait_idle("apply after both resets");

    // a core reset alone sends the applied set again
    allow(SET_Z, DEFAULTS, DEFAULTS, "core reset alone");
    #(0.2219);
    core_rst_n = 1'b0;
    fab_cycles(2);
    start_pending_record(SET_Z);
    fab_cycles(18);
    #(1.0007);
    core_rst_n = 1'b1;
    wait_shadow(SET_Z, "core reset alone");
    wait_idle("core reset alone");
    fab_cycles(4);
    pending_record = 1'b0;
    check_pending_until_taken("core reset alone");
  endtask

  // APPLY_PENDING with set A pending and set B queued
  task automatic queued_trial(int trial);
    logic busy = (trial % 4 != 3);
    int   gap = busy ? trial % 3 : 0;
    logic stage_ok;
    int   stage;
    slip_fab_clock();
    allow(SET_X, SET_A, SET_B, "queued apply");
    apply_set(SET_X);
    wait_shadow(SET_X, "queued apply");
    wait_idle("queued apply");
    seen_a = 1'b0;
    pending_target = SET_B;
    pending_pairs.delete();
    pending_reached.delete();
    if (busy) begin
      core_cycles(1);
      frame_busy = 1'b1;
    end

    fab_cycles(1);
    staging = SET_A;
    apply = 1'b1;
    fab_cycles(1);
    if (gap > 0) begin
      apply = 1'b0;
      staging = LATER_WRITE;
      fab_cycles(gap);
    end
    staging = SET_B;
    apply = 1'b1;
    pending_record = 1'b1;
    fab_cycles(1);
    apply = 1'b0;
    staging = LATER_WRITE;
    if (busy) begin
      fab_cycles(8);
      core_cycles(1);
      frame_busy = 1'b0;
    end
    wait_shadow(SET_B, "queued apply");
    wait_idle("queued apply");
    fab_cycles(4);
    pending_record = 1'b0;

    // 11 until the pending set is taken, 10 until the queued set is, then 00
    stage = 0;
    stage_ok = 1'b1;
    if (pending_pairs.size() == 0 || pending_pairs[0] !== 2'b11) begin
      stage_ok = 1'b0;
    end
    for (int i = 0; i < pending_pairs.size(); i++) begin
      if (stage == 0 && pending_pairs[i] === 2'b10) begin
        stage = 1;
      end else if (stage == 1 && pending_pairs[i] === 2'b00) begin
        stage = 2;
      end
      if (pending_pairs[i] !== (stage == 0 ? 2'b11 : stage == 1 ? 2'b10 : 2'b00)) begin
        stage_ok = 1'b0;
      end
      if (pending_pairs[i][1] !== 1'b1 && !pending_reached[i]) begin
        stage_ok = 1'b0;
      end
    end
    if (!stage_ok || stage != 2) begin
      fail("APPLY_PENDING across a queued apply",
           $sformatf("trial %0d (frame_busy %b, %0d cycles between the applies) reads%s", trial, busy, gap,
                     pairs_text()));
    end
    if (!seen_a) begin
      fail("queued apply", $sformatf("trial %0d: the pending set %h never reached the shadow", trial, SET_A));
    end
  endtask

  // an apply while the core is in reset
  task automatic apply_in_core_reset();
    allow(shadow, DEFAULTS, SET_Y, "apply while the core is in reset");
    #(0.6173);
    core_rst_n = 1'b0;
    fab_cycles(6);
    if (shadow !== DEFAULTS) begin
      fail("apply while the core is in reset",
           $sformatf("shadow %h in core reset, the defaults %h expected", shadow, DEFAULTS));
    end
    fab_cycles(1);
    staging = SET_Y;
    apply = 1'b1;
    start_pending_record(SET_Y);
    fab_cycles(1);
    apply = 1'b0;
    staging = LATER_WRITE;
    fab_cycles(10);
    #(0.8311);
    core_rst_n = 1'b1;
    wait_shadow(SET_Y, "apply while the core is in reset");
    wait_idle("apply while the core is in reset");
    fab_cycles(4);
    pending_record = 1'b0;
    check_pending_until_taken("apply while the core is in reset");
  endtask

  task automatic run_pass(string name, realtime high, realtime low, logic fab_first);
    realtime period = high + low;
    int      first;
    int      steps;
    pass_name = name;
    core_high = high;
    core_low = low;
    status_trials = 0;
    status_kept_own = 0;
    latest_loss = -1.0;
    config_trials = 0;
    config_took_y = 0;
    directed_trials = 0;
    frame_events = 0;
    events_in_core_reset = 0;
    taken_in_fab_reset = 0;

    power_on(fab_first);
    allow(DEFAULTS, SET_X, SET_X, "first apply");
    apply_set(SET_X);
    wait_shadow(SET_X, "first apply");
    wait_idle("first apply");

    // status word across a core reset
    allow(SET_X, DEFAULTS, DEFAULTS, "configuration resent after a core reset");
    steps = int'($floor(STATUS_SWEEP_CYCLES * period / STEP));
    for (int trial = 0; trial <= steps; trial++) begin
      status_trial(trial, trial * STEP);
    end
    wait_shadow(SET_X, "configuration resent after a core reset");
    wait_idle("configuration resent after a core reset");
    status_check = 1'b0;

    // configuration across a fab reset
    first = -int'($floor(CONFIG_EARLY_CYCLES * period / STEP));
    steps = int'($floor(CONFIG_SWEEP_CYCLES * period / STEP));
    for (int trial = first; trial <= steps; trial++) begin
      config_trial(trial * STEP, -1.0, 1 + (trial - first) % 3);
    end
    for (int trial = 0; trial < 24; trial++) begin
      config_trial(0.0, trial < 12 ? 0.069 : 0.15 + 0.05 * (trial % 12), 1 + trial % 3);
    end
    fab_then_core_reset();
    allow(SET_Z, SET_X, SET_X, "apply");
    apply_set(SET_X);
    wait_shadow(SET_X, "apply");
    wait_idle("apply");

    // queued applies
    for (int trial = 0; trial < 24; trial++) begin
      queued_trial(trial);
    end
    apply_in_core_reset();
    shadow_check = 1'b0;

    $display("%s: %0d core resets after a capture, %0d frames delivered, %0d frame events, %0d after core_rst_n fell",
             name, status_trials, status_kept_own, frame_events, events_in_core_reset);
    $display("%s: latest core reset that lost a frame came %0.3f ns after the capture", name, latest_loss);
    $display("%s: %0d fab resets around a frame end (%0d at a fixed phase), %0d left set Y in the core",
             name, config_trials, directed_trials, config_took_y);
    $display("%s: %0d requests taken at a core_clk edge with ahb_hresetn low", name, taken_in_fab_reset);
  endtask

  initial begin
    fab_cycles(2);
    run_pass("core_clk 900 MHz", 0.556, 0.555, 1'b1);
    run_pass("core_clk 1 GHz", 0.500, 0.500, 1'b0);

    foreach (failures[key]) begin
      if (failures[key] > 3) begin
        $display("BENCH FAIL %s: %0d failures in all", key, failures[key]);
      end
    end
    $display("%0d frame captures in all", captures);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL crossing, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
