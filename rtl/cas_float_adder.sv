// Float adder lane: align and add, then normalize, round half up and saturate.
module cas_float_adder (
  input  logic        clk,
  input  logic [23:0] operand_a,
  input  logic [23:0] operand_b,
  input  logic [15:0] control,        // [0] subtract
  output logic [23:0] result
);

  import cas_float_pkg::*;

  // OPERAND SELECT
  logic [23:0] a;
  logic [23:0] b;
  logic        subtract;

  always_ff @(posedge clk) begin
    a <= operand_a;
    b <= operand_b;
    subtract <= control[0];
  end

  // ALIGN AND ADD
  // A subtraction negates B after the swap, so that no carry chain stands ahead of the
  // alignment shift. As the larger operand it is negated beside the shift. As the smaller
  // one it is inverted after the shift, and the carry into the sum restores the rounding:
  // rhu(-x, d) = ~floor(x / 2^d) + 1 - round + tie, where a tie (a remainder of exactly one
  // half) is the only case in which rhu(-x, d) and -rhu(x, d) differ.
  logic               swap;
  logic signed [16:0] big_raw;
  logic signed [16:0] big_mantissa;
  logic signed [16:0] small_mantissa;
  logic [7:0]         big_exponent;
  logic [7:0]         distance;
  logic               negate_small;
  logic signed [32:0] small_shifted;
  logic signed [32:0] shifted;
  logic               round;
  logic               tie;
  logic [15:0]        below;
  logic signed [32:0] aligned;
  logic               carry;
  logic signed [34:0] sum_next;

  always_comb begin
    swap = b[23:16] > a[23:16];
    big_raw = swap ? 17'($signed(b[15:0])) : 17'($signed(a[15:0]));
    small_mantissa = swap ? 17'($signed(a[15:0])) : 17'($signed(b[15:0]));
    big_exponent = swap ? b[23:16] : a[23:16];
    distance = swap ? b[23:16] - a[23:16] : a[23:16] - b[23:16];
    big_mantissa = (subtract && swap) ? -big_raw : big_raw;
    negate_small = subtract && !swap;
    small_shifted = {small_mantissa, 16'd0};
    shifted = small_shifted >>> distance[4:0];
    round = 1'b0;
    tie = 1'b0;
    below = 16'd0;
    if (distance > 8'd16 && distance < 8'd32) begin
      round = small_mantissa[distance[4:0] - 5'd17];
      below = 16'((17'd1 << (distance[4:0] - 5'd17)) - 17'd1);
      tie = round && (small_mantissa[15:0] & below) == 16'd0;
    end
    if (distance >= 8'd32) begin
      aligned = 33'sd0;
      carry = 1'b0;
    end else if (negate_small) begin
      aligned = ~shifted;
      carry = !round || tie;
    end else begin
      aligned = shifted;
      carry = round;
    end
    sum_next = 35'($signed({big_mantissa, 16'd0})) + 35'(aligned) + $signed({34'd0, carry});
  end

  // A zero operand passes the other one through unchanged, as the model does. The normalize
  // stage gives the same word except for a mantissa of -32768, which it would turn into -16384
  // with the next exponent; that case is flagged and rebuilt from the larger exponent.
  logic pass_minimum_next;

  assign pass_minimum_next = (b[15:0] == 16'd0 && a[15:0] == 16'h8000)
                          || (a[15:0] == 16'd0 && !subtract && b[15:0] == 16'h8000);

  logic signed [34:0] sum;
  logic [7:0]         exponent;
  logic               pass_minimum;

  always_ff @(posedge clk) begin
    sum <= sum_next;
    exponent <= big_exponent;
    pass_minimum <= pass_minimum_next;
  end

  // NORMALIZE
  // The sum is shifted left until its leading magnitude bit sits at bit 33; the mantissa is then
  // bits 34 to 19 rounded half up, which is the model's rounding at any length.
  logic [34:0]        magnitude;
  logic [5:0]         length;
  logic signed [34:0] left;
  logic signed [17:0] rounded;
  logic signed [16:0] mantissa;
  logic signed [10:0] result_exponent;

  always_comb begin
    magnitude = sum[34] ? 35'd0 - sum : sum;
    length = 6'd0;
    for (int index = 0; index < 35; index++) begin
      if (magnitude[index]) begin
        length = 6'(index + 1);
      end
    end
    left = sum <<< (6'd34 - length);
    rounded = (18'($signed(left[34:18])) + 18'sd1) >>> 1;
    mantissa = rounded[16:0];
    result_exponent = 11'(exponent) - 11'sd31 + 11'(length);
    if (mantissa == 17'sd32768) begin
      mantissa = 17'sd16384;
      result_exponent = result_exponent + 11'sd1;
    end
    if (pass_minimum) begin
      result = {exponent, 16'h8000};
    end else if (sum == 35'sd0) begin
      result = FLOAT_ZERO;
    end else if (result_exponent > 11'sd255) begin
      result = {8'd255, sum[34] ? 16'h8001 : 16'h7FFF};
    end else if (result_exponent < 11'sd1) begin
      result = FLOAT_ZERO;
    end else begin
      result = {result_exponent[7:0], mantissa[15:0]};
    end
  end

endmodule
