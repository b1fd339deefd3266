// Drop-off FIFO in front of one bank: up to three lookups written a cycle, one given to the bank.
// Entry 0 drives the bank's request port straight from its register. The sequencer's credits
// guarantee room, and a credit goes back a cycle after each lookup leaves.
module kvf_dropoff_fifo
  import kvf_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Assignment bus
  input  logic [NUM_CLIENTS-1:0]                  asg_valid,
  input  logic [NUM_CLIENTS-1:0][2:0]             asg_bank,
  input  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]      asg_slot,
  input  logic [NUM_CLIENTS-1:0][BANK_KEY_W-1:0]  asg_key,
  input  logic [NUM_CLIENTS-1:0][VA_W-1:0]        asg_va,
  input  logic [NUM_CLIENTS-1:0][LEN_W-1:0]       asg_len,
  input  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]    asg_access,

  // Bank request port
  output logic                                    req_valid,
  input  logic                                    req_ready,
  output logic [SLOT_W-1:0]                       req_slot,
  output logic [BANK_KEY_W-1:0]                   req_key,
  output logic [VA_W-1:0]                         req_va,
  output logic [LEN_W-1:0]                        req_len,
  output logic [ACCESS_W-1:0]                     req_access,

  output logic                                    credit_return
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = SLOT_W + BANK_KEY_W + VA_W + LEN_W + ACCESS_W;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [2:0]                    count;
  logic [NUM_CLIENTS-1:0]        write;
  logic [NUM_CLIENTS-1:0][1:0]   write_rank;
  logic [NUM_CLIENTS-1:0][ENTRY_W-1:0] incoming;
  logic [DEPTH-1:0][ENTRY_W-1:0] successor;
  logic [DEPTH-1:0][ENTRY_W-1:0] stay_data;
  logic [DEPTH-1:0][ENTRY_W-1:0] shift_data;
  logic [1:0]                    written;
  logic                          leave;

  // Writers of this cycle, packed in client order
  always_comb begin
    written = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      write[c]      = asg_valid[c] & (asg_bank[c] == BANK);
      write_rank[c] = written;
      written       = written + 2'(write[c]);
      incoming[c]   = {asg_slot[c], asg_key[c], asg_va[c], asg_len[c], asg_access[c]};
    end
  end

  assign req_valid = (count != '0);
  assign leave     = req_valid & req_ready;
  assign {req_slot, req_key, req_va, req_len, req_access} = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      credit_return <= 1'b0;
    end else begin
      count         <= count + 3'(written) - 3'(leave);
      credit_return <= leave;
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      successor[i] = entry[i+1];
    end
    successor[DEPTH-1] = entry[DEPTH-1];
  end

  // Both outcomes of every entry are formed from registers, and the bank's ready only chooses.
  // A rank that wraps below zero matches no writer, so occupied entries keep or shift.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [2:0] stay_rank;
      logic [2:0] shift_rank;
      stay_rank     = 3'(i) - count;
      shift_rank    = 3'(i + 1) - count;
      stay_data[i]  = entry[i];
      shift_data[i] = successor[i];
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (write[c] && 3'(write_rank[c]) == stay_rank) begin
          stay_data[i] = incoming[c];
        end
        if (write[c] && 3'(write_rank[c]) == shift_rank) begin
          shift_data[i] = incoming[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= leave ? shift_data[i] : stay_data[i];
    end
  end

endmodule
