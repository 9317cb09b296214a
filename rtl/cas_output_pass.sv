// Output pass: smoothed means to de-rotated symbols for the decoder.
module cas_output_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,

  input  logic        start,
  input  logic [9:0]  symbol_count,
  input  logic [1:0]  iteration,
  output logic        started,
  output logic        done,

  output logic        means_read_enable,
  output logic [8:0]  means_read_addr,
  input  logic [63:0] means_read_word,

  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_addr,
  input  logic [63:0] buffer_read_word,

  output logic        pass_valid,
  output logic [63:0] pass_window,
  output logic [10:0] pass_fraction,
  output logic [15:0] pass_phase,

  input  logic        rotated_valid,
  input  logic        rotated_slope,
  input  logic        rotated_forward,
  input  logic [10:0] rotated_i,
  input  logic [10:0] rotated_q,

  output logic        sym_out_valid,
  output logic [23:0] sym_out_data,
  input  logic        sym_out_ready
);

  localparam int unsigned DEPTH = 8;

  // PASS CONTROL
  logic       running;
  logic [9:0] count;            // N of this pass
  logic [1:0] pass_iteration;
  logic [9:0] next_symbol;      // next means read
  logic [3:0] outstanding;      // symbols read and not yet in the output register
  logic       took;             // the output register took a word at the last edge
  logic       issue;
  logic       finish;

  // A symbol is read only if the output queue will have room for it when it
  // arrives, which bounds the queue at DEPTH words. Reads are two cycles apart,
  // since a window needs up to two buffer words.
  assign issue = running && next_symbol != count && !means_read_enable && (outstanding < 4'(DEPTH) || took);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      started <= 1'b0;
      next_symbol <= 10'd0;
      outstanding <= 4'd0;
      means_read_enable <= 1'b0;
      means_read_addr <= 9'd0;
    end else if (soft_reset) begin
      running <= 1'b0;
      started <= 1'b0;
      next_symbol <= 10'd0;
      outstanding <= 4'd0;
      means_read_enable <= 1'b0;
      means_read_addr <= 9'd0;
    end else begin
      started <= start && !running;
      if (start && !running) begin
        running <= 1'b1;
        next_symbol <= 10'd0;
      end else if (finish) begin
        running <= 1'b0;
      end else if (issue) begin
        next_symbol <= next_symbol + 10'd1;
      end
      outstanding <= outstanding + {3'd0, issue} - {3'd0, took};
      means_read_enable <= issue;
      means_read_addr <= issue ? next_symbol[8:0] : 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running) begin
      count <= symbol_count;
      pass_iteration <= iteration;
    end
  end

  // WINDOW ADDRESS
  // The window of symbol n starts at sample 2n + floor(tau / 2048) - 1 and
  // spans one buffer word, or two when it does not start on a word boundary.
  logic [4:0]         means_due;        // means word, first and second read, low word, window
  logic [9:0]         arrive_symbol;    // symbol of the arriving means word
  logic [15:0]        tau;
  logic signed [11:0] window_start;
  logic signed [9:0]  first_word;
  logic signed [9:0]  second_word;
  logic [10:0]        last_sample;      // 2N - 1
  logic [8:0]         last_word;
  logic               first_in_range;
  logic               second_in_range;
  logic [3:0]         keep;             // window samples inside the burst
  logic               means_arrives;

  assign means_arrives = means_due[1];
  assign tau = means_read_word[15:0];
  assign window_start = signed'({1'b0, arrive_symbol, 1'b0}) + {{7{tau[15]}}, tau[15:11]} - 12'sd1;
  assign first_word = window_start[11:2];
  assign second_word = first_word + 10'sd1;
  assign last_sample = {count, 1'b0} - 11'd1;
  assign last_word = last_sample[10:2];
  assign first_in_range = !first_word[9] && first_word[8:0] <= last_word;
  assign second_in_range = !second_word[9] && second_word[8:0] <= last_word && window_start[1:0] != 2'd0;

  for (genvar sample = 0; sample < 4; sample++) begin : g_keep
    logic signed [11:0] where;

    assign where = window_start + 12'(sample);
    assign keep[sample] = !where[11] && where[10:0] <= last_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      means_due <= 5'd0;
      arrive_symbol <= 10'd0;
    end else if (soft_reset) begin
      means_due <= 5'd0;
      arrive_symbol <= 10'd0;
    end else begin
      means_due <= {means_due[3:0], means_read_enable};
      if (start && !running) begin
        arrive_symbol <= 10'd0;
      end else if (means_arrives) begin
        arrive_symbol <= arrive_symbol + 10'd1;
      end
    end
  end

  // BUFFER READS
  logic       address_clk;
  logic       second_read;
  logic [7:0] second_addr;
  logic [1:0] address_offset;
  logic [3:0] address_keep;
  logic [10:0] address_fraction;
  logic [15:0] address_phase;

  cas_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (means_arrives),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    second_read <= second_in_range;
    second_addr <= second_word[7:0];
    address_offset <= window_start[1:0];
    address_keep <= keep;
    address_fraction <= tau[10:0];
    address_phase <= means_read_word[47:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read_enable <= 1'b0;
      buffer_read_addr <= 8'd0;
    end else if (soft_reset) begin
      buffer_read_enable <= 1'b0;
      buffer_read_addr <= 8'd0;
    end else if (means_arrives) begin
      buffer_read_enable <= first_in_range;
      buffer_read_addr <= first_in_range ? first_word[7:0] : 8'd0;
    end else begin
      buffer_read_enable <= means_due[2] && second_read;
      buffer_read_addr <= (means_due[2] && second_read) ? second_addr : 8'd0;
    end
  end

  // WINDOW
  // The low word arrives one cycle ahead of the high word, which goes to the
  // interpolator straight from the buffer's capture register.
  logic         window_clk;
  logic         low_clk;
  logic [1:0]   window_offset;
  logic [3:0]   window_keep;
  logic [63:0]  low_word;
  logic [127:0] both_words;
  logic [63:0]  shifted;

  cas_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (means_due[3]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_offset <= address_offset;
    window_keep <= address_keep;
    pass_fraction <= address_fraction;
    pass_phase <= address_phase;
  end

  cas_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (means_due[4]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= buffer_read_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (soft_reset) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= means_due[4];
    end
  end

  assign both_words = {buffer_read_word, low_word};
  assign shifted = both_words[{1'b0, window_offset, 4'b0000} +: 64];

  for (genvar sample = 0; sample < 4; sample++) begin : g_window
    assign pass_window[16 * sample +: 16] = window_keep[sample] ? shifted[16 * sample +: 16] : 16'd0;
  end

  // SYMBOL FORMAT
  // Each part is rounded half up by one bit and saturated to 10 bits.
  logic               result_arrives;
  logic [9:0]         result_symbol;
  logic signed [11:0] real_half;
  logic signed [11:0] imaginary_half;
  logic [9:0]         real_part;
  logic [9:0]         imaginary_part;
  logic [21:0]        result_word;    // last, first, Q, I

  assign result_arrives = rotated_valid && !rotated_slope && !rotated_forward;
  assign real_half = (12'(signed'(rotated_i)) + 12'sd1) >>> 1;
  assign imaginary_half = (12'(signed'(rotated_q)) + 12'sd1) >>> 1;
  assign real_part = (real_half > 12'sd511) ? 10'd511 : real_half[9:0];
  assign imaginary_part = (imaginary_half > 12'sd511) ? 10'd511 : imaginary_half[9:0];
  assign result_word = {result_symbol == count - 10'd1, result_symbol == 10'd0, imaginary_part, real_part};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_symbol <= 10'd0;
    end else if (soft_reset || (start && !running)) begin
      result_symbol <= 10'd0;
    end else if (result_arrives) begin
      result_symbol <= result_symbol + 10'd1;
    end
  end

  // OUTPUT QUEUE
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  read_next;
  logic [3:0]  occupancy;
  logic        head_valid;
  logic [21:0] head_word;
  logic [21:0] queue_word [DEPTH];
  logic        ready_last;    // sym_out_ready one cycle back

  assign took = ready_last && sym_out_valid;
  assign read_next = read_pointer + {3'd0, took};
  assign occupancy = write_pointer - read_next;
  assign head_valid = occupancy != 4'd0;
  assign head_word = queue_word[read_next[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      ready_last <= 1'b0;
    end else if (soft_reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      ready_last <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, result_arrives};
      read_pointer <= read_next;
      ready_last <= sym_out_ready;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [21:0] entry_word;

    cas_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (result_arrives && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= result_word;
    end

    assign queue_word[entry] = entry_word;
  end

  // OUTPUT REGISTER
  // sym_out_ready reaches only this clock gate and one flop, so the outputs
  // change exactly at an edge where the decoder is ready. A soft reset opens
  // the gate through its test enable, to drop sym_out_valid without ready and
  // still keep logic off the ready input.
  logic out_clk;

  // Reset opens the gate through its test enable as well: a simulation that starts inside reset
  // sees no falling edge on rst_n.
  cas_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sym_out_ready),
    .test_enable (scan_en || soft_reset || !rst_n),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_out_valid <= 1'b0;
    end else begin
      sym_out_valid <= head_valid && !soft_reset;
    end
  end

  always_ff @(posedge out_clk) begin
    sym_out_data <= {head_word[21:20], pass_iteration, head_word[19:0]};
  end

  // PASS END
  // The pass ends when the decoder takes the word marked last. done is high
  // in the cycle after that transfer, straight from two flops, so that the
  // burst can end at the next edge.
  logic last_shown;

  assign finish = ready_last && last_shown;
  assign done = finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_shown <= 1'b0;
    end else if (soft_reset) begin
      last_shown <= 1'b0;
    end else begin
      last_shown <= sym_out_valid && sym_out_data[23];
    end
  end

endmodule
