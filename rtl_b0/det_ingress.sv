module det_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        det_valid,
  output logic        det_ready,
  input  logic        det_last,
  input  logic [63:0] det_data,

  input  logic        release_bank,
  input  logic        release_select,
  output logic [1:0]  bank_closed,
  output logic [6:0]  bank_count0,
  output logic [6:0]  bank_count1,
  (* keep *) output logic drop,

  output logic [3:0]  wr_ce,
  output logic        wr_we,
  output logic [4:0]  wr_addr,
  output logic [45:0] wr_data
);

  logic       ready;
  logic       fill_bank;
  logic [6:0] fill_count;
  logic       accept;
  logic       is_detection;
  logic       write;
  logic       close;
  logic       fill_bank_next;
  logic [1:0] bank_closed_next;
  logic [6:0] fill_count_written;

  assign accept = det_valid & det_ready;

  // The synchronized reset also forces the handshake low, so no beat is taken
  // between the assertion of the reset and the next clock edge.
  assign det_ready = ready & rst_n;
  assign is_detection = accept & ~det_data[63];
  assign write = is_detection & ~fill_count[6];
  assign close = accept & det_last;
  assign fill_count_written = write ? fill_count + 7'd1 : fill_count;

  // bank state
  always_comb begin
    bank_closed_next = bank_closed;
    if (release_bank) begin
      bank_closed_next[release_select] = 1'b0;
    end
    if (close) begin
      bank_closed_next[fill_bank] = 1'b1;
    end
  end

  assign fill_bank_next = close ? ~fill_bank : fill_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      fill_count <= '0;
      bank_closed <= '0;
      bank_count0 <= '0;
      bank_count1 <= '0;
      ready <= 1'b0;
      drop <= 1'b0;
    end else begin
      fill_bank <= fill_bank_next;
      fill_count <= close ? 7'd0 : fill_count_written;
      bank_closed <= bank_closed_next;
      if (close && !fill_bank) begin
        bank_count0 <= fill_count_written;
      end
      if (close && fill_bank) begin
        bank_count1 <= fill_count_written;
      end
      ready <= ~bank_closed_next[fill_bank_next];
      drop <= is_detection & fill_count[6];
    end
  end

  // detection write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ce <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_ce[0] <= write & ~fill_bank & ~fill_count[5];
      wr_ce[1] <= write & ~fill_bank & fill_count[5];
      wr_ce[2] <= write & fill_bank & ~fill_count[5];
      wr_ce[3] <= write & fill_bank & fill_count[5];
      if (write) begin
        wr_addr <= fill_count[4:0];
        wr_data <= det_data[45:0];
      end
    end
  end

  assign wr_we = 1'b1;

endmodule
