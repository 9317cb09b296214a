// Cubic Farrow interpolator, shared by the forward and output passes, with the forward window fetch.
module cas_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,
  input  logic [9:0]  symbol_count,

  input  logic        prime_valid,
  input  logic        predict_valid,
  input  logic [8:0]  predict_symbol,
  input  logic [15:0] predict_position,
  input  logic [15:0] predict_phase,

  output logic        buffer_read_enable,
  output logic [7:0]  buffer_read_addr,
  input  logic [63:0] buffer_read_word,

  input  logic        pass_valid,
  input  logic [63:0] pass_window,
  input  logic [10:0] pass_fraction,
  input  logic [15:0] pass_phase,

  output logic        phase_valid,
  output logic [15:0] phase,
  output logic        pair_valid,
  output logic        pair_slope,
  output logic        pair_forward,
  output logic [10:0] pair_i,
  output logic [10:0] pair_q
);

  // BURST LIMITS
  logic [10:0] last_sample;     // 2N - 1
  logic [8:0]  last_word;       // last buffer word with a sample of the burst

  assign last_sample = {symbol_count, 1'b0} - 11'd1;
  assign last_word = last_sample[10:2];

  // FETCH ADDRESS
  // The window of symbol n + 1 lies within three words read on the position
  // of symbol n (or on the prime, counted as symbol -1), because consecutive
  // positions differ by 1.25 samples at most.
  logic               fetch_begin;
  logic signed [11:0] whole_samples;   // floor(position / 2048)
  logic signed [11:0] fetch_center;
  logic signed [11:0] fetch_first;
  logic signed [9:0]  first_word;

  assign fetch_begin = prime_valid || predict_valid;
  assign whole_samples = {{7{predict_position[15]}}, predict_position[15:11]};
  assign fetch_center = prime_valid ? whole_samples : signed'({2'b00, predict_symbol, 1'b0}) + 12'sd2 + whole_samples;
  assign fetch_first = fetch_center - 12'sd3;
  assign first_word = fetch_first[11:2];

  // FETCH REQUESTS
  logic signed [9:0]  fetch_word;      // next word after the current request
  logic [1:0]         fetch_left;      // requests still to issue
  logic               request;
  logic signed [9:0]  request_word;
  logic               request_in_range;
  logic               request_half;    // upper half of the word lies past the burst

  assign request = fetch_begin || fetch_left != 2'd0;
  assign request_word = fetch_begin ? first_word : fetch_word;
  assign request_in_range = !request_word[9] && request_word[8:0] <= last_word;
  assign request_half = request_word[8:0] == last_word && symbol_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= 2'd0;
      fetch_word <= 10'sd0;
      buffer_read_enable <= 1'b0;
      buffer_read_addr <= 8'd0;
    end else if (soft_reset) begin
      fetch_left <= 2'd0;
      fetch_word <= 10'sd0;
      buffer_read_enable <= 1'b0;
      buffer_read_addr <= 8'd0;
    end else begin
      if (fetch_begin) begin
        fetch_left <= 2'd2;
      end else if (fetch_left != 2'd0) begin
        fetch_left <= fetch_left - 2'd1;
      end
      fetch_word <= request_word + 10'sd1;
      buffer_read_enable <= request && request_in_range;
      buffer_read_addr <= (request && request_in_range) ? request_word[7:0] : 8'd0;
    end
  end

  // FILL TRACKING
  // Each request slot fills one word of the window store two cycles later,
  // with zeros for a word outside the burst.
  logic [2:0] fill_slot;         // a request slot, per cycle since the request
  logic [2:0] fill_keep;         // the word was read
  logic [2:0] fill_keep_high;    // its upper half belongs to the burst

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 3'd0;
      fill_keep <= 3'd0;
      fill_keep_high <= 3'd0;
    end else if (soft_reset) begin
      fill_slot <= 3'd0;
      fill_keep <= 3'd0;
      fill_keep_high <= 3'd0;
    end else begin
      fill_slot <= {fill_slot[1:0], request};
      fill_keep <= {fill_keep[1:0], request && request_in_range};
      fill_keep_high <= {fill_keep_high[1:0], request && request_in_range && !request_half};
    end
  end

  // WINDOW STORE
  // Twelve samples starting at sample window_base, filled as a shift register.
  logic               store_clk;
  logic [191:0]       store;
  logic [63:0]        fill_word;
  logic signed [11:0] window_base;

  assign fill_word[31:0] = fill_keep[2] ? buffer_read_word[31:0] : 32'd0;
  assign fill_word[63:32] = fill_keep_high[2] ? buffer_read_word[63:32] : 32'd0;

  cas_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (fill_slot[2]),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store <= {fill_word, store[191:64]};
  end

  always_ff @(posedge clk) begin
    if (fetch_begin) begin
      window_base <= {first_word, 2'b00};
    end
  end

  // WINDOW SELECT
  logic signed [11:0] window_index;    // sample before the interpolation point
  logic [2:0]         window_offset;
  logic [63:0]        forward_window;

  assign window_index = signed'({2'b00, predict_symbol, 1'b0}) + whole_samples - 12'sd1;
  assign window_offset = 3'(window_index - window_base);
  assign forward_window = store[{1'b0, window_offset, 4'b0000} +: 64];

  // INPUT SELECT
  // The two passes never overlap, so a pass window simply takes the input.
  logic        input_valid;
  logic        input_clk;
  logic [63:0] input_window;
  logic [10:0] input_fraction;
  logic [15:0] input_phase;
  logic        input_first;     // I channel enters the datapath
  logic        input_second;    // Q channel enters the datapath
  logic        input_forward;

  assign input_valid = predict_valid || pass_valid;

  cas_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_window <= pass_valid ? pass_window : forward_window;
    input_fraction <= pass_valid ? pass_fraction : predict_position[10:0];
    input_phase <= pass_valid ? pass_phase : predict_phase;
    input_forward <= !pass_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_first <= 1'b0;
      input_second <= 1'b0;
    end else if (soft_reset) begin
      input_first <= 1'b0;
      input_second <= 1'b0;
    end else begin
      input_first <= input_valid;
      input_second <= input_first;
    end
  end

  // COEFFICIENTS
  // I and Q share the datapath, I in the first cycle and Q in the second.
  logic signed [7:0]  earlier;
  logic signed [7:0]  here;
  logic signed [7:0]  after;
  logic signed [7:0]  later;
  logic signed [8:0]  c1;
  logic signed [11:0] c2;
  logic signed [10:0] c3;
  logic               a_clk;
  logic               a_valid;
  logic               a_second;
  logic               a_forward;
  logic signed [8:0]  a_c1;
  logic signed [11:0] a_c2;
  logic signed [10:0] a_c3;
  logic signed [7:0]  a_here;
  logic [10:0]        a_fraction;
  logic [15:0]        a_phase;

  assign earlier = input_second ? input_window[15:8] : input_window[7:0];
  assign here = input_second ? input_window[31:24] : input_window[23:16];
  assign after = input_second ? input_window[47:40] : input_window[39:32];
  assign later = input_second ? input_window[63:56] : input_window[55:48];

  assign c1 = 9'(after) - 9'(earlier);
  assign c2 = 12'(earlier) * 12'sd2 - 12'(here) * 12'sd5 + 12'(after) * 12'sd4 - 12'(later);
  assign c3 = 11'(later) - 11'(earlier) + 11'(here) * 11'sd3 - 11'(after) * 11'sd3;

  cas_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (input_first || input_second),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_c1 <= c1;
    a_c2 <= c2;
    a_c3 <= c3;
    a_here <= here;
    a_fraction <= input_fraction;
    a_phase <= input_phase;
    a_second <= input_second;
    a_forward <= input_forward;
  end

  // HORNER STEP ONE
  // Value t2 = rhu(16 c3 mu, 11) + 16 c2 and slope d1 = rhu(48 c3 mu, 11) + 32 c2.
  // The added term is a multiple of 2^11, so it joins the sum before the shift.
  logic signed [11:0] a_mu;
  logic signed [22:0] b_product;
  logic signed [27:0] t2_sum;
  logic signed [28:0] d1_sum;
  logic               b_clk;
  logic               b_valid;
  logic               b_second;
  logic               b_forward;
  logic signed [16:0] b_t2;
  logic signed [17:0] b_d1;
  logic signed [8:0]  b_c1;
  logic signed [7:0]  b_here;
  logic [10:0]        b_fraction;
  logic [15:0]        b_phase;

  assign a_mu = signed'({1'b0, a_fraction});
  assign b_product = 23'(a_c3) * 23'(a_mu);
  assign t2_sum = 28'(b_product) * 28'sd16 + 28'(a_c2) * 28'sd32768 + 28'sd1024;
  assign d1_sum = 29'(b_product) * 29'sd48 + 29'(a_c2) * 29'sd65536 + 29'sd1024;

  cas_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_t2 <= t2_sum[27:11];
    b_d1 <= d1_sum[28:11];
    b_c1 <= a_c1;
    b_here <= a_here;
    b_fraction <= a_fraction;
    b_phase <= a_phase;
    b_second <= a_second;
    b_forward <= a_forward;
  end

  // HORNER STEP TWO
  // Value t1 = rhu(t2 mu, 11) + 16 c1. The slope leaves here as
  // rhu(rhu(d1 mu, 11) + 16 c1, 3), which is one rounding at 2^14.
  logic signed [11:0] b_mu;
  logic signed [27:0] t1_sum;
  logic signed [28:0] slope_sum;
  logic signed [14:0] slope_wide;
  logic signed [10:0] slope;
  logic               c_clk;
  logic               c_valid;
  logic               c_second;
  logic               c_forward;
  logic signed [16:0] c_t1;
  logic signed [10:0] c_slope;
  logic signed [7:0]  c_here;
  logic [10:0]        c_fraction;
  logic [15:0]        c_phase;

  assign b_mu = signed'({1'b0, b_fraction});
  assign t1_sum = 28'(b_t2) * 28'(b_mu) + 28'(b_c1) * 28'sd32768 + 28'sd1024;
  assign slope_sum = 29'(b_d1) * 29'(b_mu) + 29'(b_c1) * 29'sd32768 + 29'sd9216;
  assign slope_wide = slope_sum[28:14];
  assign slope = (slope_wide > 15'sd1023) ? 11'sd1023 : (slope_wide < -15'sd1024) ? -11'sd1024 : slope_wide[10:0];

  cas_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_t1 <= t1_sum[27:11];
    c_slope <= slope;
    c_here <= b_here;
    c_fraction <= b_fraction;
    c_phase <= b_phase;
    c_second <= b_second;
    c_forward <= b_forward;
  end

  // HORNER STEP THREE
  // Value rhu(rhu(t1 mu, 11) + 32 x[m], 3), again one rounding at 2^14.
  logic signed [11:0] c_mu;
  logic signed [28:0] value_sum;
  logic signed [14:0] value_wide;
  logic signed [10:0] value;
  logic               d_clk;
  logic               d_valid;
  logic               d_second;
  logic               d_forward;
  logic signed [10:0] d_value;

  assign c_mu = signed'({1'b0, c_fraction});
  assign value_sum = 29'(c_t1) * 29'(c_mu) + 29'(c_here) * 29'sd65536 + 29'sd9216;
  assign value_wide = value_sum[28:14];
  assign value = (value_wide > 15'sd1023) ? 11'sd1023 : (value_wide < -15'sd1024) ? -11'sd1024 : value_wide[10:0];

  cas_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_value <= value;
    d_second <= c_second;
    d_forward <= c_forward;
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else if (soft_reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= input_first || input_second;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  // I CHANNEL HOLDS
  logic               slope_first_clk;
  logic               value_first_clk;
  logic signed [10:0] slope_first;
  logic signed [10:0] value_first;

  cas_clock_gate u_slope_first_gate (
    .clk         (clk),
    .enable      (c_valid && !c_second && c_forward),
    .test_enable (scan_en),
    .gated_clk   (slope_first_clk)
  );

  always_ff @(posedge slope_first_clk) begin
    slope_first <= c_slope;
  end

  cas_clock_gate u_value_first_gate (
    .clk         (clk),
    .enable      (d_valid && !d_second),
    .test_enable (scan_en),
    .gated_clk   (value_first_clk)
  );

  always_ff @(posedge value_first_clk) begin
    value_first <= d_value;
  end

  // OUTPUTS
  // The phase leads the slope pair by one cycle and the value pair by two,
  // so the rotator can look up its table ahead. The output pass needs no slope.
  logic slope_pair;
  logic value_pair;

  assign slope_pair = c_valid && c_second && c_forward;
  assign value_pair = d_valid && d_second;

  assign phase_valid = c_valid && !c_second;
  assign phase = c_phase;
  assign pair_valid = slope_pair || value_pair;
  assign pair_slope = !value_pair;
  assign pair_forward = value_pair ? d_forward : c_forward;
  assign pair_i = value_pair ? value_first : slope_first;
  assign pair_q = value_pair ? d_value : c_slope;

endmodule
