// ============================================================================
// top_ports.svh  Signals named after the ports of are_top
// ============================================================================

// Clocks and resets
logic         core_clk;
logic         core_rst_n;
logic         reg_clk;
logic         reg_rst_n;

// Stream ports
logic         stream00_valid;
logic [63:0]  stream00_flit;
logic         stream00_credit;
logic         stream01_valid;
logic [63:0]  stream01_flit;
logic         stream01_credit;
logic         stream02_valid;
logic [63:0]  stream02_flit;
logic         stream02_credit;
logic         stream03_valid;
logic [63:0]  stream03_flit;
logic         stream03_credit;
logic         stream04_valid;
logic [63:0]  stream04_flit;
logic         stream04_credit;
logic         stream05_valid;
logic [63:0]  stream05_flit;
logic         stream05_credit;
logic         stream06_valid;
logic [63:0]  stream06_flit;
logic         stream06_credit;
logic         stream07_valid;
logic [63:0]  stream07_flit;
logic         stream07_credit;
logic         stream08_valid;
logic [63:0]  stream08_flit;
logic         stream08_credit;
logic         stream09_valid;
logic [63:0]  stream09_flit;
logic         stream09_credit;
logic         stream10_valid;
logic [63:0]  stream10_flit;
logic         stream10_credit;
logic         stream11_valid;
logic [63:0]  stream11_flit;
logic         stream11_credit;
logic         stream12_valid;
logic [63:0]  stream12_flit;
logic         stream12_credit;
logic         stream13_valid;
logic [63:0]  stream13_flit;
logic         stream13_credit;
logic         stream14_valid;
logic [63:0]  stream14_flit;
logic         stream14_credit;
logic         stream15_valid;
logic [63:0]  stream15_flit;
logic         stream15_credit;

// Multicast ports
logic         mcast0_valid;
logic [127:0] mcast0_flit;
logic         mcast0_credit;
logic         mcast1_valid;
logic [127:0] mcast1_flit;
logic         mcast1_credit;
logic         mcast2_valid;
logic [127:0] mcast2_flit;
logic         mcast2_credit;
logic         mcast3_valid;
logic [127:0] mcast3_flit;
logic         mcast3_credit;

// Register port
logic         reg_req;
logic         reg_write;
logic [9:0]   reg_addr;
logic [31:0]  reg_wdata;
logic         reg_ack;
logic [31:0]  reg_rdata;

// Scan
logic         scan_en;
logic [23:0]  scan_in;
logic [23:0]  scan_out;

// Grouped views, bit n for port n
logic [15:0]  stream_valid;
logic [15:0]  stream_credit;
logic [3:0]   mcast_valid;
logic [3:0]   mcast_credit;

assign {stream15_valid, stream14_valid, stream13_valid, stream12_valid,
        stream11_valid, stream10_valid, stream09_valid, stream08_valid,
        stream07_valid, stream06_valid, stream05_valid, stream04_valid,
        stream03_valid, stream02_valid, stream01_valid, stream00_valid} = stream_valid;

assign stream_credit = {stream15_credit, stream14_credit, stream13_credit, stream12_credit,
                        stream11_credit, stream10_credit, stream09_credit, stream08_credit,
                        stream07_credit, stream06_credit, stream05_credit, stream04_credit,
                        stream03_credit, stream02_credit, stream01_credit, stream00_credit};

assign mcast_valid = {mcast3_valid, mcast2_valid, mcast1_valid, mcast0_valid};

assign {mcast3_credit, mcast2_credit, mcast1_credit, mcast0_credit} = mcast_credit;

// Stream flits stay zero
assign {stream15_flit, stream14_flit, stream13_flit, stream12_flit,
        stream11_flit, stream10_flit, stream09_flit, stream08_flit,
        stream07_flit, stream06_flit, stream05_flit, stream04_flit,
        stream03_flit, stream02_flit, stream01_flit, stream00_flit} = '0;

are_top dut (.*);
