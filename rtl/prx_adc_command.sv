// ADC sampling phase command, outside the timing loop.
// The command leads the phase by the frequency term times the delay from the phase register to
// the residue of the word sampled at that command: ADC_DELAY cycles in the ADC interface and 4
// of our own (target, command, sample port, middle word). A trim integrates the residue of every
// produced window, so that the mean residue goes to zero whatever the true delay. The command
// register moves toward the rounded target by at most 8/64 UI a cycle and drives the port itself.
// The ADC takes one command a word, and each upward wrap of the command moves its framing one
// sample later, so after 18 wraps it skips a word start and the next word would take a command
// two steps on. A counter mirrors that framing from our own wraps, and from the predicted skip
// until its gap reaches the window one frequency step is taken off the target. A gap that comes
// unpredicted aligns the counter, and a prediction that no gap follows ends the predictions
// until the next gap.
module prx_adc_command (
  input  logic         clk,
  input  logic         rst,
  input  logic         chan_en,
  input  logic [3:0]   adc_delay,
  input  logic [15:0]  phase,
  input  logic [15:0]  frequency,
  input  logic         produce,
  input  logic         gap,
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
  logic [5:0]         command_next;
  logic               wrap_up;
  logic               wrap_down;
  logic               window_gap;
  logic               skip;
  logic               time_out;
  logic [4:0]         slot;
  logic               synced;
  logic               hold;
  logic [4:0]         hold_age;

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
    target <= 6'((phase + lead + trim - (hold ? frequency : 16'd0) + 16'd512) >> 10);
  end

  // Command, slew limited the shorter way round, held while the channel is disabled
  assign delta = signed'(target - adc_phase);
  assign move = (delta > SLEW) ? SLEW : (delta < -SLEW) ? -SLEW : delta;

  assign command_next = adc_phase + move;

  always_ff @(posedge clk) begin
    if (rst) begin
      adc_phase <= '0;
    end else if (chan_en) begin
      adc_phase <= command_next;
    end
  end

  // Skip prediction
  assign wrap_up = chan_en & (move > 6'sd0) & (command_next < adc_phase);
  assign wrap_down = chan_en & (move < 6'sd0) & (command_next > adc_phase);
  assign window_gap = chan_en & gap;
  assign skip = wrap_up & (slot == 5'd17);
  assign time_out = hold & (hold_age == 5'(adc_delay) + 5'd8);

  always_ff @(posedge clk) begin
    if (rst || !chan_en) begin
      slot <= '0;
      synced <= 1'b0;
      hold <= 1'b0;
      hold_age <= '0;
    end else begin
      if (window_gap && !hold) begin
        slot <= '0;
      end else if (wrap_up) begin
        slot <= (slot == 5'd17) ? 5'd0 : slot + 5'd1;
      end else if (wrap_down) begin
        slot <= (slot == 5'd0) ? 5'd17 : slot - 5'd1;
      end

      if (window_gap && !hold) begin
        synced <= 1'b1;
      end else if (time_out) begin
        synced <= 1'b0;
      end

      if (skip && synced) begin
        hold <= 1'b1;
      end else if (window_gap || time_out) begin
        hold <= 1'b0;
      end

      if (skip && synced) begin
        hold_age <= '0;
      end else if (hold) begin
        hold_age <= hold_age + 5'd1;
      end
    end
  end

endmodule
