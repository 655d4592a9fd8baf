// Lookahead PRBS13Q/PRBS31Q checker on the stage 6 decisions
// The 18 decisions are Gray-decoded to 36 bits and compared with 36 bits predicted from a
// 31-bit generator state by constant XOR masks (38 bits are generated in a slip cycle, the first
// two for the dropped symbol). A slip cycle and the one before it are not checked. While unlocked
// we load the state from the received bits and declare lock after 32 error-free checked cycles.
// Locked, the state runs free, and lock is lost when 32 of a block of 64 checked cycles are
// errored, on an all-zero cycle, or on a request.
// The lock counters take each cycle's outcome one cycle late and catch up at the start of the
// next cycle, which keeps the compare and the counter update out of one path.
module prx_prbs_checker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        chan_en,
  input  logic        prbs_sel,
  input  logic        prbs_change,
  input  logic        line_invert,
  input  logic        dec_valid,
  input  logic [35:0] dec_code,
  input  logic [9:0]  dec_time,
  input  logic        dec_slip,
  input  logic        dec_pre_slip,
  output logic        check_valid,
  output logic        check_locked,
  output logic [35:0] check_error,
  output logic        check_slip,
  output logic [9:0]  check_time,
  output logic        locked,
  output logic        clean_cycle,
  output logic        dirty_cycle,
  output logic        mismatch_cycle,
  output logic        lost_cycle,
  input  logic        lock_allowed,
  output logic [4:0]  unchecked_symbols
);

  localparam int LOCK_RUN = 32;
  localparam int BLOCK_ERRORED = 32;

  // Generator masks: entry i is stream bit n-31+i, state[k] is bit n-1-k
  function automatic logic [68:0][30:0] generator_masks(input logic prbs31);
    logic [68:0][30:0] mask;
    for (int i = 0; i < 69; i++) begin
      if (i < 31) begin
        mask[i] = 31'(1) << (30 - i);
      end else if (prbs31) begin
        mask[i] = mask[i - 28] ^ mask[i - 31];
      end else begin
        mask[i] = mask[i - 1] ^ mask[i - 2] ^ mask[i - 12] ^ mask[i - 13];
      end
    end
    return mask;
  endfunction

  localparam logic [68:0][30:0] MASK13 = generator_masks(1'b0);
  localparam logic [68:0][30:0] MASK31 = generator_masks(1'b1);

  // A line whose polarity does not match line_invert gives a constant difference: the inverted
  // first bits while the state runs free, and while it is seeded those bits plus the prediction
  // from a state seeded with them, since the prediction is linear in the state
  localparam logic [35:0] FIRST_BITS = 36'h5_5555_5555;

  function automatic logic [35:0] seeded_mismatch(input logic prbs31);
    logic [68:0][30:0] mask;
    logic [30:0]       offset;
    logic [35:0]       difference;
    mask = generator_masks(prbs31);
    for (int k = 0; k < 31; k++) begin
      offset[k] = FIRST_BITS[35 - k];
    end
    for (int j = 0; j < 36; j++) begin
      difference[j] = FIRST_BITS[j] ^ (^(offset & mask[31 + j]));
    end
    return difference;
  endfunction

  localparam logic [35:0] MISMATCH13 = seeded_mismatch(1'b0);
  localparam logic [35:0] MISMATCH31 = seeded_mismatch(1'b1);

  logic [30:0] state;
  logic [35:0] received;
  logic [68:31] generated13;
  logic [68:31] generated31;
  logic [68:31] generated;
  logic [35:0] predicted;
  logic [30:0] predicted_state;
  logic [30:0] seeded_state;
  logic [35:0] difference;
  logic        all_zero;
  logic        clean;
  logic        mismatch;
  logic        unchecked;
  logic        unlock_request;

  // Gray decode, first bit of a symbol first. An inverted line negates every decision, which
  // inverts the first bit and keeps the second.
  always_comb begin
    for (int lane = 0; lane < 18; lane++) begin
      received[2 * lane] = dec_code[2 * lane + 1] ^ line_invert;
      received[2 * lane + 1] = dec_code[2 * lane + 1] ^ dec_code[2 * lane];
    end
  end

  // Prediction
  always_comb begin
    for (int i = 31; i < 69; i++) begin
      generated13[i] = ^(state & MASK13[i]);
      generated31[i] = ^(state & MASK31[i]);
    end
  end

  assign generated = prbs_sel ? generated31 : generated13;

  always_comb begin
    for (int j = 0; j < 36; j++) begin
      predicted[j] = dec_slip ? generated[33 + j] : generated[31 + j];
    end
    for (int k = 0; k < 31; k++) begin
      predicted_state[k] = dec_slip ? generated[68 - k] : generated[66 - k];
      seeded_state[k] = received[35 - k];
    end
  end

  assign difference = received ^ predicted;
  assign all_zero = ~|received;
  assign clean = ~|difference;
  assign unchecked = dec_slip | dec_pre_slip;
  assign unlock_request = prbs_change | ~chan_en;

  // Unchecked symbols for the counter
  always_comb begin
    unchecked_symbols = 5'd0;
    if (dec_valid && dec_slip) begin
      unchecked_symbols = 5'd19;
    end else if (dec_valid && dec_pre_slip) begin
      unchecked_symbols = 5'd18;
    end
  end

  // Lock state, as of the last edge but for the outcome of the last checker cycle
  logic       locked_q;
  logic [5:0] run_q;
  logic [5:0] block_q;
  logic [5:0] errored_q;
  logic       pending;
  logic       clean_q;
  logic       mismatch_q;
  logic       zero_q;
  logic       unchecked_q;
  logic       unlock_q;
  logic [5:0] run;
  logic [5:0] block;
  logic [5:0] errored;

  // Catch up with the last checker cycle, then with an unlock request
  always_comb begin
    locked = locked_q;
    run = run_q;
    block = block_q;
    errored = errored_q;
    if (pending && !locked_q) begin
      if (zero_q || !clean_q || unchecked_q || !lock_allowed) begin
        run = '0;
      end else if (run_q == 6'(LOCK_RUN - 1)) begin
        locked = 1'b1;
        run = '0;
        block = '0;
        errored = '0;
      end else begin
        run = run_q + 6'd1;
      end
    end else if (pending) begin
      if (zero_q || (!unchecked_q && block_q == 6'd63 && (errored_q >= 6'(BLOCK_ERRORED) || (errored_q == 6'(BLOCK_ERRORED - 1) && !clean_q)))) begin
        locked = 1'b0;
        block = '0;
        errored = '0;
      end else if (!unchecked_q && block_q == 6'd63) begin
        block = '0;
        errored = '0;
      end else if (!unchecked_q) begin
        block = block_q + 6'd1;
        errored = errored_q + 6'(!clean_q);
      end
    end
    if (unlock_q) begin
      locked = 1'b0;
      run = '0;
      block = '0;
      errored = '0;
    end
  end

  // The state runs free while locked_q is set, and is seeded otherwise. A line held at the level
  // whose bits are FIRST_BITS gives the difference of a mismatch while seeded, so that constant
  // word counts as errored.
  assign mismatch = difference == (locked_q ? FIRST_BITS : prbs_sel ? MISMATCH31 : MISMATCH13) && received != FIRST_BITS;

  // Outcome of the last checker cycle for the timing loop, whose lock gate holds the run at 0.
  // A polarity mismatch means right decisions of a line that the checker cannot lock to.
  assign clean_cycle = pending & clean_q & ~zero_q & ~unchecked_q;
  assign mismatch_cycle = pending & mismatch_q & ~zero_q & ~unchecked_q;
  assign dirty_cycle = pending & ~unchecked_q & ((~clean_q & ~mismatch_q) | zero_q);

  // Lock dropped by the checker itself, on an errored block or an all-zero cycle, not on request
  assign lost_cycle = locked_q & ~locked & ~unlock_q;

  logic lock_clk;

  prx_clock_gate u_lock_gate (
    .clk(clk),
    .enable(dec_valid | pending | unlock_request | unlock_q),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    if (reset) begin
      locked_q <= 1'b0;
      run_q <= '0;
      block_q <= '0;
      errored_q <= '0;
      pending <= 1'b0;
      unlock_q <= 1'b0;
    end else begin
      locked_q <= locked;
      run_q <= run;
      block_q <= block;
      errored_q <= errored;
      pending <= dec_valid;
      unlock_q <= unlock_request;
    end
  end

  always_ff @(posedge lock_clk) begin
    clean_q <= clean;
    mismatch_q <= mismatch;
    zero_q <= all_zero;
    unchecked_q <= unchecked;
  end

  // Generator state and stage 7 outputs
  logic data_clk;

  prx_clock_gate u_data_gate (
    .clk(clk),
    .enable(dec_valid),
    .test_enable(scan_en),
    .reset(reset),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      state <= '0;
    end else if (locked) begin
      state <= predicted_state;
    end else if (!all_zero) begin
      state <= seeded_state;
    end
  end

  always_ff @(posedge data_clk) begin
    check_error <= (locked && !unchecked) ? difference : '0;
    check_slip <= dec_slip;
    check_time <= dec_time;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
      check_locked <= 1'b0;
    end else begin
      check_valid <= dec_valid;
      check_locked <= dec_valid & locked;
    end
  end

endmodule
