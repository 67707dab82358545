// ============================================================================
// are_lane.sv  Merge lane of four streams
// ============================================================================

module are_lane #(
  parameter int HEAD_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   in_valid,
  input  logic [255:0] in_flit,
  output logic [3:0]   in_credit,
  input  logic         round_start,
  input  logic [3:0]   round_enable,
  output logic         out_valid,
  output logic [31:0]  out_index,
  output logic [31:0]  out_value,
  input  logic         out_credit,
  output logic [3:0]   event_accept,
  output logic [3:0]   event_window,
  output logic [3:0]   event_full,
  output logic [3:0]   event_order
);

  localparam int LEVEL2_DEPTH   = 6;
  localparam int OUTPUT_CREDITS = 9;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         rst_n;
  logic [3:0]   flit_valid;
  logic         round_start_pulse;
  logic [3:0]   round_enable_level;
  logic         output_credit;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flit_valid        <= 4'd0;
      round_start_pulse <= 1'b0;
      output_credit     <= 1'b0;
    end else begin
      flit_valid        <= in_valid;
      round_start_pulse <= round_start;
      output_credit     <= out_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    round_enable_level <= round_enable;
  end

  // Inputs present in the round
  logic [3:0] present;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      present <= 4'd0;
    end else if (round_start_pulse) begin
      present <= round_enable_level;
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic [3:0]       head_push;
  logic [3:0][47:0] head_push_data;
  logic [3:0]       head_valid;
  logic [3:0][47:0] head_data;
  logic [3:0]       head_pop;
  logic [3:0]       read_data_valid;

  for (genvar input_number = 0; input_number < 4; input_number++) begin : g_input
    logic [63:0] flit;
    logic [15:0] expected_tag;
    logic        expected_valid;
    logic        expected_end;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    // Port register, loaded in every cycle to keep the port free of clock gates
    always_ff @(posedge core_clk) begin
      flit <= in_flit[64*input_number +: 64];
    end

    are_lane_ingress u_ingress (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .flit_valid     (flit_valid[input_number]),
      .flit           (flit),
      .expected_tag   (expected_tag),
      .read_enable    (read_enable),
      .expected_valid (expected_valid),
      .expected_end   (expected_end),
      .write_enable   (write_enable),
      .write_address  (write_address),
      .write_data     (write_data),
      .credit         (in_credit[input_number]),
      .event_accept   (event_accept[input_number]),
      .event_window   (event_window[input_number]),
      .event_full     (event_full[input_number])
    );

    are_sram_2p_128x64 u_buffer (
      .clk           (core_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    are_lane_reader #(
      .HEAD_DEPTH (HEAD_DEPTH)
    ) u_reader (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .round_start     (round_start_pulse),
      .present         (present[input_number]),
      .expected_valid  (expected_valid),
      .expected_end    (expected_end),
      .expected_tag    (expected_tag),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .read_data       (read_data),
      .read_data_valid (read_data_valid[input_number]),
      .pop             (head_pop[input_number]),
      .push            (head_push[input_number]),
      .push_data       (head_push_data[input_number]),
      .event_order     (event_order[input_number])
    );

    are_node_queue #(
      .DEPTH (HEAD_DEPTH),
      .WIDTH (48)
    ) u_head (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (head_push[input_number]),
      .push_data  (head_push_data[input_number]),
      .pop        (head_pop[input_number]),
      .head_valid (head_valid[input_number]),
      .head_data  (head_data[input_number])
    );

    // Each read returns its credit on the SRAM read edge
    always_ff @(posedge core_clk) begin
      if (rst_n && read_data_valid[input_number]) begin
        read_returns_credit: assert (in_credit[input_number]);
      end
    end
  end

  // ==========================================================================
  // Level 1: (N0, N1) and (S0, S1)
  // ==========================================================================

  logic [1:0]       level1_valid;
  logic [1:0][31:0] level1_index;
  logic [1:0][31:0] level1_value;
  logic [1:0]       level2_pop;

  for (genvar node = 0; node < 2; node++) begin : g_level1
    are_tree_node #(
      .VALUE_WIDTH (16),
      .CREDITS     (LEVEL2_DEPTH)
    ) u_node (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .input_present (present[2*node +: 2]),
      .head_valid    (head_valid[2*node +: 2]),
      .head_index    ({head_data[2*node+1][47:16], head_data[2*node][47:16]}),
      .head_value    ({head_data[2*node+1][15:0], head_data[2*node][15:0]}),
      .pop           (head_pop[2*node +: 2]),
      .credit        (level2_pop[node]),
      .sum_valid     (level1_valid[node]),
      .sum_index     (level1_index[node]),
      .sum_value     (level1_value[node])
    );
  end

  // ==========================================================================
  // Level 2 and output
  // ==========================================================================

  logic [1:0]       level2_present;
  logic [1:0]       level2_valid;
  logic [1:0][63:0] level2_data;

  assign level2_present[0] = present[1:0] != 2'b00;
  assign level2_present[1] = present[3:2] != 2'b00;

  for (genvar node = 0; node < 2; node++) begin : g_level2_queue
    are_node_queue #(
      .DEPTH (LEVEL2_DEPTH),
      .WIDTH (64)
    ) u_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (level1_valid[node]),
      .push_data  ({level1_index[node], level1_value[node]}),
      .pop        (level2_pop[node]),
      .head_valid (level2_valid[node]),
      .head_data  (level2_data[node])
    );
  end

  // Output registers are the last adder stage
  are_tree_node #(
    .VALUE_WIDTH (32),
    .CREDITS     (OUTPUT_CREDITS)
  ) u_level2 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .input_present (level2_present),
    .head_valid    (level2_valid),
    .head_index    ({level2_data[1][63:32], level2_data[0][63:32]}),
    .head_value    ({level2_data[1][31:0], level2_data[0][31:0]}),
    .pop           (level2_pop),
    .credit        (output_credit),
    .sum_valid     (out_valid),
    .sum_index     (out_index),
    .sum_value     (out_value)
  );

endmodule
