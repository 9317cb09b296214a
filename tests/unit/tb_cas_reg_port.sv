module tb_cas_reg_port;

  logic        cfg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_rst_pin = 1'b1;
  logic        core_rst_pin = 1'b1;
  logic        cfg_rst_n;
  logic        core_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;
  int          errors = 0;

  always #10 cfg_clk = !cfg_clk;

  initial begin
    #3.1;
    forever #4.3475 core_clk = !core_clk;
  end

  cas_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_pin),
    .test_mode (1'b0),
    .rst_n     (cfg_rst_n)
  );

  cas_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_pin),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  cas_reg_port u_dut (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  // CORE REGISTERS
  // Every address holds a register that the core reset clears. Strobes are
  // counted, and each read strobe keeps the value it returned.
  logic [15:0] registers [256];
  int          write_strobes = 0;
  int          read_strobes = 0;
  logic [15:0] last_read;

  assign access_rdata = registers[access_addr];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 256; index++) begin
        registers[index] <= 16'd0;
      end
    end else if (access_valid) begin
      if (access_write) begin
        registers[access_addr] <= access_wdata;
        write_strobes++;
      end else begin
        last_read = access_rdata;
        read_strobes++;
      end
    end
  end

  // CFG EDGES AND REG_ACK
  int cfg_edge = 0;
  int ack_rise = 0;
  int ack_fall = 0;
  int ack_rises = 0;
  int req_low = 0;
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  logic core_seen_last = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge + 1;
  end

  // Sampled after each rising edge: a change seen here happened at that edge.
  always @(negedge cfg_clk) begin
    if (reg_ack && !ack_last) begin
      ack_rise = cfg_edge;
      ack_rises++;
      if (!reg_req) begin
        fail("reg_ack rose without a request");
      end
      if (core_seen_last) begin
        fail("reg_ack rose while the core was seen in reset");
      end
    end
    if (!reg_ack && ack_last) begin
      ack_fall = cfg_edge;
    end
    if (!reg_req && req_last) begin
      req_low = cfg_edge + 1;
    end
    ack_last = reg_ack;
    req_last = reg_req;
    core_seen_last = u_dut.core_reset_seen;
  end

  // MASTER
  // Raises a request after an edge and answers each edge in the next cycle.
  int request_edge = 0;

  task automatic raise(input logic write, input logic [7:0] addr, input logic [15:0] data);
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    request_edge = cfg_edge + 1;
    ack_rises = 0;
  endtask

  task automatic finish(output logic [15:0] data);
    do begin
      @(posedge cfg_clk);
    end while (!reg_ack);
    data = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 8'($urandom);
    reg_wdata = 16'($urandom);
    do begin
      @(posedge cfg_clk);
    end while (reg_ack);
    #1;
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [15:0] data,
                        output logic [15:0] read_data, input bit timed);
    raise(write, addr, data);
    finish(read_data);
    if (ack_rises != 1) begin
      fail($sformatf("reg_ack rose %0d times", ack_rises));
    end
    if (timed && (ack_rise - request_edge < 4 || ack_rise - request_edge > 6)) begin
      fail($sformatf("reg_ack at e0+%0d", ack_rise - request_edge));
    end
    if (ack_fall != req_low + 1) begin
      fail($sformatf("reg_ack fell at edge %0d, reg_req sampled low at %0d", ack_fall, req_low));
    end
  endtask

  // RESETS
  task automatic pulse_core_reset(input realtime delay);
    #delay;
    core_rst_pin = 1'b0;
    #100;
    core_rst_pin = 1'b1;
  endtask

  task automatic settle();
    repeat (8) @(posedge cfg_clk);
    #1;
  endtask

  // SEQUENCE
  logic [15:0] model [256];
  logic [15:0] value;
  logic [15:0] data;
  logic [7:0]  addr;
  int          writes_before;
  int          reads_before;

  initial begin
    #1;
    cfg_rst_pin = 1'b0;
    core_rst_pin = 1'b0;
    #100;
    cfg_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    settle();
    for (int index = 0; index < 256; index++) begin
      model[index] = 16'd0;
    end

    // Random traffic, with the timing of each acknowledge.
    for (int count = 0; count < 300; count++) begin
      addr = 8'($urandom % 16);
      if (($urandom % 2) == 0) begin
        value = 16'($urandom);
        access(1'b1, addr, value, data, 1);
        model[addr] = value;
      end else begin
        access(1'b0, addr, 16'($urandom), data, 1);
        if (data !== model[addr]) begin
          fail($sformatf("read 0x%02h gave %h, expected %h", addr, data, model[addr]));
        end
      end
    end

    // Core reset alone, swept across a write and a read. The master holds
    // its request, which completes once, before or after the reset.
    for (realtime delay = 0; delay < 220; delay += 1.9) begin
      for (int kind = 0; kind < 2; kind++) begin
        addr = 8'($urandom);
        access(1'b1, addr, 16'hA5A5, data, 1);
        writes_before = write_strobes;
        reads_before = read_strobes;
        value = 16'($urandom) | 16'h0001;
        raise(kind == 0, addr, value);
        fork
          pulse_core_reset(delay);
          finish(data);
        join
        if (ack_rises != 1) begin
          fail($sformatf("core reset at %0.1f ns: reg_ack rose %0d times", delay, ack_rises));
        end
        if (kind == 1 && data !== last_read) begin
          fail($sformatf("core reset at %0.1f ns: read gave %h, last performed %h", delay, data, last_read));
        end
        settle();
        access(1'b0, addr, 16'd0, data, 1);
        if (kind == 0) begin
          if (data !== value && data !== 16'd0) begin
            fail($sformatf("core reset at %0.1f ns: write left %h", delay, data));
          end
          if (write_strobes - writes_before > 2) begin
            fail("write performed more than once on each side of the reset");
          end
        end else if (read_strobes - reads_before < 1) begin
          fail("read never performed");
        end
      end
    end

    // The read returns the value of its last performance.
    addr = 8'h21;
    access(1'b1, addr, 16'h7E57, data, 1);
    raise(1'b0, addr, 16'd0);
    fork
      pulse_core_reset(95);
      finish(data);
    join
    if (data !== last_read) begin
      fail($sformatf("read under core reset gave %h, last performed %h", data, last_read));
    end
    settle();

    // Cfg reset alone, swept across a write. The master is reset with the
    // port and drops its request. The write is whole or absent, and once.
    for (realtime delay = 0; delay < 220; delay += 1.9) begin
      addr = 8'($urandom);
      access(1'b1, addr, 16'h5A5A, data, 1);
      writes_before = write_strobes;
      value = 16'($urandom) ^ 16'h5A5A;
      raise(1'b1, addr, value);
      #delay;
      cfg_rst_pin = 1'b0;
      #1;
      reg_req = 1'b0;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high in cfg reset");
      end
      #99;
      cfg_rst_pin = 1'b1;
      if (write_strobes - writes_before > 1) begin
        fail("write performed twice");
      end
      settle();
      access(1'b0, addr, 16'd0, data, 1);
      if (data !== value && data !== 16'h5A5A) begin
        fail($sformatf("cfg reset at %0.1f ns: write left %h", delay, data));
      end
      if (data === value && write_strobes - writes_before != 1) begin
        fail("write counted wrong");
      end
    end

    // An access offered in the first cycle after each reset ends.
    cfg_rst_pin = 1'b0;
    #100;
    @(negedge cfg_clk);
    cfg_rst_pin = 1'b1;
    access(1'b1, 8'h33, 16'h1357, data, 0);
    access(1'b0, 8'h33, 16'd0, data, 1);
    if (data !== 16'h1357) begin
      fail("access after cfg reset");
    end
    core_rst_pin = 1'b0;
    #100;
    @(negedge cfg_clk);
    core_rst_pin = 1'b1;
    access(1'b1, 8'h34, 16'h2468, data, 0);
    access(1'b0, 8'h34, 16'd0, data, 1);
    if (data !== 16'h2468) begin
      fail("access after core reset");
    end

    // Both resets together, released in either order.
    for (int order = 0; order < 2; order++) begin
      raise(1'b1, 8'h35, 16'hFFFF);
      #30;
      cfg_rst_pin = 1'b0;
      core_rst_pin = 1'b0;
      reg_req = 1'b0;
      #100;
      if (order == 0) begin
        cfg_rst_pin = 1'b1;
        #37;
        core_rst_pin = 1'b1;
      end else begin
        core_rst_pin = 1'b1;
        #37;
        cfg_rst_pin = 1'b1;
      end
      access(1'b1, 8'h35, 16'h0F0F, data, 0);
      access(1'b0, 8'h35, 16'd0, data, 1);
      if (data !== 16'h0F0F) begin
        fail("access after both resets");
      end
    end

    if (errors == 0) begin
      $display("PASS tb_cas_reg_port");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

endmodule
