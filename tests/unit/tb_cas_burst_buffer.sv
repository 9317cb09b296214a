module tb_cas_burst_buffer;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        soft_reset = 1'b0;
  logic        free_available;
  logic        load_start = 1'b0;
  logic        load_write = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [63:0] load_data = '0;
  logic        load_done = 1'b0;
  logic [9:0]  load_length = '0;
  logic        load_abort = 1'b0;
  logic        burst_loaded;
  logic        burst_busy;
  logic        burst_start;
  logic [9:0]  burst_length;
  logic        burst_release = 1'b0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_addr = '0;
  logic [63:0] read_word;
  int          errors = 0;

  always #5 clk = !clk;

  cas_burst_buffer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .soft_reset     (soft_reset),
    .free_available (free_available),
    .load_start     (load_start),
    .load_write     (load_write),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_done      (load_done),
    .load_length    (load_length),
    .load_abort     (load_abort),
    .burst_loaded   (burst_loaded),
    .burst_busy     (burst_busy),
    .burst_start    (burst_start),
    .burst_length   (burst_length),
    .burst_release  (burst_release),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_word      (read_word)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  task automatic expect_state(input logic free, input logic loaded, input logic busy, input string what);
    if (free_available !== free || burst_loaded !== loaded || burst_busy !== busy) begin
      fail($sformatf("%s: free %b loaded %b busy %b, expected %b %b %b", what,
                     free_available, burst_loaded, burst_busy, free, loaded, busy));
    end
  endtask

  // Inputs change one time unit after the rising edge, as from flops.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // LOAD SIDE
  // Writes a burst one word at a time, optionally while reads run on the
  // other buffer, and keeps its contents for the reads. The final cycle can
  // carry a release of the iterating burst or a soft reset as well.
  logic [63:0] contents [$][$];
  int          lengths [$];

  task automatic load(input int length, input bit finish, input bit release_too = 1'b0, input bit soft_too = 1'b0);
    logic [63:0] words [$];
    load_start = 1'b1;
    step();
    load_start = 1'b0;
    for (int index = 0; index < (length + 1) / 2; index++) begin
      words.push_back({$urandom, $urandom});
      load_write = 1'b1;
      load_addr = 8'(index);
      load_data = words[index];
      step();
      load_write = 1'b0;
      load_data = {$urandom, $urandom};
      if (($urandom % 3) == 0) begin
        step();
      end
    end
    if (finish) begin
      load_done = 1'b1;
      load_length = 10'(length);
      if (!soft_too) begin
        contents.push_back(words);
        lengths.push_back(length);
      end
    end else begin
      load_abort = 1'b1;
    end
    burst_release = release_too;
    soft_reset = soft_too;
    step();
    load_done = 1'b0;
    load_abort = 1'b0;
    burst_release = 1'b0;
    soft_reset = 1'b0;
  endtask

  // ITERATION SIDE
  // A burst starts at the edge of burst_start, with its N beside it, in the
  // order the loads completed.
  int starts = 0;

  always @(posedge clk) begin
    if (rst_n && burst_start) begin
      if (soft_reset) begin
        fail("start during a soft reset");
      end else if (burst_busy && !burst_release) begin
        fail("start while a burst iterates");
      end else if (starts >= lengths.size()) begin
        fail("start with nothing loaded");
      end else if (burst_length !== 10'(lengths[starts])) begin
        fail($sformatf("length %0d, expected %0d", burst_length, lengths[starts]));
      end
      starts++;
    end
  end

  task automatic expect_starts(input int count, input string what);
    if (starts != count) begin
      fail($sformatf("%s: %0d starts, expected %0d", what, starts, count));
    end
  endtask

  // Reads every word of the iterating burst back to back and checks each two
  // cycles after its address.
  task automatic read_all();
    logic [63:0] words [$];
    int          count;
    words = contents.pop_front();
    void'(lengths.pop_front());
    starts--;
    count = words.size();
    for (int index = 0; index < count + 2; index++) begin
      read_enable = index < count;
      read_addr = 8'(index);
      @(posedge clk);
      if (index >= 2 && read_word !== words[index - 2]) begin
        fail($sformatf("word %0d read %h, expected %h", index - 2, read_word, words[index - 2]));
      end
      #1;
    end
    read_enable = 1'b0;
  endtask

  task automatic release_burst();
    burst_release = 1'b1;
    step();
    burst_release = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    step();
    step();
    rst_n = 1'b1;
    step();
    expect_state(1'b1, 1'b0, 1'b0, "after reset");

    // A load that completes with nothing iterating starts at once, and the
    // next one waits behind it.
    load(7, 1);
    expect_state(1'b1, 1'b0, 1'b1, "first started");
    expect_starts(1, "first started");
    load(512, 1);
    expect_state(1'b0, 1'b1, 1'b1, "second loaded");
    expect_starts(1, "second loaded");
    read_all();

    // A release starts the loaded burst at the same edge.
    release_burst();
    expect_state(1'b1, 1'b0, 1'b1, "second started at the release");
    expect_starts(1, "second started at the release");

    // A load into the freed buffer while the other is read.
    fork
      read_all();
      load(300, 1);
    join
    expect_state(1'b0, 1'b1, 1'b1, "loaded while read");
    release_burst();
    expect_state(1'b1, 1'b0, 1'b1, "third started");
    read_all();
    release_burst();
    expect_state(1'b1, 1'b0, 1'b0, "all released");

    // A load that completes at the edge of a release starts at that edge.
    load(5, 1);
    read_all();
    load(9, 1, 1'b1);
    expect_state(1'b1, 1'b0, 1'b1, "load done with the release");
    expect_starts(1, "load done with the release");
    read_all();
    release_burst();
    expect_state(1'b1, 1'b0, 1'b0, "released again");

    // An aborted load frees its buffer.
    load(40, 0);
    expect_state(1'b1, 1'b0, 1'b0, "aborted");
    load(2, 1);
    read_all();
    release_burst();

    // Soft reset frees every buffer, and a load can start after it.
    load(11, 1);
    load(13, 1);
    expect_state(1'b0, 1'b1, 1'b1, "before soft reset");
    soft_reset = 1'b1;
    step();
    expect_state(1'b1, 1'b0, 1'b0, "soft reset");
    load_start = 1'b1;
    step();
    load_start = 1'b0;
    soft_reset = 1'b0;
    step();
    expect_state(1'b1, 1'b0, 1'b0, "no load during soft reset");
    contents.delete();
    lengths.delete();
    starts = 0;
    load(3, 1);
    read_all();
    release_burst();
    load(6, 1, 1'b0, 1'b1);
    expect_state(1'b1, 1'b0, 1'b0, "load done with a soft reset");
    expect_starts(0, "load done with a soft reset");
    load(4, 1);
    read_all();
    release_burst();
    expect_state(1'b1, 1'b0, 1'b0, "after soft reset");

    // Core reset.
    load(4, 1);
    rst_n = 1'b0;
    #1;
    expect_state(1'b1, 1'b0, 1'b0, "core reset");
    step();
    rst_n = 1'b1;

    if (errors == 0) begin
      $display("PASS tb_cas_burst_buffer");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
