// ============================================================================
// are_lane_ingress.sv  Stream window check, slot bits and credit return
// ============================================================================

module are_lane_ingress (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flit_valid,
  input  logic [63:0] flit,
  input  logic [15:0] expected_tag,
  input  logic        read_enable,
  output logic        expected_valid,
  output logic        expected_end,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        credit,
  output logic        event_accept,
  output logic        event_window,
  output logic        event_full
);

  localparam logic [7:0] INITIAL_CREDITS = 8'd128;

  logic [31:0] flit_index;
  logic [15:0] flit_value;
  logic [15:0] flit_tag;
  logic [6:0]  flit_slot;

  assign flit_index = flit[63:32];
  assign flit_value = flit[31:16];
  assign flit_tag   = flit[15:0];
  assign flit_slot  = flit_tag[6:0];

  // ==========================================================================
  // Window and slot checks
  // ==========================================================================

  logic [127:0] slot_valid;
  logic [127:0] slot_end;
  logic [15:0]  tag_offset;
  logic         in_window;
  logic         slot_full;
  logic         accept;
  logic         drop_window;
  logic         drop_full;

  // The slot written last cycle has its valid bit set only at the write edge.
  assign tag_offset  = flit_tag - expected_tag;
  assign in_window   = tag_offset < 16'd128;
  assign slot_full   = slot_valid[flit_slot] || (write_enable && (write_address == flit_slot));
  assign accept      = flit_valid && in_window && !slot_full;
  assign drop_window = flit_valid && !in_window;
  assign drop_full   = flit_valid && in_window && slot_full;

  // BF16 flush to signed zero and canonical NaN
  logic [15:0] stored_value;

  always_comb begin
    if (flit_value[14:7] == 8'h00) begin
      stored_value = {flit_value[15], 15'd0};
    end else if ((flit_value[14:7] == 8'hFF) && (flit_value[6:0] != 7'd0)) begin
      stored_value = 16'h7FC0;
    end else begin
      stored_value = flit_value;
    end
  end

  // ==========================================================================
  // Reorder-buffer write
  // ==========================================================================

  // The tag is the address, so its field is not stored.
  logic [31:0] write_index;
  logic [15:0] write_value;
  logic        write_end;
  logic        write_clock;

  are_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (flit_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= flit_slot;
    write_index   <= flit_index;
    write_value   <= stored_value;
    write_end     <= flit_index == 32'hFFFF_FFFF;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept;
    end
  end

  assign write_data = {write_index, write_value, 16'd0};

  // ==========================================================================
  // Slot valid and end bits
  // ==========================================================================

  // An end bit is read only while its valid bit is set, so it needs no clear.
  for (genvar slot = 0; slot < 128; slot++) begin : g_slot
    logic slot_set;
    logic slot_clear;

    assign slot_set   = write_enable && (write_address == 7'(slot));
    assign slot_clear = read_enable && (expected_tag[6:0] == 7'(slot));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_set) begin
        slot_valid[slot] <= 1'b1;
      end else if (slot_clear) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge core_clk) begin
      if (slot_set) begin
        slot_end[slot] <= write_end;
      end
    end
  end

  assign expected_valid = slot_valid[expected_tag[6:0]];
  assign expected_end   = slot_end[expected_tag[6:0]];

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Owed credits go out only in cycles without a read credit. A drop is
  // counted from its event register, and the late read decision only selects
  // between precomputed counts.
  logic [7:0] owed;
  logic       owed_pending;
  logic       dropped;
  logic [7:0] owed_kept;
  logic [7:0] owed_returned;

  assign owed_pending  = owed != 8'd0;
  assign dropped       = event_window || event_full;
  assign owed_kept     = dropped ? owed + 1'b1 : owed;
  assign owed_returned = dropped ? owed : owed - 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      owed <= INITIAL_CREDITS;
    end else if (owed_pending && !read_enable) begin
      owed <= owed_returned;
    end else begin
      owed <= owed_kept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit       <= 1'b0;
      event_accept <= 1'b0;
      event_window <= 1'b0;
      event_full   <= 1'b0;
    end else begin
      credit       <= read_enable || owed_pending;
      event_accept <= accept;
      event_window <= drop_window;
      event_full   <= drop_full;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      owed_limit: assert (owed <= INITIAL_CREDITS);
    end
    if (rst_n && write_enable) begin
      write_into_valid_slot: assert (!slot_valid[write_address]);
    end
    if (rst_n && read_enable) begin
      read_of_empty_slot: assert (expected_valid);
    end
  end

endmodule
