// Centre of the top's strip, between slices 3 and 4
//
// The centre holds what the eight channels share: the reset synchronizers with
// the root and branches of the core reset, the register port and its bridge,
// the top's registers, the BIST controller, the event FIFO and the link. It
// drives the first stage of the request and BIST command trunks on both sides
// and ends the return, status, event and drop count trunks coming in from
// slices 3 (west) and 4 (east). Field 0 of a side's request and status trunk
// is the channel next to the centre.
module prx_top_centre (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Event link
  output logic        ev_valid,
  output logic [63:0] ev_data,
  input  logic        ev_ready,

  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // Reset branches to the slices
  output logic        west_branch,
  output logic        east_branch,

  // Request trunks
  output logic [3:0]  west_request,
  output logic [3:0]  east_request,
  output logic        request_we,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  output logic [1:0]  request_tag,

  // Return trunks
  input  logic        west_return_ack,
  input  logic [1:0]  west_return_tag,
  input  logic [31:0] west_return_rdata,
  input  logic        east_return_ack,
  input  logic [1:0]  east_return_tag,
  input  logic [31:0] east_return_rdata,

  // BIST command and status trunks
  output logic [13:0] command,
  input  logic [11:0] west_status,
  input  logic [11:0] east_status,

  // Event trunks
  input  logic        west_valid,
  input  logic [63:0] west_data,
  output logic        west_accept,
  input  logic        east_valid,
  input  logic [63:0] east_data,
  output logic        east_accept,

  // Drop count trunks
  input  logic [2:0]  west_drops,
  input  logic [2:0]  east_drops
);

  logic        core_reset;
  logic        register_reset;
  logic        event_reset;
  logic        bist_reset;
  logic        reg_reset;
  logic        core_reset_at_reg;
  logic        reg_reset_at_core;
  logic        port_reset;
  logic        bridge_reset;
  logic        port_reset_q;
  logic        port_reset_at_core;
  logic        request_toggle;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic [11:0] top_addr;
  logic [31:0] top_rdata;
  logic [7:0]  channel_issue;
  logic        return_ack;
  logic [1:0]  return_tag;
  logic [31:0] return_rdata;
  logic [7:0]  chan_en;
  logic        bist_busy;
  logic        bist_refused;
  logic [23:0] bist_fail_map;
  logic [23:0] fail_flags;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;
  logic        link_accept;

  // Core reset and its distribution
  prx_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  prx_reset_pipe u_reset_pipe (
    .clk(clk),
    .reset_in(core_reset),
    .west_branch(west_branch),
    .east_branch(east_branch),
    .register_reset(register_reset),
    .event_reset(event_reset),
    .bist_reset(bist_reset)
  );

  // Either reset clears both halves of the register crossing
  prx_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  prx_reset_sync u_core_reset_reg_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset_at_reg)
  );

  prx_reset_sync u_reg_reset_core_sync (
    .clk(clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset_at_core)
  );

  assign port_reset = reg_reset | core_reset_at_reg;

  // The clk half also stays in reset until it sees the reg_clk half leave its
  // own. The clk half takes a reset into reset some reg_clk cycles before the
  // reg_clk half does, so on its own a reset shorter than the minimum could
  // release the clk half while the reg_clk half still held the old request
  // toggle, which the clk half would take for a new request. With this term
  // the clk half's reset spans the reg_clk half's. Test mode, whose resets
  // bypass the synchronizers and reach both halves together, leaves it out.
  always_ff @(posedge reg_clk) begin
    port_reset_q <= port_reset;
  end

  prx_sync u_port_reset_core_sync (
    .clk(clk),
    .d(port_reset_q),
    .q(port_reset_at_core)
  );

  assign bridge_reset = register_reset | reg_reset_at_core | (port_reset_at_core & ~test_mode);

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

  // Only one access is outstanding, so the two return trunks merge by OR
  assign return_ack = west_return_ack | east_return_ack;
  assign return_tag = west_return_tag | east_return_tag;
  assign return_rdata = west_return_rdata | east_return_rdata;

  prx_reg_bridge u_reg_bridge (
    .clk(clk),
    .reset(bridge_reset),
    .core_reset(register_reset),
    .request_toggle(request_toggle),
    .held_we(held_we),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .ack_toggle(ack_toggle),
    .response_data(response_data),
    .top_addr(top_addr),
    .top_rdata(top_rdata),
    .west_req(west_request),
    .east_req(east_request),
    .cfg_we(request_we),
    .cfg_addr(request_addr),
    .cfg_wdata(request_wdata),
    .tag(request_tag),
    .return_ack(return_ack),
    .return_tag(return_tag),
    .return_rdata(return_rdata)
  );

  // Requests by channel, as they are issued
  assign channel_issue = {east_request, west_request[0], west_request[1], west_request[2], west_request[3]};

  prx_top_regs u_top_regs (
    .clk(clk),
    .reset(register_reset),
    .read_addr(top_addr),
    .read_data(top_rdata),
    .cfg_req(channel_issue),
    .cfg_we(request_we),
    .cfg_addr(request_addr),
    .write_value(request_wdata[3:0]),
    .west_drops(west_drops),
    .east_drops(east_drops),
    .link_accept(link_accept),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map),
    .chan_en(chan_en)
  );

  // Memory BIST, fail flags in channel order
  assign fail_flags = {east_status, west_status[2:0], west_status[5:3], west_status[8:6], west_status[11:9]};

  prx_mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .reset(bist_reset),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .chan_en(chan_en),
    .command(command),
    .mbist_fail(fail_flags),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .refused(bist_refused),
    .fail_map(bist_fail_map)
  );

  // Events
  prx_top_fifo u_fifo (
    .clk(clk),
    .reset(event_reset),
    .scan_en(scan_en),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_accept(west_accept),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_accept(east_accept),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  prx_event_link u_event_link (
    .clk(clk),
    .reset(event_reset),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_ready(ev_ready),
    .accepted(link_accept)
  );

endmodule
