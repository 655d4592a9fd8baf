// Loop filter and phase accumulator, stage 10.
// The phase detector output steps the phase by a proportional part, and every produced window
// by the frequency register, together clamped to half a UI. The frequency part goes with the fire
// rather than with s9, so that P moves with the words and an empty cycle holds it at once. The
// phase is one UI modulo 2^16 and simply wraps, since the ADC follows it and the interpolator
// only applies the residue against each word's own phase.
module prx_loop_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        cdr_en,
  input  logic        chan_en,
  input  logic [15:0] phase_init,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic        produce,
  input  logic        s9_valid,
  input  logic [21:0] s9_pd,
  output logic [15:0] phase,
  output logic [23:0] freq
);

  localparam logic signed [22:0] STEP_MAX = 23'sd32767;
  localparam logic signed [22:0] STEP_MIN = -23'sd32768;
  localparam logic signed [24:0] FREQ_MAX = 25'sh7fffff;
  localparam logic signed [24:0] FREQ_MIN = -25'sh800000;

  logic signed [21:0] proportional;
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
  logic signed [24:0] freq_sum;
  logic [23:0]        freq_next;

  // Phase plus the frequency part of the step
  assign freq_step = produce ? 16'(signed'(freq) >>> 8) : 16'd0;
  assign phase_offset = phase + freq_step;
  assign phase_high = phase + 16'(STEP_MAX);
  assign phase_low = phase + 16'(STEP_MIN);

  // Proportional part, and the clamp of the step found by comparing it with
  // the room that the frequency part leaves, so that the late shifted word
  // meets only one adder and one compare
  assign proportional = signed'(s9_pd) >>> kp_shift;
  assign integral = signed'(s9_pd) >>> ki_shift;
  assign room_high = STEP_MAX - 23'(freq_step);
  assign room_low = STEP_MIN - 23'(freq_step);
  assign step_high = 23'(proportional) > room_high;
  assign step_low = 23'(proportional) < room_low;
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

  // Frequency update
  assign freq_sum = 25'(signed'(freq)) + 25'(integral);

  always_comb begin
    if (freq_sum > FREQ_MAX) begin
      freq_next = FREQ_MAX[23:0];
    end else if (freq_sum < FREQ_MIN) begin
      freq_next = FREQ_MIN[23:0];
    end else begin
      freq_next = freq_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      freq <= '0;
    end else if (!cdr_en || !chan_en) begin
      phase <= phase_init;
      freq <= '0;
    end else begin
      phase <= phase_next;
      freq <= s9_valid ? freq_next : freq;
    end
  end

endmodule
