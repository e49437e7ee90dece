// Pairs buffer words into 512-bit beats of the receive stream.
module nap_rx_widen #(
  parameter int SLOTS = 4,             // beats held, a power of two
  parameter int INFO_DEPTH = 2         // packets held, a power of two
) (
  input  logic               noc_clk,
  input  logic               clk_div2,
  input  logic               clk_div4,
  input  logic               rst,

  input  logic [255:0]       buf_rd_data,

  input  logic               rd_issue,
  input  logic               rd_first,
  input  logic               rd_odd,
  input  logic               rd_end,
  output logic               room_slot,
  output logic               room_info,

  input  logic               info_push,
  input  logic [5:0]         info_dst,
  input  logic [7:0]         info_tid,
  input  logic               info_last,
  input  logic [63:0]        info_keep,

  output logic               fab_m_tvalid,
  output logic [511:0]       fab_m_tdata,
  output logic [63:0]        fab_m_tkeep,
  output logic               fab_m_tlast,
  output logic [5:0]         fab_m_tdest,
  output logic [7:0]         fab_m_tid,
  input  logic               fab_m_tready,

  output logic               widen_idle
);

  localparam int SPW = $clog2(SLOTS) + 1;
  localparam int IPW = $clog2(INFO_DEPTH) + 1;

  // LANDING REGISTER
  // The read data are constant through a clk_div2 cycle, so the register loads
  // in every noc_clk cycle and holds them from the middle edge.
  logic [255:0] land;

  always_ff @(posedge noc_clk) begin
    land <= buf_rd_data;
  end

  // ARRIVAL
  // Data of a read issued in cycle c sit in the landing register in cycle c + 4.
  logic [3:0] arrive;
  logic [3:0] arrive_odd;
  logic [3:0] arrive_end;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      arrive <= 4'd0;
    end else begin
      arrive <= {arrive[2:0], rd_issue};
    end
    arrive_odd <= {arrive_odd[2:0], rd_odd};
    arrive_end <= {arrive_end[2:0], rd_end};
  end

  // BEAT SLOTS
  // Written on clk_div2 and read on clk_div4. The slot pointer counts complete
  // beats, the reserve pointer beats promised to the reader.
  logic [255:0]   slot_lo [SLOTS];
  logic [255:0]   slot_hi [SLOTS];
  logic [SLOTS-1:0] slot_single;
  logic [SLOTS-1:0] slot_end;
  logic [SPW-1:0] fill_ptr;
  logic [SPW-1:0] reserve_ptr;
  logic [SPW-1:0] read_ptr;
  logic [SPW-2:0] fill_index;

  assign fill_index = fill_ptr[SPW-2:0];

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      fill_ptr <= '0;
      reserve_ptr <= '0;
    end else begin
      if (arrive[3] && (arrive_odd[3] || arrive_end[3])) begin
        fill_ptr <= fill_ptr + 1'b1;
      end
      if (rd_issue && !rd_odd) begin
        reserve_ptr <= reserve_ptr + 1'b1;
      end
    end
    if (arrive[3]) begin
      if (arrive_odd[3]) begin
        slot_hi[fill_index] <= land;
      end else begin
        slot_lo[fill_index] <= land;
      end
      slot_single[fill_index] <= !arrive_odd[3];
      slot_end[fill_index] <= arrive_end[3];
    end
  end

  assign room_slot = (SPW'(reserve_ptr - read_ptr) < SPW'(SLOTS));

  // PACKET INFORMATION
  logic [78:0]    info [INFO_DEPTH];
  logic [IPW-1:0] info_wr;
  logic [IPW-1:0] info_reserve;
  logic [IPW-1:0] info_rd;

  always_ff @(posedge clk_div2) begin
    if (rst) begin
      info_wr <= '0;
      info_reserve <= '0;
    end else begin
      if (info_push) begin
        info_wr <= info_wr + 1'b1;
      end
      if (rd_first) begin
        info_reserve <= info_reserve + 1'b1;
      end
    end
    if (info_push) begin
      info[info_wr[IPW-2:0]] <= {info_keep, info_last, info_tid, info_dst};
    end
  end

  assign room_info = (IPW'(info_reserve - info_rd) < IPW'(INFO_DEPTH));

  // OUTPUT BEAT
  // Only clk_div4 registers see fab_m_tready, which arrives late in its cycle.
  logic [SPW-2:0] read_index;
  logic           have_beat;
  logic           load;
  logic [78:0]    head_info;
  logic           beat_end;
  logic [63:0]    beat_keep;
  logic [511:0]   beat_data;

  always_comb begin
    read_index = read_ptr[SPW-2:0];
    have_beat = (fill_ptr != read_ptr);
    load = have_beat && (!fab_m_tvalid || fab_m_tready);
    head_info = info[info_rd[IPW-2:0]];
    beat_end = slot_end[read_index];
    beat_keep = beat_end ? head_info[78:15] : '1;
    beat_data[255:0] = slot_lo[read_index];
    beat_data[511:256] = slot_single[read_index] ? '0 : slot_hi[read_index];
    for (int k = 0; k < 64; k++) begin
      beat_data[8*k +: 8] = beat_data[8*k +: 8] & {8{beat_keep[k]}};
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      fab_m_tvalid <= 1'b0;
      read_ptr <= '0;
      info_rd <= '0;
    end else begin
      if (load) begin
        fab_m_tvalid <= 1'b1;
        read_ptr <= read_ptr + 1'b1;
        if (beat_end) begin
          info_rd <= info_rd + 1'b1;
        end
      end else if (fab_m_tready) begin
        fab_m_tvalid <= 1'b0;
      end
    end
    if (load) begin
      fab_m_tdata <= beat_data;
      fab_m_tkeep <= beat_keep;
      fab_m_tlast <= beat_end && head_info[14];
      fab_m_tdest <= head_info[5:0];
      fab_m_tid <= head_info[13:6];
    end
  end

  assign widen_idle = (reserve_ptr == read_ptr) && !fab_m_tvalid;

endmodule
