// Loop filter and phase accumulator, stage 10.
// The phase detector output steps the phase by a proportional part, and every produced window
// by the frequency register, together clamped to half a UI. The frequency part goes with the fire
// rather than with s9, so that P moves with the words and an empty cycle holds it at once. The
// phase is one UI modulo 2^16 and simply wraps, since the ADC follows it and the interpolator
// only applies the residue against each word's own phase.
// While the checker finds no clean cycle the decisions are wrong and pd carries the detector
// tap's bias, so the frequency register does not integrate then: it holds for a while after an
// enable or a loss of lock, and then sweeps the specified range up and down in steps. Until the checker
// has held lock for a while the proportional gain is raised, so that the phase is caught before
// the symbols slide out of the eye, and the checker may lock only once the decisions have been
// clean for a settling run. While the detector tap is clamped, the lock point lies beyond the
// detector's reach, and the frequency register integrates pd in every valid cycle over its full
// range, so that FREQ runs to a rail and shows the fault.
module prx_loop_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        cdr_en,
  input  logic        chan_en,
  input  logic [15:0] phase_init,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        checker_locked,
  input  logic        checker_clean,
  input  logic        checker_dirty,
  input  logic        checker_mismatch,
  input  logic        checker_lost,
  input  logic        checker_reseed,
  input  logic        detector_clamped,
  output logic        lock_allowed,
  input  logic        produce,
  input  logic        s9_valid,
  input  logic [21:0] s9_pd,
  output logic [15:0] phase,
  output logic [23:0] freq
);

  localparam logic signed [22:0] STEP_MAX = 23'sd32767;
  localparam logic signed [22:0] STEP_MIN = -23'sd32768;

  // The specified range, 5,000 ppm below to 100 ppm above the nominal rate, with some room
  localparam logic signed [24:0] FREQ_MAX = 25'sd1638400;
  localparam logic signed [24:0] FREQ_MIN = -25'sd65536;
  localparam logic signed [24:0] SEARCH_STEP = 25'sd2048;
  // FREQ's full range, used while the detector tap is clamped
  localparam logic signed [24:0] RAIL_MAX = 25'sd8388607;
  localparam logic signed [24:0] RAIL_MIN = -25'sd8388608;

  // Cycles of frequency hold before the search, short after an enable and long after a loss of
  // lock, when the frequency was right, of raised gain after lock, and of clean checker cycles
  // before the checker may lock, short after a hold and long after a search
  localparam int HOLD_SHORT = 256;
  localparam int HOLD_LONG = 1024;
  localparam int BOOST_CYCLES = 2047;
  localparam int SETTLE_SHORT = 64;
  localparam int SETTLE_LONG = 250;
  localparam int REARM_CYCLES = 256;

  logic signed [22:0] proportional;
  logic signed [21:0] integral;
  logic signed [15:0] freq_step;
  logic signed [22:0] room_high;
  logic signed [22:0] room_low;
  logic               step_high;
  logic               step_low;
  logic [15:0]        phase_offset;
  logic [15:0]        phase_sum;
  logic [15:0]        phase_high;
  logic [15:0]        phase_low;
  logic [15:0]        phase_next;
  logic signed [24:0] freq_delta;
  logic signed [24:0] freq_sum;
  logic [23:0]        freq_next;
  logic               loop_closed;
  logic [10:0]        age;
  logic [10:0]        age_now;
  logic               was_tracking;
  logic               frozen;
  logic               was_locked;
  logic               inverted;
  logic               tracking;
  logic               held;
  logic [7:0]         clean_streak;
  logic               boosted;
  logic               holding;
  logic               searching;
  logic               searched;
  logic               search_down;
  logic               gated;
  logic               rearm_lost;
  logic               settling;
  logic [5:0]         proportional_shift;
  logic [4:0]         integral_shift;

  assign loop_closed = cdr_en & chan_en;

  // Acquisition state. A line of the other polarity gives right decisions that the checker cannot
  // lock to, and the loop tracks it as if locked.
  always_ff @(posedge clk) begin
    if (rst || !loop_closed || checker_clean || checker_dirty) begin
      inverted <= 1'b0;
    end else if (checker_mismatch) begin
      inverted <= 1'b1;
    end
  end

  assign tracking = checker_locked | inverted;

  // One age for both states: cycles since tracking began, up to BOOST_CYCLES, or cycles with a
  // word since it ended, up to the hold. The hold counts only cycles with a word, since without
  // words no information arrives, and not while software freezes the loop with both shifts at 16
  // or more, as release 1.1's polarity procedure does while it rewrites the taps.
  assign frozen = kp_shift[4] & ki_shift[4];
  always_ff @(posedge clk) begin
    if (rst || !loop_closed) begin
      was_locked <= 1'b0;
      was_tracking <= 1'b0;
    end else begin
      was_locked <= was_locked | tracking;
      was_tracking <= tracking;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !loop_closed || tracking != was_tracking) begin
      age <= '0;
    end else if (tracking ? age != 11'(BOOST_CYCLES) : s9_valid && !held && !frozen) begin
      age <= age + 11'd1;
    end
  end

  // The register still holds the other state's count in the first cycle of a state, which
  // counts as age 0
  assign age_now = (tracking != was_tracking) ? 11'd0 : age;
  assign held = age_now == (was_locked ? 11'(HOLD_LONG) : 11'(HOLD_SHORT));

  always_ff @(posedge clk) begin
    if (rst || !loop_closed || checker_dirty) begin
      clean_streak <= '0;
    end else if ((checker_clean || checker_mismatch) && clean_streak != 8'hff) begin
      clean_streak <= clean_streak + 8'd1;
    end
  end

  assign boosted = age_now != 11'(BOOST_CYCLES) && (!was_locked || searched || tracking);
  assign holding = !tracking && clean_streak == 8'd0 && !held;
  assign searching = !tracking && clean_streak == 8'd0 && held;

  // Lock gate of the closed loop: set by an enable, by the search, by a hold of REARM_CYCLES and
  // by a loss of lock that the checker decided itself, cleared by a settling run of clean cycles.
  // After a line fault the taps and the phase settle while the decisions are already clean, so a
  // lock from the first 32 clean cycles would count their errors. A pattern or polarity write
  // reseeds the checker on a line that was running, usually just after the checker dropped lock
  // on the source's new pattern, so it opens a gate that a loss of lock or a hold set, also when
  // that loss falls in the cycle of the write, whose reseed then keeps it from setting the gate.
  // A gate that the loop's closing or a search set since it last opened waits for its settling
  // run whatever the writes, since the loop is still settling then. With the loop open and while
  // software freezes the loop, the checker locks as usual.
  assign rearm_lost = checker_lost && !frozen && !checker_reseed;
  always_ff @(posedge clk) begin
    if (rst || !loop_closed || tracking) begin
      searched <= 1'b0;
    end else if (searching || (holding && age_now == 11'(REARM_CYCLES))) begin
      searched <= 1'b1;
    end
  end

  // Set while the gate holds for the loop's closing or a search, until the gate opens
  always_ff @(posedge clk) begin
    if (rst || !loop_closed || searching) begin
      settling <= 1'b1;
    end else if (!gated) begin
      settling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !loop_closed || searching || (holding && age_now == 11'(REARM_CYCLES)) || rearm_lost) begin
      gated <= 1'b1;
    end else if ((checker_reseed && !settling) || clean_streak >= (searched ? 8'(SETTLE_LONG) : 8'(SETTLE_SHORT))) begin
      gated <= 1'b0;
    end
  end

  assign lock_allowed = ~loop_closed | ~gated;

  // Phase plus the frequency part of the step
  assign freq_step = produce ? 16'(signed'(freq) >>> 8) : 16'd0;
  assign phase_offset = phase + freq_step;
  assign phase_high = phase + 16'(STEP_MAX);
  assign phase_low = phase + 16'(STEP_MIN);

  // Proportional part, pd >>> kp_shift, raised while boosted to 2 * pd, or eight times the normal
  // gain at shifts of 2 and above so that software can still freeze the loop, as one shift of
  // the doubled pd whose amount comes from registers. The clamp of the step is found by comparing
  // it with the room that the frequency part leaves, so that the late shifted word meets only
  // one adder and one compare.
  assign proportional_shift = !boosted ? 6'(kp_shift) + 6'd1 : (kp_shift > 5'd2) ? 6'(kp_shift) - 6'd2 : 6'd0;
  assign proportional = (23'(signed'(s9_pd)) <<< 1) >>> proportional_shift;
  // Integral part, pd >>> ki_shift while tracking unboosted, and otherwise (on clean decisions
  // before lock, and while the boost lasts after lock) at full gain, or four times the normal at
  // shifts above 2, through one shift whose amount comes from registers. Raised with the
  // proportional gain after lock, it keeps the frequency closer to a ramp, so that less of the
  // ramp is left to the phase when the boost ends.
  assign integral_shift = (tracking && !boosted) ? ki_shift : (ki_shift > 5'd2) ? ki_shift - 5'd2 : 5'd0;
  assign integral = signed'(s9_pd) >>> integral_shift;
  assign room_high = STEP_MAX - 23'(freq_step);
  assign room_low = STEP_MIN - 23'(freq_step);
  assign step_high = proportional > room_high;
  assign step_low = proportional < room_low;
  assign phase_sum = phase_offset + 16'(proportional);

  always_comb begin
    if (!s9_valid) begin
      phase_next = phase_offset;
    end else if (step_high) begin
      phase_next = phase_high;
    end else if (step_low) begin
      phase_next = phase_low;
    end else begin
      phase_next = phase_sum;
    end
  end

  // Frequency update: held, a search step that turns at the ends of the range,
  // pd at full gain (four times the normal at shifts above 2) on clean decisions before lock, or
  // the integral while locked or tracking a line of the other polarity
  always_comb begin
    if (detector_clamped) begin
      freq_delta = 25'(integral);
    end else if (holding) begin
      freq_delta = '0;
    end else if (searching) begin
      freq_delta = search_down ? -SEARCH_STEP : SEARCH_STEP;
    end else begin
      freq_delta = 25'(integral);
    end
  end

  assign freq_sum = 25'(signed'(freq)) + freq_delta;

  always_comb begin
    if (detector_clamped && freq_sum > RAIL_MAX) begin
      freq_next = RAIL_MAX[23:0];
    end else if (detector_clamped && freq_sum < RAIL_MIN) begin
      freq_next = RAIL_MIN[23:0];
    end else if (!detector_clamped && freq_sum > FREQ_MAX) begin
      freq_next = FREQ_MAX[23:0];
    end else if (!detector_clamped && freq_sum < FREQ_MIN) begin
      freq_next = FREQ_MIN[23:0];
    end else begin
      freq_next = freq_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !loop_closed) begin
      search_down <= 1'b0;
    end else if (searching && s9_valid && freq_sum > FREQ_MAX) begin
      search_down <= 1'b1;
    end else if (searching && s9_valid && freq_sum < FREQ_MIN) begin
      search_down <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      freq <= '0;
    end else if (!loop_closed) begin
      phase <= phase_init;
      freq <= '0;
    end else begin
      phase <= phase_next;
      freq <= s9_valid ? freq_next : freq;
    end
  end

endmodule
