// Soft-symbol expectation and the timing and phase errors of the forward pass.
module cas_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic [1:0]  iteration,

  input  logic        predict_valid,
  input  logic [8:0]  predict_symbol,

  output logic        llr_read_enable,
  output logic [8:0]  llr_read_addr,
  input  logic [11:0] llr_read_pair,

  input  logic        rotated_valid,
  input  logic        rotated_slope,
  input  logic        rotated_forward,
  input  logic [10:0] rotated_i,
  input  logic [10:0] rotated_q,

  output logic        error_valid,
  output logic [11:0] error_timing,
  output logic [15:0] error_phase
);

  // EXPECTATION
  // tanh(L / 8) of a 6-bit LLR code L, linear between knots at |L| = 0, 8, 16,
  // 24 and 32 in Q0.12, then rounded half up to Q0.7 and saturated. Note that
  // the result runs from -128 to 127, so it is not symmetric.
  localparam logic [11:0] KNOT_1 = 12'd3119;   // 4096 tanh(1)
  localparam logic [11:0] KNOT_2 = 12'd3949;   // 4096 tanh(2)
  localparam logic [11:0] KNOT_3 = 12'd4076;   // 4096 tanh(3)
  localparam logic [11:0] KNOT_4 = 12'd4093;   // 4096 tanh(4)

  function automatic logic signed [7:0] expectation(input logic signed [5:0] llr);
    logic [5:0]         magnitude;
    logic [1:0]         segment;
    logic [3:0]         remainder;
    logic [11:0]        knot;
    logic [11:0]        step;
    logic [15:0]        level;
    logic signed [16:0] signed_level;
    logic signed [8:0]  rounded;
    magnitude = llr[5] ? 6'(-llr) : 6'(llr);
    segment = (magnitude[5] || magnitude[4:3] == 2'd3) ? 2'd3 : magnitude[4:3];
    remainder = 4'(magnitude - {1'b0, segment, 3'b000});
    case (segment)
      2'd0: begin
        knot = 12'd0;
        step = KNOT_1;
      end
      2'd1: begin
        knot = KNOT_1;
        step = KNOT_2 - KNOT_1;
      end
      2'd2: begin
        knot = KNOT_2;
        step = KNOT_3 - KNOT_2;
      end
      default: begin
        knot = KNOT_3;
        step = KNOT_4 - KNOT_3;
      end
    endcase
    level = {1'b0, knot, 3'b000} + 16'(step) * 16'(remainder);
    signed_level = llr[5] ? -signed'({1'b0, level}) : signed'({1'b0, level});
    rounded = 9'((signed_level + 17'sd128) >>> 8);
    expectation = (rounded > 9'sd127) ? 8'sd127 : 8'(rounded);
  endfunction

  // LLR READ
  // From iteration 1 on, the pair of the predicted symbol is read at once and
  // its expectation is held until the symbol's value pair arrives.
  logic       soft_decisions;
  logic [1:0] pair_due;         // read one and two cycles back
  logic       expect_clk;
  logic signed [7:0] expect_i;
  logic signed [7:0] expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_decisions <= 1'b0;
      llr_read_enable <= 1'b0;
      llr_read_addr <= 9'd0;
      pair_due <= 2'd0;
    end else if (soft_reset) begin
      soft_decisions <= 1'b0;
      llr_read_enable <= 1'b0;
      llr_read_addr <= 9'd0;
      pair_due <= 2'd0;
    end else begin
      if (predict_valid) begin
        soft_decisions <= iteration != 2'd0;
      end
      llr_read_enable <= predict_valid && iteration != 2'd0;
      llr_read_addr <= (predict_valid && iteration != 2'd0) ? predict_symbol : 9'd0;
      pair_due <= {pair_due[0], llr_read_enable};
    end
  end

  cas_clock_gate u_expect_gate (
    .clk         (clk),
    .enable      (pair_due[1]),
    .test_enable (scan_en),
    .gated_clk   (expect_clk)
  );

  always_ff @(posedge expect_clk) begin
    expect_i <= expectation(llr_read_pair[5:0]);
    expect_q <= expectation(llr_read_pair[11:6]);
  end

  // SLOPE HOLD
  // The rotated slope pair comes one cycle ahead of the rotated value pair.
  logic              slope_clk;
  logic signed [10:0] slope_i;
  logic signed [10:0] slope_q;

  cas_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (rotated_valid && rotated_slope && rotated_forward),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope_i <= rotated_i;
    slope_q <= rotated_q;
  end

  // ERRORS
  // In iteration 0 there are no LLRs yet, and the expectation is the sign of
  // the de-rotated sample at full scale.
  logic               value_arrives;
  logic signed [10:0] value_i;
  logic signed [10:0] value_q;
  logic signed [7:0]  weight_i;
  logic signed [7:0]  weight_q;
  logic signed [19:0] phase_sum;
  logic signed [19:0] timing_sum;
  logic signed [16:0] phase_wide;
  logic signed [14:0] timing_wide;
  logic signed [15:0] phase_next;
  logic signed [11:0] timing_next;
  logic               error_clk;

  assign value_arrives = rotated_valid && !rotated_slope && rotated_forward;
  assign value_i = signed'(rotated_i);
  assign value_q = signed'(rotated_q);
  assign weight_i = soft_decisions ? expect_i : value_i[10] ? -8'sd127 : 8'sd127;
  assign weight_q = soft_decisions ? expect_q : value_q[10] ? -8'sd127 : 8'sd127;

  assign phase_sum = 20'(weight_i) * 20'(value_q) - 20'(weight_q) * 20'(value_i) + 20'sd4;
  assign timing_sum = 20'(weight_i) * 20'(slope_i) + 20'(weight_q) * 20'(slope_q) + 20'sd16;
  assign phase_wide = phase_sum[19:3];
  assign timing_wide = timing_sum[19:5];
  assign phase_next = (phase_wide > 17'sd32767) ? 16'sd32767 : (phase_wide < -17'sd32768) ? -16'sd32768 : phase_wide[15:0];
  assign timing_next = (timing_wide > 15'sd2047) ? 12'sd2047 : (timing_wide < -15'sd2048) ? -12'sd2048 : timing_wide[11:0];

  cas_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (value_arrives),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_phase <= phase_next;
    error_timing <= timing_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (soft_reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= value_arrives;
    end
  end

endmodule
