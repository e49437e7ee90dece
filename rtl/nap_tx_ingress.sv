// Transmit stream input registers with a skid buffer.
module nap_tx_ingress (
  input  logic         clk_div4,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         scrub_done,
  input  logic         cfg_enable,

  input  logic         fab_s_tvalid,
  input  logic [511:0] fab_s_tdata,
  input  logic [63:0]  fab_s_tkeep,
  input  logic         fab_s_tlast,
  input  logic [5:0]   fab_s_tdest,
  input  logic [7:0]   fab_s_tid,
  output logic         fab_s_tready,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_keep,
  output logic         beat_last,
  output logic [5:0]   beat_dest,
  output logic [7:0]   beat_id,
  input  logic         beat_ready,

  output logic         ingress_busy
);

  localparam int WIDTH = 591;

  logic [WIDTH-1:0] fabric_beat;
  logic [WIDTH-1:0] skid_beat;
  logic [WIDTH-1:0] out_beat;
  logic             skid_valid;
  logic             skid_next;
  logic             accept;
  logic             pop;

  assign fabric_beat = {fab_s_tid, fab_s_tdest, fab_s_tlast, fab_s_tkeep, fab_s_tdata};
  assign accept = fab_s_tvalid & fab_s_tready;
  assign pop = beat_valid & beat_ready;

  // VALID BITS
  // tready is low whenever the skid register is full, so no beat arrives then.
  always_comb begin
    if (skid_valid) begin
      skid_next = ~pop;
    end else begin
      skid_next = beat_valid & ~pop & accept;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_s_tready <= 1'b0;
    end else begin
      if (skid_valid) begin
        beat_valid <= 1'b1;
      end else if (!beat_valid || pop) begin
        beat_valid <= accept;
      end
      skid_valid <= skid_next;
      fab_s_tready <= scrub_done & cfg_enable & ~skid_next;
    end
  end

  // DATA
  logic skid_clk;
  logic out_clk;

  nap_clk_gate u_skid_gate (
    .clk         (clk_div4),
    .enable      (~skid_valid & skid_next),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  nap_clk_gate u_out_gate (
    .clk         (clk_div4),
    .enable      (~beat_valid | pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= fabric_beat;
  end

  always_ff @(posedge out_clk) begin
    out_beat <= skid_valid ? skid_beat : fabric_beat;
  end

  assign {beat_id, beat_dest, beat_last, beat_keep, beat_data} = out_beat;

  assign ingress_busy = beat_valid | skid_valid;

endmodule
