// Functional reference model of the Eeklo-PRX top.
// Eight channel models take the samples straight from the ports. The event path is cycle-exact:
// each event is stamped in its arrival cycle, waits in its slice's two-entry buffer and moves
// inward one trunk stage per slice, and the centre takes one word a cycle from the two inner
// stages into a 24-word FIFO ahead of the link register. Every word that enters the FIFO is also
// put on expected_events for the testbench. Register accesses are served in order and reach a
// channel on the design's cycle, but their answers, the top registers and BIST are not cycle-exact.

// Blocking assignments in the edge procedures read the old state, and the scan ports are unused.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module prx_top_model #(
  parameter int STAMP_ORIGIN = 0,
  parameter int EVENT_PIPE_DEPTH = 2
) (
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

  localparam int CHANNELS = 8;
  localparam int CHANNEL_LATENCY = 12;
  localparam int FIFO_DEPTH = 24;
  localparam logic [31:0] TOP_ID = 32'h5052_5801;

  // Words the design must send, in order, and the events it must drop
  logic [63:0] expected_events[$];
  int          expected_drops;

  // Channel ports
  logic         adc_valid[CHANNELS];
  logic [107:0] adc_data[CHANNELS];
  logic [15:0]  adc_word_time[CHANNELS];
  logic         adc_skip[CHANNELS];
  logic [5:0]   adc_phase[CHANNELS];
  logic         ch_ev_valid[CHANNELS];
  logic [31:0]  ch_ev_data[CHANNELS];
  logic         ch_cfg_req[CHANNELS];
  logic         ch_cfg_we;
  logic [11:0]  ch_cfg_addr;
  logic [31:0]  ch_cfg_wdata;
  logic         ch_cfg_ack[CHANNELS];
  logic [31:0]  ch_cfg_rdata[CHANNELS];
  logic [2:0]   ch_mbist_fail[CHANNELS];
  logic         ch_rst_n;
  logic         mbist_en;
  logic         mbist_we;
  logic         mbist_re;
  logic [7:0]   mbist_addr;
  logic         mbist_bg;
  logic         mbist_inv;
  logic         mbist_clear;

  assign adc_valid[0] = adc0_valid;
  assign adc_valid[1] = adc1_valid;
  assign adc_valid[2] = adc2_valid;
  assign adc_valid[3] = adc3_valid;
  assign adc_valid[4] = adc4_valid;
  assign adc_valid[5] = adc5_valid;
  assign adc_valid[6] = adc6_valid;
  assign adc_valid[7] = adc7_valid;
  assign adc_data[0] = adc0_data;
  assign adc_data[1] = adc1_data;
  assign adc_data[2] = adc2_data;
  assign adc_data[3] = adc3_data;
  assign adc_data[4] = adc4_data;
  assign adc_data[5] = adc5_data;
  assign adc_data[6] = adc6_data;
  assign adc_data[7] = adc7_data;
  assign adc_word_time[0] = adc0_word_time;
  assign adc_word_time[1] = adc1_word_time;
  assign adc_word_time[2] = adc2_word_time;
  assign adc_word_time[3] = adc3_word_time;
  assign adc_word_time[4] = adc4_word_time;
  assign adc_word_time[5] = adc5_word_time;
  assign adc_word_time[6] = adc6_word_time;
  assign adc_word_time[7] = adc7_word_time;
  assign adc_skip[0] = adc0_skip;
  assign adc_skip[1] = adc1_skip;
  assign adc_skip[2] = adc2_skip;
  assign adc_skip[3] = adc3_skip;
  assign adc_skip[4] = adc4_skip;
  assign adc_skip[5] = adc5_skip;
  assign adc_skip[6] = adc6_skip;
  assign adc_skip[7] = adc7_skip;
  assign adc0_phase = adc_phase[0];
  assign adc1_phase = adc_phase[1];
  assign adc2_phase = adc_phase[2];
  assign adc3_phase = adc_phase[3];
  assign adc4_phase = adc_phase[4];
  assign adc5_phase = adc_phase[5];
  assign adc6_phase = adc_phase[6];
  assign adc7_phase = adc_phase[7];
  assign scan_out = '0;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    prx_channel_model u_channel (
      .clk           (clk),
      .rst_n         (ch_rst_n),
      .adc_valid     (adc_valid[n]),
      .adc_data      (adc_data[n]),
      .adc_word_time (adc_word_time[n]),
      .adc_skip      (adc_skip[n]),
      .adc_phase     (adc_phase[n]),
      .ev_valid      (ch_ev_valid[n]),
      .ev_data       (ch_ev_data[n]),
      .cfg_req       (ch_cfg_req[n]),
      .cfg_we        (ch_cfg_we),
      .cfg_addr      (ch_cfg_addr),
      .cfg_wdata     (ch_cfg_wdata),
      .cfg_ack       (ch_cfg_ack[n]),
      .cfg_rdata     (ch_cfg_rdata[n]),
      .mbist_en      (mbist_en),
      .mbist_we      (mbist_we),
      .mbist_re      (mbist_re),
      .mbist_addr    (mbist_addr),
      .mbist_bg      (mbist_bg),
      .mbist_inv     (mbist_inv),
      .mbist_sel     (3'b111),
      .mbist_clear   (mbist_clear),
      .mbist_fail    (ch_mbist_fail[n])
    );
  end

  // Core reset synchronizer and distribution
  logic [1:0] core_sync;
  logic [2:0] core_pipe;
  logic       core_rst;
  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
    core_pipe <= {core_pipe[1:0], test_mode ? rst_n : core_sync[1]};
  end
  assign core_rst = test_mode ? ~rst_n : ~core_sync[1];
  assign ch_rst_n = core_pipe[2];

  // Register clock reset synchronizer
  logic [1:0] reg_sync;
  logic       reg_rst;
  always @(posedge reg_clk)
    reg_sync <= {reg_sync[0], reg_rst_n};
  assign reg_rst = test_mode ? ~reg_rst_n : ~reg_sync[1];

  // Register port, register clock half
  logic        host_toggle;
  logic        done_toggle;
  logic        done_seen;
  logic        host_busy;
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] done_rdata;

  always @(posedge reg_clk) begin
    if (reg_rst || core_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      host_busy <= 1'b0;
      done_seen <= done_toggle;
    end else if (reg_ack) begin
      if (!reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end else if (host_busy) begin
      if (done_toggle != done_seen) begin
        done_seen <= done_toggle;
        host_busy <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= host_we ? 32'd0 : done_rdata;
      end
    end else if (reg_req) begin
      host_we <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
      host_busy <= 1'b1;
      host_toggle <= ~host_toggle;
    end
  end

  // Top registers and counters
  logic        bist_busy;
  logic        bist_refused;
  logic [23:0] bist_fail_map;
  logic [7:0]  chan_en_mirror;
  logic [31:0] adc_delay_mirror;
  int          ev_drops;
  int          ev_count;

  function automatic logic [31:0] top_register(input logic [11:0] addr);
    case (addr)
      12'h000: return TOP_ID;
      12'h001: return {28'd0, bist_refused, bist_fail, bist_done, bist_busy};
      12'h002: return {8'd0, bist_fail_map};
      12'h003: return ev_drops;
      12'h004: return {24'd0, chan_en_mirror};
      12'h005: return ev_count;
      12'h006: return adc_delay_mirror;
      default: return '0;
    endcase
  endfunction

  // Register port, core clock half. A channel request reaches its channel on the design's cycle,
  // after the two synchronizer flops, the centre's stage and one stage per slice out.
  logic host_seen;
  logic access_wait;
  int   access_channel;
  int   request_delay;

  function automatic int request_cycles(input int channel);
    return 3 + ((channel < CHANNELS / 2) ? CHANNELS / 2 - channel : channel - CHANNELS / 2 + 1);
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < CHANNELS; n++)
      ch_cfg_req[n] <= 1'b0;
    if (!core_rst && request_delay > 0) begin
      if (request_delay == 1)
        ch_cfg_req[access_channel] <= 1'b1;
      request_delay <= request_delay - 1;
    end
    if (core_rst) begin
      host_seen <= host_toggle;
      access_wait <= 1'b0;
      request_delay <= 0;
    end else if (access_wait) begin
      if (ch_cfg_ack[access_channel]) begin
        done_rdata <= ch_cfg_rdata[access_channel];
        done_toggle <= ~done_toggle;
        access_wait <= 1'b0;
      end
    end else if (host_toggle != host_seen && !reg_rst) begin
      host_seen <= host_toggle;
      if (host_addr[15:12] == 4'd0) begin
        done_rdata <= host_we ? 32'd0 : top_register(host_addr[11:0]);
        done_toggle <= ~done_toggle;
      end else if (host_addr[15:12] <= 4'd8) begin
        access_channel <= int'(host_addr[15:12]) - 1;
        request_delay <= request_cycles(int'(host_addr[15:12]) - 1);
        ch_cfg_we <= host_we;
        ch_cfg_addr <= host_addr[11:0];
        ch_cfg_wdata <= host_wdata;
        access_wait <= 1'b1;
        if (host_we && host_addr[11:0] == 12'h000)
          chan_en_mirror[int'(host_addr[15:12]) - 1] <= host_wdata[0];
        if (host_we && host_addr[11:0] == 12'h008)
          adc_delay_mirror[4 * (int'(host_addr[15:12]) - 1) +: 4] <= host_wdata[3:0];
      end else begin
        done_rdata <= 32'd0;
        done_toggle <= ~done_toggle;
      end
    end
    if (core_rst) begin
      chan_en_mirror <= '0;
      adc_delay_mirror <= '0;
    end
  end

  // Event path: stamps and buffers in the slices, trunk stages, centre FIFO and link
  localparam int BUFFER_DEPTH = 2;
  localparam int WEST_INNER = CHANNELS / 2 - 1;
  localparam int EAST_INNER = CHANNELS / 2;

  // Next slice further from the centre on the same side, -1 at the outer ends
  function automatic int upstream_of(input int channel);
    if (channel == 0 || channel == CHANNELS - 1)
      return -1;
    return (channel <= WEST_INNER) ? channel - 1 : channel + 1;
  endfunction

  // The stamp is the value with the event's 10-bit grid time as its low bits that lies nearest
  // the estimate from the arrival cycle, within -512 to 511 of it.
  function automatic logic [47:0] stamp_of(input logic [9:0] time_low, input longint arrival,
                                           input int adc_delay);
    logic [47:0] estimate;
    int          distance;
    estimate = 48'(18 * (arrival - longint'(CHANNEL_LATENCY) - longint'(EVENT_PIPE_DEPTH)
                         - longint'(adc_delay)));
    distance = int'(time_low) - int'(estimate[9:0]);
    if (distance >= 512)
      distance = distance - 1024;
    else if (distance < -512)
      distance = distance + 1024;
    return estimate + 48'(distance);
  endfunction

  longint      cycle_counter;
  logic        pipe_valid[EVENT_PIPE_DEPTH][CHANNELS];
  logic [31:0] pipe_event[EVENT_PIPE_DEPTH][CHANNELS];
  logic [63:0] buffer[CHANNELS][$];
  logic        trunk_valid[CHANNELS];
  logic [63:0] trunk_word[CHANNELS];
  logic        local_first[CHANNELS];
  logic        west_first;
  logic [63:0] fifo[$];

  // Every decision below reads the state from the start of the cycle (the copies taken first),
  // and every update lands at this edge.
  always @(posedge clk) begin
    longint      arrival;
    int          fill;
    int          stored[CHANNELS];
    logic        held[CHANNELS];
    logic        taken[CHANNELS];
    logic        loaded[CHANNELS];
    logic [63:0] load_word[CHANNELS];
    logic [31:0] event_word;
    int          take;
    int          upstream;

    // A core reset clears the buffers, stages, FIFO and link, so the words still owed go with
    // them. This also drops any word that a start from an arbitrary state put on the queue
    // before the reset acted.
    if (core_rst) begin
      expected_events.delete();
      expected_drops = 0;
      cycle_counter = 0;
      for (int s = 0; s < EVENT_PIPE_DEPTH; s++)
        for (int n = 0; n < CHANNELS; n++)
          pipe_valid[s][n] = 1'b0;
      for (int n = 0; n < CHANNELS; n++) begin
        buffer[n].delete();
        trunk_valid[n] = 1'b0;
        local_first[n] = 1'b1;
      end
      west_first = 1'b1;
      fifo.delete();
      ev_drops = 0;
      ev_count = 0;
      ev_valid <= 1'b0;
      ev_data <= '0;
    end else begin
      // State at the start of the cycle
      fill = fifo.size();
      for (int n = 0; n < CHANNELS; n++) begin
        stored[n] = buffer[n].size();
        held[n] = trunk_valid[n];
        taken[n] = 1'b0;
        loaded[n] = 1'b0;
      end

      // Link register
      if (ev_valid && ev_ready)
        ev_count = ev_count + 1;
      if (!ev_valid || ev_ready) begin
        if (fill > 0) begin
          ev_valid <= 1'b1;
          ev_data <= fifo.pop_front();
        end else begin
          ev_valid <= 1'b0;
        end
      end

      // Centre take into the FIFO
      take = -1;
      if (fill < FIFO_DEPTH) begin
        if (held[WEST_INNER] && (west_first || !held[EAST_INNER]))
          take = WEST_INNER;
        else if (held[EAST_INNER])
          take = EAST_INNER;
      end
      if (take >= 0) begin
        fifo.push_back(trunk_word[take]);
        expected_events.push_back(trunk_word[take]);
        taken[take] = 1'b1;
        west_first = (take == EAST_INNER);
      end

      // Trunk stages, each loading only when empty
      for (int n = 0; n < CHANNELS; n++) begin
        upstream = upstream_of(n);
        if (!held[n]) begin
          if (stored[n] > 0 && (upstream < 0 || !held[upstream] || local_first[n])) begin
            loaded[n] = 1'b1;
            load_word[n] = buffer[n].pop_front();
            local_first[n] = 1'b0;
          end else if (upstream >= 0 && held[upstream]) begin
            loaded[n] = 1'b1;
            load_word[n] = trunk_word[upstream];
            taken[upstream] = 1'b1;
            local_first[n] = 1'b1;
          end
        end
      end
      for (int n = 0; n < CHANNELS; n++) begin
        if (taken[n])
          trunk_valid[n] = 1'b0;
        if (loaded[n]) begin
          trunk_valid[n] = 1'b1;
          trunk_word[n] = load_word[n];
        end
      end

      // Arrival: stamp, then the buffer, which drops when it held two words at the start
      arrival = cycle_counter + longint'(STAMP_ORIGIN);
      for (int n = 0; n < CHANNELS; n++) begin
        if (!pipe_valid[EVENT_PIPE_DEPTH - 1][n])
          continue;
        if (stored[n] >= BUFFER_DEPTH) begin
          ev_drops = ev_drops + 1;
          expected_drops = expected_drops + 1;
        end else begin
          event_word = pipe_event[EVENT_PIPE_DEPTH - 1][n];
          buffer[n].push_back({3'(n), event_word[30:18],
                               stamp_of(event_word[17:8], arrival,
                                        int'(adc_delay_mirror[4 * n +: 4]))});
        end
      end

      // Event pipe
      for (int s = EVENT_PIPE_DEPTH - 1; s > 0; s--) begin
        for (int n = 0; n < CHANNELS; n++) begin
          pipe_valid[s][n] = pipe_valid[s - 1][n];
          pipe_event[s][n] = pipe_event[s - 1][n];
        end
      end
      for (int n = 0; n < CHANNELS; n++) begin
        pipe_valid[0][n] = ch_ev_valid[n];
        pipe_event[0][n] = ch_ev_data[n];
      end
      cycle_counter = cycle_counter + 1;
    end
  end

  // BIST sequencer
  logic [1:0] start_sync;
  logic       start_seen;
  int         bist_step;
  int         bist_wait;
  logic       bist_running;

  // March C- element of a step: 0 up(w D), 1 up(r D, w ~D), 2 up(r ~D, w D),
  // 3 down(r D, w ~D), 4 down(r ~D, w D), 5 up(r D); 1536 command cycles per background
  task automatic march_command(input int step, output logic we, output logic re,
                               output logic inv, output logic [7:0] addr);
    int element;
    int offset;
    int index;
    we = 1'b0;
    re = 1'b0;
    inv = 1'b0;
    addr = '0;
    if (step < 256) begin
      we = 1'b1;
      addr = 8'(step);
    end else if (step < 256 + 4 * 512) begin
      element = 1 + (step - 256) / 512;
      offset = (step - 256) % 512;
      index = offset / 2;
      addr = (element >= 3) ? 8'(255 - index) : 8'(index);
      if (offset % 2 == 0) begin
        re = 1'b1;
        inv = (element == 2 || element == 4);
      end else begin
        we = 1'b1;
        inv = (element == 1 || element == 3);
      end
    end else begin
      re = 1'b1;
      addr = 8'(step - 256 - 4 * 512);
    end
  endtask

  localparam int MARCH_STEPS = 256 + 4 * 512 + 256;

  always @(posedge clk) begin
    logic we;
    logic re;
    logic inv;
    logic [7:0] addr;
    logic [23:0] map;

    start_sync <= {start_sync[0], bist_start};
    mbist_we <= 1'b0;
    mbist_re <= 1'b0;
    mbist_clear <= 1'b0;
    if (core_rst) begin
      start_seen <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_refused <= 1'b0;
      bist_fail_map <= '0;
      bist_running <= 1'b0;
      mbist_en <= 1'b0;
      mbist_bg <= 1'b1;
      mbist_inv <= 1'b0;
      mbist_addr <= '0;
    end else begin
      start_seen <= start_sync[1];
      if (start_sync[1] && !start_seen && !bist_running) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_refused <= 1'b0;
        if (chan_en_mirror != '0) begin
          bist_done <= 1'b1;
          bist_refused <= 1'b1;
        end else begin
          bist_busy <= 1'b1;
          bist_running <= 1'b1;
          bist_step <= 0;
          bist_wait <= 0;
          mbist_en <= 1'b1;
          mbist_bg <= 1'b1;
        end
      end else if (bist_running) begin
        if (bist_step < 2 * MARCH_STEPS) begin
          march_command(bist_step % MARCH_STEPS, we, re, inv, addr);
          mbist_bg <= (bist_step < MARCH_STEPS);
          mbist_we <= we;
          mbist_re <= re;
          mbist_inv <= inv;
          mbist_addr <= addr;
          bist_step <= bist_step + 1;
        end else if (bist_wait < 4) begin
          bist_wait <= bist_wait + 1;
        end else if (bist_wait == 4) begin
          for (int n = 0; n < CHANNELS; n++)
            map[3 * n +: 3] = ch_mbist_fail[n];
          bist_fail_map <= map;
          bist_fail <= (map != '0);
          bist_done <= 1'b1;
          mbist_clear <= 1'b1;
          bist_wait <= bist_wait + 1;
        end else begin
          mbist_en <= 1'b0;
          bist_busy <= 1'b0;
          bist_running <= 1'b0;
        end
      end
    end
  end

  initial begin
    host_toggle = 1'b0;
    done_toggle = 1'b0;
    host_seen = 1'b0;
    done_seen = 1'b0;
    chan_en_mirror = '0;
    adc_delay_mirror = '0;
    ch_cfg_we = 1'b0;
    ch_cfg_addr = '0;
    ch_cfg_wdata = '0;
    access_channel = 0;
    request_delay = 0;
  end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
