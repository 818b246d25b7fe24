module trk_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  output logic         done,
  input  logic [63:0]  live_mask,
  input  logic [6:0]   live_count,

  output logic         mean_ce,
  output logic [5:0]   mean_addr,
  input  logic [255:0] mean_rdata,

  output logic         trk_valid,
  input  logic         trk_ready,
  output logic         trk_last,
  output logic [127:0] trk_data
);

  logic         out_valid;
  logic         active;
  logic [6:0]   slot;
  logic [6:0]   remaining;
  logic         issue_last;
  logic         landing;
  logic         landing_last;
  logic [5:0]   landing_slot;
  logic         spare_valid;
  logic         spare_last;
  logic [127:0] spare_data;

  logic         pop;
  logic         issue;
  logic [2:0]   occupancy;
  logic [127:0] track_word;
  logic         empty_list;
  logic         out_free;
  logic         spare_load;
  logic         spare_clk;

  // the synchronized reset withdraws a word at once, as it does det_ready
  assign trk_valid = out_valid & rst_n;
  assign pop = trk_valid & trk_ready;
  assign out_free = !out_valid || pop;
  assign empty_list = start && live_count == 7'd0;
  // a read lands two cycles after the decision, so words already read count against the two places
  assign occupancy = {2'd0, out_valid} + {2'd0, spare_valid} + {2'd0, landing} + {2'd0, mean_ce} - {2'd0, pop};
  assign issue = active && (remaining != 7'd0) && live_mask[slot[5:0]] && (occupancy <= 3'd1);

  // mean word to track word
  assign track_word = {
    1'b0,
    3'd0,
    mean_rdata[201:198],
    mean_rdata[204],
    mean_rdata[203],
    landing_slot,
    mean_rdata[189:174],
    mean_rdata[95:0]
  };

  // slot walk and reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      remaining <= '0;
      landing <= 1'b0;
      landing_last <= 1'b0;
      landing_slot <= '0;
      issue_last <= 1'b0;
      mean_ce <= 1'b0;
      mean_addr <= '0;
    end else begin
      mean_ce <= 1'b0;
      landing <= mean_ce;
      landing_slot <= mean_addr;
      landing_last <= issue_last;
      if (start) begin
        active <= (live_count != 7'd0);
        slot <= '0;
        remaining <= live_count;
      end else if (active) begin
        if (remaining == 7'd0) begin
          active <= 1'b0;
        end else if (issue || !live_mask[slot[5:0]]) begin
          slot <= slot + 7'd1;
        end
        if (issue) begin
          remaining <= remaining - 7'd1;
          mean_ce <= 1'b1;
          mean_addr <= slot[5:0];
          issue_last <= (remaining == 7'd1);
        end
      end
    end
  end

  // output register and skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      trk_last <= 1'b0;
      trk_data <= '0;
      spare_valid <= 1'b0;
      spare_last <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= pop & trk_last;
      if (empty_list) begin
        out_valid <= 1'b1;
        trk_last <= 1'b1;
        trk_data <= {1'b1, 127'd0};
      end else if (out_free) begin
        if (spare_valid) begin
          out_valid <= 1'b1;
          trk_last <= spare_last;
          trk_data <= spare_data;
          spare_valid <= landing;
          spare_last <= landing_last;
        end else begin
          out_valid <= landing;
          trk_last <= landing_last;
          trk_data <= track_word;
        end
      end else if (landing) begin
        spare_valid <= 1'b1;
        spare_last <= landing_last;
      end
    end
  end

  // The spare word's enable takes trk_ready through pop, which the port's budget leaves time for.
  assign spare_load = !empty_list && (out_free ? spare_valid : landing);

  clock_gate u_gate_spare_data (
    .clk         (clk),
    .enable      (!rst_n || spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= track_word;
    end
  end

endmodule
