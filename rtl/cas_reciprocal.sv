// Float reciprocal: table seed and one Newton step, four stages.
module cas_reciprocal (
  input  logic        clk,
  input  logic [23:0] operand_a,
  output logic [23:0] result
);

  import cas_float_pkg::*;

  // SEED TABLE
  // Entry i is 2^23 / (2i + 257) rounded, the reciprocal at the middle of mantissa interval i.
  typedef logic [14:0] seed_table_t [128];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = 15'((32'd8388608 + 32'(index + 128)) / 32'(2 * index + 257));
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // OPERAND SELECT
  logic [23:0] a;

  always_ff @(posedge clk) begin
    a <= operand_a;
  end

  // SEED AND FIRST PRODUCT
  logic [14:0] seed_next;
  logic [29:0] product_next;
  logic        invalid_next;

  assign invalid_next = a[15] || a[15:0] == 16'd0;
  assign seed_next = SEED[a[13:7]];
  assign product_next = a[14:0] * seed_next;

  logic [14:0] seed;
  logic [29:0] product;
  logic [7:0]  exponent;
  logic        invalid;

  always_ff @(posedge clk) begin
    seed <= seed_next;
    product <= product_next;
    exponent <= a[23:16];
    invalid <= invalid_next;
  end

  // NEWTON PRODUCT
  // The rounded correction (2^30 - m * seed) / 2^14 lies within 2^15 +- 256 for every mantissa,
  // so seed * correction is seed * 2^15 plus seed times a 9-bit deviation.
  logic [31:0]        correction;
  logic signed [8:0]  deviation;
  logic signed [24:0] offset_next;

  assign correction = 32'h40002000 - 32'(product);
  assign deviation = 9'(correction[29:14] - 16'd32768);
  assign offset_next = $signed({1'b0, seed}) * deviation;

  logic signed [24:0] offset;
  logic [14:0]        refined_seed;
  logic [7:0]         refined_exponent;
  logic               refined_invalid;

  always_ff @(posedge clk) begin
    offset <= offset_next;
    refined_seed <= seed;
    refined_exponent <= exponent;
    refined_invalid <= invalid;
  end

  // NORMALIZE
  // The refined quotient lies in [2^14, 2^15], so only 2^15 needs a shift.
  logic [16:0]        refined;
  logic [15:0]        mantissa;
  logic signed [9:0]  result_exponent;

  always_comb begin
    refined = 17'(refined_seed) + 17'((offset + 25'sd16384) >>> 15);
    result_exponent = 10'sd255 - $signed({2'b00, refined_exponent});
    mantissa = refined[15:0];
    if (refined[15]) begin
      mantissa = 16'd16384;
      result_exponent = result_exponent + 10'sd1;
    end
    if (refined_invalid) begin
      result = FLOAT_MAX;
    end else if (result_exponent > 10'sd255) begin
      result = FLOAT_MAX;
    end else if (result_exponent < 10'sd1) begin
      result = FLOAT_ZERO;
    end else begin
      result = {result_exponent[7:0], mantissa};
    end
  end

endmodule
