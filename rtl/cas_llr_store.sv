// Soft-symbol store: takes decoder LLR pairs during a wait and serves them to the detector.
module cas_llr_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,

  input  logic        llr_in_valid,
  input  logic [12:0] llr_in_data,
  output logic        llr_in_ready,

  input  logic        wait_open,
  input  logic [9:0]  wait_length,
  input  logic        wait_cut,
  output logic        wait_active,
  output logic        wait_done,
  output logic        wait_count_error,
  output logic        wait_timeout,
  output logic        discard,

  output logic [3:0]  owed,
  input  logic        owed_write,
  input  logic [3:0]  owed_write_value,

  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [11:0] read_pair
);

  // INPUT REGISTERS
  logic        in_valid;
  logic [12:0] in_data;
  logic        ready_last;     // llr_in_ready one cycle back
  logic        accepted;
  logic        pair_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_last <= 1'b0;
      llr_in_ready <= 1'b0;
    end else begin
      in_valid <= llr_in_valid;
      ready_last <= llr_in_ready;
      llr_in_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= llr_in_data;
  end

  assign accepted = in_valid && ready_last;
  assign pair_last = in_data[12];

  // OWED REPLIES
  // A pair is classed after a cut in the same cycle, so a reply whose last
  // pair meets the time-out settles the reply that the time-out owes. A
  // register write wins over every change in its cycle.
  logic        cut;
  logic [3:0]  owed_after_cut;
  logic        keep;
  logic        drop;
  logic        settle;

  assign cut = wait_active && (wait_cut || soft_reset);
  assign owed_after_cut = (cut && owed != 4'd15) ? owed + 4'd1 : owed;
  assign keep = accepted && wait_active && !cut && owed == 4'd0;
  assign drop = accepted && !keep;
  assign settle = drop && pair_last && owed_after_cut != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'd0;
    end else if (owed_write) begin
      owed <= owed_write_value;
    end else if (settle) begin
      owed <= owed_after_cut - 4'd1;
    end else begin
      owed <= owed_after_cut;
    end
  end

  // WAIT
  logic [9:0]  pair_count;
  logic [9:0]  count_next;
  logic [9:0]  expected;
  logic        count_full;     // the next kept pair makes the count N
  logic        ends;
  logic        store_next;

  assign count_next = (pair_count == 10'h3FF) ? pair_count : pair_count + 10'd1;
  assign ends = keep && pair_last;
  assign store_next = keep && pair_count < expected;

  // The count is compared with N one pair ahead, which keeps the adder and
  // comparator off the path from a pair to the burst's end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active <= 1'b0;
      pair_count <= 10'd0;
      count_full <= 1'b0;
    end else if (soft_reset) begin
      wait_active <= 1'b0;
    end else if (wait_open) begin
      wait_active <= 1'b1;
      pair_count <= 10'd0;
      count_full <= wait_length == 10'd1;
    end else if (cut || ends) begin
      wait_active <= 1'b0;
    end else if (keep) begin
      pair_count <= count_next;
      count_full <= count_next + 10'd1 == expected;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_open) begin
      expected <= wait_length;
    end
  end

  // EVENTS
  // These come from the pair classed in this cycle, so that STATUS, the
  // counters and the burst's end change at the same edge as OWED and the wait.
  assign wait_done = ends;
  assign wait_count_error = ends && !count_full;
  assign wait_timeout = wait_active && wait_cut && !soft_reset;
  assign discard = drop;

  // STORE
  logic        store_write;
  logic [8:0]  store_addr;
  logic [11:0] store_data;
  logic        store_clk;
  logic [15:0] stored_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= store_next;
    end
  end

  cas_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_next),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_addr <= pair_count[8:0];
    store_data <= in_data[11:0];
  end

  // A pending write takes the port. Pairs are written only during a wait,
  // when the detector does not read.
  cas_sram_512x16 u_llrs (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (store_write || read_enable),
    .write   (store_write),
    .addr    (store_write ? store_addr : read_addr),
    .wdata   ({4'd0, store_data}),
    .rdata   (stored_word)
  );

  assign read_pair = stored_word[11:0];

endmodule
