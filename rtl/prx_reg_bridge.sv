// Register port, core clock half of the crossing
//
// A flip of the synchronized request toggle means the reg_clk half holds a new
// request, which we capture and decode. Top registers and unmapped addresses are
// answered in the next cycle, and a channel access goes out on its side's
// request trunk as a one-cycle request bit with a new access tag, and waits for
// an answer on the return trunks that carries the same tag. The response
// register is loaded before the acknowledge toggle flips and then stays
// untouched until the next request, so the reg_clk half can sample it at any
// time after the flip.
module prx_reg_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        request_toggle,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack_toggle,
  output logic [31:0] response_data,
  output logic [11:0] top_addr,
  input  logic [31:0] top_rdata,
  output logic [3:0]  west_req,
  output logic [3:0]  east_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [1:0]  tag,
  input  logic        return_ack,
  input  logic [1:0]  return_tag,
  input  logic [31:0] return_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t     state;
  logic       request_synced;
  logic       request_seen;
  logic       request_new;
  logic       capture;
  logic [3:0] target;
  logic       channel_target;
  logic       issue;
  logic       answer;

  // Request toggle from reg_clk
  prx_sync u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_synced)
  );

  assign request_new = request_synced ^ request_seen;
  assign capture = request_new & (state == IDLE);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
    end else if (capture) begin
      request_seen <= request_synced;
    end
  end

  // Held request, loaded only when the toggle has been seen
  always_ff @(posedge clk) begin
    if (capture) begin
      cfg_we <= held_we;
      target <= held_addr[15:12];
      cfg_addr <= held_addr[11:0];
      cfg_wdata <= held_wdata;
    end
  end

  assign top_addr = cfg_addr;
  assign channel_target = (target >= 4'd1) && (target <= 4'd8);
  assign issue = !reset && state == DECODE && channel_target;
  assign answer = return_ack && return_tag == tag;

  // Access tag. Only the core reset clears it, so an answer still in flight
  // across a reset of the register port alone never matches the next access.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag <= '0;
    end else if (issue) begin
      tag <= tag + 2'd1;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      west_req <= '0;
      east_req <= '0;
      ack_toggle <= 1'b0;
    end else begin
      west_req <= '0;
      east_req <= '0;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          // Field 0 of each side's request is the channel next to the centre
          if (channel_target && target <= 4'd4) begin
            west_req <= 4'b1000 >> (target - 4'd1);
            state <= WAIT;
          end else if (channel_target) begin
            east_req <= 4'b0001 << (target - 4'd5);
            state <= WAIT;
          end else begin
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        WAIT: begin
          if (answer) begin
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response, zero for writes and unmapped addresses
  always_ff @(posedge clk) begin
    if (state == DECODE && target == 4'd0) begin
      response_data <= cfg_we ? '0 : top_rdata;
    end else if (state == DECODE && target >= 4'd9) begin
      response_data <= '0;
    end else if (state == WAIT && answer) begin
      response_data <= cfg_we ? '0 : return_rdata;
    end
  end

endmodule
