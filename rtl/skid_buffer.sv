module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so that in_ready can come straight from a flop
  logic [1:0][WIDTH-1:0] slot;
  logic                  head;
  logic [1:0]            count;
  logic                  take_in;
  logic                  take_out;
  logic [1:0]            count_next;

  assign take_in = in_valid && in_ready;
  assign take_out = out_valid && out_ready;
  assign count_next = count + 2'(take_in) - 2'(take_out);
  assign out_valid = count != '0;
  assign out_data = slot[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      head <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (take_in) begin
        slot[head ^ (count == 2'd1)] <= in_data;
      end
      if (take_out) begin
        head <= !head;
      end
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

endmodule
