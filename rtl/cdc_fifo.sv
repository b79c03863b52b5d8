module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  output logic             wr_flush,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_flush,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid2,
  output logic [WIDTH-1:0] rd_data2,
  input  logic             rd_ready2
);

  // depth must be a power of two for the gray pointers to wrap
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  typedef logic [PTR_BITS-1:0] ptr_t;

  function automatic ptr_t to_gray(ptr_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic ptr_t from_gray(ptr_t value);
    ptr_t result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // write side
  logic flush_req;
  logic drain;
  logic wr_run;
  logic rd_fresh_at_wr;
  logic rd_ack_at_wr;
  ptr_t wr_bin;
  ptr_t wr_gray;
  ptr_t wr_bin_next;
  ptr_t rd_gray_at_wr;
  logic full;

  // read side
  logic rd_fresh;
  logic rd_ack;
  logic rd_run;
  logic flush_req_at_rd;
  ptr_t rd_bin;
  ptr_t rd_gray;
  ptr_t rd_bin_next;
  ptr_t wr_gray_at_rd;
  ptr_t fill;
  logic [ADDR_BITS-1:0] rd_addr_second;

  // crossings
  sync_bit u_sync_rd_fresh (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_fresh), .q(rd_fresh_at_wr));
  sync_bit u_sync_rd_ack (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_ack), .q(rd_ack_at_wr));
  sync_bit u_sync_flush_req (.clk(rd_clk), .rst_n(rd_rst_n), .d(flush_req), .q(flush_req_at_rd));

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_ptr_sync
    sync_bit u_sync_rd_ptr (.clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray[bit_index]), .q(rd_gray_at_wr[bit_index]));
    sync_bit u_sync_wr_ptr (.clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray[bit_index]), .q(wr_gray_at_rd[bit_index]));
  end

  // flush handshake, write side
  // a reset of the write side, or a read side that reports a fresh reset,
  // starts a flush. the write side then holds its pointer at zero until the
  // read side has acknowledged and withdrawn the acknowledgement, so neither
  // side can act on a pointer from before the reset.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      flush_req <= 1'b1;
      drain <= 1'b0;
    end else if (flush_req) begin
      if (rd_ack_at_wr) begin
        flush_req <= 1'b0;
        drain <= 1'b1;
      end
    end else if (drain) begin
      if (!rd_ack_at_wr) begin
        drain <= 1'b0;
      end
    end else if (rd_fresh_at_wr) begin
      flush_req <= 1'b1;
    end
  end

  assign wr_run = !flush_req && !drain;
  assign wr_flush = !wr_run || rd_fresh_at_wr;
  assign full = (wr_gray == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]});
  assign wr_ready = wr_run && !rd_fresh_at_wr && !full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
    end else if (!wr_run) begin
      wr_bin <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin <= wr_bin_next;
    end
  end

  // the Gray pointer has no reset, because clearing it is a jump of several
  // bits. It is cleared in the edge that ends flush_req, once rd_ack shows
  // that the read side has stopped. That side runs again one edge after it
  // sees flush_req fall, when the cleared value has passed its synchronizers.
  // At power-up it is unknown until then, while the read side is stopped.
  always_ff @(posedge wr_clk) begin
    if (flush_req && rd_ack_at_wr) begin
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // storage has no reset, because the read side can be taking a word when
  // the write side enters reset. An entry is read only after it is written.
  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // flush handshake, read side
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_fresh <= 1'b1;
      rd_ack <= 1'b0;
    end else begin
      rd_ack <= flush_req_at_rd;
      if (flush_req_at_rd) begin
        rd_fresh <= 1'b0;
      end
    end
  end

  assign rd_run = !rd_fresh && !rd_ack && !flush_req_at_rd;
  assign rd_flush = !rd_run;
  assign fill = from_gray(wr_gray_at_rd) - rd_bin;
  assign rd_valid = rd_run && (fill != '0);
  assign rd_valid2 = rd_run && (fill > ptr_t'(1));
  assign rd_addr_second = rd_bin[ADDR_BITS-1:0] + 1'b1;
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];
  assign rd_data2 = storage[rd_addr_second];

  always_comb begin
    rd_bin_next = rd_bin;
    if (rd_ready2 && rd_valid2) begin
      rd_bin_next = rd_bin + ptr_t'(2);
    end else if (rd_ready && rd_valid) begin
      rd_bin_next = rd_bin + ptr_t'(1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_run) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

endmodule
