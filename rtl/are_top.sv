// ============================================================================
// are_top.sv  Daruma-ARE sparse all-reduce merge engine
// ============================================================================

module are_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         stream00_valid,
  input  logic [63:0]  stream00_flit,
  output logic         stream00_credit,
  input  logic         stream01_valid,
  input  logic [63:0]  stream01_flit,
  output logic         stream01_credit,
  input  logic         stream02_valid,
  input  logic [63:0]  stream02_flit,
  output logic         stream02_credit,
  input  logic         stream03_valid,
  input  logic [63:0]  stream03_flit,
  output logic         stream03_credit,
  input  logic         stream04_valid,
  input  logic [63:0]  stream04_flit,
  output logic         stream04_credit,
  input  logic         stream05_valid,
  input  logic [63:0]  stream05_flit,
  output logic         stream05_credit,
  input  logic         stream06_valid,
  input  logic [63:0]  stream06_flit,
  output logic         stream06_credit,
  input  logic         stream07_valid,
  input  logic [63:0]  stream07_flit,
  output logic         stream07_credit,
  input  logic         stream08_valid,
  input  logic [63:0]  stream08_flit,
  output logic         stream08_credit,
  input  logic         stream09_valid,
  input  logic [63:0]  stream09_flit,
  output logic         stream09_credit,
  input  logic         stream10_valid,
  input  logic [63:0]  stream10_flit,
  output logic         stream10_credit,
  input  logic         stream11_valid,
  input  logic [63:0]  stream11_flit,
  output logic         stream11_credit,
  input  logic         stream12_valid,
  input  logic [63:0]  stream12_flit,
  output logic         stream12_credit,
  input  logic         stream13_valid,
  input  logic [63:0]  stream13_flit,
  output logic         stream13_credit,
  input  logic         stream14_valid,
  input  logic [63:0]  stream14_flit,
  output logic         stream14_credit,
  input  logic         stream15_valid,
  input  logic [63:0]  stream15_flit,
  output logic         stream15_credit,
  output logic         mcast0_valid,
  output logic [127:0] mcast0_flit,
  input  logic         mcast0_credit,
  output logic         mcast1_valid,
  output logic [127:0] mcast1_flit,
  input  logic         mcast1_credit,
  output logic         mcast2_valid,
  output logic [127:0] mcast2_flit,
  input  logic         mcast2_credit,
  output logic         mcast3_valid,
  output logic [127:0] mcast3_flit,
  input  logic         mcast3_credit,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  // No register field lies above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // Chains [3:0] of the top are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Copies of the core reset: [15:0] stream ports, [19:16] lanes,
  // [20] combine, [24:21] multicast ports, [25] round control and registers
  logic [25:0] core_reset_n;
  logic reg_reset_n;
  logic core_reset_reg_n;

  are_reset_control #(
    .COPIES (26)
  ) u_reset_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .core_reset_n     (core_reset_n),
    .reg_reset_n      (reg_reset_n),
    .core_reset_reg_n (core_reset_reg_n)
  );

  // ==========================================================================
  // Stream ports
  // ==========================================================================

  logic [15:0]   stream_valid;
  logic [1023:0] stream_flit;
  logic [15:0]   stream_credit;

  assign stream_valid[0]        = stream00_valid;
  assign stream_valid[1]        = stream01_valid;
  assign stream_valid[2]        = stream02_valid;
  assign stream_valid[3]        = stream03_valid;
  assign stream_valid[4]        = stream04_valid;
  assign stream_valid[5]        = stream05_valid;
  assign stream_valid[6]        = stream06_valid;
  assign stream_valid[7]        = stream07_valid;
  assign stream_valid[8]        = stream08_valid;
  assign stream_valid[9]        = stream09_valid;
  assign stream_valid[10]       = stream10_valid;
  assign stream_valid[11]       = stream11_valid;
  assign stream_valid[12]       = stream12_valid;
  assign stream_valid[13]       = stream13_valid;
  assign stream_valid[14]       = stream14_valid;
  assign stream_valid[15]       = stream15_valid;

  assign stream_flit[0 +: 64]   = stream00_flit;
  assign stream_flit[64 +: 64]  = stream01_flit;
  assign stream_flit[128 +: 64] = stream02_flit;
  assign stream_flit[192 +: 64] = stream03_flit;
  assign stream_flit[256 +: 64] = stream04_flit;
  assign stream_flit[320 +: 64] = stream05_flit;
  assign stream_flit[384 +: 64] = stream06_flit;
  assign stream_flit[448 +: 64] = stream07_flit;
  assign stream_flit[512 +: 64] = stream08_flit;
  assign stream_flit[576 +: 64] = stream09_flit;
  assign stream_flit[640 +: 64] = stream10_flit;
  assign stream_flit[704 +: 64] = stream11_flit;
  assign stream_flit[768 +: 64] = stream12_flit;
  assign stream_flit[832 +: 64] = stream13_flit;
  assign stream_flit[896 +: 64] = stream14_flit;
  assign stream_flit[960 +: 64] = stream15_flit;

  assign stream00_credit = stream_credit[0];
  assign stream01_credit = stream_credit[1];
  assign stream02_credit = stream_credit[2];
  assign stream03_credit = stream_credit[3];
  assign stream04_credit = stream_credit[4];
  assign stream05_credit = stream_credit[5];
  assign stream06_credit = stream_credit[6];
  assign stream07_credit = stream_credit[7];
  assign stream08_credit = stream_credit[8];
  assign stream09_credit = stream_credit[9];
  assign stream10_credit = stream_credit[10];
  assign stream11_credit = stream_credit[11];
  assign stream12_credit = stream_credit[12];
  assign stream13_credit = stream_credit[13];
  assign stream14_credit = stream_credit[14];
  assign stream15_credit = stream_credit[15];

  // Lane-ordered signals: lane k input i at bit 4k+i (N0, N1, S0, S1)
  logic [15:0]   lane_in_valid;
  logic [1023:0] lane_in_flit;
  logic [15:0]   lane_in_credit;
  logic [15:0]   lane_round_enable;
  logic [15:0]   lane_event_accept;
  logic [15:0]   lane_event_window;
  logic [15:0]   lane_event_full;
  logic [15:0]   lane_event_order;

  // Stream-ordered signals
  logic [15:0]   round_enable;
  logic [15:0]   event_accept;
  logic [15:0]   event_window;
  logic [15:0]   event_full;
  logic [15:0]   event_order;

  // Streams 2k and 2k+1 of each edge go to lane k
  for (genvar s = 0; s < 16; s++) begin : stream
    localparam int LANE  = (s % 8) / 2;
    localparam int INPUT = 2 * (s / 8) + (s % 2);
    localparam int SLOT  = 4 * LANE + INPUT;

    are_stream_port u_port (
      .core_clk      (core_clk),
      .core_reset_n  (core_reset_n[s]),
      .scan_en       (scan_en),
      .stream_valid  (stream_valid[s]),
      .stream_flit   (stream_flit[64*s +: 64]),
      .stream_credit (stream_credit[s]),
      .lane_valid    (lane_in_valid[SLOT]),
      .lane_flit     (lane_in_flit[64*SLOT +: 64]),
      .lane_credit   (lane_in_credit[SLOT])
    );

    assign lane_round_enable[SLOT] = round_enable[s];
    assign event_accept[s]         = lane_event_accept[SLOT];
    assign event_window[s]         = lane_event_window[SLOT];
    assign event_full[s]           = lane_event_full[SLOT];
    assign event_order[s]          = lane_event_order[SLOT];
  end

  // ==========================================================================
  // Merge lanes
  // ==========================================================================

  logic         round_start;
  logic [3:0]   lane_valid;
  logic [127:0] lane_index;
  logic [127:0] lane_value;
  logic [3:0]   lane_credit;

  are_lane u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[16]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .in_valid     (lane_in_valid[3:0]),
    .in_flit      (lane_in_flit[255:0]),
    .in_credit    (lane_in_credit[3:0]),
    .round_start  (round_start),
    .round_enable (lane_round_enable[3:0]),
    .out_valid    (lane_valid[0]),
    .out_index    (lane_index[31:0]),
    .out_value    (lane_value[31:0]),
    .out_credit   (lane_credit[0]),
    .event_accept (lane_event_accept[3:0]),
    .event_window (lane_event_window[3:0]),
    .event_full   (lane_event_full[3:0]),
    .event_order  (lane_event_order[3:0])
  );

  are_lane u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[17]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .in_valid     (lane_in_valid[7:4]),
    .in_flit      (lane_in_flit[511:256]),
    .in_credit    (lane_in_credit[7:4]),
    .round_start  (round_start),
    .round_enable (lane_round_enable[7:4]),
    .out_valid    (lane_valid[1]),
    .out_index    (lane_index[63:32]),
    .out_value    (lane_value[63:32]),
    .out_credit   (lane_credit[1]),
    .event_accept (lane_event_accept[7:4]),
    .event_window (lane_event_window[7:4]),
    .event_full   (lane_event_full[7:4]),
    .event_order  (lane_event_order[7:4])
  );

  are_lane u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[18]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .in_valid     (lane_in_valid[11:8]),
    .in_flit      (lane_in_flit[767:512]),
    .in_credit    (lane_in_credit[11:8]),
    .round_start  (round_start),
    .round_enable (lane_round_enable[11:8]),
    .out_valid    (lane_valid[2]),
    .out_index    (lane_index[95:64]),
    .out_value    (lane_value[95:64]),
    .out_credit   (lane_credit[2]),
    .event_accept (lane_event_accept[11:8]),
    .event_window (lane_event_window[11:8]),
    .event_full   (lane_event_full[11:8]),
    .event_order  (lane_event_order[11:8])
  );

  are_lane u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[19]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .in_valid     (lane_in_valid[15:12]),
    .in_flit      (lane_in_flit[1023:768]),
    .in_credit    (lane_in_credit[15:12]),
    .round_start  (round_start),
    .round_enable (lane_round_enable[15:12]),
    .out_valid    (lane_valid[3]),
    .out_index    (lane_index[127:96]),
    .out_value    (lane_value[127:96]),
    .out_credit   (lane_credit[3]),
    .event_accept (lane_event_accept[15:12]),
    .event_window (lane_event_window[15:12]),
    .event_full   (lane_event_full[15:12]),
    .event_order  (lane_event_order[15:12])
  );

  // ==========================================================================
  // Combine
  // ==========================================================================

  logic [3:0]   lane_present;
  logic         round_done;
  logic [3:0]   mcast_enable;
  logic [3:0]   flit_valid;
  logic [111:0] flit_body;
  logic [3:0]   flit_credit;

  are_combine u_combine (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n[20]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .lane_valid   (lane_valid),
    .lane_index   (lane_index),
    .lane_value   (lane_value),
    .lane_credit  (lane_credit),
    .round_start  (round_start),
    .round_enable (lane_present),
    .round_done   (round_done),
    .port_enable  (mcast_enable),
    .flit_valid   (flit_valid),
    .flit_body    (flit_body),
    .flit_credit  (flit_credit)
  );

  // ==========================================================================
  // Multicast ports
  // ==========================================================================

  logic [3:0]   mcast_valid;
  logic [511:0] mcast_flit;
  logic [3:0]   mcast_credit;
  logic [31:0]  mcast_limit;
  logic [31:0]  mcast_outstanding;
  logic [63:0]  mcast_next_tag;

  for (genvar p = 0; p < 4; p++) begin : mcast
    are_mcast_port u_port (
      .core_clk           (core_clk),
      .core_reset_n       (core_reset_n[21+p]),
      .scan_en            (scan_en),
      .push               (flit_valid[p]),
      .push_body          (flit_body),
      .pop_credit         (flit_credit[p]),
      .limit              (mcast_limit[8*p +: 8]),
      .mcast_valid        (mcast_valid[p]),
      .mcast_flit         (mcast_flit[128*p +: 128]),
      .mcast_credit       (mcast_credit[p]),
      .status_outstanding (mcast_outstanding[8*p +: 8]),
      .status_tag         (mcast_next_tag[16*p +: 16])
    );
  end

  assign mcast0_valid = mcast_valid[0];
  assign mcast1_valid = mcast_valid[1];
  assign mcast2_valid = mcast_valid[2];
  assign mcast3_valid = mcast_valid[3];

  assign mcast0_flit  = mcast_flit[0 +: 128];
  assign mcast1_flit  = mcast_flit[128 +: 128];
  assign mcast2_flit  = mcast_flit[256 +: 128];
  assign mcast3_flit  = mcast_flit[384 +: 128];

  assign mcast_credit[0] = mcast0_credit;
  assign mcast_credit[1] = mcast1_credit;
  assign mcast_credit[2] = mcast2_credit;
  assign mcast_credit[3] = mcast3_credit;

  // ==========================================================================
  // Round control
  // ==========================================================================

  logic [15:0] stream_enable;
  logic        round_active;
  logic [7:0]  round_number;

  are_round_control u_round_control (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n[25]),
    .scan_en       (scan_en),
    .stream_enable (stream_enable),
    .round_done    (round_done),
    .round_start   (round_start),
    .round_active  (round_active),
    .round_number  (round_number),
    .round_enable  (round_enable),
    .lane_present  (lane_present)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_wdata;
  logic [31:0] read_word;

  are_register_port u_register_port (
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .core_reset_reg_n (core_reset_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[15:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_reset_n     (core_reset_n[25]),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .read_word        (read_word)
  );

  are_register_block u_register_block (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n[25]),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .read_word         (read_word),
    .event_accept      (event_accept),
    .event_window      (event_window),
    .event_full        (event_full),
    .event_order       (event_order),
    .round_active      (round_active),
    .round_number      (round_number),
    .round_enable      (round_enable),
    .mcast_outstanding (mcast_outstanding),
    .mcast_next_tag    (mcast_next_tag),
    .stream_enable     (stream_enable),
    .mcast_enable      (mcast_enable),
    .mcast_limit       (mcast_limit)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out[3:0] = 4'd0;

endmodule
