module ahb_regs #(
  parameter int               WIDTH    = 214,
  parameter logic [WIDTH-1:0] DEFAULTS = '0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             irq,

  output logic [WIDTH-1:0] staging,
  output logic             apply,
  input  logic             apply_pending,
  input  logic             apply_queued,
  output logic             status_clear,
  input  logic [31:0]      status_next,
  input  logic             core_in_reset,
  input  logic             frame_event,
  input  logic             error_event
);

  localparam logic [31:0] ID_VALUE = 32'h434D_4F54;

  localparam logic [3:0] ADDR_ID         = 4'd0;
  localparam logic [3:0] ADDR_CONTROL    = 4'd1;
  localparam logic [3:0] ADDR_INTERVAL   = 4'd2;
  localparam logic [3:0] ADDR_Q_POS      = 4'd3;
  localparam logic [3:0] ADDR_Q_VEL      = 4'd4;
  localparam logic [3:0] ADDR_R_XX       = 4'd5;
  localparam logic [3:0] ADDR_P0_POS     = 4'd6;
  localparam logic [3:0] ADDR_P0_VEL     = 4'd7;
  localparam logic [3:0] ADDR_GATE       = 4'd8;
  localparam logic [3:0] ADDR_MANAGE     = 4'd9;
  localparam logic [3:0] ADDR_INT_ENABLE = 4'd10;
  localparam logic [3:0] ADDR_INT_STATUS = 4'd11;
  localparam logic [3:0] ADDR_STATUS     = 4'd12;
  localparam logic [3:0] ADDR_R_YY       = 4'd13;
  localparam logic [3:0] ADDR_R_XY       = 4'd14;

  logic             data_write;
  logic [3:0]       data_index;
  logic             address_valid;
  logic             address_in_map;
  logic [3:0]       address_index;
  logic [WIDTH-1:0] staging_next;
  logic [1:0]       int_enable;
  logic [1:0]       int_enable_next;
  logic [1:0]       int_status;
  logic [1:0]       int_status_next;
  logic [31:0]      read_value;

  // address phase
  assign address_valid = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_in_map = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[5:2] <= ADDR_R_XY);
  assign address_index = ahb_haddr[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_index <= '0;
    end else begin
      data_write <= address_valid & ahb_hwrite & address_in_map;
      data_index <= address_index;
    end
  end

  // data phase writes
  always_comb begin
    staging_next = staging;
    int_enable_next = int_enable;
    int_status_next = int_status;
    if (data_write) begin
      case (data_index)
        ADDR_INTERVAL: staging_next[15:0] = ahb_hwdata[15:0];
        ADDR_Q_POS: staging_next[38:16] = ahb_hwdata[22:0];
        ADDR_Q_VEL: staging_next[61:39] = ahb_hwdata[22:0];
        ADDR_R_XX: staging_next[84:62] = ahb_hwdata[22:0];
        ADDR_P0_POS: staging_next[107:85] = ahb_hwdata[22:0];
        ADDR_P0_VEL: staging_next[130:108] = ahb_hwdata[22:0];
        ADDR_GATE: staging_next[154:131] = ahb_hwdata[23:0];
        ADDR_MANAGE: staging_next[166:155] = ahb_hwdata[11:0];
        ADDR_R_YY: staging_next[189:167] = ahb_hwdata[22:0];
        ADDR_R_XY: staging_next[213:190] = ahb_hwdata[23:0];
        ADDR_INT_ENABLE: int_enable_next = ahb_hwdata[1:0];
        ADDR_INT_STATUS: int_status_next = int_status & ~ahb_hwdata[1:0];
        default: ;
      endcase
    end
    // an event in the cycle of a clear sets its bit again
    int_status_next = int_status_next | {error_event, frame_event};
  end

  assign apply = data_write && (data_index == ADDR_CONTROL) && ahb_hwdata[0];
  assign status_clear = data_write && (data_index == ADDR_CONTROL) && ahb_hwdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging <= DEFAULTS;
      int_enable <= '0;
      int_status <= '0;
      irq <= 1'b0;
    end else begin
      staging <= staging_next;
      int_enable <= int_enable_next;
      int_status <= int_status_next;
      irq <= |(int_status_next & int_enable_next);
    end
  end

  // read data, taken from the state after the current data phase
  always_comb begin
    read_value = '0;
    case (address_index)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {22'd0, apply_queued, apply_pending, 8'd0};
      ADDR_INTERVAL: read_value = {16'd0, staging_next[15:0]};
      ADDR_Q_POS: read_value = {9'd0, staging_next[38:16]};
      ADDR_Q_VEL: read_value = {9'd0, staging_next[61:39]};
      ADDR_R_XX: read_value = {9'd0, staging_next[84:62]};
      ADDR_P0_POS: read_value = {9'd0, staging_next[107:85]};
      ADDR_P0_VEL: read_value = {9'd0, staging_next[130:108]};
      ADDR_GATE: read_value = {8'd0, staging_next[154:131]};
      ADDR_MANAGE: read_value = {20'd0, staging_next[166:155]};
      ADDR_INT_ENABLE: read_value = {30'd0, int_enable_next};
      ADDR_INT_STATUS: read_value = {30'd0, int_status_next};
      ADDR_STATUS: read_value = {status_next[31:24], core_in_reset, status_next[22:0]};
      ADDR_R_YY: read_value = {9'd0, staging_next[189:167]};
      ADDR_R_XY: read_value = {8'd0, staging_next[213:190]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (address_valid && !ahb_hwrite && address_in_map) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  // Zero wait states and OKAY always; both are flops so that no output is
  // driven by a constant or an input.
  (* keep *) logic ready_flop;
  (* keep *) logic response_flop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flop <= 1'b1;
      response_flop <= 1'b0;
    end else begin
      ready_flop <= 1'b1;
      response_flop <= 1'b0;
    end
  end

  assign ahb_hreadyout = ready_flop;
  assign ahb_hresp = response_flop;

endmodule
