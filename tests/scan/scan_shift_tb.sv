// Scan shift through every chain of the stitched netlist, one clock domain at a time.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CFG_CHAIN = 7;
  localparam realtime PERIOD = 40.0;       // shift mode, 25 MHz
  localparam realtime STROBE = 15.0;       // scan_out is read before the rising edge
  localparam int ALTERNATING = 64;         // cycles of 0101
  localparam int WALKING = 64;             // cycles of zeros with a single one
  localparam int TAIL = 128;               // pseudo-random cycles beyond the longest chain

  // PORTS
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        feed_in_valid = 1'b0;
  logic [35:0] feed_in_data = '0;
  logic        feed_in_ready;
  logic        feed_out_valid;
  logic [35:0] feed_out_data;
  logic        feed_out_ready = 1'b0;
  logic        sym_out_valid;
  logic [23:0] sym_out_data;
  logic        sym_out_ready = 1'b0;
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

  // CHAINS FROM THE NETLIST WALK
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int errors [CHAINS];

  // Alternating bits, then a one at a place that differs by chain, then a 16-bit LFSR, so that
  // a chain one flop longer or shorter, or two chains swapped, all show as errors.
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    pattern[chain] = new[cycles[chain]];
    for (int cycle = 0; cycle < cycles[chain]; cycle++) begin
      if (cycle < ALTERNATING) begin
        pattern[chain][cycle] = cycle[0];
      end else if (cycle < ALTERNATING + WALKING) begin
        pattern[chain][cycle] = cycle == ALTERNATING + 8 + 4 * chain;
      end else begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SHIFT
  // Drive scan_in at the start of each cycle, read scan_out before the rising edge, and expect
  // the bit driven exactly length cycles earlier.
  task automatic shift(int first, int last, bit cfg_domain);
    int total = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (cycles[chain] > total) total = cycles[chain];
    end
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = cycle < cycles[chain] ? pattern[chain][cycle] : 1'b0;
      end
      #(STROBE);
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= length[chain] && cycle < cycles[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #(PERIOD / 2 - STROBE);
      if (cfg_domain) cfg_clk = 1'b1;
      else core_clk = 1'b1;
      #(PERIOD / 2);
      if (cfg_domain) cfg_clk = 1'b0;
      else core_clk = 1'b0;
    end
  endtask

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      invert[chain] = $value$plusargs($sformatf("invert%0d=%%d", chain), value) && value != 0;
      cycles[chain] = length[chain] + ALTERNATING + WALKING + TAIL;
      make_pattern(chain);
    end

    // Core chains with cfg_clk stopped, then the cfg chain with core_clk stopped, so a flop of
    // the wrong domain breaks its chain.
    #(PERIOD);
    shift(0, CFG_CHAIN - 1, 1'b0);
    shift(CFG_CHAIN, CFG_CHAIN, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits shifted, %0d compared, %0d errors",
        chain, length[chain], cycles[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] != cycles[chain] - length[chain]) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
