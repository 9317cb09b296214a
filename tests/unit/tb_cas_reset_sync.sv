module tb_cas_reset_sync;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n;
  int   errors = 0;

  always #5 clk = !clk;

  cas_reset_sync u_dut (
    .clk       (clk),
    .rst_n_pin (rst_n_pin),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  task automatic expect_reset(input logic value, input string what);
    if (rst_n !== value) begin
      $error("%s: rst_n %b, expected %b", what, rst_n, value);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n_pin = 1'b0;
    repeat (3) @(negedge clk);
    expect_reset(1'b0, "held");

    // RELEASE AFTER TWO EDGES
    rst_n_pin = 1'b1;
    @(negedge clk);
    expect_reset(1'b0, "one edge after release");
    @(negedge clk);
    expect_reset(1'b1, "two edges after release");

    // ASSERTION WITHOUT A CLOCK EDGE
    #1;
    rst_n_pin = 1'b0;
    #1;
    expect_reset(1'b0, "asynchronous assertion");

    // TEST MODE BYPASS
    test_mode = 1'b1;
    @(negedge clk);
    rst_n_pin = 1'b1;
    #1;
    expect_reset(1'b1, "test mode release");
    rst_n_pin = 1'b0;
    #1;
    expect_reset(1'b0, "test mode assertion");

    if (errors == 0) begin
      $display("PASS tb_cas_reset_sync");
    end
    $finish;
  end

endmodule
