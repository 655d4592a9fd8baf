// Channel registers behind the configuration port
// A request is registered, decoded in the next cycle and answered with cfg_ack one cycle later,
// so registers ack exactly two cycles after cfg_req and writes act at the end of the decode
// cycle. Error log reads reach the SRAM three cycles after cfg_req and history reads four, which
// lines the read up with the entries and codewords in flight, and they ack two cycles later.
module prx_cfg_regs #(
  parameter int FFE_TAPS = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             mbist_en,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [11:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,
  output logic             chan_en,
  output logic             cdr_en,
  output logic             adapt_en,
  output logic             prbs_sel,
  output logic             prbs_change,
  output logic             line_invert,
  output logic             log_clear,
  output logic             count_clear,
  output logic [7:0]       threshold,
  output logic [7:0]       slicer_level,
  output logic [4:0]       kp_shift,
  output logic [4:0]       ki_shift,
  output logic [15:0]      phase_init,
  output logic [3:0]       adc_delay,
  output logic [3:0]       lms_step,
  output logic [7:0]       lms_mask,
  output logic [7:0]       log_post,
  output logic             coef_write,
  output logic [2:0]       coef_select,
  output logic             h1_write,
  output logic [7:0]       coef_value,
  input  logic [55:0]      coef_used,
  input  logic [7:0]       h1_used,
  input  logic [15:0]      phase,
  input  logic [23:0]      freq,
  input  logic [15:0]      trim,
  input  logic [5:0]       adc_phase,
  input  logic             locked,
  input  logic             log_frozen,
  input  logic [7:0]       write_pointer,
  input  logic [16:0]      codeword_count,
  input  logic [2:0]       errored_symbols,
  input  logic             event_sent,
  input  logic             slip_pulse,
  input  logic [4:0]       unchecked_symbols,
  input  logic             log_dropped,
  input  logic             empty_pulse,
  output logic             history_read,
  output logic             history_bank,
  output logic [7:0]       history_word,
  input  logic [1:0][63:0] history_rdata,
  output logic             log_read,
  output logic [7:0]       log_index,
  input  logic [31:0]      log_rdata
);

  // Request registers
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;
  logic [15:0] wdata_unused;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  prx_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_req),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(request_clk)
  );

  // No register field lies above bit 15
  assign wdata_unused = cfg_wdata[31:16];

  always_ff @(posedge request_clk) begin
    we_q <= cfg_we;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata[15:0];
  end

  // Decode
  logic write;
  logic is_history;
  logic is_log;
  logic memory_read;

  assign write = req_q & we_q;
  assign is_history = addr_q[11:10] == 2'b01;
  assign is_log = addr_q[11:8] == 4'h8;
  assign memory_read = req_q & ~we_q & (is_history | is_log) & ~mbist_en;

  // A new line polarity restarts the checker as a new pattern does
  assign prbs_change = write && addr_q == 12'h000 && (wdata_q[3] != prbs_sel || wdata_q[6] != line_invert);
  assign log_clear = write && addr_q == 12'h000 && wdata_q[4];
  assign count_clear = write && addr_q == 12'h000 && wdata_q[5];
  assign coef_write = write && addr_q[11:3] == 9'h002 && int'(addr_q[2:0]) < FFE_TAPS;
  assign h1_write = write && addr_q == 12'h017;
  assign coef_select = addr_q[2:0];
  assign coef_value = wdata_q[7:0];

  // Control registers
  logic [FFE_TAPS-1:0] mask_taps;
  logic       mask_h1;

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_en <= 1'b0;
      cdr_en <= 1'b1;
      adapt_en <= 1'b1;
      prbs_sel <= 1'b1;
      line_invert <= 1'b0;
      threshold <= 8'd16;
      slicer_level <= 8'd32;
      kp_shift <= 5'd2;
      ki_shift <= 5'd2;
      phase_init <= '0;
      adc_delay <= '0;
      lms_step <= 4'd4;
      for (int k = 0; k < FFE_TAPS; k++) begin
        mask_taps[k] <= k >= 2;
      end
      mask_h1 <= 1'b1;
      log_post <= 8'd128;
    end else if (write) begin
      case (addr_q)
        12'h000: begin
          chan_en <= wdata_q[0];
          cdr_en <= wdata_q[1];
          adapt_en <= wdata_q[2];
          prbs_sel <= wdata_q[3];
          line_invert <= wdata_q[6];
        end
        12'h002: begin
          threshold <= wdata_q[7:0];
        end
        12'h003: begin
          slicer_level <= wdata_q[7:0];
        end
        12'h004: begin
          kp_shift <= wdata_q[4:0];
          ki_shift <= wdata_q[12:8];
        end
        12'h005: begin
          phase_init <= wdata_q;
        end
        12'h006: begin
          lms_step <= wdata_q[3:0];
          mask_taps <= wdata_q[8 +: FFE_TAPS];
          mask_h1 <= wdata_q[15];
        end
        12'h007: begin
          log_post <= wdata_q[7:0];
        end
        12'h008: begin
          adc_delay <= wdata_q[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign lms_mask = {mask_h1, 7'(mask_taps)};

  // Counters
  logic [31:0] error_counter;
  logic [31:0] event_counter;
  logic [31:0] slip_counter;
  logic [31:0] unchecked_counter;
  logic [31:0] drop_counter;
  logic [31:0] empty_counter;

  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      error_counter <= '0;
      event_counter <= '0;
      slip_counter <= '0;
      unchecked_counter <= '0;
      drop_counter <= '0;
      empty_counter <= '0;
    end else begin
      error_counter <= error_counter + 32'(errored_symbols);
      event_counter <= event_counter + 32'(event_sent);
      slip_counter <= slip_counter + 32'(slip_pulse);
      unchecked_counter <= unchecked_counter + 32'(unchecked_symbols);
      drop_counter <= drop_counter + 32'(log_dropped);
      empty_counter <= empty_counter + 32'(empty_pulse);
    end
  end

  // Register read. The slip and empty pulses reach their counters one cycle
  // late, so a read adds the pulse in flight.
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (addr_q)
      12'h000: register_value[6:0] = {line_invert, 2'd0, prbs_sel, adapt_en, cdr_en, chan_en};
      12'h001: register_value[15:0] = {write_pointer, 5'd0, mbist_en, log_frozen, locked};
      12'h002: register_value[7:0] = threshold;
      12'h003: register_value[7:0] = slicer_level;
      12'h004: register_value[12:0] = {ki_shift, 3'd0, kp_shift};
      12'h005: register_value[15:0] = phase_init;
      12'h006: register_value[15:0] = {mask_h1, 7'(mask_taps), 4'd0, lms_step};
      12'h007: register_value[7:0] = log_post;
      12'h008: register_value[3:0] = adc_delay;
      12'h017: register_value[7:0] = h1_used;
      12'h020: register_value[15:0] = phase;
      12'h021: register_value[23:0] = freq;
      12'h022: register_value[15:0] = trim;
      12'h023: register_value[5:0] = adc_phase;
      12'h030: register_value[16:0] = codeword_count;
      12'h031: register_value = error_counter;
      12'h032: register_value = event_counter;
      12'h033: register_value = slip_counter + 32'(slip_pulse);
      12'h034: register_value = unchecked_counter;
      12'h035: register_value = drop_counter;
      12'h036: register_value = empty_counter + 32'(empty_pulse);
      default: begin
        for (int k = 0; k < FFE_TAPS; k++) begin
          if (addr_q == 12'h010 + 12'(k)) begin
            register_value[7:0] = coef_used[8 * k +: 8];
          end
        end
      end
    endcase
  end

  // Memory reads, lined up with the back end pipeline
  logic [2:0] read_delay;
  logic       read_return;
  logic       read_in_bist;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay <= '0;
      read_return <= 1'b0;
      read_in_bist <= 1'b0;
    end else begin
      read_delay <= {read_delay[1:0], memory_read};
      read_return <= log_read | history_read;
      read_in_bist <= mbist_en;
    end
  end

  assign log_read = read_delay[1] & is_log;
  assign log_index = addr_q[7:0];
  assign history_read = read_delay[2] & is_history;
  assign history_bank = addr_q[9];
  assign history_word = addr_q[8:1];

  logic [63:0] history_word_data;
  logic [31:0] memory_value;

  assign history_word_data = history_rdata[addr_q[9]];

  always_comb begin
    memory_value = '0;
    if (!read_in_bist && is_log) begin
      memory_value = log_rdata;
    end else if (!read_in_bist) begin
      memory_value = addr_q[0] ? history_word_data[63:32] : history_word_data[31:0];
    end
  end

  // Response. Memory addresses read 0 from the register mux, and no memory data
  // returns while a request is decoded, so the data path needs no BIST term.
  logic register_ack;

  assign register_ack = req_q & ~memory_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= register_ack | read_return;
      if (req_q && !we_q) begin
        cfg_rdata <= register_value;
      end else if (read_return) begin
        cfg_rdata <= memory_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
