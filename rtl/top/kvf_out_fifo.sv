// Output FIFO whose head register drives the port. Every write goes into the store, and the head
// register copies the oldest entry not yet shown, so the port's ready only advances the head.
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
  localparam int COUNT_W = bits_for(DEPTH);

  logic [WIDTH-1:0]   store [STORE];
  logic [PTR_W-1:0]   rd_ptr;
  logic [PTR_W-1:0]   wr_ptr;
  logic [COUNT_W-1:0] pending;
  logic               waiting;
  logic               advance;
  logic               take;
  logic [WIDTH-1:0]   next_data;
  logic [COUNT_W-1:0] pending_kept;
  logic [COUNT_W-1:0] pending_taken;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(STORE - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // A write into an empty store goes on to the head in the same cycle
  assign waiting   = (pending != '0);
  assign next_data = waiting ? store[(STORE > 1) ? rd_ptr : '0] : wr_data;
  assign advance   = out_ready | ~out_valid;
  assign take      = advance & (waiting | wr_valid);

  // Both counts are ready before the port's ready selects one
  assign pending_kept  = pending + COUNT_W'(wr_valid);
  assign pending_taken = pending_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      rd_ptr    <= '0;
      wr_ptr    <= '0;
      pending   <= '0;
    end else begin
      if (advance) begin
        out_valid <= waiting | wr_valid;
      end
      if (take) begin
        rd_ptr <= next_ptr(rd_ptr);
      end
      if (wr_valid) begin
        wr_ptr <= next_ptr(wr_ptr);
      end
      pending <= take ? pending_taken : pending_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      store[(STORE > 1) ? wr_ptr : '0] <= wr_data;
    end
  end

endmodule
