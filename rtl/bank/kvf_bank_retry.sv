// Retry list: slots whose lookups found no free merge register, oldest first
//
// One retry is in flight at a time. It re-enters when a register is free, which B4 then keeps
// for it, or, without a free register, when the register the previous retry went to is still
// open with room, so that retries of one page merge there as they would have on their first
// pass. A retry of another page that finds no register there comes back to the front.
module kvf_bank_retry
  import kvf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              push,
  input  logic [SLOT_W-1:0] push_slot,

  input  logic              blocked,
  input  logic              free_any,
  input  logic              home_open,
  output logic              request,
  output logic [SLOT_W-1:0] request_slot,
  output logic              waiting,
  input  logic              issue,

  input  logic              pass,
  input  logic              back,
  input  logic [SLOT_W-1:0] back_slot
);

  logic              fifo_valid;
  logic [SLOT_W-1:0] fifo_head;
  logic              pop;
  logic              head_valid;
  logic [SLOT_W-1:0] head_slot;
  logic              front_valid;
  logic [SLOT_W-1:0] front_slot;
  logic              inflight;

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

  // A retry that came back waits in front of the list, and only for a free register
  assign request      = !inflight && !blocked
                        && ((front_valid && free_any) || (!front_valid && head_valid && (free_any || home_open)));
  assign request_slot = front_valid ? front_slot : head_slot;
  assign waiting      = front_valid || head_valid || inflight;
  assign pop          = fifo_valid && (!head_valid || (issue && !front_valid));

  always_ff @(posedge clk) begin
    if (pop) begin
      head_slot <= fifo_head;
    end
    if (back) begin
      front_slot <= back_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      front_valid <= 1'b0;
      inflight    <= 1'b0;
    end else begin
      head_valid  <= pop || (head_valid && !(issue && !front_valid));
      front_valid <= back || (front_valid && !issue);
      inflight    <= issue || (inflight && !pass);
    end
  end

endmodule
