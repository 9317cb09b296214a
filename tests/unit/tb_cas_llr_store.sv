module tb_cas_llr_store;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        soft_reset = 1'b0;
  logic        llr_in_valid = 1'b0;
  logic [12:0] llr_in_data = '0;
  logic        llr_in_ready;
  logic        wait_open = 1'b0;
  logic [9:0]  wait_length = '0;
  logic        wait_cut = 1'b0;
  logic        wait_active;
  logic        wait_done;
  logic        wait_count_error;
  logic        wait_timeout;
  logic        discard;
  logic [3:0]  owed;
  logic        owed_write = 1'b0;
  logic [3:0]  owed_write_value = '0;
  logic        read_enable = 1'b0;
  logic [8:0]  read_addr = '0;
  logic [11:0] read_pair;
  int          errors = 0;

  always #5 clk = !clk;

  cas_llr_store u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .soft_reset       (soft_reset),
    .llr_in_valid     (llr_in_valid),
    .llr_in_data      (llr_in_data),
    .llr_in_ready     (llr_in_ready),
    .wait_open        (wait_open),
    .wait_length      (wait_length),
    .wait_cut         (wait_cut),
    .wait_active      (wait_active),
    .wait_done        (wait_done),
    .wait_count_error (wait_count_error),
    .wait_timeout     (wait_timeout),
    .discard          (discard),
    .owed             (owed),
    .owed_write       (owed_write),
    .owed_write_value (owed_write_value),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_pair        (read_pair)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // EVENT COUNTS
  int discards = 0;
  int dones = 0;
  int count_errors = 0;
  int timeouts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      discards += int'(discard);
      dones += int'(wait_done);
      count_errors += int'(wait_count_error);
      timeouts += int'(wait_timeout);
      if (wait_count_error && !wait_done) begin
        fail("count error without the end of a wait");
      end
    end
  end

  // The end of a wait and its pulse meet at one edge: a pulse is high in the
  // cycle before the edge at which the wait closes.
  always @(posedge clk) begin
    logic active_before;
    logic ended_before;
    logic soft_before;
    active_before = wait_active;
    ended_before = wait_done || wait_timeout;
    soft_before = soft_reset;
    #1;
    if (rst_n && ended_before && (!active_before || wait_active)) begin
      fail("a wait's end pulse without its close at the same edge");
    end
    if (rst_n && active_before && !wait_active && !ended_before && !soft_before) begin
      fail("a wait closed without its end pulse");
    end
  end

  task automatic expect_events(input int discard_count, input int done_count, input int error_count,
                               input int timeout_count, input int owed_value, input string what);
    step();
    step();
    if (discards != discard_count || dones != done_count || count_errors != error_count ||
        timeouts != timeout_count || owed !== 4'(owed_value)) begin
      fail($sformatf("%s: discards %0d done %0d errors %0d timeouts %0d owed %0d, expected %0d %0d %0d %0d %0d",
                     what, discards, dones, count_errors, timeouts, owed,
                     discard_count, done_count, error_count, timeout_count, owed_value));
    end
  endtask

  // STIMULUS
  logic [11:0] reply [$];

  // One pair per call, transferred at the next edge since ready is high.
  task automatic pair(input logic [11:0] value, input logic last);
    llr_in_valid = 1'b1;
    llr_in_data = {last, value};
    step();
    llr_in_valid = 1'b0;
    llr_in_data = 13'($urandom);
  endtask

  task automatic send_reply(input int count, input int last_at);
    reply.delete();
    for (int index = 0; index < count; index++) begin
      reply.push_back(12'($urandom));
      pair(reply[index], index == last_at);
      while (($urandom % 3) == 0) begin
        step();
      end
    end
  endtask

  task automatic open_wait(input int length);
    wait_open = 1'b1;
    wait_length = 10'(length);
    step();
    wait_open = 1'b0;
    wait_length = 10'($urandom);
  endtask

  task automatic cut();
    wait_cut = 1'b1;
    step();
    wait_cut = 1'b0;
  endtask

  task automatic write_owed(input int value);
    owed_write = 1'b1;
    owed_write_value = 4'(value);
    step();
    owed_write = 1'b0;
  endtask

  task automatic check_store(input logic [11:0] values [$], input int count, input string what);
    for (int index = 0; index < count + 2; index++) begin
      read_enable = index < count;
      read_addr = 9'(index);
      @(posedge clk);
      if (index >= 2 && read_pair !== values[index - 2]) begin
        fail($sformatf("%s: symbol %0d holds %h, expected %h", what, index - 2, read_pair, values[index - 2]));
      end
      #1;
    end
    read_enable = 1'b0;
  endtask

  // SEQUENCE
  logic [11:0] kept [$];

  initial begin
    #1;
    rst_n = 1'b0;
    step();
    if (llr_in_ready !== 1'b0) begin
      fail("ready in reset");
    end
    step();
    rst_n = 1'b1;
    step();
    if (llr_in_ready !== 1'b1) begin
      fail("ready low after reset");
    end

    // Pairs outside a wait.
    send_reply(5, 4);
    expect_events(5, 0, 0, 0, 0, "outside a wait");

    // A whole reply of 16, then the stored pairs.
    open_wait(16);
    if (!wait_active) begin
      fail("wait not open");
    end
    send_reply(16, 15);
    expect_events(5, 1, 0, 0, 0, "whole reply");
    if (wait_active) begin
      fail("wait still open");
    end
    check_store(reply, 16, "whole reply");
    kept = reply;

    // One pair short, then one over. The ninth pair is not stored.
    open_wait(8);
    send_reply(7, 6);
    expect_events(5, 2, 1, 0, 0, "one short");
    open_wait(8);
    send_reply(9, 8);
    expect_events(5, 3, 2, 0, 0, "one over");
    reply.delete(8);
    for (int index = 8; index < 16; index++) begin
      reply.push_back(kept[index]);
    end
    check_store(reply, 16, "one over");

    // Time-out, then the late rest of the reply, then the next reply.
    open_wait(6);
    send_reply(3, 9);
    step();
    cut();
    expect_events(5, 3, 2, 1, 1, "time-out");
    send_reply(3, 2);
    expect_events(8, 3, 2, 1, 0, "late pairs");
    open_wait(6);
    send_reply(6, 5);
    expect_events(8, 4, 2, 1, 0, "after late pairs");
    check_store(reply, 6, "after late pairs");

    // A late reply that arrives after the next wait opened.
    open_wait(4);
    cut();
    open_wait(4);
    send_reply(4, 3);
    send_reply(4, 3);
    expect_events(12, 5, 2, 2, 0, "late reply in the next wait");
    check_store(reply, 4, "late reply in the next wait");

    // Soft reset with a wait open adds one, without a wait none.
    open_wait(10);
    send_reply(2, 9);
    step();
    soft_reset = 1'b1;
    step();
    send_reply(2, 1);
    soft_reset = 1'b0;
    expect_events(14, 5, 2, 2, 0, "soft reset in a wait");
    soft_reset = 1'b1;
    step();
    soft_reset = 1'b0;
    expect_events(14, 5, 2, 2, 0, "soft reset without a wait");
    open_wait(10);
    soft_reset = 1'b1;
    step();
    step();
    soft_reset = 1'b0;
    expect_events(14, 5, 2, 2, 1, "soft reset kept");
    send_reply(3, 2);
    expect_events(17, 5, 2, 2, 0, "owed reply after soft reset");

    // Written values, saturation, and a write that meets a change.
    write_owed(2);
    send_reply(1, 0);
    expect_events(18, 5, 2, 2, 1, "written");
    for (int index = 0; index < 17; index++) begin
      open_wait(3);
      cut();
    end
    expect_events(18, 5, 2, 19, 15, "saturated");
    write_owed(1);
    llr_in_valid = 1'b1;
    llr_in_data = {1'b1, 12'h0AB};
    step();
    llr_in_valid = 1'b0;
    write_owed(5);
    expect_events(19, 5, 2, 19, 5, "write meets a change");
    write_owed(0);

    // A last pair in the same cycle as the cut settles the owed reply.
    open_wait(3);
    pair(12'h111, 1'b0);
    pair(12'h222, 1'b0);
    llr_in_valid = 1'b1;
    llr_in_data = {1'b1, 12'h333};
    step();
    llr_in_valid = 1'b0;
    cut();
    expect_events(20, 5, 2, 20, 0, "cut meets the last pair");

    // A pair at the edge of the wait's opening is outside it.
    llr_in_valid = 1'b1;
    llr_in_data = {1'b0, 12'h444};
    step();
    llr_in_valid = 1'b0;
    open_wait(2);
    send_reply(2, 1);
    expect_events(21, 6, 2, 20, 0, "opening edge");
    check_store(reply, 2, "opening edge");

    // Core reset clears the owed count.
    open_wait(3);
    cut();
    expect_events(21, 6, 2, 21, 1, "before core reset");
    rst_n = 1'b0;
    #1;
    if (owed !== 4'd0 || wait_active !== 1'b0 || llr_in_ready !== 1'b0) begin
      fail("core reset");
    end
    step();
    rst_n = 1'b1;

    if (errors == 0) begin
      $display("PASS tb_cas_llr_store");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
