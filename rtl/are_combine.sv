// ============================================================================
// are_combine.sv  Merge of four lanes, packing and staging
// ============================================================================

module are_combine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_index,
  input  logic [127:0] lane_value,
  output logic [3:0]   lane_credit,
  input  logic         round_start,
  input  logic [3:0]   round_enable,
  output logic         round_done,
  input  logic [3:0]   port_enable,
  output logic [3:0]   flit_valid,
  output logic [111:0] flit_body,
  input  logic [3:0]   flit_credit
);

  localparam int LANE_DEPTH    = 9;
  localparam int ROOT_DEPTH    = 6;
  localparam int STAGE_CREDITS = 16;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       rst_n;
  logic [3:0] pair_valid;
  logic       round_start_pulse;
  logic [3:0] round_enable_level;
  logic [3:0] port_enable_level;
  logic [3:0] port_credit;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_valid        <= 4'd0;
      round_start_pulse <= 1'b0;
      port_credit       <= 4'd0;
    end else begin
      pair_valid        <= lane_valid;
      round_start_pulse <= round_start;
      port_credit       <= flit_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    round_enable_level <= round_enable;
    port_enable_level  <= port_enable;
  end

  // Lanes present in the round
  logic [3:0] present;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      present <= 4'd0;
    end else if (round_start_pulse) begin
      present <= round_enable_level;
    end
  end

  // ==========================================================================
  // Lane queues and level 1: (lane 0, lane 1) and (lane 2, lane 3)
  // ==========================================================================

  logic [3:0]       lane_head_valid;
  logic [3:0][63:0] lane_head_data;
  logic [3:0]       lane_pop;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] pair;

    // Port register, loaded in every cycle to keep the port free of clock gates
    always_ff @(posedge core_clk) begin
      pair <= {lane_index[32*lane +: 32], lane_value[32*lane +: 32]};
    end

    are_node_queue #(
      .DEPTH (LANE_DEPTH),
      .WIDTH (64)
    ) u_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (pair_valid[lane]),
      .push_data  (pair),
      .pop        (lane_pop[lane]),
      .head_valid (lane_head_valid[lane]),
      .head_data  (lane_head_data[lane])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_credit <= 4'd0;
    end else begin
      lane_credit <= lane_pop;
    end
  end

  logic [1:0]       level1_valid;
  logic [1:0][31:0] level1_index;
  logic [1:0][31:0] level1_value;
  logic [1:0]       root_pop;

  for (genvar node = 0; node < 2; node++) begin : g_level1
    are_tree_node #(
      .VALUE_WIDTH (32),
      .CREDITS     (ROOT_DEPTH)
    ) u_node (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .input_present (present[2*node +: 2]),
      .head_valid    (lane_head_valid[2*node +: 2]),
      .head_index    ({lane_head_data[2*node+1][63:32], lane_head_data[2*node][63:32]}),
      .head_value    ({lane_head_data[2*node+1][31:0], lane_head_data[2*node][31:0]}),
      .pop           (lane_pop[2*node +: 2]),
      .credit        (root_pop[node]),
      .sum_valid     (level1_valid[node]),
      .sum_index     (level1_index[node]),
      .sum_value     (level1_value[node])
    );
  end

  // ==========================================================================
  // Root
  // ==========================================================================

  logic [1:0]       root_present;
  logic [1:0]       root_valid;
  logic [1:0][63:0] root_data;

  assign root_present[0] = present[1:0] != 2'b00;
  assign root_present[1] = present[3:2] != 2'b00;

  for (genvar node = 0; node < 2; node++) begin : g_root_queue
    are_node_queue #(
      .DEPTH (ROOT_DEPTH),
      .WIDTH (64)
    ) u_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (level1_valid[node]),
      .push_data  ({level1_index[node], level1_value[node]}),
      .pop        (root_pop[node]),
      .head_valid (root_valid[node]),
      .head_data  (root_data[node])
    );
  end

  logic        stage_pair_valid;
  logic [31:0] stage_pair_index;
  logic [31:0] stage_pair_value;
  logic        stage_pair_credit;

  are_tree_node #(
    .VALUE_WIDTH (32),
    .CREDITS     (STAGE_CREDITS)
  ) u_root (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .input_present (root_present),
    .head_valid    (root_valid),
    .head_index    ({root_data[1][63:32], root_data[0][63:32]}),
    .head_value    ({root_data[1][31:0], root_data[0][31:0]}),
    .pop           (root_pop),
    .credit        (stage_pair_credit),
    .sum_valid     (stage_pair_valid),
    .sum_index     (stage_pair_index),
    .sum_value     (stage_pair_value)
  );

  // ==========================================================================
  // Packing and staging
  // ==========================================================================

  are_stage u_stage (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pair_valid   (stage_pair_valid),
    .pair_index   (stage_pair_index),
    .pair_value   (stage_pair_value),
    .pair_credit  (stage_pair_credit),
    .round_start  (round_start_pulse),
    .round_done   (round_done),
    .port_enable  (port_enable_level),
    .flit_valid   (flit_valid),
    .flit_body    (flit_body),
    .flit_credit  (port_credit)
  );

endmodule
