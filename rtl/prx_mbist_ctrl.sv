// Memory BIST controller for the 24 macros of the eight channels
//
// A rising edge on bist_start runs March C- on every macro at once, first with
// the checkerboard background and then with the all-zero one, so the macros are
// left cleared. Commands leave at one per cycle and reach every channel through
// the same three register stages. After the last read we let the channels'
// compares settle, sample their fail flags into the map, send one mbist_clear
// and release the macros. A start is refused while any channel is enabled.
module prx_mbist_ctrl (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            bist_start,
  input  logic [7:0]      chan_en,
  output logic [13:0]     command,
  input  logic [23:0]     mbist_fail,
  output logic            busy,
  output logic            done,
  output logic            fail,
  output logic            refused,
  output logic [23:0]     fail_map
);

  // From the last read at the controller's output to the map sample. The
  // command needs four cycles to the outer slices and their flags four cycles
  // back, so every channel keeps 19 cycles from a read at its port to the fail
  // flag at its port.
  localparam int SETTLE_CYCLES = 28;

  // The trunk stages behind the controller's own output register, and one more
  localparam int RELEASE_CYCLES = 5;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SETTLE,
    CLEAR,
    RELEASE
  } state_t;

  typedef struct packed {
    logic en;
    logic we;
    logic re;
    logic clear;
  } control_t;

  typedef struct packed {
    logic [7:0] addr;
    logic       bg;
    logic       inv;
  } pattern_t;

  logic             start_synced;
  logic             start_level;
  logic             start_edge;
  logic             bist_clk;
  state_t           state;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       index;
  logic             phase;
  logic [4:0]       wait_count;
  logic             two_ops;
  logic             last_op;
  control_t         next_control;
  pattern_t         next_pattern;
  control_t         control;
  pattern_t         pattern;

  // Start request
  prx_sync u_start_sync (
    .clk(clk),
    .d(bist_start),
    .q(start_synced)
  );

  // A start held high through reset must first go low
  always_ff @(posedge clk) begin
    if (reset) begin
      start_level <= 1'b1;
    end else begin
      start_level <= start_synced;
    end
  end

  assign start_edge = start_synced & ~start_level;

  // Everything below runs only from a start to the end of a run
  prx_clock_gate u_gate (
    .clk(clk),
    .enable(start_edge | (state != IDLE)),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(bist_clk)
  );

  // March C- elements, one address per step:
  //   0 up (w D), 1 up (r D, w ~D), 2 up (r ~D, w D),
  //   3 down (r D, w ~D), 4 down (r ~D, w D), 5 up (r D)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = !two_ops || phase;

  // Sequencer and status
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      state <= IDLE;
      background <= 1'b0;
      element <= '0;
      index <= '0;
      phase <= 1'b0;
      wait_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      fail_map <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_edge) begin
            done <= 1'b0;
            fail <= 1'b0;
            fail_map <= '0;
            if (chan_en != 8'd0) begin
              refused <= 1'b1;
              done <= 1'b1;
            end else begin
              refused <= 1'b0;
              busy <= 1'b1;
              background <= 1'b1;
              element <= '0;
              index <= '0;
              phase <= 1'b0;
              state <= RUN;
            end
          end
        end
        RUN: begin
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'd255 && element != 3'd5) begin
              element <= element + 3'd1;
            end else if (index == 8'd255) begin
              element <= '0;
              background <= 1'b0;
              if (!background) begin
                wait_count <= 5'(SETTLE_CYCLES - 1);
                state <= SETTLE;
              end
            end
          end
        end
        SETTLE: begin
          if (wait_count == '0) begin
            fail_map <= mbist_fail;
            state <= CLEAR;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        CLEAR: begin
          busy <= 1'b0;
          done <= 1'b1;
          fail <= fail_map != '0;
          wait_count <= 5'(RELEASE_CYCLES - 1);
          state <= RELEASE;
        end
        RELEASE: begin
          if (wait_count == '0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command of the current step
  always_comb begin
    next_control = '0;
    next_pattern.addr = (element == 3'd3 || element == 3'd4) ? ~index : index;
    next_pattern.bg = background;
    next_pattern.inv = (element == 3'd2 || element == 3'd4) ^ phase;
    case (state)
      RUN: begin
        next_control.en = 1'b1;
        next_control.we = (element == 3'd0) || (two_ops && phase);
        next_control.re = (element == 3'd5) || (two_ops && !phase);
      end
      SETTLE: begin
        next_control.en = 1'b1;
      end
      CLEAR: begin
        next_control.en = 1'b1;
        next_control.clear = 1'b1;
      end
      default: begin
        next_control.en = 1'b0;
      end
    endcase
  end

  // Output register, the first stage of both command trunks
  always_ff @(posedge bist_clk) begin
    if (reset) begin
      control <= '0;
    end else begin
      control <= next_control;
    end
  end

  always_ff @(posedge bist_clk) begin
    pattern <= next_pattern;
  end

  assign command = {control, pattern};

endmodule
