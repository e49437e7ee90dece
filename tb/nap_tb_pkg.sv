`timescale 1ns/1ps

package nap_tb_pkg;

  // FORMATS

  typedef struct packed {
    logic [63:0] keep;
    logic        reserved;
    logic [4:0]  credits;
    logic        last;
    logic [7:0]  tid;
    logic [7:0]  seq;
    logic [2:0]  queue;
    logic [5:0]  dst_index;
    logic [5:0]  src_index;
    logic [11:0] src_route;
    logic [11:0] dst_route;
    logic [1:0]  kind;
  } header_t;

  typedef struct packed {
    logic [18:0] reserved;
    logic [7:0]  rx_seq;
    logic [7:0]  tx_seq;
    logic [4:0]  credits;
    logic [5:0]  remote_index;
    logic [2:0]  queue;
    logic [1:0]  vc;
    logic [11:0] route;
    logic        valid;
  } entry_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [5:0]   dest;
    logic [7:0]   tid;
  } beat_t;

  typedef struct packed {
    logic [127:0] flit;
    logic         tail;
    logic [3:0]   bytes;
    logic         head;
    int           pid;
    longint       at;
  } nflit_t;

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CREDIT = 2'd2;
  localparam logic [63:0] KEEP_ALL = '1;

  // REGISTER MAP

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;

  localparam logic [7:0] PREG_CTRL = 8'h00;
  localparam logic [7:0] PREG_ROUTE = 8'h01;
  localparam logic [7:0] PREG_CREDIT_CTRL = 8'h02;
  localparam logic [7:0] PREG_STATUS = 8'h03;
  localparam logic [7:0] PREG_TX_PACKETS = 8'h04;
  localparam logic [7:0] PREG_RX_PACKETS = 8'h05;
  localparam logic [7:0] PREG_TX_DROPS = 8'h06;
  localparam logic [7:0] PREG_OVERRUNS = 8'h07;
  localparam logic [7:0] PREG_SEQ_ERRORS = 8'h08;
  localparam logic [7:0] PREG_BAD_HEADERS = 8'h09;
  localparam logic [7:0] PREG_CREDIT_FLITS = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4E41_5001;
  localparam logic [31:0] CREDIT_CTRL_RESET = 32'h0080_0002;

  function automatic logic [11:0] port_reg(int port, logic [7:0] offset);
    return 12'h100 + 12'(port) * 12'h100 + {4'd0, offset};
  endfunction

  function automatic logic [11:0] table_word(int port, int index, int half);
    return 12'h500 + 12'(port) * 12'h100 + 12'(2 * index + half);
  endfunction

  // PACKET SHAPE

  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int k = 0; k < 64; k++)
      mask[8*k +: 8] = {8{keep[k]}};
    return mask;
  endfunction

  function automatic int highest_kept(logic [63:0] keep);
    int high;
    high = -1;
    for (int k = 0; k < 64; k++)
      if (keep[k])
        high = k;
    return high;
  endfunction

  // flits sent for the last beat of a packet
  function automatic int last_beat_flits(logic [63:0] keep);
    int high;
    high = highest_kept(keep);
    if (high < 0)
      return 1;
    return high / 16 + 1;
  endfunction

  function automatic logic [3:0] tail_bytes(logic [63:0] keep);
    int high;
    high = highest_kept(keep);
    if (high < 0)
      return 4'd0;
    return 4'(high % 16);
  endfunction

  function automatic logic [127:0] flit_mask(logic [63:0] keep, int word);
    logic [511:0] mask;
    mask = keep_mask(keep);
    return mask[128*word +: 128];
  endfunction

  function automatic logic [4:0] sat_add(logic [4:0] value, int add);
    int sum;
    sum = int'(value) + add;
    if (sum > 16)
      sum = 16;
    return 5'(sum);
  endfunction

  // PACKET RECORD

  class tb_packet;
    int           source;       // sending port, 4 for a packet made by the NoC model
    int           beats;
    logic [511:0] data [4];     // not-kept bytes already zero
    logic [63:0]  keep;         // last beat
    logic         last;
    logic [5:0]   dest;
    logic [7:0]   tid;
    logic [1:0]   vc;
    header_t      header;       // credits field not predicted
    int           flits;

    function new();
      source = 0;
      beats = 0;
      keep = '0;
      last = 1'b0;
      dest = '0;
      tid = '0;
      vc = '0;
      header = '0;
      flits = 0;
      for (int b = 0; b < 4; b++)
        data[b] = '0;
    endfunction

    function void finish();
      flits = 4 * (beats - 1) + last_beat_flits(keep);
      data[beats-1] = data[beats-1] & keep_mask(keep);
    endfunction

    function logic [63:0] beat_keep(int b);
      return (b == beats - 1) ? keep : KEEP_ALL;
    endfunction

    function logic [127:0] flit(int f);
      return data[f / 4][128*(f % 4) +: 128];
    endfunction

    function logic [127:0] flit_kept(int f);
      return flit_mask(beat_keep(f / 4), f % 4);
    endfunction
  endclass

endpackage
