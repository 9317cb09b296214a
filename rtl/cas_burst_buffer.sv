// Ping-pong burst buffers: one loads from the feed while the other is read by the iteration.
module cas_burst_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,

  output logic        free_available,
  input  logic        load_start,
  input  logic        load_write,
  input  logic [7:0]  load_addr,
  input  logic [63:0] load_data,
  input  logic        load_done,
  input  logic [9:0]  load_length,
  input  logic        load_abort,

  output logic        burst_loaded,
  output logic        burst_busy,
  output logic        burst_start,
  output logic [9:0]  burst_length,
  input  logic        burst_release,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_word
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    LOADED,
    ITERATING
  } buffer_state_t;

  // BUFFER STATE
  buffer_state_t state [2];
  buffer_state_t state_next [2];
  logic [9:0]    length [2];
  logic          free_index;
  logic          load_index;     // buffer being loaded
  logic          loaded_index;   // the loaded buffer, when one is loaded
  logic          iterate_index;  // buffer being read
  logic          start_index;
  logic          turn_free;      // the iterating burst, if any, ends at the next edge
  logic          start_loaded;
  logic          start_loading;

  assign free_available = state[0] == FREE || state[1] == FREE;
  assign free_index = state[0] != FREE;
  assign burst_loaded = state[0] == LOADED || state[1] == LOADED;
  assign burst_busy = state[0] == ITERATING || state[1] == ITERATING;
  assign loaded_index = state[1] == LOADED;

  // A burst is loaded only while the other one iterates, so at most one
  // waits and the order of arrival is kept. A load that completes when no
  // burst iterates goes straight to its iterations.
  assign turn_free = !soft_reset && (!burst_busy || burst_release);
  assign start_loaded = turn_free && burst_loaded;
  assign start_loading = turn_free && !burst_loaded && load_done && !load_abort
                         && state[load_index] == LOADING;
  assign burst_start = start_loaded || start_loading;
  assign start_index = start_loaded ? loaded_index : load_index;
  assign burst_length = start_loaded ? length[loaded_index] : load_length;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      state_next[buffer] = state[buffer];
      case (state[buffer])
        FREE: begin
          if (load_start && free_index == 1'(buffer)) begin
            state_next[buffer] = LOADING;
          end
        end
        LOADING: begin
          if (load_abort) begin
            state_next[buffer] = FREE;
          end else if (load_done) begin
            state_next[buffer] = start_loading ? ITERATING : LOADED;
          end
        end
        LOADED: begin
          if (start_loaded) begin
            state_next[buffer] = ITERATING;
          end
        end
        default: begin
          if (burst_release) begin
            state_next[buffer] = FREE;
          end
        end
      endcase
      if (soft_reset) begin
        state_next[buffer] = FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      load_index <= 1'b0;
      iterate_index <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (load_start) begin
        load_index <= free_index;
      end
      if (burst_start) begin
        iterate_index <= start_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      length[load_index] <= load_length;
    end
  end

  // MACRO ACCESS
  logic        write_first;
  logic        write_second;
  logic        read_first;
  logic        read_second;
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic [1:0]  read_select;     // iterate_index two cycles back

  assign write_first = load_write && !load_index;
  assign write_second = load_write && load_index;
  assign read_first = read_enable && !iterate_index;
  assign read_second = read_enable && iterate_index;

  cas_sram_256x64 u_burst0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_first || read_first),
    .write   (write_first),
    .addr    (write_first ? load_addr : read_addr),
    .wdata   (load_data),
    .rdata   (word_first)
  );

  cas_sram_256x64 u_burst1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_second || read_second),
    .write   (write_second),
    .addr    (write_second ? load_addr : read_addr),
    .wdata   (load_data),
    .rdata   (word_second)
  );

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 2'b00;
    end else begin
      read_select <= {read_select[0], iterate_index};
    end
  end

  assign read_word = read_select[1] ? word_second : word_first;

endmodule
