// Output FIFO whose head register drives the port; the port's ready only advances the head
module kvf_out_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  function automatic int bits_for(input int values);
    int width;
    width = 1;
    while ((1 << width) < values) begin
      width++;
    end
    return width;
  endfunction

  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = bits_for(STORE);
  localparam int COUNT_W = bits_for(DEPTH + 1);

  logic [WIDTH-1:0]   store [STORE];
  logic [PTR_W-1:0]   rd_ptr;
  logic [PTR_W-1:0]   wr_ptr;
  logic [COUNT_W-1:0] stored;
  logic               head_free;
  logic               refill;
  logic               direct;
  logic               to_store;

  assign head_free = ~out_valid | out_ready;
  assign refill    = head_free & (stored != '0);
  assign direct    = head_free & (stored == '0) & wr_valid;
  assign to_store  = wr_valid & ~direct;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(STORE - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      rd_ptr    <= '0;
      wr_ptr    <= '0;
      stored    <= '0;
    end else begin
      if (head_free) begin
        out_valid <= refill | wr_valid;
      end
      if (refill) begin
        rd_ptr <= next_ptr(rd_ptr);
      end
      if (to_store) begin
        wr_ptr <= next_ptr(wr_ptr);
      end
      stored <= stored + COUNT_W'(to_store) - COUNT_W'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      out_data <= store[rd_ptr];
    end else if (direct) begin
      out_data <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (to_store) begin
      store[wr_ptr] <= wr_data;
    end
  end

endmodule
