// Miss queue: merge registers in allocation order, and the registered miss port
module kvf_bank_missq
  import kvf_pkg::*;
#(
  parameter int MERGE_REGS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [MREG_W-1:0]      push_reg,

  output logic [MREG_W-1:0]      head_reg,
  input  logic [SHORT_KEY_W-1:0] head_key,
  input  logic [PAGE_W-1:0]      head_page,

  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [MREG_W-1:0]      miss_reg,
  output logic [SHORT_KEY_W-1:0] miss_key,
  output logic [PAGE_W-1:0]      miss_page,

  output logic                   sent
);

  logic              queued;
  logic [MREG_W-1:0] queue_head;
  logic              pop;
  logic              next_valid;
  logic              load;

  kvf_bank_fifo #(
    .DEPTH (MERGE_REGS),
    .WIDTH (MREG_W)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_reg),
    .pop       (pop),
    .not_empty (queued),
    .head      (queue_head)
  );

  // The next register waits in a flop, so that the key and page read-out starts from a
  // register. miss_ready reaches only the valid flop and the sent pulse: a new miss loads in
  // the cycle after the last one left, so the port takes at most one miss every two cycles.
  assign load = next_valid && !miss_valid;
  assign pop  = queued && (!next_valid || load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      miss_valid <= 1'b0;
      sent       <= 1'b0;
    end else begin
      next_valid <= pop || (next_valid && !load);
      miss_valid <= load || (miss_valid && !miss_ready);
      sent       <= miss_valid && miss_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_reg <= queue_head;
    end
    if (load) begin
      miss_reg  <= head_reg;
      miss_key  <= head_key;
      miss_page <= head_page;
    end
  end

endmodule
