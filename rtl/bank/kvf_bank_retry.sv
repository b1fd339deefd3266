// Retry list: slots whose lookups found no free merge register, oldest first
module kvf_bank_retry
  import kvf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,

  input  logic              issue,
  input  logic              pass,

  output logic              head_valid,
  output logic [SLOT_W-1:0] head_slot,
  output logic              inflight
);

  logic              fifo_valid;
  logic [SLOT_W-1:0] fifo_head;
  logic              pop;

  // Every slot can wait here at most once
  kvf_bank_fifo #(
    .DEPTH (NUM_SLOTS),
    .WIDTH (SLOT_W)
  ) u_list (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_slot),
    .pop       (pop),
    .not_empty (fifo_valid),
    .head      (fifo_head)
  );

  assign pop = fifo_valid && (!head_valid || issue);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_slot <= fifo_head;
    end
  end

  // One retry at a time holds the reservation until it leaves B4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      inflight   <= 1'b0;
    end else begin
      head_valid <= pop || (head_valid && !issue);
      inflight   <= issue || (inflight && !pass);
    end
  end

endmodule
