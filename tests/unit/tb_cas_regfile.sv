module tb_cas_regfile;

  localparam logic [13:0][15:0] CONFIG_RESET = {
    16'h101D, 16'h101C, 16'h101B, 16'h101A, 16'h1019, 16'h1018, 16'h1017,
    16'h1016, 16'h1015, 16'h1014, 16'h1013, 16'h1012, 16'h1011, 16'h1010
  };

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_addr = '0;
  logic [15:0] access_wdata = '0;
  logic [15:0] access_rdata;
  logic        event_llr_count = 1'b0;
  logic        event_llr_timeout = 1'b0;
  logic        event_drop_busy = 1'b0;
  logic        event_drop_length = 1'b0;
  logic        event_burst_done = 1'b0;
  logic        event_burst_end = 1'b0;
  logic        event_discard = 1'b0;
  logic        status_busy = 1'b0;
  logic        status_loaded = 1'b0;
  logic        status_llr_wait = 1'b0;
  logic        snapshot = 1'b0;
  logic [3:0]  owed = 4'd0;
  logic        owed_write;
  logic [3:0]  owed_write_value;
  logic        capture;
  logic        soft_reset;
  logic [2:0]  carrier;
  logic        capture_restart;
  logic [15:0] llr_timeout;
  logic [15:0] config_out [14];
  int          errors = 0;
  int          restarts = 0;

  always #5 clk = !clk;

  cas_regfile #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .event_llr_count   (event_llr_count),
    .event_llr_timeout (event_llr_timeout),
    .event_drop_busy   (event_drop_busy),
    .event_drop_length (event_drop_length),
    .event_burst_done  (event_burst_done),
    .event_burst_end   (event_burst_end),
    .event_discard     (event_discard),
    .status_busy       (status_busy),
    .status_loaded     (status_loaded),
    .status_llr_wait   (status_llr_wait),
    .snapshot          (snapshot),
    .owed              (owed),
    .owed_write        (owed_write),
    .owed_write_value  (owed_write_value),
    .capture           (capture),
    .soft_reset        (soft_reset),
    .carrier           (carrier),
    .capture_restart   (capture_restart),
    .llr_timeout       (llr_timeout),
    .tau_prior         (config_out[0]),
    .rho_prior         (config_out[1]),
    .theta_prior       (config_out[2]),
    .omega_prior       (config_out[3]),
    .pt00              (config_out[4]),
    .pt11              (config_out[5]),
    .pp00              (config_out[6]),
    .pp11              (config_out[7]),
    .qt0               (config_out[8]),
    .qt1               (config_out[9]),
    .qp0               (config_out[10]),
    .qp1               (config_out[11]),
    .rt                (config_out[12]),
    .rp                (config_out[13])
  );

  task automatic fail(input string message);
    $error("%0t: %s", $time, message);
    errors++;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    restarts += int'(capture_restart);
    if (owed_write && (!access_valid || !access_write || access_addr != 8'h08)) begin
      fail("owed_write without a write to OWED");
    end
  end

  // ACCESSES
  task automatic write(input logic [7:0] addr, input logic [15:0] data);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = addr;
    access_wdata = data;
    step();
    access_valid = 1'b0;
    access_write = 1'b0;
    access_wdata = 16'($urandom);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [15:0] data, input string what);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = addr;
    #1;
    if (access_rdata !== data) begin
      fail($sformatf("%s: 0x%02h reads %h, expected %h", what, addr, access_rdata, data));
    end
    step();
    access_valid = 1'b0;
  endtask

  task automatic pulse_events(input int count, input logic busy, input logic length, input logic discard, input logic burst_end);
    event_drop_busy = busy;
    event_drop_length = length;
    event_discard = discard;
    event_burst_end = burst_end;
    repeat (count) step();
    event_drop_busy = 1'b0;
    event_drop_length = 1'b0;
    event_discard = 1'b0;
    event_burst_end = 1'b0;
  endtask

  // SEQUENCE
  logic [15:0] written [14];

  initial begin
    #1;
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    step();

    // Reset values.
    expect_read(8'h00, 16'h5CA5, "ID");
    expect_read(8'h01, 16'h0000, "CONTROL");
    expect_read(8'h02, 16'h0000, "CARRIER");
    expect_read(8'h03, 16'h0100, "LLR_TIMEOUT");
    expect_read(8'h04, 16'h0000, "STATUS");
    expect_read(8'h05, 16'h0000, "DROP_COUNT");
    expect_read(8'h06, 16'h0000, "DISCARD_COUNT");
    expect_read(8'h07, 16'h0000, "BURST_COUNT");
    snapshot = 1'b1;
    step();
    snapshot = 1'b0;
    for (int index = 0; index < 14; index++) begin
      expect_read(8'h10 + 8'(index), CONFIG_RESET[index], "configuration reset");
      if (config_out[index] !== CONFIG_RESET[index]) begin
        fail("configuration copy after reset");
      end
    end
    if (llr_timeout !== 16'h0100 || capture !== 1'b0 || soft_reset !== 1'b0 || carrier !== 3'd0) begin
      fail("control outputs after reset");
    end

    // Read and write registers.
    write(8'h00, 16'hFFFF);
    expect_read(8'h00, 16'h5CA5, "ID after a write");
    write(8'h02, 16'hFFFD);
    expect_read(8'h02, 16'h0005, "CARRIER");
    if (carrier !== 3'd5) begin
      fail("carrier output");
    end
    write(8'h03, 16'h0023);
    expect_read(8'h03, 16'h0023, "LLR_TIMEOUT");
    if (llr_timeout !== 16'h0023) begin
      fail("time-out output");
    end
    for (int index = 0; index < 14; index++) begin
      written[index] = 16'($urandom);
      write(8'h10 + 8'(index), written[index]);
    end
    for (int index = 0; index < 14; index++) begin
      expect_read(8'h10 + 8'(index), written[index], "configuration");
      if (config_out[index] !== CONFIG_RESET[index] && written[index] !== CONFIG_RESET[index]) begin
        fail("configuration copy changed before an iteration start");
      end
    end
    snapshot = 1'b1;
    step();
    snapshot = 1'b0;
    for (int index = 0; index < 14; index++) begin
      if (config_out[index] !== written[index]) begin
        fail("configuration copy after an iteration start");
      end
    end

    // Unlisted addresses.
    write(8'h09, 16'hFFFF);
    write(8'h0F, 16'hFFFF);
    write(8'h1E, 16'hFFFF);
    write(8'hFF, 16'hFFFF);
    expect_read(8'h09, 16'h0000, "unlisted 0x09");
    expect_read(8'h0F, 16'h0000, "unlisted 0x0F");
    expect_read(8'h1E, 16'h0000, "unlisted 0x1E");
    expect_read(8'hFF, 16'h0000, "unlisted 0xFF");
    for (int index = 0; index < 14; index++) begin
      expect_read(8'h10 + 8'(index), written[index], "configuration after unlisted writes");
    end
    expect_read(8'h03, 16'h0023, "LLR_TIMEOUT after unlisted writes");

    // Capture restart on a carrier write and on capture from 0 to 1 only.
    restarts = 0;
    write(8'h02, 16'h0005);
    write(8'h01, 16'h0001);
    write(8'h01, 16'h0003);
    if (capture !== 1'b1 || soft_reset !== 1'b1) begin
      fail("control outputs");
    end
    expect_read(8'h01, 16'h0003, "CONTROL");
    write(8'h01, 16'h0000);
    write(8'h01, 16'h0002);
    write(8'h01, 16'h0001);
    step();
    if (restarts != 3) begin
      fail($sformatf("%0d capture restarts, expected 3", restarts));
    end

    // Sticky status bits, live bits, and a set that meets its clear.
    event_llr_count = 1'b1;
    event_drop_busy = 1'b1;
    event_burst_done = 1'b1;
    step();
    event_llr_count = 1'b0;
    event_drop_busy = 1'b0;
    event_burst_done = 1'b0;
    status_busy = 1'b1;
    status_llr_wait = 1'b1;
    expect_read(8'h04, 16'h0515, "STATUS");
    write(8'h04, 16'h0004);
    expect_read(8'h04, 16'h0511, "STATUS after W1C");
    event_llr_timeout = 1'b1;
    event_drop_length = 1'b1;
    write(8'h04, 16'h001F);
    event_llr_timeout = 1'b0;
    event_drop_length = 1'b0;
    status_busy = 1'b0;
    status_loaded = 1'b1;
    status_llr_wait = 1'b0;
    expect_read(8'h04, 16'h020A, "STATUS set at its clear");
    write(8'h04, 16'h001F);
    status_loaded = 1'b0;

    // Counters.
    write(8'h05, 16'h0000);
    pulse_events(3, 1'b1, 1'b0, 1'b1, 1'b0);
    pulse_events(2, 1'b0, 1'b1, 1'b0, 1'b1);
    expect_read(8'h05, 16'h0005, "DROP_COUNT");
    expect_read(8'h06, 16'h0003, "DISCARD_COUNT");
    expect_read(8'h07, 16'h0002, "BURST_COUNT");
    event_discard = 1'b1;
    write(8'h06, 16'h1234);
    event_discard = 1'b0;
    expect_read(8'h06, 16'h0001, "counter written at an increment");
    write(8'h05, 16'h0000);
    expect_read(8'h05, 16'h0000, "DROP_COUNT cleared");
    expect_read(8'h07, 16'h0002, "BURST_COUNT kept");
    pulse_events(65540, 1'b0, 1'b0, 1'b0, 1'b1);
    expect_read(8'h07, 16'hFFFF, "BURST_COUNT saturated");
    write(8'h07, 16'h0000);
    expect_read(8'h07, 16'h0000, "BURST_COUNT cleared");

    // OWED.
    owed = 4'd9;
    expect_read(8'h08, 16'h0009, "OWED");
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = 8'h08;
    access_wdata = 16'hFFF6;
    #1;
    if (!owed_write || owed_write_value !== 4'd6) begin
      fail("OWED write");
    end
    step();
    access_valid = 1'b0;
    access_write = 1'b0;

    // Core reset.
    rst_n = 1'b0;
    #1;
    rst_n = 1'b1;
    expect_read(8'h01, 16'h0000, "CONTROL after reset");
    expect_read(8'h10, CONFIG_RESET[0], "TAU_PRIOR after reset");
    expect_read(8'h03, 16'h0100, "LLR_TIMEOUT after reset");

    if (errors == 0) begin
      $display("PASS tb_cas_regfile");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule
