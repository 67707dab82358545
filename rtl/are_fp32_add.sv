// ============================================================================
// are_fp32_add.sv  Three-stage FP32 adder with flush to zero
// ============================================================================

module are_fp32_add (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [31:0] issue_index,
  input  logic [31:0] a_value,
  input  logic        a_present,
  input  logic [31:0] b_value,
  input  logic        b_present,
  output logic        sum_valid,
  output logic [31:0] sum_index,
  output logic [31:0] sum_value
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage 1: classify, order by magnitude, align
  // ==========================================================================

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinity;
  logic        b_infinity;
  logic        a_nan;
  logic        b_nan;

  assign a_sign     = a_value[31];
  assign b_sign     = b_value[31];
  assign a_exponent = a_value[30:23];
  assign b_exponent = b_value[30:23];

  // A zero exponent is a zero here, since subnormal inputs are flushed
  assign a_zero     = a_exponent == 8'h00;
  assign b_zero     = b_exponent == 8'h00;
  assign a_infinity = (a_exponent == 8'hFF) && (a_value[22:0] == 23'd0);
  assign b_infinity = (b_exponent == 8'hFF) && (b_value[22:0] == 23'd0);
  assign a_nan      = (a_exponent == 8'hFF) && (a_value[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'hFF) && (b_value[22:0] != 23'd0);

  // Magnitude order
  logic        a_larger;
  logic [31:0] large_value;

  assign a_larger    = a_value[30:0] >= b_value[30:0];
  assign large_value = a_larger ? a_value : b_value;

  // Operands with different exponents are ordered by exponent alone, so the
  // alignment shift starts from a short compare and runs beside the full one.
  // Equal exponents need no shift and take the order of the full compare.
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        b_exponent_smaller;
  logic        exponents_equal;
  logic [7:0]  exponent_difference;
  logic [4:0]  shift;

  assign a_significand       = a_zero ? 24'd0 : {1'b1, a_value[22:0]};
  assign b_significand       = b_zero ? 24'd0 : {1'b1, b_value[22:0]};
  assign a_minus_b           = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a           = b_exponent - a_exponent;
  assign b_exponent_smaller  = !a_minus_b[8];
  assign exponents_equal     = a_exponent == b_exponent;
  assign exponent_difference = b_exponent_smaller ? a_minus_b[7:0] : b_minus_a;
  assign shift               = (exponent_difference[7:5] != 3'd0) ? 5'd31 : exponent_difference[4:0];

  // Alignment with guard and round bits, and a sticky bit formed from a mask
  // of the bits that the shift drops
  logic [23:0] shift_input;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic [26:0] aligned;

  assign shift_input = b_exponent_smaller ? b_significand : a_significand;
  assign shifted     = {shift_input, 2'b00} >> shift;

  for (genvar position = 0; position < 24; position++) begin : g_sticky_mask
    assign sticky_mask[position] = shift >= 5'(position + 3);
  end

  always_comb begin
    if (exponents_equal) begin
      aligned = {a_larger ? b_significand : a_significand, 3'b000};
    end else begin
      aligned = {shifted, (shift_input & sticky_mask) != 24'd0};
    end
  end

  // Results that skip the adder
  logic        both_present;
  logic        special;
  logic [31:0] special_value;
  logic [31:0] single_value;
  logic        bypass;
  logic [31:0] bypass_value;

  assign both_present = a_present && b_present;
  assign special      = a_nan || b_nan || a_infinity || b_infinity || (a_zero && b_zero);

  always_comb begin
    if (a_nan || b_nan || (a_infinity && b_infinity && (a_sign != b_sign))) begin
      special_value = CANONICAL_NAN;
    end else if (a_infinity) begin
      special_value = a_value;
    end else if (b_infinity) begin
      special_value = b_value;
    end else begin
      special_value = {a_sign && b_sign, 31'd0};
    end
  end

  // A lone operand passes unchanged, and no operand gives +0
  always_comb begin
    if (a_present) begin
      single_value = a_value;
    end else if (b_present) begin
      single_value = b_value;
    end else begin
      single_value = 32'd0;
    end
  end

  assign bypass       = !both_present || special;
  assign bypass_value = both_present ? special_value : single_value;

  // The bypass value rides in the large operand's field
  logic        stage1_valid;
  logic [31:0] stage1_index;
  logic [31:0] stage1_large;
  logic [26:0] stage1_aligned;
  logic        stage1_subtract;
  logic        stage1_bypass;
  logic        stage1_clock;

  are_clock_gate u_stage1_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_index    <= issue_index;
    stage1_large    <= bypass ? bypass_value : large_value;
    stage1_aligned  <= aligned;
    stage1_subtract <= a_sign != b_sign;
    stage1_bypass   <= bypass;
  end

  // ==========================================================================
  // Stage 2: add or subtract
  // ==========================================================================

  logic [27:0] large_significand;
  logic [27:0] sum;

  assign large_significand = {2'b01, stage1_large[22:0], 3'b000};
  assign sum               = stage1_subtract ? large_significand - {1'b0, stage1_aligned}
                                             : large_significand + {1'b0, stage1_aligned};

  logic        stage2_valid;
  logic [31:0] stage2_index;
  logic [31:0] stage2_large;
  logic [27:0] stage2_sum;
  logic        stage2_bypass;
  logic        stage2_clock;

  are_clock_gate u_stage2_gate (
    .clk       (core_clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_index  <= stage1_index;
    stage2_large  <= stage1_large;
    stage2_sum    <= sum;
    stage2_bypass <= stage1_bypass;
  end

  // ==========================================================================
  // Stage 3: normalize, round to nearest even, pack
  // ==========================================================================

  // A sum whose leading one is at bit 27, 26 or 25 needs at most a one-bit
  // shift before rounding. A sum with more leading zeros comes from the
  // cancellation of operands at most one exponent apart, so it is exact and
  // needs only the long shift. Both cases are formed side by side to keep
  // the rounding carry off the end of the long shift.
  logic        result_sign;
  logic [7:0]  large_exponent;
  logic        shift_right;
  logic        shift_none;
  logic        short_shift;

  assign result_sign    = stage2_large[31];
  assign large_exponent = stage2_large[30:23];
  assign shift_right    = stage2_sum[27];
  assign shift_none     = stage2_sum[27:26] == 2'b01;
  assign short_shift    = stage2_sum[27:25] != 3'b000;

  // Rounded case, with a signed exponent. The fraction of each of the three
  // alignments is incremented before the leading bits select one.
  logic [23:0] right_up;
  logic [23:0] none_up;
  logic [23:0] left_up;

  assign right_up = {1'b0, stage2_sum[26:4]} + 24'd1;
  assign none_up  = {1'b0, stage2_sum[25:3]} + 24'd1;
  assign left_up  = {1'b0, stage2_sum[24:2]} + 24'd1;

  logic [22:0] round_fraction;
  logic [23:0] fraction_up;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        round_carry;
  logic [9:0]  round_exponent;
  logic [9:0]  round_exponent_up;
  logic [7:0]  final_exponent;
  logic [31:0] round_result;

  always_comb begin
    if (shift_right) begin
      round_fraction = stage2_sum[26:4];
      fraction_up    = right_up;
      guard          = stage2_sum[3];
      sticky         = stage2_sum[2:0] != 3'd0;
      round_exponent = {2'b00, large_exponent} + 10'd1;
    end else if (shift_none) begin
      round_fraction = stage2_sum[25:3];
      fraction_up    = none_up;
      guard          = stage2_sum[2];
      sticky         = stage2_sum[1:0] != 2'd0;
      round_exponent = {2'b00, large_exponent};
    end else begin
      round_fraction = stage2_sum[24:2];
      fraction_up    = left_up;
      guard          = stage2_sum[1];
      sticky         = stage2_sum[0];
      round_exponent = {2'b00, large_exponent} - 10'd1;
    end
  end

  // Range checks for both exponents, selected by the late rounding carry
  logic        overflow_up;
  logic        overflow_kept;
  logic        underflow_up;
  logic        underflow_kept;
  logic        overflow;
  logic        underflow;

  assign round_up          = guard && (sticky || round_fraction[0]);
  assign round_carry       = round_up && fraction_up[23];
  assign round_exponent_up = round_exponent + 10'd1;
  assign final_exponent    = round_carry ? round_exponent_up[7:0] : round_exponent[7:0];
  assign overflow_up       = !round_exponent_up[9] && (round_exponent_up[8:0] >= 9'd255);
  assign overflow_kept     = !round_exponent[9] && (round_exponent[8:0] >= 9'd255);
  assign underflow_up      = round_exponent_up[9] || (round_exponent_up == 10'd0);
  assign underflow_kept    = round_exponent[9] || (round_exponent == 10'd0);
  assign overflow          = round_carry ? overflow_up : overflow_kept;
  assign underflow         = round_carry ? underflow_up : underflow_kept;

  always_comb begin
    if (overflow) begin
      round_result = {result_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      round_result = {result_sign, 31'd0};
    end else if (round_up) begin
      round_result = {result_sign, final_exponent, fraction_up[22:0]};
    end else begin
      round_result = {result_sign, final_exponent, round_fraction};
    end
  end

  // Exact case, with a signed exponent for the flush to zero
  logic [4:0]  leading_zeros;
  logic [22:0] exact_fraction;
  logic [9:0]  exact_exponent;
  logic        exact_underflow;
  logic [31:0] exact_result;

  always_comb begin
    leading_zeros = 5'd0;
    for (int position = 0; position < 28; position++) begin
      if (stage2_sum[position]) begin
        leading_zeros = 5'(27 - position);
      end
    end
  end

  assign exact_fraction  = 23'((stage2_sum << leading_zeros) >> 4);
  assign exact_exponent  = {2'b00, large_exponent} + 10'd1 - {5'd0, leading_zeros};
  assign exact_underflow = exact_exponent[9] || (exact_exponent == 10'd0);
  assign exact_result    = exact_underflow ? {result_sign, 31'd0} : {result_sign, exact_exponent[7:0], exact_fraction};

  logic [31:0] result;

  always_comb begin
    if (stage2_bypass) begin
      result = stage2_large;
    end else if (stage2_sum == 28'd0) begin
      result = 32'd0;
    end else if (short_shift) begin
      result = round_result;
    end else begin
      result = exact_result;
    end
  end

  logic        stage3_clock;

  are_clock_gate u_stage3_gate (
    .clk       (core_clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    sum_index <= stage2_index;
    sum_value <= result;
  end

endmodule
