// ============================================================================
// are_round_control.sv  Round barrier and enable snapshot
// ============================================================================

module are_round_control (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic [15:0] stream_enable,
  input  logic        round_done,
  output logic        round_start,
  output logic        round_active,
  output logic [7:0]  round_number,
  output logic [15:0] round_enable,
  output logic [3:0]  lane_present
);

  logic       start;
  logic       snapshot_load;
  logic       snapshot_clock;
  logic [3:0] lane_enabled;

  assign start = ~round_active & (stream_enable != 16'd0);

  // Lane k serves streams 2k, 2k+1, 2k+8 and 2k+9
  for (genvar k = 0; k < 4; k++) begin : lane
    assign lane_enabled[k] = |{stream_enable[2*k+9], stream_enable[2*k+8], stream_enable[2*k+1], stream_enable[2*k]};
  end

  // Round state
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      round_active <= 1'b0;
      round_start  <= 1'b0;
      round_number <= 8'd0;
    end else begin
      round_active <= start | (round_active & ~round_done);
      round_start  <= start;
      round_number <= round_number + {7'd0, round_active & round_done};
    end
  end

  // Enable snapshot, held for the round
  assign snapshot_load = start | ~core_reset_n;

  are_clock_gate u_snapshot_gate (
    .clk       (core_clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!core_reset_n) begin
      round_enable <= 16'd0;
      lane_present <= 4'd0;
    end else begin
      round_enable <= stream_enable;
      lane_present <= lane_enabled;
    end
  end

endmodule
