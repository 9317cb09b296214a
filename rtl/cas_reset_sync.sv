// Reset synchronizer with asynchronous assertion and a two-flop release.
module cas_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan tests control the reset from the pin, past both flops. A mux cell
  // is placed so that the reset cannot glitch through a gate-built select.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n),
    .A0 (stage_second),
    .A1 (rst_n_pin),
    .S  (test_mode)
  );

endmodule
