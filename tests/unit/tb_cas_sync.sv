module tb_cas_sync;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       clear = 1'b0;
  logic [3:0] data_in = 4'd0;
  logic [3:0] plain_out;
  logic [3:0] cleared_out;
  int         errors = 0;

  always #5 clk = !clk;

  cas_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0101)
  ) u_plain (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .async_in (data_in),
    .sync_out (plain_out)
  );

  cas_sync #(
    .WIDTH        (4),
    .RESET_VALUE  (4'b0000),
    .CLEAR_ENABLE (1'b1)
  ) u_cleared (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .async_in (data_in),
    .sync_out (cleared_out)
  );

  task automatic expect_outputs(input logic [3:0] plain, input logic [3:0] cleared, input string what);
    if (plain_out !== plain || cleared_out !== cleared) begin
      $error("%s: outputs %h %h, expected %h %h", what, plain_out, cleared_out, plain, cleared);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #1;
    expect_outputs(4'b0101, 4'b0000, "reset value");

    // LATENCY
    @(negedge clk);
    rst_n = 1'b1;
    data_in = 4'hA;
    @(negedge clk);
    expect_outputs(4'b0101, 4'b0000, "after one edge");
    @(negedge clk);
    expect_outputs(4'hA, 4'hA, "after two edges");

    // SYNCHRONOUS CLEAR
    clear = 1'b1;
    @(negedge clk);
    expect_outputs(4'hA, 4'h0, "clear");
    clear = 1'b0;
    data_in = 4'h3;
    @(negedge clk);
    expect_outputs(4'hA, 4'h0, "clear released, one edge");
    @(negedge clk);
    expect_outputs(4'h3, 4'h3, "clear released, two edges");

    // ASYNCHRONOUS RESET
    #2;
    rst_n = 1'b0;
    #1;
    expect_outputs(4'b0101, 4'b0000, "asynchronous reset");

    if (errors == 0) begin
      $display("PASS tb_cas_sync");
    end
    $finish;
  end

endmodule
