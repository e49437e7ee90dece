// Clock divider, phase counter and logic reset.
module nap_clkdiv (
  input  logic       noc_clk,
  input  logic       rst_in,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [2:0] phase,
  output logic [1:0] slot,
  output logic       mid,
  output logic       rst
);

  logic div2_enable;
  logic div4_enable;

  // PHASE COUNTER
  // Reset by rst_in directly, so every divider restarts on the same edge.
  always_ff @(posedge noc_clk) begin
    if (rst_in) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign slot = phase[2:1];
  assign mid = ~phase[0];

  // LOGIC RESET
  // phase restarts at 0 when rst_in falls, so the eighth cycle after it ends where phase wraps.
  always_ff @(posedge noc_clk) begin
    if (rst_in) begin
      rst <= 1'b1;
    end else if (phase == 3'd7) begin
      rst <= 1'b0;
    end
  end

  // DIVIDED CLOCKS
  assign div2_enable = phase[0] | scan_mode;
  assign div4_enable = (phase[1] & phase[0]) | scan_mode;

  nap_clk_gate u_gate_div2 (
    .clk         (noc_clk),
    .enable      (div2_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_div2)
  );

  nap_clk_gate u_gate_div4 (
    .clk         (noc_clk),
    .enable      (div4_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_div4)
  );

endmodule
