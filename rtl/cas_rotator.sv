// De-rotation of interpolated value and slope pairs by the predicted phase.
module cas_rotator
  import cas_cosine_pkg::quarter_cosine;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,

  input  logic        phase_valid,
  input  logic [15:0] phase,
  input  logic        pair_valid,
  input  logic        pair_slope,
  input  logic        pair_forward,
  input  logic [10:0] pair_i,
  input  logic [10:0] pair_q,

  output logic        rotated_valid,
  output logic        rotated_slope,
  output logic        rotated_forward,
  output logic [10:0] rotated_i,
  output logic [10:0] rotated_q
);

  // TABLE LOOKUP
  // The phase is rounded half up to 1024 points a turn, and the table holds
  // a quarter wave, so the far entry gives the sine.
  logic [9:0]         angle;
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic signed [11:0] near;
  logic signed [11:0] far;
  logic signed [11:0] cosine_next;
  logic signed [11:0] sine_next;

  assign angle = phase[15:6] + {9'd0, phase[5]};
  assign quadrant = angle[9:8];
  assign offset = angle[7:0];
  assign near = signed'({1'b0, quarter_cosine({1'b0, offset})});
  assign far = signed'({1'b0, quarter_cosine(9'd256 - {1'b0, offset})});

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_next = near;
        sine_next = far;
      end
      2'd1: begin
        cosine_next = -far;
        sine_next = near;
      end
      2'd2: begin
        cosine_next = -near;
        sine_next = -far;
      end
      default: begin
        cosine_next = far;
        sine_next = -near;
      end
    endcase
  end

  logic               table_clk;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  cas_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    cosine <= cosine_next;
    sine <= sine_next;
  end

  // ROTATION
  // real = x_i cos + x_q sin and imaginary = x_q cos - x_i sin, rounded half up
  // by 2^11 and saturated to 11 bits.
  logic signed [10:0] in_i;
  logic signed [10:0] in_q;
  logic signed [23:0] real_sum;
  logic signed [23:0] imaginary_sum;
  logic signed [12:0] real_wide;
  logic signed [12:0] imaginary_wide;
  logic signed [10:0] real_part;
  logic signed [10:0] imaginary_part;

  assign in_i = signed'(pair_i);
  assign in_q = signed'(pair_q);
  assign real_sum = 24'(in_i) * 24'(cosine) + 24'(in_q) * 24'(sine) + 24'sd1024;
  assign imaginary_sum = 24'(in_q) * 24'(cosine) - 24'(in_i) * 24'(sine) + 24'sd1024;
  assign real_wide = real_sum[23:11];
  assign imaginary_wide = imaginary_sum[23:11];
  assign real_part = (real_wide > 13'sd1023) ? 11'sd1023 : (real_wide < -13'sd1024) ? -11'sd1024 : real_wide[10:0];
  assign imaginary_part = (imaginary_wide > 13'sd1023) ? 11'sd1023 : (imaginary_wide < -13'sd1024) ? -11'sd1024 : imaginary_wide[10:0];

  logic rotate_clk;

  cas_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotated_i <= real_part;
    rotated_q <= imaginary_part;
    rotated_slope <= pair_slope;
    rotated_forward <= pair_forward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else if (soft_reset) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= pair_valid;
    end
  end

endmodule
