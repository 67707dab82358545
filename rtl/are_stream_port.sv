// ============================================================================
// are_stream_port.sv  Stream input and credit output registers
// ============================================================================

module are_stream_port (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        stream_valid,
  input  logic [63:0] stream_flit,
  output logic        stream_credit,
  output logic        lane_valid,
  output logic [63:0] lane_flit,
  input  logic        lane_credit
);

  logic flit_clock;

  // Flit register
  are_clock_gate u_flit_gate (
    .clk       (core_clk),
    .enable    (stream_valid),
    .scan_en   (scan_en),
    .gated_clk (flit_clock)
  );

  always_ff @(posedge flit_clock) begin
    lane_flit <= stream_flit;
  end

  // Valid and credit
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_valid    <= 1'b0;
      stream_credit <= 1'b0;
    end else begin
      lane_valid    <= stream_valid;
      stream_credit <= lane_credit;
    end
  end

endmodule
