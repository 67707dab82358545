// ============================================================================
// scan_tb.sv  Scan shift flush through every chain of are_top
// ============================================================================

`timescale 1ps/1fs

module scan_tb;

  `include "top_ports.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime SHIFT_PERIOD = 10000.0;
  localparam realtime REG_PHASE    = 2500.0;
  localparam int      CHAINS       = 24;
  localparam int      REG_CHAIN    = 0;
  localparam int      MAX_CYCLES   = 4096;
  localparam int      MATCH_WINDOW = 128;

  // Length and inversion of each chain as traced in the netlists
  string chain_file = "chains.txt";
  int    expected_length   [CHAINS];
  int    expected_inverted [CHAINS];
  int    shift_cycles;

  logic [MAX_CYCLES-1:0] applied  [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  // ==========================================================================
  // Clocks, both at the shift period
  // ==========================================================================

  logic running = 1'b0;

  initial begin
    core_clk = 1'b0;
    wait (running);
    forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    wait (running);
    #(REG_PHASE);
    forever #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain's scan_in changes on the falling edge of its own clock, where
  // its scan_out is sampled first. After k rising edges, observed[k] holds
  // what a chain of length L shifted in at cycle k - L.
  int core_cycle;
  int reg_cycle;

  always @(negedge core_clk) begin
    if (running && core_cycle < shift_cycles) begin
      core_cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != REG_CHAIN) begin
          observed[chain][core_cycle] = scan_out[chain];
          scan_in[chain] = applied[chain][core_cycle];
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (running && reg_cycle < shift_cycles) begin
      reg_cycle++;
      observed[REG_CHAIN][reg_cycle] = scan_out[REG_CHAIN];
      scan_in[REG_CHAIN] = applied[REG_CHAIN][reg_cycle];
    end
  end

  // ==========================================================================
  // Pattern and analysis
  // ==========================================================================

  // A 32-bit LFSR per chain, seeded by the chain number
  task automatic make_pattern(input int chain);
    logic [31:0] state;
    state = 32'hACE1_0000 ^ (chain + 1);
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      applied[chain][cycle] = state[0];
      state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
    end
  endtask

  // Smallest latency at which scan_out repeats scan_in to the end of the run
  task automatic measure(input int chain, output int latency, output int inverted);
    latency  = -1;
    inverted = -1;
    for (int delay = 0; delay + MATCH_WINDOW <= shift_cycles && latency < 0; delay++) begin
      logic flip;
      bit   match;
      if ((observed[chain][delay] !== 1'b0) && (observed[chain][delay] !== 1'b1)) continue;
      flip  = observed[chain][delay] ^ applied[chain][0];
      match = 1'b1;
      for (int cycle = delay; cycle <= shift_cycles && match; cycle++) begin
        if (observed[chain][cycle] !== (applied[chain][cycle - delay] ^ flip)) match = 1'b0;
      end
      if (match) begin
        latency  = delay;
        inverted = flip;
      end
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int file;
    int index;
    int length;
    int inverted;
    int longest;
    int failures;

    // Chain table
    void'($value$plusargs("chains=%s", chain_file));
    foreach (expected_length[chain]) expected_length[chain] = -1;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN-SIM FAIL: cannot read %s", chain_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        expected_length[index]   = length;
        expected_inverted[index] = inverted;
      end
    end
    $fclose(file);
    longest = 0;
    foreach (expected_length[chain]) begin
      if (expected_length[chain] > longest) longest = expected_length[chain];
    end
    shift_cycles = longest + MATCH_WINDOW;
    if (longest == 0 || shift_cycles >= MAX_CYCLES) shift_cycles = MAX_CYCLES - 1;

    // Shift mode from power-up, resets released
    core_rst_n   = 1'b1;
    reg_rst_n    = 1'b1;
    stream_valid = '0;
    mcast_credit = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    scan_en      = 1'b1;
    core_cycle   = 0;
    reg_cycle    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
      observed[chain] = 'x;
      scan_in[chain]  = applied[chain][0];
    end
    $display("shifting %0d cycles", shift_cycles);
    running = 1'b1;
    wait (core_cycle == shift_cycles && reg_cycle == shift_cycles);
    running = 1'b0;

    // Results
    failures = 0;
    $display("chain  traced  measured  inverted  measured");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inverted);
      if (length != expected_length[chain] || inverted != expected_inverted[chain] || length < 0) begin
        failures++;
        $display("%5d  %6d  %8d  %8d  %8d  FAIL", chain, expected_length[chain], length,
                 expected_inverted[chain], inverted);
      end else begin
        $display("%5d  %6d  %8d  %8d  %8d", chain, expected_length[chain], length,
                 expected_inverted[chain], inverted);
      end
    end
    if (failures == 0) begin
      $display("SCAN-SIM PASS");
    end else begin
      $display("SCAN-SIM FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
