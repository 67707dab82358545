// ============================================================================
// are_register_block.sv  Core-side register map and read pipeline
// ============================================================================

module are_register_block (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [15:0] access_wdata,
  output logic [31:0] read_word,
  input  logic [15:0] event_accept,
  input  logic [15:0] event_window,
  input  logic [15:0] event_full,
  input  logic [15:0] event_order,
  input  logic        round_active,
  input  logic [7:0]  round_number,
  input  logic [15:0] round_enable,
  input  logic [31:0] mcast_outstanding,
  input  logic [63:0] mcast_next_tag,
  output logic [15:0] stream_enable,
  output logic [3:0]  mcast_enable,
  output logic [31:0] mcast_limit
);

  localparam logic [31:0] IDENTIFIER = 32'h4152_4501;

  localparam logic [1:0] CONTROL_PAGE = 2'd0;
  localparam logic [1:0] COUNT_PAGE   = 2'd1;
  localparam logic [1:0] ERROR_PAGE   = 2'd2;
  localparam logic [1:0] SUMMARY_PAGE = 2'd3;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       in_map;
  logic [1:0] page;
  logic [3:0] word;
  logic       write_access;
  logic       read_access;

  assign in_map       = (access_address[9:6] == 4'd0);
  assign page         = access_address[5:4];
  assign word         = access_address[3:0];
  assign write_access = access_valid & access_write & in_map;
  assign read_access  = access_valid & ~access_write & in_map;

  logic       stream_enable_write;
  logic       mcast_enable_write;
  logic [3:0] limit_write;

  assign stream_enable_write = write_access & (page == CONTROL_PAGE) & (word == 4'h1);
  assign mcast_enable_write  = write_access & (page == CONTROL_PAGE) & (word == 4'h3);

  for (genvar n = 0; n < 4; n++) begin : limit_decode
    assign limit_write[n] = write_access & (page == CONTROL_PAGE) & (word == 4'(4 + n));
  end

  logic [15:0] count_clear;
  logic [15:0] error_clear;

  for (genvar s = 0; s < 16; s++) begin : stream_decode
    assign count_clear[s] = write_access & (page == COUNT_PAGE) & (word == 4'(s));
    assign error_clear[s] = write_access & (page == ERROR_PAGE) & (word == 4'(s));
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic stream_enable_load;
  logic stream_enable_clock;

  assign stream_enable_load = stream_enable_write | ~core_reset_n;

  are_clock_gate u_stream_enable_gate (
    .clk       (core_clk),
    .enable    (stream_enable_load),
    .scan_en   (scan_en),
    .gated_clk (stream_enable_clock)
  );

  always_ff @(posedge stream_enable_clock) begin
    if (!core_reset_n) begin
      stream_enable <= 16'd0;
    end else begin
      stream_enable <= access_wdata[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      mcast_enable <= 4'hF;
    end else if (mcast_enable_write) begin
      mcast_enable <= access_wdata[3:0];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : limit_register
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        mcast_limit[8*n +: 8] <= 8'd8;
      end else if (limit_write[n]) begin
        mcast_limit[8*n +: 8] <= access_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Stream table
  // ==========================================================================

  logic [511:0] stream_count;
  logic [47:0]  stream_error;
  logic [15:0]  error_summary;

  are_stream_table u_stream_table (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .event_accept     (event_accept),
    .event_window     (event_window),
    .event_full       (event_full),
    .event_order      (event_order),
    .count_clear      (count_clear),
    .error_clear      (error_clear),
    .error_clear_mask (access_wdata[2:0]),
    .stream_count     (stream_count),
    .stream_error     (stream_error)
  );

  for (genvar s = 0; s < 16; s++) begin : summary
    assign error_summary[s] = |stream_error[3*s +: 3];
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // The first stage samples every register in the access cycle, and the
  // second joins the two halves into the word that the register port holds.
  logic [31:0] count_select;
  logic [31:0] other_select;
  logic [31:0] count_word;
  logic [31:0] other_word;
  logic        read_clock;
  logic [1:0]  port;

  assign port = word[1:0];

  always_comb begin
    count_select = 32'd0;
    if (read_access && page == COUNT_PAGE) begin
      count_select = stream_count[32*word +: 32];
    end
  end

  always_comb begin
    other_select = 32'd0;
    if (read_access) begin
      case (page)
        CONTROL_PAGE: begin
          case (word)
            4'h0:    other_select = IDENTIFIER;
            4'h1:    other_select = {16'd0, stream_enable};
            4'h2:    other_select = {round_enable, round_number, 7'd0, round_active};
            4'h3:    other_select = {28'd0, mcast_enable};
            4'h4,
            4'h5,
            4'h6,
            4'h7:    other_select = {24'd0, mcast_limit[8*port +: 8]};
            4'h8,
            4'h9,
            4'hA,
            4'hB:    other_select = {mcast_next_tag[16*port +: 16], 8'd0, mcast_outstanding[8*port +: 8]};
            default: other_select = 32'd0;
          endcase
        end
        ERROR_PAGE: begin
          other_select = {29'd0, stream_error[3*word +: 3]};
        end
        SUMMARY_PAGE: begin
          if (word == 4'h0) begin
            other_select = {16'd0, error_summary};
          end
        end
        default: other_select = 32'd0;
      endcase
    end
  end

  are_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    count_word <= count_select;
    other_word <= other_select;
  end

  assign read_word = count_word | other_word;

endmodule
