`timescale 1ns/1ps

module port_monitor (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hresetn,
  input  logic         core_armed,
  input  logic         fab_armed,
  input  logic         det_ready,
  input  logic         trk_valid,
  input  logic         trk_ready,
  input  logic         trk_last,
  input  logic [127:0] trk_data,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic         irq,
  output int           failures
);

  // outputs change on rising edges only, so each falling edge sees what the next rising edge samples
  logic         core_rst_n_before;
  logic         trk_stalled;
  logic [127:0] trk_data_before;
  logic         trk_last_before;
  logic         hresetn_before;
  logic         hresetn_before2;

  initial begin
    failures = 0;
    core_rst_n_before = 1'b0;
    trk_stalled = 1'b0;
    trk_data_before = '0;
    trk_last_before = 1'b0;
    hresetn_before = 1'b0;
    hresetn_before2 = 1'b0;
  end

  task automatic report(input string text);
    $display("BENCH FAIL %s at %0.3f ns", text, $realtime);
    failures++;
  endtask

  // core side
  always @(negedge core_clk) begin
    if (core_armed) begin
      if (!core_rst_n_before) begin
        if (det_ready !== 1'b0)
          report("det_ready is not low while core_rst_n is asserted");
        if (trk_valid !== 1'b0)
          report("trk_valid is not low while core_rst_n is asserted");
      end else if (core_rst_n) begin
        if ($isunknown(det_ready) || $isunknown(trk_valid))
          report($sformatf("unknown det_ready %b or trk_valid %b", det_ready, trk_valid));
        if (trk_valid === 1'b1 && ($isunknown(trk_last) || $isunknown(trk_data)))
          report("unknown trk_data or trk_last while trk_valid is high");
        if (trk_stalled) begin
          if (trk_valid !== 1'b1)
            report("trk_valid fell before its word was accepted");
          else if (trk_data !== trk_data_before || trk_last !== trk_last_before)
            report($sformatf("track word changed while trk_ready was low: %h last %b, then %h last %b",
                             trk_data_before, trk_last_before, trk_data, trk_last));
        end
      end
    end
    core_rst_n_before = core_rst_n;
    trk_stalled = core_rst_n && trk_valid === 1'b1 && trk_ready === 1'b0;
    trk_data_before = trk_data;
    trk_last_before = trk_last;
  end

  // fabric side
  always @(negedge fab_clk) begin
    if (fab_armed) begin
      if (ahb_hreadyout !== 1'b1)
        report($sformatf("ahb_hreadyout is %b, not 1", ahb_hreadyout));
      if (ahb_hresp !== 1'b0)
        report($sformatf("ahb_hresp is %b, not OKAY", ahb_hresp));
      if ($isunknown(irq))
        report("irq is unknown");
      if (!hresetn_before && !hresetn_before2 && irq !== 1'b0)
        report("irq is high while ahb_hresetn is asserted");
    end
    hresetn_before2 = hresetn_before;
    hresetn_before = ahb_hresetn;
  end

endmodule
