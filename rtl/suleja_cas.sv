// Suleja-CAS top: code-aided timing and carrier smoother of one return carrier.
module suleja_cas #(
  parameter int MUL_COUNT = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SAMPLE FEED AND COPY
  input  logic        feed_in_valid,
  input  logic [35:0] feed_in_data,
  output logic        feed_in_ready,
  output logic        feed_out_valid,
  output logic [35:0] feed_out_data,
  input  logic        feed_out_ready,

  // DECODER STREAMS
  output logic        sym_out_valid,
  output logic [23:0] sym_out_data,
  input  logic        sym_out_ready,
  input  logic        llr_in_valid,
  input  logic [12:0] llr_in_data,
  output logic        llr_in_ready,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  localparam int PORTS = cas_schedule_pkg::PORT_COUNT;
  localparam int UNITS = cas_schedule_pkg::UNIT_COUNT;

  // Variance registers start at the nominal setting of the specification (register float format).
  localparam logic [13:0][15:0] CONFIG_RESET = {
    16'h9c19,   // 0x1D RP
    16'hae66,   // 0x1C RT
    16'h2d7f,   // 0x1B QP1
    16'h7032,   // 0x1A QP0
    16'h2066,   // 0x19 QT1
    16'h62b6,   // 0x18 QT0
    16'h7032,   // 0x17 PP11
    16'ha91f,   // 0x16 PP00
    16'h7032,   // 0x15 PT11
    16'hbc00,   // 0x14 PT00
    16'h0000,   // 0x13 OMEGA_PRIOR
    16'h0000,   // 0x12 THETA_PRIOR
    16'h0000,   // 0x11 RHO_PRIOR
    16'h0000    // 0x10 TAU_PRIOR
  };

  // Chains are stitched into the netlist after placement.
  assign scan_out = 8'h00;

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;

  cas_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  cas_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_reset_n)
  );

  // REGISTER PORT AND REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;

  logic        capture;
  logic        soft_reset;
  logic [2:0]  carrier;
  logic        capture_restart;
  logic [15:0] llr_timeout;
  logic [15:0] tau_prior;
  logic [15:0] rho_prior;
  logic [15:0] theta_prior;
  logic [15:0] omega_prior;
  logic [15:0] pt00;
  logic [15:0] pt11;
  logic [15:0] pp00;
  logic [15:0] pp11;
  logic [15:0] qt0;
  logic [15:0] qt1;
  logic [15:0] qp0;
  logic [15:0] qp1;
  logic [15:0] rt;
  logic [15:0] rp;

  logic        event_llr_count;
  logic        event_llr_timeout;
  logic        event_drop_busy;
  logic        event_drop_length;
  logic        event_burst_done;
  logic        event_burst_end;
  logic        event_discard;
  logic        status_busy;
  logic        status_loaded;
  logic        status_llr_wait;
  logic [3:0]  owed;
  logic        owed_write;
  logic [3:0]  owed_write_value;
  logic        iteration_start;

  cas_reg_port u_reg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_reset_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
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

  cas_regfile #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_regfile (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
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
    .snapshot          (iteration_start),
    .owed              (owed),
    .owed_write        (owed_write),
    .owed_write_value  (owed_write_value),
    .capture           (capture),
    .soft_reset        (soft_reset),
    .carrier           (carrier),
    .capture_restart   (capture_restart),
    .llr_timeout       (llr_timeout),
    .tau_prior         (tau_prior),
    .rho_prior         (rho_prior),
    .theta_prior       (theta_prior),
    .omega_prior       (omega_prior),
    .pt00              (pt00),
    .pt11              (pt11),
    .pp00              (pp00),
    .pp11              (pp11),
    .qt0               (qt0),
    .qt1               (qt1),
    .qp0               (qp0),
    .qp1               (qp1),
    .rt                (rt),
    .rp                (rp)
  );

  // FEED PORT AND BURST BUFFER
  logic        free_available;
  logic        load_start;
  logic        load_write;
  logic [7:0]  load_addr;
  logic [63:0] load_data;
  logic        load_done;
  logic [9:0]  load_length;
  logic        load_abort;
  logic        burst_start;
  logic [9:0]  burst_length;
  logic        burst_release;
  logic        buffer_read_enable;
  logic [7:0]  buffer_read_addr;
  logic [63:0] buffer_read_word;

  cas_feed_port u_feed_port (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .feed_in_valid   (feed_in_valid),
    .feed_in_data    (feed_in_data),
    .feed_in_ready   (feed_in_ready),
    .feed_out_valid  (feed_out_valid),
    .feed_out_data   (feed_out_data),
    .feed_out_ready  (feed_out_ready),
    .capture         (capture),
    .carrier         (carrier),
    .capture_restart (capture_restart),
    .soft_reset      (soft_reset),
    .free_available  (free_available),
    .load_start      (load_start),
    .load_write      (load_write),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .load_done       (load_done),
    .load_length     (load_length),
    .load_abort      (load_abort),
    .drop_busy       (event_drop_busy),
    .drop_length     (event_drop_length)
  );

  cas_burst_buffer u_burst_buffer (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .soft_reset     (soft_reset),
    .free_available (free_available),
    .load_start     (load_start),
    .load_write     (load_write),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_done      (load_done),
    .load_length    (load_length),
    .load_abort     (load_abort),
    .burst_loaded   (status_loaded),
    .burst_busy     (status_busy),
    .burst_start    (burst_start),
    .burst_length   (burst_length),
    .burst_release  (burst_release),
    .read_enable    (buffer_read_enable),
    .read_addr      (buffer_read_addr),
    .read_word      (buffer_read_word)
  );

  // LLR STORE
  logic        wait_open;
  logic [9:0]  wait_length;
  logic        wait_cut;
  logic        wait_done;
  logic        wait_count_error;
  logic        llr_read_enable;
  logic [8:0]  llr_read_addr;
  logic [11:0] llr_read_pair;

  cas_llr_store u_llr_store (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .soft_reset       (soft_reset),
    .llr_in_valid     (llr_in_valid),
    .llr_in_data      (llr_in_data),
    .llr_in_ready     (llr_in_ready),
    .wait_open        (wait_open),
    .wait_length      (wait_length),
    .wait_cut         (wait_cut),
    .wait_active      (status_llr_wait),
    .wait_done        (wait_done),
    .wait_count_error (wait_count_error),
    .wait_timeout     (event_llr_timeout),
    .discard          (event_discard),
    .owed             (owed),
    .owed_write       (owed_write),
    .owed_write_value (owed_write_value),
    .read_enable      (llr_read_enable),
    .read_addr        (llr_read_addr),
    .read_pair        (llr_read_pair)
  );

  // SEQUENCER
  logic [9:0]  symbol_count;
  logic [1:0]  iteration;
  logic        forward_start;
  logic        forward_done;
  logic        backward_start;
  logic        backward_done;
  logic        output_start;
  logic        output_first;
  logic        output_done;

  // The LLR wait opens once symbol 0 of the pass has been taken by the decoder.
  assign output_first = sym_out_valid && sym_out_ready && sym_out_data[22];

  cas_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .soft_reset        (soft_reset),
    .burst_start       (burst_start),
    .burst_length      (burst_length),
    .burst_release     (burst_release),
    .symbol_count      (symbol_count),
    .iteration         (iteration),
    .iteration_start   (iteration_start),
    .forward_start     (forward_start),
    .forward_done      (forward_done),
    .backward_start    (backward_start),
    .backward_done     (backward_done),
    .output_start      (output_start),
    .output_started    (output_first),
    .output_done       (output_done),
    .wait_open         (wait_open),
    .wait_length       (wait_length),
    .wait_cut          (wait_cut),
    .wait_done         (wait_done),
    .wait_count_error  (wait_count_error),
    .llr_timeout       (llr_timeout),
    .event_llr_count   (event_llr_count),
    .event_burst_done  (event_burst_done),
    .event_burst_end   (event_burst_end)
  );

  // MEANS AND COVARIANCE MEMORIES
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
  logic        output_means_enable;
  logic [8:0]  output_means_addr;
  logic [63:0] means_rdata;
  logic [63:0] covariance_rdata;

  // Only one pass runs at a time and idle units drive zeros, so the requests are ORed.
  cas_sram_512x64 u_means (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .enable  (engine_means_enable | smoother_means_enable | output_means_enable),
    .write   (engine_means_write | smoother_means_write),
    .addr    (engine_means_addr | smoother_means_addr | output_means_addr),
    .wdata   (engine_means_wdata | smoother_means_wdata),
    .rdata   (means_rdata)
  );

  cas_sram_512x64 u_covs (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .scan_en (scan_en),
    .enable  (engine_covariance_enable | smoother_covariance_enable),
    .write   (engine_covariance_write),
    .addr    (engine_covariance_addr | smoother_covariance_addr),
    .wdata   (engine_covariance_wdata),
    .rdata   (covariance_rdata)
  );

  // UPDATE ENGINE AND SMOOTHER
  logic [PORTS-1:0][23:0] lane_operand;
  logic [PORTS-1:0]       lane_load;
  logic [UNITS-1:0][15:0] lane_control;
  logic [UNITS-1:0][23:0] unit_result;
  logic [63:0]            smoothed_state;

  logic        prime_valid;
  logic        predict_valid;
  logic [8:0]  predict_symbol;
  logic [15:0] predict_position;
  logic [15:0] predict_phase;
  logic        error_valid;
  logic [11:0] error_timing;
  logic [15:0] error_phase;

  cas_update_engine #(
    .MUL_COUNT (MUL_COUNT)
  ) u_engine (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear             (soft_reset),
    .tau_prior         (tau_prior),
    .rho_prior         (rho_prior),
    .theta_prior       (theta_prior),
    .omega_prior       (omega_prior),
    .pt00              (pt00),
    .pt11              (pt11),
    .pp00              (pp00),
    .pp11              (pp11),
    .qt0               (qt0),
    .qt1               (qt1),
    .qp0               (qp0),
    .qp1               (qp1),
    .rt                (rt),
    .rp                (rp),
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
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear             (soft_reset),
    .qt0               (qt0),
    .qt1               (qt1),
    .qp0               (qp0),
    .qp1               (qp1),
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

  // FRONT END
  logic        interpolator_read_enable;
  logic [7:0]  interpolator_read_addr;
  logic        output_read_enable;
  logic [7:0]  output_read_addr;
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

  assign buffer_read_enable = interpolator_read_enable | output_read_enable;
  assign buffer_read_addr = interpolator_read_addr | output_read_addr;

  cas_interpolator u_interpolator (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .soft_reset         (soft_reset),
    .symbol_count       (symbol_count),
    .prime_valid        (prime_valid),
    .predict_valid      (predict_valid),
    .predict_symbol     (predict_symbol),
    .predict_position   (predict_position),
    .predict_phase      (predict_phase),
    .buffer_read_enable (interpolator_read_enable),
    .buffer_read_addr   (interpolator_read_addr),
    .buffer_read_word   (buffer_read_word),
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
    .clk             (core_clk),
    .rst_n           (core_reset_n),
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
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .soft_reset      (soft_reset),
    .iteration       (iteration),
    .predict_valid   (predict_valid),
    .predict_symbol  (predict_symbol),
    .llr_read_enable (llr_read_enable),
    .llr_read_addr   (llr_read_addr),
    .llr_read_pair   (llr_read_pair),
    .rotated_valid   (rotated_valid),
    .rotated_slope   (rotated_slope),
    .rotated_forward (rotated_forward),
    .rotated_i       (rotated_i),
    .rotated_q       (rotated_q),
    .error_valid     (error_valid),
    .error_timing    (error_timing),
    .error_phase     (error_phase)
  );

  // OUTPUT PASS
  cas_output_pass u_output_pass (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .soft_reset         (soft_reset),
    .start              (output_start),
    .symbol_count       (symbol_count),
    .iteration          (iteration),
    .started            (),
    .done               (output_done),
    .means_read_enable  (output_means_enable),
    .means_read_addr    (output_means_addr),
    .means_read_word    (means_rdata),
    .buffer_read_enable (output_read_enable),
    .buffer_read_addr   (output_read_addr),
    .buffer_read_word   (buffer_read_word),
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

endmodule
