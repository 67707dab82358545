// ============================================================================
// are_stage.sv  BF16 packing, staging buffer and multicast serving
// ============================================================================

module are_stage (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [31:0]  pair_index,
  input  logic [31:0]  pair_value,
  output logic         pair_credit,
  input  logic         round_start,
  output logic         round_done,
  input  logic [3:0]   port_enable,
  output logic [3:0]   flit_valid,
  output logic [111:0] flit_body,
  input  logic [3:0]   flit_credit
);

  // ==========================================================================
  // Rounding and pair register
  // ==========================================================================

  logic [15:0] rounded_value;
  logic        pair_end;
  logic        pair_clock;
  logic        current_valid;
  logic        current_end;
  logic [31:0] current_index;
  logic [15:0] current_value;

  are_bf16_round u_round (
    .value   (pair_value),
    .rounded (rounded_value)
  );

  assign pair_end = (pair_index == 32'hFFFF_FFFF);

  are_clock_gate u_pair_gate (
    .clk       (core_clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    current_end   <= pair_end;
    current_index <= pair_index;
    current_value <= rounded_value;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= pair_valid;
    end
  end

  // ==========================================================================
  // Pair packing
  // ==========================================================================

  logic        held_valid;
  logic [31:0] held_index;
  logic [15:0] held_value;
  logic        hold_pair;
  logic        held_clock;
  logic        write_flit;
  logic [7:0]  round_number;

  assign hold_pair  = current_valid & ~current_end & ~held_valid;
  assign write_flit = current_valid & (current_end | held_valid);

  are_clock_gate u_held_gate (
    .clk       (core_clk),
    .enable    (hold_pair),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_index <= current_index;
    held_value <= current_value;
  end

  // Held pair and round end
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      round_done <= 1'b0;
    end else begin
      if (current_valid) begin
        held_valid <= hold_pair;
      end
      round_done <= current_valid & current_end;
    end
  end

  // Round number, reset to 255 so that the first round_start gives round 0
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round_number <= 8'hFF;
    end else if (round_start) begin
      round_number <= round_number + 8'd1;
    end
  end

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic [47:0] upper_pair;
  logic [47:0] lower_pair;
  logic [1:0]  pair_count;
  logic [63:0] write_upper;
  logic [63:0] write_lower;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_flit;
  logic [63:0] read_upper;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_lower;
  /* verilator lint_on UNUSEDSIGNAL */

  // Flit fields, with unused pairs zero
  assign upper_pair  = current_end ? 48'd0 : {current_index, current_value};
  assign lower_pair  = held_valid ? {held_index, held_value} : 48'd0;
  assign pair_count  = {~current_end, current_end & held_valid};
  assign write_upper = {upper_pair, lower_pair[47:32]};
  assign write_lower = {lower_pair[31:0], current_end, 3'd0, round_number, 2'd0, pair_count, 16'd0};

  are_sram_2p_128x64 u_staging_upper (
    .clk           (core_clk),
    .write_enable  (write_flit),
    .write_address (write_pointer[6:0]),
    .write_data    (write_upper),
    .read_enable   (read_flit),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_upper)
  );

  are_sram_2p_128x64 u_staging_lower (
    .clk           (core_clk),
    .write_enable  (write_flit),
    .write_address (write_pointer[6:0]),
    .write_data    (write_lower),
    .read_enable   (read_flit),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_lower)
  );

  // Pointers, with a wrap bit above the address
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
    end else begin
      if (write_flit) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_flit) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Pair credits
  // ==========================================================================

  // committed_flits is the staging room spoken for: flits stored plus one
  // flit for every pair not yet packed, in the root's credits or on its way.
  // Each such pair can make at most one flit (an end marker alone), so a
  // credit is returned only while this stays within the 128 flits.
  logic [4:0] owed_credits;
  logic [7:0] committed_flits;
  logic [7:0] committed_kept;
  logic       return_credit;
  logic       two_pair_flit;

  assign return_credit  = (owed_credits != 5'd0) & ~committed_flits[7];
  assign two_pair_flit  = write_flit & held_valid;
  assign committed_kept = committed_flits + {7'd0, return_credit} - {7'd0, two_pair_flit};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      owed_credits    <= 5'd0;
      committed_flits <= 8'd16;
      pair_credit     <= 1'b0;
    end else begin
      owed_credits    <= owed_credits + {4'd0, pair_valid} - {4'd0, return_credit};
      pair_credit     <= return_credit;
      if (read_flit) begin
        committed_flits <= committed_kept - 8'd1;
      end else begin
        committed_flits <= committed_kept;
      end
    end
  end

  // ==========================================================================
  // Port serving
  // ==========================================================================

  logic [3:0]      served_ports;
  logic [3:0]      later_ports;
  logic [3:0]      read_ports;
  logic [3:0]      port_taken;
  logic [3:0]      issued_ports;
  logic [3:0][2:0] port_credits;
  logic [3:0][2:0] credits_kept;
  logic [3:0]      credit_left;
  logic            first_read_pending;
  logic            first_flit;
  logic            first_ready;
  logic            later_ready;
  logic            staging_empty;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_left[p]  = (port_credits[p] != 3'd0);
      credits_kept[p] = port_credits[p] + {2'd0, flit_credit[p]};
    end
  end

  // Read decision for both kinds of flit
  assign staging_empty = (write_pointer == read_pointer);
  assign later_ports   = served_ports & port_enable;
  assign first_ready   = ~staging_empty & ((~port_enable | credit_left) == 4'hF);
  assign later_ready   = ~staging_empty & ((~later_ports | credit_left) == 4'hF);

  // The SRAM output holds the last flit read until the next read, so its end
  // bit tells whether the next flit opens a round. It arrives late in the
  // cycle, so it only selects between outcomes formed ahead, and read_flit in
  // turn only selects between the counters' next values.
  assign first_flit = first_read_pending | read_lower[31];
  assign read_flit  = first_flit ? first_ready : later_ready;
  assign read_ports = first_flit ? port_enable : later_ports;
  assign port_taken = read_ports & {4{read_flit}};

  // Served set and port FIFO credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first_read_pending <= 1'b1;
      served_ports       <= 4'd0;
      issued_ports       <= 4'd0;
      flit_valid         <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        port_credits[p] <= 3'd4;
      end
    end else begin
      if (read_flit) begin
        first_read_pending <= 1'b0;
        served_ports       <= read_ports;
      end
      issued_ports <= port_taken;
      flit_valid   <= issued_ports;
      for (int p = 0; p < 4; p++) begin
        if (port_taken[p]) begin
          port_credits[p] <= credits_kept[p] - 3'd1;
        end else begin
          port_credits[p] <= credits_kept[p];
        end
      end
    end
  end

  // ==========================================================================
  // Flit output
  // ==========================================================================

  logic        body_clock;
  logic [95:0] body_pairs;
  logic        body_end;
  logic [7:0]  body_round;
  logic [1:0]  body_count;

  are_clock_gate u_body_gate (
    .clk       (core_clk),
    .enable    (issued_ports != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (body_clock)
  );

  always_ff @(posedge body_clock) begin
    body_pairs <= {read_upper, read_lower[63:32]};
    body_end   <= read_lower[31];
    body_round <= read_lower[27:20];
    body_count <= read_lower[17:16];
  end

  assign flit_body = {body_pairs, body_end, 3'd0, body_round, 2'd0, body_count};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (rst_n) begin
      owed_in_range: assert (owed_credits <= 5'd16);
      committed_in_range: assert (committed_flits <= 8'd128);
      staging_overflow: assert (!(write_flit && (write_pointer - read_pointer == 8'd128)));
      port_credit_in_range: assert ((port_credits[0] <= 3'd4) && (port_credits[1] <= 3'd4) && (port_credits[2] <= 3'd4) && (port_credits[3] <= 3'd4));
    end
  end

endmodule
