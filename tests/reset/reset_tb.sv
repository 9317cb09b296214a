// Both resets from an unknown start, then idle ports, one feed word and one register read.
`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime CFG_PERIOD = 20.0;
  localparam realtime CFG_OFFSET = 3.1;    // keeps the two clocks' edges apart
  localparam realtime RESET_LENGTH = 100.0;
  localparam int IDLE_CYCLES = 400;
  localparam logic [35:0] FEED_WORD = 36'h9_A5C3_3C5A;
  localparam logic [15:0] ID_VALUE = 16'h5CA5;

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        feed_in_valid = 1'b0;
  logic [35:0] feed_in_data = '0;
  logic        feed_in_ready;
  logic        feed_out_valid;
  logic [35:0] feed_out_data;
  logic        feed_out_ready = 1'b1;
  logic        sym_out_valid;
  logic [23:0] sym_out_data;
  logic        sym_out_ready = 1'b1;
  logic        llr_in_valid = 1'b0;
  logic [12:0] llr_in_data = '0;
  logic        llr_in_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  suleja_cas dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // CHECKS
  // Valid, ready and acknowledge outputs are checked from the first edge after the resets are
  // asserted, scan_out from their release, and data outputs whenever their valid is high.
  bit in_reset = 1'b1;
  bit checking = 1'b0;
  int control_errors = 0;
  int scan_errors = 0;
  int data_errors = 0;
  int core_checks = 0;
  int feed_words = 0;
  int symbols = 0;
  int acks = 0;

  task automatic report(string name, logic [35:0] value, ref int errors);
    errors++;
    if (errors <= 5) $display("%t: %s is %h%s", $realtime, name, value, in_reset ? " during reset" : "");
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(feed_in_ready)) report("feed_in_ready", 36'(feed_in_ready), control_errors);
      if ($isunknown(feed_out_valid)) report("feed_out_valid", 36'(feed_out_valid), control_errors);
      if ($isunknown(sym_out_valid)) report("sym_out_valid", 36'(sym_out_valid), control_errors);
      if ($isunknown(llr_in_ready)) report("llr_in_ready", 36'(llr_in_ready), control_errors);
      if (!in_reset && $isunknown(scan_out[6:0])) report("scan_out[6:0]", 36'(scan_out[6:0]), scan_errors);
      if (feed_out_valid === 1'b1) begin
        feed_words++;
        if ($isunknown(feed_out_data)) report("feed_out_data", feed_out_data, data_errors);
      end
      if (sym_out_valid === 1'b1) begin
        symbols++;
        if ($isunknown(sym_out_data)) report("sym_out_data", 36'(sym_out_data), data_errors);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) report("reg_ack", 36'(reg_ack), control_errors);
      if (!in_reset && $isunknown(scan_out[7])) report("scan_out[7]", 36'(scan_out[7]), scan_errors);
      if (reg_ack === 1'b1) begin
        acks++;
        if ($isunknown(reg_rdata)) report("reg_rdata", 36'(reg_rdata), data_errors);
      end
    end
  end

  // An unknown ready or acknowledge must end the run rather than stall it.
  initial begin
    #(50us);
    $error("RESET FAIL: time-out");
    $finish;
  end

  // SEQUENCE
  initial begin
    automatic bit feed_seen = 1'b0;
    automatic logic [15:0] read_value;

    $timeformat(-9, 1, " ns", 10);

    // The resets go from unknown to low at time 0, which is an edge for every reset pin.
    #0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    checking = 1'b1;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // One word through the pass-through, offered after a falling edge.
    @(negedge core_clk);
    feed_in_valid = 1'b1;
    feed_in_data = FEED_WORD;
    repeat (20) begin
      @(posedge core_clk);
      if (feed_in_ready === 1'b1) break;
    end
    @(negedge core_clk);
    feed_in_valid = 1'b0;
    feed_in_data = '0;
    repeat (8) begin
      @(posedge core_clk);
      if (feed_out_valid === 1'b1) begin
        feed_seen = 1'b1;
        if (feed_out_data !== FEED_WORD) begin
          report("feed word out", feed_out_data, data_errors);
        end
      end
    end
    if (!feed_seen) begin
      report("feed_out_valid after a word", 36'(feed_out_valid), control_errors);
    end

    // One read of ID.
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_addr = 8'h00;
    fork
      begin
        do @(posedge cfg_clk); while (reg_ack !== 1'b1);
        read_value = reg_rdata;
      end
      begin
        repeat (40) @(posedge cfg_clk);
      end
    join_any
    disable fork;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    if (read_value !== ID_VALUE) report("ID read", 36'(read_value), data_errors);
    repeat (8) @(posedge cfg_clk);

    $display("core edges checked %0d, feed words out %0d, symbols out %0d, acknowledged cfg edges %0d",
      core_checks, feed_words, symbols, acks);
    $display("scan_out at the end %b", scan_out);
    $display("unknown control outputs %0d, unknown scan outputs %0d, unknown data outputs %0d",
      control_errors, scan_errors, data_errors);
    if (control_errors + scan_errors + data_errors != 0) begin
      $error("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
