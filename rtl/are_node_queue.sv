// ============================================================================
// are_node_queue.sv  Tree node input queue with head and next registers
// ============================================================================

module are_node_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int STORE_DEPTH   = DEPTH - 2;
  localparam int POINTER_WIDTH = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(STORE_DEPTH - 1);

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic [COUNT_WIDTH-1:0]   count;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     next_valid;
  logic                     store_valid;

  assign head_valid  = count != COUNT_WIDTH'(0);
  assign next_valid  = count >= COUNT_WIDTH'(2);
  assign store_valid = count >= COUNT_WIDTH'(3);

  // Push and pop arrive late and select between precomputed counts
  logic [COUNT_WIDTH-1:0] count_up;
  logic [COUNT_WIDTH-1:0] count_down;

  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= COUNT_WIDTH'(0);
    end else if (push != pop) begin
      count <= push ? count_up : count_down;
    end
  end

  // ==========================================================================
  // Head and next registers
  // ==========================================================================

  // The entry order is head, next, then the store from its read pointer.
  logic             head_load;
  logic             next_load;
  logic [WIDTH-1:0] next_data;
  logic [WIDTH-1:0] store_head;
  logic             head_clock;
  logic             next_clock;

  assign head_load = pop ? (next_valid || push) : (!head_valid && push);
  assign next_load = pop ? (store_valid || (next_valid && push)) : (push && (count == COUNT_WIDTH'(1)));

  are_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  are_clock_gate u_next_gate (
    .clk       (core_clk),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= next_valid ? next_data : push_data;
  end

  always_ff @(posedge next_clock) begin
    next_data <= store_valid ? store_head : push_data;
  end

  // ==========================================================================
  // Store
  // ==========================================================================

  logic store_write;
  logic store_read;

  assign store_write = push && (pop ? store_valid : next_valid);
  assign store_read  = pop && store_valid;

  logic [WIDTH-1:0] store [STORE_DEPTH];

  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_store
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    are_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (store_write && (write_pointer == POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_data;
    end

    assign store[entry] = entry_data;
  end

  assign store_head = store[read_pointer];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer  <= POINTER_WIDTH'(0);
      write_pointer <= POINTER_WIDTH'(0);
    end else begin
      if (store_read) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? POINTER_WIDTH'(0) : read_pointer + 1'b1;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? POINTER_WIDTH'(0) : write_pointer + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n && push && !pop) begin
      queue_overflow: assert (count < COUNT_WIDTH'(DEPTH));
    end
    if (rst_n && pop) begin
      queue_underflow: assert (head_valid);
    end
  end

endmodule
