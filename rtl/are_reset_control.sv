// ============================================================================
// are_reset_control.sv  Reset synchronizers and core reset distribution
// ============================================================================

module are_reset_control #(
  parameter int COPIES = 26
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic [COPIES-1:0] core_reset_n,
  output logic reg_reset_n,
  output logic core_reset_reg_n
);

  logic core_reset_synced_n;

  // Core domain
  are_sync u_core_reset_sync (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_reset_synced_n)
  );

  // Distribution stage, one copy for each group of loads
  // The copies are one register each, kept apart by synthesis, so that each
  // is placed among its own loads and no single register's net crosses the
  // strip in the cycle after it. Every copy takes the same value in every
  // cycle.
  for (genvar c = 0; c < COPIES; c++) begin : copy
    (* keep *) logic reset_n;
    always_ff @(posedge core_clk) begin
      reset_n <= core_reset_synced_n;
    end
    assign core_reset_n[c] = reset_n;
  end

  // Register domain
  are_sync u_reg_reset_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n),
    .d       (1'b1),
    .q       (reg_reset_n)
  );

  // Core reset as seen in the register domain
  are_sync u_core_reset_reg_sync (
    .clk     (reg_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_reset_reg_n)
  );

endmodule
