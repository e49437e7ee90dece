`timescale 1ns/1ps
`default_nettype none

// Bound into the top. Its constraints time the fabric ports on noc_clk as a
// multicycle from the edge that div4_sync marks, which holds only while the
// partitions' clk_div4 rises on those edges and on no other.
module nap_fabric_phase #(
  parameter int IN_WIDTH = 1185,
  parameter int OUT_WIDTH = 592
) (
  input wire logic                      noc_clk,
  input wire logic                      scan_mode,
  input wire logic                      div4_sync,
  input wire logic                      top_reset_hold,
  input wire logic [3:0]                port_reset_hold,
  input wire logic [3:0]                clk_div4,
  input wire logic [3:0][IN_WIDTH-1:0]  fabric_in,    // s_tready and the ingress registers
  input wire logic [3:0][OUT_WIDTH-1:0] fabric_out    // m_* port registers
);

  bit                    armed;
  bit                    judge;
  logic                  sync_before;
  realtime               edge_time;
  int                    rises [4];
  realtime               rise_time [4];
  logic [IN_WIDTH-1:0]   in_before [4];
  logic [OUT_WIDTH-1:0]  out_before [4];

  longint                judged;
  longint                marked_edges;
  longint                in_changes;
  longint                out_changes;
  int                    failures;

  initial begin
    armed = 0;
    judge = 0;
    sync_before = 1'b0;
    edge_time = 0.0;
    judged = 0;
    marked_edges = 0;
    in_changes = 0;
    out_changes = 0;
    failures = 0;
    for (int p = 0; p < 4; p++) begin
      rises[p] = 0;
      rise_time[p] = 0.0;
    end
  end

  // EDGES
  always @(posedge noc_clk)
    edge_time = $realtime;

  for (genvar p = 0; p < 4; p++) begin : g_port
    always @(posedge clk_div4[p]) begin
      rises[p]++;
      rise_time[p] = $realtime;
    end
  end

  // The simulator's default error limit ends the run at the first $error.
  // With +verilator+error+limit raised, the final block reports the count.
  function automatic void fail(string message);
    failures++;
    $error("%0.3f ns: %s", edge_time, message);
  endfunction

  // Half a cycle after each noc_clk edge the clocks and registers have
  // settled. The edge is judged with div4_sync and reset_hold of the cycle
  // it ended, which the previous falling edge sampled. A divider's gates
  // are open in every cycle with reset_hold high, so those edges are left
  // out, and no others.
  always @(negedge noc_clk) begin
    bit marked;
    marked = sync_before === 1'b1;

    if (judge) begin
      judged++;
      if (marked)
        marked_edges++;
      if ($isunknown(sync_before))
        fail("div4_sync is unknown in the cycle before the edge");

      for (int p = 0; p < 4; p++) begin
        if (rises[p] > 1 || (rises[p] == 1 && rise_time[p] != edge_time))
          fail($sformatf("u_port%0d clk_div4 rises off the noc_clk edge (%0d rises, last at %0.3f ns)",
                         p, rises[p], rise_time[p]));
        if (rises[p] > 0 && !marked)
          fail($sformatf("u_port%0d clk_div4 rises at a noc_clk edge that div4_sync does not mark", p));
        if (rises[p] == 0 && marked)
          fail($sformatf("u_port%0d clk_div4 does not rise at a noc_clk edge that div4_sync marks", p));

        if (fabric_in[p] !== in_before[p]) begin
          in_changes++;
          if (!marked)
            fail($sformatf("fab%0d input registers change at a noc_clk edge that div4_sync does not mark", p));
        end
        if (fabric_out[p] !== out_before[p]) begin
          out_changes++;
          if (!marked)
            fail($sformatf("fab%0d_m_* change at a noc_clk edge that div4_sync does not mark", p));
        end
      end
    end

    // STATE OF THIS CYCLE
    if (scan_mode !== 1'b0)
      armed = 0;
    else if (top_reset_hold === 1'b1)
      armed = 1;
    judge = armed && top_reset_hold === 1'b0 && port_reset_hold === 4'b0;
    sync_before = div4_sync;
    for (int p = 0; p < 4; p++) begin
      rises[p] = 0;
      in_before[p] = fabric_in[p];
      out_before[p] = fabric_out[p];
    end
  end

  final begin
    $display("fabric phase %0d noc_clk edges judged, %0d marked, %0d input and %0d output register changes, %0d failures",
             judged, marked_edges, in_changes, out_changes, failures);
    if (judged == 0 || marked_edges == 0)
      $display("BENCH FAIL (fabric phase check judged no marked noc_clk edge)");
    else if (failures > 0)
      $display("BENCH FAIL (%0d fabric phase failures)", failures);
  end

endmodule

bind nap_top nap_fabric_phase u_fabric_phase (
  .noc_clk         (noc_clk),
  .scan_mode       (scan_mode),
  .div4_sync       (div4_sync),
  .top_reset_hold  (u_clkdiv.reset_hold),
  .port_reset_hold ({u_port3.u_clkdiv.reset_hold, u_port2.u_clkdiv.reset_hold,
                     u_port1.u_clkdiv.reset_hold, u_port0.u_clkdiv.reset_hold}),
  .clk_div4        ({u_port3.u_clkdiv.clk_div4, u_port2.u_clkdiv.clk_div4,
                     u_port1.u_clkdiv.clk_div4, u_port0.u_clkdiv.clk_div4}),
  .fabric_in       ({fab3_s_tready, u_port3.u_tx_ingress.beat_valid, u_port3.u_tx_ingress.skid_valid,
                     u_port3.u_tx_ingress.skid_beat, u_port3.u_tx_ingress.out_beat,
                     fab2_s_tready, u_port2.u_tx_ingress.beat_valid, u_port2.u_tx_ingress.skid_valid,
                     u_port2.u_tx_ingress.skid_beat, u_port2.u_tx_ingress.out_beat,
                     fab1_s_tready, u_port1.u_tx_ingress.beat_valid, u_port1.u_tx_ingress.skid_valid,
                     u_port1.u_tx_ingress.skid_beat, u_port1.u_tx_ingress.out_beat,
                     fab0_s_tready, u_port0.u_tx_ingress.beat_valid, u_port0.u_tx_ingress.skid_valid,
                     u_port0.u_tx_ingress.skid_beat, u_port0.u_tx_ingress.out_beat}),
  .fabric_out      ({fab3_m_tvalid, fab3_m_tlast, fab3_m_tdest, fab3_m_tid, fab3_m_tkeep, fab3_m_tdata,
                     fab2_m_tvalid, fab2_m_tlast, fab2_m_tdest, fab2_m_tid, fab2_m_tkeep, fab2_m_tdata,
                     fab1_m_tvalid, fab1_m_tlast, fab1_m_tdest, fab1_m_tid, fab1_m_tkeep, fab1_m_tdata,
                     fab0_m_tvalid, fab0_m_tlast, fab0_m_tdest, fab0_m_tid, fab0_m_tkeep, fab0_m_tdata})
);

`default_nettype wire
