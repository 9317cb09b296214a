// Sample feed port: pass-through to the next copy and burst capture for the buffers.
module cas_feed_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed_in_valid,
  input  logic [35:0] feed_in_data,
  output logic        feed_in_ready,

  output logic        feed_out_valid,
  output logic [35:0] feed_out_data,
  input  logic        feed_out_ready,

  input  logic        capture,
  input  logic [2:0]  carrier,
  input  logic        capture_restart,
  input  logic        soft_reset,

  input  logic        free_available,
  output logic        load_start,
  output logic        load_write,
  output logic [7:0]  load_addr,
  output logic [63:0] load_data,
  output logic        load_done,
  output logic [9:0]  load_length,
  output logic        load_abort,

  output logic        drop_busy,
  output logic        drop_length
);

  localparam int unsigned MAX_WORDS = 512;

  // INPUT REGISTER
  logic        in_valid;
  logic [35:0] in_data;
  logic        ready_last;     // feed_in_ready one cycle back
  logic        incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      in_valid <= feed_in_valid;
      ready_last <= feed_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= feed_in_data;
  end

  assign incoming = in_valid && ready_last;

  // SKID BUFFER AND OUTPUT REGISTER
  // feed_out_ready drives only the load enables below and, through the skid
  // count, the feed_in_ready flop, as in any skid buffer.
  logic [35:0] skid_word [2];
  logic        skid_read;
  logic        skid_write;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        take;
  logic        out_free;
  logic        pop;
  logic        push;
  logic        bypass;
  logic        out_load;
  logic        out_valid_next;
  logic [2:0]  held_words;
  logic        out_clk;

  assign take = feed_out_valid && feed_out_ready;
  assign out_free = !feed_out_valid || take;
  assign pop = out_free && skid_count != 2'd0;
  assign bypass = out_free && skid_count == 2'd0 && incoming;
  assign push = incoming && !bypass;
  assign out_load = pop || bypass;
  assign out_valid_next = out_free ? out_load : 1'b1;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // Words that may still arrive: one in the input register for each cycle
  // that feed_in_ready was high. Ready stays high while the output register
  // and the two skid places can take them without a transfer out.
  assign held_words = {2'b0, out_valid_next} + {1'b0, skid_count_next} + {2'b0, feed_in_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      feed_out_valid <= 1'b0;
      feed_in_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_read <= skid_read ^ pop;
      skid_write <= skid_write ^ push;
      feed_out_valid <= out_valid_next;
      feed_in_ready <= held_words <= 3'd2;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic        slot_clk;
    logic [35:0] slot_word;

    cas_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && skid_write == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= in_data;
    end

    assign skid_word[slot] = slot_word;
  end

  cas_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    feed_out_data <= pop ? skid_word[skid_read] : in_data;
  end

  // CARRIER MATCH
  logic        word_last;
  logic        word_match;
  logic        boundary;
  logic        restart;
  logic        aligned;        // at a burst boundary of this carrier
  logic        taken;

  assign word_last = in_data[35];
  assign word_match = incoming && in_data[34:32] == carrier;
  assign boundary = word_match && word_last;
  assign restart = capture_restart || soft_reset;
  assign taken = word_match && capture && aligned && !restart;

  // BURST RULES
  logic        loading;
  logic [8:0]  word_count;
  logic        first_word;
  logic        next_word;
  logic        overrun;
  logic        start_load;
  logic        busy_drop;
  logic        short_drop;
  logic        write_pair;
  logic        finish;
  logic        abandon;
  logic        skip_rest;

  assign first_word = taken && !loading;
  assign next_word = taken && loading;
  assign overrun = next_word && word_count == 9'(MAX_WORDS - 1) && !word_last;
  assign start_load = first_word && free_available && !word_last;
  assign busy_drop = first_word && !free_available;
  assign short_drop = first_word && free_available && word_last;
  assign write_pair = next_word && !overrun && (word_count[0] || word_last);
  assign finish = next_word && !overrun && word_last;
  assign abandon = loading && (restart || !capture);
  assign skip_rest = overrun || (busy_drop && !word_last);

  // A word that meets capture_restart is judged after the restart, against the
  // new CARRIER, so a last word of that carrier closes the skip at once. The
  // skip after a soft reset starts with the first word after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b1;
    end else if (soft_reset || skip_rest) begin
      aligned <= 1'b0;
    end else if (boundary) begin
      aligned <= 1'b1;
    end else if (capture_restart) begin
      aligned <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      word_count <= 9'd0;
    end else if (abandon || overrun || finish) begin
      loading <= 1'b0;
      word_count <= 9'd0;
    end else if (start_load) begin
      loading <= 1'b1;
      word_count <= 9'd1;
    end else if (next_word) begin
      word_count <= word_count + 9'd1;
    end
  end

  // PACKING
  logic [31:0] held_symbol;
  logic        held_clk;
  logic        pack_clk;

  cas_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_symbol <= in_data[31:0];
  end

  cas_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (write_pair),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // An odd word closes a pair. A last word at an even index fills the lower
  // half alone and leaves the upper half zero.
  always_ff @(posedge pack_clk) begin
    load_addr <= word_count[8:1];
    load_data <= word_count[0] ? {in_data[31:0], held_symbol} : {32'd0, in_data[31:0]};
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      load_length <= {1'b0, word_count} + 10'd1;
    end
  end

  // PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_write <= 1'b0;
      load_done <= 1'b0;
      load_abort <= 1'b0;
      drop_busy <= 1'b0;
      drop_length <= 1'b0;
    end else begin
      load_start <= start_load;
      load_write <= write_pair;
      load_done <= finish;
      load_abort <= abandon || overrun;
      drop_busy <= busy_drop;
      drop_length <= short_drop || overrun;
    end
  end

endmodule
