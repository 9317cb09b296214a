// Register port on the configuration clock and its handshake into the core clock domain.
module cas_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata
);

  // CFG INPUT REGISTERS
  logic        req_in;
  logic        write_in;
  logic [7:0]  addr_in;
  logic [15:0] wdata_in;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // RESETS ACROSS
  // Each domain sees the other's reset through a two-flop synchronizer and
  // uses it only as a synchronous clear of its own handshake state.
  logic core_reset_seen;     // in cfg_clk
  logic cfg_reset_seen;      // in core_clk

  cas_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .clear    (1'b0),
    .async_in (!core_rst_n),
    .sync_out (core_reset_seen)
  );

  cas_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cfg_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .clear    (1'b0),
    .async_in (!cfg_rst_n),
    .sync_out (cfg_reset_seen)
  );

  // CFG HANDSHAKE
  // The state is held in req_level and reg_ack: idle, requesting (req_level),
  // acknowledged (reg_ack). A new request waits until the acknowledge level of
  // the last one has fallen. The held access is not reset, so a request that
  // the core side still sees after a cfg reset carries whole, stable fields.
  logic        req_level;
  logic        ack_sync;
  logic        ack_seen;
  logic        start;
  logic        finish;
  logic        hold_clk;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;
  logic        reg_rdata_clk;
  logic        ack_level;      // in core_clk
  logic [15:0] rdata_hold;     // in core_clk

  cas_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .CLEAR_ENABLE (1'b1)
  ) u_ack_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .clear    (core_reset_seen),
    .async_in (ack_level),
    .sync_out (ack_sync)
  );

  assign ack_seen = ack_sync && !core_reset_seen;
  assign start = req_in && !req_level && !reg_ack && !ack_sync && !core_reset_seen;
  assign finish = req_level && ack_seen;

  cas_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= write_in;
    hold_addr <= addr_in;
    hold_wdata <= wdata_in;
  end

  // A reg_ack already raised stays until the master drops reg_req, because
  // the access behind it was done before any reset that followed.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (finish) begin
      req_level <= 1'b0;
      reg_ack <= 1'b1;
    end else if (!req_in) begin
      reg_ack <= 1'b0;
    end
  end

  cas_clock_gate u_reg_rdata_gate (
    .clk         (cfg_clk),
    .enable      (finish && !hold_write),
    .test_enable (scan_en),
    .gated_clk   (reg_rdata_clk)
  );

  always_ff @(posedge reg_rdata_clk) begin
    reg_rdata <= rdata_hold;
  end

  // CORE HANDSHAKE
  // The state is held in access_valid (one cycle) and ack_level.
  logic        req_sync;
  logic        req_seen;
  logic        take;
  logic        access_clk;
  logic        rdata_hold_clk;

  cas_sync #(
    .WIDTH        (1),
    .RESET_VALUE  (1'b0),
    .CLEAR_ENABLE (1'b1)
  ) u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .clear    (cfg_reset_seen),
    .async_in (req_level),
    .sync_out (req_sync)
  );

  assign req_seen = req_sync && !cfg_reset_seen;
  assign take = req_seen && !access_valid && !ack_level;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else if (cfg_reset_seen) begin
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else if (take) begin
      access_valid <= 1'b1;
    end else if (access_valid) begin
      access_valid <= 1'b0;
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  cas_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  cas_clock_gate u_rdata_gate (
    .clk         (core_clk),
    .enable      (access_valid && !access_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_hold_clk)
  );

  always_ff @(posedge rdata_hold_clk) begin
    rdata_hold <= access_rdata;
  end

endmodule
