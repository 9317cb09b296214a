// Multiplier lane: float products and float-gain times fixed-value products, three stages.
module cas_float_multiplier (
  input  logic        clk,
  input  logic [23:0] operand_a,      // float, the gain of a fixed product
  input  logic [23:0] operand_b,      // float, or the fixed factor in [15:0]
  input  logic        load_b,         // an operation of a symbol selects operand B
  input  logic [15:0] operand_c,      // addend of a fixed product
  input  logic [15:0] control,
  input  logic [15:0] error_value,    // taken in the multiply stage instead of operand B
  output logic [23:0] result
);

  import cas_float_pkg::*;

  // CONTROL FIELDS
  // [0] fixed product, [4:1] signed shift, [5] 12-bit product, [6] wrap the sum, [7] error in B
  logic        select_fixed;
  logic [3:0]  select_shift;
  logic        select_narrow;
  logic        select_wrap;
  logic        select_error;

  assign select_fixed = control[0];
  assign select_shift = control[4:1];
  assign select_narrow = control[5];
  assign select_wrap = control[6];
  assign select_error = control[7];

  // OPERAND SELECT
  logic [23:0] a;
  logic [23:0] b;
  logic [15:0] addend;
  logic        fixed;
  logic [3:0]  shift;
  logic        narrow;
  logic        wrap;
  logic        use_error;

  always_ff @(posedge clk) begin
    a <= operand_a;
    // Operand B loads only for an operation of a symbol and holds otherwise.
    if (load_b) begin
      b <= operand_b;
    end
    addend <= operand_c;
    fixed <= select_fixed;
    shift <= select_shift;
    narrow <= select_narrow;
    wrap <= select_wrap;
    use_error <= select_error;
  end

  // MULTIPLY
  logic signed [15:0] factor;
  logic signed [31:0] product_next;
  logic signed [9:0]  scale_next;

  assign factor = use_error ? error_value : b[15:0];
  assign product_next = $signed(a[15:0]) * factor;

  // A float product takes the exponent sum; a fixed product takes the bits it drops.
  always_comb begin
    if (fixed) begin
      scale_next = 10'sd142 - $signed({2'b00, a[23:16]}) - 10'($signed(shift));
    end else begin
      scale_next = $signed({2'b00, a[23:16]}) + $signed({2'b00, b[23:16]}) - 10'sd142;
    end
  end

  logic signed [31:0] product;
  logic signed [9:0]  scale;
  logic [15:0]        sum_addend;
  logic               sum_fixed;
  logic               sum_narrow;
  logic               sum_wrap;

  always_ff @(posedge clk) begin
    product <= product_next;
    scale <= scale_next;
    sum_addend <= addend;
    sum_fixed <= fixed;
    sum_narrow <= narrow;
    sum_wrap <= wrap;
  end

  // FLOAT NORMALIZE
  // Normalized factors give a product of 29 to 31 significant bits.
  logic [4:0]         float_shift;
  logic signed [16:0] float_mantissa;
  logic signed [10:0] float_exponent;
  logic [23:0]        float_result;

  always_comb begin
    if (product >= 32'sh40000000 || product <= -32'sh40000000) begin
      float_shift = 5'd16;
    end else if (product >= 32'sh20000000 || product <= -32'sh20000000) begin
      float_shift = 5'd15;
    end else begin
      float_shift = 5'd14;
    end
    float_mantissa = 17'((33'(product) + (33'sd1 <<< (float_shift - 5'd1))) >>> float_shift);
    float_exponent = 11'(scale) + 11'(float_shift);
    if (float_mantissa == 17'sd32768) begin
      float_mantissa = 17'sd16384;
      float_exponent = float_exponent + 11'sd1;
    end
    if (product == 32'sd0) begin
      float_result = FLOAT_ZERO;
    end else if (float_exponent > 11'sd255) begin
      float_result = {8'd255, product[31] ? 16'h8001 : 16'h7FFF};
    end else if (float_exponent < 11'sd1) begin
      float_result = FLOAT_ZERO;
    end else begin
      float_result = {float_exponent[7:0], float_mantissa[15:0]};
    end
  end

  // FIXED ROUND AND SATURATE
  logic signed [32:0] rounded;
  logic signed [16:0] limited;
  logic signed [16:0] total;
  logic [15:0]        fixed_result;

  always_comb begin
    if (scale > 10'sd31) begin
      rounded = 33'sd0;
    end else if (scale > 10'sd0) begin
      rounded = 33'(product >>> scale[4:0]) + 33'(product[scale[4:0] - 5'd1]);
    end else begin
      rounded = 33'(product);
    end
    // A nonzero product under a negative drop is shifted left by at least one bit, past every limit.
    if (scale < 10'sd0 && product != 32'sd0) begin
      limited = product[31] ? -17'sd32768 : 17'sd32767;
    end else if (rounded > 33'sd32767) begin
      limited = 17'sd32767;
    end else if (rounded < -33'sd32768) begin
      limited = -17'sd32768;
    end else begin
      limited = 17'(rounded);
    end
    if (sum_narrow) begin
      if (limited > 17'sd2047) begin
        limited = 17'sd2047;
      end else if (limited < -17'sd2048) begin
        limited = -17'sd2048;
      end
    end
    total = 17'($signed(sum_addend)) + limited;
    if (sum_wrap) begin
      fixed_result = total[15:0];
    end else if (total > 17'sd32767) begin
      fixed_result = 16'h7FFF;
    end else if (total < -17'sd32768) begin
      fixed_result = 16'h8000;
    end else begin
      fixed_result = total[15:0];
    end
  end

  assign result = sum_fixed ? {8'd0, fixed_result} : float_result;

endmodule
