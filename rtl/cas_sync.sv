// Two-flop synchronizer for level signals that come from another clock domain.
module cas_sync #(
  parameter int unsigned      WIDTH        = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
  parameter bit               CLEAR_ENABLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,      // synchronous, loads RESET_VALUE when CLEAR_ENABLE is set
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else if (CLEAR_ENABLE && clear) begin
      stage_first <= RESET_VALUE;
      stage_second <= RESET_VALUE;
    end else begin
      stage_first <= async_in;
      stage_second <= stage_first;
    end
  end

  assign sync_out = stage_second;

endmodule
