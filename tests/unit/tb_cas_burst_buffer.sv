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
  logic [9:0]  burst_length;
  logic        burst_take = 1'b0;
  logic        burst_release = 1'b0;
  logic        burst_busy;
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
    .burst_length   (burst_length),
    .burst_take     (burst_take),
    .burst_release  (burst_release),
    .burst_busy     (burst_busy),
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
  // other buffer, and keeps its contents for the reads.
  logic [63:0] contents [$][$];
  int          lengths [$];

  task automatic load(input int length, input bit finish);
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
      contents.push_back(words);
      lengths.push_back(length);
    end else begin
      load_abort = 1'b1;
    end
    step();
    load_done = 1'b0;
    load_abort = 1'b0;
  endtask

  // ITERATION SIDE
  task automatic take();
    if (!burst_loaded) begin
      fail("take with nothing loaded");
    end
    if (burst_length !== 10'(lengths[0])) begin
      fail($sformatf("length %0d, expected %0d", burst_length, lengths[0]));
    end
    burst_take = 1'b1;
    step();
    burst_take = 1'b0;
  endtask

  // Reads every word of the taken burst back to back and checks each two
  // cycles after its address.
  task automatic read_all();
    logic [63:0] words [$];
    int          count;
    words = contents.pop_front();
    void'(lengths.pop_front());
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

    // Two bursts loaded, taken in arrival order.
    load(7, 1);
    expect_state(1'b1, 1'b1, 1'b0, "one loaded");
    load(512, 1);
    expect_state(1'b0, 1'b1, 1'b0, "both loaded");
    take();
    expect_state(1'b0, 1'b1, 1'b1, "first taken");
    read_all();
    release_burst();
    expect_state(1'b1, 1'b1, 1'b0, "first released");
    take();
    expect_state(1'b1, 1'b0, 1'b1, "second taken");

    // A load into the freed buffer while the other is read.
    fork
      read_all();
      load(300, 1);
    join
    expect_state(1'b0, 1'b1, 1'b1, "loaded while read");

    // Release and take in the same cycle.
    burst_release = 1'b1;
    burst_take = 1'b1;
    step();
    burst_release = 1'b0;
    burst_take = 1'b0;
    expect_state(1'b1, 1'b0, 1'b1, "release and take together");
    read_all();

    // The burst in the second buffer is older than the one in the first.
    load(5, 1);
    release_burst();
    load(9, 1);
    expect_state(1'b0, 1'b1, 1'b0, "order across buffers");
    take();
    read_all();
    release_burst();
    take();
    read_all();
    release_burst();
    expect_state(1'b1, 1'b0, 1'b0, "all released");

    // An aborted load frees its buffer.
    load(40, 0);
    expect_state(1'b1, 1'b0, 1'b0, "aborted");
    load(2, 1);
    take();
    read_all();
    release_burst();

    // Soft reset frees every buffer, and a load can start after it.
    load(11, 1);
    take();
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
    load(3, 1);
    take();
    read_all();
    release_burst();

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
