// ADC sampling phase command, outside the timing loop.
// The command leads the phase by the frequency term times the delay from the phase register to
// the residue of the word sampled at that command: ADC_DELAY cycles in the ADC interface and 4
// of our own (target, command, sample port, middle word). A trim integrates the residue of every
// produced window, so that the mean residue goes to zero whatever the true delay. The command
// register moves toward the rounded target by at most 8/64 UI a cycle and drives the port itself.
module prx_adc_command (
  input  logic         clk,
  input  logic         rst,
  input  logic         chan_en,
  input  logic [3:0]   adc_delay,
  input  logic [15:0]  phase,
  input  logic [15:0]  frequency,
  input  logic         produce,
  input  logic [15:10] residue,
  output logic [15:0]  trim,
  output logic [5:0]   adc_phase
);

  localparam int OWN_STAGES = 4;
  localparam logic signed [5:0] SLEW = 6'sd8;

  logic [15:0]        lead;
  logic [15:0]        residue_step;
  logic [5:0]         target;
  logic signed [5:0]  delta;
  logic signed [5:0]  move;

  // Lead, the frequency part of the step times the whole delay, modulo one UI
  always_ff @(posedge clk) begin
    lead <= frequency * 16'(5'(adc_delay) + 5'(OWN_STAGES));
  end

  // Trim, r >>> 6 added in every produced cycle
  assign residue_step = 16'(signed'({residue, phase[9:6]}));

  always_ff @(posedge clk) begin
    if (rst) begin
      trim <= '0;
    end else if (produce) begin
      trim <= trim + residue_step;
    end
  end

  // Target, rounded to 1/64 UI
  always_ff @(posedge clk) begin
    target <= 6'((phase + lead + trim + 16'd512) >> 10);
  end

  // Command, slew limited the shorter way round, held while the channel is disabled
  assign delta = signed'(target - adc_phase);
  assign move = (delta > SLEW) ? SLEW : (delta < -SLEW) ? -SLEW : delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      adc_phase <= '0;
    end else if (chan_en) begin
      adc_phase <= adc_phase + move;
    end
  end

endmodule
