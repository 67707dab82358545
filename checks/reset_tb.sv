// ============================================================================
// reset_tb.sv  Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ps/1fs

module reset_tb;

  `include "top_ports.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime     CORE_PERIOD       = 937.5;
  localparam realtime     REG_PERIOD        = 5000.0;
  localparam realtime     REG_PHASE         = 1300.0;
  localparam realtime     RESET_LENGTH      = 3 * REG_PERIOD;
  localparam int          SETTLE_REG_CYCLES = 4;
  localparam int          STREAM_CREDITS    = 128;
  localparam logic [31:0] ID_VALUE          = 32'h41524501;

  int check_cycles = 400;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // reg_clk starts out of phase with core_clk, as the two are asynchronous
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  localparam int GROUPS = 5;

  logic        checking;
  logic        released;
  int          unknown_count;
  realtime     release_time;
  realtime     last_unknown;
  int          group_count   [GROUPS];
  logic [31:0] group_unknown [GROUPS];
  int          credit_count  [16];

  function automatic string group_name(input int group);
    case (group)
      0:       return "stream_credit";
      1:       return "mcast_valid";
      2:       return "reg_ack";
      3:       return "reg_rdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [31:0] unknown_bits(input logic [31:0] value);
    logic [31:0] bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      bits[bit_index] = (value[bit_index] !== 1'b0) && (value[bit_index] !== 1'b1);
    end
    return bits;
  endfunction

  task automatic check_group(input int group, input logic [31:0] value);
    logic [31:0] bits;
    bits = unknown_bits(value);
    if (bits != 0) begin
      last_unknown = $realtime;
      if (checking) begin
        unknown_count++;
        group_count[group]++;
        group_unknown[group] = bits;
        if (unknown_count <= 10) $display("%t  unknown %-14s %b", $realtime, group_name(group), value);
      end
    end
  endtask

  task automatic check_outputs;
    check_group(0, 32'(stream_credit));
    check_group(1, 32'(mcast_valid));
    check_group(2, 32'(reg_ack));
    check_group(3, reg_rdata);
    check_group(4, 32'(scan_out));
  endtask

  // Outputs change just after the rising edges, so both domains are sampled
  // on their falling edges.
  always @(negedge core_clk) if (released) check_outputs();
  always @(negedge reg_clk)  if (released) check_outputs();

  // Credits returned since reset
  always @(negedge core_clk) begin
    if (released) begin
      for (int stream = 0; stream < 16; stream++) begin
        if (stream_credit[stream] === 1'b1) credit_count[stream]++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int errors;

  task automatic read_id;
    logic [31:0] data;
    int          wait_cycles;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 10'h000;

    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 16) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("reg_ack did not rise within 16 reg_clk cycles of the ID read");
      errors++;
    end else if (data !== ID_VALUE) begin
      $display("ID read returned %h, expected %h", data, ID_VALUE);
      errors++;
    end

    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 8) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) begin
      $display("reg_ack did not fall within 8 reg_clk cycles of reg_req");
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("check_cycles=%d", check_cycles));
    checking      = 1'b0;
    released      = 1'b0;
    unknown_count = 0;
    errors        = 0;
    last_unknown  = 0;
    foreach (credit_count[stream]) credit_count[stream] = 0;
    foreach (group_count[group]) begin
      group_count[group]   = 0;
      group_unknown[group] = '0;
    end

    // Quiet inputs, both resets asserted from power-up
    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    stream_valid = '0;
    mcast_credit = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b0;
    scan_in      = '0;

    // Resets held for the specification's minimum
    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    reg_rst_n    = 1'b1;
    released     = 1'b1;
    release_time = $realtime;

    // Synchronizers and reset distribution settle
    repeat (SETTLE_REG_CYCLES) @(posedge reg_clk);
    checking = 1'b1;
    $display("checking from %t for %0d core cycles", $realtime, check_cycles);

    fork
      read_id();
      repeat (check_cycles) @(posedge core_clk);
    join
    checking = 1'b0;

    // Results
    foreach (credit_count[stream]) begin
      if (credit_count[stream] != STREAM_CREDITS) begin
        $display("stream %0d returned %0d credits after reset, expected %0d",
                 stream, credit_count[stream], STREAM_CREDITS);
        errors++;
      end
    end
    if (last_unknown > release_time) begin
      $display("outputs last unknown %0.1f ns after reset release", (last_unknown - release_time) / 1000.0);
    end else begin
      $display("outputs known from reset release on");
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (group_count[group] > 0) begin
        $display("unknown %-14s in %0d samples, last at bits %b", group_name(group), group_count[group],
                 group_unknown[group]);
      end
    end
    $display("unknown output samples: %0d", unknown_count);
    if (unknown_count == 0 && errors == 0) begin
      $display("RESET-SIM PASS");
    end else begin
      $display("RESET-SIM FAIL: %0d unknown samples, %0d other errors", unknown_count, errors);
    end
    $finish;
  end

endmodule
