// Sample port register, stage 0
module prx_sample_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         chan_en,
  input  logic         adc_valid,
  input  logic [107:0] adc_data,
  input  logic [15:0]  adc_word_time,
  input  logic         adc_skip,
  output logic         s0_valid,
  output logic [107:0] s0_data,
  output logic [15:0]  s0_time,
  output logic         s0_skip,
  output logic         slip_pulse,
  output logic         empty_pulse
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
      slip_pulse <= 1'b0;
      empty_pulse <= 1'b0;
    end else begin
      s0_valid <= adc_valid & chan_en;
      slip_pulse <= adc_valid & adc_skip & chan_en;
      empty_pulse <= ~adc_valid & chan_en;
    end
  end

  prx_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (adc_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s0_data <= adc_data;
    s0_time <= adc_word_time;
    s0_skip <= adc_skip;
  end

endmodule
