`timescale 1ps/1ps

module top_smoke_tb;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         det_valid = 1'b0;
  logic         det_ready;
  logic         det_last = 1'b0;
  logic [63:0]  det_data = '0;
  logic         trk_valid;
  logic         trk_ready = 1'b1;
  logic         trk_last;
  logic [127:0] trk_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int errors = 0;

  always #555 core_clk = ~core_clk;
  always #1250 fab_clk = ~fab_clk;

  carnelian_mot dut (.*);

  // track words
  logic [127:0] words [$];
  int           lists_done = 0;

  always @(posedge core_clk) begin
    if (trk_valid && trk_ready) begin
      words.push_back(trk_data);
      if (trk_last) begin
        lists_done++;
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("smoke: %s", what);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge fab_clk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(posedge fab_clk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "write response");
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge fab_clk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(posedge fab_clk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "read response");
  endtask

  task automatic send_frame(input int count, input int x0);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #100;
      det_valid = 1'b1;
      det_last = (i == count - 1);
      det_data = {18'd0, 23'(100 * i + 7), 23'(x0 + 1000 * i)};
      do begin
        @(posedge core_clk);
      end while (!det_ready);
      #100;
      det_valid = 1'b0;
      det_last = 1'b0;
    end
  endtask

  task automatic wait_lists(input int target);
    int guard = 0;
    while (lists_done < target && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    check(lists_done >= target, "track list did not arrive");
  endtask

  task automatic check_list(input int count, input bit associated, input bit confirmed, input int first_id, input string what);
    check(words.size() == count, $sformatf("%s: %0d words", what, words.size()));
    for (int i = 0; i < words.size() && i < count; i++) begin
      check(words[i][127] == 1'b0, $sformatf("%s: word %0d has no-track", what, i));
      check(words[i][117:112] == 6'(i), $sformatf("%s: word %0d slot %0d", what, i, words[i][117:112]));
      check(words[i][111:96] == 16'(first_id + i), $sformatf("%s: word %0d id %0d", what, i, words[i][111:96]));
      check(words[i][119] == associated, $sformatf("%s: word %0d associated bit", what, i));
      check(words[i][118] == confirmed, $sformatf("%s: word %0d confirmed bit", what, i));
      check(words[i][23:0] == 24'(1000 * i + 50), $sformatf("%s: word %0d x %0d", what, i, words[i][23:0]));
    end
    words.delete();
  endtask

  logic [31:0] value;

  initial begin
    #10000;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #100;
    ahb_hresetn = 1'b1;

    // register access
    ahb_read(12'h000, value);
    check(value == 32'h434D4F54, $sformatf("ID reads %h", value));
    ahb_read(12'h024, value);
    check(value == 32'h353, $sformatf("MANAGE default %h", value));
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_read(12'h00C, value);
    check(value == 32'h007F_FFFF, $sformatf("Q_POS reads %h", value));
    ahb_write(12'h00C, 32'd16);
    ahb_write(12'h028, 32'd1);
    ahb_write(12'h004, 32'd1);
    ahb_read(12'h004, value);
    check(value[8] == 1'b1, "APPLY_PENDING after apply");
    repeat (20) @(posedge fab_clk);
    ahb_read(12'h004, value);
    check(value[9:8] == 2'b00, $sformatf("CONTROL after apply %h", value));

    // births, then association
    send_frame(3, 50);
    wait_lists(1);
    check_list(3, 1'b1, 1'b0, 0, "frame 1");
    repeat (20) @(posedge fab_clk);
    check(irq == 1'b1, "irq after frame 1");
    ahb_read(12'h030, value);
    check(value[23:0] == {3'd0, 7'd0, 7'd3, 7'd3}, $sformatf("STATUS after frame 1 %h", value));
    ahb_write(12'h02C, 32'd1);
    ahb_read(12'h02C, value);
    check(value == 32'd0 && irq == 1'b0, "INT_STATUS cleared");

    send_frame(3, 50);
    wait_lists(2);
    check_list(3, 1'b1, 1'b0, 0, "frame 2");
    repeat (20) @(posedge fab_clk);
    ahb_read(12'h030, value);
    check(value[23:0] == {3'd0, 7'd3, 7'd3, 7'd3}, $sformatf("STATUS after frame 2 %h", value));
    ahb_write(12'h02C, 32'd3);

    // fab reset alone
    @(posedge fab_clk);
    #100;
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge fab_clk);
    #100;
    ahb_hresetn = 1'b1;
    ahb_read(12'h030, value);
    check(value == 32'd0, $sformatf("STATUS after fab reset %h", value));
    ahb_read(12'h028, value);
    check(value == 32'd0, "INT_ENABLE after fab reset");
    send_frame(3, 50);
    wait_lists(3);
    check_list(3, 1'b1, 1'b1, 0, "frame after fab reset");
    repeat (20) @(posedge fab_clk);
    ahb_read(12'h02C, value);
    check(value == 32'd1, $sformatf("INT_STATUS after fab reset and a frame %h", value));
    ahb_write(12'h02C, 32'd3);

    // two applies in a row, the second queued
    ahb_write(12'h024, 32'h351);
    ahb_write(12'h004, 32'd1);
    ahb_write(12'h004, 32'd1);
    ahb_read(12'h004, value);
    check(value[9:8] == 2'b11, $sformatf("CONTROL after two applies %h", value));
    repeat (30) @(posedge fab_clk);
    ahb_read(12'h004, value);
    check(value[9:8] == 2'b00, $sformatf("CONTROL after both applies %h", value));

    // core reset alone; the resent configuration confirms at birth
    @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    check(det_ready == 1'b0 && trk_valid == 1'b0, "streams idle in core reset");
    ahb_read(12'h030, value);
    check(value[23] == 1'b1 && value[6:0] == 7'd3, $sformatf("STATUS in core reset %h", value));
    #100;
    core_rst_n = 1'b1;
    repeat (30) @(posedge fab_clk);
    ahb_read(12'h02C, value);
    check(value == 32'd0, $sformatf("no event from core reset %h", value));
    ahb_read(12'h030, value);
    check(value[23] == 1'b0, "CORE_IN_RESET clear");
    send_frame(3, 50);
    wait_lists(4);
    check_list(3, 1'b1, 1'b1, 0, "frame after core reset");

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
