// Completion collector: one done bit for each of the 256 slots. The release scheduler reads the
// registered bits alone, so a completion from a bank port crosses the die in a cycle of its own.
module kvf_completion
  import kvf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_BANKS-1:0]              complete_valid,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]  complete_slot,
  input  logic [NUM_SLOTS-1:0]              clear,
  output logic [NUM_SLOTS-1:0]              done
);

  logic [NUM_SLOTS-1:0] arriving;

  always_comb begin
    arriving = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (complete_valid[b]) begin
        arriving[complete_slot[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= (done | arriving) & ~clear;
    end
  end

endmodule
