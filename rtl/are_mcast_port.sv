// ============================================================================
// are_mcast_port.sv  Multicast port FIFO, tag and outstanding count
// ============================================================================

module are_mcast_port (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [111:0] push_body,
  output logic         pop_credit,
  input  logic [7:0]   limit,
  output logic         mcast_valid,
  output logic [127:0] mcast_flit,
  input  logic         mcast_credit,
  output logic [7:0]   status_outstanding,
  output logic [15:0]  status_tag
);

  // ==========================================================================
  // Flit FIFO
  // ==========================================================================

  // Reserved flit bits [30:28] and [19:18] are not stored
  logic [106:0] push_used;

  assign push_used = {push_body[111:15], push_body[11:4], push_body[1:0]};

  logic [106:0] entry [4];
  logic [3:0]   entry_load;
  logic [3:0]   entry_clock;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic         send;

  for (genvar i = 0; i < 4; i++) begin : fifo_entry
    logic [106:0] body;

    assign entry_load[i] = push & (write_pointer == 2'(i));

    are_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      body <= push_used;
    end

    assign entry[i] = body;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, send};
      fill          <= fill + {2'd0, push} - {2'd0, send};
    end
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================

  logic       credit_in;
  logic       credit_taken;
  logic [7:0] outstanding;
  logic [7:0] limit_copy;

  // The limit register stands in the register block, across the strip, so
  // the send decision compares against a copy beside the port. A write
  // takes effect one cycle later, and the copy follows the reset value
  // within the reset.
  always_ff @(posedge core_clk) begin
    limit_copy <= limit;
  end

  // A credit with nothing outstanding is ignored
  assign credit_taken = credit_in & (outstanding != 8'd0);
  assign send         = (fill != 3'd0) & (outstanding < limit_copy);

  // The credit register has no reset, so that it stands beside its pin
  // without a gate. The count is 0 through a reset and until the first flit
  // is sent, and a credit at a count of 0 is ignored.
  always_ff @(posedge core_clk) begin
    credit_in <= mcast_credit;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding + {7'd0, send} - {7'd0, credit_taken};
    end
  end

  // ==========================================================================
  // Output register and tag
  // ==========================================================================

  logic        send_clock;
  logic        tag_clock;
  logic [15:0] next_tag;

  are_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (send_clock)
  );

  logic [106:0] send_used;
  logic [111:0] send_body;

  assign send_used = entry[read_pointer];
  assign send_body = {send_used[106:10], 3'b000, send_used[9:2], 2'b00, send_used[1:0]};

  always_ff @(posedge send_clock) begin
    mcast_flit <= {send_body, next_tag};
  end

  are_clock_gate u_tag_gate (
    .clk       (core_clk),
    .enable    (send | ~core_reset_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!core_reset_n) begin
      next_tag <= 16'd0;
    end else begin
      next_tag <= next_tag + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mcast_valid <= 1'b0;
    end else begin
      mcast_valid <= send;
    end
  end

  // Every flit sent frees its FIFO entry
  assign pop_credit = mcast_valid;

  // ==========================================================================
  // Status copy
  // ==========================================================================

  // The register block reads a copy of the count and the tag, one cycle
  // old, so that the counters stay beside the port logic that uses them. A
  // register read is synchronized across several core cycles, so the copy
  // is never older than the read's own latency allows.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_outstanding <= 8'd0;
      status_tag         <= 16'd0;
    end else begin
      status_outstanding <= outstanding;
      status_tag         <= next_tag;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (fill <= 3'd4);
      assert (!(push && fill == 3'd4));
    end
  end

endmodule
