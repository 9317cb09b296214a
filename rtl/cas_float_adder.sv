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
  // The negated B mantissa needs 17 bits, since -(-32768) is kept exactly.
  logic signed [16:0] a_mantissa;
  logic signed [16:0] b_mantissa;
  logic signed [16:0] big_mantissa;
  logic signed [16:0] small_mantissa;
  logic [7:0]         big_exponent;
  logic [7:0]         distance;
  logic signed [32:0] small_shifted;
  logic signed [32:0] aligned;
  logic signed [34:0] sum_next;

  always_comb begin
    a_mantissa = 17'($signed(a[15:0]));
    b_mantissa = subtract ? -17'($signed(b[15:0])) : 17'($signed(b[15:0]));
    if (b[23:16] > a[23:16]) begin
      big_mantissa = b_mantissa;
      small_mantissa = a_mantissa;
      big_exponent = b[23:16];
      distance = b[23:16] - a[23:16];
    end else begin
      big_mantissa = a_mantissa;
      small_mantissa = b_mantissa;
      big_exponent = a[23:16];
      distance = a[23:16] - b[23:16];
    end
    small_shifted = {small_mantissa, 16'd0};
    if (distance >= 8'd32) begin
      aligned = 33'sd0;
    end else if (distance > 8'd16) begin
      aligned = (small_shifted >>> distance[4:0]) + $signed({32'd0, small_mantissa[distance[4:0] - 5'd17]});
    end else begin
      aligned = small_shifted >>> distance[4:0];
    end
    sum_next = 35'($signed({big_mantissa, 16'd0})) + 35'(aligned);
  end

  // A zero operand passes the other one through unchanged, as the model does; only a mantissa
  // of -32768 would come out of the normalize stage in another form.
  logic        pass_next;
  logic [23:0] pass_value_next;

  assign pass_next = b[15:0] == 16'd0 || (a[15:0] == 16'd0 && !subtract);
  assign pass_value_next = (b[15:0] == 16'd0) ? a : b;

  logic signed [34:0] sum;
  logic [7:0]         exponent;
  logic               pass;
  logic [23:0]        pass_value;

  always_ff @(posedge clk) begin
    sum <= sum_next;
    exponent <= big_exponent;
    pass <= pass_next;
    pass_value <= pass_value_next;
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
    if (pass) begin
      result = pass_value;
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
