// Runs forward and backward passes of the engine and smoother against the model's memory words.
module tb_cas_engine_pass #(
  parameter int MUL_COUNT = 3
);

  import cas_schedule_pkg::PORT_COUNT;
  import cas_schedule_pkg::UNIT_COUNT;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle_count = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL cycle %0d: %s", cycle_count, message);
    end
  endtask

  // VECTORS
  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_ITERATIONS = 4;

  string       directory;
  int          symbols;
  int          iterations;
  logic [15:0] fields [14];
  logic [15:0] expected_position [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [15:0] expected_phase [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [11:0] replay_timing [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [15:0] replay_phase [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [63:0] expected_means [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [63:0] expected_covariance [MAX_ITERATIONS][MAX_SYMBOLS];
  logic [63:0] expected_smoothed [MAX_ITERATIONS][MAX_SYMBOLS];

  task automatic read_vectors();
    int file;
    int count;
    logic [15:0] position;
    logic [15:0] phase;
    logic [15:0] timing_error;
    logic [15:0] phase_error;
    logic [63:0] means;
    logic [63:0] covariance;
    logic [63:0] smoothed;
    file = $fopen({directory, "/pass.txt"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/pass.txt", directory);
      $finish;
    end
    count = $fscanf(file, "%d %d\n", symbols, iterations);
    for (int index = 0; index < 14; index++) begin
      count = $fscanf(file, "%h", fields[index]);
    end
    for (int iteration = 0; iteration < iterations; iteration++) begin
      for (int symbol = 0; symbol < symbols; symbol++) begin
        count = $fscanf(file, "%h %h %h %h %h %h %h\n", position, phase, timing_error, phase_error,
                        means, covariance, smoothed);
        if (count != 7) begin
          $display("FAIL short vector file");
          $finish;
        end
        expected_position[iteration][symbol] = position;
        expected_phase[iteration][symbol] = phase;
        replay_timing[iteration][symbol] = timing_error[11:0];
        replay_phase[iteration][symbol] = phase_error;
        expected_means[iteration][symbol] = means;
        expected_covariance[iteration][symbol] = covariance;
        expected_smoothed[iteration][symbol] = smoothed;
      end
    end
    $fclose(file);
  endtask

  // UNITS
  logic        forward_start = 1'b0;
  logic        forward_done;
  logic        backward_start = 1'b0;
  logic        backward_done;
  logic [9:0]  symbol_count = '0;
  logic [1:0]  iteration = '0;
  logic [63:0] smoothed_state;

  logic        prime_valid;
  logic        predict_valid;
  logic [8:0]  predict_symbol;
  logic [15:0] predict_position;
  logic [15:0] predict_phase;
  logic        error_valid = 1'b0;
  logic [11:0] error_timing = '0;
  logic [15:0] error_phase = '0;

  logic        engine_means_enable;
  logic        engine_means_write;
  logic [8:0]  engine_means_addr;
  logic [63:0] engine_means_wdata;
  logic        engine_covariance_enable;
  logic        engine_covariance_write;
  logic [8:0]  engine_covariance_addr;
  logic [63:0] engine_covariance_wdata;
  logic        smoother_means_enable;
  logic        smoother_means_write;
  logic [8:0]  smoother_means_addr;
  logic [63:0] smoother_means_wdata;
  logic        smoother_covariance_enable;
  logic [8:0]  smoother_covariance_addr;
  logic [63:0] means_rdata;
  logic [63:0] covariance_rdata;

  logic [PORT_COUNT-1:0][23:0] lane_operand;
  logic [PORT_COUNT-1:0]       lane_load;
  logic [UNIT_COUNT-1:0][15:0] lane_control;
  logic [UNIT_COUNT-1:0][23:0] unit_result;

  cas_update_engine #(
    .MUL_COUNT (MUL_COUNT)
  ) u_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .clear             (1'b0),
    .tau_prior         (fields[0]),
    .rho_prior         (fields[1]),
    .theta_prior       (fields[2]),
    .omega_prior       (fields[3]),
    .pt00              (fields[4]),
    .pt11              (fields[5]),
    .pp00              (fields[6]),
    .pp11              (fields[7]),
    .qt0               (fields[8]),
    .qt1               (fields[9]),
    .qp0               (fields[10]),
    .qp1               (fields[11]),
    .rt                (fields[12]),
    .rp                (fields[13]),
    .start             (forward_start),
    .done              (forward_done),
    .symbol_count      (symbol_count),
    .iteration         (iteration),
    .smoothed_state    (smoothed_state),
    .prime_valid       (prime_valid),
    .predict_valid     (predict_valid),
    .predict_symbol    (predict_symbol),
    .predict_position  (predict_position),
    .predict_phase     (predict_phase),
    .error_valid       (error_valid),
    .error_timing      (error_timing),
    .error_phase       (error_phase),
    .means_enable      (engine_means_enable),
    .means_write       (engine_means_write),
    .means_addr        (engine_means_addr),
    .means_wdata       (engine_means_wdata),
    .covariance_enable (engine_covariance_enable),
    .covariance_write  (engine_covariance_write),
    .covariance_addr   (engine_covariance_addr),
    .covariance_wdata  (engine_covariance_wdata),
    .lane_operand      (lane_operand),
    .lane_load         (lane_load),
    .lane_control      (lane_control),
    .unit_result       (unit_result)
  );

  cas_smoother #(
    .MUL_COUNT (MUL_COUNT)
  ) u_smoother (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .clear             (1'b0),
    .qt0               (fields[8]),
    .qt1               (fields[9]),
    .qp0               (fields[10]),
    .qp1               (fields[11]),
    .start             (backward_start),
    .done              (backward_done),
    .symbol_count      (symbol_count),
    .smoothed_state    (smoothed_state),
    .means_enable      (smoother_means_enable),
    .means_write       (smoother_means_write),
    .means_addr        (smoother_means_addr),
    .means_wdata       (smoother_means_wdata),
    .means_rdata       (means_rdata),
    .covariance_enable (smoother_covariance_enable),
    .covariance_addr   (smoother_covariance_addr),
    .covariance_rdata  (covariance_rdata),
    .lane_operand      (lane_operand),
    .lane_load         (lane_load),
    .lane_control      (lane_control),
    .unit_result       (unit_result)
  );

  // MEMORIES
  // As in the top, each memory takes the OR of the requests of its users.
  cas_sram_512x64 u_means (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (engine_means_enable | smoother_means_enable),
    .write   (engine_means_write | smoother_means_write),
    .addr    (engine_means_addr | smoother_means_addr),
    .wdata   (engine_means_wdata | smoother_means_wdata),
    .rdata   (means_rdata)
  );

  cas_sram_512x64 u_covariances (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .enable  (engine_covariance_enable | smoother_covariance_enable),
    .write   (engine_covariance_write),
    .addr    (engine_covariance_addr | smoother_covariance_addr),
    .wdata   (engine_covariance_wdata),
    .rdata   (covariance_rdata)
  );

  // FRONT END
  // Replays the model's error of each symbol exactly 8 cycles after its predict, from registers.
  int  current_iteration = 0;
  int  next_symbol = 0;
  int  prime_cycle = -100;
  int  first_predict = -1;
  int  error_due [$];
  int  error_symbol [$];

  always @(negedge clk) begin
    if (rst_n && prime_valid) begin
      prime_cycle = cycle_count;
      if (predict_position !== expected_position[current_iteration][0]
          || predict_phase !== expected_phase[current_iteration][0]) begin
        fail($sformatf("prime carries %h %h, prior %h %h", predict_position, predict_phase,
                       expected_position[current_iteration][0], expected_phase[current_iteration][0]));
      end
    end
    if (rst_n && predict_valid) begin
      if (next_symbol == 0) begin
        first_predict = cycle_count;
        if (cycle_count - prime_cycle < 8) begin
          fail($sformatf("first predict %0d cycles after the prime", cycle_count - prime_cycle));
        end
      end
      if (predict_symbol != 9'(next_symbol)) begin
        fail($sformatf("predict for symbol %0d, expected %0d", predict_symbol, next_symbol));
      end else if (predict_position !== expected_position[current_iteration][next_symbol]
                   || predict_phase !== expected_phase[current_iteration][next_symbol]) begin
        fail($sformatf("symbol %0d predicted %h %h, model %h %h", next_symbol, predict_position,
                       predict_phase, expected_position[current_iteration][next_symbol],
                       expected_phase[current_iteration][next_symbol]));
      end
      error_due.push_back(cycle_count + 8);
      error_symbol.push_back(next_symbol);
      next_symbol++;
    end
  end

  always @(posedge clk) begin
    #1;
    error_valid = 1'b0;
    error_timing = '0;
    error_phase = '0;
    if (error_due.size() > 0 && error_due[0] == cycle_count) begin
      error_valid = 1'b1;
      error_timing = replay_timing[current_iteration][error_symbol[0]];
      error_phase = replay_phase[current_iteration][error_symbol[0]];
      void'(error_due.pop_front());
      void'(error_symbol.pop_front());
    end
  end

  // MEMORY MONITOR
  int means_written;
  int covariances_written;
  int smoothed_written;
  int smoother_active;

  always @(negedge clk) begin
    if (rst_n) begin
      if (engine_means_enable) begin
        if (!engine_means_write || int'(engine_means_addr) >= symbols) begin
          fail($sformatf("engine means request write %b address %0d", engine_means_write, engine_means_addr));
        end else if (engine_means_wdata !== expected_means[current_iteration][engine_means_addr]) begin
          fail($sformatf("means %0d written %h, model %h", engine_means_addr, engine_means_wdata,
                         expected_means[current_iteration][engine_means_addr]));
        end
        means_written++;
      end else if (engine_means_write || engine_means_addr != '0 || engine_means_wdata != '0) begin
        fail("idle engine means request is not zero");
      end
      if (engine_covariance_enable) begin
        if (!engine_covariance_write || int'(engine_covariance_addr) >= symbols) begin
          fail("engine covariance request is not a write in the burst");
        end else if (engine_covariance_wdata !== expected_covariance[current_iteration][engine_covariance_addr]) begin
          fail($sformatf("covariance %0d written %h, model %h", engine_covariance_addr, engine_covariance_wdata,
                         expected_covariance[current_iteration][engine_covariance_addr]));
        end
        covariances_written++;
      end else if (engine_covariance_write || engine_covariance_addr != '0 || engine_covariance_wdata != '0) begin
        fail("idle engine covariance request is not zero");
      end
      if (smoother_means_enable && smoother_means_write) begin
        if (int'(smoother_means_addr) >= symbols - 1) begin
          fail($sformatf("smoother writes address %0d", smoother_means_addr));
        end else if (smoother_means_wdata !== expected_smoothed[current_iteration][smoother_means_addr]) begin
          fail($sformatf("smoothed %0d written %h, model %h", smoother_means_addr, smoother_means_wdata,
                         expected_smoothed[current_iteration][smoother_means_addr]));
        end
        smoothed_written++;
      end else if (!smoother_means_enable && (smoother_means_write || smoother_means_addr != '0
                                              || smoother_means_wdata != '0)) begin
        fail("idle smoother means request is not zero");
      end else if (smoother_means_enable && smoother_means_wdata != '0) begin
        fail("smoother read carries write data");
      end
      if (!smoother_covariance_enable && smoother_covariance_addr != '0) begin
        fail("idle smoother covariance request is not zero");
      end
      if (engine_means_enable && smoother_means_enable) begin
        fail("engine and smoother both drive the means memory");
      end
      if (smoother_active == 0 && (lane_operand != '0 || lane_load != '0 || lane_control != '0)) begin
        fail("smoother drives the lanes outside its pass");
      end
    end
  end

  // SEQUENCE
  int forward_cycles [MAX_ITERATIONS];
  int backward_cycles [MAX_ITERATIONS];

  task automatic pulse(ref logic signal);
    @(posedge clk);
    #1;
    signal = 1'b1;
    @(posedge clk);
    #1;
    signal = 1'b0;
  endtask

  initial begin
    int started;
    int limit;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/engine/vectors";
    end
    read_vectors();
    symbol_count = 10'(symbols);
    smoother_active = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    limit = 20 * symbols + 400;

    for (int pass_index = 0; pass_index < iterations; pass_index++) begin
      current_iteration = pass_index;
      iteration = 2'(pass_index);
      next_symbol = 0;
      means_written = 0;
      covariances_written = 0;
      smoothed_written = 0;

      started = cycle_count + 1;
      pulse(forward_start);
      while (!forward_done && cycle_count - started < limit) begin
        @(negedge clk);
      end
      forward_cycles[pass_index] = cycle_count - started;
      if (!forward_done) fail("forward pass never ends");
      if (next_symbol != symbols) fail($sformatf("%0d predicts for %0d symbols", next_symbol, symbols));
      if (means_written != symbols) fail($sformatf("%0d means words written", means_written));
      if (covariances_written != symbols) fail($sformatf("%0d covariance words written", covariances_written));

      smoother_active = 1;
      started = cycle_count + 1;
      pulse(backward_start);
      while (!backward_done && cycle_count - started < limit) begin
        @(negedge clk);
      end
      backward_cycles[pass_index] = cycle_count - started;
      if (!backward_done) fail("backward pass never ends");
      @(negedge clk);
      smoother_active = 0;
      if (smoothed_written != symbols - 1) fail($sformatf("%0d smoothed words written", smoothed_written));
      if (smoothed_state !== expected_smoothed[pass_index][0]) begin
        fail($sformatf("smoothed state %h, model %h", smoothed_state, expected_smoothed[pass_index][0]));
      end
      $display("iteration %0d: forward %0d cycles, backward %0d cycles for %0d symbols",
               pass_index, forward_cycles[pass_index], backward_cycles[pass_index], symbols);
    end

    if (errors == 0) begin
      $display("PASS tb_cas_engine_pass MUL_COUNT %0d", MUL_COUNT);
    end else begin
      $display("FAIL tb_cas_engine_pass MUL_COUNT %0d: %0d errors", MUL_COUNT, errors);
    end
    $finish;
  end

endmodule
