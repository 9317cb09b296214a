`timescale 1ns/1ps

module suleja_cas_cosim;

  // CHANGE NETLIST
  // Every input is taken from the bench's own instance, so both netlists see the same values in
  // the same time step.
  suleja_cas_change change (
    .core_clk(suleja_cas_tb.dut.core_clk),
    .cfg_clk(suleja_cas_tb.dut.cfg_clk),
    .core_rst_n(suleja_cas_tb.dut.core_rst_n),
    .cfg_rst_n(suleja_cas_tb.dut.cfg_rst_n),
    .scan_en(suleja_cas_tb.dut.scan_en),
    .test_mode(suleja_cas_tb.dut.test_mode),
    .scan_in(suleja_cas_tb.dut.scan_in),
    .scan_out(),
    .feed_in_valid(suleja_cas_tb.dut.feed_in_valid),
    .feed_in_data(suleja_cas_tb.dut.feed_in_data),
    .feed_in_ready(),
    .feed_out_valid(),
    .feed_out_data(),
    .feed_out_ready(suleja_cas_tb.dut.feed_out_ready),
    .sym_out_valid(),
    .sym_out_data(),
    .sym_out_ready(suleja_cas_tb.dut.sym_out_ready),
    .llr_in_valid(suleja_cas_tb.dut.llr_in_valid),
    .llr_in_data(suleja_cas_tb.dut.llr_in_data),
    .llr_in_ready(),
    .reg_req(suleja_cas_tb.dut.reg_req),
    .reg_write(suleja_cas_tb.dut.reg_write),
    .reg_addr(suleja_cas_tb.dut.reg_addr),
    .reg_wdata(suleja_cas_tb.dut.reg_wdata),
    .reg_ack(),
    .reg_rdata()
  );

  // COMPARISON STATE
  bit comparing;
  real first_compared_ns;
  longint core_cycles;
  longint cfg_cycles;
  longint differing_samples;
  longint watched_cycles;
  bit sample_differs;
  string first_difference;

  function automatic string bits_of(logic [63:0] value, int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  function automatic void compare_pin(string name, int width, string clock, logic [63:0] release_value,
                                      logic [63:0] change_value);
    int position;
    if (release_value === change_value)
      return;
    sample_differs = 1;
    if (first_difference != "")
      return;
    position = 0;
    while (release_value[position] === change_value[position])
      position++;
    first_difference = $sformatf("pin %s bit %0d at %0.3f ns (%s rising edge), release 1.2 %0d'b%s, change %0d'b%s",
                                 name, position, $realtime, clock, width, bits_of(release_value, width),
                                 width, bits_of(change_value, width));
    $display("COSIM FAIL: %s", first_difference);
  endfunction

  `include "cosim_pins.svh"

  // SAMPLES
  // Values are taken as they stood just before the edge, so the order in which the two netlists
  // settle within the edge's time step does not matter.
  function automatic void sample(string clock);
    if (!comparing && $sampled(suleja_cas_tb.dut.core_rst_n) === 1'b1 && $sampled(suleja_cas_tb.dut.cfg_rst_n) === 1'b1) begin
      comparing = 1;
      first_compared_ns = $realtime;
    end
    if (!comparing)
      return;
    sample_differs = 0;
    compare_all(clock);
    if (sample_differs)
      differing_samples++;
  endfunction

  always @(posedge suleja_cas_tb.dut.core_clk) begin
    sample("core_clk");
    if (comparing) begin
      core_cycles++;
      if (watched_differ())
        watched_cycles++;
    end
  end

  always @(posedge suleja_cas_tb.dut.cfg_clk) begin
    sample("cfg_clk");
    if (comparing)
      cfg_cycles++;
  end

  // VERDICT
  final begin
    if (core_cycles == 0 || cfg_cycles == 0)
      $display("COSIM FAIL: no cycle compared, both resets were never released together");
    else if (first_difference != "")
      $display("COSIM FAIL: %0d of %0d samples differ, first %s", differing_samples, core_cycles + cfg_cycles,
               first_difference);
    else
      $display("COSIM PASS: %0d core_clk and %0d cfg_clk cycles from %0.1f ns on, %0d pins (%0d bits) each, %0d output ports and the inputs of %0d memories, watched registers (%0d bits) differing in %0d core_clk cycles",
               core_cycles, cfg_cycles, first_compared_ns, COMPARED_PINS, COMPARED_BITS, COMPARED_OUTPUTS,
               COMPARED_MEMORIES, WATCHED_BITS, watched_cycles);
  end

endmodule
