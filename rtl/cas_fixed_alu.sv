// Fixed-point ALU: signed sum of up to five terms, each optionally negated and rounded down by 2 or 6 bits.
module cas_fixed_alu (
  input  logic        clk,
  input  logic [15:0] operand [5],
  input  logic [15:0] control,        // per term [3i] negate, [3i+2:3i+1] shift code; [15] wrap
  output logic [15:0] result
);

  // OPERAND SELECT
  logic [15:0] term [5];
  logic [15:0] mode;

  always_ff @(posedge clk) begin
    term <= operand;
    mode <= control;
  end

  // SUM
  // Each term is rounded half up before the exact sum, which then saturates or wraps once.
  logic signed [19:0] total;
  logic signed [16:0] rounded;
  logic [1:0]         code;

  logic [15:0] result_next;

  always_comb begin
    total = 20'sd0;
    for (int index = 0; index < 5; index++) begin
      code = mode[3 * index + 1 +: 2];
      case (code)
        2'd1: rounded = 17'($signed(term[index]) >>> 2) + 17'(term[index][1]);
        2'd2: rounded = 17'($signed(term[index]) >>> 6) + 17'(term[index][5]);
        default: rounded = 17'($signed(term[index]));
      endcase
      if (mode[3 * index]) begin
        total = total - 20'(rounded);
      end else begin
        total = total + 20'(rounded);
      end
    end
    if (mode[15]) begin
      result_next = total[15:0];
    end else if (total > 20'sd32767) begin
      result_next = 16'h7FFF;
    end else if (total < -20'sd32768) begin
      result_next = 16'h8000;
    end else begin
      result_next = total[15:0];
    end
  end

  // RESULT
  // The sum is registered, so that its readers take it from a flop like any forwarded result.
  always_ff @(posedge clk) begin
    result <= result_next;
  end

endmodule
