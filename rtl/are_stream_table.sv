// ============================================================================
// are_stream_table.sv  Per-stream flit counts and sticky error flags
// ============================================================================

module are_stream_table (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [15:0]  event_accept,
  input  logic [15:0]  event_window,
  input  logic [15:0]  event_full,
  input  logic [15:0]  event_order,
  input  logic [15:0]  count_clear,
  input  logic [15:0]  error_clear,
  input  logic [2:0]   error_clear_mask,
  output logic [511:0] stream_count,
  output logic [47:0]  stream_error
);

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The lanes' event pins can be half the strip away, so the events are
  // registered here before they reach the counters.
  logic [15:0] accepted;
  logic [15:0] window_error;
  logic [15:0] full_error;
  logic [15:0] order_error;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      accepted     <= 16'd0;
      window_error <= 16'd0;
      full_error   <= 16'd0;
      order_error  <= 16'd0;
    end else begin
      accepted     <= event_accept;
      window_error <= event_window;
      full_error   <= event_full;
      order_error  <= event_order;
    end
  end

  // ==========================================================================
  // Stream entries
  // ==========================================================================

  for (genvar s = 0; s < 16; s++) begin : stream_entry
    logic        count_restart;
    logic        count_load;
    logic        count_clock;
    logic [31:0] count;
    logic [2:0]  raised;
    logic [2:0]  cleared;
    logic [2:0]  flags;

    // Flit count, where a clear keeps an accept of the same cycle
    assign count_restart = count_clear[s] | ~core_reset_n;
    assign count_load    = accepted[s] | count_restart;

    are_clock_gate u_count_gate (
      .clk       (core_clk),
      .enable    (count_load),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (count_restart) begin
        count <= {31'd0, accepted[s] & core_reset_n};
      end else begin
        count <= count + 32'd1;
      end
    end

    // Sticky flags, where a raise wins over a clear
    assign raised  = {order_error[s], full_error[s], window_error[s]};
    assign cleared = error_clear_mask & {3{error_clear[s]}};

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        flags <= 3'd0;
      end else begin
        flags <= raised | (flags & ~cleared);
      end
    end

    assign stream_count[32*s +: 32] = count;
    assign stream_error[3*s +: 3]   = flags;
  end

endmodule
