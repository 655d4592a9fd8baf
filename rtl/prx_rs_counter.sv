// RS symbol and codeword framing of the checked bit stream
// From the first locked checker cycle on, the bits are cut into 10-bit RS symbols and 544-symbol
// codewords. We keep the bit offset inside the open symbol, the symbol index and the codeword
// number, and each cycle find the 3 or 4 symbols that complete, their error flags and grid
// times, and where the codeword ends. A slip cycle counts its 2 dropped bits first.
module prx_rs_counter (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              count_clear,
  input  logic              check_valid,
  input  logic              check_locked,
  input  logic [35:0]       check_error,
  input  logic              check_slip,
  input  logic [9:0]        check_time,
  output logic              frame_valid,
  output logic              frame_restart,
  output logic              fourth_done,
  output logic [3:0]        symbol_error,
  output logic [3:0]        symbol_next,
  output logic [3:0][9:0]   symbol_position,
  output logic              codeword_done,
  output logic [16:0]       codeword,
  output logic              log_valid,
  output logic [4:0]        log_groups,
  output logic [9:0]        log_symbol,
  output logic [16:0]       codeword_count,
  output logic [2:0]        errored_symbols
);

  localparam int SYMBOLS = 544;

  logic [3:0]  offset;
  logic [9:0]  symbol;
  logic        carry;

  logic [3:0]  shift;
  logic [4:0]  groups;
  logic [3:0]  complete;
  logic [3:0]  errored;
  logic [3:0]  beyond;
  logic        ends;
  logic [9:0]  symbol_three;
  logic [9:0]  symbol_four;
  logic [4:0]  offset_sum;
  logic [3:0][9:0] position;
  logic        framed;

  assign framed = check_valid & check_locked;

  // Bits of this cycle, counted from the open symbol's first bit
  assign shift = offset + (check_slip ? 4'd2 : 4'd0);

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      groups[m] = 1'b0;
      for (int i = 0; i < 36; i++) begin
        if (int'(shift) + i >= 10 * m && int'(shift) + i <= 10 * m + 9) begin
          groups[m] = groups[m] | check_error[i];
        end
      end
    end
  end

  // Completed symbols
  assign complete = {shift >= 4'd4, 3'b111};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      errored[m] = complete[m] & (groups[m] | (m == 0 ? carry : 1'b0));
      beyond[m] = complete[m] & (int'(symbol) + m >= SYMBOLS);
    end
  end

  assign ends = complete[3] ? (symbol >= 10'(SYMBOLS - 4)) : (symbol >= 10'(SYMBOLS - 3));

  // Grid time of each symbol's last bit (lane -1 is a dropped bit)
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic signed [6:0] last_bit;
      logic signed [6:0] lane;
      last_bit = 7'(10 * m + 9) - 7'(shift);
      lane = last_bit >>> 1;
      position[m] = check_time + 10'(lane);
    end
  end

  // Next symbol and offset, both cases formed ahead of the late select
  assign symbol_three = symbol >= 10'(SYMBOLS - 3) ? symbol - 10'(SYMBOLS - 3) : symbol + 10'd3;
  assign symbol_four = symbol >= 10'(SYMBOLS - 4) ? symbol - 10'(SYMBOLS - 4) : symbol + 10'd4;
  assign offset_sum = 5'(shift) + 5'd6;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset <= '0;
      symbol <= '0;
      carry <= 1'b0;
    end else if (check_valid && !check_locked) begin
      offset <= '0;
      symbol <= '0;
      carry <= 1'b0;
    end else if (framed) begin
      offset <= offset_sum >= 5'd10 ? 4'(offset_sum - 5'd10) : 4'(offset_sum);
      symbol <= complete[3] ? symbol_four : symbol_three;
      carry <= complete[3] ? groups[4] : groups[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      codeword_count <= '0;
    end else if (framed && ends) begin
      codeword_count <= codeword_count + 17'd1;
    end
  end

  always_comb begin
    errored_symbols = '0;
    for (int m = 0; m < 4; m++) begin
      errored_symbols = errored_symbols + 3'(errored[m]);
    end
    if (!framed) begin
      errored_symbols = '0;
    end
  end

  // Stage 8 registers
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      frame_restart <= 1'b0;
      log_valid <= 1'b0;
    end else begin
      frame_valid <= framed;
      frame_restart <= check_valid & ~check_locked;
      log_valid <= framed & (|check_error);
    end
  end

  logic frame_clk;

  prx_clock_gate u_frame_gate (
    .clk(clk),
    .enable(framed),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    fourth_done <= complete[3];
    symbol_error <= errored;
    symbol_next <= beyond;
    symbol_position <= position;
    codeword_done <= ends;
    codeword <= codeword_count;
    log_groups <= groups;
    log_symbol <= symbol;
  end

endmodule
