`timescale 1ns/1ps

module nap_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 64;

  // PINS

  logic              noc_clk = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic         cfg_clk = 1'b0;
  logic         noc_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  wire          div4_sync;

  wire          link0_tx_valid, link1_tx_valid, link2_tx_valid, link3_tx_valid;
  wire  [1:0]   link0_tx_vc, link1_tx_vc, link2_tx_vc, link3_tx_vc;
  wire          link0_tx_tail, link1_tx_tail, link2_tx_tail, link3_tx_tail;
  wire  [3:0]   link0_tx_bytes, link1_tx_bytes, link2_tx_bytes, link3_tx_bytes;
  wire  [127:0] link0_tx_flit, link1_tx_flit, link2_tx_flit, link3_tx_flit;
  logic [3:0]   link0_tx_credit = '0, link1_tx_credit = '0, link2_tx_credit = '0, link3_tx_credit = '0;
  logic         link0_rx_valid = 1'b0, link1_rx_valid = 1'b0, link2_rx_valid = 1'b0, link3_rx_valid = 1'b0;
  logic [1:0]   link0_rx_vc = '0, link1_rx_vc = '0, link2_rx_vc = '0, link3_rx_vc = '0;
  logic         link0_rx_tail = 1'b0, link1_rx_tail = 1'b0, link2_rx_tail = 1'b0, link3_rx_tail = 1'b0;
  logic [3:0]   link0_rx_bytes = '0, link1_rx_bytes = '0, link2_rx_bytes = '0, link3_rx_bytes = '0;
  logic [127:0] link0_rx_flit = '0, link1_rx_flit = '0, link2_rx_flit = '0, link3_rx_flit = '0;
  wire  [3:0]   link0_rx_credit, link1_rx_credit, link2_rx_credit, link3_rx_credit;

  logic         fab0_s_tvalid = 1'b0, fab1_s_tvalid = 1'b0, fab2_s_tvalid = 1'b0, fab3_s_tvalid = 1'b0;
  logic [511:0] fab0_s_tdata = '0, fab1_s_tdata = '0, fab2_s_tdata = '0, fab3_s_tdata = '0;
  logic [63:0]  fab0_s_tkeep = '0, fab1_s_tkeep = '0, fab2_s_tkeep = '0, fab3_s_tkeep = '0;
  logic         fab0_s_tlast = 1'b0, fab1_s_tlast = 1'b0, fab2_s_tlast = 1'b0, fab3_s_tlast = 1'b0;
  logic [5:0]   fab0_s_tdest = '0, fab1_s_tdest = '0, fab2_s_tdest = '0, fab3_s_tdest = '0;
  logic [7:0]   fab0_s_tid = '0, fab1_s_tid = '0, fab2_s_tid = '0, fab3_s_tid = '0;
  wire          fab0_s_tready, fab1_s_tready, fab2_s_tready, fab3_s_tready;
  wire          fab0_m_tvalid, fab1_m_tvalid, fab2_m_tvalid, fab3_m_tvalid;
  wire  [511:0] fab0_m_tdata, fab1_m_tdata, fab2_m_tdata, fab3_m_tdata;
  wire  [63:0]  fab0_m_tkeep, fab1_m_tkeep, fab2_m_tkeep, fab3_m_tkeep;
  wire          fab0_m_tlast, fab1_m_tlast, fab2_m_tlast, fab3_m_tlast;
  wire  [5:0]   fab0_m_tdest, fab1_m_tdest, fab2_m_tdest, fab3_m_tdest;
  wire  [7:0]   fab0_m_tid, fab1_m_tid, fab2_m_tid, fab3_m_tid;
  logic         fab0_m_tready = 1'b0, fab1_m_tready = 1'b0, fab2_m_tready = 1'b0, fab3_m_tready = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  nap_top dut (.*);

  // cfg_clk keeps running on its own period, so a register clock that does
  // not follow noc_clk in scan mode breaks its chains.
  initial begin
    #2.3;
    forever #15.0 cfg_clk = ~cfg_clk;
  end
`else
  logic         rst_in = 1'b0;
  logic [1:0]   port_id = 2'd0;

  wire          link_tx_valid;
  wire  [1:0]   link_tx_vc;
  wire          link_tx_tail;
  wire  [3:0]   link_tx_bytes;
  wire  [127:0] link_tx_flit;
  logic [3:0]   link_tx_credit = '0;
  logic         link_rx_valid = 1'b0;
  logic [1:0]   link_rx_vc = '0;
  logic         link_rx_tail = 1'b0;
  logic [3:0]   link_rx_bytes = '0;
  logic [127:0] link_rx_flit = '0;
  wire  [3:0]   link_rx_credit;

  logic         fab_s_tvalid = 1'b0;
  logic [511:0] fab_s_tdata = '0;
  logic [63:0]  fab_s_tkeep = '0;
  logic         fab_s_tlast = 1'b0;
  logic [5:0]   fab_s_tdest = '0;
  logic [7:0]   fab_s_tid = '0;
  wire          fab_s_tready;
  wire          fab_m_tvalid;
  wire  [511:0] fab_m_tdata;
  wire  [63:0]  fab_m_tkeep;
  wire          fab_m_tlast;
  wire  [5:0]   fab_m_tdest;
  wire  [7:0]   fab_m_tid;
  logic         fab_m_tready = 1'b0;

  wire          buf_wr_en;
  wire  [4:0]   buf_wr_row;
  wire  [255:0] buf_wr_data;
  wire          buf_rd_en;
  wire  [4:0]   buf_rd_row;
  logic [255:0] buf_rd_data = '0;

  wire          tbl_rd_en;
  wire  [5:0]   tbl_rd_addr;
  wire          tbl_wr_en;
  wire  [5:0]   tbl_wr_addr;
  wire  [63:0]  tbl_wr_data;
  logic [63:0]  tbl_rd_data = '0;

  logic         rbus_req = 1'b0;
  logic         rbus_write = 1'b0;
  logic [8:0]   rbus_addr = '0;
  logic [31:0]  rbus_wdata = '0;
  wire          rbus_ack;
  wire  [31:0]  rbus_rdata;
  wire          rbus_error;

  wire          port_ready;

  nap_port dut (.*);
`endif

  // RUN STATE

  int                    expected [CHAINS];   // flops per chain, from the chain report
  int                    cycles;
  bit   [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  string                 lengths_file;
  int                    longest;
  int                    failures;

  function automatic string chain_name(int index);
`ifdef SCAN_TOP
    if (index < 64) begin
      return $sformatf("scan_in[%0d] u_port%0d chain %0d", index, index / 16, index % 16);
    end
    return $sformatf("scan_in[%0d] top", index);
`else
    return $sformatf("scan_in[%0d]", index);
`endif
  endfunction

  // PATTERNS
  // A 32-bit Galois LFSR with its own seed for each chain, so that two
  // crossed chains of equal length still mismatch.
  task automatic make_patterns();
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'hACE1_2468 ^ ((c + 1) * 32'h9E37_79B9);
      if (state == 0) begin
        state = 32'h1;
      end
      for (int m = 0; m < cycles; m++) begin
        pattern[c][m] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // CHAIN CHECK
  // The chain's length is the cycle in which the first pattern bit leaves
  // scan_out, found as the first delay at which WINDOW known bits match the
  // start of the pattern. Every later bit must be the pattern delayed by that
  // length, inverted for an odd length because every flop drives the chain
  // from QN. Before that cycle scan_out shows the power-up state.
  task automatic check_chain(int c);
    int    length;
    int    mismatches;
    int    unknowns;
    int    first_bad;
    int    compared;
    int    settled;
    bit    want;
    bit    unknown;
    bit    match;
    bit    pass;
    string detail;
    string measured;
    string verdict;

    length = -1;
    for (int delay = 0; delay + WINDOW <= cycles && length < 0; delay++) begin
      match = 1'b1;
      for (int i = 0; i < WINDOW && match; i++) begin
        match = observed[c][delay + i] === (pattern[c][i] ^ delay[0]);
      end
      if (match) begin
        length = delay;
      end
    end

    mismatches = 0;
    unknowns = 0;
    first_bad = -1;
    compared = 0;
    if (length >= 0) begin
      for (int m = length; m < cycles; m++) begin
        want = pattern[c][m - length] ^ length[0];
        unknown = observed[c][m] !== 1'b0 && observed[c][m] !== 1'b1;
        compared++;
        if (unknown) begin
          unknowns++;
        end else if (observed[c][m] !== want) begin
          mismatches++;
        end
        if (first_bad < 0 && observed[c][m] !== want) begin
          first_bad = m;
        end
      end
    end

    pass = length == expected[c] && mismatches == 0 && unknowns == 0 && compared > length;
    if (length < 0) begin
      settled = 0;
      for (int m = 1; m < cycles; m++) begin
        if (observed[c][m] !== observed[c][m - 1]) begin
          settled = m;
        end
      end
      detail = "no pattern bit seen";
      if (settled < cycles - WINDOW) begin
        detail = $sformatf("no pattern bit seen, scan_out stays %b from cycle %0d", observed[c][settled], settled);
      end
    end else if (mismatches || unknowns) begin
      detail = $sformatf("%0d mismatches, %0d unknown, first in cycle %0d", mismatches, unknowns, first_bad);
    end else if (length != expected[c]) begin
      detail = "length differs from the report";
    end else begin
      detail = "";
    end
    measured = "none";
    verdict = "PASS";
    if (length >= 0) begin
      measured = $sformatf("%0d", length);
    end
    if (!pass) begin
      verdict = "FAIL";
      failures++;
    end
    $display("scan_sim: %-28s length %-5s  report %-5d  compared %-5d  %s  %s", chain_name(c), measured,
             expected[c], compared, verdict, detail);
  endtask

  // SHIFT
  // One cycle is 10 ns: scan_in changes at 1 ns, scan_out is sampled at
  // 4 ns, noc_clk rises at 5 ns and falls at 10 ns.
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_sim: FAIL, no +lengths file given");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end
    $readmemh(lengths_file, expected);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] <= 0) begin
        $display("scan_sim: FAIL, no report length for scan_in[%0d]", c);
        $finish;
      end
      if (expected[c] > longest) begin
        longest = expected[c];
      end
    end

    // A chain up to twice the longest report length is still found.
    cycles = 2 * longest + 200;
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: FAIL, %0d cycles needed, MAX_CYCLES is %0d", cycles, MAX_CYCLES);
      $finish;
    end
    make_patterns();
    $display("scan_sim: %0d chains, longest report %0d, %0d shift cycles", CHAINS, longest, cycles);

    for (int m = 0; m < cycles; m++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][m];
      end
      #3;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][m] = scan_out[c];
      end
      #1 noc_clk = 1'b1;
      #5 noc_clk = 1'b0;
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    $display("scan_sim: %0d chains, %0d pass, %0d fail", CHAINS, CHAINS - failures, failures);
    if (failures) begin
      $display("scan_sim: FAIL");
    end else begin
      $display("scan_sim: PASS");
    end
    $display("scan_sim: end of run");
    $finish;
  end

endmodule
