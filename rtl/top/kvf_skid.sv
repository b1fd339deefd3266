// Two-entry skid buffer at an input port. Ready comes from a register, and the head entry is a
// register of its own, so its user reads it without a multiplexer. While ready is high the second
// entry is free and takes the pins in every cycle, and the valid pin reaches only the valid flops.
// The buffer is reset from a registered copy of the reset, which falls an edge after the reset
// synchroniser's output; ready is gated with that output as well, so that no transfer is taken
// from the fall of the reset pin on.
module kvf_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             ready_q;
  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;
  logic             head_valid_next;
  logic             second_valid_next;
  logic [WIDTH-1:0] refill;
  logic [WIDTH-1:0] keep;

  assign in_ready          = ready_q & rst_sync_n;
  assign push              = in_valid & in_ready;
  assign head_valid_next   = pop ? (second_valid | push) : (head_valid | push);
  assign second_valid_next = pop ? (second_valid & push) : (second_valid | (head_valid & push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      ready_q      <= open & ~second_valid_next;
    end
  end

  // An empty head takes the pins, which is harmless when nothing arrives; the pop chooses last
  assign refill = second_valid ? second_data : in_data;
  assign keep   = head_valid ? head_data : in_data;

  always_ff @(posedge clk) begin
    head_data <= pop ? refill : keep;
  end

  // Loading the free second entry while the port is gated off takes nothing
  always_ff @(posedge clk) begin
    if (ready_q) begin
      second_data <= in_data;
    end
  end

endmodule
