module ack_decode
  import dtu_pkg::*;
#(
  parameter int ACK_WINDOW = 64,
  localparam int SLOT_BITS = $clog2(ACK_WINDOW)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             rx_ack_valid,
  input  logic [1:0]                       rx_ack_line,
  input  logic [7:0]                       rx_ack_sid,
  input  logic [5:0]                       rx_ack_count,
  input  logic [31:0]                      rx_ack_bitmap,

  input  logic [LINES-1:0]                 line_active,
  input  logic [LINES-1:0][7:0]            head_sid,
  input  logic [LINES-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [LINES-1:0][SLOT_BITS:0]    win_count,

  output logic                             ack_s1_valid,
  output logic [1:0]                       ack_s1_line,
  output logic [LINES-1:0]                 dec_valid,
  output logic [ACK_WINDOW-1:0]            dec_ack,
  output logic [ACK_WINDOW-1:0]            dec_nack,
  output logic [LINES-1:0][15:0]           cnt_ack_drops
);

  // entry j of a window sits at unrolled position q = j or j + ACK_WINDOW, so
  // that the live entries are exactly q in [head_slot, head_slot + win_count)
  // without a wrap. Bitmap bit k then lands on q = k + shift (mod 256), where
  // shift = ack_sid - head_sid + head_slot.
  localparam int SPAN = 2 * ACK_WINDOW;

  // edge 1: south input registers
  logic [7:0]  s1_sid;
  logic [5:0]  s1_count;
  logic [31:0] s1_bitmap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_s1_valid <= 1'b0;
      ack_s1_line  <= '0;
      s1_sid       <= '0;
      s1_count     <= '0;
      s1_bitmap    <= '0;
    end else begin
      ack_s1_valid <= rx_ack_valid;
      if (rx_ack_valid) begin
        ack_s1_line <= rx_ack_line;
        s1_sid      <= rx_ack_sid;
        s1_count    <= rx_ack_count;
        s1_bitmap   <= rx_ack_bitmap;
      end
    end
  end

  // the window state of the named line is taken at edge 1 as well, which keeps
  // the line select off the edge-2 path. An entry that a window allocates at
  // edge 1 or 2 is therefore unknown to the decode, and the window does not
  // merge into an entry taken in either of the two edges before the merge.
  // The bias and end of every line are formed before the select, and the
  // select is an AND-OR of the decoded line, so that synthesis does not move
  // the sums behind rx_ack_line, which arrives late.
  logic [LINES-1:0]               line_named;
  logic [LINES-1:0][7:0]          line_bias;
  logic [LINES-1:0][SLOT_BITS:0]  line_end;
  logic [7:0]                     named_bias;
  logic [SLOT_BITS:0]             named_end;

  always_comb begin
    named_bias = '0;
    named_end  = '0;
    for (int line = 0; line < LINES; line++) begin
      line_named[line] = rx_ack_line == 2'(line);
      line_bias[line]  = 8'(head_slot[line]) - head_sid[line];
      line_end[line]   = (SLOT_BITS + 1)'(head_slot[line]) + win_count[line];
      named_bias      |= {8{line_named[line]}} & line_bias[line];
      named_end       |= {(SLOT_BITS + 1){line_named[line]}} & line_end[line];
    end
  end

  logic [7:0]           snap_bias;
  logic [7:0]           snap_head_sid;
  logic [SLOT_BITS-1:0] snap_head_slot;
  logic [SLOT_BITS:0]   snap_end;
  logic [SLOT_BITS:0]   snap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_bias      <= '0;
      snap_head_sid  <= '0;
      snap_head_slot <= '0;
      snap_end       <= '0;
      snap_count     <= '0;
    end else if (rx_ack_valid) begin
      snap_bias      <= named_bias;
      snap_head_sid  <= head_sid[rx_ack_line];
      snap_head_slot <= head_slot[rx_ack_line];
      snap_end       <= named_end;
      snap_count     <= win_count[rx_ack_line];
    end
  end

  // edge 2: bit counts, shift and window limits
  logic [5:0]  bit_count;
  logic [31:0] count_mask;
  logic [31:0] ack_bits;
  logic [31:0] nack_bits;
  logic [7:0]  shift;

  assign bit_count = (s1_count > 6'd32) ? 6'd32 : s1_count;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      count_mask[k] = 6'(k) < bit_count;
    end
  end

  assign ack_bits  = s1_bitmap & count_mask;
  assign nack_bits = ~s1_bitmap & count_mask;
  assign shift     = s1_sid + snap_bias;

  // bits rotated onto unrolled positions, modulo 256
  logic [255:0]    ack_ring;
  logic [255:0]    nack_ring;
  logic [8:0]      back_shift;
  logic [SPAN-1:0] ack_pos;
  logic [SPAN-1:0] nack_pos;
  logic [SPAN-1:0] live_pos;

  assign ack_ring   = 256'(ack_bits);
  assign nack_ring  = 256'(nack_bits);
  assign back_shift = 9'd256 - 9'(shift);
  assign ack_pos    = SPAN'((ack_ring << shift) | (ack_ring >> back_shift));
  assign nack_pos   = SPAN'((nack_ring << shift) | (nack_ring >> back_shift));

  always_comb begin
    for (int q = 0; q < SPAN; q++) begin
      live_pos[q] = (8'(q) >= 8'(snap_head_slot)) && (8'(q) < 8'(snap_end));
    end
  end

  // fold positions back onto entries
  logic [ACK_WINDOW-1:0] ack_entry;
  logic [ACK_WINDOW-1:0] nack_entry;

  always_comb begin
    for (int j = 0; j < ACK_WINDOW; j++) begin
      ack_entry[j]  = (ack_pos[j] & live_pos[j]) | (ack_pos[j + ACK_WINDOW] & live_pos[j + ACK_WINDOW]);
      nack_entry[j] = (nack_pos[j] & live_pos[j]) | (nack_pos[j + ACK_WINDOW] & live_pos[j + ACK_WINDOW]);
    end
  end

  // some bit within the window: the first SID is inside, or the run wraps into it
  logic [7:0] offset;
  logic       hit;

  assign offset = s1_sid - snap_head_sid;
  assign hit    = (snap_count != '0) &&
                  ((9'(offset) < 9'(snap_count)) || ((9'(offset) + 9'(bit_count)) > 9'd256));

  logic accept;

  assign accept = ack_s1_valid && line_active[ack_s1_line] && hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= '0;
      dec_ack   <= '0;
      dec_nack  <= '0;
    end else begin
      for (int line = 0; line < LINES; line++) begin
        dec_valid[line] <= accept && (ack_s1_line == 2'(line));
      end
      if (accept) begin
        dec_ack  <= ack_entry;
        dec_nack <= nack_entry;
      end
    end
  end

  // dropped ack words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_ack_drops <= '0;
    end else if (ack_s1_valid && !accept) begin
      cnt_ack_drops[ack_s1_line] <= cnt_ack_drops[ack_s1_line] + 16'd1;
    end
  end

endmodule
