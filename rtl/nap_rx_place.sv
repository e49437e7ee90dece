// Moves one word a clk_div2 cycle from the receive rings to the buffer.
module nap_rx_place (
  input  logic               noc_clk,
  input  logic               clk_div2,
  input  logic               rst,
  input  logic [1:0]         slot,
  input  logic [1:0]         port_id,

  input  logic [2:0]         head_has1,
  input  logic [2:0]         head_has2,
  input  logic [2:0][127:0]  head_flit0,
  input  logic [2:0]         head_tail0,
  input  logic [2:0][127:0]  head_flit1,
  input  logic [2:0]         head_tail1,
  output logic [2:0][1:0]    place_pop,
  output logic [2:0]         place_tail_head,
  output logic [2:0]         place_trunc,

  input  logic               open_valid,
  input  logic [1:0]         open_vc,
  input  logic               open_at_head,

  input  logic [2:0]         vc_open,
  input  logic [2:0][3:0]    vc_desc,
  input  logic [2:0][2:0]    vc_cell,
  input  logic [2:0][1:0]    vc_bank,
  output logic               place_valid,
  output logic [1:0]         place_vc,
  output logic [1:0]         place_bank,
  output logic               place_end,

  output logic               buf_wr_en,
  output logic [4:0]         buf_wr_row,
  output logic [255:0]       buf_wr_data
);

  // BANK OF THIS CYCLE'S REQUEST
  // The request filled in slot s is held in slot s + 1 and goes to bank p + s + 1.
  logic [1:0] wr_bank;

  always_ff @(posedge clk_div2) begin
    wr_bank <= port_id + slot + 2'd2;
  end

  // CARRY
  // A payload flit that arrived without its partner waits here instead of in
  // the ring, so its link credit returns at once. One VC owns it at a time.
  logic         carry_valid;
  logic [1:0]   carry_vc;
  logic [127:0] carry_flit;

  // ELIGIBLE VCS
  logic [2:0] own_carry;
  logic [2:0] word_ok;
  logic [2:0] bank_ok;
  logic [2:0] eligible;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      own_carry[v] = carry_valid && carry_vc == 2'(v);
      word_ok[v] = head_has1[v] && (own_carry[v] || head_tail0[v] || head_has2[v]);
      bank_ok[v] = (vc_cell[v] == 3'd0) || (vc_bank[v] == wr_bank);
      eligible[v] = vc_open[v] && word_ok[v] && bank_ok[v];
    end
  end

  // PICK
  // The VC placed last goes first, because a packet that keeps its bank
  // sequence never waits for the bank to come round again.
  logic [1:0] last_vc;
  logic       pick_valid;
  logic [1:0] pick;
  logic [1:0] order [3];

  always_comb begin
    order[0] = last_vc;
    order[1] = (last_vc == 2'd2) ? 2'd0 : last_vc + 2'd1;
    order[2] = (last_vc == 2'd0) ? 2'd2 : last_vc - 2'd1;
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int i = 0; i < 3; i++) begin
      if (!pick_valid && eligible[order[i]]) begin
        pick_valid = 1'b1;
        pick = order[i];
      end
    end
  end

  // WORD
  logic         use_carry;
  logic [127:0] flit0;
  logic [127:0] flit1;
  logic         tail0;
  logic         tail1;
  logic         has2;
  logic [2:0]   word_cell;
  logic [127:0] word_lo;
  logic [127:0] word_hi;
  logic         word_tail;
  logic         reload;
  logic [1:0]   word_pops;

  always_comb begin
    use_carry = own_carry[pick];
    flit0 = head_flit0[pick];
    flit1 = head_flit1[pick];
    tail0 = head_tail0[pick];
    tail1 = head_tail1[pick];
    has2 = head_has2[pick];
    word_cell = vc_cell[pick];
    word_lo = use_carry ? carry_flit : flit0;
    word_hi = use_carry ? flit0 : (tail0 ? '0 : flit1);
    word_tail = use_carry ? tail0 : (tail0 || tail1);
    reload = use_carry && !tail0 && has2 && !tail1 && word_cell != 3'd7;
    word_pops = (use_carry ? 2'd1 : (tail0 ? 2'd1 : 2'd2)) + 2'(reload);
  end

  // A packet is closed at its eighth cell, and the link receiver drops the
  // flits that follow up to its tail.
  assign place_valid = pick_valid;
  assign place_vc = pick;
  assign place_bank = wr_bank;
  assign place_end = word_tail || word_cell == 3'd7;

  // CARRY LOAD AT DECODE
  // The first payload flit behind a header decoded at the head is taken along.
  logic release_carry;
  logic load_open;

  always_comb begin
    release_carry = pick_valid && use_carry && !reload;
    load_open = open_valid && open_at_head && open_vc != 2'd3
             && head_has2[open_vc] && !head_tail1[open_vc]
             && (!carry_valid || release_carry);
  end

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      carry_valid <= 1'b0;
      last_vc <= 2'd0;
    end else begin
      if (pick_valid) begin
        last_vc <= pick;
      end
      if (load_open) begin
        carry_valid <= 1'b1;
      end else if (release_carry) begin
        carry_valid <= 1'b0;
      end
    end
    if (pick_valid && reload) begin
      carry_flit <= flit1;
    end else if (load_open) begin
      carry_flit <= head_flit1[open_vc];
      carry_vc <= open_vc;
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      place_pop[v] = ((pick_valid && pick == 2'(v)) ? word_pops : 2'd0)
                   + 2'(load_open && open_vc == 2'(v));
      place_tail_head[v] = pick_valid && pick == 2'(v) && tail0;
      place_trunc[v] = pick_valid && pick == 2'(v) && !word_tail && word_cell == 3'd7;
    end
  end

  // REQUEST REGISTER
  logic         req_valid;
  logic [4:0]   req_row;
  logic [255:0] req_data;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pick_valid;
    end
    req_row <= {vc_desc[pick], word_cell[2]};
    req_data <= {word_hi, word_lo};
  end

  // BUFFER PINS
  // These load in every noc_clk cycle. The request register is constant through
  // a clk_div2 cycle, so the pins change only at the middle edge, exactly as with
  // a mid enable, and no hold multiplexer is needed.
  always_ff @(posedge noc_clk) begin
    if (rst) begin
      buf_wr_en <= 1'b0;
    end else begin
      buf_wr_en <= req_valid;
    end
    buf_wr_row <= req_row;
    buf_wr_data <= req_data;
  end

endmodule
