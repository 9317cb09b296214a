// Testbench of the front end: interpolator, rotator, detector and output pass against the model's vectors.
module tb_cas_front_end;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic soft_reset = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SEQUENCER AND ENGINE SIDE
  logic [9:0]  symbol_count = 10'd2;
  logic [1:0]  iteration = 2'd0;
  logic        prime_valid = 1'b0;
  logic        predict_valid = 1'b0;
  logic [8:0]  predict_symbol = 9'd0;
  logic [15:0] predict_position = 16'd0;
  logic [15:0] predict_phase = 16'd0;
  logic        output_start = 1'b0;
  logic        output_started;
  logic        output_done;
  logic        error_valid;
  logic [11:0] error_timing;
  logic [15:0] error_phase;

  // DECODER SIDE
  logic        sym_out_valid;
  logic [23:0] sym_out_data;
  logic        sym_out_ready = 1'b0;

  // MEMORY PORTS
  logic        interpolator_buffer_enable;
  logic [7:0]  interpolator_buffer_addr;
  logic        pass_buffer_enable;
  logic [7:0]  pass_buffer_addr;
  logic        buffer_enable;
  logic [7:0]  buffer_addr;
  logic [63:0] buffer_word;
  logic        means_enable;
  logic [8:0]  means_addr;
  logic [63:0] means_word;
  logic        llr_enable;
  logic [8:0]  llr_addr;
  logic [11:0] llr_pair;

  // UNIT CONNECTIONS
  logic        pass_valid;
  logic [63:0] pass_window;
  logic [10:0] pass_fraction;
  logic [15:0] pass_phase;
  logic        phase_valid;
  logic [15:0] phase;
  logic        pair_valid;
  logic        pair_slope;
  logic        pair_forward;
  logic [10:0] pair_i;
  logic [10:0] pair_q;
  logic        rotated_valid;
  logic        rotated_slope;
  logic        rotated_forward;
  logic [10:0] rotated_i;
  logic [10:0] rotated_q;

  cas_interpolator u_interpolator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .soft_reset         (soft_reset),
    .symbol_count       (symbol_count),
    .prime_valid        (prime_valid),
    .predict_valid      (predict_valid),
    .predict_symbol     (predict_symbol),
    .predict_position   (predict_position),
    .predict_phase      (predict_phase),
    .buffer_read_enable (interpolator_buffer_enable),
    .buffer_read_addr   (interpolator_buffer_addr),
    .buffer_read_word   (buffer_word),
    .pass_valid         (pass_valid),
    .pass_window        (pass_window),
    .pass_fraction      (pass_fraction),
    .pass_phase         (pass_phase),
    .phase_valid        (phase_valid),
    .phase              (phase),
    .pair_valid         (pair_valid),
    .pair_slope         (pair_slope),
    .pair_forward       (pair_forward),
    .pair_i             (pair_i),
    .pair_q             (pair_q)
  );

  cas_rotator u_rotator (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .soft_reset      (soft_reset),
    .phase_valid     (phase_valid),
    .phase           (phase),
    .pair_valid      (pair_valid),
    .pair_slope      (pair_slope),
    .pair_forward    (pair_forward),
    .pair_i          (pair_i),
    .pair_q          (pair_q),
    .rotated_valid   (rotated_valid),
    .rotated_slope   (rotated_slope),
    .rotated_forward (rotated_forward),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q)
  );

  cas_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .soft_reset      (soft_reset),
    .iteration       (iteration),
    .predict_valid   (predict_valid),
    .predict_symbol  (predict_symbol),
    .llr_read_enable (llr_enable),
    .llr_read_addr   (llr_addr),
    .llr_read_pair   (llr_pair),
    .rotated_valid   (rotated_valid),
    .rotated_slope   (rotated_slope),
    .rotated_forward (rotated_forward),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .error_valid     (error_valid),
    .error_timing    (error_timing),
    .error_phase     (error_phase)
  );

  cas_output_pass u_output_pass (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .soft_reset         (soft_reset),
    .start              (output_start),
    .symbol_count       (symbol_count),
    .iteration          (iteration),
    .started            (output_started),
    .done               (output_done),
    .means_read_enable  (means_enable),
    .means_read_addr    (means_addr),
    .means_read_word    (means_word),
    .buffer_read_enable (pass_buffer_enable),
    .buffer_read_addr   (pass_buffer_addr),
    .buffer_read_word   (buffer_word),
    .pass_valid         (pass_valid),
    .pass_window        (pass_window),
    .pass_fraction      (pass_fraction),
    .pass_phase         (pass_phase),
    .rotated_valid      (rotated_valid),
    .rotated_slope      (rotated_slope),
    .rotated_forward    (rotated_forward),
    .rotated_i          (rotated_i),
    .rotated_q          (rotated_q),
    .sym_out_valid      (sym_out_valid),
    .sym_out_data       (sym_out_data),
    .sym_out_ready      (sym_out_ready)
  );

  // STAND-IN MEMORIES
  // Read data two cycles after the address, as the SRAM wrappers give it, and
  // noise in every cycle without a read.
  logic [63:0] buffer_memory [256];
  logic [63:0] means_memory [512];
  logic [11:0] llr_memory [512];
  logic        buffer_pending;
  logic [63:0] buffer_next;
  logic        means_pending;
  logic [63:0] means_next;
  logic        llr_pending;
  logic [11:0] llr_next;

  assign buffer_enable = interpolator_buffer_enable || pass_buffer_enable;
  assign buffer_addr = interpolator_buffer_addr | pass_buffer_addr;

  always @(posedge clk) begin
    buffer_pending <= buffer_enable;
    buffer_next <= buffer_memory[buffer_addr];
    buffer_word <= buffer_pending ? buffer_next : {$urandom, $urandom};
    means_pending <= means_enable;
    means_next <= means_memory[means_addr];
    means_word <= means_pending ? means_next : {$urandom, $urandom};
    llr_pending <= llr_enable;
    llr_next <= llr_memory[llr_addr];
    llr_pair <= llr_pending ? llr_next : 12'($urandom);
  end

  // IDLE REQUESTS
  always @(negedge clk) begin
    if (rst_n) begin
      if (interpolator_buffer_enable && pass_buffer_enable) begin
        $error("cycle %0d: both units read the buffer", cycle);
        errors++;
      end
      if ((!interpolator_buffer_enable && interpolator_buffer_addr != 8'd0)
          || (!pass_buffer_enable && pass_buffer_addr != 8'd0)
          || (!means_enable && means_addr != 9'd0) || (!llr_enable && llr_addr != 9'd0)) begin
        $error("cycle %0d: an idle memory request is not zero", cycle);
        errors++;
      end
    end
  end

  // EXPECTED FORWARD OUTPUTS
  // Keyed by the cycle in which each output must appear.
  typedef struct {
    logic        slope;
    logic [10:0] i;
    logic [10:0] q;
  } pair_t;

  pair_t       expect_pair [int];
  pair_t       expect_rotated [int];
  logic [27:0] expect_error [int];
  logic [15:0] expect_phase [int];
  logic        forward_phase = 1'b1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (phase_valid && forward_phase) begin
        if (!expect_phase.exists(cycle)) begin
          $error("cycle %0d: unexpected phase", cycle);
          errors++;
        end else begin
          if (phase != expect_phase[cycle]) begin
            $error("cycle %0d: phase %h, expected %h", cycle, phase, expect_phase[cycle]);
            errors++;
          end
          expect_phase.delete(cycle);
        end
      end else if (expect_phase.exists(cycle)) begin
        $error("cycle %0d: missing phase", cycle);
        errors++;
        expect_phase.delete(cycle);
      end

      if (pair_valid && pair_forward) begin
        if (!expect_pair.exists(cycle)) begin
          $error("cycle %0d: unexpected interpolator pair", cycle);
          errors++;
        end else begin
          if ({pair_slope, pair_i, pair_q} != {expect_pair[cycle].slope, expect_pair[cycle].i, expect_pair[cycle].q}) begin
            $error("cycle %0d: interpolator pair slope %0d (%0d, %0d), expected slope %0d (%0d, %0d)", cycle,
                   pair_slope, $signed(pair_i), $signed(pair_q), expect_pair[cycle].slope,
                   $signed(expect_pair[cycle].i), $signed(expect_pair[cycle].q));
            errors++;
          end
          expect_pair.delete(cycle);
        end
      end else if (expect_pair.exists(cycle)) begin
        $error("cycle %0d: missing interpolator pair", cycle);
        errors++;
        expect_pair.delete(cycle);
      end

      if (rotated_valid && rotated_forward) begin
        if (!expect_rotated.exists(cycle)) begin
          $error("cycle %0d: unexpected rotated pair", cycle);
          errors++;
        end else begin
          if ({rotated_slope, rotated_i, rotated_q}
              != {expect_rotated[cycle].slope, expect_rotated[cycle].i, expect_rotated[cycle].q}) begin
            $error("cycle %0d: rotated pair slope %0d (%0d, %0d), expected slope %0d (%0d, %0d)", cycle,
                   rotated_slope, $signed(rotated_i), $signed(rotated_q), expect_rotated[cycle].slope,
                   $signed(expect_rotated[cycle].i), $signed(expect_rotated[cycle].q));
            errors++;
          end
          expect_rotated.delete(cycle);
        end
      end else if (expect_rotated.exists(cycle)) begin
        $error("cycle %0d: missing rotated pair", cycle);
        errors++;
        expect_rotated.delete(cycle);
      end

      if (error_valid) begin
        if (!expect_error.exists(cycle)) begin
          $error("cycle %0d: unexpected error_valid", cycle);
          errors++;
        end else begin
          if ({error_timing, error_phase} != expect_error[cycle]) begin
            $error("cycle %0d: errors timing %0d phase %0d, expected %0d %0d", cycle, $signed(error_timing),
                   $signed(error_phase), $signed(expect_error[cycle][27:16]), $signed(expect_error[cycle][15:0]));
            errors++;
          end
          expect_error.delete(cycle);
        end
      end else if (expect_error.exists(cycle)) begin
        $error("cycle %0d: missing error_valid", cycle);
        errors++;
        expect_error.delete(cycle);
      end
    end
  end

  // FORWARD PASS
  int forward_file;
  int pass_file;
  int scanned;

  task automatic read_values(input int file, output int values [], input int count);
    values = new[count];
    for (int index = 0; index < count; index++) begin
      scanned = $fscanf(file, "%d", values[index]);
    end
  endtask

  task automatic load_buffer(input int file);
    logic [63:0] word;
    for (int index = 0; index < 256; index++) begin
      scanned = $fscanf(file, "%h", word);
      buffer_memory[index] = word;
    end
  endtask

  task automatic run_forward_case(input int file);
    int          header [];
    int          fields [];
    logic [11:0] pair;
    int          count;
    int          now;
    int          cut;

    read_values(file, header, 5);
    count = header[0];
    load_buffer(file);
    for (int symbol = 0; symbol < count; symbol++) begin
      scanned = $fscanf(file, "%h", pair);
      llr_memory[symbol] = pair;
    end
    symbol_count = 10'(count);
    iteration = 2'(header[1]);

    @(negedge clk);
    prime_valid = 1'b1;
    predict_position = 16'(header[2]);
    @(negedge clk);
    prime_valid = 1'b0;
    predict_position = 16'($urandom);
    repeat (7 + $urandom_range(0, 3)) @(negedge clk);

    cut = header[4];
    for (int predict = 0; predict < header[3]; predict++) begin
      read_values(file, fields, 14);
      if (cut >= 0 && predict > cut) begin
        continue;
      end
      @(negedge clk);
      now = cycle;
      predict_valid = 1'b1;
      predict_symbol = 9'(fields[0]);
      predict_position = 16'(fields[1]);
      predict_phase = 16'(fields[2]);
      expect_phase[now + 4] = 16'(fields[2]);
      expect_pair[now + 5] = '{1'b1, 11'(fields[3]), 11'(fields[4])};
      expect_pair[now + 6] = '{1'b0, 11'(fields[5]), 11'(fields[6])};
      expect_rotated[now + 6] = '{1'b1, 11'(fields[7]), 11'(fields[8])};
      expect_rotated[now + 7] = '{1'b0, 11'(fields[9]), 11'(fields[10])};
      expect_error[now + 8] = {12'(fields[11]), 16'(fields[12])};
      @(negedge clk);
      predict_valid = 1'b0;
      predict_symbol = 9'($urandom);
      predict_position = 16'($urandom);
      predict_phase = 16'($urandom);
      if (predict == cut) begin
        @(negedge clk);
        soft_reset = 1'b1;
        @(negedge clk);
        soft_reset = 1'b0;
        for (int later = now + 4; later <= now + 8; later++) begin
          expect_phase.delete(later);
          expect_pair.delete(later);
          expect_rotated.delete(later);
          expect_error.delete(later);
        end
      end
      repeat (fields[13] - 2) @(negedge clk);
    end
    repeat (12) @(negedge clk);
  endtask

  // OUTPUT PASS
  logic [23:0] sent [$];
  logic        counting = 1'b0;
  int          started_count;
  int          done_count;
  int          started_cycle;
  int          done_cycle;
  int          last_taken_cycle;
  logic        held_valid = 1'b0;
  logic [23:0] held_data;

  always @(negedge clk) begin
    if (rst_n && counting) begin
      if (held_valid && (!sym_out_valid || sym_out_data != held_data)) begin
        $error("cycle %0d: sym_out changed before it was taken", cycle);
        errors++;
      end
      if (sym_out_valid && sym_out_ready) begin
        sent.push_back(sym_out_data);
        last_taken_cycle = cycle;
      end
      if (output_started) begin
        started_cycle = cycle;
      end
      if (output_done) begin
        done_cycle = cycle;
      end
      held_valid = sym_out_valid && !sym_out_ready;
      held_data = sym_out_data;
      started_count += int'(output_started);
      done_count += int'(output_done);
      if (error_valid || (pair_valid && pair_forward) || (rotated_valid && rotated_forward)) begin
        $error("cycle %0d: forward output during the output pass", cycle);
        errors++;
      end
    end
  end

  task automatic load_means(input int file);
    logic [63:0] word;
    for (int index = 0; index < 512; index++) begin
      scanned = $fscanf(file, "%h", word);
      means_memory[index] = word;
    end
  endtask

  task automatic run_pass_case(input int file, input int number);
    int          header [];
    logic [23:0] expected [];
    int          count;
    int          ready_mode;
    int          cut;
    int          begin_cycle;
    int          end_cycle;
    int          limit;

    read_values(file, header, 4);
    count = header[0];
    ready_mode = header[2];
    cut = header[3];
    load_buffer(file);
    load_means(file);
    expected = new[count];
    for (int symbol = 0; symbol < count; symbol++) begin
      scanned = $fscanf(file, "%h", expected[symbol]);
    end
    symbol_count = 10'(count);
    iteration = 2'(header[1]);
    sent.delete();
    started_count = 0;
    done_count = 0;

    @(negedge clk);
    counting = 1'b1;
    output_start = 1'b1;
    begin_cycle = cycle;
    @(negedge clk);
    output_start = 1'b0;

    limit = 40 * count + 200;
    for (int step = 0; step < limit; step++) begin
      case (ready_mode)
        0: sym_out_ready = 1'b1;
        1: sym_out_ready = 1'($urandom_range(0, 1));
        default: sym_out_ready = $urandom_range(0, 4) == 0;
      endcase
      if (cut >= 0 && step == cut) begin
        soft_reset = 1'b1;
        sym_out_ready = 1'b0;
        @(negedge clk);
        soft_reset = 1'b0;
        if (sym_out_valid) begin
          $error("case %0d: sym_out_valid high after a soft reset", number);
          errors++;
        end
        held_valid = 1'b0;
        repeat (20) @(negedge clk);
        break;
      end
      @(negedge clk);
      if (done_count != 0) begin
        break;
      end
    end
    end_cycle = cycle;
    sym_out_ready = 1'b0;
    repeat (4) @(negedge clk);
    counting = 1'b0;

    if (cut < 0) begin
      if (sent.size() != count || done_count != 1 || started_count != 1) begin
        $error("case %0d: %0d words, %0d done, %0d started; expected %0d words", number, sent.size(),
               done_count, started_count, count);
        errors++;
      end
      if (started_cycle != begin_cycle + 1 || done_cycle != last_taken_cycle + 1) begin
        $error("case %0d: started in cycle %0d after start in %0d, done in %0d after the last word in %0d", number,
               started_cycle, begin_cycle, done_cycle, last_taken_cycle);
        errors++;
      end
      if (ready_mode == 0) begin
        $display("case %0d: %0d symbols in %0d cycles from start to done", number, count, end_cycle - begin_cycle);
        if (end_cycle - begin_cycle > 2 * count + 20) begin
          $error("case %0d: slower than two cycles a symbol", number);
          errors++;
        end
      end
    end else begin
      if (sent.size() >= count || done_count != 0) begin
        $error("case %0d: a cut pass sent %0d words and ended %0d times", number, sent.size(), done_count);
        errors++;
      end
    end
    for (int index = 0; index < sent.size() && index < count; index++) begin
      if (sent[index] != expected[index]) begin
        $error("case %0d symbol %0d: %h, expected %h", number, index, sent[index], expected[index]);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  string folder;
  int    cases;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    forward_file = $fopen({folder, "/forward.txt"}, "r");
    pass_file = $fopen({folder, "/output_pass.txt"}, "r");
    if (forward_file == 0 || pass_file == 0) begin
      $fatal(1, "vectors not found in %s", folder);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    scanned = $fscanf(forward_file, "%d", cases);
    for (int number = 0; number < cases; number++) begin
      run_forward_case(forward_file);
    end
    $display("forward pass: %0d cases", cases);

    forward_phase = 1'b0;
    scanned = $fscanf(pass_file, "%d", cases);
    for (int number = 0; number < cases; number++) begin
      run_pass_case(pass_file, number);
    end
    $display("output pass: %0d cases", cases);

    if (expect_pair.size() != 0 || expect_rotated.size() != 0 || expect_error.size() != 0) begin
      $error("forward outputs still expected at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_cas_front_end");
    end else begin
      $display("FAIL tb_cas_front_end: %0d errors", errors);
    end
    $finish;
  end

endmodule
