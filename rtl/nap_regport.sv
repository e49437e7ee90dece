// Register port: global registers and the crossing to the port register buses.
module nap_regport (
  input  logic             reg_clk,
  input  logic             reg_rst,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  input  logic             clk_div2,
  input  logic             rst,
  input  logic [3:0]       port_ready,
  output logic [3:0]       rbus_req,
  output logic             rbus_write,
  output logic [8:0]       rbus_addr,
  output logic [31:0]      rbus_wdata,
  input  logic [3:0]       rbus_ack,
  input  logic [3:0][31:0] rbus_rdata,
  input  logic [3:0]       rbus_error
);

  localparam logic [31:0] ID = 32'h4E41_5001;

  // Crossing signals. The request fields and the result are held stable
  // while they are read in the other domain, so only the flags are synchronised.
  logic        xfer_req;      // register side, four-phase request
  logic        xfer_write;
  logic [1:0]  xfer_port;
  logic        xfer_table;
  logic [7:0]  xfer_offset;
  logic [31:0] xfer_wdata;
  logic        noc_ready;     // NoC side
  logic        noc_busy;      // request taken and not yet released
  logic        noc_done;      // four-phase acknowledge
  logic [31:0] noc_rdata;
  logic        noc_error;

  // REGISTER SIDE
  logic ready_sync;
  logic busy_sync;
  logic done_sync;

  nap_sync #(
    .WIDTH (3)
  ) u_reg_sync (
    .clk (reg_clk),
    .d   ({noc_ready, noc_busy, noc_done}),
    .q   ({ready_sync, busy_sync, done_sync})
  );

  // Address decode
  logic       is_global;
  logic [3:0] block;          // 0 to 3 port registers, 4 to 7 tables
  logic       is_id;
  logic       is_scratch;
  logic       is_status;
  logic       global_error;

  assign is_global = reg_addr[11:8] == 4'd0;
  assign block = reg_addr[11:8] - 4'd1;
  assign is_id = reg_addr[7:0] == 8'h00;
  assign is_scratch = reg_addr[7:0] == 8'h01;
  assign is_status = reg_addr[7:0] == 8'h02;
  assign global_error = !(is_scratch || (!reg_write && (is_id || is_status)));

  // Access steps
  logic new_req;
  logic local_done;
  logic xfer_start;
  logic xfer_end;
  logic finish;

  // A NoC access waits while busy_sync or done_sync is set, which after a
  // register-side reset means that an abandoned access is still being served.
  // noc_busy rises within three clk_div2 cycles of xfer_req, well inside the
  // shortest register-side reset, so no abandoned access can be missed.
  assign new_req = reg_req && !reg_ack && !xfer_req;
  assign local_done = new_req && (is_global || block[3] || !ready_sync);
  assign xfer_start = new_req && !is_global && !block[3] && ready_sync && !busy_sync && !done_sync;
  assign xfer_end = xfer_req && (done_sync || !ready_sync);
  assign finish = local_done || xfer_end;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      xfer_req <= 1'b0;
    end else begin
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
      if (xfer_start) begin
        xfer_req <= 1'b1;
      end else if (xfer_end) begin
        xfer_req <= 1'b0;
      end
    end
  end

  // Global registers
  logic [31:0] scratch;
  logic [31:0] global_rdata;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      scratch <= '0;
    end else if (new_req && is_global && is_scratch && reg_write) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    global_rdata = '0;
    if (is_id) begin
      global_rdata = ID;
    end
    if (is_scratch) begin
      global_rdata = scratch;
    end
    if (is_status) begin
      global_rdata[0] = ready_sync;
    end
  end

  // Request fields and answer
  always_ff @(posedge reg_clk) begin
    if (xfer_start) begin
      xfer_write <= reg_write;
      xfer_port <= block[1:0];
      xfer_table <= block[2];
      xfer_offset <= reg_addr[7:0];
      xfer_wdata <= reg_wdata;
    end
    if (finish) begin
      reg_rdata <= xfer_req ? noc_rdata : global_rdata;
      reg_error <= xfer_req ? (noc_error || !done_sync) : (!is_global || global_error);
    end
  end

  // NOC SIDE
  logic req_sync;
  logic req_last;
  logic take;

  nap_sync #(
    .WIDTH (1)
  ) u_noc_sync (
    .clk (clk_div2),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // req_last is set in reset, so a request still high from before the reset
  // is not taken as new. A request that arrives while the ports reset or clear
  // is never taken, because the register side ends it with an error.
  assign take = req_sync && !req_last && noc_ready;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      req_last <= 1'b1;
      noc_ready <= 1'b0;
      noc_busy <= 1'b0;
      noc_done <= 1'b0;
    end else begin
      req_last <= req_sync;
      noc_ready <= &port_ready;
      if (take) begin
        noc_busy <= 1'b1;
      end else if (noc_done && !req_sync) begin
        noc_busy <= 1'b0;
      end
      if (|rbus_ack) begin
        noc_done <= 1'b1;
      end else if (!req_sync) begin
        noc_done <= 1'b0;
      end
    end
  end

  // rbus_req needs no reset of its own, since take is low while noc_ready is.
  always_ff @(posedge clk_div2) begin
    for (int p = 0; p < 4; p++) begin
      rbus_req[p] <= take && xfer_port == 2'(p);
    end
    if (take) begin
      rbus_write <= xfer_write;
      rbus_addr <= {xfer_table, xfer_offset};
      rbus_wdata <= xfer_wdata;
    end
  end

  // Only the addressed port acknowledges, so the acks select the answer.
  logic [31:0] ack_rdata;
  logic        ack_error;

  always_comb begin
    ack_rdata = '0;
    ack_error = 1'b0;
    for (int p = 0; p < 4; p++) begin
      ack_rdata = ack_rdata | (rbus_rdata[p] & {32{rbus_ack[p]}});
      ack_error = ack_error | (rbus_error[p] & rbus_ack[p]);
    end
  end

  always_ff @(posedge clk_div2) begin
    if (|rbus_ack) begin
      noc_rdata <= ack_rdata;
      noc_error <= ack_error;
    end
  end

endmodule
