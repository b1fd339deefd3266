// Two-entry skid buffer at an input port; ready comes from a register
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

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             head_after_pop;
  logic             head_valid_next;
  logic             second_valid_next;

  assign push = in_valid & in_ready;

  // Occupancy once this cycle's pop is done
  assign head_after_pop    = pop ? second_valid : head_valid;
  assign head_valid_next   = head_after_pop | push;
  assign second_valid_next = (second_valid & ~pop) | (push & head_after_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready     <= open & ~second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & second_valid) begin
      head_data <= second_data;
    end else if (push & ~head_after_pop) begin
      head_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push & head_after_pop) begin
      second_data <= in_data;
    end
  end

endmodule
