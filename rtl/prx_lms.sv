// Sign-sign LMS for the FFE taps and the DFE tap h1.
// Each coefficient lives in an 18-bit accumulator with 10 fraction bits, which
// moves by the register step times the sum over the lanes of sign(e) times the
// sign of the tap's operand, or of the previous decision for h1 and, with four
// or more taps, on checked decisions with the main tap held, for tap 2. Lane 0
// of a slip cycle and lane 17 of the cycle before it add nothing. The update is
// split over two cycles: the first forms the increment from s7, the second adds
// it. The accumulator register therefore holds the value of one cycle before,
// and the broadcast registers (one set per group of six lanes) load the
// accumulator's next value, so they hold the used values exactly one cycle
// after the update as before. The FFE copy is Booth-recoded and carries its
// sign correction; the h1 copy is h1 and 3*h1. The phase detector gets its own
// tap g, with 3*g and 9*g: a target, held once the timing loop closes, plus
// half of the first postcursor FFE tap at SLICER 32 and above and a quarter
// below, taken with the sign of the main tap so that an inverted line locks at
// the symbol centre too. With the loop open the target follows h1 or, on
// checked decisions while the LMS adapts, steps in 1/64 against the sign of
// the detector output, and a dither of its fraction gives g a mean between
// steps, so that the closed loop holds the phase at which it closed.
module prx_lms #(
  parameter int FFE_TAPS = 6,
  parameter int SIGN_BITS = FFE_TAPS + 17
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               adapt_en,
  input  logic                               checker_locked,
  input  logic                               loop_open,
  input  logic                               target_load,
  input  logic [7:0]                         slicer_level,
  input  logic [3:0]                         lms_step,
  // Mask bits of taps at or above FFE_TAPS are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                         lms_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               coef_write,
  input  logic [2:0]                         coef_select,
  input  logic                               h1_write,
  input  logic [7:0]                         coef_value,
  input  logic                               s7_valid,
  input  logic [17:0]                        s7_error_sign,
  input  logic [17:0]                        s7_previous_sign,
  input  logic [SIGN_BITS-1:0]               s7_operand_sign,
  input  logic                               s7_slip,
  input  logic                               s7_pre_slip,
  input  logic                               s9_valid,
  input  logic [21:0]                        s9_pd,
  output logic [55:0]                        coef_used,
  output logic [7:0]                         h1_used,
  output logic [2:0][FFE_TAPS-1:0][3:0]      booth_one,
  output logic [2:0][FFE_TAPS-1:0][3:0]      booth_two,
  output logic [2:0][FFE_TAPS-1:0][3:0]      booth_neg,
  output logic [2:0][17:0]                   booth_correction,
  output logic [2:0][7:0]                    h1_x1,
  output logic [2:0][9:0]                    h1_x3,
  output logic [7:0]                         target_x1,
  output logic [9:0]                         target_x3,
  output logic [11:0]                        target_x9,
  output logic                               detector_clamped
);

  localparam logic signed [18:0] ACC_MAX = 19'sh1ffff;
  localparam logic signed [18:0] ACC_MIN = -19'sh20000;

  // Sign extension of the Booth rows, 2^8 + 2^10 + 2^12 + 2^14 per tap
  localparam logic [17:0] SIGN_CORRECTION = 18'(-(FFE_TAPS * 21760));

  function automatic logic [4:0] count_ones(input logic [17:0] bits);
    logic [4:0] count;
    count = '0;
    for (int lane = 0; lane < 18; lane++) begin
      count = count + 5'(bits[lane]);
    end
    return count;
  endfunction

  // Increment (2*disagree + left_out - 18) * step, negated for h1. A lane left out
  // counts half of a disagreement, so it adds nothing to the sum.
  function automatic logic [9:0] increment(input logic [4:0] disagree, input logic [1:0] left_out, input logic [3:0] step, input logic raise);
    logic signed [6:0] balance;
    balance = 7'(signed'({1'b0, disagree, 1'b0})) + 7'(left_out) - 7'sd18;
    if (raise) begin
      balance = -balance;
    end
    return 10'(balance * 7'(signed'({1'b0, step})));
  endfunction

  // Accumulator plus increment, clamped to 18 bits
  function automatic logic [17:0] accumulate(input logic [17:0] acc, input logic [9:0] delta);
    logic signed [18:0] sum;
    sum = 19'(signed'(acc)) + 19'(signed'(delta));
    if (sum > ACC_MAX) begin
      return ACC_MAX[17:0];
    end else if (sum < ACC_MIN) begin
      return ACC_MIN[17:0];
    end else begin
      return sum[17:0];
    end
  endfunction

  logic [FFE_TAPS-1:0][17:0] next_acc;
  logic [FFE_TAPS-1:0][7:0]  next_used;
  logic [17:0]               next_h1;
  logic [7:0]                next_h1_used;
  logic [FFE_TAPS-1:0][3:0]  recode_one;
  logic [FFE_TAPS-1:0][3:0]  recode_two;
  logic [FFE_TAPS-1:0][3:0]  recode_neg;
  logic [17:0]               correction;
  logic signed [11:0]        h1_low_sum;
  logic                      h1_up;
  logic                      h1_down;
  logic signed [11:0]        h1_now;
  logic signed [11:0]        h1_now_x3;
  logic signed [11:0]        h1_load_wide;
  logic signed [7:0]         h1_next;
  logic signed [9:0]         h1_next_x3;
  logic [9:0]                h1_delta;
  logic                      h1_update;
  logic                      h1_load;
  logic [7:0]                load_value;
  logic [17:0]               acc_h1;
  logic signed [8:0]         postcursor_share;
  logic signed [8:0]         signed_share;
  logic                      postcursor_inexact;
  logic                      share_carry;
  logic                      share_quarter;
  logic                      main_negative;
  logic signed [8:0]         target;
  logic signed [8:0]         target_next;
  logic signed [9:0]         detector_sum;
  logic signed [7:0]         detector_tap;
  logic signed [11:0]        detector_tap_wide;
  logic signed [9:0]         detector_tap_x3;
  logic signed [11:0]        detector_tap_x9;
  logic [17:0]               kept;
  logic [1:0]                left_out;

  // Lanes that span a dropped symbol
  assign kept = {~s7_pre_slip, 16'hffff, ~s7_slip};
  assign left_out = 2'(s7_slip) + 2'(s7_pre_slip);

  // First cycle: increments, enables and register writes
  always_ff @(posedge clk) begin
    h1_delta <= increment(count_ones((s7_error_sign ^ s7_previous_sign) & kept), left_out, lms_step, 1'b1);
    load_value <= coef_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h1_update <= 1'b0;
      h1_load <= 1'b0;
    end else begin
      h1_update <= s7_valid & adapt_en & lms_mask[7];
      h1_load <= h1_write;
    end
  end

  // Tap accumulators
  for (genvar tap = 0; tap < FFE_TAPS; tap++) begin : g_tap
    logic [17:0] disagree;
    logic [9:0]  delta;
    logic        update;
    logic        load;
    logic [17:0] acc;

    // With taps beyond it, tap 2 takes the sign of the previous decision, with the main tap's
    // sign, in place of its operand's while the checker is locked and the main tap is held. The
    // operand also carries the next symbol through the line's precursor, so the gain error that
    // a held main tap leaves would drive tap 2, and h1 with it, along their shared postcursor,
    // and the later taps take up what tap 2 adds at the second postcursor, so nothing bounds
    // that walk. Only checked decisions can stand in for the operand, and an adapting main tap
    // takes up the gain error itself.
    for (genvar lane = 0; lane < 18; lane++) begin : g_lane
      if (tap == 2 && FFE_TAPS > 3) begin : g_postcursor_sign
        logic regressor_sign;

        assign regressor_sign = (checker_locked && !lms_mask[1]) ? s7_previous_sign[lane] ^ main_negative : s7_operand_sign[lane+FFE_TAPS-1-tap];
        assign disagree[lane] = s7_error_sign[lane] ^ regressor_sign;
      end else begin : g_operand_sign
        assign disagree[lane] = s7_error_sign[lane] ^ s7_operand_sign[lane+FFE_TAPS-1-tap];
      end
    end

    always_ff @(posedge clk) begin
      delta <= increment(count_ones(disagree & kept), left_out, lms_step, 1'b0);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        update <= 1'b0;
        load <= 1'b0;
      end else begin
        update <= s7_valid & adapt_en & lms_mask[tap];
        load <= coef_write & (coef_select == 3'(tap));
      end
    end

    // Second cycle
    always_comb begin
      if (load) begin
        next_acc[tap] = {load_value, 10'd0};
      end else if (update) begin
        next_acc[tap] = accumulate(acc, delta);
      end else begin
        next_acc[tap] = acc;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        acc <= (tap == 1) ? 18'(64 << 10) : 18'd0;
      end else begin
        acc <= next_acc[tap];
      end
    end

    assign next_used[tap] = next_acc[tap][17:10];

    // The main tap's sign, from its accumulator register
    if (tap == 1) begin : g_main
      assign main_negative = acc[17];
    end
  end

  // h1 accumulator
  always_comb begin
    if (h1_load) begin
      next_h1 = {load_value, 10'd0};
    end else if (h1_update) begin
      next_h1 = accumulate(acc_h1, h1_delta);
    end else begin
      next_h1 = acc_h1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_h1 <= '0;
    end else begin
      acc_h1 <= next_h1;
    end
  end

  assign next_h1_used = next_h1[17:10];

  // The accumulators' next values are the used values of this cycle
  assign coef_used = 56'(next_used);
  assign h1_used = next_h1_used;

  // Booth recoding. Negative digits of digits 0 to 2 add their +1 in free
  // slots of the next row, so the correction row only counts the negative
  // top digits, one per negative coefficient.
  always_comb begin
    correction = SIGN_CORRECTION;
    for (int tap = 0; tap < FFE_TAPS; tap++) begin
      for (int digit = 0; digit < 4; digit++) begin
        logic high;
        logic middle;
        logic low;
        high = next_used[tap][2*digit+1];
        middle = next_used[tap][2*digit];
        low = (digit == 0) ? 1'b0 : next_used[tap][2*digit-1];
        recode_one[tap][digit] = middle ^ low;
        recode_two[tap][digit] = (high & ~middle & ~low) | (~high & middle & low);
        recode_neg[tap][digit] = high;
      end
      correction = correction + {11'd0, next_used[tap][7], 6'd0};
    end
  end

  // Multiples of the next h1. The update moves the used bits by the carry out
  // of the fraction bits only, at most one step, and a clamped sum keeps them,
  // so we form the multiples of the three candidates from the register and
  // choose by that carry instead of multiplying after the sum.
  assign h1_low_sum = signed'({2'b00, acc_h1[9:0]}) + 12'(signed'(h1_delta));
  assign h1_up = h1_update & (h1_low_sum > 12'sd1023) & (acc_h1[17:10] != 8'h7f);
  assign h1_down = h1_update & (h1_low_sum < 12'sd0) & (acc_h1[17:10] != 8'h80);
  assign h1_now = 12'(signed'(acc_h1[17:10]));
  assign h1_now_x3 = h1_now + (h1_now <<< 1);
  assign h1_load_wide = 12'(signed'(load_value));

  always_comb begin
    if (h1_load) begin
      h1_next = load_value;
      h1_next_x3 = 10'(h1_load_wide + (h1_load_wide <<< 1));
    end else if (h1_up) begin
      h1_next = 8'(h1_now + 12'sd1);
      h1_next_x3 = 10'(h1_now_x3 + 12'sd3);
    end else if (h1_down) begin
      h1_next = 8'(h1_now - 12'sd1);
      h1_next_x3 = 10'(h1_now_x3 - 12'sd3);
    end else begin
      h1_next = 8'(h1_now);
      h1_next_x3 = 10'(h1_now_x3);
    end
  end

  // Detector target. While it loads it is h1 less a share of the first postcursor FFE tap, so
  // that the detector tap equals h1. Closing the loop holds it, and the detector tap then moves
  // only with the FFE tap. The tap's own effect on the postcursor of y is
  // L / 64 of a step at a slicer level L. The share is half at levels of 32 and above and a
  // quarter below, never more than that effect, so that when the LMS walks tap 2 and h1 along
  // their shared postcursor the lock point does not move with the walk.
  assign share_quarter = slicer_level < 8'd32;
  if (FFE_TAPS > 2) begin : g_postcursor
    assign postcursor_share = share_quarter ? 9'(signed'(next_used[2])) >>> 2 : 9'(signed'(next_used[2])) >>> 1;
    assign postcursor_inexact = share_quarter ? |next_used[2][1:0] : next_used[2][0];
  end else begin : g_no_postcursor
    assign postcursor_share = '0;
    assign postcursor_inexact = 1'b0;
  end

  // Taken with the main tap's sign: on an inverted line the FFE's taps change sign, and so
  // does the effect of tap 2 on the postcursor of y. Tap 2 is negated before it is shifted, so
  // that twin lines round alike. The shifted negated tap is the inverted share, plus one when
  // the shift drops no ones, so the detector tap's path keeps one adder with a carry in.
  assign signed_share = main_negative ? ~postcursor_share : postcursor_share;
  assign share_carry = main_negative & ~postcursor_inexact;
  assign target_next = 9'(signed'(h1_next)) - signed_share - 9'(share_carry);

  // Calibration. h1 less the share leaves out the line's precursor, which the held precursor tap
  // does not cancel, and the sign-sign LMS dithers h1 and tap 2 by a step, each worth about
  // 0.07 UI of lock point on a clean line. So on checked decisions while the LMS adapts, the
  // target steps against the sign of pd until pd has the mean 0 at the open loop's phase. With
  // adaptation off nothing dithers, and the target follows h1 as written. A pd of exactly 0 leaves
  // the target, so that a line without intersymbol interference keeps it on h1.
  localparam logic signed [14:0] FINE_MAX = 15'sh3fff;
  localparam logic signed [14:0] FINE_MIN = -15'sh4000;

  logic signed [14:0] target_fine;
  logic               calibrating;
  logic               pd_positive;
  logic               pd_negative;
  logic [6:0]         dither_sum;
  logic [5:0]         dither;
  logic               dither_carry;

  assign pd_positive = ~s9_pd[21] & (|s9_pd[20:0]);
  assign pd_negative = s9_pd[21];
  assign target = target_fine[14:6];
  assign calibrating = checker_locked & adapt_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_fine <= '0;
    end else if (target_load && !calibrating) begin
      target_fine <= {target_next, 6'd0};
    end else if (target_load && s9_valid && pd_positive && target_fine != FINE_MAX) begin
      target_fine <= target_fine + 15'sd1;
    end else if (target_load && s9_valid && pd_negative && target_fine != FINE_MIN) begin
      target_fine <= target_fine - 15'sd1;
    end
  end

  // First-order dither: the carry is set in a share of the cycles equal to the fraction
  assign dither_sum = {1'b0, dither} + {1'b0, target_fine[5:0]};
  assign dither_carry = dither_sum[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      dither <= '0;
    end else begin
      dither <= dither_sum[5:0];
    end
  end

  // The tap is clamped to the 8 bits of h1, so that the detector's rows keep their widths. It is h1
  // with the loop open unless the target calibrates.
  assign detector_sum = (loop_open && !calibrating) ? 10'(signed'(h1_next)) :
                        10'(target) + 10'(signed_share) + 10'(share_carry) + 10'(dither_carry);
  assign detector_tap = (detector_sum > 10'sd127) ? 8'sd127 : (detector_sum < -10'sd128) ? -8'sd128 : 8'(detector_sum);
  assign detector_tap_wide = 12'(detector_tap);
  assign detector_tap_x3 = 10'(detector_tap_wide + (detector_tap_wide <<< 1));
  assign detector_tap_x9 = detector_tap_wide + (detector_tap_wide <<< 3);

  // The detector tap has one register set, since it drives only the detector's row selects
  // and flags the clamp to the loop filter
  always_ff @(posedge clk) begin
    target_x1 <= detector_tap;
    target_x3 <= detector_tap_x3;
    target_x9 <= detector_tap_x9;
    detector_clamped <= (detector_sum > 10'sd127) || (detector_sum < -10'sd128);
  end

  // Broadcast registers, one set per group of six lanes
  for (genvar group = 0; group < 3; group++) begin : g_broadcast
    logic [FFE_TAPS-1:0][3:0] one;
    logic [FFE_TAPS-1:0][3:0] two;
    logic [FFE_TAPS-1:0][3:0] neg;
    logic [17:0]              group_correction;
    logic [7:0]               group_h1;
    logic [9:0]               group_h1_x3;

    always_ff @(posedge clk) begin
      one <= recode_one;
      two <= recode_two;
      neg <= recode_neg;
      group_correction <= correction;
      group_h1 <= h1_next;
      group_h1_x3 <= h1_next_x3;
    end

    assign booth_one[group] = one;
    assign booth_two[group] = two;
    assign booth_neg[group] = neg;
    assign booth_correction[group] = group_correction;
    assign h1_x1[group] = group_h1;
    assign h1_x3[group] = group_h1_x3;
  end

endmodule
