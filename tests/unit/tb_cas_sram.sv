module tb_cas_sram;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   errors = 0;

  always #5 clk = !clk;

  // WRAPPERS
  logic        enable_a;
  logic        write_a;
  logic [7:0]  addr_a;
  logic [63:0] wdata_a;
  logic [63:0] rdata_a;
  logic        enable_b;
  logic        write_b;
  logic [8:0]  addr_b;
  logic [63:0] wdata_b;
  logic [63:0] rdata_b;
  logic        enable_c;
  logic        write_c;
  logic [8:0]  addr_c;
  logic [15:0] wdata_c;
  logic [15:0] rdata_c;

  cas_sram_256x64 u_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (enable_a),
    .write   (write_a),
    .addr    (addr_a),
    .wdata   (wdata_a),
    .rdata   (rdata_a)
  );

  cas_sram_512x64 u_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (enable_b),
    .write   (write_b),
    .addr    (addr_b),
    .wdata   (wdata_b),
    .rdata   (rdata_b)
  );

  cas_sram_512x16 u_c (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (enable_c),
    .write   (write_c),
    .addr    (addr_c),
    .wdata   (wdata_c),
    .rdata   (rdata_c)
  );

  // REFERENCE
  logic [63:0] model_a [256];
  logic [63:0] model_b [512];
  logic [15:0] model_c [512];
  logic [63:0] expect_a [$];
  logic [63:0] expect_b [$];
  logic [15:0] expect_c [$];
  logic [2:0]  pending_a;
  logic [2:0]  pending_b;
  logic [2:0]  pending_c;
  logic [63:0] held_a;
  logic [63:0] held_b;
  logic [15:0] held_c;
  int          reads = 0;

  // Inputs change after the falling edge, as if driven by flops. Read data
  // must appear in the second cycle after the request and hold until the next.
  always @(posedge clk) begin
    pending_a <= {pending_a[1:0], enable_a && !write_a};
    pending_b <= {pending_b[1:0], enable_b && !write_b};
    pending_c <= {pending_c[1:0], enable_c && !write_c};
    if (enable_a && write_a) model_a[addr_a] <= wdata_a;
    if (enable_b && write_b) model_b[addr_b] <= wdata_b;
    if (enable_c && write_c) model_c[addr_c] <= wdata_c;
    if (enable_a && !write_a) expect_a.push_back(model_a[addr_a]);
    if (enable_b && !write_b) expect_b.push_back(model_b[addr_b]);
    if (enable_c && !write_c) expect_c.push_back(model_c[addr_c]);
  end

  always @(negedge clk) begin
    if (rst_n && pending_a[1]) begin
      held_a = expect_a.pop_front();
      reads++;
    end
    if (rst_n && pending_b[1]) begin
      held_b = expect_b.pop_front();
      reads++;
    end
    if (rst_n && pending_c[1]) begin
      held_c = expect_c.pop_front();
      reads++;
    end
    if (rst_n && reads > 0) begin
      if (rdata_a !== held_a && held_a !== 'x) begin
        $error("256x64 read %h, expected %h", rdata_a, held_a);
        errors++;
      end
      if (rdata_b !== held_b && held_b !== 'x) begin
        $error("512x64 read %h, expected %h", rdata_b, held_b);
        errors++;
      end
      if (rdata_c !== held_c && held_c !== 'x) begin
        $error("512x16 read %h, expected %h", rdata_c, held_c);
        errors++;
      end
    end
  end

  // STIMULUS
  initial begin
    enable_a = 1'b0;
    enable_b = 1'b0;
    enable_c = 1'b0;
    write_a = 1'b0;
    write_b = 1'b0;
    write_c = 1'b0;
    addr_a = '0;
    addr_b = '0;
    addr_c = '0;
    wdata_a = '0;
    wdata_b = '0;
    wdata_c = '0;
    pending_a = '0;
    pending_b = '0;
    pending_c = '0;
    held_a = 'x;
    held_b = 'x;
    held_c = 'x;
    #1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Fill every address first, so that each read has a known value.
    for (int address = 0; address < 512; address++) begin
      enable_a = address < 256;
      write_a = 1'b1;
      addr_a = 8'(address);
      wdata_a = {$urandom, $urandom};
      enable_b = 1'b1;
      write_b = 1'b1;
      addr_b = 9'(address);
      wdata_b = {$urandom, $urandom};
      enable_c = 1'b1;
      write_c = 1'b1;
      addr_c = 9'(address);
      wdata_c = 16'($urandom);
      @(negedge clk);
    end

    // Random mix of reads, writes and idle cycles.
    for (int cycle = 0; cycle < 3000; cycle++) begin
      enable_a = ($urandom % 4) != 0;
      write_a = ($urandom % 3) == 0;
      addr_a = 8'($urandom);
      wdata_a = {$urandom, $urandom};
      enable_b = ($urandom % 4) != 0;
      write_b = ($urandom % 3) == 0;
      addr_b = 9'($urandom);
      wdata_b = {$urandom, $urandom};
      enable_c = ($urandom % 4) != 0;
      write_c = ($urandom % 3) == 0;
      addr_c = 9'($urandom);
      wdata_c = 16'($urandom);
      @(negedge clk);
    end
    enable_a = 1'b0;
    enable_b = 1'b0;
    enable_c = 1'b0;
    repeat (4) @(negedge clk);

    if (reads < 3000) begin
      $error("only %0d reads checked", reads);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_cas_sram");
    end
    $finish;
  end

endmodule
