// ============================================================================
// are_tb.sv  Self-checking top-level testbench of Daruma-ARE
// ============================================================================

module are_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [31:0] END_INDEX = 32'hFFFF_FFFF;
  localparam logic [31:0] NAN32     = 32'h7FC0_0000;
  localparam logic [15:0] NAN16     = 16'h7FC0;
  localparam int          CREDITS   = 128;
  localparam int          NEVER     = 32'h7FFF_FFFF;

  // Register map
  localparam logic [9:0]  ADDR_ID            = 10'h000;
  localparam logic [9:0]  ADDR_STREAM_ENABLE = 10'h001;
  localparam logic [9:0]  ADDR_ROUND_STATUS  = 10'h002;
  localparam logic [9:0]  ADDR_MCAST_ENABLE  = 10'h003;
  localparam logic [9:0]  ADDR_MCAST_LIMIT   = 10'h004;
  localparam logic [9:0]  ADDR_MCAST_STATUS  = 10'h008;
  localparam logic [9:0]  ADDR_STREAM_COUNT  = 10'h010;
  localparam logic [9:0]  ADDR_STREAM_ERROR  = 10'h020;
  localparam logic [9:0]  ADDR_ERROR_SUMMARY = 10'h030;
  localparam logic [31:0] ID_VALUE           = 32'h4152_4501;

  localparam logic [2:0]  ERROR_WINDOW = 3'b001;
  localparam logic [2:0]  ERROR_FULL   = 3'b010;
  localparam logic [2:0]  ERROR_ORDER  = 3'b100;

  // Actions inside a held round
  localparam int ACTION_NONE          = 0;
  localparam int ACTION_ENABLE_PORT2  = 1;
  localparam int ACTION_BOUNCE_PORT1  = 2;
  localparam int ACTION_PAUSE_PORT1   = 3;

  typedef logic [63:0] pair_queue_t [$];

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    core_period_ns = 0.9375;
  logic   core_clk       = 1'b0;
  logic   reg_clk        = 1'b0;
  logic   core_rst_n     = 1'b0;
  logic   reg_rst_n      = 1'b0;
  logic   link_rst_n     = 1'b0;
  longint cycle          = 0;
  int     core_low_cycles = 0;
  int     reg_low_edges   = 0;
  int     reg_high_edges  = 0;
  real    core_fall_time  = 0.0;
  real    core_rise_time  = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9375;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Register clock runs at an offset so that its edges drift across the core's
  initial begin
    #1.7;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // The functional mode holds scan_en at 0, and the scan inputs must then
  // reach no state: they change at random on every falling core clock edge
  // of every run, netlists included, so that any path from them shows as a
  // wrong result. Their own seed leaves the stimulus's random sequence as
  // it was.
  always @(negedge core_clk) begin
    scan_in <= 24'($random(scan_seed));
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;
  end

  always @(posedge reg_clk) begin
    reg_low_edges  <= reg_rst_n ? 0 : reg_low_edges + 1;
    reg_high_edges <= reg_rst_n ? reg_high_edges + 1 : 0;
  end

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         stream_valid  [16];
  logic [63:0]  stream_flit   [16];
  logic         stream_credit [16];
  logic         mcast_valid   [4];
  logic [127:0] mcast_flit    [4];
  logic         mcast_credit  [4];
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr  = 10'h0;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic [23:0]  scan_in   = 24'h0;
  logic [23:0]  scan_out;
  integer       scan_seed = 24;

  are_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stream00_valid  (stream_valid[0]),
    .stream00_flit   (stream_flit[0]),
    .stream00_credit (stream_credit[0]),
    .stream01_valid  (stream_valid[1]),
    .stream01_flit   (stream_flit[1]),
    .stream01_credit (stream_credit[1]),
    .stream02_valid  (stream_valid[2]),
    .stream02_flit   (stream_flit[2]),
    .stream02_credit (stream_credit[2]),
    .stream03_valid  (stream_valid[3]),
    .stream03_flit   (stream_flit[3]),
    .stream03_credit (stream_credit[3]),
    .stream04_valid  (stream_valid[4]),
    .stream04_flit   (stream_flit[4]),
    .stream04_credit (stream_credit[4]),
    .stream05_valid  (stream_valid[5]),
    .stream05_flit   (stream_flit[5]),
    .stream05_credit (stream_credit[5]),
    .stream06_valid  (stream_valid[6]),
    .stream06_flit   (stream_flit[6]),
    .stream06_credit (stream_credit[6]),
    .stream07_valid  (stream_valid[7]),
    .stream07_flit   (stream_flit[7]),
    .stream07_credit (stream_credit[7]),
    .stream08_valid  (stream_valid[8]),
    .stream08_flit   (stream_flit[8]),
    .stream08_credit (stream_credit[8]),
    .stream09_valid  (stream_valid[9]),
    .stream09_flit   (stream_flit[9]),
    .stream09_credit (stream_credit[9]),
    .stream10_valid  (stream_valid[10]),
    .stream10_flit   (stream_flit[10]),
    .stream10_credit (stream_credit[10]),
    .stream11_valid  (stream_valid[11]),
    .stream11_flit   (stream_flit[11]),
    .stream11_credit (stream_credit[11]),
    .stream12_valid  (stream_valid[12]),
    .stream12_flit   (stream_flit[12]),
    .stream12_credit (stream_credit[12]),
    .stream13_valid  (stream_valid[13]),
    .stream13_flit   (stream_flit[13]),
    .stream13_credit (stream_credit[13]),
    .stream14_valid  (stream_valid[14]),
    .stream14_flit   (stream_flit[14]),
    .stream14_credit (stream_credit[14]),
    .stream15_valid  (stream_valid[15]),
    .stream15_flit   (stream_flit[15]),
    .stream15_credit (stream_credit[15]),
    .mcast0_valid  (mcast_valid[0]),
    .mcast0_flit   (mcast_flit[0]),
    .mcast0_credit (mcast_credit[0]),
    .mcast1_valid  (mcast_valid[1]),
    .mcast1_flit   (mcast_flit[1]),
    .mcast1_credit (mcast_credit[1]),
    .mcast2_valid  (mcast_valid[2]),
    .mcast2_flit   (mcast_flit[2]),
    .mcast2_credit (mcast_credit[2]),
    .mcast3_valid  (mcast_valid[3]),
    .mcast3_flit   (mcast_flit[3]),
    .mcast3_credit (mcast_credit[3]),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // Floating point
  // ==========================================================================

  // BF16 at the ingress: subnormal to signed zero, NaN to the canonical NaN
  function automatic logic [15:0] bf16_ingress(logic [15:0] value);
    /*verilator no_inline_task*/
    if (value[14:7] == 8'hFF && value[6:0] != 0)
      return NAN16;
    if (value[14:7] == 8'h00 && value[6:0] != 0)
      return {value[15], 15'h0};
    return value;
  endfunction

  // FP32 addition with flush to zero and the canonical NaN
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic        nan_a, nan_b, inf_a, inf_b, zero_a, zero_b;
    logic [31:0] larger, smaller;
    logic [57:0] larger_sig, smaller_sig, lost_mask, sum;
    logic [24:0] kept;
    logic        round_bit, sticky;
    int          distance, lead, shift, field;

    nan_a  = a[30:23] == 8'hFF && a[22:0] != 0;
    nan_b  = b[30:23] == 8'hFF && b[22:0] != 0;
    inf_a  = a[30:23] == 8'hFF && a[22:0] == 0;
    inf_b  = b[30:23] == 8'hFF && b[22:0] == 0;
    zero_a = a[30:23] == 8'h00;
    zero_b = b[30:23] == 8'h00;

    if (nan_a || nan_b)
      return NAN32;
    if (inf_a && inf_b)
      return (a[31] == b[31]) ? {a[31], 8'hFF, 23'h0} : NAN32;
    if (inf_a)
      return {a[31], 8'hFF, 23'h0};
    if (inf_b)
      return {b[31], 8'hFF, 23'h0};
    if (zero_a && zero_b)
      return {a[31] & b[31], 31'h0};
    if (zero_a)
      return b;
    if (zero_b)
      return a;

    // Align the smaller magnitude below the larger, 32 guard bits and a sticky bit
    if (a[30:0] >= b[30:0]) begin
      larger   = a;
      smaller = b;
    end else begin
      larger   = b;
      smaller = a;
    end
    distance  = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_sig   = {2'b00, 1'b1, larger[22:0], 32'h0};
    smaller_sig = {2'b00, 1'b1, smaller[22:0], 32'h0};
    if (distance > 57) begin
      smaller_sig = 58'd1;
    end else begin
      lost_mask = (58'd1 << distance) - 58'd1;
      sticky    = (smaller_sig & lost_mask) != 0;
      smaller_sig = (smaller_sig >> distance) | {57'h0, sticky};
    end

    sum = (larger[31] == smaller[31]) ? larger_sig + smaller_sig : larger_sig - smaller_sig;
    if (sum == 0)
      return 32'h0000_0000;

    // Normalize and round to nearest even
    lead = 0;
    for (int i = 57; i >= 0; i--) begin
      if (sum[i]) begin
        lead = i;
        break;
      end
    end
    field = int'(larger[30:23]) + lead - 55;
    shift = lead - 23;
    if (shift > 0) begin
      kept      = 25'(sum >> shift);
      round_bit = sum[shift - 1];
      lost_mask = (58'd1 << (shift - 1)) - 58'd1;
      sticky    = (sum & lost_mask) != 0;
    end else begin
      kept      = 25'(sum << -shift);
      round_bit = 1'b0;
      sticky    = 1'b0;
    end
    if (round_bit && (sticky || kept[0]))
      kept = kept + 25'd1;
    if (kept[24]) begin
      kept  = kept >> 1;
      field = field + 1;
    end

    if (field >= 255)
      return {larger[31], 8'hFF, 23'h0};
    if (field <= 0)
      return {larger[31], 31'h0};
    return {larger[31], 8'(field), kept[22:0]};
  endfunction

  // Final rounding of a sum to BF16
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [15:0] upper;
    if (value[30:23] == 8'hFF)
      return (value[22:0] != 0) ? NAN16 : {value[31], 15'h7F80};
    if (value[30:23] == 8'h00)
      return {value[31], 15'h0};
    upper = value[31:16];
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && upper[0]))
      upper = upper + 16'd1;
    return upper;
  endfunction

  // ==========================================================================
  // Tile models
  // ==========================================================================
  // A tile keeps its good flits in tag order for the scoreboard, and a send
  // queue in the order it puts them on the link. Bad flits (outside the window
  // or duplicates) are only in the send queue. An entry waits while its gate
  // is at or beyond the stream's release point, which holds end markers back.
  logic [47:0] seq_pair     [16][$];
  int          end_seq      [16][$];
  int          hold_seq     [16][$];
  logic [63:0] stage_flit   [16][$];
  int          stage_gate   [16][$];
  bit          stage_bad    [16][$];
  logic [63:0] send_flit    [16][$];
  int          send_gate    [16][$];
  bit          send_bad     [16][$];
  int          seq_count    [16];
  int          release_seq  [16];
  int          send_percent [16];
  int          credits       [16];
  int          credits_total [16];
  int          sent_total    [16];
  int          bad_sent      [16];
  int          good_sent     [16];
  longint      last_send_cycle   [16];
  longint      last_credit_cycle [16];

  for (genvar s = 0; s < 16; s++) begin : g_tile
    initial begin
      stream_valid[s] = 1'b0;
      stream_flit[s]  = 64'h0;
    end

    always @(posedge core_clk) begin
      int window_low;
      int pick;
      stream_valid[s] <= 1'b0;
      if (core_low_cycles > 5 && stream_credit[s])
        fail($sformatf("stream %0d credit during the core reset", s));
      if (!link_rst_n) begin
        if (stream_credit[s] && core_low_cycles == 0 && core_rst_n)
          fail($sformatf("stream %0d credit reached its tile before the tile left reset", s));
        credits[s]       = 0;
        credits_total[s] = 0;
        sent_total[s]    = 0;
        bad_sent[s]      = 0;
        good_sent[s]     = 0;
      end else begin
        // Credit return
        if (stream_credit[s]) begin
          credits[s]++;
          credits_total[s]++;
          last_credit_cycle[s] = cycle;
          if (credits_total[s] > CREDITS + sent_total[s])
            fail($sformatf("stream %0d holds %0d credits and %0d flits outstanding, above %0d",
                           s, credits[s], sent_total[s] + CREDITS - credits_total[s], CREDITS));
        end

        // Send, within the credits and the tag window. A held good flit lets a
        // later good flit of the next few pass it, so that a hold never
        // blocks flits that the round before it needs. Bad flits keep their
        // place, because their tags are chosen from it.
        window_low = credits_total[s] - CREDITS - bad_sent[s];
        pick = -1;
        if (credits[s] > 0 && $urandom_range(99, 0) < send_percent[s]) begin
          for (int i = 0; i < min_int(send_flit[s].size(), 8); i++) begin
            if (send_bad[s][i]) begin
              if (i == 0 && send_gate[s][0] < release_seq[s])
                pick = 0;
              break;
            end
            if (send_gate[s][i] < release_seq[s] && send_gate[s][i] - window_low < CREDITS) begin
              pick = i;
              break;
            end
          end
        end
        if (pick >= 0) begin
          stream_valid[s] <= 1'b1;
          stream_flit[s]  <= send_flit[s][pick];
          credits[s]--;
          sent_total[s]++;
          if (send_bad[s][pick])
            bad_sent[s]++;
          else
            good_sent[s]++;
          last_send_cycle[s] = cycle;
          send_flit[s].delete(pick);
          send_gate[s].delete(pick);
          send_bad[s].delete(pick);
        end
      end
    end
  end

  function automatic void update_release(int s);
    release_seq[s] = (hold_seq[s].size() != 0) ? hold_seq[s][0] : NEVER;
  endfunction

  function automatic void release_hold(int s);
    if (s < 0)
      return;
    void'(hold_seq[s].pop_front());
    update_release(s);
  endfunction

  // ==========================================================================
  // Multicast receivers
  // ==========================================================================
  int           rx_limit       [4];
  int           rx_outstanding [4];
  int           rx_tag         [4];
  int           rx_delay       [4];
  int           rx_percent     [4];
  bit           rx_stall       [4];
  int           rx_extra       [4];
  int           rx_total       [4];
  longint       rx_pending     [4][$];
  logic [127:0] rx_flit        [4][$];

  // Port 0 log for the throughput window, the case files and the bubble check
  bit           log_enable = 1'b0;
  logic [127:0] log_flit  [$];
  longint       log_cycle [$];

  int     throughput_round       = -1;
  int     throughput_skip_flits  = 0;
  int     throughput_flits       = 0;
  longint throughput_start       = -1;
  longint throughput_end_cycle   = -1;
  int     throughput_pairs_before = 0;
  int     throughput_pairs_window = 0;
  int     throughput_pairs_after  = 0;

  for (genvar p = 0; p < 4; p++) begin : g_receiver
    initial mcast_credit[p] = 1'b0;

    always @(posedge core_clk) begin
      mcast_credit[p] <= 1'b0;
      if (core_low_cycles > 5 && mcast_valid[p])
        fail($sformatf("mcast%0d flit during the core reset", p));
      if (!link_rst_n) begin
        rx_outstanding[p] = 0;
        rx_tag[p]         = 0;
        rx_total[p]       = 0;
        rx_pending[p].delete();
      end else begin
        if (mcast_valid[p]) begin
          if (rx_outstanding[p] >= rx_limit[p])
            fail($sformatf("mcast%0d flit with %0d outstanding, limit %0d",
                           p, rx_outstanding[p], rx_limit[p]));
          if (mcast_flit[p][15:0] != rx_tag[p][15:0])
            fail($sformatf("mcast%0d tag %04h, expected %04h", p, mcast_flit[p][15:0], rx_tag[p][15:0]));
          rx_tag[p]++;
          rx_total[p]++;
          rx_outstanding[p]++;
          rx_pending[p].push_back(cycle);
          rx_flit[p].push_back(mcast_flit[p]);

          if (p == 0 && log_enable) begin
            log_flit.push_back(mcast_flit[p]);
            log_cycle.push_back(cycle);
          end
          if (p == 0 && throughput_round >= 0 && mcast_flit[p][27:20] == throughput_round[7:0]) begin
            throughput_flits++;
            if (throughput_start < 0) begin
              throughput_pairs_before += int'(mcast_flit[p][17:16]);
              if (throughput_flits == throughput_skip_flits)
                throughput_start = cycle;
            end else if (cycle - throughput_start <= 4096) begin
              throughput_pairs_window += int'(mcast_flit[p][17:16]);
            end else begin
              throughput_pairs_after += int'(mcast_flit[p][17:16]);
            end
            if (mcast_flit[p][31])
              throughput_end_cycle = cycle;
          end
        end

        // Credit return after the programmed delay
        if (rx_extra[p] > 0) begin
          mcast_credit[p] <= 1'b1;
          rx_extra[p]--;
        end else if (!rx_stall[p] && rx_pending[p].size() != 0
                     && rx_pending[p][0] + rx_delay[p] <= cycle
                     && $urandom_range(99, 0) < rx_percent[p]) begin
          mcast_credit[p] <= 1'b1;
          void'(rx_pending[p].pop_front());
          rx_outstanding[p]--;
        end
      end
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // Expected flits are built round by round from the tiles' good flits and the
  // enable set of each round, in the tree's addition order.
  int           plan_set   [int];
  int           built_rounds;
  int           exp_start  [int];
  int           exp_count  [int];
  logic [111:0] exp_body   [$];
  logic [111:0] build_body [$];
  int           sb_pos     [16];
  longint       next_build_try;

  // Rounds without a plan take the old set until a round matches the new one
  bit           infer_mode;
  bit           infer_pending;
  int           infer_old;
  int           infer_new;
  int           infer_last_old;

  // Checker state of each port
  bit           port_enable   [4];
  bit           port_skip_ok  [4];
  bit           port_started  [4];
  bit           port_in_round [4];
  int           port_round    [4];
  int           port_pos      [4];
  int           port_last_done [4];
  int           port_starts   [4][$];

  // Register expectations
  logic [2:0]   error_required [16];
  logic [2:0]   error_allowed  [16];
  int           count_base     [16];
  int           mirror_stream_enable;
  logic [3:0]   mirror_mcast_enable;
  int           mirror_limit [4];

  int           seg_planned [16];
  int           round_next;
  bit           auto_segments;
  int           auto_serial [16];

  function automatic bit segment_ready(int s, int start);
    for (int i = start; i < seq_pair[s].size(); i++)
      if (seq_pair[s][i][47:16] == END_INDEX)
        return 1'b1;
    return 1'b0;
  endfunction

  // One stream's pairs of a round after the ingress and the ascending check
  function automatic pair_queue_t stream_segment(int s, int start, output int next, output bit dropped);
    pair_queue_t pairs;
    logic [31:0] index;
    logic [31:0] last;
    bit          have_last;
    int          i;
    have_last = 1'b0;
    dropped   = 1'b0;
    last      = 32'h0;
    i         = start;
    while (seq_pair[s][i][47:16] != END_INDEX) begin
      index = seq_pair[s][i][47:16];
      if (have_last && index <= last) begin
        dropped = 1'b1;
      end else begin
        pairs.push_back({index, bf16_ingress(seq_pair[s][i][15:0]), 16'h0});
        last      = index;
        have_last = 1'b1;
      end
      i++;
    end
    next = i + 1;
    return pairs;
  endfunction

  // Tree node: the smaller head passes unchanged, equal heads are added
  function automatic pair_queue_t tree_node(pair_queue_t left, pair_queue_t right);
    /*verilator no_inline_task*/
    pair_queue_t merged;
    int i;
    int j;
    i = 0;
    j = 0;
    while (i < left.size() && j < right.size()) begin
      if (left[i][63:32] < right[j][63:32]) begin
        merged.push_back(left[i]);
        i++;
      end else if (right[j][63:32] < left[i][63:32]) begin
        merged.push_back(right[j]);
        j++;
      end else begin
        merged.push_back({left[i][63:32], fp32_add(left[i][31:0], right[j][31:0])});
        i++;
        j++;
      end
    end
    while (i < left.size()) begin
      merged.push_back(left[i]);
      i++;
    end
    while (j < right.size()) begin
      merged.push_back(right[j]);
      j++;
    end
    return merged;
  endfunction

  // Expected flit bodies of one round into build_body; 0 while a segment is missing
  function automatic bit build_round(int round_number, int enable, bit commit);
    pair_queue_t inputs [16];
    pair_queue_t lanes  [4];
    pair_queue_t root;
    int          position [16];
    bit          dropped  [16];
    logic [7:0]  round8;

    for (int s = 0; s < 16; s++) begin
      position[s] = sb_pos[s];
      dropped[s]  = 1'b0;
      if (enable[s]) begin
        if (!segment_ready(s, sb_pos[s]))
          return 1'b0;
        inputs[s] = stream_segment(s, sb_pos[s], position[s], dropped[s]);
      end
    end

    for (int k = 0; k < 4; k++)
      lanes[k] = tree_node(tree_node(inputs[2 * k], inputs[2 * k + 1]),
                           tree_node(inputs[8 + 2 * k], inputs[9 + 2 * k]));
    root = tree_node(tree_node(lanes[0], lanes[1]), tree_node(lanes[2], lanes[3]));

    // Pair packing, then the end flit
    round8 = 8'(round_number);
    build_body.delete();
    for (int k = 0; k + 1 < root.size(); k += 2)
      build_body.push_back({root[k + 1][63:32], fp32_to_bf16(root[k + 1][31:0]),
                            root[k][63:32], fp32_to_bf16(root[k][31:0]),
                            1'b0, 3'b000, round8, 2'b00, 2'd2});
    if (root.size() % 2 == 1)
      build_body.push_back({48'h0, root[root.size() - 1][63:32], fp32_to_bf16(root[root.size() - 1][31:0]),
                            1'b1, 3'b000, round8, 2'b00, 2'd1});
    else
      build_body.push_back({96'h0, 1'b1, 3'b000, round8, 2'b00, 2'd0});

    if (commit) begin
      for (int s = 0; s < 16; s++) begin
        sb_pos[s] = position[s];
        if (dropped[s]) begin
          error_required[s] |= ERROR_ORDER;
          error_allowed[s]  |= ERROR_ORDER;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void commit_round();
    exp_start[built_rounds] = exp_body.size();
    exp_count[built_rounds] = build_body.size();
    foreach (build_body[k])
      exp_body.push_back(build_body[k]);
    built_rounds++;
  endfunction

  // Port 0 flits of the round at the head of its queue match build_body
  function automatic int match_port0_round();
    int n;
    n = 0;
    while (n < rx_flit[0].size() && !rx_flit[0][n][31])
      n++;
    if (n == rx_flit[0].size())
      return -1;
    if (n + 1 != build_body.size())
      return 0;
    for (int k = 0; k <= n; k++)
      if (rx_flit[0][k][127:16] != build_body[k])
        return 0;
    return 1;
  endfunction

  function automatic void build_rounds();
    int r;
    int matched_old;
    int matched_new;
    if (cycle < next_build_try)
      return;
    while (1'b1) begin
      r = built_rounds;
      if (plan_set.exists(r)) begin
        if (!build_round(r, plan_set[r], 1'b1)) begin
          next_build_try = cycle + 32;
          return;
        end
      end else if (infer_mode) begin
        // Wait for the whole round at mcast0, then take the set it shows
        if (!build_round(r, infer_old, 1'b0))
          return;
        matched_old = match_port0_round();
        if (matched_old < 0)
          return;
        matched_new = 0;
        if (infer_pending) begin
          if (!build_round(r, infer_new, 1'b0))
            return;
          matched_new = match_port0_round();
        end
        if (matched_new == 1) begin
          infer_old     = infer_new;
          infer_pending = 1'b0;
        end else if (matched_old == 1) begin
          infer_last_old = r;
        end else begin
          fail($sformatf("round %0d matches neither enable set %04h nor %04h", r, infer_old, infer_new));
          if (infer_pending) begin
            infer_old     = infer_new;
            infer_pending = 1'b0;
          end
        end
        void'(build_round(r, infer_old, 1'b1));
      end else begin
        return;
      end
      commit_round();

      // The checker takes this round's flits off mcast0 before the next is matched
      if (!plan_set.exists(r))
        return;
    end
  endfunction

  function automatic void check_port(int p);
    logic [127:0] flit;
    int           r;
    int           k;
    int           base;
    bit           fresh;
    while (rx_flit[p].size() != 0) begin
      flit = rx_flit[p][0];
      if (port_in_round[p] && flit[27:20] == port_round[p][7:0]) begin
        r     = port_round[p];
        k     = port_pos[p];
        fresh = 1'b0;
      end else begin
        base  = port_started[p] ? port_round[p] + 1 : 0;
        r     = base + ((int'(flit[27:20]) - base) & 255);
        k     = 0;
        fresh = 1'b1;
      end
      if (r >= built_rounds)
        return;
      void'(rx_flit[p].pop_front());

      if (fresh) begin
        if (port_in_round[p] && !port_skip_ok[p])
          fail($sformatf("mcast%0d: round %0d cut after %0d flits", p, port_round[p], port_pos[p]));
        if (r != base && !port_skip_ok[p])
          fail($sformatf("mcast%0d: rounds %0d to %0d missing", p, base, r - 1));
        port_starts[p].push_back(r);
        if (port_enable[p])
          port_skip_ok[p] = 1'b0;
      end
      if (k >= exp_count[r])
        fail($sformatf("mcast%0d: round %0d flit %0d beyond its %0d flits: %032h",
                       p, r, k, exp_count[r], flit));
      else if (flit[127:16] != exp_body[exp_start[r] + k])
        fail($sformatf("mcast%0d: round %0d flit %0d is %028h, expected %028h",
                       p, r, k, flit[127:16], exp_body[exp_start[r] + k]));
      port_round[p]    = r;
      port_pos[p]      = k + 1;
      port_in_round[p] = !flit[31];
      port_started[p]  = 1'b1;
      if (flit[31])
        port_last_done[p] = r;
    end
  endfunction

  always @(posedge core_clk) begin
    if (link_rst_n)
      for (int p = 0; p < 4; p++)
        check_port(p);
  end

  // The builder is a process of its own, so that its local queues are made
  // once and not at every clock edge
  always begin
    @(posedge core_clk);
    if (link_rst_n && cycle >= next_build_try)
      build_rounds();
  end

  // Forget the engine's state at a core reset, after checking what arrived
  function automatic void sb_clear();
    plan_set.delete();
    exp_start.delete();
    exp_count.delete();
    exp_body.delete();
    build_body.delete();
    built_rounds   = 0;
    next_build_try = 0;
    infer_mode     = 1'b0;
    infer_pending  = 1'b0;
    infer_old      = 0;
    infer_new      = 0;
    infer_last_old = -1;
    round_next     = 0;
    auto_segments  = 1'b0;
    mirror_stream_enable = 0;
    mirror_mcast_enable  = 4'hF;
    for (int s = 0; s < 16; s++) begin
      seq_pair[s].delete();
      end_seq[s].delete();
      hold_seq[s].delete();
      stage_flit[s].delete();
      stage_gate[s].delete();
      stage_bad[s].delete();
      send_flit[s].delete();
      send_gate[s].delete();
      send_bad[s].delete();
      seq_count[s]      = 0;
      flush_chunk[s]    = 0;
      release_seq[s]    = NEVER;
      sb_pos[s]         = 0;
      seg_planned[s]    = 0;
      auto_serial[s]    = 0;
      error_required[s] = 3'b000;
      error_allowed[s]  = 3'b000;
      count_base[s]     = 0;
    end
    for (int p = 0; p < 4; p++) begin
      rx_flit[p].delete();
      port_starts[p].delete();
      port_enable[p]    = 1'b1;
      port_skip_ok[p]   = 1'b0;
      port_started[p]   = 1'b0;
      port_in_round[p]  = 1'b0;
      port_round[p]     = 0;
      port_pos[p]       = 0;
      port_last_done[p] = -1;
      mirror_limit[p]   = 8;
      rx_limit[p]       = 8;
      rx_stall[p]       = 1'b0;
      rx_extra[p]       = 0;
    end
  endfunction

  // ==========================================================================
  // Lane check
  // ==========================================================================
  // A lane output that breaks the number format need not show at the top's
  // ports, since every later adder and the final rounding take a zero
  // exponent as zero whatever the fraction holds. The bench does not reach
  // inside the engine, so it drives a lane of its own at the lane's ports
  // and compares every pair that leaves it bit for bit. The lane shares the
  // core reset and is fed only in the float run.
  localparam int LANE_CREDITS = 9;

  logic [3:0]   lane_in_valid     = 4'h0;
  logic [255:0] lane_in_flit      = 256'h0;
  logic [3:0]   lane_in_credit;
  logic         lane_round_start  = 1'b0;
  logic [3:0]   lane_round_enable = 4'h0;
  logic         lane_out_valid;
  logic [31:0]  lane_out_index;
  logic [31:0]  lane_out_value;
  logic         lane_out_credit   = 1'b0;
  logic [3:0]   lane_event_accept;
  logic [3:0]   lane_event_window;
  logic [3:0]   lane_event_full;
  logic [3:0]   lane_event_order;
  logic [3:0]   lane_scan_out;

  are_lane u_lane (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (lane_scan_out),
    .in_valid     (lane_in_valid),
    .in_flit      (lane_in_flit),
    .in_credit    (lane_in_credit),
    .round_start  (lane_round_start),
    .round_enable (lane_round_enable),
    .out_valid    (lane_out_valid),
    .out_index    (lane_out_index),
    .out_value    (lane_out_value),
    .out_credit   (lane_out_credit),
    .event_accept (lane_event_accept),
    .event_window (lane_event_window),
    .event_full   (lane_event_full),
    .event_order  (lane_event_order)
  );

  // A seed of its own leaves the engine's stimulus as it was
  integer lane_seed = 11;

  function automatic int lane_random(int low, int high);
    return low + int'({$random(lane_seed)} % 32'(high - low + 1));
  endfunction

  // Tiles of the lane
  logic [47:0] lane_pairs         [4][$];
  int          lane_sent          [4];
  int          lane_credits       [4];
  int          lane_credits_total [4];
  int          lane_accepts       [4];
  int          lane_drops         [4];
  int          lane_send_percent = 100;

  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      lane_in_valid[s] <= 1'b0;
      if (!core_rst_n) begin
        lane_sent[s]          = 0;
        lane_credits[s]       = 0;
        lane_credits_total[s] = 0;
        lane_accepts[s]       = 0;
        lane_drops[s]         = 0;
      end else begin
        if (lane_in_credit[s]) begin
          lane_credits[s]++;
          lane_credits_total[s]++;
          if (lane_credits_total[s] > CREDITS + lane_sent[s])
            fail($sformatf("lane input %0d returned %0d credits for %0d flits", s, lane_credits_total[s], lane_sent[s]));
        end
        if (lane_event_accept[s])
          lane_accepts[s]++;
        if (lane_event_order[s])
          lane_drops[s]++;
        if (lane_event_window[s] || lane_event_full[s])
          fail($sformatf("lane input %0d dropped a flit sent within its credits", s));
        if (lane_credits[s] > 0 && lane_sent[s] < lane_pairs[s].size() && lane_random(0, 99) < lane_send_percent) begin
          lane_in_valid[s]           <= 1'b1;
          lane_in_flit[64 * s +: 64] <= {lane_pairs[s][lane_sent[s]], 16'(lane_sent[s])};
          lane_credits[s]--;
          lane_sent[s]++;
        end
      end
    end
  end

  // Combine side
  logic [63:0] lane_expect [$];
  longint      lane_pending [$];
  int          lane_outstanding;
  int          lane_checked;
  int          lane_credit_delay   = 0;
  int          lane_credit_percent = 100;

  function automatic void lane_check_pair();
    if (lane_out_value[30:23] == 8'h00 && lane_out_value[22:0] != 23'h0)
      fail($sformatf("lane pair %08h: value %08h is a zero with a fraction", lane_out_index, lane_out_value));
    if (lane_out_value[30:23] == 8'hFF && lane_out_value[22:0] != 23'h0 && lane_out_value != NAN32)
      fail($sformatf("lane pair %08h: value %08h is a NaN other than %08h", lane_out_index, lane_out_value, NAN32));
    if (lane_expect.size() == 0) begin
      fail($sformatf("lane pair %08h %08h beyond the round", lane_out_index, lane_out_value));
      return;
    end
    if ({lane_out_index, lane_out_value} != lane_expect[0])
      fail($sformatf("lane pair %0d is %08h %08h, expected %08h %08h", lane_checked,
                     lane_out_index, lane_out_value, lane_expect[0][63:32], lane_expect[0][31:0]));
    void'(lane_expect.pop_front());
    lane_checked++;
  endfunction

  always @(posedge core_clk) begin
    lane_out_credit <= 1'b0;
    if (!core_rst_n) begin
      lane_pending.delete();
      lane_outstanding = 0;
      lane_checked     = 0;
    end else begin
      if (lane_out_valid) begin
        lane_check_pair();
        lane_pending.push_back(cycle);
        lane_outstanding++;
        if (lane_outstanding > LANE_CREDITS)
          fail($sformatf("lane has %0d pairs outstanding against %0d credits", lane_outstanding, LANE_CREDITS));
      end
      if (lane_pending.size() != 0 && lane_pending[0] + lane_credit_delay <= cycle
          && lane_random(0, 99) < lane_credit_percent) begin
        lane_out_credit <= 1'b1;
        void'(lane_pending.pop_front());
        lane_outstanding--;
      end
    end
  end

  // Lane stimulus
  function automatic logic [15:0] lane_tiny();
    return {1'(lane_random(0, 1)), 8'(lane_random(1, 4)), 7'(lane_random(0, 127))};
  endfunction

  function automatic logic [15:0] lane_value();
    logic [15:0] specials [10] = '{16'h0000, 16'h8000, 16'h0001, 16'h807F, 16'h7F80, 16'hFF80,
                                   16'h7FC0, 16'hFF81, 16'h7F7F, 16'hFF7F};
    int choice;
    choice = lane_random(0, 99);
    if (choice < 6)
      return specials[lane_random(0, 9)];
    if (choice < 45)
      return lane_tiny();
    return {1'(lane_random(0, 1)), 8'(lane_random(118, 136)), 7'(lane_random(0, 127))};
  endfunction

  // One round over the inputs of enable: the tiles' flits, and the pairs
  // that the lane must emit into lane_expect
  task automatic lane_round_stimulus(input logic [3:0] enable, input int indices, input int order_per_mille,
                                     input bit directed, output int drops);
    // Directed cases, the inputs sent (N0 at bit 0) and their values
    logic [3:0]  case_mask [14] = '{4'b0101, 4'b0101, 4'b1111, 4'b1111, 4'b0101, 4'b1010, 4'b0101,
                                    4'b0101, 4'b0010, 4'b0101, 4'b1001, 4'b0010, 4'b0101, 4'b0011};
    logic [15:0] case_value [14][4] = '{
      // Exact cancellation at level 2 to 2^-127, either sign
      '{16'h0140, 16'h0000, 16'h8120, 16'h0000},
      '{16'h8140, 16'h0000, 16'h0120, 16'h0000},
      // Both level-1 sums normal, their level-2 sum below 2^-126
      '{16'h0180, 16'h8100, 16'h8140, 16'h00C0},
      // Level-1 sums flushed to +0 and -0
      '{16'h0140, 16'h8120, 16'h80C0, 16'h00A0},
      // Sums below 2^-126 on the rounding path
      '{16'h00C0, 16'h0000, 16'h8080, 16'h0000},
      '{16'h0000, 16'h8081, 16'h0000, 16'h00FF},
      // Exact zero sums and signed zeros
      '{16'h3F80, 16'h0000, 16'hBF80, 16'h0000},
      '{16'h8000, 16'h0000, 16'h8000, 16'h0000},
      '{16'h0000, 16'h8000, 16'h0000, 16'h0000},
      '{16'h0001, 16'h0000, 16'h807F, 16'h0000},
      // Opposite infinities, a lone NaN, overflow at each level
      '{16'h7F80, 16'h0000, 16'h0000, 16'hFF80},
      '{16'h0000, 16'hFFC1, 16'h0000, 16'h0000},
      '{16'h7F7F, 16'h0000, 16'h7F7F, 16'h0000},
      '{16'hFF7F, 16'hFF7F, 16'h0000, 16'h0000}};
    pair_queue_t kept [4];
    pair_queue_t merged;
    logic [31:0] index;
    logic [15:0] values [4];
    logic [15:0] tiny;
    logic [3:0]  mask;
    int          north;
    int          south;
    int          pattern;

    drops = 0;
    index = 32'(lane_random(4, 20));
    if (directed) begin
      for (int c = 0; c < 14; c++) begin
        index = index + 32'd1;
        for (int s = 0; s < 4; s++) begin
          if (enable[s] && case_mask[c][s]) begin
            lane_pairs[s].push_back({index, case_value[c][s]});
            kept[s].push_back({index, bf16_ingress(case_value[c][s]), 16'h0});
          end
        end
      end
    end

    for (int i = 0; i < indices; i++) begin
      index   = index + 32'(lane_random(1, 3));
      pattern = lane_random(0, 99);
      mask    = 4'(lane_random(1, 15));
      for (int s = 0; s < 4; s++)
        values[s] = (pattern < 40) ? lane_value() : lane_tiny();

      // Small values of opposite signs across the two halves, which cancel at level 2
      if (pattern >= 40 && pattern < 75) begin
        north = lane_random(0, 1);
        south = lane_random(2, 3);
        tiny  = values[north];
        values[south] = {~tiny[15], 8'(int'(tiny[14:7]) + lane_random(0, 1)), 7'(lane_random(0, 127))};
        mask[north] = 1'b1;
        mask[south] = 1'b1;
      end

      for (int s = 0; s < 4; s++) begin
        if (enable[s] && mask[s]) begin
          lane_pairs[s].push_back({index, values[s]});
          kept[s].push_back({index, bf16_ingress(values[s]), 16'h0});
          if (order_per_mille > 0 && lane_random(0, 999) < order_per_mille) begin
            lane_pairs[s].push_back({index - 32'(lane_random(0, 2)), lane_value()});
            drops++;
          end
        end
      end
    end

    for (int s = 0; s < 4; s++)
      if (enable[s])
        lane_pairs[s].push_back({END_INDEX, 16'h0});
    merged = tree_node(tree_node(kept[0], kept[1]), tree_node(kept[2], kept[3]));
    if (enable != 4'h0)
      merged.push_back({END_INDEX, 32'h0});
    foreach (merged[k])
      lane_expect.push_back(merged[k]);
  endtask

  task automatic run_lane_check();
    // Enable set, pairs and output credit timing of each round
    logic [3:0] sets     [10] = '{4'hF, 4'h5, 4'h0, 4'h3, 4'hC, 4'hA, 4'hF, 4'h1, 4'h8, 4'hF};
    int         indices  [10] = '{300, 200, 0, 200, 200, 200, 400, 100, 100, 400};
    int         delays   [10] = '{0, 2, 0, 0, 6, 1, 3, 0, 0, 0};
    int         percents [10] = '{100, 60, 100, 100, 80, 50, 70, 100, 100, 100};
    int         drops;
    int         drops_total;
    int         waited;

    drops_total = 0;
    wait_cycles(200);
    for (int r = 0; r < 10; r++) begin
      lane_send_percent   = (r == 6) ? 40 : 100;
      lane_credit_delay   = delays[r];
      lane_credit_percent = percents[r];
      lane_round_stimulus(sets[r], indices[r], (r == 6) ? 20 : 0, r == 0 || r == 9, drops);
      drops_total += drops;

      @(posedge core_clk);
      lane_round_enable <= sets[r];
      lane_round_start  <= 1'b1;
      @(posedge core_clk);
      lane_round_start  <= 1'b0;
      waited = 0;
      while (lane_expect.size() != 0 && waited < 20000) begin
        @(posedge core_clk);
        waited++;
      end
      if (lane_expect.size() != 0) begin
        fail($sformatf("lane round %0d stopped with %0d pairs still expected", r, lane_expect.size()));
        lane_expect.delete();
      end
      wait_cycles((sets[r] == 4'h0) ? 40 : lane_random(2, 12));
    end

    // Every flit read or dropped returns exactly one credit
    wait_cycles(40);
    for (int s = 0; s < 4; s++) begin
      if (lane_sent[s] != lane_pairs[s].size())
        fail($sformatf("lane input %0d sent %0d of %0d flits", s, lane_sent[s], lane_pairs[s].size()));
      if (lane_credits_total[s] != CREDITS + lane_sent[s])
        fail($sformatf("lane input %0d returned %0d credits, expected %0d", s, lane_credits_total[s], CREDITS + lane_sent[s]));
      if (lane_accepts[s] != lane_sent[s])
        fail($sformatf("lane input %0d accepted %0d of %0d flits", s, lane_accepts[s], lane_sent[s]));
    end
    if (lane_drops[0] + lane_drops[1] + lane_drops[2] + lane_drops[3] != drops_total)
      fail($sformatf("lane dropped %0d flits as out of order, expected %0d",
                     lane_drops[0] + lane_drops[1] + lane_drops[2] + lane_drops[3], drops_total));
    if (lane_outstanding != 0)
      fail($sformatf("lane check ends with %0d pairs outstanding", lane_outstanding));
    $display("lane check: 10 rounds, %0d pairs compared", lane_checked);
  endtask

  bit lane_start = 1'b0;
  bit lane_done  = 1'b0;

  always begin
    wait (lane_start && !lane_done);
    run_lane_check();
    lane_done = 1'b1;
  end


  // ==========================================================================
  // Register port
  // ==========================================================================
  int  reg_timeout    = 600;
  real ack_rise_time  = 0.0;
  int  acks_this_request = 0;
  int  reg_latency_max = 0;
  logic reg_req_seen  = 1'b0;
  logic reg_ack_seen  = 1'b0;
  bit  reg_write_seen = 1'b0;

  // The core reset clears the acknowledge synchronizer at once, so reg_ack can
  // rise at most one register edge into it
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (!core_rst_n && $realtime - core_fall_time > 5.5 && reg_high_edges > 3)
      fail("reg_ack rose while the core was in reset");
  end

  // Handshake rules seen at the pins
  always @(posedge reg_clk) begin
    if (reg_high_edges > 3) begin
      if (reg_ack && !reg_ack_seen) begin
        if (!reg_req)
          fail("reg_ack rose without reg_req");
        acks_this_request++;
        if (acks_this_request > 1)
          fail("reg_ack rose twice for one request");
      end
      if (!reg_ack && reg_ack_seen && reg_req)
        fail("reg_ack fell while reg_req was high");
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %08h without an acknowledge", reg_rdata));
      if (reg_ack && reg_write_seen && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
    end
    if (reg_low_edges > 2 && reg_ack)
      fail("reg_ack high during the register reset");
    if (reg_req && !reg_req_seen)
      acks_this_request = 0;
    reg_req_seen   <= reg_req;
    reg_ack_seen   <= reg_ack;
    reg_write_seen <= reg_write;
  end

  // Register master. Requests from any thread queue for one process, which
  // runs the four-phase handshake. done is 0 when the register reset cut it.
  bit          request_write [$];
  logic [9:0]  request_addr  [$];
  logic [31:0] request_data  [$];
  int          request_hold  [$];
  int          requests_issued   = 0;
  int          requests_finished = 0;
  logic [31:0] result_data;
  bit          result_done;

  task automatic reg_transfer(input bit write, input logic [9:0] addr, input logic [31:0] data,
                              input int hold_edges, output logic [31:0] rdata, output bit done);
    int ticket;
    while (requests_issued != requests_finished)
      @(posedge reg_clk);
    ticket = requests_issued;
    requests_issued++;
    request_write.push_back(write);
    request_addr.push_back(addr);
    request_data.push_back(data);
    request_hold.push_back(hold_edges);
    wait (requests_finished > ticket);
    rdata = result_data;
    done  = result_done;
  endtask

  task automatic serve_request();
    bit          write;
    logic [9:0]  addr;
    logic [31:0] data;
    int          hold_edges;
    int          edges;
    write      = request_write.pop_front();
    addr       = request_addr.pop_front();
    data       = request_data.pop_front();
    hold_edges = request_hold.pop_front();
    result_done = 1'b0;
    result_data = 32'h0;
    @(posedge reg_clk);
    if (write)
      write_starts(addr, data);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= write ? data : 32'h0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (edges > reg_timeout) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "a write" : "a read", addr));
        reg_req <= 1'b0;
        return;
      end
    end while (!reg_ack);
    reg_latency_max = max_int(reg_latency_max, edges);
    result_data = reg_rdata;
    if (write)
      write_acknowledged(addr, data);

    // A held request keeps reg_ack and reg_rdata where they are
    repeat (hold_edges) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (!reg_ack)
        fail("reg_ack fell while the request was held");
      if (reg_rdata !== result_data)
        fail($sformatf("reg_rdata changed from %08h to %08h while held", result_data, reg_rdata));
    end

    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (!reg_rst_n)
        return;
      if (edges > reg_timeout) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end while (reg_ack);
    result_done = 1'b1;
  endtask

  always begin
    wait (requests_issued != requests_finished);
    serve_request();
    requests_finished++;
  end

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, addr, 32'h0, 0, data, done);
  endtask

  task automatic reg_expect(input logic [9:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic reg_write_word(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_transfer(1'b1, addr, data, 0, unused, done);
  endtask

  // A write keeps the mirrors, the receivers' limits and the ports' skip
  // rights: a limit may already hold when the request rises, and a port may
  // leave from then on, but either is certain only at the acknowledge
  function automatic void write_starts(logic [9:0] addr, logic [31:0] data);
    int port;
    if (addr == ADDR_MCAST_ENABLE) begin
      for (int p = 0; p < 4; p++)
        if (!data[p])
          port_skip_ok[p] = 1'b1;
    end
    if (addr >= ADDR_MCAST_LIMIT && addr < ADDR_MCAST_LIMIT + 4) begin
      port = int'(addr - ADDR_MCAST_LIMIT);
      rx_limit[port] = max_int(mirror_limit[port], int'(data[7:0]));
    end
  endfunction

  function automatic void write_acknowledged(logic [9:0] addr, logic [31:0] data);
    int port;
    if (addr == ADDR_STREAM_ENABLE)
      mirror_stream_enable = int'(data[15:0]);
    if (addr == ADDR_MCAST_ENABLE) begin
      mirror_mcast_enable = data[3:0];
      for (int p = 0; p < 4; p++)
        port_enable[p] = data[p];
    end
    if (addr >= ADDR_MCAST_LIMIT && addr < ADDR_MCAST_LIMIT + 4) begin
      port = int'(addr - ADDR_MCAST_LIMIT);
      mirror_limit[port] = int'(data[7:0]);
      rx_limit[port]     = int'(data[7:0]);
    end
  endfunction

  // Full round number from ROUND_STATUS[15:8], near the rounds built so far
  function automatic int full_round(logic [7:0] round8);
    int base;
    base = built_rounds - 128;
    return base + ((int'(round8) - base) & 255);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic void gen_pair(int s, logic [31:0] index, logic [15:0] value);
    seq_pair[s].push_back({index, value});
    stage_flit[s].push_back({index, value, seq_count[s][15:0]});
    stage_gate[s].push_back(seq_count[s]);
    stage_bad[s].push_back(1'b0);
    seq_count[s]++;
  endfunction

  function automatic void gen_end(int s);
    end_seq[s].push_back(seq_count[s]);
    gen_pair(s, END_INDEX, 16'h0);
  endfunction

  function automatic void gen_bad(int s, logic [15:0] tag, logic [47:0] data);
    stage_flit[s].push_back({data, tag});
    stage_gate[s].push_back(seq_count[s]);
    stage_bad[s].push_back(1'b1);
  endfunction

  // Staged flits go to the send queue at the next clock edge, shuffled within
  // chunks (1 keeps the order, a negative chunk reverses each chunk). One
  // process moves them, which keeps the simulation's code small and makes
  // its local queues once.
  int flush_chunk [16];

  function automatic void flush_stage(int s, int chunk);
    flush_chunk[s] = chunk;
  endfunction

  function automatic void flush_all(int chunk);
    for (int s = 0; s < 16; s++)
      flush_chunk[s] = chunk;
  endfunction

  always begin
    @(posedge core_clk);
    for (int s = 0; s < 16; s++) begin
      if (flush_chunk[s] != 0) begin
        move_stage(s, flush_chunk[s]);
        flush_chunk[s] = 0;
      end
    end
  end

  function automatic void move_stage(int s, int chunk);
    logic [63:0] flits [$];
    int          gates [$];
    bit          bads  [$];
    int          n;
    int          j;
    logic [63:0] flit;
    int          gate;
    bit          bad;
    while (stage_flit[s].size() != 0) begin
      n = min_int((chunk < 0) ? -chunk : max_int(chunk, 1), stage_flit[s].size());
      flits.delete();
      gates.delete();
      bads.delete();
      for (int i = 0; i < n; i++) begin
        flits.push_back(stage_flit[s].pop_front());
        gates.push_back(stage_gate[s].pop_front());
        bads.push_back(stage_bad[s].pop_front());
      end
      for (int i = n - 1; i > 0; i--) begin
        j = (chunk < 0) ? n - 1 - i : $urandom_range(i, 0);
        if (chunk < 0 && j >= i)
          break;
        flit = flits[i];  flits[i] = flits[j];  flits[j] = flit;
        gate = gates[i];  gates[i] = gates[j];  gates[j] = gate;
        bad  = bads[i];   bads[i]  = bads[j];   bads[j]  = bad;
      end
      for (int i = 0; i < n; i++) begin
        send_flit[s].push_back(flits[i]);
        send_gate[s].push_back(gates[i]);
        send_bad[s].push_back(bads[i]);
      end
    end
  endfunction

  // A BF16 value: mostly moderate normals, some extremes and special values
  function automatic logic [15:0] random_value();
    /*verilator no_inline_task*/
    int choice;
    logic [15:0] specials [13] = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h7F81,
                                   16'hFFFF, 16'h0001, 16'h807F, 16'h7F7F, 16'hFF7F, 16'h0080, 16'h8080};
    choice = $urandom_range(999, 0);
    if (choice < 15)
      return specials[$urandom_range(12, 0)];
    if (choice < 60)
      return {1'($urandom), 8'($urandom_range(3, 1) + (($urandom_range(1, 0) == 1) ? 251 : 0)), 7'($urandom)};
    return {1'($urandom), 8'($urandom_range(141, 112)), 7'($urandom)};
  endfunction

  // Stress values share one exponent within a few tens of binades, so that
  // every addition aligns, rounds and carries at a different bit
  bit stress_values = 1'b0;

  // One round over the streams of enable: ascending indices, each given to one
  // or more of the streams, then an end marker on each. Some indices carry a
  // large value, its negation and small values, whose sum depends on the
  // order of the additions. A few flits per thousand repeat or lower a
  // stream's index and must be dropped.
  function automatic void gen_round(int enable, int pairs, int max_step, int order_per_mille);
    int          present [$];
    int          chosen  [$];
    logic [31:0] last_index [16];
    bit          has_pair   [16];
    logic [31:0] index;
    int          count;
    int          pick;
    int          s;
    int          j;
    bit          cancel;
    logic [7:0]  field;
    logic [15:0] big_value;
    logic [15:0] value;
    for (int t = 0; t < 16; t++) begin
      has_pair[t] = 1'b0;
      if (enable[t])
        present.push_back(t);
    end
    index = 32'($urandom_range(20, 0));
    for (int i = 0; i < pairs; i++) begin
      index = index + 32'($urandom_range(max_step, 1));
      pick  = $urandom_range(99, 0);
      count = (pick < 50) ? 1 : (pick < 75) ? 2 : (pick < 87) ? 3 : $urandom_range(present.size(), 1);
      if (stress_values)
        count = max_int(count, 2);
      count = min_int(count, present.size());
      chosen = present;
      cancel = count >= 3 && $urandom_range(99, 0) < 30;
      field  = 8'($urandom_range(150, 128));
      big_value  = {1'($urandom), field, 7'($urandom)};
      for (int c = 0; c < count; c++) begin
        j = $urandom_range(chosen.size() - 1, c);
        s = chosen[j];
        chosen[j] = chosen[c];
        chosen[c] = s;
        if (!cancel && stress_values)
          value = {1'($urandom), field - 8'($urandom_range(30, 0) * $urandom_range(1, 0)), 7'($urandom)};
        else if (!cancel)
          value = random_value();
        else if (c == 0)
          value = big_value;
        else if (c == count - 1)
          value = big_value ^ 16'h8000;
        else
          value = {1'($urandom), field - 8'($urandom_range(26, 17)), 7'($urandom)};
        gen_pair(s, index, value);
        last_index[s] = index;
        has_pair[s]   = 1'b1;
      end
      if (order_per_mille > 0 && $urandom_range(999, 0) < order_per_mille) begin
        s     = chosen[0];
        count = $urandom_range(1, 0) * $urandom_range(5, 1);
        gen_pair(s, (last_index[s] >= 32'(count)) ? last_index[s] - 32'(count) : last_index[s], random_value());
      end
    end
    foreach (present[t])
      gen_end(present[t]);
  endfunction

  // One-pair rounds for the enable sweep, with an index that names stream and serial
  always @(posedge core_clk) begin
    if (auto_segments) begin
      for (int s = 0; s < 16; s++) begin
        if (send_flit[s].size() < 8) begin
          gen_pair(s, {auto_serial[s][23:0], 4'(s), 4'h0}, random_value());
          gen_end(s);
          auto_serial[s]++;
          flush_stage(s, 1);
        end
      end
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic set_receivers(input int delay, input int percent);
    for (int p = 0; p < 4; p++) begin
      rx_delay[p]   = delay;
      rx_percent[p] = percent;
    end
  endtask

  task automatic set_senders(input int percent);
    for (int s = 0; s < 16; s++)
      send_percent[s] = percent;
  endtask

  task automatic wait_initial_credits();
    int waited;
    waited = 0;
    for (int s = 0; s < 16; s++) begin
      while (credits_total[s] < CREDITS && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
    end
    wait_cycles(20);
    for (int s = 0; s < 16; s++)
      if (sent_total[s] == 0 && credits_total[s] != CREDITS)
        fail($sformatf("stream %0d returned %0d credits after reset, expected %0d",
                       s, credits_total[s], CREDITS));
  endtask

  task automatic wait_sent(input int limit_cycles);
    int waited;
    bit pending;
    waited = 0;
    wait_cycles(2);
    do begin
      pending = 1'b0;
      for (int s = 0; s < 16; s++)
        if (send_flit[s].size() != 0 && credits[s] > 0 && send_gate[s][0] < release_seq[s])
          pending = 1'b1;
      if (pending)
        wait_cycles(4);
      waited += 4;
    end while (pending && waited < limit_cycles);
  endtask

  task automatic wait_round_active(input int r, input int enable);
    logic [31:0] status;
    for (int polls = 0; polls < 4000; polls++) begin
      reg_read(ADDR_ROUND_STATUS, status);
      if (status[0] && status[15:8] == r[7:0]) begin
        if (status[31:16] != enable[15:0])
          fail($sformatf("round %0d runs with enable set %04h, expected %04h", r, status[31:16], enable[15:0]));
        return;
      end
      wait_cycles(100);
    end
    fail($sformatf("round %0d never became active", r));
  endtask

  task automatic wait_round_idle(input int r_next, input int enable);
    logic [31:0] status;
    for (int polls = 0; polls < 4000; polls++) begin
      reg_read(ADDR_ROUND_STATUS, status);
      if (!status[0]) begin
        if (status[15:8] != r_next[7:0] || status[31:16] != enable[15:0])
          fail($sformatf("idle ROUND_STATUS %08h, expected round %0d and enable set %04h",
                         status, r_next, enable[15:0]));
        return;
      end
      wait_cycles(100);
    end
    fail($sformatf("rounds did not stop before round %0d", r_next));
  endtask

  // Every served port has the end flit of the last round
  task automatic wait_outputs();
    bit pending;
    for (int waited = 0; waited < 40000; waited += 16) begin
      pending = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (rx_flit[p].size() != 0)
          pending = 1'b1;
        if (port_enable[p] && !port_skip_ok[p] && !rx_stall[p] && round_next > 0
            && port_last_done[p] != round_next - 1)
          pending = 1'b1;
      end
      if (!pending)
        return;
      wait_cycles(16);
    end
    for (int p = 0; p < 4; p++)
      fail($sformatf("mcast%0d: %0d flits unchecked, last round done %0d of %0d",
                     p, rx_flit[p].size(), port_last_done[p], round_next - 1));
  endtask

  task automatic mid_round_action(input int action, input int r);
    case (action)
      ACTION_ENABLE_PORT2: begin
        // Wait until the round's first flit has left the staging buffer
        while (!(port_round[0] == r && port_pos[0] >= 2))
          wait_cycles(4);
        reg_write_word(ADDR_MCAST_ENABLE, 32'hF);
      end
      ACTION_BOUNCE_PORT1: begin
        while (!(port_round[0] == r && port_pos[0] >= 40))
          wait_cycles(4);
        reg_write_word(ADDR_MCAST_ENABLE, 32'hD);
        wait_cycles(150);
        reg_write_word(ADDR_MCAST_ENABLE, 32'hF);
      end
      ACTION_PAUSE_PORT1: begin
        // The round stalls on its held end marker after 100 flits, so the
        // staging buffer stays empty and port 1 is cleared and set again
        // between two reads. The port must then stay in the served set.
        while (!(port_round[0] == r && port_pos[0] >= 100))
          wait_cycles(4);
        wait_cycles(50);
        reg_write_word(ADDR_MCAST_ENABLE, 32'hD);
        reg_write_word(ADDR_MCAST_ENABLE, 32'hF);
        wait_cycles(50);
        if (port_pos[0] != 100)
          fail("stimulus: a staging read during the port 1 bounce");
        port_skip_ok[1] = 1'b0;
      end
      default: ;
    endcase
  endtask

  // A good flit is still waiting in its tile
  function automatic bit unsent(int s, int seq);
    foreach (stage_gate[s][i])
      if (stage_gate[s][i] == seq && !stage_bad[s][i])
        return 1'b1;
    foreach (send_gate[s][i])
      if (send_gate[s][i] == seq && !send_bad[s][i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Rounds with the given enable sets. The end marker of one stream of a
  // round is held while the next set is written, so that the write lands
  // inside that round and takes effect at the next round. With store_first
  // the tiles send what their credits allow before the first round starts.
  task automatic play_rounds_with(input int sets [$], input int actions [$], input bit store_first);
    int first;
    int n;
    int next;
    int holder [$];
    first = round_next;
    n     = sets.size();
    for (int i = 0; i < n; i++) begin
      next = (i + 1 < n) ? sets[i + 1] : 0;
      plan_set[first + i] = sets[i];
      holder.push_back(-1);
      for (int s = 0; s < 16; s++) begin
        if (sets[i][s]) begin
          if (seg_planned[s] >= end_seq[s].size())
            fail($sformatf("stimulus: stream %0d has no segment for round %0d", s, first + i));
          else if ((next != sets[i] || actions[i] != ACTION_NONE) && holder[i] < 0
                   && unsent(s, end_seq[s][seg_planned[s]])) begin
            holder[i] = s;
            hold_seq[s].push_back(end_seq[s][seg_planned[s]]);
          end
          seg_planned[s]++;
        end
      end
      if ((next != sets[i] || actions[i] != ACTION_NONE) && holder[i] < 0)
        fail($sformatf("stimulus: every end marker of round %0d is already sent", first + i));
    end
    for (int s = 0; s < 16; s++) begin
      if (flush_chunk[s] == 0)
        flush_stage(s, 1);
      update_release(s);
    end
    if (mirror_stream_enable != 0)
      fail("stimulus: rounds started while rounds run");
    if (store_first)
      wait_sent(4000);

    reg_write_word(ADDR_STREAM_ENABLE, sets[0]);
    for (int i = 0; i < n; i++) begin
      next = (i + 1 < n) ? sets[i + 1] : 0;
      if (holder[i] >= 0) begin
        wait_round_active(first + i, sets[i]);
        mid_round_action(actions[i], first + i);
        if (next != sets[i])
          reg_write_word(ADDR_STREAM_ENABLE, next);
        release_hold(holder[i]);
      end
    end
    round_next = first + n;
    wait_round_idle(round_next, sets[n - 1]);
    wait_outputs();
  endtask

  task automatic play_rounds(input int sets [$]);
    int actions [$];
    foreach (sets[i])
      actions.push_back(ACTION_NONE);
    play_rounds_with(sets, actions, 1'b0);
  endtask

  task automatic play_one(input int enable);
    int sets [$];
    sets.push_back(enable);
    play_rounds(sets);
  endtask

  // Start one round and leave it running; STREAM_ENABLE is back at 0
  task automatic start_round(input int enable);
    int holder;
    int r;
    r = round_next;
    plan_set[r] = enable;
    holder = -1;
    for (int s = 0; s < 16; s++) begin
      if (enable[s]) begin
        if (holder < 0 && unsent(s, end_seq[s][seg_planned[s]])) begin
          holder = s;
          hold_seq[s].push_back(end_seq[s][seg_planned[s]]);
        end
        seg_planned[s]++;
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (flush_chunk[s] == 0)
        flush_stage(s, 1);
      update_release(s);
    end
    reg_write_word(ADDR_STREAM_ENABLE, enable);
    wait_round_active(r, enable);
    reg_write_word(ADDR_STREAM_ENABLE, 0);
    release_hold(holder);
    round_next = r + 1;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A core reset first lets the scoreboard build every round it can, so that
  // the flits already received are checked before the state is dropped
  real reset_fall_time = 0.0;

  task automatic assert_resets(input bit core, input bit regs, input bit flush);
    if (core && flush) begin
      next_build_try = 0;
      @(posedge core_clk);
      @(posedge core_clk);
      #0.1;
    end
    reset_fall_time = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      sb_clear();
    end
    if (regs)
      reg_rst_n = 1'b0;
  endtask

  task automatic release_resets(input bit core, input bit regs, input real length_ns);
    #(reset_fall_time + length_ns - $realtime);
    if (core) begin
      core_rst_n = 1'b1;
      link_rst_n = 1'b1;
    end
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(input bit core, input bit regs, input real length_ns);
    assert_resets(core, regs, 1'b1);
    release_resets(core, regs, length_ns);
  endtask

  // Reset agent: pulses resets at a chosen register edge of a transfer,
  // counted from the edge that raises reg_req or from reg_ack's rise
  int  agent_mode   = 0;
  int  agent_edges  = 0;
  real agent_offset = 0.0;
  bit  agent_core   = 1'b0;
  bit  agent_regs   = 1'b0;

  always begin
    wait (agent_mode != 0);
    if (agent_mode == 1)
      @(posedge reg_req);
    else
      @(posedge reg_ack);
    repeat (agent_edges) @(posedge reg_clk);
    #(agent_offset);
    pulse_resets(agent_core, agent_regs, 15.0);
    agent_mode = 0;
  end

  task automatic arm_reset(input int mode, input bit core, input bit regs, input int edges, input real offset);
    agent_core   = core;
    agent_regs   = regs;
    agent_edges  = edges;
    agent_offset = offset;
    agent_mode   = mode;
  endtask

  // Both resets from time zero. In the reset run the register side leaves
  // reset first, and the tiles and receivers leave it before the engine.
  initial begin
    string name;
    real   link_early_ns;
    real   core_late_ns;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    link_early_ns = (name == "reset") ? 12.0 : 0.0;
    core_late_ns  = (name == "reset") ? 30.0 : 0.0;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    link_rst_n = 1'b0;

    // The RTL's own checks hold only for states that a reset has reached, so
    // they stay off until the reset has passed every register stage.
    $assertoff(0, dut);
    $assertoff(0, u_lane);
    #25.0;
    $asserton(0, dut);
    $asserton(0, u_lane);
    reg_rst_n = 1'b1;
    #(core_late_ns - link_early_ns);
    link_rst_n = 1'b1;
    #(link_early_ns);
    core_rst_n = 1'b1;
  end

  // ==========================================================================
  // Final checks
  // ==========================================================================
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] summary;
    summary = 32'h0;
    reg_expect(ADDR_STREAM_ENABLE, 32'(mirror_stream_enable), "STREAM_ENABLE");
    reg_expect(ADDR_MCAST_ENABLE, {28'h0, mirror_mcast_enable}, "MCAST_ENABLE");
    for (int p = 0; p < 4; p++) begin
      reg_expect(ADDR_MCAST_LIMIT + 10'(p), 32'(mirror_limit[p]), $sformatf("MCAST_LIMIT%0d", p));
      reg_expect(ADDR_MCAST_STATUS + 10'(p), {rx_tag[p][15:0], 8'h0, 8'(rx_outstanding[p])},
                 $sformatf("MCAST_STATUS%0d", p));
    end
    for (int s = 0; s < 16; s++) begin
      reg_expect(ADDR_STREAM_COUNT + 10'(s), 32'(good_sent[s] - count_base[s]), $sformatf("STREAM_COUNT%0d", s));
      reg_read(ADDR_STREAM_ERROR + 10'(s), data);
      if ((data[2:0] & error_required[s]) != error_required[s] || (data & ~32'(error_allowed[s])) != 0)
        fail($sformatf("STREAM_ERROR%0d reads %08h, expected %0h (%0h allowed)",
                       s, data, error_required[s], error_allowed[s]));
      if (data != 0)
        summary[s] = 1'b1;
    end
    reg_expect(ADDR_ERROR_SUMMARY, summary, "ERROR_SUMMARY");
  endtask

  task automatic final_checks();
    logic [31:0] status;
    wait_cycles(64);
    reg_read(ADDR_ROUND_STATUS, status);
    if (status[0])
      fail($sformatf("a round is still active at the end: ROUND_STATUS %08h", status));
    for (int p = 0; p < 4; p++) begin
      if (rx_flit[p].size() != 0)
        fail($sformatf("mcast%0d: %0d flits never matched a round", p, rx_flit[p].size()));
      if (port_enable[p] && !port_skip_ok[p] && round_next > 0 && port_last_done[p] != round_next - 1)
        fail($sformatf("mcast%0d: last complete round %0d, expected %0d", p, port_last_done[p], round_next - 1));
    end
    for (int s = 0; s < 16; s++)
      if (credits_total[s] != CREDITS + bad_sent[s] + sb_pos[s])
        fail($sformatf("stream %0d: %0d credits returned, expected %0d (%0d reads, %0d drops)",
                       s, credits_total[s], CREDITS + bad_sent[s] + sb_pos[s], sb_pos[s], bad_sent[s]));
    check_registers();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int sets [$];
    gen_round(16'hFFFF, 300, 3, 0);
    gen_round(16'hFFFF, 20000, 3, 0);
    gen_round(16'hFFFF, 300, 3, 0);
    flush_all(1);
    throughput_round      = 1;
    throughput_skip_flits = 3000;
    sets = '{32'hFFFF, 32'hFFFF, 32'hFFFF};
    play_rounds(sets);

    if (throughput_start < 0 || throughput_pairs_after < 4096)
      fail($sformatf("throughput window not inside the round: %0d pairs before, %0d after",
                     throughput_pairs_before, throughput_pairs_after));
    $display("throughput window: cycles %0d to %0d, %0d pairs before, %0d inside, %0d after",
             throughput_start + 1, throughput_start + 4096, throughput_pairs_before,
             throughput_pairs_window, throughput_pairs_after);
    $display("FIGURE pairs_per_cycle %0.4f", real'(throughput_pairs_window) / 4096.0);
  endtask

  // ==========================================================================
  // Run: reorder
  // ==========================================================================
  task automatic run_reorder();
    int sets [$];
    int chunks [4] = '{2, 7, 32, 128};

    // Each stream shuffles within its own chunk size, stream 3 reverses whole windows
    for (int p = 0; p < 4; p++) begin
      rx_delay[p]   = $urandom_range(6, 0);
      rx_percent[p] = $urandom_range(100, 50);
    end
    reg_write_word(ADDR_MCAST_LIMIT + 1, 3);
    reg_write_word(ADDR_MCAST_LIMIT + 3, 16);
    for (int s = 0; s < 16; s++)
      send_percent[s] = $urandom_range(100, 30);

    gen_round(16'hFFFF, 700, 4, 0);
    gen_round(16'hFFFF, 700, 4, 0);
    for (int s = 0; s < 16; s++)
      flush_stage(s, (s == 3) ? -128 : chunks[s % 4]);
    sets = '{32'hFFFF, 32'hFFFF};
    play_rounds(sets);

    gen_round(16'h5AA5, 500, 2, 0);
    gen_round(16'hFFFF, 500, 2, 0);
    for (int s = 0; s < 16; s++)
      flush_stage(s, (s == 3) ? -128 : chunks[(s + 1) % 4]);
    sets = '{32'h5AA5, 32'hFFFF};
    play_rounds(sets);
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================
  task automatic run_errors();
    int          sets [$];
    int          credits_before;
    int          gate;
    int          drops;

    // Idle engine: every expected tag is 0 and no reader runs
    for (int i = 0; i < 9; i++)
      gen_pair(2, 32'h10 + 32'(i), 16'h3F80 + 16'(i));
    gen_end(2);
    gen_bad(2, 16'd3, {32'h777, 16'h4000});
    gen_bad(2, 16'd9, {32'h778, 16'h4000});
    gen_bad(2, 16'd128, {32'h779, 16'h4000});
    gen_bad(2, 16'hFFFF, {32'h77A, 16'h4000});
    gen_bad(2, 16'h4000, {32'h77B, 16'h4000});
    flush_stage(2, 1);
    error_required[2] = ERROR_WINDOW | ERROR_FULL;
    error_allowed[2]  = ERROR_WINDOW | ERROR_FULL;

    // Stream 5: the last tag of the window first, then the first tag past it
    for (int i = 0; i < 127; i++)
      gen_pair(5, 32'h100 + 32'(2 * i), 16'h4000);
    gen_end(5);
    stage_flit[5].push_front(stage_flit[5].pop_back());
    stage_gate[5].push_front(stage_gate[5].pop_back());
    stage_bad[5].push_front(stage_bad[5].pop_back());
    stage_flit[5].insert(1, {32'h77C, 16'h4000, 16'd128});
    stage_gate[5].insert(1, 0);
    stage_bad[5].insert(1, 1'b1);
    flush_stage(5, 1);
    error_required[5] = ERROR_WINDOW;
    error_allowed[5]  = ERROR_WINDOW;

    // Stream 9: a duplicate while the original waits in the reorder buffer
    for (int i = 0; i < 4; i++)
      gen_pair(9, 32'h20 + 32'(i), 16'hC000);
    gen_end(9);
    gen_bad(9, 16'd2, {32'h21, 16'h7F80});
    flush_stage(9, 1);
    error_required[9] = ERROR_FULL;
    error_allowed[9]  = ERROR_FULL;

    // Stream 12: equal and lower indices. The last lower index is read
    // while the end marker is still held, so that it is dropped in a cycle
    // with a pop and no read.
    gen_pair(12, 32'h30, 16'h3F80);
    gen_pair(12, 32'h31, 16'h3F80);
    gen_pair(12, 32'h31, 16'h4000);
    gen_pair(12, 32'h2F, 16'h4040);
    gen_pair(12, 32'h40, 16'h3F80);
    gen_pair(12, 32'h3F, 16'h4080);
    gen_end(12);
    release_seq[12] = end_seq[12][0];
    flush_stage(12, 1);

    // Every other stream: a duplicate, a tag outside the window, and on odd
    // streams an equal index
    for (int s = 0; s < 16; s++) begin
      if (s != 2 && s != 5 && s != 9 && s != 12) begin
        gen_pair(s, 32'h10, 16'h3F80 + 16'(s));
        gen_pair(s, 32'h11 + 32'(s), 16'hBF80);
        if (s % 2 == 1)
          gen_pair(s, 32'h11 + 32'(s), 16'h4000);
        gen_pair(s, 32'h40, 16'h3F80);
        gen_end(s);
        gen_bad(s, 16'd1, {32'h999, 16'h4000});
        gen_bad(s, (s % 2 == 0) ? 16'(128 + s) : 16'(16'hFFF0 - s), {32'h99A, 16'h4000});
        flush_stage(s, 1);
        error_required[s] = ERROR_WINDOW | ERROR_FULL;
        error_allowed[s]  = ERROR_WINDOW | ERROR_FULL;
      end
    end

    wait_cycles(400);
    credits_before = credits_total[2];
    for (int s = 0; s < 16; s++) begin
      drops = (s == 2) ? 5 : (s == 5 || s == 9) ? 1 : (s == 12) ? 0 : 2;
      if (credits_total[s] != CREDITS + drops)
        fail($sformatf("stream %0d returned %0d credits for %0d drops", s, credits_total[s] - CREDITS, drops));
      reg_expect(ADDR_STREAM_COUNT + 10'(s), 32'(good_sent[s]), $sformatf("STREAM_COUNT%0d", s));
      reg_expect(ADDR_STREAM_ERROR + 10'(s), 32'(error_required[s]), $sformatf("STREAM_ERROR%0d", s));
    end
    reg_expect(ADDR_STREAM_COUNT + 2, 32'd10, "STREAM_COUNT2");
    reg_expect(ADDR_STREAM_COUNT + 5, 32'd128, "STREAM_COUNT5");
    reg_expect(ADDR_STREAM_COUNT + 9, 32'd5, "STREAM_COUNT9");
    reg_expect(ADDR_ERROR_SUMMARY, 32'h0000_EFFF, "ERROR_SUMMARY");

    // Write one to clear, one flag at a time
    reg_write_word(ADDR_STREAM_ERROR + 2, 32'h2);
    reg_expect(ADDR_STREAM_ERROR + 2, 32'h1, "STREAM_ERROR2 after clearing FULL");
    reg_write_word(ADDR_STREAM_ERROR + 2, 32'h0);
    reg_write_word(ADDR_STREAM_ERROR + 2, 32'h4);
    reg_expect(ADDR_STREAM_ERROR + 2, 32'h1, "STREAM_ERROR2 after writing 0 and ORDER");
    reg_write_word(ADDR_STREAM_ERROR + 2, 32'hFFFF_FFFE);
    reg_expect(ADDR_STREAM_ERROR + 2, 32'h1, "STREAM_ERROR2 after writing all but WINDOW");
    reg_write_word(ADDR_STREAM_ERROR + 2, 32'h1);
    reg_expect(ADDR_STREAM_ERROR + 2, 32'h0, "STREAM_ERROR2 after clearing WINDOW");
    reg_expect(ADDR_ERROR_SUMMARY, 32'h0000_EFFB, "ERROR_SUMMARY after clearing stream 2");
    error_required[2] = 3'b000;
    error_allowed[2]  = 3'b000;

    // Any write clears a count
    reg_write_word(ADDR_STREAM_COUNT + 9, 32'hDEAD_BEEF);
    reg_expect(ADDR_STREAM_COUNT + 9, 32'h0, "STREAM_COUNT9 after a write");
    count_base[9] = good_sent[9];
    reg_expect(ADDR_STREAM_COUNT + 2, 32'd10, "STREAM_COUNT2 after clearing stream 9");

    // The stored flits merge in one round
    play_one(16'hFFFF);
    if (credits_total[2] != credits_before + 10)
      fail($sformatf("stream 2 returned %0d read credits, expected 10", credits_total[2] - credits_before));

    // Bad flits among flowing traffic: outside the window ahead and behind,
    // duplicates. Every stream first gets one tag past the window for each
    // slot, so that a drop that marked its slot would later be read.
    for (int r = 0; r < 2; r++) begin
      gen_round(16'hFFFF, 500, 3, 8);
      if (r == 0) begin
        for (int s = 0; s < 16; s++) begin
          gate = stage_gate[s][0];
          for (int k = 0; k < 128; k++) begin
            stage_flit[s].insert(k, {32'h0000_0555, 16'h4000, 16'(gate + 128 + k)});
            stage_gate[s].insert(k, gate);
            stage_bad[s].insert(k, 1'b1);
          end
          error_required[s] |= ERROR_WINDOW;
          error_allowed[s]  |= ERROR_WINDOW;
        end
      end
      for (int s = 0; s < 16; s++) begin
        if (s == 0 || s == 7 || s == 11 || s == 14) begin
          logic [63:0] flits [$];
          int          gates [$];
          bit          bads  [$];
          flits = stage_flit[s];
          gates = stage_gate[s];
          bads  = stage_bad[s];
          stage_flit[s].delete();
          stage_gate[s].delete();
          stage_bad[s].delete();
          foreach (flits[i]) begin
            gate = gates[i];
            if ($urandom_range(99, 0) < 6 || i == 0) begin
              gen_bad_at(s, 16'(gate + 128 + $urandom_range(2000, 0)), gate);
              error_required[s] |= ERROR_WINDOW;
            end
            if ($urandom_range(99, 0) < 4) begin
              gen_bad_at(s, 16'(gate - 129 - $urandom_range(2000, 0)), gate);
              error_required[s] |= ERROR_WINDOW;
            end
            stage_flit[s].push_back(flits[i]);
            stage_gate[s].push_back(gates[i]);
            stage_bad[s].push_back(bads[i]);
            if (s == 14 && $urandom_range(99, 0) < 5) begin
              stage_flit[s].push_back({48'h0000_0777_4000, flits[i][15:0]});
              stage_gate[s].push_back(gate + 1);
              stage_bad[s].push_back(1'b1);
              error_allowed[s] |= ERROR_FULL;
            end
          end
          error_allowed[s] |= ERROR_WINDOW;
        end
      end
      flush_all(1);
    end
    sets = '{32'hFFFF, 32'hFFFF};
    play_rounds(sets);

    // Every stream repeats an index once, so that each stream's ORDER event
    // and flag are raised at least once
    for (int s = 0; s < 16; s++) begin
      gen_pair(s, 32'h100 + 32'(s), 16'h3F80);
      gen_pair(s, 32'h100 + 32'(s), 16'h4000);
      gen_pair(s, 32'h200, 16'hBF80);
      gen_end(s);
    end
    flush_all(1);
    play_one(16'hFFFF);
  endtask

  function automatic void gen_bad_at(int s, logic [15:0] tag, int gate);
    stage_flit[s].push_back({32'h0000_0666, 16'h4000, tag});
    stage_gate[s].push_back(gate);
    stage_bad[s].push_back(1'b1);
  endfunction

  // ==========================================================================
  // Run: float
  // ==========================================================================
  logic [63:0]  case_mem   [8192];
  logic [127:0] expect_mem [4096];

  task automatic run_case(input string name, input int chunk);
    int          sets [$];
    int          count;
    int          stream;
    int          first_body;
    logic [63:0] word;

    foreach (case_mem[i])
      case_mem[i] = 64'h0;
    foreach (expect_mem[i])
      expect_mem[i] = 128'h0;
    $readmemh({"tests/cases/", name, ".case.hex"}, case_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);

    for (int i = 0; i < 8192; i++) begin
      word = case_mem[i];
      if (word[63:56] == 8'h00)
        break;
      if (word[63:56] == 8'h01) begin
        sets.push_back(int'(word[15:0]));
      end else begin
        stream = int'(word[55:48]);
        if (word[47:16] == END_INDEX)
          gen_end(stream);
        else
          gen_pair(stream, word[47:16], word[15:0]);
      end
    end

    // A missing or empty file would otherwise compare nothing and pass
    if (sets.size() == 0 || expect_mem[0] == 128'h0) begin
      fail($sformatf("case %s: no rounds or no expected flits in tests/cases", name));
      return;
    end
    flush_all(chunk);

    log_flit.delete();
    log_cycle.delete();
    log_enable = 1'b1;
    first_body = exp_body.size();
    play_rounds(sets);
    log_enable = 1'b0;

    // Scoreboard against the reference model, then the engine against the file
    count = int'(expect_mem[0]);
    if (exp_body.size() - first_body != count)
      fail($sformatf("case %s: scoreboard gives %0d flits, the model %0d", name, exp_body.size() - first_body, count));
    for (int k = 0; k < min_int(count, exp_body.size() - first_body); k++)
      if (exp_body[first_body + k] != expect_mem[k + 1][127:16])
        fail($sformatf("case %s flit %0d: scoreboard %028h, model %028h",
                       name, k, exp_body[first_body + k], expect_mem[k + 1][127:16]));
    if (log_flit.size() != count)
      fail($sformatf("case %s: mcast0 gave %0d flits, the model %0d", name, log_flit.size(), count));
    for (int k = 0; k < min_int(count, log_flit.size()); k++)
      if (log_flit[k] != expect_mem[k + 1])
        fail($sformatf("case %s flit %0d: mcast0 %032h, model %032h", name, k, log_flit[k], expect_mem[k + 1]));
    $display("case %s: %0d rounds, %0d flits compared", name, sets.size(), count);
  endtask

  function automatic logic [15:0] power_of_two(int exponent, bit negative);
    return {negative, 8'(127 + exponent), 7'h0};
  endfunction

  // Every index holds a sum whose round bit is set and whose only sticky bit
  // lies j places below it, at one node of the tree. A node that rounds it
  // to even instead of up shows in the final value, through the BF16 tie at
  // 1 + 2^-8 or through a later cancellation.
  task automatic gen_rounding_sweep();
    logic [31:0] index;
    index = 32'h100;
    for (int k = 0; k < 4; k++) begin
      for (int j = 1; j <= 7; j++) begin
        gen_pair(2 * k, index, 16'h3F80);
        gen_pair(2 * k + 1, index, {9'h067, 7'(1 << (7 - j))});
        gen_pair(8 + 2 * k, index, 16'hBF80);
        index++;
        gen_pair(8 + 2 * k, index, 16'h3F80);
        gen_pair(9 + 2 * k, index, {9'h067, 7'(1 << (7 - j))});
        gen_pair(2 * k, index, 16'hBF80);
        index++;
      end
      for (int j = 1; j <= 23; j++) begin
        gen_pair(2 * k, index, 16'h3F80);
        gen_pair(2 * k + 1, index, power_of_two(-8, 1'b0));
        gen_pair(8 + 2 * k, index, power_of_two(-24, 1'b0));
        gen_pair(9 + 2 * k, index, power_of_two(-24 - j, 1'b0));
        index++;
      end
    end
    for (int j = 1; j <= 23; j++) begin
      for (int node = 0; node < 3; node++) begin
        gen_pair((node == 1) ? 4 : 0, index, 16'h3F80);
        gen_pair((node == 1) ? 5 : 1, index, power_of_two(-8, 1'b0));
        gen_pair((node == 0) ? 2 : (node == 1) ? 6 : 4, index, power_of_two(-24, 1'b0));
        gen_pair((node == 0) ? 3 : (node == 1) ? 7 : 5, index, power_of_two(-24 - j, 1'b0));
        index++;
      end
    end
    for (int d = 2; d <= 23; d++) begin
      for (int j = 1; j < d; j++) begin
        for (int node = 0; node < 2; node++) begin
          gen_pair((node == 0) ? 0 : 4, index, 16'h3F80);
          gen_pair((node == 0) ? 1 : 5, index, power_of_two(-8, 1'b0));
          gen_pair((node == 0) ? 2 : 6, index, power_of_two(-d, 1'b0));
          gen_pair((node == 0) ? 3 : 7, index, power_of_two(-24, 1'b0));
          gen_pair((node == 0) ? 10 : 14, index, power_of_two(-24 - j, 1'b0));
          gen_pair((node == 0) ? 12 : 8, index, power_of_two(-d, 1'b1));
          index++;
        end
      end
    end
  endtask

  // One node operand on stream s: a BF16 value, plus a second one on its
  // level-1 partner (s + 1) unless that is zero, which the lane adds exactly
  function automatic void gen_operand(int s, logic [31:0] index, logic [15:0] high, logic [15:0] low);
    gen_pair(s, index, high);
    if (low != 16'h0000)
      gen_pair(s + 1, index, low);
  endfunction

  // Sums that meet at one chosen node: exact cancellations at every
  // leading-one position, left normalizations that round up onto a BF16 tie,
  // and infinities of both signs
  task automatic gen_node_cases();
    logic [15:0] tie_cases [6][4] = '{
      '{16'h3E07, 16'hB318, 16'hBC92, 16'h32F0},
      '{16'h4184, 16'h3629, 16'hC062, 16'hB617},
      '{16'h4391, 16'hB8BF, 16'hC285, 16'h38B0},
      '{16'h418C, 16'h3634, 16'hC05A, 16'hB60A},
      '{16'h3C06, 16'hB022, 16'hBB29, 16'h3028},
      '{16'h408D, 16'hB525, 16'hBF4A, 16'h34BD}};
    logic [15:0] infinity_cases [5][2] = '{
      '{16'h7F80, 16'hFF80},
      '{16'hFF80, 16'h7F80},
      '{16'h7F80, 16'h7F80},
      '{16'h7F80, 16'hFF7F},
      '{16'hFF7F, 16'h7F80}};
    // Lane level-2 nodes, combine level-1 nodes, root
    int          left  [8] = '{0, 2, 4, 6, 0, 4, 0, 2};
    int          right [8] = '{8, 10, 12, 14, 2, 6, 4, 6};
    logic [31:0] index;

    index = 32'h1000;
    for (int node = 0; node < 8; node++) begin
      for (int k = 2; k <= 23; k++) begin
        gen_operand(left[node], index, 16'h3F80, power_of_two(-k, 1'b0));
        gen_operand(right[node], index, 16'hBF80, 16'h0000);
        index++;
      end
      for (int k = 1; k <= 23; k++) begin
        gen_operand(left[node], index, 16'h4000, 16'h0000);
        gen_operand(right[node], index, 16'hC000, power_of_two(-k, 1'b0));
        index++;
      end
      foreach (tie_cases[c]) begin
        gen_operand(left[node], index, tie_cases[c][0], tie_cases[c][1]);
        gen_operand(right[node], index, tie_cases[c][2], tie_cases[c][3]);
        index++;
      end
      foreach (infinity_cases[c]) begin
        gen_operand(left[node], index, infinity_cases[c][0], 16'h0000);
        gen_operand(right[node], index, infinity_cases[c][1], 16'h0000);
        index++;
      end
    end

    // Level-1 nodes of every lane
    for (int s = 0; s < 16; s += 2) begin
      foreach (infinity_cases[c]) begin
        gen_pair(s, index, infinity_cases[c][0]);
        gen_pair(s + 1, index, infinity_cases[c][1]);
        index++;
      end
    end
  endtask

  task automatic run_float();
    int sets [$];
    run_case("float", 1);
    final_checks();
    pulse_resets(1'b1, 1'b0, 15.0);
    wait_initial_credits();
    run_case("rounds", 1);
    final_checks();
    pulse_resets(1'b1, 1'b0, 15.0);
    wait_initial_credits();
    set_receivers(2, 70);
    lane_start = 1'b1;
    run_case("random", 16);

    // Scoreboard-checked rounds of dense additions
    stress_values = 1'b1;
    gen_round(16'hFFFF, 3000, 2, 0);
    gen_round(16'hFFFF, 3000, 2, 0);
    stress_values = 1'b0;
    gen_rounding_sweep();
    gen_node_cases();
    for (int s = 0; s < 16; s++)
      gen_end(s);
    flush_all(8);
    sets = '{32'hFFFF, 32'hFFFF, 32'hFFFF};
    play_rounds(sets);
    wait (lane_done);
  endtask

  // ==========================================================================
  // Run: enables
  // ==========================================================================
  task automatic run_enables();
    int          sets [$];
    int          actions [$];
    logic [31:0] status;
    int          write_round;
    int          value;
    int          n;

    // Every stream stores its flits first, then one write starts the complete set
    sets = '{32'hFFFF, 32'h00FF, 32'h0F0F, 32'h8001, 32'h0303, 32'hC0C0, 32'h0001, 32'hFFFF,
             32'h1248, 32'h6BD9, 32'hFFFF};
    foreach (sets[i])
      gen_round(sets[i], 40, 3, 0);
    actions.delete();
    foreach (sets[i])
      actions.push_back(ACTION_NONE);
    play_rounds_with(sets, actions, 1'b1);

    // N1 of lane 0 alone: its end marker and, at once, the pairs of its next
    // round, which waits behind a round without it
    gen_pair(1, 32'h10, 16'h3F80);
    gen_pair(1, 32'h20, 16'h4000);
    gen_end(1);
    gen_pair(1, 32'h05, 16'h4040);
    gen_pair(1, 32'h06, 16'h4080);
    gen_end(1);
    gen_pair(8, 32'h30, 16'hBF80);
    gen_end(8);
    sets    = '{32'h0002, 32'h0100, 32'h0002};
    actions = '{ACTION_NONE, ACTION_NONE, ACTION_NONE};
    play_rounds_with(sets, actions, 1'b1);

    // Writes at random points of free-running one-pair rounds
    infer_mode     = 1'b1;
    infer_pending  = 1'b0;
    infer_old      = 16'hFFFF;
    infer_last_old = -1;
    auto_segments  = 1'b1;
    wait_cycles(40);
    reg_write_word(ADDR_STREAM_ENABLE, 16'hFFFF);
    for (int i = 0; i < 14; i++) begin
      wait_cycles($urandom_range(60, 0));
      do
        value = $urandom_range(16'hFFFF, 1);
      while (value == infer_old);
      if (i % 3 == 0)
        value = value | 16'h8001;
      infer_new      = value;
      infer_last_old = -1;
      infer_pending  = 1'b1;
      reg_write_word(ADDR_STREAM_ENABLE, value);
      reg_read(ADDR_ROUND_STATUS, status);
      write_round = full_round(status[15:8]) - (status[0] ? 0 : 1);
      for (int waited = 0; infer_pending && waited < 20000; waited += 8)
        wait_cycles(8);
      if (infer_pending)
        fail($sformatf("enable set %04h never used", value));
      if (infer_last_old > write_round)
        fail($sformatf("round %0d used the old enable set after the write in round %0d",
                       infer_last_old, write_round));
    end
    reg_write_word(ADDR_STREAM_ENABLE, 0);
    do
      reg_read(ADDR_ROUND_STATUS, status);
    while (status[0]);
    auto_segments = 1'b0;
    round_next    = full_round(status[15:8]);
    for (int waited = 0; built_rounds < round_next && waited < 20000; waited += 8)
      wait_cycles(8);
    wait_outputs();
    infer_mode = 1'b0;
    for (int s = 0; s < 16; s++) begin
      seg_planned[s] = 0;
      foreach (end_seq[s][k])
        if (end_seq[s][k] < sb_pos[s])
          seg_planned[s]++;
    end
    $display("enable sweep: %0d rounds", round_next);

    // Round numbers wrap at 256
    n = max_int(260 - round_next, 8);
    repeat (n)
      gen_end(6);
    flush_all(1);
    sets.delete();
    repeat (n)
      sets.push_back(32'h0040);
    play_rounds(sets);

    // With every stream disabled the engine stays idle
    wait_cycles(300);
    if (rx_flit[0].size() != 0 || port_round[0] != round_next - 1 || port_in_round[0])
      fail("flits while every stream is disabled");
  endtask

  // ==========================================================================
  // Run: mcast
  // ==========================================================================
  // Register writes made while a round of the mcast run goes on
  int mcast_script = 0;

  task automatic limit_script();
    while (!(port_round[0] == 0 && port_pos[0] >= 100))
      wait_cycles(8);
    reg_write_word(ADDR_MCAST_LIMIT + 1, 1);
    wait_cycles(300);
    reg_write_word(ADDR_MCAST_LIMIT + 1, 0);
    wait_cycles(400);
    reg_write_word(ADDR_MCAST_LIMIT + 1, 20);
    reg_write_word(ADDR_MCAST_LIMIT + 0, 2);
    reg_write_word(ADDR_MCAST_LIMIT + 3, 255);
    wait_cycles(300);

    // Limit written below the count of a stalled receiver
    rx_stall[2] = 1'b1;
    while (rx_outstanding[2] < 8)
      wait_cycles(2);
    reg_write_word(ADDR_MCAST_LIMIT + 2, 3);
    wait_cycles(100);
    rx_delay[2] = 20;
    rx_stall[2] = 1'b0;
    wait_cycles(600);
    rx_delay[2] = 0;
    for (int p = 0; p < 4; p++)
      reg_write_word(ADDR_MCAST_LIMIT + 10'(p), 8);
  endtask

  task automatic stall_script();
    int flits_before;
    while (!(port_round[0] == 1 && port_pos[0] >= 200))
      wait_cycles(8);
    rx_stall[2] = 1'b1;
    wait_cycles(300);
    flits_before = rx_total[0];
    wait_cycles(200);
    if (rx_total[0] - flits_before > 5)
      fail($sformatf("mcast0 took %0d flits while mcast2 was stalled", rx_total[0] - flits_before));
    reg_write_word(ADDR_MCAST_ENABLE, 32'hB);
  endtask

  always begin
    wait (mcast_script != 0);
    if (mcast_script == 1)
      limit_script();
    else
      stall_script();
    mcast_script = 0;
  end

  task automatic run_mcast();
    int   sets [$];
    int   actions [$];
    int   starts_before;
    int   starts_seen [4];

    rx_delay[0] = 3;   rx_percent[0] = 100;
    rx_delay[1] = 10;  rx_percent[1] = 100;
    rx_delay[2] = 0;   rx_percent[2] = 100;
    rx_delay[3] = 2;   rx_percent[3] = 60;

    // Limits written while flits are outstanding
    gen_round(16'hFFFF, 3000, 3, 0);
    flush_all(1);
    mcast_script = 1;
    play_one(16'hFFFF);
    wait (mcast_script == 0);

    // A stalled port stops every port until it is disabled
    gen_round(16'hFFFF, 3000, 3, 0);
    flush_all(1);
    mcast_script = 2;
    play_one(16'hFFFF);
    wait (mcast_script == 0);
    reg_expect(ADDR_MCAST_STATUS + 2, {rx_tag[2][15:0], 8'h0, 8'(rx_outstanding[2])}, "MCAST_STATUS2 stalled");
    rx_stall[2] = 1'b0;
    wait_cycles(100);

    // Port 2 enabled in mid-round gets the next round whole; port 1 left and
    // rejoined in one round gets a cut round, then the next one whole
    starts_before = port_starts[2].size();
    for (int r = 0; r < 4; r++)
      gen_round(16'hFFFF, (r == 2) ? 1500 : 500, 3, 0);
    flush_all(1);
    rx_delay[1] = 6;
    sets    = '{32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    actions = '{ACTION_ENABLE_PORT2, ACTION_NONE, ACTION_BOUNCE_PORT1, ACTION_NONE};
    play_rounds_with(sets, actions, 1'b0);
    if (port_starts[2].size() <= starts_before || port_starts[2][starts_before] != 3 || port_last_done[2] != 5)
      fail($sformatf("mcast2 after its enable: first round %0d, last %0d, expected 3 and 5",
                     (port_starts[2].size() > starts_before) ? port_starts[2][starts_before] : -1,
                     port_last_done[2]));
    if (port_starts[1].size() < 2 || port_starts[1][port_starts[1].size() - 1] != 5)
      fail("mcast1 did not restart at the round after it rejoined");

    // Credits with nothing outstanding are ignored
    reg_write_word(ADDR_MCAST_LIMIT + 3, 0);
    while (rx_outstanding[3] != 0)
      wait_cycles(4);
    wait_cycles(50);
    rx_extra[3] = 5;
    wait_cycles(50);
    reg_expect(ADDR_MCAST_STATUS + 3, {rx_tag[3][15:0], 16'h0}, "MCAST_STATUS3 after extra credits");
    reg_write_word(ADDR_MCAST_LIMIT + 3, 2);
    rx_delay[3]   = 12;
    rx_percent[3] = 100;
    gen_round(16'hFFFF, 300, 3, 0);
    flush_all(1);
    play_one(16'hFFFF);

    // With no port served the round still drains, and no port sees it
    reg_write_word(ADDR_MCAST_ENABLE, 32'h0);
    for (int p = 0; p < 4; p++)
      starts_seen[p] = port_starts[p].size();
    gen_round(16'hFFFF, 300, 3, 0);
    flush_all(1);
    play_one(16'hFFFF);
    reg_write_word(ADDR_MCAST_ENABLE, 32'hF);
    gen_round(16'hFFFF, 300, 3, 0);
    flush_all(1);
    play_one(16'hFFFF);
    for (int p = 0; p < 4; p++)
      if (port_starts[p].size() != starts_seen[p] + 1 || port_starts[p][starts_seen[p]] != round_next - 1)
        fail($sformatf("mcast%0d: flits of a round served by no port", p));

    // Port 1 cleared and set again while no staging read happens keeps its round
    for (int i = 0; i < 200; i++)
      gen_pair(0, 32'(i), random_value());
    gen_end(0);
    for (int i = 0; i < 200; i++)
      gen_pair(1, 32'(1000 + i), random_value());
    gen_end(1);
    flush_all(1);
    sets    = '{32'h0003};
    actions = '{ACTION_PAUSE_PORT1};
    play_rounds_with(sets, actions, 1'b0);
    if (port_last_done[1] != round_next - 1)
      fail("mcast1 lost its round after a bounce between staging reads");
  endtask

  // ==========================================================================
  // Run: smallest
  // ==========================================================================
  // The carrier holds every index below those of the other streams. Its last
  // tail pairs are sent shuffled, which takes a long carrier's tags through
  // their wrap out of order. Between pair 200 and the tail less 200 pairs
  // mcast0 must take one pair in every cycle.
  task automatic bubble_phase(input int carrier, input int pairs, input int tail, input bit stale_copy);
    int     sets [$];
    int     actions [$];
    longint first_cycle;
    longint last_cycle;
    int     last_pair;
    logic [31:0] index;

    // A copy of tag 0 delivered as 65,408 later tags are read lies just
    // outside the window, so it must be dropped
    for (int i = 0; i < pairs - tail; i++) begin
      if (stale_copy && i == 65408) begin
        gen_bad(carrier, 16'h0, seq_pair[carrier][0]);
        error_required[carrier] |= ERROR_WINDOW;
        error_allowed[carrier]  |= ERROR_WINDOW;
      end
      gen_pair(carrier, 32'(i), random_value());
    end
    flush_stage(carrier, 1);
    wait_cycles(2);
    for (int i = pairs - tail; i < pairs; i++)
      gen_pair(carrier, 32'(i), random_value());
    gen_end(carrier);
    flush_stage(carrier, (tail > 0) ? 32 : 1);
    for (int s = 0; s < 16; s++) begin
      if (s != carrier) begin
        index = 32'(pairs);
        for (int i = 0; i < 80; i++) begin
          index = index + 32'($urandom_range(4, 1));
          gen_pair(s, index, random_value());
        end
        gen_end(s);
      end
    end
    log_flit.delete();
    log_cycle.delete();
    log_enable = 1'b1;
    sets = '{32'hFFFF};
    actions = '{ACTION_NONE};
    play_rounds_with(sets, actions, 1'b1);
    log_enable = 1'b0;

    first_cycle = -1;
    last_cycle  = -1;
    last_pair   = pairs - tail - 200;
    foreach (log_flit[k]) begin
      if (log_flit[k][79:48] == 32'd200)
        first_cycle = log_cycle[k];
      if (log_flit[k][79:48] == 32'(last_pair))
        last_cycle = log_cycle[k];
    end
    if (first_cycle < 0 || last_cycle < 0)
      fail("bubble check: flits not found");
    else if (last_cycle - first_cycle != longint'(last_pair - 200))
      fail($sformatf("stream %0d alone: %0d pairs took %0d cycles", carrier, last_pair - 200, last_cycle - first_cycle));
    else
      $display("stream %0d alone: %0d pairs in %0d cycles", carrier, last_pair - 200, last_cycle - first_cycle);
  endtask

  task automatic run_smallest();
    int latency_max;
    int latency;
    int r;
    int first;

    bubble_phase(13, 65800, 300, 1'b1);
    bubble_phase(0, 2000, 0, 1'b0);

    // Credit of a lone flit on an idle stream
    r = round_next;
    first = seq_count[6];
    for (int i = 0; i < 12; i++)
      gen_pair(6, 32'(i * 3), 16'h3F80);
    gen_end(6);
    release_seq[6] = first;
    flush_stage(6, 1);
    plan_set[r] = 16'h0040;
    seg_planned[6]++;
    reg_write_word(ADDR_STREAM_ENABLE, 16'h0040);
    wait_round_active(r, 16'h0040);
    reg_write_word(ADDR_STREAM_ENABLE, 0);
    latency_max = 0;
    for (int i = 0; i < 13; i++) begin
      release_seq[6] = first + i + 1;
      wait_cycles(40);
      latency = int'(last_credit_cycle[6] - last_send_cycle[6]);
      if (latency <= 0)
        fail($sformatf("no credit for stream 6 flit %0d", i));
      latency_max = max_int(latency_max, latency);
    end
    release_seq[6] = NEVER;
    round_next = r + 1;
    wait_round_idle(round_next, 16'h0040);
    wait_outputs();
    $display("FIGURE stream_credit_cycles %0d", latency_max);
    if (latency_max > 11)
      fail($sformatf("a lone flit's credit took %0d cycles", latency_max));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  localparam logic [15:0] SNAPSHOT = 16'hA5A5;

  task automatic run_registers();
    logic [31:0] data;
    logic [9:0]  unmapped [16] = '{10'h00C, 10'h00D, 10'h00E, 10'h00F, 10'h031, 10'h03F, 10'h040,
                                   10'h041, 10'h081, 10'h0FF, 10'h101, 10'h201, 10'h204, 10'h21C,
                                   10'h22C, 10'h3FF};
    logic [31:0] limits [4] = '{32'h55, 32'hAA, 32'h01, 32'hFE};

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_STREAM_ENABLE, 32'h0, "STREAM_ENABLE");
    reg_expect(ADDR_ROUND_STATUS, 32'h0, "ROUND_STATUS");
    reg_expect(ADDR_MCAST_ENABLE, 32'hF, "MCAST_ENABLE");
    for (int p = 0; p < 4; p++) begin
      reg_expect(ADDR_MCAST_LIMIT + 10'(p), 32'h8, $sformatf("MCAST_LIMIT%0d", p));
      reg_expect(ADDR_MCAST_STATUS + 10'(p), 32'h0, $sformatf("MCAST_STATUS%0d", p));
    end
    for (int s = 0; s < 16; s++) begin
      reg_expect(ADDR_STREAM_COUNT + 10'(s), 32'h0, $sformatf("STREAM_COUNT%0d", s));
      reg_expect(ADDR_STREAM_ERROR + 10'(s), 32'h0, $sformatf("STREAM_ERROR%0d", s));
    end
    reg_expect(ADDR_ERROR_SUMMARY, 32'h0, "ERROR_SUMMARY");
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, "unmapped address");

    // Read and write fields
    reg_write_word(ADDR_MCAST_ENABLE, 32'hFFFF_FFF0);
    reg_expect(ADDR_MCAST_ENABLE, 32'h0, "MCAST_ENABLE upper bits");
    reg_write_word(ADDR_MCAST_ENABLE, 32'h5);
    reg_expect(ADDR_MCAST_ENABLE, 32'h5, "MCAST_ENABLE 5");
    reg_write_word(ADDR_MCAST_ENABLE, 32'hA);
    reg_expect(ADDR_MCAST_ENABLE, 32'hA, "MCAST_ENABLE A");
    reg_write_word(ADDR_MCAST_ENABLE, 32'hF);
    for (int p = 0; p < 4; p++)
      reg_write_word(ADDR_MCAST_LIMIT + 10'(p), 32'hFFFF_FF00 | limits[p]);
    for (int p = 0; p < 4; p++)
      reg_expect(ADDR_MCAST_LIMIT + 10'(p), limits[p], $sformatf("MCAST_LIMIT%0d", p));
    for (int p = 0; p < 4; p++)
      reg_write_word(ADDR_MCAST_LIMIT + 10'(p), 32'h8);
    reg_write_word(ADDR_STREAM_ENABLE, 32'hFFFF_0000);
    reg_expect(ADDR_STREAM_ENABLE, 32'h0, "STREAM_ENABLE upper bits");
    reg_expect(ADDR_ROUND_STATUS, 32'h0, "ROUND_STATUS after a zero enable");

    // A round starts at the first non-zero write and keeps its snapshot
    plan_set[0] = 16'hA5A5;
    for (int s = 0; s < 16; s++)
      if (SNAPSHOT[s]) begin
        gen_end(s);
        seg_planned[s]++;
        hold_seq[s].push_back(end_seq[s][0]);
        update_release(s);
        flush_stage(s, 1);
      end
    reg_write_word(ADDR_STREAM_ENABLE, 32'hFFFF_A5A5);
    reg_expect(ADDR_STREAM_ENABLE, 32'hA5A5, "STREAM_ENABLE");
    reg_expect(ADDR_ROUND_STATUS, 32'hA5A5_0001, "ROUND_STATUS in round 0");
    reg_write_word(ADDR_STREAM_ENABLE, 32'h5A5A);
    reg_expect(ADDR_STREAM_ENABLE, 32'h5A5A, "STREAM_ENABLE");
    reg_expect(ADDR_ROUND_STATUS, 32'hA5A5_0001, "ROUND_STATUS keeps its snapshot");
    reg_write_word(ADDR_STREAM_ENABLE, 32'h0);

    // Read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_write_word(ADDR_ROUND_STATUS, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++)
      reg_write_word(ADDR_MCAST_STATUS + 10'(p), 32'hFFFF_FFFF);
    reg_write_word(ADDR_ERROR_SUMMARY, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_ROUND_STATUS, 32'hA5A5_0001, "ROUND_STATUS after a write");

    // The round ends with a single empty end flit
    for (int s = 0; s < 16; s++)
      if (SNAPSHOT[s])
        release_hold(s);
    round_next = 1;
    wait_round_idle(1, 16'hA5A5);
    wait_outputs();
    for (int p = 0; p < 4; p++)
      reg_expect(ADDR_MCAST_STATUS + 10'(p), 32'h0001_0000, $sformatf("MCAST_STATUS%0d after one flit", p));
    for (int s = 0; s < 16; s++)
      reg_expect(ADDR_STREAM_COUNT + 10'(s), (SNAPSHOT[s]) ? 32'h1 : 32'h0,
                 $sformatf("STREAM_COUNT%0d", s));

    // Sticky flags: WINDOW on stream 3, FULL on stream 12
    gen_bad(3, 16'd300, {32'h1, 16'h3F80});
    flush_stage(3, 1);
    gen_pair(12, 32'h5, 16'h3F80);
    gen_bad(12, 16'd0, {32'h6, 16'h3F80});
    flush_stage(12, 1);
    wait_cycles(100);
    reg_expect(ADDR_STREAM_ERROR + 3, 32'h1, "STREAM_ERROR3");
    reg_expect(ADDR_STREAM_ERROR + 12, 32'h2, "STREAM_ERROR12");
    reg_expect(ADDR_ERROR_SUMMARY, 32'h0000_1008, "ERROR_SUMMARY");
    reg_write_word(ADDR_STREAM_ERROR + 3, 32'h2);
    reg_expect(ADDR_STREAM_ERROR + 3, 32'h1, "STREAM_ERROR3 after clearing FULL");
    reg_write_word(ADDR_STREAM_ERROR + 3, 32'h1);
    reg_expect(ADDR_STREAM_ERROR + 3, 32'h0, "STREAM_ERROR3 after clearing WINDOW");
    reg_expect(ADDR_ERROR_SUMMARY, 32'h0000_1000, "ERROR_SUMMARY");
    error_required[12] = ERROR_FULL;
    error_allowed[12]  = ERROR_FULL;

    // Writes to unmapped and aliased addresses change nothing
    foreach (unmapped[i])
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_expect(ADDR_STREAM_ENABLE, 32'h0, "STREAM_ENABLE after unmapped writes");
    reg_expect(ADDR_ROUND_STATUS, 32'hA5A5_0100, "ROUND_STATUS after unmapped writes");
    reg_expect(ADDR_STREAM_ERROR + 12, 32'h2, "STREAM_ERROR12 after unmapped writes");
    reg_expect(ADDR_STREAM_COUNT + 12, 32'h1, "STREAM_COUNT12 after unmapped writes");
    reg_expect(ADDR_MCAST_ENABLE, 32'hF, "MCAST_ENABLE after unmapped writes");
    for (int p = 0; p < 4; p++)
      reg_expect(ADDR_MCAST_LIMIT + 10'(p), 32'h8, "MCAST_LIMIT after unmapped writes");

    // A count write clears only its own stream
    reg_write_word(ADDR_STREAM_COUNT + 0, 32'h0);
    reg_expect(ADDR_STREAM_COUNT + 0, 32'h0, "STREAM_COUNT0 after a write");
    reg_expect(ADDR_STREAM_COUNT + 2, 32'h1, "STREAM_COUNT2 after clearing stream 0");
    count_base[0] = good_sent[0];

    // Stream 12's stored flit and stream 3 close a round
    gen_end(3);
    gen_end(12);
    flush_all(1);
    play_one(16'h1008);
    $display("FIGURE reg_ack_cycles %0d", reg_latency_max);
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================
  task automatic run_reset();
    bit trigger;

    // The round queued before power-on ended
    play_one(16'hFFFF);
    final_checks();

    // Core reset alone, with both resets, in mid-traffic
    for (int trial = 0; trial < 4; trial++) begin
      reg_write_word(ADDR_MCAST_LIMIT + 0, 5);
      gen_round(16'hFFFF, 1500, 3, 0);
      flush_all(1);
      start_round(16'hFFFF);
      wait_cycles((trial < 2) ? $urandom_range(1000, 200) : $urandom_range(300, 20));

      // The reset falls in the cycle after a credit pulse or after a flit
      next_build_try = 0;
      wait_cycles(2);
      trigger = 1'b0;
      for (int waited = 0; waited < 4000 && !trigger; waited++) begin
        @(posedge core_clk);
        for (int s = 0; s < 16; s++)
          if ((trial < 2) ? stream_credit[s] : stream_valid[s])
            trigger = 1'b1;
      end
      if (!trigger)
        fail("stimulus: no credit or flit to time the reset by");
      #0.1;

      // Stimulus for after the reset is queued while the tiles are held
      assert_resets(1'b1, trial % 2 == 1, 1'b0);
      gen_round(16'hFFFF, 300, 3, 0);
      for (int s = 0; s < 16; s++)
        release_seq[s] = end_seq[s][0];
      flush_all(1);
      release_resets(1'b1, trial % 2 == 1, 15.0);
      reg_expect(ADDR_MCAST_LIMIT + 0, 32'h8, "MCAST_LIMIT0 in the first access after the core reset");
      reg_expect(ADDR_ROUND_STATUS, 32'h0, "ROUND_STATUS after the core reset");
      play_one(16'hFFFF);
      final_checks();
    end

    // Register reset alone in mid-traffic: traffic goes on untouched
    for (int trial = 0; trial < 2; trial++) begin
      reg_write_word(ADDR_MCAST_LIMIT + 1, 6);
      gen_round(16'hFFFF, 1500, 3, 0);
      flush_all(1);
      start_round(16'hFFFF);
      wait_cycles($urandom_range(800, 100));
      pulse_resets(1'b0, 1'b1, 15.0);
      reg_expect(ADDR_MCAST_LIMIT + 1, 32'h6, "MCAST_LIMIT1 in the first access after the register reset");
      wait_round_idle(round_next, 16'hFFFF);
      wait_outputs();
    end
  endtask

  // ==========================================================================
  // Run: reset_transfer
  // ==========================================================================
  // A reset of each kind in each register cycle of a transfer, starting with the
  // register cycle that raises reg_req, then an access in the first cycle after
  task automatic cut_transfer(input bit core, input bit regs, input bit write, input logic [9:0] addr,
                              input logic [31:0] data, input int k, output logic [31:0] rdata,
                              output bit done, output bit acked_before);
    real start;
    start = $realtime;
    arm_reset(1, core, regs, k, 0.4 + 0.29 * (k % 7));
    reg_transfer(write, addr, data, 0, rdata, done);
    wait (agent_mode == 0);
    acked_before = ack_rise_time > start && ack_rise_time < reset_fall_time;
  endtask

  task automatic run_reset_transfer();
    logic [31:0] data;
    logic [31:0] expected;
    bit          done;
    bit          acked_before;

    for (int k = 0; k < 16; k++) begin
      // Core reset during a write
      cut_transfer(1'b1, 1'b0, 1'b1, ADDR_MCAST_LIMIT + 0, 32'h40 + 32'(k), k, data, done, acked_before);
      if (!done)
        fail($sformatf("write cut by the core reset in cycle %0d was not acknowledged", k));
      expected = acked_before ? 32'h8 : 32'h40 + 32'(k);
      reg_expect(ADDR_MCAST_LIMIT + 0, expected, $sformatf("MCAST_LIMIT0, core reset in write cycle %0d", k));
      mirror_limit[0] = int'(expected);
      rx_limit[0]     = int'(expected);

      // Core reset during a read
      reg_write_word(ADDR_MCAST_LIMIT + 1, 32'h60 + 32'(k));
      cut_transfer(1'b1, 1'b0, 1'b0, ADDR_MCAST_LIMIT + 1, 32'h0, k, data, done, acked_before);
      expected = acked_before ? 32'h60 + 32'(k) : 32'h8;
      if (!done || data != expected)
        fail($sformatf("read cut by the core reset in cycle %0d returned %08h, expected %08h", k, data, expected));
      reg_expect(ADDR_MCAST_LIMIT + 1, 32'h8, "MCAST_LIMIT1 after the core reset");

      // Register reset during a write: performed or not, and the next access is sound
      reg_write_word(ADDR_MCAST_LIMIT + 2, 32'h11);
      cut_transfer(1'b0, 1'b1, 1'b1, ADDR_MCAST_LIMIT + 2, 32'h20 + 32'(k), k, data, done, acked_before);
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID after the register reset in write cycle %0d", k));
      reg_read(ADDR_MCAST_LIMIT + 2, data);
      if (data != 32'h11 && data != 32'h20 + 32'(k))
        fail($sformatf("MCAST_LIMIT2 reads %08h after a cut write of %08h", data, 32'h20 + k));
      mirror_limit[2] = int'(data);
      rx_limit[2]     = int'(data);

      // Register reset during a read, then a write in the first cycle after
      cut_transfer(1'b0, 1'b1, 1'b0, ADDR_ID, 32'h0, k, data, done, acked_before);
      reg_write_word(ADDR_MCAST_LIMIT + 3, 32'h30 + 32'(k));
      reg_expect(ADDR_MCAST_LIMIT + 3, 32'h30 + 32'(k), $sformatf("MCAST_LIMIT3 after the register reset in read cycle %0d", k));

      // Both resets during a write
      cut_transfer(1'b1, 1'b1, 1'b1, ADDR_MCAST_LIMIT + 0, 32'h50 + 32'(k), k, data, done, acked_before);
      reg_expect(ADDR_MCAST_LIMIT + 0, 32'h8, $sformatf("MCAST_LIMIT0 after both resets in write cycle %0d", k));
    end

    // A request held high long after reg_ack, across a core reset
    reg_write_word(ADDR_MCAST_LIMIT + 0, 32'h33);
    arm_reset(2, 1'b1, 1'b0, 5, 1.1);
    reg_transfer(1'b1, ADDR_MCAST_LIMIT + 3, 32'h77, 40, data, done);
    wait (agent_mode == 0);
    reg_expect(ADDR_MCAST_LIMIT + 3, 32'h8, "MCAST_LIMIT3 after a held write across the core reset");
    reg_write_word(ADDR_MCAST_LIMIT + 0, 32'h33);
    arm_reset(2, 1'b1, 1'b0, 3, 2.2);
    reg_transfer(1'b0, ADDR_MCAST_LIMIT + 0, 32'h0, 40, data, done);
    wait (agent_mode == 0);
    if (data != 32'h33)
      fail($sformatf("held read across the core reset returned %08h", data));
    reg_expect(ADDR_MCAST_LIMIT + 0, 32'h8, "MCAST_LIMIT0 after the held read");
    wait_initial_credits();

    // Traffic after all of it
    gen_round(16'hFFFF, 200, 3, 0);
    flush_all(1);
    play_one(16'hFFFF);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  // Each run is its own process, which keeps the simulation's code small
  int run_code     = -1;
  bit run_finished = 1'b0;

  function automatic int run_number(string name);
    case (name)
      "workload":       return 1;
      "reorder":        return 2;
      "errors":         return 3;
      "float":          return 4;
      "enables":        return 5;
      "mcast":          return 6;
      "smallest":       return 7;
      "registers":      return 8;
      "reset":          return 9;
      "reset_transfer": return 10;
      default:          return 0;
    endcase
  endfunction

  initial begin
    wait (run_code == 1);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 2);
    run_reorder();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 3);
    run_errors();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 4);
    run_float();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 5);
    run_enables();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 6);
    run_mcast();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 7);
    run_smallest();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 8);
    run_registers();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 9);
    run_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_code == 10);
    run_reset_transfer();
    run_finished = 1'b1;
  end

  real watchdog_ns = 200000.0;
  int  seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    sb_clear();
    set_senders(100);
    set_receivers(0, 100);
    if (test_name == "reset") begin
      // Tiles hold flits before the engine leaves reset, and the first register
      // request waits in the register side until the core is out of reset
      #1.0;
      gen_round(16'hFFFF, 400, 3, 0);
      for (int s = 0; s < 16; s++)
        release_seq[s] = end_seq[s][0];
      flush_all(1);
      wait (reg_rst_n);
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after the register reset");
      if (ack_rise_time < core_rise_time)
        fail("reg_ack before the core left reset");
    end else if (test_name == "registers") begin
      wait (reg_rst_n);
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first access after power-on");
    end
    wait (core_rst_n);
    wait_initial_credits();

    run_code = run_number(test_name);
    if (run_code == 0)
      fail($sformatf("unknown run %s", test_name));
    else
      wait (run_finished);

    final_checks();
    $display("run %s: %0d cycles, %0d mismatches", test_name, cycle, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  end

  initial begin : watchdog
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule

