// Drop-off FIFO at the bank's request lanes: up to three lookups a cycle, kept in lane order, and
// one given to B0. Each lane lands in a register of its own at the bank's edge. B0 takes FIFO
// entry 0, or the oldest landed lookup while the FIFO is empty, and the other landed lookups go
// into the FIFO. The top's credits guarantee room, and a credit goes back on a register the cycle
// after each lookup leaves.
module kvf_bank_dropoff
  import kvf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Request lanes
  input  logic [NUM_CLIENTS-1:0]                  lane_valid,
  input  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]      lane_slot,
  input  logic [NUM_CLIENTS-1:0][BANK_KEY_W-1:0]  lane_key,
  input  logic [NUM_CLIENTS-1:0][VA_W-1:0]        lane_va,
  input  logic [NUM_CLIENTS-1:0][LEN_W-1:0]       lane_len,
  input  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]    lane_access,

  // B0 input
  output logic                                    req_valid,
  input  logic                                    req_ready,
  output logic [SLOT_W-1:0]                       req_slot,
  output logic [BANK_KEY_W-1:0]                   req_key,
  output logic [VA_W-1:0]                         req_va,
  output logic [LEN_W-1:0]                        req_len,
  output logic [ACCESS_W-1:0]                     req_access,

  output logic                                    credit
);

  localparam int DEPTH   = 4;
  localparam int ENTRY_W = SLOT_W + BANK_KEY_W + VA_W + LEN_W + ACCESS_W;

  logic [DEPTH-1:0][ENTRY_W-1:0]       entry;
  logic [DEPTH-1:0][ENTRY_W-1:0]       successor;
  logic [DEPTH-1:0][ENTRY_W-1:0]       stay_data;
  logic [DEPTH-1:0][ENTRY_W-1:0]       shift_data;
  logic [DEPTH:0]                      filled;
  logic [DEPTH:0]                      filled_after_leave;
  logic [DEPTH-1:0][ENTRY_W-1:0]       bypass_data;
  logic [NUM_CLIENTS-1:0]              landed;
  logic [NUM_CLIENTS-1:0][ENTRY_W-1:0] incoming;
  logic [NUM_CLIENTS-1:0]              oldest;
  logic [NUM_CLIENTS-1:0]              write_rest;
  logic [ENTRY_W-1:0]                  oldest_data;
  logic                                leave;

  // Lane registers, loaded every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      landed <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      incoming[c] <= {lane_slot[c], lane_key[c], lane_va[c], lane_len[c], lane_access[c]};
    end
  end

  // Oldest landed lookup, and the others that follow it into an empty FIFO
  always_comb begin
    oldest[0]   = landed[0];
    oldest[1]   = landed[1] & ~landed[0];
    oldest[2]   = landed[2] & ~landed[1] & ~landed[0];
    write_rest  = landed & ~oldest;
    oldest_data = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      oldest_data = oldest_data | (incoming[c] & {ENTRY_W{oldest[c]}});
    end
  end

  // Occupancy is kept one-hot (filled[n] while n entries are held)
  assign req_valid = ~filled[0] | (|landed);
  assign leave     = req_valid & req_ready;
  assign {req_slot, req_key, req_va, req_len, req_access} = filled[0] ? oldest_data : entry[0];

  always_comb begin
    filled_after_leave = {1'b0, filled[DEPTH:1]};
    for (int i = 0; i < DEPTH - 1; i++) begin
      successor[i] = entry[i+1];
    end
    successor[DEPTH-1] = entry[DEPTH-1];
  end

  // The writers of a cycle go, in client order, to the first free entries
  function automatic logic [ENTRY_W-1:0] place(input logic [DEPTH:0]         held,
                                               input int                     index,
                                               input logic [ENTRY_W-1:0]     keep,
                                               input logic [NUM_CLIENTS-1:0] write);
    logic [ENTRY_W-1:0] data;
    data = keep;
    if (write[0] && held[index]) begin
      data = incoming[0];
    end
    if (write[1] && ((!write[0] && held[index]) || (write[0] && index > 0 && held[(index > 0) ? index - 1 : 0]))) begin
      data = incoming[1];
    end
    if (write[2]) begin
      case (2'(write[0]) + 2'(write[1]))
        2'd0:    if (held[index]) data = incoming[2];
        2'd1:    if (index > 0 && held[(index > 0) ? index - 1 : 0]) data = incoming[2];
        default: if (index > 1 && held[(index > 1) ? index - 2 : 0]) data = incoming[2];
      endcase
    end
    return data;
  endfunction

  // Both outcomes of every entry are formed from registers, and the bank's ready only chooses
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_data[i]   = place(filled, i, entry[i], landed);
      shift_data[i]  = place(filled_after_leave, i, successor[i], landed);
      bypass_data[i] = place(filled, i, entry[i], write_rest);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] <= !req_ready ? stay_data[i] : filled[0] ? bypass_data[i] : shift_data[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= (DEPTH+1)'(1);
      credit <= 1'b0;
    end else begin
      if (!req_ready) begin
        filled <= filled << (2'(landed[0]) + 2'(landed[1]) + 2'(landed[2]));
      end else if (filled[0]) begin
        filled <= filled << (2'(write_rest[0]) + 2'(write_rest[1]) + 2'(write_rest[2]));
      end else begin
        filled <= filled_after_leave << (2'(landed[0]) + 2'(landed[1]) + 2'(landed[2]));
      end
      credit <= leave;
    end
  end

endmodule
