module tb_cas_clock_gate;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   pulses = 0;
  int   errors = 0;

  always #5 clk = !clk;

  cas_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    pulses++;
  end

  task automatic expect_pulses(input int count, input string what);
    if (pulses != count) begin
      $error("%s: %0d pulses, expected %0d", what, pulses, count);
      errors++;
    end
    pulses = 0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    expect_pulses(0, "disabled");

    // ENABLE FOR THREE EDGES
    enable = 1'b1;
    repeat (3) @(negedge clk);
    enable = 1'b0;
    repeat (3) @(negedge clk);
    expect_pulses(3, "enabled");

    // A CHANGE WHILE THE CLOCK IS HIGH WAITS FOR THE NEXT EDGE
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    repeat (2) @(negedge clk);
    expect_pulses(0, "high phase");
    if (gated_clk !== 1'b0) begin
      $error("gated clock high while disabled");
      errors++;
    end

    // TEST ENABLE
    test_enable = 1'b1;
    repeat (5) @(negedge clk);
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    expect_pulses(5, "test enable");

    if (errors == 0) begin
      $display("PASS tb_cas_clock_gate");
    end
    $finish;
  end

endmodule
