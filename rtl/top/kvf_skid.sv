// Two-entry skid buffer at an input port. Ready comes from a register, and the pins load an entry
// that ready guarantees free, so the valid pin itself reaches only the occupancy flops.
module kvf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  wr_ptr;
  logic                  rd_ptr;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;

  assign push       = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign head_valid = (count != '0);
  assign head_data  = entry[rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      wr_ptr   <= 1'b0;
      rd_ptr   <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count    <= count_next;
      wr_ptr   <= wr_ptr ^ push;
      rd_ptr   <= rd_ptr ^ pop;
      in_ready <= open & (count_next != 2'd2);
    end
  end

  // While ready is high the entry at the write pointer is free, so it may take the pins in any cycle
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[wr_ptr] <= in_data;
    end
  end

endmodule
