// ============================================================================
// are_lane_reader.sv  Reorder-buffer reader and ascending index check
// ============================================================================

module are_lane_reader #(
  parameter int HEAD_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        round_start,
  input  logic        present,
  input  logic        expected_valid,
  input  logic        expected_end,
  output logic [15:0] expected_tag,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        read_data_valid,
  input  logic        pop,
  output logic        push,
  output logic [47:0] push_data,
  output logic        event_order
);

  localparam int                         OCCUPANCY_WIDTH = $clog2(HEAD_DEPTH + 1);
  localparam logic [OCCUPANCY_WIDTH-1:0] OCCUPANCY_LIMIT = OCCUPANCY_WIDTH'(HEAD_DEPTH);

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Occupancy counts head FIFO entries and reads in flight, and a pop in
  // this cycle frees its entry for a read in this cycle.
  logic [OCCUPANCY_WIDTH-1:0] occupancy;
  logic                       stopped;
  logic                       room;
  logic                       drop;

  assign room         = pop || (occupancy < OCCUPANCY_LIMIT);
  assign read_enable  = expected_valid && present && !stopped && room;
  assign read_address = expected_tag[6:0];

  logic tag_clock;

  are_clock_gate u_tag_gate (
    .clk       (core_clk),
    .enable    (read_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (!rst_n) begin
      expected_tag <= 16'd0;
    end else begin
      expected_tag <= expected_tag + 1'b1;
    end
  end

  // Stop at the end marker until the round start
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else if (round_start) begin
      stopped <= 1'b0;
    end else if (read_enable && expected_end) begin
      stopped <= 1'b1;
    end
  end

  // Reads add one, pops and dropped reads remove one each. The late
  // decisions select between precomputed counts.
  logic [OCCUPANCY_WIDTH-1:0] occupancy_up;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_down;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_down_two;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_next;

  assign occupancy_up       = occupancy + 1'b1;
  assign occupancy_down     = occupancy - 1'b1;
  assign occupancy_down_two = occupancy - 2'd2;

  always_comb begin
    case ({read_enable, pop, drop})
      3'b100:  occupancy_next = occupancy_up;
      3'b010:  occupancy_next = occupancy_down;
      3'b001:  occupancy_next = occupancy_down;
      3'b011:  occupancy_next = occupancy_down_two;
      3'b111:  occupancy_next = occupancy_down;
      default: occupancy_next = occupancy;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      occupancy <= OCCUPANCY_WIDTH'(0);
    end else begin
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_enable;
    end
  end

  // ==========================================================================
  // Ascending check
  // ==========================================================================

  // The end marker is above every index, so it always passes.
  logic [31:0] read_index;
  logic        read_end;
  logic [31:0] last_index;
  logic        last_valid;
  logic        ascending;
  logic        last_clock;

  assign read_index = read_data[63:32];
  assign read_end   = read_index == 32'hFFFF_FFFF;
  assign ascending  = !last_valid || (read_index > last_index);
  assign push       = read_data_valid && ascending;
  assign drop       = read_data_valid && !ascending;
  assign push_data  = read_data[63:16];

  are_clock_gate u_last_gate (
    .clk       (core_clk),
    .enable    (push && !read_end),
    .scan_en   (scan_en),
    .gated_clk (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_index <= read_index;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (push) begin
      last_valid <= !read_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_order <= 1'b0;
    end else begin
      event_order <= drop;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      occupancy_limit: assert (occupancy <= OCCUPANCY_LIMIT);
    end
  end

endmodule
