`timescale 1ns/1ps

module carnelian_mot_tb;

  localparam int MAX_RECORDS = 65536;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_EVENTS = 8;
  localparam int MAX_FAILURES = 10;
  localparam int WATCHDOG_CYCLES = 120000;
  localparam int DONE_POLLS = 400;
  localparam int APPLY_POLLS = 30000;
  localparam int LINK_POLLS = 8;
  localparam int LINK_QUIET = 3;
  localparam real FAB_PHASE_NS = 0.377;
  localparam real DRIVE_DELAY_NS = 0.1;

  // record kinds
  localparam logic [7:0] KIND_CFG_WRITE = 8'h10;
  localparam logic [7:0] KIND_CFG_APPLY = 8'h11;
  localparam logic [7:0] KIND_CFG_APPLY_IN_FRAME = 8'h12;
  localparam logic [7:0] KIND_FRAME_BEGIN = 8'h20;
  localparam logic [7:0] KIND_DET = 8'h21;
  localparam logic [7:0] KIND_TRK = 8'h30;
  localparam logic [7:0] KIND_STATUS = 8'h31;
  localparam logic [7:0] KIND_STEPS = 8'h32;
  localparam logic [7:0] KIND_FRAME_END = 8'h40;
  localparam logic [7:0] KIND_END = 8'hFF;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GATE = 12'h020;
  localparam logic [11:0] REG_MANAGE = 12'h024;
  localparam logic [11:0] REG_INT_ENABLE = 12'h028;
  localparam logic [11:0] REG_INT_STATUS = 12'h02C;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_R_XY = 12'h038;
  localparam logic [11:0] FIRST_UNMAPPED = 12'h03C;
  localparam int INDEX_INT_ENABLE = 10;
  localparam int REGISTERS = 15;
  localparam int WRITABLE = 11;
  localparam logic [31:0] ID_VALUE = 32'h434D_4F54;
  localparam logic [31:0] APPLY_BUSY = 32'h0000_0300;
  localparam logic [31:0] CORE_IN_RESET = 32'h0080_0000;

  // frame phases for injected events
  localparam int PHASE_INGRESS = 0;
  localparam int PHASE_PROCESS = 1;
  localparam int PHASE_EGRESS = 2;

  localparam int ACTION_CORE_RESET = 0;
  localparam int ACTION_FAB_RESET_CUT = 1;
  localparam int ACTION_FAB_RESET_READ = 2;
  localparam int ACTION_FAB_RESET_WRITE = 3;
  localparam int ACTION_FAB_RESET_LINK = 4;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         det_valid;
  logic         det_ready;
  logic         det_last;
  logic [63:0]  det_data;
  logic         trk_valid;
  logic         trk_ready;
  logic         trk_last;
  logic [127:0] trk_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         other_slave_wait;
  logic         core_armed = 1'b0;
  logic         fab_armed = 1'b0;
  int           monitor_failures;

  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  carnelian_mot dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_last      (det_last),
    .det_data      (det_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_last      (trk_last),
    .trk_data      (trk_data),
    .ahb_hresetn   (ahb_hresetn),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  port_monitor monitor (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .core_armed    (core_armed),
    .fab_armed     (fab_armed),
    .det_ready     (det_ready),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_last      (trk_last),
    .trk_data      (trk_data),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .failures      (monitor_failures)
  );

  // run settings
  string test_name;
  string case_dir;
  string file_names [$];
  int    frame_limit;
  int    seed;
  real   core_period_ns;
  real   fab_period_ns;
  bit    det_random;
  bit    trk_random;
  bit    trk_sweep;
  bit    bus_random;
  bit    sweep_mode;

  // run state
  int errors;
  bit finishing;
  int core_cycle;
  int progress_cycle;
  int transfers;
  int words_checked;
  int frames_checked;
  int frames_merged;
  int most_frame_cycles;
  int most_frame;
  int overlapped_frames;

  // scenario
  logic [159:0] rec [0:MAX_RECORDS-1];
  string scenario;
  int    frame_total;
  int    pre_lo [MAX_FRAMES];
  int    pre_hi [MAX_FRAMES];
  int    in_lo [MAX_FRAMES];
  int    in_hi [MAX_FRAMES];
  int    det_lo [MAX_FRAMES];
  int    det_n [MAX_FRAMES];
  int    trk_lo [MAX_FRAMES];
  int    trk_n [MAX_FRAMES];
  int    steps [MAX_FRAMES];
  logic [31:0] status_expected [MAX_FRAMES];
  bit    error_expected [MAX_FRAMES];
  int    tail_lo;
  int    tail_hi;
  logic [31:0] first_staging [REGISTERS];
  logic [31:0] first_applied [REGISTERS];
  bit    custom_config [MAX_FRAMES];

  // register mirror
  logic [31:0] staging [REGISTERS];
  int    applies_since_reset;
  logic [31:0] last_status;
  bit    ahb_lock;
  bit    idle_select;

  // play state
  bit play_active;
  bit play_abort;
  bit play_overlap;
  bit skip_first_setup;
  bit wait_resend;
  int play_first;
  int play_last;
  bit status_done;
  bit go [MAX_FRAMES];
  bit last_go [MAX_FRAMES];
  bit closed [MAX_FRAMES];
  bit ended [MAX_FRAMES];
  bit checked [MAX_FRAMES];
  bit config_done [MAX_FRAMES];
  int beats_accepted [MAX_FRAMES];
  int first_cycle [MAX_FRAMES];
  int end_cycle [MAX_FRAMES];
  int ended_count;
  int trk_frame;
  int trk_word;
  int trk_stall_left;
  int trk_stall_step;
  bit quiet;
  int quiet_settle;

  // trk_ready hold at one word
  int hold_frame;
  int hold_word;
  bit hold_release;
  bit hold_waiting;

  // injected events
  int event_count;
  int event_frame [MAX_EVENTS];
  int event_phase [MAX_EVENTS];
  int event_action [MAX_EVENTS];
  int event_delay [MAX_EVENTS];
  int link_arrivals;
  int core_reset_cycle;
  bit interrupted_play;

  // configuration sweep
  int sweep_offsets [$];
  int sweep_count;

  // outputs as the next rising edge samples them, since they change on rising edges only
  logic         det_ready_seen;
  logic         trk_valid_seen;
  logic         trk_ready_seen;
  logic         trk_last_seen;
  logic [127:0] trk_data_seen;
  logic         hready_seen;
  logic [31:0]  hrdata_seen;
  logic         irq_seen;

  always @(negedge core_clk) begin
    det_ready_seen = det_ready;
    trk_valid_seen = trk_valid;
    trk_ready_seen = trk_ready;
    trk_last_seen = trk_last;
    trk_data_seen = trk_data;
  end

  always @(negedge fab_clk) begin
    hready_seen = ahb_hready;
    hrdata_seen = ahb_hrdata;
    irq_seen = irq;
  end

  // clocks
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    core_period_ns = period;
    high = $floor(period * 500.0 + 0.5) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = 1'b1;
      #(fab_period_ns / 2.0) fab_clk = 1'b0;
    end
  end

  // reporting
  function automatic string track_text(input logic [127:0] word, input logic last);
    return $sformatf("x %0d y %0d vx %0d vy %0d id %0d slot %0d confirmed %0d associated %0d misses %0d none %0d last %0d",
                     $signed(word[23:0]), $signed(word[47:24]), $signed(word[71:48]), $signed(word[95:72]),
                     word[111:96], word[117:112], word[118], word[119], word[123:120], word[127], last);
  endfunction

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("live %0d detections %0d accepted %0d birth_drop %0d s_singular %0d core_in_reset %0d reserved %h",
                     value[6:0], value[13:7], value[20:14], value[21], value[22], value[23], value[31:24]);
  endfunction

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1;
    total = errors + monitor_failures;
    $display("summary: %0d track words and %0d frame statuses checked, %0d statuses merged, %0d bus transfers, %0d core cycles",
             words_checked, frames_checked, frames_merged, transfers, core_cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", total);
    $finish;
  endtask

  task automatic fail(input string text);
    if (finishing)
      return;
    errors++;
    $display("BENCH FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // watchdog and failure limit
  always @(posedge core_clk) begin
    if (!finishing) begin
      if (errors + monitor_failures >= MAX_FAILURES) begin
        $display("stopping after %0d failures", errors + monitor_failures);
        finish_run();
      end else if (core_cycle - progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no detection or track transfer for %0d core cycles (scenario %s, frame %0d, word %0d)",
                       WATCHDOG_CYCLES, scenario, trk_frame, trk_word));
        finish_run();
      end
    end
  end

  // register tables
  function automatic logic [31:0] register_default(input int index);
    case (index)
      0: return ID_VALUE;
      2: return 32'h0000_0100;
      3: return 32'd16;
      4: return 32'd16;
      5: return 32'd64;
      6: return 32'd256;
      7: return 32'd1600;
      8: return 32'h00FF_0900;
      9: return 32'h0000_0353;
      13: return 32'd64;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0: return 32'hFFFF_FFFF;
      1: return APPLY_BUSY;
      2: return 32'h0000_FFFF;
      3, 4, 5, 6, 7, 13: return 32'h007F_FFFF;
      8, 14: return 32'h00FF_FFFF;
      9: return 32'h0000_0FFF;
      10, 11: return 32'h0000_0003;
      12: return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] register_address(input int index);
    return 12'(index * 4);
  endfunction

  // staging registers that APPLY sends to the core
  function automatic bit configured(input int index);
    return (index >= 2 && index <= 9) || index == 13 || index == 14;
  endfunction

  function automatic bit writable(input int index);
    return configured(index) || index == INDEX_INT_ENABLE;
  endfunction

  function automatic int writable_index(input int number);
    return number < 9 ? number + 2 : number + 4;
  endfunction

  function automatic int next_configured(input int index);
    for (int next = index + 1; next < REGISTERS; next++)
      if (configured(next))
        return next;
    return 2;
  endfunction

  // edges for the bench's processes: inputs change a little after the rising edge, so the design
  // never samples a value that was assigned at the same edge
  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic fab_step();
    @(posedge fab_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // bus
  task automatic ahb_acquire();
    fab_step();
    while (ahb_lock)
      fab_step();
    ahb_lock = 1;
  endtask

  task automatic ahb_release();
    ahb_lock = 0;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= idle_select;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= 3'd2;
  endtask

  task automatic ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input logic [2:0] size);
    ahb_address(write, address, size);
    ahb_hwdata <= $urandom;
    do fab_step(); while (hready_seen !== 1'b1);
    ahb_idle();
    ahb_hwdata <= write ? write_data : $urandom;
    do fab_step(); while (hready_seen !== 1'b1);
    read_data = hrdata_seen;
    transfers++;
    if (!write && $isunknown(read_data))
      fail($sformatf("read of 0x%03h returned unknown bits %h", address, read_data));
  endtask

  function automatic logic [2:0] write_size();
    return bus_random ? 3'($urandom_range(0, 2)) : 3'd2;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    int index;
    if (address[1:0] != 2'b00 || address > REG_R_XY)
      return;
    index = int'(address >> 2);
    if (writable(index))
      staging[index] = data & register_mask(index);
    if (index == 1 && data[0])
      applies_since_reset++;
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused, write_size());
    note_write(address, data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data, bus_random ? 3'($urandom_range(0, 2)) : 3'd2);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h read %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic write_config(input logic [31:0] values [REGISTERS]);
    for (int index = 0; index < REGISTERS; index++)
      if (configured(index))
        reg_write(register_address(index), values[index]);
  endtask

  task automatic wait_apply_locked(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < APPLY_POLLS; poll++) begin
      reg_read(REG_CONTROL, value);
      if ((value & 32'h3) != 0)
        fail($sformatf("%s: CONTROL bits 1:0 read %b, expected 0", what, value[1:0]));
      if ((value & APPLY_BUSY) == 0)
        return;
      if (play_abort)
        return;
    end
    fail($sformatf("%s: CONTROL still shows an apply pending after %0d reads", what, APPLY_POLLS));
  endtask

  task automatic wait_apply(input string what);
    logic [31:0] value;
    for (int poll = 0; poll < APPLY_POLLS; poll++) begin
      ahb_acquire();
      reg_read(REG_CONTROL, value);
      ahb_release();
      if ((value & 32'h3) != 0)
        fail($sformatf("%s: CONTROL bits 1:0 read %b, expected 0", what, value[1:0]));
      if ((value & APPLY_BUSY) == 0 || play_abort)
        return;
    end
    fail($sformatf("%s: CONTROL still shows an apply pending after %0d reads", what, APPLY_POLLS));
  endtask

  task automatic run_config_record(input int index);
    logic [7:0] kind;
    kind = rec[index][159:152];
    if (kind == KIND_CFG_WRITE) begin
      reg_write(rec[index][139:128], rec[index][31:0]);
    end else begin
      reg_write(REG_CONTROL, 32'h1);
      if (kind == KIND_CFG_APPLY)
        wait_apply_locked($sformatf("%s record %0d", scenario, index));
    end
  endtask

  // a foreign slave's wait states, with this slave's write waiting in its address phase
  task automatic write_behind_other_slave(input logic [11:0] address, input logic [31:0] data, input int waits);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'b1;
    fab_step();
    other_slave_wait <= 1'b1;
    ahb_hwdata <= $urandom;
    ahb_address(1'b1, address, 3'd2);
    repeat (waits - 1)
      fab_step();
    fab_step();
    other_slave_wait <= 1'b0;
    fab_step();
    ahb_idle();
    ahb_hwdata <= data;
    fab_step();
    transfers++;
    note_write(address, data);
  endtask

  task automatic write_pair(input logic [11:0] first, input logic [31:0] first_data,
                            input logic [11:0] second, input logic [31:0] second_data);
    ahb_address(1'b1, first, 3'd2);
    ahb_hwdata <= $urandom;
    fab_step();
    ahb_address(1'b1, second, 3'd2);
    ahb_hwdata <= first_data;
    fab_step();
    ahb_idle();
    ahb_hwdata <= second_data;
    fab_step();
    transfers += 2;
    note_write(first, first_data);
    note_write(second, second_data);
  endtask

  task automatic read_pair(input logic [11:0] first, input logic [11:0] second,
                           output logic [31:0] first_data, output logic [31:0] second_data);
    ahb_address(1'b0, first, 3'd2);
    fab_step();
    ahb_address(1'b0, second, 3'd2);
    fab_step();
    first_data = hrdata_seen;
    ahb_idle();
    fab_step();
    second_data = hrdata_seen;
    transfers += 2;
  endtask

  // register checks from defaults
  task automatic check_defaults(input string what);
    for (int index = 0; index < REGISTERS; index++)
      reg_expect(register_address(index), register_default(index), 32'hFFFF_FFFF, what);
  endtask

  task automatic check_register_access();
    logic [31:0] value;
    check_defaults("register after reset");
    for (int index = 0; index < REGISTERS; index++) begin
      if (!writable(index))
        continue;
      reg_write(register_address(index), 32'hFFFF_FFFF);
      reg_expect(register_address(index), register_mask(index), 32'hFFFF_FFFF, "all-ones write");
      reg_write(register_address(index), 32'h0);
      reg_expect(register_address(index), 32'h0, 32'hFFFF_FFFF, "all-zeros write");
      reg_write(register_address(index), 32'h5A5A_A5A5 ^ (index * 32'h0101_0101));
      reg_expect(register_address(index), (32'h5A5A_A5A5 ^ (index * 32'h0101_0101)) & register_mask(index),
                 32'hFFFF_FFFF, "pattern write");
    end
    ahb_transfer(1'b1, REG_ID, 32'h0, value, 3'd2);
    ahb_transfer(1'b1, REG_STATUS, 32'hFFFF_FFFF, value, 3'd2);
    ahb_transfer(1'b1, REG_INT_STATUS, 32'hFFFF_FFFF, value, 3'd2);
    ahb_transfer(1'b1, REG_CONTROL, 32'hFFFF_FCFC, value, 3'd2);
    ahb_transfer(1'b1, FIRST_UNMAPPED, 32'hFFFF_FFFF, value, 3'd2);
    ahb_transfer(1'b1, 12'hFFC, 32'hFFFF_FFFF, value, 3'd2);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a write without APPLY");
    reg_expect(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS with no event");
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    reg_expect(FIRST_UNMAPPED, 32'h0, 32'hFFFF_FFFF, "address past R_XY");
    reg_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "last address");
    for (int index = 0; index < REGISTERS; index++)
      if (writable(index))
        reg_write(register_address(index), register_default(index));
    check_defaults("register restored");
  endtask

  // resets
  task automatic clear_mirror();
    for (int index = 0; index < REGISTERS; index++)
      staging[index] = register_default(index);
    applies_since_reset = 0;
    last_status = 32'h0;
    quiet = 1;
    quiet_settle = 4;
  endtask

  task automatic full_reset();
    fab_step();
    #(0.6);
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    det_valid <= 1'b0;
    clear_mirror();
    repeat (8)
      fab_step();
    ahb_hresetn <= 1'b1;
    #(0.4);
    core_rst_n = 1'b1;
    repeat (30)
      fab_step();
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    clear_mirror();
    repeat (3)
      core_step();
    core_armed = 1'b1;
    repeat (3)
      fab_step();
    fab_armed = 1'b1;
    repeat (5)
      fab_step();
    ahb_hresetn <= 1'b1;
    #(0.4);
    core_rst_n = 1'b1;
    repeat (30)
      fab_step();
  endtask

  task automatic core_release();
    core_step();
    while (core_cycle - core_reset_cycle < 24)
      core_step();
    #(core_period_ns * 0.35);
    core_rst_n = 1'b1;
  endtask

  task automatic set_interrupt_enable(input logic [31:0] value);
    ahb_acquire();
    reg_write(REG_INT_ENABLE, value);
    ahb_release();
  endtask

  // scenario files
  task automatic load_scenario(input string name);
    string path;
    int handle;
    int index;
    int frame;
    int state;
    int between_lo;
    int register_index;
    logic [7:0] kind;
    logic [31:0] model_staging [REGISTERS];
    logic [31:0] shadow [REGISTERS];
    logic [31:0] next_shadow [REGISTERS];
    bit deferred;

    scenario = name;
    path = {case_dir, "/", name, ".mem"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open the scenario file %s", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < MAX_RECORDS; i++)
      rec[i] = '0;
    $readmemh(path, rec);

    frame = 0;
    state = 0;
    between_lo = 0;
    tail_lo = 0;
    tail_hi = 0;
    for (index = 0; index < MAX_RECORDS; index++) begin
      kind = rec[index][159:152];
      if (kind == KIND_END)
        break;
      if (frame >= MAX_FRAMES) begin
        fail($sformatf("%s holds more than %0d frames", path, MAX_FRAMES));
        finish_run();
      end
      case (kind)
        KIND_CFG_WRITE, KIND_CFG_APPLY, KIND_CFG_APPLY_IN_FRAME: begin
          if (state != 0 && state != 1) begin
            fail($sformatf("%s record %0d: configuration record after the frame's detections", path, index));
            finish_run();
          end
          if (state == 0 && kind == KIND_CFG_APPLY_IN_FRAME) begin
            fail($sformatf("%s record %0d: CFG_APPLY_IN_FRAME outside a frame block", path, index));
            finish_run();
          end
        end
        KIND_FRAME_BEGIN: begin
          if (state != 0) begin
            fail($sformatf("%s record %0d: FRAME_BEGIN inside a frame block", path, index));
            finish_run();
          end
          if (rec[index][151:128] != 24'(frame))
            $display("note: %s record %0d numbers frame %0d as %0d", path, index, frame, rec[index][151:128]);
          pre_lo[frame] = between_lo;
          pre_hi[frame] = index;
          in_lo[frame] = index + 1;
          in_hi[frame] = index + 1;
          det_n[frame] = 0;
          trk_n[frame] = 0;
          steps[frame] = 0;
          status_expected[frame] = 32'h0;
          error_expected[frame] = 1'b0;
          state = 1;
        end
        KIND_DET: begin
          if (state == 1) begin
            in_hi[frame] = index;
            det_lo[frame] = index;
            state = 2;
          end
          if (state != 2) begin
            fail($sformatf("%s record %0d: DET out of order", path, index));
            finish_run();
          end
          det_n[frame]++;
        end
        KIND_TRK: begin
          if (state == 2) begin
            trk_lo[frame] = index;
            state = 3;
          end
          if (state != 3) begin
            fail($sformatf("%s record %0d: TRK out of order", path, index));
            finish_run();
          end
          trk_n[frame]++;
        end
        KIND_STATUS, KIND_STEPS: begin
          if (state != 3 && state != 4) begin
            fail($sformatf("%s record %0d: STATUS or STEPS out of order", path, index));
            finish_run();
          end
          state = 4;
          if (kind == KIND_STATUS) begin
            status_expected[frame] = rec[index][31:0];
            error_expected[frame] = rec[index][128];
          end else begin
            steps[frame] = int'(rec[index][31:0]);
          end
        end
        KIND_FRAME_END: begin
          if (state != 4) begin
            fail($sformatf("%s record %0d: FRAME_END without detections, tracks and status", path, index));
            finish_run();
          end
          frame++;
          between_lo = index + 1;
          state = 0;
        end
        default: begin
          fail($sformatf("%s record %0d: unknown kind %02h", path, index, kind));
          finish_run();
        end
      endcase
    end
    if (index >= MAX_RECORDS || state != 0) begin
      fail($sformatf("%s has no END record after its last frame block", path));
      finish_run();
    end
    tail_lo = between_lo;
    tail_hi = index;
    frame_total = frame;
    if (frame_limit > 0 && frame_total > frame_limit)
      frame_total = frame_limit;
    if (frame_total == 0) begin
      fail($sformatf("%s holds no frame", path));
      finish_run();
    end

    // configuration that each frame runs on, and the one ahead of frame 0
    for (int i = 0; i < REGISTERS; i++)
      model_staging[i] = register_default(i);
    shadow = model_staging;
    next_shadow = model_staging;
    deferred = 0;
    for (int frame_index = 0; frame_index < frame_total; frame_index++) begin
      if (deferred)
        shadow = next_shadow;
      deferred = 0;
      for (int i = pre_lo[frame_index]; i < in_hi[frame_index]; i++) begin
        kind = rec[i][159:152];
        if (i == pre_hi[frame_index]) begin
          if (frame_index == 0) begin
            first_staging = model_staging;
            first_applied = shadow;
          end
        end else if (kind == KIND_CFG_WRITE) begin
          if (rec[i][129:128] == 2'b00 && rec[i][139:128] <= REG_R_XY) begin
            register_index = int'(rec[i][139:130]);
            if (configured(register_index))
              model_staging[register_index] = rec[i][31:0] & register_mask(register_index);
          end
        end else if (i < pre_hi[frame_index]) begin
          shadow = model_staging;
        end else begin
          next_shadow = model_staging;
          deferred = 1;
        end
      end
      custom_config[frame_index] = 0;
      for (int i = 0; i < REGISTERS; i++)
        if (configured(i) && shadow[i] !== register_default(i))
          custom_config[frame_index] = 1;
    end
    if (custom_config[0])
      $display("scenario %s: %0d frames, %0d records, frame 0 on its own configuration", name, frame_total, index);
    else
      $display("scenario %s: %0d frames, %0d records, frame 0 on the default configuration", name, frame_total, index);
  endtask

  // detection stream
  function automatic int detection_gap(input int beat, input int count);
    if (!det_random)
      return 0;
    if (beat == 0 || beat == count - 1)
      return ($urandom_range(0, 1) == 1) ? $urandom_range(0, 40) : 0;
    return ($urandom_range(0, 3) == 0) ? $urandom_range(1, 6) : 0;
  endfunction

  task automatic detection_driver();
    int gap;
    int index;
    core_step();
    for (int frame = play_first; frame <= play_last; frame++) begin
      while (!go[frame] && !play_abort) begin
        det_valid <= 1'b0;
        core_step();
      end
      for (int beat = 0; beat < det_n[frame] && !play_abort; beat++) begin
        if (beat == det_n[frame] - 1) begin
          while (!last_go[frame] && !play_abort) begin
            det_valid <= 1'b0;
            core_step();
          end
        end
        gap = detection_gap(beat, det_n[frame]);
        repeat (gap) begin
          det_valid <= 1'b0;
          det_data <= {$urandom, $urandom};
          det_last <= 1'($urandom);
          core_step();
        end
        while (!core_rst_n && !play_abort)
          core_step();
        if (play_abort)
          break;
        index = det_lo[frame] + beat;
        det_valid <= 1'b1;
        det_data <= rec[index][63:0];
        det_last <= rec[index][128];
        do core_step(); while (!(core_rst_n && det_ready_seen === 1'b1) && !play_abort);
        if (play_abort)
          break;
        progress_cycle = core_cycle;
        if (beat == 0) begin
          first_cycle[frame] = core_cycle;
          if (frame > play_first && !ended[frame - 1])
            overlapped_frames++;
        end
        beats_accepted[frame]++;
        det_valid <= 1'b0;
        if (det_random)
          det_data <= {$urandom, $urandom};
      end
      if (play_abort)
        break;
      closed[frame] = 1;
    end
  endtask

  // track stream
  task automatic accept_track_word();
    int frame;
    int index;
    logic [127:0] expected;
    logic expected_last;
    frame = trk_frame;
    progress_cycle = core_cycle;
    if (!play_active || frame > play_last) begin
      fail($sformatf("unexpected track word after the last frame of %s: %h (%s)", scenario, trk_data_seen,
                     track_text(trk_data_seen, trk_last_seen)));
      return;
    end
    if (!closed[frame])
      fail($sformatf("%s frame %0d: track word %0d came before the frame's last detection was accepted",
                     scenario, frame, trk_word));
    index = trk_lo[frame] + trk_word;
    expected = rec[index][127:0];
    expected_last = rec[index][128];
    if (trk_data_seen !== expected || trk_last_seen !== expected_last) begin
      fail($sformatf("%s frame %0d word %0d: expected %h last %0d, got %h last %0d", scenario, frame, trk_word,
                     expected, expected_last, trk_data_seen, trk_last_seen));
      $display("  expected %s", track_text(expected, expected_last));
      $display("  got      %s", track_text(trk_data_seen, trk_last_seen));
    end
    words_checked++;
    if (trk_last_seen === 1'b1 || trk_word == trk_n[frame] - 1) begin
      if (trk_word != trk_n[frame] - 1)
        fail($sformatf("%s frame %0d: the list ended after %0d words, expected %0d", scenario, frame,
                       trk_word + 1, trk_n[frame]));
      end_cycle[frame] = core_cycle + 1;
      ended[frame] = 1;
      ended_count++;
      quiet = 0;
      trk_frame++;
      trk_word = 0;
    end else begin
      trk_word++;
    end
    if (trk_random && trk_frame <= play_last && trk_word == trk_n[trk_frame] - 1 && $urandom_range(0, 1) == 1)
      trk_stall_left = $urandom_range(4, 60);

    // stalls of 0 to 6 cycles in turn, so that over many lists every word meets every
    // state of the output register and its spare
    if (trk_sweep) begin
      trk_stall_left = trk_stall_step % 7;
      trk_stall_step++;
    end
  endtask

  always @(posedge core_clk) begin
    bit ready;
    bit at_hold;
    core_cycle <= core_cycle + 1;
    if (core_rst_n === 1'b1 && trk_valid_seen === 1'b1 && trk_ready_seen === 1'b1)
      accept_track_word();
    at_hold = trk_frame == hold_frame && trk_word == hold_word;
    hold_waiting = at_hold && trk_valid_seen === 1'b1 && trk_ready_seen === 1'b0;
    ready = 1'b1;
    if (at_hold && !hold_release)
      ready = 1'b0;
    if (trk_stall_left > 0) begin
      trk_stall_left--;
      ready = 1'b0;
    end else if (trk_random && $urandom_range(0, 15) == 0) begin
      trk_stall_left = $urandom_range(1, 12);
    end
    trk_ready <= ready;
  end

  // interrupt line against the bench's knowledge of events
  always @(negedge fab_clk) begin
    if (quiet_settle > 0)
      quiet_settle--;
    else if (fab_armed && quiet && irq === 1'b1)
      fail("irq is high while no frame has ended since INT_STATUS was cleared");
  end

  // frame status
  function automatic bit started(input int frame);
    return closed[frame] && (frame == play_first || ended[frame - 1]);
  endfunction

  task automatic status_thread();
    logic [31:0] events;
    logic [31:0] value;
    logic [31:0] enable;
    bit seen;
    int match;
    for (int frame = play_first; frame <= play_last; frame++) begin
      while (!ended[frame] && !play_abort)
        fab_step();
      if (play_abort)
        break;
      if (checked[frame])
        continue;

      seen = 0;
      for (int poll = 0; poll < DONE_POLLS && !seen && !play_abort; poll++) begin
        ahb_acquire();
        reg_read(REG_INT_STATUS, events);
        seen = events[0];
        if ((events & ~32'h3) != 0)
          fail($sformatf("INT_STATUS reads %h, bits above 1 set", events));
        if (!seen)
          ahb_release();
      end
      if (play_abort) begin
        if (seen)
          ahb_release();
        break;
      end
      if (!seen) begin
        if (!play_overlap) begin
          fail($sformatf("%s frame %0d: INT_STATUS shows no frame done after the last track word", scenario, frame));
          checked[frame] = 1;
          continue;
        end
        ahb_acquire();
      end

      enable = staging[INDEX_INT_ENABLE];
      reg_read(REG_STATUS, value);
      if (seen) begin
        if (!play_overlap && irq_seen !== |(events[1:0] & enable[1:0]))
          fail($sformatf("irq is %b with INT_STATUS %b and INT_ENABLE %b", irq_seen, events[1:0], enable[1:0]));
        if (play_overlap && (events[1:0] & enable[1:0]) != 0 && irq_seen !== 1'b1)
          fail($sformatf("irq is %b with INT_STATUS %b and INT_ENABLE %b", irq_seen, events[1:0], enable[1:0]));
        reg_write(REG_INT_STATUS, events & 32'h3);
      end
      ahb_release();

      match = -1;
      if (!play_overlap) begin
        match = frame;
        if ((value & ~CORE_IN_RESET) !== (status_expected[frame] & ~CORE_IN_RESET)) begin
          fail($sformatf("%s frame %0d: STATUS expected %h, got %h", scenario, frame, status_expected[frame], value));
          $display("  expected %s", status_text(status_expected[frame]));
          $display("  got      %s", status_text(value));
        end
        if (events[1] !== error_expected[frame])
          fail($sformatf("%s frame %0d: INT_STATUS error bit expected %0d, got %0d", scenario, frame,
                         error_expected[frame], events[1]));
      end else begin
        for (int later = play_last; later >= frame; later--)
          if (match < 0 && ended[later] && (value & ~CORE_IN_RESET) === (status_expected[later] & ~CORE_IN_RESET))
            match = later;
        if (match < 0) begin
          fail($sformatf("%s frame %0d: STATUS expected %h, got %h", scenario, frame, status_expected[frame], value));
          $display("  expected %s", status_text(status_expected[frame]));
          $display("  got      %s", status_text(value));
          match = frame;
        end
        if (seen && events[1]) begin
          bit any_error;
          any_error = 0;
          for (int earlier = play_first; earlier <= match; earlier++)
            any_error |= error_expected[earlier];
          if (!any_error)
            fail($sformatf("%s frame %0d: INT_STATUS error bit set, but no frame so far raised an error", scenario, frame));
        end
      end
      for (int earlier = frame; earlier <= match; earlier++)
        checked[earlier] = 1;
      frames_checked++;
      frames_merged += match - frame;
      last_status = status_expected[match];
      if (ended_count == match - play_first + 1) begin
        quiet = 1;
        quiet_settle = 3;
      end
      frame = match;
    end
    status_done = 1;
  endtask

  // configuration sweep inside a frame
  task automatic sweep_in_frame(input int frame, input int apply_index);
    logic [31:0] target [REGISTERS];
    logic [31:0] first_value [REGISTERS];
    logic [31:0] middle_value [REGISTERS];
    logic [31:0] later_value [REGISTERS];
    int offset;
    int used;
    int variant;

    // the file's applies in this frame give way to the bench's own, and only its last one counts
    target = staging;
    for (int i = in_lo[frame]; i < apply_index; i++)
      if (rec[i][159:152] == KIND_CFG_WRITE && rec[i][129:128] == 2'b00) begin
        int register_index;
        register_index = int'(rec[i][139:130]);
        if (register_index < REGISTERS && writable(register_index))
          target[register_index] = rec[i][31:0] & register_mask(register_index);
      end
    first_value = target;
    middle_value = target;
    later_value = target;
    for (int index = 0; index < REGISTERS; index++) begin
      if (!configured(index))
        continue;
      first_value[index] = target[index] ^ register_mask(index);
      middle_value[index] = target[index] ^ (register_mask(index) & 32'h5A5A_5A5A);
      later_value[index] = target[index] ^ (register_mask(index) & 32'hA5A5_A5A5);
    end
    offset = sweep_offsets[sweep_count % sweep_offsets.size()];
    variant = sweep_count % 3;
    sweep_count++;
    case (variant)
      1: $display("%s frame %0d: last apply %0d fab cycles before the frame end, after a replaced one", scenario, frame, offset);
      2: $display("%s frame %0d: last apply %0d fab cycles before the frame end, after two in consecutive cycles", scenario, frame, offset);
      default: $display("%s frame %0d: last apply %0d fab cycles before the frame end", scenario, frame, offset);
    endcase

    hold_frame = frame;
    hold_word = trk_n[frame] - 1;
    hold_release = 0;

    // first apply, pending through the frame
    ahb_acquire();
    write_config(first_value);
    if (variant == 2) begin
      write_pair(REG_CONTROL, 32'h1, REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 32'h300, 32'hFFFF_FFFF, $sformatf("%s frame %0d: CONTROL after two applies in consecutive cycles", scenario, frame));
    end else begin
      reg_write(REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 32'h100, 32'hFFFF_FFFF, $sformatf("%s frame %0d: CONTROL after an apply in frame", scenario, frame));
    end
    if (variant == 1) begin
      write_config(middle_value);
      reg_write(REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 32'h300, 32'hFFFF_FFFF, $sformatf("%s frame %0d: CONTROL after a second apply", scenario, frame));
    end
    write_config(target);
    ahb_release();

    while (!hold_waiting && !play_abort)
      fab_step();
    if (play_abort)
      return;

    // last apply against the frame end
    ahb_acquire();
    if (offset >= 0) begin
      reg_write(REG_CONTROL, 32'h1);
      used = 0;
      if (offset >= 2) begin
        reg_write(REG_GATE, later_value[REG_GATE >> 2]);
        used += 2;
      end
      if (offset >= 4) begin
        reg_expect(REG_CONTROL, 32'h300, 32'hFFFF_FFFF, $sformatf("%s frame %0d: CONTROL with an apply queued", scenario, frame));
        used += 2;
      end
      repeat (offset - used)
        fab_step();
      hold_release = 1;
    end else begin
      hold_release = 1;
      while (!ended[frame] && !play_abort)
        fab_step();
      repeat (-offset - 1)
        fab_step();
      reg_write(REG_CONTROL, 32'h1);
    end
    write_config(later_value);
    ahb_release();

    wait_apply($sformatf("%s frame %0d: applies in frame", scenario, frame));
    ahb_acquire();
    write_config(target);
    for (int i = apply_index + 1; i < in_hi[frame]; i++)
      run_config_record(i);
    ahb_release();
    hold_frame = -1;
  endtask

  // configuration and release of frames
  function automatic bit needs_idle_core(input int frame);
    if (!play_overlap)
      return 1;
    return pre_hi[frame] > pre_lo[frame] || in_hi[frame - 1] > in_lo[frame - 1];
  endfunction

  task automatic in_frame_config(input int frame);
    int apply_index;
    apply_index = -1;
    for (int i = in_lo[frame]; i < in_hi[frame]; i++)
      if (rec[i][159:152] != KIND_CFG_WRITE)
        apply_index = i;
    if (sweep_mode && apply_index >= 0) begin
      sweep_in_frame(frame, apply_index);
    end else begin
      // The frame's last track word waits until the writes are done, because a status clear among them
      // must reach the core before this frame's capture to match the scenario.
      hold_frame = frame;
      hold_word = trk_n[frame] - 1;
      hold_release = 0;
      ahb_acquire();
      for (int i = in_lo[frame]; i < in_hi[frame]; i++)
        run_config_record(i);
      ahb_release();
      repeat (4)
        fab_step();
      hold_release = 1;
      if (apply_index >= 0)
        wait_apply($sformatf("%s frame %0d: apply in frame", scenario, frame));
      hold_frame = -1;
    end
  endtask

  task automatic release_thread();
    for (int frame = play_first; frame <= play_last; frame++) begin
      if (frame > play_first && needs_idle_core(frame))
        while (!(checked[frame - 1] && config_done[frame - 1]) && !play_abort)
          fab_step();
      if (play_abort)
        break;
      if (!(frame == play_first && skip_first_setup)) begin
        ahb_acquire();
        for (int i = pre_lo[frame]; i < pre_hi[frame]; i++)
          run_config_record(i);
        if (bus_random && !play_overlap)
          reg_write(REG_INT_ENABLE, 32'($urandom_range(0, 3)));
        ahb_release();
        if (bus_random && !play_overlap)
          repeat ($urandom_range(0, 30))
            fab_step();
      end
      go[frame] = 1;

      // the core's own resend after its reset
      if (frame == play_first && wait_resend) begin
        while (!core_rst_n && !play_abort)
          fab_step();
        repeat (24)
          fab_step();
        wait_apply($sformatf("%s: resend after the core reset", scenario));
        ahb_acquire();
        reg_expect(REG_STATUS, last_status, 32'hFFFF_FFFF, "STATUS once the core is out of reset");
        reg_expect(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after the core reset");
        ahb_release();
        last_go[frame] = 1;
      end

      if (in_hi[frame] > in_lo[frame] && !interrupted_play) begin
        while (!started(frame) && !play_abort)
          fab_step();
        if (play_abort)
          break;
        in_frame_config(frame);
      end
      config_done[frame] = 1;
    end
  endtask

  // bus traffic of the random run
  task automatic bus_traffic_thread();
    logic [31:0] value;
    logic [31:0] other;
    logic [31:0] saved;
    int index;
    while (!status_done && !play_abort) begin
      repeat ($urandom_range(20, 200))
        fab_step();
      if (status_done || play_abort)
        break;
      ahb_acquire();
      index = writable_index($urandom_range(0, WRITABLE - 1));
      case ($urandom_range(0, 5))
        0: reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
        1: reg_expect(register_address(index), staging[index], 32'hFFFF_FFFF, "staging register during traffic");
        2: begin
          int neighbour;
          logic [31:0] neighbour_saved;
          if (index == INDEX_INT_ENABLE)
            index = next_configured(index);
          neighbour = next_configured(index);
          saved = staging[index];
          neighbour_saved = staging[neighbour];
          value = $urandom;
          other = $urandom;
          write_pair(register_address(index), value, register_address(neighbour), other);
          reg_expect(register_address(index), value & register_mask(index), 32'hFFFF_FFFF, "staging write during traffic");
          reg_expect(register_address(neighbour), other & register_mask(neighbour), 32'hFFFF_FFFF, "staging write during traffic");
          write_pair(register_address(index), saved, register_address(neighbour), neighbour_saved);
        end
        3: begin
          ahb_transfer(1'b1, FIRST_UNMAPPED + 12'(4 * $urandom_range(0, 1008)), $urandom, value, write_size());
          ahb_transfer(1'b1, REG_ID, $urandom, value, write_size());
          reg_expect(FIRST_UNMAPPED + 12'(4 * $urandom_range(0, 1008)), 32'h0, 32'hFFFF_FFFF, "unmapped address");
          reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after writes");
        end
        4: begin
          saved = staging[index];
          value = $urandom;
          if (index == INDEX_INT_ENABLE)
            value = value & 32'hFFFF_FFFC | saved;
          write_behind_other_slave(register_address(index), value, $urandom_range(1, 4));
          reg_expect(register_address(index), value & register_mask(index), 32'hFFFF_FFFF, "write behind another slave's wait states");
          reg_write(register_address(index), saved);
        end
        default: begin
          read_pair(REG_ID, register_address(index), value, other);
          if (value !== ID_VALUE || other !== staging[index])
            fail($sformatf("back-to-back reads of ID and 0x%03h gave %h and %h, expected %h and %h",
                           register_address(index), value, other, ID_VALUE, staging[index]));
        end
      endcase
      if (idle_select != 1'($urandom_range(0, 1))) begin
        idle_select = !idle_select;
        ahb_idle();
      end
      ahb_release();
    end
  endtask

  // injected resets
  function automatic bit event_due(input int number);
    int frame;
    frame = event_frame[number];
    case (event_phase[number])
      PHASE_INGRESS: return beats_accepted[frame] >= (det_n[frame] + 1) / 2 && go[frame];
      PHASE_PROCESS: return started(frame) && !ended[frame];
      default: return hold_waiting;
    endcase
  endfunction

  task automatic fab_reset(input int action, input int delay);
    logic [31:0] saved [REGISTERS];
    logic [31:0] value;
    int arrival;
    saved = staging;
    ahb_acquire();
    if (action == ACTION_FAB_RESET_CUT) begin
      ahb_address(1'b1, REG_GATE, 3'd2);
      fab_step();
      ahb_idle();
      ahb_hwdata <= 32'h0012_3456;
    end
    #(fab_period_ns * 0.36);
    ahb_hresetn = 1'b0;
    clear_mirror();
    quiet_settle = 4;
    repeat (4)
      fab_step();

    // an access in the first cycle after the release
    ahb_hresetn <= 1'b1;
    if (action == ACTION_FAB_RESET_WRITE) begin
      ahb_address(1'b1, REG_INT_ENABLE, 3'd2);
      fab_step();
      ahb_idle();
      ahb_hwdata <= saved[INDEX_INT_ENABLE] | 32'h1;
      fab_step();
      transfers++;
      note_write(REG_INT_ENABLE, saved[INDEX_INT_ENABLE] | 32'h1);
      reg_expect(REG_INT_ENABLE, saved[INDEX_INT_ENABLE] | 32'h1, 32'hFFFF_FFFF, "write in the first cycle after ahb_hresetn rose");
      reg_write(REG_INT_ENABLE, 32'h0);
    end else if (action == ACTION_FAB_RESET_LINK) begin
      // The held frame ends as the core's side of the status link comes up again, so its event
      // can reach the synchronizer before this side listens. INT_STATUS is read in every cycle
      // from the first after the release, and the first LINK_QUIET reads must show no event.
      fork
        begin
          repeat (delay)
            core_step();
          hold_release = 1;
        end
      join_none
      arrival = -1;
      for (int poll = 0; poll <= LINK_POLLS; poll++) begin
        if (poll < LINK_POLLS)
          ahb_address(1'b0, REG_INT_STATUS, 3'd2);
        else
          ahb_idle();
        fab_step();
        if (poll > 0) begin
          value = hrdata_seen;
          transfers++;
          if (value[1:0] != 2'b00 && arrival < 0)
            arrival = poll - 1;
        end
      end
      if (arrival >= 0 && arrival < LINK_QUIET)
        fail($sformatf("INT_STATUS showed an event in read %0d after ahb_hresetn rose, before the status link may listen",
                       arrival));
      if (arrival >= 0)
        link_arrivals++;
      $display("%s: last word released %0d core cycles after ahb_hresetn rose, first event in INT_STATUS read %0d",
               scenario, delay, arrival);
    end else begin
      ahb_address(1'b0, REG_ID, 3'd2);
      fab_step();
      ahb_idle();
      fab_step();
      value = hrdata_seen;
      transfers++;
      if (value !== ID_VALUE)
        fail($sformatf("read of ID in the first cycle after ahb_hresetn rose gave %h", value));
    end
    if (action != ACTION_FAB_RESET_LINK)
      check_defaults("register after ahb_hresetn");
    for (int index = 0; index < REGISTERS; index++)
      if (writable(index) && saved[index] !== register_default(index))
        reg_write(register_address(index), saved[index]);
    ahb_release();
  endtask

  task automatic report_event(input int number);
    string reset;
    string phase;
    reset = "ahb_hresetn";
    if (event_action[number] == ACTION_CORE_RESET)
      reset = "core_rst_n";
    phase = "egress";
    if (event_phase[number] == PHASE_INGRESS)
      phase = "detection ingress";
    else if (event_phase[number] == PHASE_PROCESS)
      phase = "processing";
    $display("%s frame %0d: %s asserted during %s", scenario, event_frame[number], reset, phase);
  endtask

  task automatic event_thread();
    for (int number = 0; number < event_count; number++) begin
      int frame;
      frame = event_frame[number];
      if (frame < play_first || frame > play_last)
        continue;
      if (event_phase[number] == PHASE_EGRESS) begin
        hold_frame = frame;
        hold_word = trk_n[frame] > 1 ? 1 : 0;
        if (event_action[number] == ACTION_FAB_RESET_LINK)
          hold_word = trk_n[frame] - 1;
        hold_release = 0;
      end
      while (!event_due(number) && !play_abort)
        core_step();
      if (play_abort)
        break;
      if (event_phase[number] == PHASE_PROCESS)
        repeat (3)
          core_step();
      report_event(number);
      if (event_action[number] == ACTION_CORE_RESET) begin
        #(core_period_ns * 0.3);
        core_rst_n = 1'b0;
        core_reset_cycle = core_cycle;
        play_abort = 1;
      end else begin
        fab_reset(event_action[number], event_delay[number]);
        hold_release = 1;
      end
    end
  endtask

  // one pass over frames of the loaded scenario
  task automatic play(input int first, input int last, input bit skip_setup, input bit resend);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      go[frame] = 0;
      last_go[frame] = !(resend && frame == first);
      closed[frame] = 0;
      ended[frame] = 0;
      checked[frame] = 0;
      config_done[frame] = 0;
      beats_accepted[frame] = 0;
      first_cycle[frame] = 0;
      end_cycle[frame] = 0;
    end
    play_first = first;
    play_last = last;
    skip_first_setup = skip_setup;
    wait_resend = resend;
    play_abort = 0;
    status_done = 0;
    ended_count = 0;
    trk_frame = first;
    trk_word = 0;
    trk_stall_left = 0;
    hold_frame = -1;
    hold_release = 0;
    play_active = 1;

    fork
      detection_driver();
      release_thread();
      status_thread();
      event_thread();
      begin
        if (bus_random)
          bus_traffic_thread();
      end
    join

    if (!play_abort) begin
      ahb_acquire();
      for (int i = tail_lo; i < tail_hi && last == frame_total - 1; i++)
        run_config_record(i);
      ahb_release();
      repeat (64)
        core_step();
      for (int frame = first; frame <= last; frame++)
        if (!ended[frame] || !checked[frame])
          fail($sformatf("%s frame %0d did not complete", scenario, frame));
    end
    play_active = 0;
    if (!play_abort)
      det_valid <= 1'b0;
  endtask

  task automatic report_frames(input int first, input int last, input bit print);
    for (int frame = first; frame <= last; frame++) begin
      int cycles;
      cycles = end_cycle[frame] - first_cycle[frame];
      if (print)
        $display("%s frame %0d: %0d detections, %0d track words, %0d solver steps, %0d cycles",
                 scenario, frame, det_n[frame], trk_n[frame], steps[frame], cycles);
      if (cycles > most_frame_cycles) begin
        most_frame_cycles = cycles;
        most_frame = frame;
      end
    end
  endtask

  // configuration ahead of frame 0, with a chosen number of applies since the last reset
  task automatic restore_first_config(input bit odd);
    ahb_acquire();
    for (int index = 0; index < REGISTERS; index++)
      if (configured(index))
        reg_write(register_address(index), first_applied[index]);
    reg_write(REG_CONTROL, 32'h1);
    wait_apply_locked("restoring the configuration of frame 0");
    if ((applies_since_reset % 2 == 1) != odd) begin
      reg_write(REG_CONTROL, 32'h1);
      wait_apply_locked("restoring the configuration of frame 0");
    end
    for (int index = 0; index < REGISTERS; index++)
      if (configured(index) && first_staging[index] !== first_applied[index])
        reg_write(register_address(index), first_staging[index]);
    ahb_release();
  endtask

  task automatic check_in_core_reset();
    ahb_acquire();
    repeat (6)
      fab_step();
    reg_expect(REG_STATUS, last_status | CORE_IN_RESET, 32'hFFFF_FFFF, "STATUS while the core is in reset");
    reg_expect(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS while the core is in reset");
    ahb_release();
    applies_since_reset = 0;
  endtask

  // the frame with the most work that runs on a configuration other than the defaults,
  // since a false request of the defaults would not show otherwise
  function automatic int busiest_frame(input int from, input int to);
    int best;
    best = -1;
    for (int frame = from; frame <= to; frame++)
      if (custom_config[frame] && in_hi[frame] == in_lo[frame])
        if (best < 0 || trk_n[frame] + det_n[frame] > trk_n[best] + det_n[best])
          best = frame;
    return best;
  endfunction

  // tests
  task automatic run_files();
    for (int number = 0; number < file_names.size(); number++) begin
      if (number > 0)
        full_reset();
      set_interrupt_enable(32'h3);
      load_scenario(file_names[number]);
      play(0, frame_total - 1, 0, 0);
      report_frames(0, frame_total - 1, test_name == "workload");
    end
  endtask

  task automatic run_workload();
    int most_steps;
    int most_steps_frame;
    run_files();
    most_steps = 0;
    most_steps_frame = 0;
    for (int frame = 0; frame < frame_total; frame++)
      if (steps[frame] > most_steps) begin
        most_steps = steps[frame];
        most_steps_frame = frame;
      end
    $display("workload: most solver steps %0d in frame %0d, most cycles %0d in frame %0d", most_steps, most_steps_frame,
             most_frame_cycles, most_frame);
    $display("FIGURE frame_cycles %0d", most_frame_cycles);
  endtask

  task automatic run_reset_core();
    int rounds [3][3];
    bit after_reset;
    load_scenario(file_names[0]);
    if (frame_total < 3) begin
      fail($sformatf("%s needs at least 3 frames for the core reset test", scenario));
      return;
    end
    if (!custom_config[0])
      fail($sformatf("%s runs frame 0 on the default configuration, so a lost resend would not show", scenario));
    set_interrupt_enable(32'h3);

    // frames completed, odd applies, phase of the interrupted frame
    rounds = '{'{1, 1, PHASE_INGRESS}, '{2, 0, PHASE_PROCESS}, '{1, 1, PHASE_EGRESS}};
    after_reset = 0;
    for (int round = 0; round < 3; round++) begin
      int completed;
      completed = rounds[round][0];
      if (after_reset)
        fork
          core_release();
          play(0, completed - 1, 1, 1);
        join
      else
        play(0, completed - 1, 0, 0);
      if (play_abort)
        return;
      restore_first_config(rounds[round][1] == 1);
      $display("core reset after %0d frames and %0d applies", completed, applies_since_reset);
      event_count = 1;
      event_frame[0] = completed;
      event_phase[0] = rounds[round][2];
      event_action[0] = ACTION_CORE_RESET;
      interrupted_play = 1;
      play(completed, completed, 1, 0);
      interrupted_play = 0;
      event_count = 0;
      if (!play_abort) begin
        fail("the core reset was not applied");
        return;
      end
      check_in_core_reset();
      after_reset = 1;
    end
    fork
      core_release();
      play(0, frame_total - 1, 1, 1);
    join
  endtask

  task automatic run_reset_fab();
    int first;
    int second;
    int third;
    load_scenario(file_names[0]);
    if (frame_total < 4) begin
      fail($sformatf("%s needs at least 4 frames for the fabric reset test", scenario));
      return;
    end
    set_interrupt_enable(32'h3);
    first = busiest_frame(1, frame_total / 2);
    second = busiest_frame(first + 1, frame_total - 2);
    third = busiest_frame(second + 1, frame_total - 1);
    if (first < 0 || second < 0 || third < 0) begin
      fail($sformatf("%s has too few frames on a non-default configuration for the fabric reset test", scenario));
      return;
    end
    event_count = 3;
    event_frame[0] = first;
    event_phase[0] = PHASE_PROCESS;
    event_action[0] = ACTION_FAB_RESET_CUT;
    event_frame[1] = second;
    event_phase[1] = PHASE_EGRESS;
    event_action[1] = ACTION_FAB_RESET_WRITE;
    event_frame[2] = third;
    event_phase[2] = PHASE_INGRESS;
    event_action[2] = ACTION_FAB_RESET_READ;
    play(0, frame_total - 1, 0, 0);
    event_count = 0;
    if (play_abort)
      return;

    // defaults after a fabric reset of one cycle
    // Two applies in consecutive cycles leave the applied set in the snapshot as well as in the hold
    // register, and a fabric reset of two cycles or more would load the defaults through the snapshot
    // too, so this reset lasts one cycle. M of 1 confirms a birth at once, so a core that came out of
    // its own reset on this set instead of the defaults shows it in the first births of scenario empty.
    ahb_acquire();
    reg_write(REG_MANAGE, 32'h0000_0351);
    write_pair(REG_CONTROL, 32'h1, REG_CONTROL, 32'h1);
    ahb_release();
    wait_apply("two applies before a fabric reset of one cycle");
    ahb_acquire();
    #(fab_period_ns * 0.36);
    ahb_hresetn = 1'b0;
    clear_mirror();
    fab_step();
    ahb_hresetn <= 1'b1;
    check_defaults("register after a fabric reset of one cycle");
    reg_write(REG_INT_ENABLE, 32'h3);
    ahb_release();

    // core reset alone, then a scenario on the resent defaults without its own setup
    load_scenario("empty");
    if (custom_config[0])
      fail("scenario empty must run frame 0 on the default configuration");
    core_step();
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    $display("%s: core_rst_n asserted between frames after a fabric reset of one cycle", scenario);
    check_in_core_reset();
    fork
      core_release();
      play(0, frame_total - 1, 1, 1);
    join
  endtask

  task automatic run_link();
    load_scenario(file_names[0]);
    set_interrupt_enable(32'h3);
    event_count = 0;
    for (int frame = 1; frame < frame_total && event_count < MAX_EVENTS; frame++) begin
      event_frame[event_count] = frame;
      event_phase[event_count] = PHASE_EGRESS;
      event_action[event_count] = ACTION_FAB_RESET_LINK;
      event_delay[event_count] = 2 + event_count;
      event_count++;
    end
    play(0, frame_total - 1, 0, 0);
    event_count = 0;
    if (link_arrivals == 0)
      fail("no frame event reached INT_STATUS within the reads after a fabric reset");
  endtask

  task automatic run_cfg_sweep();
    int replays;
    sweep_offsets = '{3, 2, 1, 0, 5, -1, -3, -6};
    if (!$value$plusargs("replays=%d", replays))
      replays = 8;
    sweep_mode = 1;
    for (int replay = 0; replay < replays; replay++) begin
      if (replay > 0)
        full_reset();
      set_interrupt_enable(32'h3);
      load_scenario(file_names[0]);
      play(0, frame_total - 1, 0, 0);
    end
    if (sweep_count == 0)
      fail($sformatf("%s has no CFG_APPLY_IN_FRAME to sweep", file_names[0]));
  endtask

  // plusargs
  task automatic split_names(input string text);
    int start;
    file_names.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          file_names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  initial begin
    string names;

    // inputs idle, bench state cleared
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    det_valid = 1'b0;
    det_last = 1'b0;
    det_data = '0;
    trk_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    other_slave_wait = 1'b0;
    det_ready_seen = 1'b0;
    trk_valid_seen = 1'b0;
    trk_ready_seen = 1'b0;
    trk_last_seen = 1'b0;
    trk_data_seen = '0;
    hready_seen = 1'b1;
    hrdata_seen = '0;
    irq_seen = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_armed = 1'b0;
    fab_armed = 1'b0;
    errors = 0;
    finishing = 0;
    core_cycle = 0;
    progress_cycle = 0;
    transfers = 0;
    words_checked = 0;
    frames_checked = 0;
    frames_merged = 0;
    most_frame_cycles = 0;
    most_frame = 0;
    overlapped_frames = 0;
    ahb_lock = 0;
    idle_select = 0;
    play_active = 0;
    play_abort = 0;
    play_overlap = 0;
    status_done = 0;
    trk_frame = 0;
    trk_word = 0;
    trk_stall_left = 0;
    ended_count = 0;
    hold_frame = -1;
    hold_word = 0;
    hold_release = 0;
    hold_waiting = 0;
    event_count = 0;
    link_arrivals = 0;
    core_reset_cycle = 0;
    interrupted_play = 0;
    sweep_count = 0;
    sweep_mode = 0;
    det_random = 0;
    trk_random = 0;
    trk_sweep = 0;
    trk_stall_step = 0;
    bus_random = 0;
    frame_total = 0;
    scenario = "none";
    clear_mirror();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("casedir=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("frames=%d", frame_limit))
      frame_limit = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fab_period_ns=%f", fab_period_ns))
      fab_period_ns = 2.5;
    void'($urandom(seed));
    case (test_name)
      "workload", "backtoback": names = "workload";
      "random": names = "random";
      "cases": names = "excess,full_births,empty,nonassign,compete,confirm,cfg_in_frame,correlated,singular";
      "reset_core": names = "nonassign";
      "reset_fab": names = "random";
      "cfg_sweep": names = "cfg_in_frame";
      "edges": names = "limits,rows";
      "link": names = "confirm";
      default: names = "";
    endcase
    void'($value$plusargs("file=%s", names));
    split_names(names);
    $display("test %s, scenarios %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, names, seed,
             core_period_ns, fab_period_ns);

    power_on_reset();
    ahb_acquire();
    check_register_access();
    ahb_release();

    case (test_name)
      "workload": run_workload();
      "backtoback": begin
        play_overlap = 1;
        run_files();
        $display("back-to-back: %0d frames offered while the one before was in process, %0d statuses merged",
                 overlapped_frames, frames_merged);
        if (overlapped_frames == 0)
          fail("no frame was offered while the one before it was in process");
      end
      "random": begin
        det_random = 1;
        trk_random = 1;
        bus_random = 1;
        run_files();
      end
      "cases": run_files();
      "edges": begin
        trk_sweep = 1;
        run_files();
      end
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "cfg_sweep": run_cfg_sweep();
      "link": run_link();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      fab_step();
    finish_run();
  end

endmodule
