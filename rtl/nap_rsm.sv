// Receive packet descriptors, open packets and per-VC delivery order.
module nap_rsm (
  input  logic               clk_div2,
  input  logic               rst,

  output logic               desc_avail,
  output logic [3:0]         desc_free,
  input  logic               open_valid,
  input  logic [1:0]         open_vc,
  input  logic [5:0]         open_dst,
  input  logic [7:0]         open_tid,
  input  logic               open_last,
  input  logic [63:0]        open_keep,

  output logic [2:0]         vc_open,
  output logic [2:0][3:0]    vc_desc,
  output logic [2:0][2:0]    vc_cell,
  output logic [2:0][1:0]    vc_bank,
  input  logic               place_valid,
  input  logic [1:0]         place_vc,
  input  logic [1:0]         place_bank,
  input  logic               place_end,

  input  logic               table_done,
  input  logic [3:0]         table_done_desc,

  output logic [2:0]         head_ready,
  output logic [2:0][3:0]    head_desc,
  output logic [2:0][1:0]    head_bank,
  output logic [2:0][2:0]    head_last,
  input  logic               read_free,
  input  logic [1:0]         read_free_vc,

  input  logic [3:0]         meta_desc,
  output logic [5:0]         meta_dst,
  output logic [7:0]         meta_tid,
  output logic               meta_last,
  output logic [63:0]        meta_keep,

  output logic               desc_idle
);

  // Descriptor d owns rows 2d and 2d + 1 of every bank. Cells k and k + 4 of a
  // packet share a bank, so cell k goes to row 2d + k[2]. This is exactly the
  // two-rows-per-bank reservation, so no free row lists are kept.

  // DESCRIPTORS
  logic [15:0]        valid;
  logic [15:0]        complete;
  logic [15:0]        tbl_done;
  logic [15:0][1:0]   first_bank;
  logic [15:0][2:0]   last_cell;
  logic [15:0][3:0]   next_desc;
  logic [15:0][5:0]   dst;
  logic [15:0][7:0]   tid;
  logic [15:0]        last;
  logic [15:0][63:0]  keep;

  // OPEN PACKET AND ORDER LIST PER VC
  logic [2:0]         open;
  logic [2:0][3:0]    open_desc;
  logic [2:0][2:0]    next_cell;
  logic [2:0][1:0]    bank;
  logic [2:0][3:0]    list_head;
  logic [2:0][3:0]    list_tail;
  logic [2:0][4:0]    list_count;

  // FREE DESCRIPTOR
  always_comb begin
    desc_avail = 1'b0;
    desc_free = 4'd0;
    for (int d = 15; d >= 0; d--) begin
      if (!valid[d]) begin
        desc_avail = 1'b1;
        desc_free = 4'(d);
      end
    end
  end

  // UPDATE
  logic [3:0] place_desc;
  logic [3:0] free_desc;

  assign place_desc = open_desc[place_vc];
  assign free_desc = list_head[read_free_vc];

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      valid <= '0;
      open <= '0;
      list_count <= '0;
    end else begin
      if (read_free) begin
        valid[free_desc] <= 1'b0;
      end
      if (place_valid && place_end) begin
        open[place_vc] <= 1'b0;
      end
      if (open_valid) begin
        valid[desc_free] <= 1'b1;
        open[open_vc] <= 1'b1;
      end
      for (int v = 0; v < 3; v++) begin
        list_count[v] <= list_count[v] + 5'(open_valid && open_vc == 2'(v))
                       - 5'(read_free && read_free_vc == 2'(v));
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (place_valid) begin
      next_cell[place_vc] <= next_cell[place_vc] + 3'd1;
      bank[place_vc] <= place_bank + 2'd1;
      if (next_cell[place_vc] == 3'd0) begin
        first_bank[place_desc] <= place_bank;
      end
      if (place_end) begin
        complete[place_desc] <= 1'b1;
        last_cell[place_desc] <= next_cell[place_vc];
      end
    end
    if (table_done) begin
      tbl_done[table_done_desc] <= 1'b1;
    end
    if (open_valid) begin
      complete[desc_free] <= 1'b0;
      tbl_done[desc_free] <= 1'b0;
      dst[desc_free] <= open_dst;
      tid[desc_free] <= open_tid;
      last[desc_free] <= open_last;
      keep[desc_free] <= open_keep;
      open_desc[open_vc] <= desc_free;
      next_cell[open_vc] <= 3'd0;
    end
  end

  // Order lists hold every packet of a VC from open to read, oldest first.
  always_ff @(posedge clk_div2) begin
    for (int v = 0; v < 3; v++) begin
      if (read_free && read_free_vc == 2'(v)) begin
        list_head[v] <= next_desc[list_head[v]];
      end
      if (open_valid && open_vc == 2'(v)) begin
        if (list_count[v] == 5'd0 || (list_count[v] == 5'd1 && read_free && read_free_vc == 2'(v))) begin
          list_head[v] <= desc_free;
        end else begin
          next_desc[list_tail[v]] <= desc_free;
        end
        list_tail[v] <= desc_free;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    for (int v = 0; v < 3; v++) begin
      vc_open[v] = open[v];
      vc_desc[v] = open_desc[v];
      vc_cell[v] = next_cell[v];
      vc_bank[v] = bank[v];
      head_desc[v] = list_head[v];
      head_ready[v] = (list_count[v] != 5'd0) && complete[list_head[v]] && tbl_done[list_head[v]];
      head_bank[v] = first_bank[list_head[v]];
      head_last[v] = last_cell[list_head[v]];
    end
  end

  assign meta_dst = dst[meta_desc];
  assign meta_tid = tid[meta_desc];
  assign meta_last = last[meta_desc];
  assign meta_keep = keep[meta_desc];
  assign desc_idle = (valid == '0);

endmodule
