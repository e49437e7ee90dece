// Splits each transmit beat into 256-bit words.
module nap_tx_narrow (
  input  logic         clk_div2,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         slot_odd,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  input  logic         beat_last,
  input  logic [5:0]   beat_dest,
  input  logic [7:0]   beat_id,
  output logic         beat_ready,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_first,
  output logic         word_end,
  output logic [63:0]  word_keep,
  output logic [5:0]   word_high,
  output logic         word_last,
  output logic [5:0]   word_dest,
  output logic [7:0]   word_id,
  input  logic         word_ready,

  output logic         narrow_busy
);

  logic [511:0] byte_mask;
  logic [255:0] hold_data;
  logic         hold_valid;
  logic         taken;
  logic         single;
  logic         accept;
  logic         accept_low;

  // BYTE MASK
  // Bytes that are not kept leave as zeros.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      byte_mask[8*i +: 8] = {8{beat_keep[i]}};
    end
  end

  // HIGHEST KEPT BYTE
  always_comb begin
    word_high = 6'd0;
    for (int i = 1; i < 64; i++) begin
      if (beat_keep[i]) begin
        word_high = 6'(i);
      end
    end
  end

  // A beat with nothing kept above byte 31 ends its packet in its low word.
  assign single = ~|beat_keep[63:32];

  // WORD SELECT
  assign word_valid = hold_valid | (beat_valid & ~taken);
  assign word_first = ~hold_valid;
  assign word_end = hold_valid | single;
  assign word_data = hold_valid ? hold_data : (beat_data[255:0] & byte_mask[255:0]);
  assign word_keep = beat_keep;
  assign word_last = beat_last;
  assign word_dest = beat_dest;
  assign word_id = beat_id;

  assign accept = word_valid & word_ready;
  assign accept_low = accept & ~hold_valid;

  // BEAT RELEASE
  // The ingress registers move only at clk_div4 edges, which end the cycles
  // with slot_odd set (slot[0]). A beat whose low word has left waits there
  // as taken.
  assign beat_ready = slot_odd & (taken | accept_low);

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      hold_valid <= 1'b0;
      taken <= 1'b0;
    end else begin
      if (accept) begin
        hold_valid <= ~hold_valid & ~single;
      end
      taken <= (taken | accept_low) & ~slot_odd;
    end
  end

  logic hold_clk;

  nap_clk_gate u_hold_gate (
    .clk         (clk_div2),
    .enable      (accept_low),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= beat_data[511:256] & byte_mask[511:256];
  end

  assign narrow_busy = hold_valid | taken;

endmodule
