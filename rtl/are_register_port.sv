// ============================================================================
// are_register_port.sv  Register port handshake across reg_clk and core_clk
// ============================================================================

module are_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        core_reset_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic [31:0] read_word
);

  logic        request_level;
  logic        held_write;
  logic [9:0]  held_address;
  logic [15:0] held_wdata;
  logic        core_ack;
  logic [31:0] core_read_data;

  // ==========================================================================
  // Register side
  // ==========================================================================

  logic        ack_synced;
  logic        ack_seen;
  logic        accept_request;
  logic        waiting;
  logic        held_clock;
  logic        captured_clock;
  logic [31:0] captured_data;

  // The core reset clears this synchronizer and keeps it clear until its
  // release has passed the reg_clk synchronizer, so an acknowledge from
  // before a core reset never reaches the request that is waiting.
  are_sync u_ack_sync (
    .clk     (reg_clk),
    .clear_n (core_reset_reg_n),
    .d       (core_ack),
    .q       (ack_synced)
  );

  // The clear can fall at any moment. Only the handshake state samples the
  // synchronizer, and every way it can settle is safe: the read data is
  // loaded in every waiting cycle and shown only with reg_ack, and a new
  // request, which loads the held registers, waits on a registered copy.
  always_ff @(posedge reg_clk) begin
    ack_seen <= ack_synced;
  end

  assign accept_request = reg_req & ~request_level & ~reg_ack & ~ack_seen;
  assign waiting        = request_level & ~reg_ack;

  // Handshake state
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      request_level <= accept_request | (waiting & ~ack_synced);
      reg_ack       <= (waiting & ack_synced) | (reg_ack & reg_req);
    end
  end

  // Request capture
  are_clock_gate u_held_gate (
    .clk       (reg_clk),
    .enable    (accept_request),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write   <= reg_write;
    held_address <= reg_addr;
    held_wdata   <= reg_wdata;
  end

  // Read data capture
  are_clock_gate u_captured_gate (
    .clk       (reg_clk),
    .enable    (waiting),
    .scan_en   (scan_en),
    .gated_clk (captured_clock)
  );

  always_ff @(posedge captured_clock) begin
    captured_data <= core_read_data;
  end

  assign reg_rdata = captured_data & {32{reg_ack}};

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_synced;
  logic start;
  logic read_stage;
  logic command_clock;
  logic read_data_clock;

  are_sync u_request_sync (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (request_level),
    .q       (request_synced)
  );

  assign start = request_synced & ~access_valid & ~read_stage & ~core_ack;

  // Access pipeline: command, access, read data
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      read_stage   <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      access_valid <= start;
      read_stage   <= access_valid;
      core_ack     <= request_synced & (read_stage | core_ack);
    end
  end

  are_clock_gate u_command_gate (
    .clk       (core_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    access_write   <= held_write;
    access_address <= held_address;
    access_wdata   <= held_wdata;
  end

  are_clock_gate u_read_data_gate (
    .clk       (core_clk),
    .enable    (read_stage),
    .scan_en   (scan_en),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    core_read_data <= read_word;
  end

endmodule
