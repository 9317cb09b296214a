module tb_cas_feed_port;

  localparam logic [2:0] OWN = 3'd3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        feed_in_valid = 1'b0;
  logic [35:0] feed_in_data = '0;
  logic        feed_in_ready;
  logic        feed_out_valid;
  logic [35:0] feed_out_data;
  logic        feed_out_ready = 1'b0;
  logic        capture = 1'b0;
  logic [2:0]  carrier = OWN;
  logic        capture_restart = 1'b0;
  logic        soft_reset = 1'b0;
  logic        free_available = 1'b1;
  logic        load_start;
  logic        load_write;
  logic [7:0]  load_addr;
  logic [63:0] load_data;
  logic        load_done;
  logic [9:0]  load_length;
  logic        load_abort;
  logic        drop_busy;
  logic        drop_length;
  int          errors = 0;
  longint      cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cas_feed_port u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .feed_in_valid   (feed_in_valid),
    .feed_in_data    (feed_in_data),
    .feed_in_ready   (feed_in_ready),
    .feed_out_valid  (feed_out_valid),
    .feed_out_data   (feed_out_data),
    .feed_out_ready  (feed_out_ready),
    .capture         (capture),
    .carrier         (carrier),
    .capture_restart (capture_restart),
    .soft_reset      (soft_reset),
    .free_available  (free_available),
    .load_start      (load_start),
    .load_write      (load_write),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_length     (load_length),
    .load_abort      (load_abort),
    .drop_busy       (drop_busy),
    .drop_length     (drop_length)
  );

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // SOURCE
  // Words wait in a queue. Valid has random gaps and is sometimes dropped
  // while ready is low, which the port must accept.
  logic [35:0] source [$];
  int          gap_percent = 0;

  always @(posedge clk) begin
    if (feed_in_valid && feed_in_ready) begin
      void'(source.pop_front());
    end
    #1;
    if (!rst_n) begin
      feed_in_valid = 1'b0;
    end else if (source.size() > 0 && ($urandom % 100) >= gap_percent) begin
      feed_in_valid = 1'b1;
      feed_in_data = source[0];
    end else begin
      feed_in_valid = 1'b0;
      feed_in_data = {$urandom, $urandom};
    end
  end

  // SINK
  int stall_percent = 0;

  always @(posedge clk) begin
    #1;
    feed_out_ready = ($urandom % 100) >= stall_percent;
  end

  // PASS-THROUGH CHECK
  logic [35:0] passing [$];
  longint      entered [$];
  logic        held_valid = 1'b0;
  logic [35:0] held_data;
  int          passed_words = 0;
  longint      latency_least = 1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      passing.delete();
      entered.delete();
      held_valid = 1'b0;
      if (feed_out_valid || feed_in_ready) begin
        fail("pass-through active in reset");
      end
    end else begin
      if (held_valid && (!feed_out_valid || feed_out_data !== held_data)) begin
        fail("feed_out changed before its transfer");
      end
      if (feed_out_valid && feed_out_ready) begin
        if (passing.size() == 0) begin
          fail("word out with none in");
        end else begin
          if (feed_out_data !== passing[0]) begin
            fail($sformatf("word out %h, expected %h", feed_out_data, passing[0]));
          end
          if (cycle - entered[0] < latency_least) begin
            latency_least = cycle - entered[0];
          end
          void'(passing.pop_front());
          void'(entered.pop_front());
          passed_words++;
        end
      end
      held_valid = feed_out_valid && !feed_out_ready;
      held_data = feed_out_data;
      if (feed_in_valid && feed_in_ready) begin
        passing.push_back(feed_in_data);
        entered.push_back(cycle);
      end
    end
  end

  // LOAD SIDE RECORD
  logic [63:0] buffer [256];
  logic [31:0] captured [$][$];
  int          starts = 0;
  int          aborts = 0;
  int          busy_drops = 0;
  int          length_drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (load_start) begin
        starts++;
      end
      if (load_write) begin
        buffer[load_addr] = load_data;
      end
      if (load_done) begin
        logic [31:0] symbols [$];
        symbols.delete();
        for (int index = 0; index < int'(load_length); index++) begin
          symbols.push_back(index[0] ? buffer[index / 2][63:32] : buffer[index / 2][31:0]);
        end
        if (load_length[0] && buffer[load_length / 2][63:32] !== 32'd0) begin
          fail("upper half of an odd burst's final word is not zero");
        end
        captured.push_back(symbols);
      end
      if (load_abort) begin
        aborts++;
      end
      if (drop_busy) begin
        busy_drops++;
      end
      if (drop_length) begin
        length_drops++;
      end
    end
  end

  // BURSTS
  logic [31:0] expected [$][$];

  function automatic logic [35:0] word(input logic last, input logic [2:0] number, input logic [31:0] samples);
    return {last, number, samples};
  endfunction

  // Appends a burst of the given carrier, with words of other carriers in
  // between, from word first up to but not including word stop.
  task automatic send(input logic [2:0] number, input logic [31:0] samples [$], input int first, input int stop);
    for (int index = first; index < stop; index++) begin
      while (($urandom % 4) == 0) begin
        source.push_back(word(($urandom % 8) == 0, 3'(number + 3'd1 + 3'($urandom % 7)), $urandom));
      end
      source.push_back(word(index == samples.size() - 1, number, samples[index]));
    end
  endtask

  function automatic void make_burst(input int length, output logic [31:0] samples [$]);
    samples.delete();
    for (int index = 0; index < length; index++) begin
      samples.push_back($urandom);
    end
  endfunction

  task automatic wait_idle();
    do begin
      @(posedge clk);
    end while (source.size() > 0 || passing.size() > 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic pulse_restart();
    @(posedge clk);
    #1;
    capture_restart = 1'b1;
    @(posedge clk);
    #1;
    capture_restart = 1'b0;
  endtask

  task automatic burst(input int length, input bit taken);
    logic [31:0] samples [$];
    make_burst(length, samples);
    send(OWN, samples, 0, length);
    if (taken) begin
      expected.push_back(samples);
    end
  endtask

  task automatic expect_counts(input int start_count, input int abort_count, input int busy_count, input int length_count, input string what);
    wait_idle();
    if (starts != start_count || aborts != abort_count || busy_drops != busy_count || length_drops != length_count) begin
      fail($sformatf("%s: starts %0d aborts %0d busy %0d length %0d, expected %0d %0d %0d %0d", what,
                     starts, aborts, busy_drops, length_drops, start_count, abort_count, busy_count, length_count));
    end
    if (captured.size() != expected.size()) begin
      fail($sformatf("%s: %0d bursts loaded, expected %0d", what, captured.size(), expected.size()));
    end
    while (captured.size() > 0 && expected.size() > 0) begin
      if (captured[0] != expected[0]) begin
        fail($sformatf("%s: loaded burst of %0d differs from the expected %0d", what, captured[0].size(), expected[0].size()));
      end
      void'(captured.pop_front());
      void'(expected.pop_front());
    end
  endtask

  // THROUGHPUT
  task automatic check_throughput();
    int previous;
    for (int index = 0; index < 200; index++) begin
      source.push_back(word(1'b0, 3'd6, $urandom));
    end
    repeat (20) @(posedge clk);
    previous = passed_words;
    for (int index = 0; index < 100; index++) begin
      @(posedge clk);
      if (!feed_in_ready) begin
        fail("feed_in_ready fell with the east side ready");
      end
    end
    if (passed_words - previous != 100) begin
      fail($sformatf("%0d words in 100 cycles", passed_words - previous));
    end
    wait_idle();
  endtask

  // SEQUENCE
  logic [31:0] samples [$];

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Latency with an empty port and a ready neighbour.
    source.push_back(word(1'b0, 3'd1, 32'h1234_5678));
    wait_idle();
    if (latency_least != 2) begin
      fail($sformatf("least latency %0d cycles, expected 2", latency_least));
    end
    check_throughput();

    // After a core reset the feed is at a boundary.
    @(posedge clk);
    #1;
    capture = 1'b1;
    burst(6, 1);
    expect_counts(1, 0, 0, 0, "first burst after reset");

    // Capture cleared, then enabled again: the next burst is skipped.
    stall_percent = 30;
    gap_percent = 30;
    @(posedge clk);
    #1;
    capture = 1'b0;
    burst(5, 0);
    expect_counts(1, 0, 0, 0, "capture off");
    @(posedge clk);
    #1;
    capture = 1'b1;
    capture_restart = 1'b1;
    @(posedge clk);
    #1;
    capture_restart = 1'b0;
    burst(4, 0);
    burst(7, 1);
    burst(2, 1);
    burst(3, 1);
    expect_counts(4, 0, 0, 0, "capture enabled");

    // Length limits.
    burst(1, 0);
    burst(512, 1);
    expect_counts(5, 0, 0, 1, "lengths 1 and 512");
    burst(513, 0);
    burst(9, 1);
    burst(600, 0);
    burst(2, 1);
    expect_counts(9, 2, 0, 3, "lengths 513 and 600");

    // No free buffer.
    free_available = 1'b0;
    burst(6, 0);
    burst(1, 0);
    expect_counts(9, 2, 2, 3, "no free buffer");
    free_available = 1'b1;
    burst(9, 1);
    expect_counts(10, 2, 2, 3, "free again");

    // Carrier write in the middle of a burst.
    make_burst(10, samples);
    send(OWN, samples, 0, 4);
    wait_idle();
    pulse_restart();
    send(OWN, samples, 4, 10);
    burst(5, 1);
    expect_counts(12, 3, 2, 3, "carrier write");

    // Capture cleared in the middle of a burst.
    make_burst(10, samples);
    send(OWN, samples, 0, 3);
    wait_idle();
    @(posedge clk);
    #1;
    capture = 1'b0;
    send(OWN, samples, 3, 10);
    wait_idle();
    @(posedge clk);
    #1;
    capture = 1'b1;
    capture_restart = 1'b1;
    @(posedge clk);
    #1;
    capture_restart = 1'b0;
    burst(8, 0);
    burst(8, 1);
    expect_counts(14, 4, 2, 3, "capture cleared");

    // Soft reset in the middle of a burst, with words sent meanwhile.
    make_burst(12, samples);
    send(OWN, samples, 0, 5);
    wait_idle();
    @(posedge clk);
    #1;
    soft_reset = 1'b1;
    send(OWN, samples, 5, 12);
    burst(4, 0);
    wait_idle();
    @(posedge clk);
    #1;
    soft_reset = 1'b0;
    burst(6, 0);
    burst(6, 1);
    expect_counts(16, 5, 2, 3, "soft reset");

    // Core reset in the middle of traffic, then words offered at once.
    stall_percent = 10;
    gap_percent = 0;
    for (int index = 0; index < 40; index++) begin
      source.push_back(word(1'b0, 3'd5, $urandom));
    end
    repeat (15) @(posedge clk);
    #1;
    rst_n = 1'b0;
    source.delete();
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    starts = 0;
    aborts = 0;
    busy_drops = 0;
    length_drops = 0;
    burst(3, 1);
    burst(2, 1);
    expect_counts(2, 0, 0, 0, "after core reset");

    if (passed_words < 2000) begin
      fail($sformatf("only %0d words passed", passed_words));
    end
    if (errors == 0) begin
      $display("PASS tb_cas_feed_port");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
