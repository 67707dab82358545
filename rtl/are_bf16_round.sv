// ============================================================================
// are_bf16_round.sv  FP32 to BF16 rounding, nearest even
// ============================================================================

module are_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        sign;
  logic        exponent_zero;
  logic        exponent_ones;
  logic        fraction_nonzero;
  logic        sticky;
  logic        round_up;
  logic [14:0] magnitude;

  // Field decode
  assign sign             = value[31];
  assign exponent_zero    = (value[30:23] == 8'h00);
  assign exponent_ones    = (value[30:23] == 8'hFF);
  assign fraction_nonzero = (value[22:0] != 23'd0);

  // Round to nearest even
  assign sticky   = (value[14:0] != 15'd0);
  assign round_up = value[15] & (value[16] | sticky);

  // A carry out of the fraction moves into the exponent, and from 0x7F7F
  // upwards it gives infinity, so overflow needs no case of its own.
  assign magnitude = value[30:16] + {14'd0, round_up};

  // Specials
  always_comb begin
    if (exponent_ones && fraction_nonzero) begin
      rounded = 16'h7FC0;
    end else if (exponent_zero) begin
      rounded = {sign, 15'd0};
    end else begin
      rounded = {sign, magnitude};
    end
  end

endmodule
