// Bits 64s+63 to 64s of the four buffer banks, with their slot multiplexers.
module nap_buf_slice (
  input  logic             clk_div2,
  input  logic [1:0]       slot,
  input  logic [3:0]       wr_en,
  input  logic [3:0][4:0]  wr_row,
  input  logic [3:0][63:0] wr_data,
  input  logic [3:0]       rd_en,
  input  logic [3:0][4:0]  rd_row,
  output logic [3:0][63:0] rd_data
);

  // REQUEST REGISTERS, ONE SET PER PORT
  logic [3:0]       wr_en_q;
  logic [3:0][4:0]  wr_row_q;
  logic [3:0][63:0] wr_data_q;
  logic [3:0]       rd_en_q;
  logic [3:0][4:0]  rd_row_q;

  // The enables carry no reset. The partition holds its pins low in reset, and
  // a stray write during reset only hits a row that is written before it is read.
  always_ff @(posedge clk_div2) begin
    wr_en_q <= wr_en;
    wr_row_q <= wr_row;
    wr_data_q <= wr_data;
    rd_en_q <= rd_en;
    rd_row_q <= rd_row;
  end

  // SLOT OF THIS CYCLE
  // The divider's slot advances at the clk_div2 edge, so a register of that
  // edge takes the slot that ends and adds one. The selects then come from a
  // register beside the banks instead of the one counter of the top.
  logic [1:0] slot_q;

  always_ff @(posedge clk_div2) begin
    slot_q <= slot + 2'd1;
  end

  // BANK SELECT BY SLOT
  // In slot u bank b is written by port b - u + 1 and read by port b - u - 1.
  logic [3:0][1:0]  wr_port;
  logic [3:0][1:0]  rd_port;
  logic [3:0]       bank_wr_en;
  logic [3:0][6:0]  bank_wr_addr;
  logic [3:0][63:0] bank_wr_data;
  logic [3:0]       bank_rd_en;
  logic [3:0][6:0]  bank_rd_addr;
  logic [3:0][63:0] bank_rd_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_port[b] = 2'(b + 1) - slot_q;
      rd_port[b] = 2'(b + 3) - slot_q;
      bank_wr_en[b] = wr_en_q[wr_port[b]];
      bank_wr_addr[b] = {wr_port[b], wr_row_q[wr_port[b]]};
      bank_wr_data[b] = wr_data_q[wr_port[b]];
      bank_rd_en[b] = rd_en_q[rd_port[b]];
      bank_rd_addr[b] = {rd_port[b], rd_row_q[rd_port[b]]};
    end
  end

  // BANKS
  nap_buf_ram u_ram0 (
    .clk     (clk_div2),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[0]),
    .rd_data (bank_rd_data[0])
  );

  nap_buf_ram u_ram1 (
    .clk     (clk_div2),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[1]),
    .rd_data (bank_rd_data[1])
  );

  nap_buf_ram u_ram2 (
    .clk     (clk_div2),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[2]),
    .rd_data (bank_rd_data[2])
  );

  nap_buf_ram u_ram3 (
    .clk     (clk_div2),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[3]),
    .wr_data (bank_wr_data[3]),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[3]),
    .rd_data (bank_rd_data[3])
  );

  // READ OUTPUT REGISTERS AND PORT MULTIPLEXER
  // Port p takes bank p + u - 1 in slot u, two slots after the bank was addressed.
  logic [3:0][63:0] bank_q;

  always_ff @(posedge clk_div2) begin
    bank_q <= bank_rd_data;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_data[p] = bank_q[2'(p + 3) + slot_q];
    end
  end

endmodule
