// Reads complete packets from the buffer, one cell per read slot.
module nap_rx_read (
  input  logic               noc_clk,
  input  logic               clk_div2,
  input  logic               rst,
  input  logic [1:0]         slot,
  input  logic [1:0]         port_id,

  input  logic [2:0]         head_ready,
  input  logic [2:0][3:0]    head_desc,
  input  logic [2:0][1:0]    head_bank,
  input  logic [2:0][2:0]    head_last,
  output logic               read_free,
  output logic [1:0]         read_free_vc,
  output logic [3:0]         meta_desc,
  input  logic [5:0]         meta_dst,

  input  logic               ovr_valid,
  input  logic [5:0]         ovr_index,
  output logic               ovr_ready,

  input  logic               room_one,
  input  logic               room_two,
  input  logic               room_info,
  output logic               rd_issue,
  output logic               rd_first,
  output logic               rd_odd,
  output logic               rd_end,
  output logic               rd_last_beat,
  output logic               info_push,

  output logic               buf_rd_en,
  output logic [4:0]         buf_rd_row,

  output logic               e2e_valid,
  output logic [5:0]         e2e_index,
  output logic               ev_rx_packet,
  output logic               read_idle
);

  localparam int AGE_LIMIT = 16;

  // BANK OF THIS CYCLE'S REQUEST
  // The request filled in slot s is held in slot s + 1 and reads bank p + s + 3.
  logic [1:0] rd_bank;

  always_ff @(posedge clk_div2) begin
    rd_bank <= port_id + slot;
  end

  // PACKET IN PROGRESS
  logic       busy;
  logic [1:0] cur_vc;
  logic [3:0] cur_desc;
  logic [2:0] cur_cell;
  logic [2:0] cur_last;
  logic [1:0] cur_bank;

  // START
  // A packet can start only in the slot of its first bank. A head that has
  // waited AGE_LIMIT cycles blocks the others until it starts.
  logic [2:0][4:0] age;
  logic [2:0]      urgent;
  logic [2:0]      match;
  logic [2:0]      room_ok;
  logic [2:0]      allow;
  logic [1:0]      start_rr;
  logic            start;
  logic [1:0]      start_vc;

  logic [1:0]      order [3];

  always_comb begin
    order[0] = start_rr;
    order[1] = (start_rr == 2'd2) ? 2'd0 : start_rr + 2'd1;
    order[2] = (start_rr == 2'd0) ? 2'd2 : start_rr - 2'd1;
    for (int v = 0; v < 3; v++) begin
      urgent[v] = head_ready[v] && age[v] >= 5'(AGE_LIMIT);
      match[v] = head_ready[v] && head_bank[v] == rd_bank;
      room_ok[v] = room_two || (room_one && head_last[v] == 3'd0);
    end
    allow = ((urgent != 3'd0) ? (match & urgent) : match) & room_ok;
    start = 1'b0;
    start_vc = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (!start && allow[order[i]]) begin
        start = 1'b1;
        start_vc = order[i];
      end
    end
    start = start && !busy && room_info;
  end

  // ISSUE
  // The first word of every beat reserves room in the widener for the whole
  // beat, one word for a last beat of one word and two otherwise.
  logic       cont;
  logic [3:0] issue_desc;
  logic [2:0] issue_cell;
  logic [2:0] issue_last;
  logic       finish;

  always_comb begin
    cont = busy && cur_bank == rd_bank && (cur_cell[0] || room_two || (room_one && cur_cell == cur_last));
    rd_issue = start || cont;
    issue_desc = start ? head_desc[start_vc] : cur_desc;
    issue_cell = start ? 3'd0 : cur_cell;
    issue_last = start ? head_last[start_vc] : cur_last;
    finish = rd_issue && issue_cell == issue_last;
    rd_first = start;
    rd_odd = issue_cell[0];
    rd_end = finish;
    rd_last_beat = issue_cell[2:1] == issue_last[2:1];
    read_free = finish;
    read_free_vc = start ? start_vc : cur_vc;
  end

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      busy <= 1'b0;
      start_rr <= 2'd0;
    end else begin
      if (start) begin
        start_rr <= (start_vc == 2'd2) ? 2'd0 : start_vc + 2'd1;
      end
      if (finish) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
      end
    end
    if (start) begin
      cur_vc <= start_vc;
      cur_desc <= head_desc[start_vc];
      cur_last <= head_last[start_vc];
    end
    if (rd_issue) begin
      cur_cell <= issue_cell + 3'd1;
      cur_bank <= rd_bank + 2'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int v = 0; v < 3; v++) begin
      if (rst || !head_ready[v] || (start && start_vc == 2'(v))) begin
        age[v] <= 5'd0;
      end else if (age[v] != 5'd31) begin
        age[v] <= age[v] + 5'd1;
      end
    end
  end

  // REQUEST REGISTER AND BUFFER PINS
  logic       req_valid;
  logic [4:0] req_row;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= rd_issue;
    end
    req_row <= {issue_desc, issue_cell[2]};
  end

  // Loaded in every noc_clk cycle from a register that is constant through the
  // clk_div2 cycle, so the pins change at the middle edge only.
  always_ff @(posedge noc_clk) begin
    if (rst) begin
      buf_rd_en <= 1'b0;
    end else begin
      buf_rd_en <= req_valid;
    end
    buf_rd_row <= req_row;
  end

  // AFTER ISSUE
  // The descriptor is looked up one cycle later, for the widener's packet
  // information and for the end-to-end return. A freed descriptor is not
  // rewritten before the end of that cycle.
  logic       post_start;
  logic       post_finish;
  logic [3:0] post_desc;
  logic       ovr_pend;
  logic [5:0] ovr_hold;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      post_start <= 1'b0;
      post_finish <= 1'b0;
    end else begin
      post_start <= start;
      post_finish <= finish;
    end
    if (rd_issue) begin
      post_desc <= issue_desc;
    end
  end

  assign meta_desc = post_desc;
  assign info_push = post_start;

  // END-TO-END RETURNS
  // Overrun returns wait while a delivered packet takes the cycle.
  always_ff @(posedge clk_div2) begin
    if (rst) begin
      ovr_pend <= 1'b0;
      e2e_valid <= 1'b0;
      ev_rx_packet <= 1'b0;
    end else begin
      e2e_valid <= post_finish || ovr_pend;
      ev_rx_packet <= post_finish;
      if (ovr_valid) begin
        ovr_pend <= 1'b1;
      end else if (!post_finish) begin
        ovr_pend <= 1'b0;
      end
    end
    if (ovr_valid) begin
      ovr_hold <= ovr_index;
    end
    e2e_index <= post_finish ? meta_dst : ovr_hold;
  end

  assign ovr_ready = !ovr_pend;
  assign read_idle = !busy && !req_valid && !post_finish && !ovr_pend;

endmodule
