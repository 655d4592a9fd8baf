// Eight-channel PAM4 trigger receiver, top level
//
// The eight partitions sit in a row along the south edge and take their
// samples straight from the ports. The strip along the north edge holds the
// reset distribution, the register port and configuration bus, the event
// pipelines, combiner and link, and the memory BIST controller.
module prx_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adc0_valid,
  input  logic [107:0] adc0_data,
  input  logic [15:0]  adc0_word_time,
  input  logic         adc0_skip,
  output logic [5:0]   adc0_phase,
  input  logic         adc1_valid,
  input  logic [107:0] adc1_data,
  input  logic [15:0]  adc1_word_time,
  input  logic         adc1_skip,
  output logic [5:0]   adc1_phase,
  input  logic         adc2_valid,
  input  logic [107:0] adc2_data,
  input  logic [15:0]  adc2_word_time,
  input  logic         adc2_skip,
  output logic [5:0]   adc2_phase,
  input  logic         adc3_valid,
  input  logic [107:0] adc3_data,
  input  logic [15:0]  adc3_word_time,
  input  logic         adc3_skip,
  output logic [5:0]   adc3_phase,
  input  logic         adc4_valid,
  input  logic [107:0] adc4_data,
  input  logic [15:0]  adc4_word_time,
  input  logic         adc4_skip,
  output logic [5:0]   adc4_phase,
  input  logic         adc5_valid,
  input  logic [107:0] adc5_data,
  input  logic [15:0]  adc5_word_time,
  input  logic         adc5_skip,
  output logic [5:0]   adc5_phase,
  input  logic         adc6_valid,
  input  logic [107:0] adc6_data,
  input  logic [15:0]  adc6_word_time,
  input  logic         adc6_skip,
  output logic [5:0]   adc6_phase,
  input  logic         adc7_valid,
  input  logic [107:0] adc7_data,
  input  logic [15:0]  adc7_word_time,
  input  logic         adc7_skip,
  output logic [5:0]   adc7_phase,
  output logic         ev_valid,
  output logic [63:0]  ev_data,
  input  logic         ev_ready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         bist_start,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  output logic         bist_done,
  output logic         bist_fail
);

  // Register stages from each channel's event output to the combiner
  localparam int EVENT_PIPE_STAGES = 2;

  logic             top_test_mode;
  logic             top_scan_en;
  logic             core_reset;
  logic             register_reset;
  logic             event_reset;
  logic             bist_reset;
  logic             reg_reset;
  logic             core_reset_at_reg;
  logic             reg_reset_at_core;
  logic             port_reset;
  logic             bridge_reset;
  logic [7:0]       channel_rst_n;
  logic             request_toggle;
  logic             held_we;
  logic [15:0]      held_addr;
  logic [31:0]      held_wdata;
  logic             ack_toggle;
  logic [31:0]      response_data;
  logic [11:0]      top_addr;
  logic [31:0]      top_rdata;
  logic [7:0]       cfg_req;
  logic             cfg_we;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_ack;
  logic [31:0]      cfg_rdata;
  logic [7:0]       channel_cfg_req;
  logic [7:0]       channel_cfg_we;
  logic [7:0][11:0] channel_cfg_addr;
  logic [7:0][31:0] channel_cfg_wdata;
  logic [7:0]       channel_cfg_ack;
  logic [7:0][31:0] channel_cfg_rdata;
  logic [7:0]       channel_ev_valid;
  logic [7:0][31:0] channel_ev_data;
  logic [7:0]       arrival_valid;
  logic [7:0][12:0] arrival_cw;
  logic [7:0][9:0]  arrival_time;
  logic [7:0]       drop;
  logic             head_valid;
  logic [63:0]      head_data;
  logic             head_pop;
  logic             link_accept;
  logic [7:0]       chan_en;
  logic [7:0][3:0]  adc_delay;
  logic [7:0]       mbist_en;
  logic [7:0]       mbist_we;
  logic [7:0]       mbist_re;
  logic [7:0][7:0]  mbist_addr;
  logic [7:0]       mbist_bg;
  logic [7:0]       mbist_inv;
  logic [7:0][2:0]  mbist_sel;
  logic [7:0]       mbist_clear;
  logic [7:0][2:0]  mbist_fail;
  logic             bist_busy;
  logic             bist_refused;
  logic [23:0]      bist_fail_map;
  logic [7:0]       channel_scan_en;
  logic [7:0][3:0]  channel_scan_in;
  logic [7:0][3:0]  channel_scan_out;

  // Test access
  prx_test_access u_test_access (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .top_test_mode(top_test_mode),
    .top_scan_en(top_scan_en),
    .channel_scan_en(channel_scan_en),
    .channel_scan_in(channel_scan_in),
    .channel_scan_out(channel_scan_out)
  );

  // Core reset and its distribution
  prx_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(top_test_mode),
    .reset(core_reset)
  );

  prx_reset_pipe u_reset_pipe (
    .clk(clk),
    .reset_in(core_reset),
    .channel_rst_n(channel_rst_n),
    .register_reset(register_reset),
    .event_reset(event_reset),
    .bist_reset(bist_reset)
  );

  // Either reset clears both halves of the register crossing
  prx_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(top_test_mode),
    .reset(reg_reset)
  );

  prx_reset_sync u_core_reset_reg_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(top_test_mode),
    .reset(core_reset_at_reg)
  );

  prx_reset_sync u_reg_reset_core_sync (
    .clk(clk),
    .rst_n(reg_rst_n),
    .test_mode(top_test_mode),
    .reset(reg_reset_at_core)
  );

  assign port_reset = reg_reset | core_reset_at_reg;
  assign bridge_reset = register_reset | reg_reset_at_core;

  // Register port and crossing
  prx_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reset(port_reset),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request_toggle(request_toggle),
    .held_we(held_we),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .response_data(response_data)
  );

  prx_reg_bridge u_reg_bridge (
    .clk(clk),
    .reset(bridge_reset),
    .request_toggle(request_toggle),
    .held_we(held_we),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .response_data(response_data),
    .top_addr(top_addr),
    .top_rdata(top_rdata),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  prx_cfg_bus u_cfg_bus (
    .clk(clk),
    .reset(register_reset),
    .req(cfg_req),
    .we(cfg_we),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata),
    .channel_req(channel_cfg_req),
    .channel_we(channel_cfg_we),
    .channel_addr(channel_cfg_addr),
    .channel_wdata(channel_cfg_wdata),
    .channel_ack(channel_cfg_ack),
    .channel_rdata(channel_cfg_rdata)
  );

  prx_top_regs u_top_regs (
    .clk(clk),
    .reset(register_reset),
    .read_addr(top_addr),
    .read_data(top_rdata),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .write_value(cfg_wdata[3:0]),
    .drop(drop),
    .link_accept(link_accept),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map),
    .chan_en(chan_en),
    .adc_delay(adc_delay)
  );

  // Event pipelines, cw_num[12:0] and time of each channel's event word
  for (genvar n = 0; n < 8; n++) begin : g_event
    prx_event_pipe #(
      .STAGES(EVENT_PIPE_STAGES)
    ) u_pipe (
      .clk(clk),
      .reset(event_reset),
      .in_valid(channel_ev_valid[n]),
      .in_cw(channel_ev_data[n][30:18]),
      .in_time(channel_ev_data[n][17:8]),
      .out_valid(arrival_valid[n]),
      .out_cw(arrival_cw[n]),
      .out_time(arrival_time[n])
    );
  end

  prx_combiner #(
    .PIPE_STAGES(EVENT_PIPE_STAGES)
  ) u_combiner (
    .clk(clk),
    .reset(event_reset),
    .scan_en(top_scan_en),
    .adc_delay(adc_delay),
    .arrival_valid(arrival_valid),
    .arrival_cw(arrival_cw),
    .arrival_time(arrival_time),
    .drop(drop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  prx_event_link u_event_link (
    .clk(clk),
    .reset(event_reset),
    .scan_en(top_scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready),
    .accepted(link_accept)
  );

  // Memory BIST
  prx_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .reset(bist_reset),
    .scan_en(top_scan_en),
    .bist_start(bist_start),
    .chan_en(chan_en),
    .mbist_en(mbist_en),
    .mbist_we(mbist_we),
    .mbist_re(mbist_re),
    .mbist_addr(mbist_addr),
    .mbist_bg(mbist_bg),
    .mbist_inv(mbist_inv),
    .mbist_sel(mbist_sel),
    .mbist_clear(mbist_clear),
    .mbist_fail(mbist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .refused(bist_refused),
    .fail_map(bist_fail_map)
  );

  // Partitions, west to east
  prx_channel u_channel_0 (
    .clk(clk),
    .rst_n(channel_rst_n[0]),
    .adc_valid(adc0_valid),
    .adc_data(adc0_data),
    .adc_word_time(adc0_word_time),
    .adc_skip(adc0_skip),
    .adc_phase(adc0_phase),
    .ev_valid(channel_ev_valid[0]),
    .ev_data(channel_ev_data[0]),
    .cfg_req(channel_cfg_req[0]),
    .cfg_we(channel_cfg_we[0]),
    .cfg_addr(channel_cfg_addr[0]),
    .cfg_wdata(channel_cfg_wdata[0]),
    .cfg_ack(channel_cfg_ack[0]),
    .cfg_rdata(channel_cfg_rdata[0]),
    .mbist_en(mbist_en[0]),
    .mbist_we(mbist_we[0]),
    .mbist_re(mbist_re[0]),
    .mbist_addr(mbist_addr[0]),
    .mbist_bg(mbist_bg[0]),
    .mbist_inv(mbist_inv[0]),
    .mbist_sel(mbist_sel[0]),
    .mbist_clear(mbist_clear[0]),
    .mbist_fail(mbist_fail[0]),
    .scan_en(channel_scan_en[0]),
    .scan_in(channel_scan_in[0]),
    .scan_out(channel_scan_out[0])
  );

  prx_channel u_channel_1 (
    .clk(clk),
    .rst_n(channel_rst_n[1]),
    .adc_valid(adc1_valid),
    .adc_data(adc1_data),
    .adc_word_time(adc1_word_time),
    .adc_skip(adc1_skip),
    .adc_phase(adc1_phase),
    .ev_valid(channel_ev_valid[1]),
    .ev_data(channel_ev_data[1]),
    .cfg_req(channel_cfg_req[1]),
    .cfg_we(channel_cfg_we[1]),
    .cfg_addr(channel_cfg_addr[1]),
    .cfg_wdata(channel_cfg_wdata[1]),
    .cfg_ack(channel_cfg_ack[1]),
    .cfg_rdata(channel_cfg_rdata[1]),
    .mbist_en(mbist_en[1]),
    .mbist_we(mbist_we[1]),
    .mbist_re(mbist_re[1]),
    .mbist_addr(mbist_addr[1]),
    .mbist_bg(mbist_bg[1]),
    .mbist_inv(mbist_inv[1]),
    .mbist_sel(mbist_sel[1]),
    .mbist_clear(mbist_clear[1]),
    .mbist_fail(mbist_fail[1]),
    .scan_en(channel_scan_en[1]),
    .scan_in(channel_scan_in[1]),
    .scan_out(channel_scan_out[1])
  );

  prx_channel u_channel_2 (
    .clk(clk),
    .rst_n(channel_rst_n[2]),
    .adc_valid(adc2_valid),
    .adc_data(adc2_data),
    .adc_word_time(adc2_word_time),
    .adc_skip(adc2_skip),
    .adc_phase(adc2_phase),
    .ev_valid(channel_ev_valid[2]),
    .ev_data(channel_ev_data[2]),
    .cfg_req(channel_cfg_req[2]),
    .cfg_we(channel_cfg_we[2]),
    .cfg_addr(channel_cfg_addr[2]),
    .cfg_wdata(channel_cfg_wdata[2]),
    .cfg_ack(channel_cfg_ack[2]),
    .cfg_rdata(channel_cfg_rdata[2]),
    .mbist_en(mbist_en[2]),
    .mbist_we(mbist_we[2]),
    .mbist_re(mbist_re[2]),
    .mbist_addr(mbist_addr[2]),
    .mbist_bg(mbist_bg[2]),
    .mbist_inv(mbist_inv[2]),
    .mbist_sel(mbist_sel[2]),
    .mbist_clear(mbist_clear[2]),
    .mbist_fail(mbist_fail[2]),
    .scan_en(channel_scan_en[2]),
    .scan_in(channel_scan_in[2]),
    .scan_out(channel_scan_out[2])
  );

  prx_channel u_channel_3 (
    .clk(clk),
    .rst_n(channel_rst_n[3]),
    .adc_valid(adc3_valid),
    .adc_data(adc3_data),
    .adc_word_time(adc3_word_time),
    .adc_skip(adc3_skip),
    .adc_phase(adc3_phase),
    .ev_valid(channel_ev_valid[3]),
    .ev_data(channel_ev_data[3]),
    .cfg_req(channel_cfg_req[3]),
    .cfg_we(channel_cfg_we[3]),
    .cfg_addr(channel_cfg_addr[3]),
    .cfg_wdata(channel_cfg_wdata[3]),
    .cfg_ack(channel_cfg_ack[3]),
    .cfg_rdata(channel_cfg_rdata[3]),
    .mbist_en(mbist_en[3]),
    .mbist_we(mbist_we[3]),
    .mbist_re(mbist_re[3]),
    .mbist_addr(mbist_addr[3]),
    .mbist_bg(mbist_bg[3]),
    .mbist_inv(mbist_inv[3]),
    .mbist_sel(mbist_sel[3]),
    .mbist_clear(mbist_clear[3]),
    .mbist_fail(mbist_fail[3]),
    .scan_en(channel_scan_en[3]),
    .scan_in(channel_scan_in[3]),
    .scan_out(channel_scan_out[3])
  );

  prx_channel u_channel_4 (
    .clk(clk),
    .rst_n(channel_rst_n[4]),
    .adc_valid(adc4_valid),
    .adc_data(adc4_data),
    .adc_word_time(adc4_word_time),
    .adc_skip(adc4_skip),
    .adc_phase(adc4_phase),
    .ev_valid(channel_ev_valid[4]),
    .ev_data(channel_ev_data[4]),
    .cfg_req(channel_cfg_req[4]),
    .cfg_we(channel_cfg_we[4]),
    .cfg_addr(channel_cfg_addr[4]),
    .cfg_wdata(channel_cfg_wdata[4]),
    .cfg_ack(channel_cfg_ack[4]),
    .cfg_rdata(channel_cfg_rdata[4]),
    .mbist_en(mbist_en[4]),
    .mbist_we(mbist_we[4]),
    .mbist_re(mbist_re[4]),
    .mbist_addr(mbist_addr[4]),
    .mbist_bg(mbist_bg[4]),
    .mbist_inv(mbist_inv[4]),
    .mbist_sel(mbist_sel[4]),
    .mbist_clear(mbist_clear[4]),
    .mbist_fail(mbist_fail[4]),
    .scan_en(channel_scan_en[4]),
    .scan_in(channel_scan_in[4]),
    .scan_out(channel_scan_out[4])
  );

  prx_channel u_channel_5 (
    .clk(clk),
    .rst_n(channel_rst_n[5]),
    .adc_valid(adc5_valid),
    .adc_data(adc5_data),
    .adc_word_time(adc5_word_time),
    .adc_skip(adc5_skip),
    .adc_phase(adc5_phase),
    .ev_valid(channel_ev_valid[5]),
    .ev_data(channel_ev_data[5]),
    .cfg_req(channel_cfg_req[5]),
    .cfg_we(channel_cfg_we[5]),
    .cfg_addr(channel_cfg_addr[5]),
    .cfg_wdata(channel_cfg_wdata[5]),
    .cfg_ack(channel_cfg_ack[5]),
    .cfg_rdata(channel_cfg_rdata[5]),
    .mbist_en(mbist_en[5]),
    .mbist_we(mbist_we[5]),
    .mbist_re(mbist_re[5]),
    .mbist_addr(mbist_addr[5]),
    .mbist_bg(mbist_bg[5]),
    .mbist_inv(mbist_inv[5]),
    .mbist_sel(mbist_sel[5]),
    .mbist_clear(mbist_clear[5]),
    .mbist_fail(mbist_fail[5]),
    .scan_en(channel_scan_en[5]),
    .scan_in(channel_scan_in[5]),
    .scan_out(channel_scan_out[5])
  );

  prx_channel u_channel_6 (
    .clk(clk),
    .rst_n(channel_rst_n[6]),
    .adc_valid(adc6_valid),
    .adc_data(adc6_data),
    .adc_word_time(adc6_word_time),
    .adc_skip(adc6_skip),
    .adc_phase(adc6_phase),
    .ev_valid(channel_ev_valid[6]),
    .ev_data(channel_ev_data[6]),
    .cfg_req(channel_cfg_req[6]),
    .cfg_we(channel_cfg_we[6]),
    .cfg_addr(channel_cfg_addr[6]),
    .cfg_wdata(channel_cfg_wdata[6]),
    .cfg_ack(channel_cfg_ack[6]),
    .cfg_rdata(channel_cfg_rdata[6]),
    .mbist_en(mbist_en[6]),
    .mbist_we(mbist_we[6]),
    .mbist_re(mbist_re[6]),
    .mbist_addr(mbist_addr[6]),
    .mbist_bg(mbist_bg[6]),
    .mbist_inv(mbist_inv[6]),
    .mbist_sel(mbist_sel[6]),
    .mbist_clear(mbist_clear[6]),
    .mbist_fail(mbist_fail[6]),
    .scan_en(channel_scan_en[6]),
    .scan_in(channel_scan_in[6]),
    .scan_out(channel_scan_out[6])
  );

  prx_channel u_channel_7 (
    .clk(clk),
    .rst_n(channel_rst_n[7]),
    .adc_valid(adc7_valid),
    .adc_data(adc7_data),
    .adc_word_time(adc7_word_time),
    .adc_skip(adc7_skip),
    .adc_phase(adc7_phase),
    .ev_valid(channel_ev_valid[7]),
    .ev_data(channel_ev_data[7]),
    .cfg_req(channel_cfg_req[7]),
    .cfg_we(channel_cfg_we[7]),
    .cfg_addr(channel_cfg_addr[7]),
    .cfg_wdata(channel_cfg_wdata[7]),
    .cfg_ack(channel_cfg_ack[7]),
    .cfg_rdata(channel_cfg_rdata[7]),
    .mbist_en(mbist_en[7]),
    .mbist_we(mbist_we[7]),
    .mbist_re(mbist_re[7]),
    .mbist_addr(mbist_addr[7]),
    .mbist_bg(mbist_bg[7]),
    .mbist_inv(mbist_inv[7]),
    .mbist_sel(mbist_sel[7]),
    .mbist_clear(mbist_clear[7]),
    .mbist_fail(mbist_fail[7]),
    .scan_en(channel_scan_en[7]),
    .scan_in(channel_scan_in[7]),
    .scan_out(channel_scan_out[7])
  );

endmodule
