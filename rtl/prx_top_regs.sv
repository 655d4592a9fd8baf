// Top register map, read by the register bridge
module prx_top_regs (
  input  logic            clk,
  input  logic            reset,
  input  logic [11:0]     read_addr,
  output logic [31:0]     read_data,
  input  logic [7:0]      cfg_req,
  input  logic            cfg_we,
  input  logic [11:0]     cfg_addr,
  input  logic [3:0]      write_value,
  input  logic [2:0]      west_drops,
  input  logic [2:0]      east_drops,
  input  logic            link_accept,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_fail,
  input  logic            bist_refused,
  input  logic [23:0]     bist_fail_map,
  output logic [7:0]      chan_en
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_BIST_FAIL_MAP = 12'h002;
  localparam logic [11:0] ADDR_EV_DROPS = 12'h003;
  localparam logic [11:0] ADDR_CHAN_EN = 12'h004;
  localparam logic [11:0] ADDR_EV_COUNT = 12'h005;
  localparam logic [11:0] ADDR_ADC_DELAY = 12'h006;
  localparam logic [11:0] CHANNEL_CTRL = 12'h000;
  localparam logic [11:0] CHANNEL_ADC = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h5052_5801;

  logic [7:0][3:0] adc_delay;
  logic [31:0] ev_drops;
  logic [31:0] ev_count;

  // Mirror of each channel's CTRL.chan_en, taken from writes as they are issued
  always_ff @(posedge clk) begin
    if (reset) begin
      chan_en <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (cfg_req[n] && cfg_we && cfg_addr == CHANNEL_CTRL) begin
          chan_en[n] <= write_value[0];
        end
      end
    end
  end

  // Mirror of each channel's ADC.delay, taken the same way
  always_ff @(posedge clk) begin
    if (reset) begin
      adc_delay <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (cfg_req[n] && cfg_we && cfg_addr == CHANNEL_ADC) begin
          adc_delay[n] <= write_value;
        end
      end
    end
  end

  // Dropped events, counted along each side's drop count trunk
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_drops <= '0;
    end else begin
      ev_drops <= ev_drops + 32'(west_drops) + 32'(east_drops);
    end
  end

  // Events sent on the link
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_count <= '0;
    end else if (link_accept) begin
      ev_count <= ev_count + 32'd1;
    end
  end

  // Read
  always_comb begin
    case (read_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {28'd0, bist_refused, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL_MAP: read_data = {8'd0, bist_fail_map};
      ADDR_EV_DROPS: read_data = ev_drops;
      ADDR_CHAN_EN: read_data = {24'd0, chan_en};
      ADDR_EV_COUNT: read_data = ev_count;
      ADDR_ADC_DELAY: read_data = adc_delay;
      default: read_data = '0;
    endcase
  end

endmodule
