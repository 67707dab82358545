// ============================================================================
// are_tree_node.sv  Two-input compare-select node of the merge tree
// ============================================================================

module are_tree_node #(
  parameter int VALUE_WIDTH = 32,
  parameter int CREDITS     = 8
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [1:0]                  input_present,
  input  logic [1:0]                  head_valid,
  input  logic [1:0][31:0]            head_index,
  input  logic [1:0][VALUE_WIDTH-1:0] head_value,
  output logic [1:0]                  pop,
  input  logic                        credit,
  output logic                        sum_valid,
  output logic [31:0]                 sum_index,
  output logic [31:0]                 sum_value
);

  localparam int                      CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int                      PAD_WIDTH    = 32 - VALUE_WIDTH;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_LIMIT = CREDIT_WIDTH'(CREDITS);

  // ==========================================================================
  // Decision
  // ==========================================================================

  // An absent input shows the end marker for the whole round.
  logic [1:0] end_marker;
  logic [1:0] ready;

  assign end_marker[0] = !input_present[0] || (head_index[0] == 32'hFFFF_FFFF);
  assign end_marker[1] = !input_present[1] || (head_index[1] == 32'hFFFF_FFFF);
  assign ready[0]      = !input_present[0] || head_valid[0];
  assign ready[1]      = !input_present[1] || head_valid[1];

  logic       index_below;
  logic       index_equal;
  logic       both_end;
  logic [1:0] take;

  assign index_below = head_index[0] < head_index[1];
  assign index_equal = head_index[0] == head_index[1];
  assign both_end    = end_marker[0] && end_marker[1];
  assign take[0]     = !end_marker[0] && (end_marker[1] || index_below || index_equal);
  assign take[1]     = !end_marker[1] && (end_marker[0] || !index_below);

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    issue;

  assign issue  = (credits != CREDIT_WIDTH'(0)) && (input_present != 2'b00) && (ready == 2'b11);
  assign pop[0] = issue && (take[0] || (both_end && input_present[0]));
  assign pop[1] = issue && (take[1] || (both_end && input_present[1]));

  // ==========================================================================
  // Credits for the next level
  // ==========================================================================

  // A returned credit arrives late and selects between precomputed counts
  logic [CREDIT_WIDTH-1:0] credits_spent;
  logic [CREDIT_WIDTH-1:0] credits_returned;

  assign credits_spent    = issue ? credits - 1'b1 : credits;
  assign credits_returned = issue ? credits : credits + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_LIMIT;
    end else begin
      credits <= credit ? credits_returned : credits_spent;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_n && credit && !issue) begin
      credit_overflow: assert (credits < CREDIT_LIMIT);
    end
  end

  // ==========================================================================
  // Addition
  // ==========================================================================

  logic [31:0] pair_index;
  logic [31:0] a_operand;
  logic [31:0] b_operand;

  assign pair_index = both_end ? 32'hFFFF_FFFF : (take[0] ? head_index[0] : head_index[1]);
  assign a_operand  = 32'(head_value[0]) << PAD_WIDTH;
  assign b_operand  = 32'(head_value[1]) << PAD_WIDTH;

  are_fp32_add u_add (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .issue       (issue),
    .issue_index (pair_index),
    .a_value     (a_operand),
    .a_present   (take[0]),
    .b_value     (b_operand),
    .b_present   (take[1]),
    .sum_valid   (sum_valid),
    .sum_index   (sum_index),
    .sum_value   (sum_value)
  );

endmodule
