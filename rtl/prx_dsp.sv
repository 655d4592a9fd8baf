// Channel DSP pipeline from the sample port to the decisions and the phase.
// Stage 0 registers the samples, stages 1 and 2 interpolate 19 points at the
// residue of the recovered phase against the word's own phase, stages 3 and 4
// equalize, stages 5 and 6 make the DFE decisions, and stages 7 to 10 close
// the timing loop through the Mueller-Muller detector and the loop filter.
// The LMS adapts the FFE taps and h1 from stage 7, and the command path
// steers the ADC's sampling phase from the loop filter.
module prx_dsp #(
  parameter int FFE_TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adc_valid,
  input  logic [107:0] adc_data,
  input  logic [15:0]  adc_word_time,
  input  logic         adc_skip,
  output logic [5:0]   adc_phase,
  input  logic         chan_en,
  input  logic         cdr_en,
  input  logic         adapt_en,
  input  logic         checker_locked,
  input  logic         checker_clean,
  input  logic         checker_dirty,
  input  logic         checker_mismatch,
  input  logic         checker_lost,
  input  logic         checker_reseed,
  output logic         lock_allowed,
  input  logic [7:0]   slicer_level,
  input  logic [4:0]   kp_shift,
  input  logic [4:0]   ki_shift,
  input  logic [15:0]  phase_init,
  input  logic [3:0]   adc_delay,
  input  logic [3:0]   lms_step,
  input  logic [7:0]   lms_mask,
  input  logic         coef_write,
  input  logic [2:0]   coef_select,
  input  logic         h1_write,
  input  logic [7:0]   coef_value,
  output logic [55:0]  coef_used,
  output logic [7:0]   h1_used,
  output logic [15:0]  phase,
  output logic [23:0]  freq,
  output logic [15:0]  trim,
  output logic         slip_pulse,
  output logic         empty_pulse,
  output logic         dec_valid,
  output logic [35:0]  dec_code,
  output logic [9:0]   dec_time,
  output logic         dec_slip,
  output logic         dec_pre_slip
);

  localparam int SIGN_BITS = FFE_TAPS + 17;

  logic                              s0_valid;
  logic [107:0]                      s0_data;
  logic [15:0]                       s0_time;
  logic                              s0_skip;
  logic                              produce;
  logic                              gap;
  logic [15:10]                      residue;
  logic                              s1_valid;
  logic [18:0][5:0]                  s1_x;
  logic [18:0][6:0]                  s1_d;
  logic [5:0]                        s1_mu;
  logic [9:0]                        s1_time;
  logic                              s1_slip;
  logic                              s1_pre_slip;
  logic                              s2_valid;
  logic [18:0][7:0]                  s2_z;
  logic [9:0]                        s2_time;
  logic                              s2_slip;
  logic                              s2_pre_slip;
  logic [2:0][FFE_TAPS-1:0][3:0]     booth_one;
  logic [2:0][FFE_TAPS-1:0][3:0]     booth_two;
  logic [2:0][FFE_TAPS-1:0][3:0]     booth_neg;
  logic [2:0][17:0]                  booth_correction;
  logic [2:0][7:0]                   h1_x1;
  logic [2:0][9:0]                   h1_x3;
  logic [7:0]                        target_x1;
  logic [9:0]                        target_x3;
  logic [11:0]                       target_x9;
  logic                              s4_valid;
  logic [17:0][11:0]                 s4_y;
  logic [9:0]                        s4_time;
  logic                              s4_slip;
  logic                              s4_pre_slip;
  logic [SIGN_BITS-1:0]              s4_operand_sign;
  logic                              s5_valid;
  logic [17:0][3:0][1:0]             s5_map;
  logic [17:0][11:0]                 s5_y;
  logic [9:0]                        s5_time;
  logic                              s5_slip;
  logic                              s5_pre_slip;
  logic [SIGN_BITS-1:0]              s5_operand_sign;
  logic                              s6_valid;
  logic [17:0][1:0]                  s6_decision;
  logic [1:0]                        s6_first_previous;
  logic [17:0][11:0]                 s6_y;
  logic [SIGN_BITS-1:0]              s6_operand_sign;
  logic                              s7_valid;
  logic [17:0]                       s7_error_sign;
  logic [17:0]                       s7_previous_sign;
  logic [SIGN_BITS-1:0]              s7_operand_sign;
  logic                              s7_slip;
  logic                              s7_pre_slip;
  logic                              s9_valid;
  logic [21:0]                       s9_pd;

  prx_sample_port u_sample_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .chan_en       (chan_en),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .adc_word_time (adc_word_time),
    .adc_skip      (adc_skip),
    .s0_valid      (s0_valid),
    .s0_data       (s0_data),
    .s0_time       (s0_time),
    .s0_skip       (s0_skip),
    .slip_pulse    (slip_pulse),
    .empty_pulse   (empty_pulse)
  );

  prx_interp_window u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .chan_en     (chan_en),
    .s0_valid    (s0_valid),
    .s0_data     (s0_data),
    .s0_time     (s0_time),
    .s0_skip     (s0_skip),
    .phase       (phase[15:10]),
    .produce     (produce),
    .gap         (gap),
    .residue     (residue),
    .s1_valid    (s1_valid),
    .s1_x        (s1_x),
    .s1_d        (s1_d),
    .s1_mu       (s1_mu),
    .s1_time     (s1_time),
    .s1_slip     (s1_slip),
    .s1_pre_slip (s1_pre_slip)
  );

  prx_interpolator u_interp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .s1_valid    (s1_valid),
    .s1_x        (s1_x),
    .s1_d        (s1_d),
    .s1_mu       (s1_mu),
    .s1_time     (s1_time),
    .s1_slip     (s1_slip),
    .s1_pre_slip (s1_pre_slip),
    .s2_valid    (s2_valid),
    .s2_z        (s2_z),
    .s2_time     (s2_time),
    .s2_slip     (s2_slip),
    .s2_pre_slip (s2_pre_slip)
  );

  prx_ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s2_valid         (s2_valid),
    .s2_z             (s2_z),
    .s2_time          (s2_time),
    .s2_slip          (s2_slip),
    .s2_pre_slip      (s2_pre_slip),
    .booth_one        (booth_one),
    .booth_two        (booth_two),
    .booth_neg        (booth_neg),
    .booth_correction (booth_correction),
    .s4_valid         (s4_valid),
    .s4_y             (s4_y),
    .s4_time          (s4_time),
    .s4_slip          (s4_slip),
    .s4_pre_slip      (s4_pre_slip),
    .s4_operand_sign  (s4_operand_sign)
  );

  // Set by the first closing of the loop after reset. Until then the detector target also loads
  // while the channel is disabled, so that H1 written after reset sets the lock point. After it
  // the target holds through a disable, and a disabled channel enabled again locks where it was.
  logic closed_once;
  logic detector_clamped;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_once <= 1'b0;
    end else if (cdr_en & chan_en) begin
      closed_once <= 1'b1;
    end
  end

  prx_lms #(
    .FFE_TAPS (FFE_TAPS)
  ) u_lms (
    .clk              (clk),
    .rst              (rst),
    .adapt_en         (adapt_en),
    .checker_locked   (checker_locked),
    .loop_open        (~cdr_en | ~chan_en),
    .target_load      ((~cdr_en & chan_en) | (~closed_once & ~chan_en)),
    .slicer_level     (slicer_level),
    .lms_step         (lms_step),
    .lms_mask         (lms_mask),
    .coef_write       (coef_write),
    .coef_select      (coef_select),
    .h1_write         (h1_write),
    .coef_value       (coef_value),
    .s7_valid         (s7_valid),
    .s7_error_sign    (s7_error_sign),
    .s7_previous_sign (s7_previous_sign),
    .s7_operand_sign  (s7_operand_sign),
    .s7_slip          (s7_slip),
    .s7_pre_slip      (s7_pre_slip),
    .s9_valid         (s9_valid),
    .s9_pd            (s9_pd),
    .coef_used        (coef_used),
    .h1_used          (h1_used),
    .booth_one        (booth_one),
    .booth_two        (booth_two),
    .booth_neg        (booth_neg),
    .booth_correction (booth_correction),
    .h1_x1            (h1_x1),
    .h1_x3            (h1_x3),
    .target_x1        (target_x1),
    .target_x3        (target_x3),
    .target_x9        (target_x9),
    .detector_clamped (detector_clamped)
  );

  prx_dfe_slicer #(
    .SIGN_BITS (SIGN_BITS)
  ) u_dfe_slicer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slicer_level    (slicer_level),
    .h1_x1           (h1_x1[0]),
    .h1_x3           (h1_x3[0]),
    .s4_valid        (s4_valid),
    .s4_y            (s4_y),
    .s4_time         (s4_time),
    .s4_slip         (s4_slip),
    .s4_pre_slip     (s4_pre_slip),
    .s4_operand_sign (s4_operand_sign),
    .s5_valid        (s5_valid),
    .s5_map          (s5_map),
    .s5_y            (s5_y),
    .s5_time         (s5_time),
    .s5_slip         (s5_slip),
    .s5_pre_slip     (s5_pre_slip),
    .s5_operand_sign (s5_operand_sign)
  );

  prx_dfe_prefix #(
    .SIGN_BITS (SIGN_BITS)
  ) u_dfe_prefix (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s5_valid          (s5_valid),
    .s5_map            (s5_map),
    .s5_y              (s5_y),
    .s5_time           (s5_time),
    .s5_slip           (s5_slip),
    .s5_pre_slip       (s5_pre_slip),
    .s5_operand_sign   (s5_operand_sign),
    .s6_valid          (s6_valid),
    .s6_decision       (s6_decision),
    .s6_first_previous (s6_first_previous),
    .s6_y              (s6_y),
    .s6_time           (dec_time),
    .s6_slip           (dec_slip),
    .s6_pre_slip       (dec_pre_slip),
    .s6_operand_sign   (s6_operand_sign)
  );

  assign dec_valid = s6_valid;
  assign dec_code = s6_decision;

  prx_mm_detector #(
    .SIGN_BITS (SIGN_BITS)
  ) u_mm (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slicer_level      (slicer_level),
    .h1_x1             (h1_x1),
    .h1_x3             (h1_x3),
    .target_x1         (target_x1),
    .target_x3         (target_x3),
    .target_x9         (target_x9),
    .s6_valid          (s6_valid),
    .s6_decision       (s6_decision),
    .s6_first_previous (s6_first_previous),
    .s6_y              (s6_y),
    .s6_operand_sign   (s6_operand_sign),
    .s6_slip           (dec_slip),
    .s6_pre_slip       (dec_pre_slip),
    .s7_valid          (s7_valid),
    .s7_error_sign     (s7_error_sign),
    .s7_previous_sign  (s7_previous_sign),
    .s7_operand_sign   (s7_operand_sign),
    .s7_slip           (s7_slip),
    .s7_pre_slip       (s7_pre_slip),
    .s9_valid          (s9_valid),
    .s9_pd             (s9_pd)
  );

  prx_loop_filter u_loop (
    .clk        (clk),
    .rst        (rst),
    .cdr_en     (cdr_en),
    .chan_en    (chan_en),
    .phase_init (phase_init),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .checker_locked (checker_locked),
    .checker_clean  (checker_clean),
    .checker_dirty  (checker_dirty),
    .checker_mismatch (checker_mismatch),
    .checker_lost   (checker_lost),
    .checker_reseed (checker_reseed),
    .detector_clamped (detector_clamped),
    .lock_allowed   (lock_allowed),
    .produce    (produce),
    .s9_valid   (s9_valid),
    .s9_pd      (s9_pd),
    .phase      (phase),
    .freq       (freq)
  );

  prx_adc_command u_command (
    .clk       (clk),
    .rst       (rst),
    .chan_en   (chan_en),
    .adc_delay (adc_delay),
    .phase     (phase),
    .frequency (freq[23:8]),
    .produce   (produce),
    .gap       (gap),
    .residue   (residue),
    .trim      (trim),
    .adc_phase (adc_phase)
  );

  // Timing loop latency, counted along the valid chain. With a word in every
  // cycle, the word captured at the sample port at the end of cycle t-3 is the
  // middle word of the window that fires in t-1 and is in s1 in t, and the
  // word captured in t-4 gives that window's W[17]. The fire must read the
  // phase register itself, against the middle word's phase, and its first
  // point, the oldest sample used, must be W[17] for p = 17 and the middle
  // word's lane 0 for p = 18. From s1 the window reaches s9 in S1_TO_S9 = 8
  // edges, and the cycle in which s9 holds it ends with the phase update. So
  // the loop is 12 cycles with p = 17 and 11 with p = 18, against 14. A stage
  // added between s1 and s9 breaks the check at the first gap, and one added
  // before the fire as soon as the phase moves. The check waits S1_TO_S9
  // cycles after a reset, which the specification's minimum reset length
  // covers.
  localparam int CAPTURE_TO_S1 = 4;
  localparam int S1_TO_S9 = 8;
  localparam int LOOP_LIMIT = 14;

  loop_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !$past(rst, S1_TO_S9)
    |-> s9_valid == $past(s1_valid, S1_TO_S9)
        && (!($past(s0_valid, CAPTURE_TO_S1 - 1) && $past(s0_valid, CAPTURE_TO_S1 - 2) && $past(produce))
            || (s1_valid && s1_mu == 6'($past(phase[15:10]) - $past(adc_word_time[5:0], CAPTURE_TO_S1 - 1))
                && s1_time == $past(adc_word_time[15:6], CAPTURE_TO_S1 - 1) - 10'(s1_mu[5])
                && s1_x[0] == (s1_mu[5] ? $past(adc_data[107:102], CAPTURE_TO_S1) : $past(adc_data[5:0], CAPTURE_TO_S1 - 1))))
        && CAPTURE_TO_S1 + S1_TO_S9 <= LOOP_LIMIT);

endmodule
