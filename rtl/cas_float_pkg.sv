// Engine float format and the conversions between it and the register and memory formats.
package cas_float_pkg;

  // ENGINE FLOAT
  // {exponent[7:0], mantissa[15:0]}: value = mantissa * 2^(exponent - 142), zero is all zero.
  localparam int FLOAT_BIAS = 142;

  localparam logic [23:0] FLOAT_ZERO = 24'h000000;
  localparam logic [23:0] FLOAT_MAX = 24'hFF7FFF;

  // STORED COVARIANCE BIASES
  localparam int STORE_BIAS_P00 = 107;
  localparam int STORE_BIAS_P01 = 97;
  localparam int STORE_BIAS_P11 = 87;

  // REGISTER FLOAT
  // (1024 + f) * 2^(E - 58) with E = word[15:10] and f = word[9:0]; E = 0 is zero.
  function automatic logic [23:0] float_from_register(input logic [15:0] word);
    logic [7:0] exponent;
    logic [15:0] mantissa;
    if (word[15:10] == 6'd0) begin
      return FLOAT_ZERO;
    end
    exponent = {2'b00, word[15:10]} + 8'd80;
    mantissa = {2'b01, word[9:0], 4'b0000};
    return {exponent, mantissa};
  endfunction

  // STORE DIAGONAL
  // Six-bit mantissa with a hidden one, rounded up.
  function automatic logic [9:0] store_diagonal(input logic [23:0] value, input int bias);
    logic signed [15:0] mantissa;
    logic [7:0] exponent;
    logic [7:0] short;
    logic signed [9:0] code;
    mantissa = value[15:0];
    exponent = value[23:16];
    if (mantissa <= 0) begin
      return 10'd32;
    end
    short = 8'((17'(mantissa) + 17'd511) >> 9);
    code = 10'(exponent) - 10'(bias);
    if (short == 8'd64) begin
      short = 8'd32;
      code = code + 10'sd1;
    end
    if (code < 10'sd1) begin
      return 10'd32;
    end
    if (code > 10'sd31) begin
      return 10'd1023;
    end
    return {code[4:0], short[4:0]};
  endfunction

  // STORE OFF-DIAGONAL
  // Sign and four fraction bits of a five-bit magnitude with a hidden one, rounded toward zero.
  function automatic logic [9:0] store_offdiagonal(input logic [23:0] value);
    logic signed [15:0] mantissa;
    logic [16:0] magnitude;
    logic [3:0] fraction;
    logic signed [9:0] code;
    mantissa = value[15:0];
    if (mantissa == 16'sd0) begin
      return 10'd0;
    end
    magnitude = mantissa[15] ? 17'd0 - 17'(mantissa) : 17'(mantissa);
    fraction = magnitude[13:10];
    code = 10'(value[23:16]) - 10'(STORE_BIAS_P01);
    if (code < 10'sd1) begin
      return 10'd0;
    end
    if (code > 10'sd31) begin
      code = 10'sd31;
      fraction = 4'd15;
    end
    return {code[4:0], mantissa[15], fraction};
  endfunction

  // LOAD
  function automatic logic [23:0] load_diagonal(input logic [9:0] word, input int bias);
    logic [7:0] exponent;
    exponent = 8'(word[9:5]) + 8'(bias);
    return {exponent, 2'b01, word[4:0], 9'd0};
  endfunction

  function automatic logic [23:0] load_offdiagonal(input logic [9:0] word);
    logic [15:0] magnitude;
    logic [7:0] exponent;
    if (word[9:5] == 5'd0) begin
      return FLOAT_ZERO;
    end
    magnitude = {1'b0, 1'b1, word[3:0], 10'd0};
    exponent = 8'(word[9:5]) + 8'(STORE_BIAS_P01);
    return {exponent, word[4] ? 16'd0 - magnitude : magnitude};
  endfunction

endpackage
