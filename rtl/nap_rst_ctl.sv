// Reset synchronisers and the NoC reset tree.
module nap_rst_ctl (
  input  logic       noc_clk,
  input  logic       noc_rst_n,
  input  logic       reg_clk,
  input  logic       cfg_rst_n,
  output logic [3:0] port_rst,   // rst_in of u_port0 to u_port3
  output logic       top_rst,    // rst_in of the top divider
  output logic       reg_rst
);

  // NOC RESET
  logic noc_rst_n_sync;

  nap_sync #(
    .WIDTH (1)
  ) u_noc_sync (
    .clk (noc_clk),
    .d   (noc_rst_n),
    .q   (noc_rst_n_sync)
  );

  // Five chains of equal length, one per divider, so that each can be placed
  // at its load. The keep stops synthesis from merging them into one.
  logic [3:0][2:0] port_chain;
  logic [2:0]      top_chain;

  (* keep *)
  always_ff @(posedge noc_clk) begin
    for (int p = 0; p < 4; p++) begin
      port_chain[p] <= {port_chain[p][1:0], ~noc_rst_n_sync};
    end
    top_chain <= {top_chain[1:0], ~noc_rst_n_sync};
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_rst[p] = port_chain[p][2];
    end
  end

  assign top_rst = top_chain[2];

  // REGISTER SIDE RESET
  logic cfg_rst_n_sync;

  nap_sync #(
    .WIDTH (1)
  ) u_cfg_sync (
    .clk (reg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign reg_rst = ~cfg_rst_n_sync;

endmodule
