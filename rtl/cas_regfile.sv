// Configuration and status registers in the core clock domain.
module cas_regfile #(
  parameter logic [13:0][15:0] CONFIG_RESET = '0   // 0x10 to 0x1D
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [15:0] access_wdata,
  output logic [15:0] access_rdata,

  input  logic        event_llr_count,
  input  logic        event_llr_timeout,
  input  logic        event_drop_busy,
  input  logic        event_drop_length,
  input  logic        event_burst_done,
  input  logic        event_burst_end,
  input  logic        event_discard,
  input  logic        status_busy,
  input  logic        status_loaded,
  input  logic        status_llr_wait,
  input  logic        snapshot,         // an iteration starts at the next edge

  input  logic [3:0]  owed,
  output logic        owed_write,
  output logic [3:0]  owed_write_value,

  output logic        capture,
  output logic        soft_reset,
  output logic [2:0]  carrier,
  output logic        capture_restart,
  output logic [15:0] llr_timeout,
  output logic [15:0] tau_prior,
  output logic [15:0] rho_prior,
  output logic [15:0] theta_prior,
  output logic [15:0] omega_prior,
  output logic [15:0] pt00,
  output logic [15:0] pt11,
  output logic [15:0] pp00,
  output logic [15:0] pp11,
  output logic [15:0] qt0,
  output logic [15:0] qt1,
  output logic [15:0] qp0,
  output logic [15:0] qp1,
  output logic [15:0] rt,
  output logic [15:0] rp
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_CARRIER       = 8'h02;
  localparam logic [7:0] ADDR_LLR_TIMEOUT   = 8'h03;
  localparam logic [7:0] ADDR_STATUS        = 8'h04;
  localparam logic [7:0] ADDR_DROP_COUNT    = 8'h05;
  localparam logic [7:0] ADDR_DISCARD_COUNT = 8'h06;
  localparam logic [7:0] ADDR_BURST_COUNT   = 8'h07;
  localparam logic [7:0] ADDR_OWED          = 8'h08;
  localparam logic [7:0] ADDR_CONFIG        = 8'h10;
  localparam int unsigned CONFIG_COUNT      = 14;
  localparam logic [15:0] ID_VALUE          = 16'h5CA5;
  localparam logic [15:0] LLR_TIMEOUT_RESET = 16'h0100;

  // WRITE DECODE
  logic write_access;
  logic write_control;
  logic write_carrier;
  logic write_timeout;
  logic write_status;

  assign write_access = access_valid && access_write;
  assign write_control = write_access && access_addr == ADDR_CONTROL;
  assign write_carrier = write_access && access_addr == ADDR_CARRIER;
  assign write_timeout = write_access && access_addr == ADDR_LLR_TIMEOUT;
  assign write_status = write_access && access_addr == ADDR_STATUS;
  assign owed_write = write_access && access_addr == ADDR_OWED;
  assign owed_write_value = access_wdata[3:0];

  // CONTROL AND CARRIER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      soft_reset <= 1'b0;
      carrier <= 3'd0;
      capture_restart <= 1'b0;
    end else begin
      if (write_control) begin
        capture <= access_wdata[0];
        soft_reset <= access_wdata[1];
      end
      if (write_carrier) begin
        carrier <= access_wdata[2:0];
      end
      capture_restart <= write_carrier || (write_control && access_wdata[0] && !capture);
    end
  end

  // LLR TIME-OUT
  logic timeout_clk;

  // Reset opens the gate too: a simulation that starts inside reset sees no falling edge on rst_n.
  cas_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (write_timeout || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_timeout <= LLR_TIMEOUT_RESET;
    end else begin
      llr_timeout <= access_wdata;
    end
  end

  // PRIORS AND NOISE
  logic [15:0] config_word [CONFIG_COUNT];

  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : g_config
    logic        config_clk;
    logic [15:0] config_value;

    cas_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_access && access_addr == ADDR_CONFIG + 8'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        config_value <= CONFIG_RESET[index];
      end else begin
        config_value <= access_wdata;
      end
    end

    assign config_word[index] = config_value;
  end

  // ITERATION COPY
  // The engine and smoother read a copy taken as each iteration starts, so that a write during an
  // iteration takes effect at the next one. Read-back shows the written value at once.
  logic        snapshot_clk;
  logic [15:0] config_copy [CONFIG_COUNT];

  cas_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    config_copy <= config_word;
  end

  assign tau_prior = config_copy[0];
  assign rho_prior = config_copy[1];
  assign theta_prior = config_copy[2];
  assign omega_prior = config_copy[3];
  assign pt00 = config_copy[4];
  assign pt11 = config_copy[5];
  assign pp00 = config_copy[6];
  assign pp11 = config_copy[7];
  assign qt0 = config_copy[8];
  assign qt1 = config_copy[9];
  assign qp0 = config_copy[10];
  assign qp1 = config_copy[11];
  assign rt = config_copy[12];
  assign rp = config_copy[13];

  // STATUS
  // A bit set in the same cycle as its write-one-to-clear stays set.
  logic [4:0] sticky;
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set = {event_burst_done, event_drop_length, event_drop_busy, event_llr_timeout, event_llr_count};
  assign sticky_clear = write_status ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // COUNTERS
  // Any write clears a counter. An event in the same cycle counts after the clear.
  logic [15:0] drop_count;
  logic [15:0] discard_count;
  logic [15:0] burst_count;
  logic        drop_event;
  logic        drop_clear;
  logic        discard_clear;
  logic        burst_clear;
  logic        drop_clk;
  logic        discard_clk;
  logic        burst_clk;

  assign drop_event = event_drop_busy || event_drop_length;
  assign drop_clear = write_access && access_addr == ADDR_DROP_COUNT;
  assign discard_clear = write_access && access_addr == ADDR_DISCARD_COUNT;
  assign burst_clear = write_access && access_addr == ADDR_BURST_COUNT;

  cas_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_event || drop_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  cas_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (event_discard || discard_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (discard_clk)
  );

  cas_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (event_burst_end || burst_clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_event};
    end else if (drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= 16'd0;
    end else if (discard_clear) begin
      discard_count <= {15'd0, event_discard};
    end else if (discard_count != 16'hFFFF) begin
      discard_count <= discard_count + 16'd1;
    end
  end

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= 16'd0;
    end else if (burst_clear) begin
      burst_count <= {15'd0, event_burst_end};
    end else if (burst_count != 16'hFFFF) begin
      burst_count <= burst_count + 16'd1;
    end
  end

  // READ
  always_comb begin
    access_rdata = 16'd0;
    case (access_addr)
      ADDR_ID: access_rdata = ID_VALUE;
      ADDR_CONTROL: access_rdata = {14'd0, soft_reset, capture};
      ADDR_CARRIER: access_rdata = {13'd0, carrier};
      ADDR_LLR_TIMEOUT: access_rdata = llr_timeout;
      ADDR_STATUS: access_rdata = {5'd0, status_llr_wait, status_loaded, status_busy, 3'd0, sticky};
      ADDR_DROP_COUNT: access_rdata = drop_count;
      ADDR_DISCARD_COUNT: access_rdata = discard_count;
      ADDR_BURST_COUNT: access_rdata = burst_count;
      ADDR_OWED: access_rdata = {12'd0, owed};
      default: begin
        for (int index = 0; index < CONFIG_COUNT; index++) begin
          if (access_addr == ADDR_CONFIG + 8'(index)) begin
            access_rdata = config_word[index];
          end
        end
      end
    endcase
  end

endmodule
