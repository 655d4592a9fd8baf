// Interpolator window and point select, stage 1.
// The window is the middle word with the last sample before it and the first two after it,
// W[17..37]. When a word arrives (fire), the residue of the phase against the middle word's own
// phase picks p = 17 or 18 and the 19 points W[p..p+18] with their right-hand differences, which
// are registered with mu, the residue's fraction, and the grid time of the first point.
module prx_interp_window (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              chan_en,
  input  logic              s0_valid,
  input  logic [107:0]      s0_data,
  input  logic [15:0]       s0_time,
  input  logic              s0_skip,
  input  logic [15:10]      phase,
  output logic              produce,
  output logic              gap,
  output logic [15:10]      residue,
  output logic              s1_valid,
  output logic [18:0][5:0]  s1_x,
  output logic [18:0][6:0]  s1_d,
  output logic [5:0]        s1_mu,
  output logic [9:0]        s1_time,
  output logic              s1_slip,
  output logic              s1_pre_slip
);

  logic [107:0]        mid_data;
  logic [15:0]         mid_time;
  logic                mid_skip;
  logic [5:0]          old17;
  logic [1:0]          fill_count;
  logic                filled;
  logic [20:0][5:0]    window;
  logic [19:0][6:0]    difference;
  logic [9:0]          time_before;
  logic                early;
  logic [18:0][5:0]    point_x;
  logic [18:0][6:0]    point_d;
  logic [9:0]          point_time;
  logic                window_clk;
  logic                stage_clk;

  // Window words
  prx_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    mid_data <= s0_data;
    mid_time <= s0_time;
    mid_skip <= s0_skip;
    old17 <= mid_data[107:102];
  end

  // The first two words after reset or enable only fill the window
  always_ff @(posedge clk) begin
    if (rst || !chan_en) begin
      fill_count <= 2'd0;
    end else if (s0_valid && !filled) begin
      fill_count <= fill_count + 2'd1;
    end
  end

  assign filled = fill_count[1];
  assign produce = s0_valid & filled;
  assign gap = filled & ~s0_valid;

  // W[17..37] at index 0..20, and the differences of both selections, ahead of the phase
  assign window = {s0_data[11:0], mid_data, old17};

  for (genvar index = 0; index < 20; index++) begin : g_difference
    assign difference[index] = 7'(signed'(window[index+1])) - 7'(signed'(window[index]));
  end

  assign time_before = mid_time[15:6] - 10'd1;

  // Residue r = P - phase. Its low 10 bits are those of P, so only r[15:10] is formed, and its
  // sign picks p = 17.
  assign residue = phase - mid_time[5:0];
  assign early = residue[15];

  for (genvar k = 0; k < 19; k++) begin : g_point
    assign point_x[k] = early ? window[k] : window[k+1];
    assign point_d[k] = early ? difference[k] : difference[k+1];
  end

  assign point_time = early ? time_before : mid_time[15:6];

  prx_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s1_x <= point_x;
    s1_d <= point_d;
    s1_mu <= residue;
    s1_time <= point_time;
  end

  // Slip flags: the middle word follows a drop, or the next word does
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      s1_slip <= 1'b0;
      s1_pre_slip <= 1'b0;
    end else begin
      s1_slip <= mid_skip;
      s1_pre_slip <= s0_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= produce;
    end
  end

endmodule
