// Queue sequencer: gives each client's oldest lookup the next sequence number of its queue.
// A lookup is admitted when its queue's eight-deep window and its bank's drop-off FIFO have
// room; clients admitted in one cycle to one queue or bank are counted in the order gather,
// placement, atomic. FIFO room is tracked by credits that the bank ports return a cycle after
// each lookup leaves for its bank. Admitted lookups go out on a registered assignment bus, which
// also writes the client, tag and bank kept for each slot.
module kvf_sequencer
  import kvf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Client heads
  input  logic [NUM_CLIENTS-1:0]                  head_valid,
  input  logic [NUM_CLIENTS-1:0][KEY_W-1:0]       head_key,
  input  logic [NUM_CLIENTS-1:0][VA_W-1:0]        head_va,
  input  logic [NUM_CLIENTS-1:0][LEN_W-1:0]       head_len,
  input  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]    head_access,
  input  logic [NUM_CLIENTS-1:0][QUEUE_W-1:0]     head_queue,
  input  logic [NUM_CLIENTS-1:0][TAG_W-1:0]       head_tag,
  output logic [NUM_CLIENTS-1:0]                  pop,

  // Credit returns and window releases
  input  logic [NUM_BANKS-1:0]                    credit_return,
  input  logic [NUM_QUEUES-1:0]                   released,

  // Assignment bus
  output logic [NUM_CLIENTS-1:0]                  asg_valid,
  output logic [NUM_CLIENTS-1:0][2:0]             asg_bank,
  output logic [NUM_CLIENTS-1:0][SLOT_W-1:0]      asg_slot,
  output logic [NUM_CLIENTS-1:0][BANK_KEY_W-1:0]  asg_key,
  output logic [NUM_CLIENTS-1:0][VA_W-1:0]        asg_va,
  output logic [NUM_CLIENTS-1:0][LEN_W-1:0]       asg_len,
  output logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]    asg_access,

  // Kept for each slot
  output logic [NUM_SLOTS-1:0][1:0]               slot_client,
  output logic [NUM_SLOTS-1:0][TAG_W-1:0]         slot_tag,
  output logic [NUM_SLOTS-1:0][2:0]               slot_bank
);

  localparam int CREDITS = 4;

  logic [NUM_QUEUES-1:0][3:0]       count;
  logic [NUM_QUEUES-1:0][SEQ_W-1:0] tail;
  logic [NUM_BANKS-1:0][2:0]        credit;
  logic [NUM_BANKS-1:0][2:0]        credit_ge;
  logic [NUM_CLIENTS-1:0][2:0]      head_bank;
  logic [NUM_CLIENTS-1:0][TAG_W-1:0] asg_tag;

  // Window and FIFO room for each head, before same-cycle admissions
  logic [NUM_CLIENTS-1:0][3:0]       head_count;
  logic [NUM_CLIENTS-1:0][SEQ_W-1:0] head_tail;
  logic [NUM_CLIENTS-1:0][2:0]       head_credit_ge;

  // Admissions ahead of each client in this cycle, on its queue and on its bank
  logic [NUM_CLIENTS-1:0][1:0] queue_ahead;
  logic [NUM_CLIENTS-1:0][1:0] bank_ahead;
  logic [NUM_CLIENTS-1:0]      admit;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      head_bank[c]      = head_key[c][10:8];
      head_count[c]     = count[head_queue[c]];
      head_tail[c]      = tail[head_queue[c]];
      head_credit_ge[c] = credit_ge[head_bank[c]];
    end
  end

  // Credits counted with the return of this cycle
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        credit_ge[b][k] = (4'(credit[b]) + 4'(credit_return[b])) > 4'(k);
      end
    end
  end

  function automatic logic room(input logic [3:0]  window_count,
                                 input logic [1:0]  window_ahead,
                                 input logic [2:0]  credit_ge_k,
                                 input logic [1:0]  bank_ahead_k);
    return ((window_count + 4'(window_ahead)) < 4'(WINDOW)) & credit_ge_k[bank_ahead_k];
  endfunction

  // Client order: gather, then placement, then atomic
  always_comb begin
    queue_ahead[0] = '0;
    bank_ahead[0]  = '0;
    admit[0]       = head_valid[0] & room(head_count[0], queue_ahead[0], head_credit_ge[0], bank_ahead[0]);

    queue_ahead[1] = 2'(admit[0] & (head_queue[0] == head_queue[1]));
    bank_ahead[1]  = 2'(admit[0] & (head_bank[0] == head_bank[1]));
    admit[1]       = head_valid[1] & room(head_count[1], queue_ahead[1], head_credit_ge[1], bank_ahead[1]);

    queue_ahead[2] = 2'(admit[0] & (head_queue[0] == head_queue[2]))
                   + 2'(admit[1] & (head_queue[1] == head_queue[2]));
    bank_ahead[2]  = 2'(admit[0] & (head_bank[0] == head_bank[2]))
                   + 2'(admit[1] & (head_bank[1] == head_bank[2]));
    admit[2]       = head_valid[2] & room(head_count[2], queue_ahead[2], head_credit_ge[2], bank_ahead[2]);
  end

  assign pop = admit;

  // Window and credit state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      tail   <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit[b] <= 3'(CREDITS);
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic [1:0] added;
        added = '0;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          added = added + 2'(admit[c] & (head_queue[c] == QUEUE_W'(q)));
        end
        count[q] <= count[q] + 4'(added) - 4'(released[q]);
        tail[q]  <= tail[q] + SEQ_W'(added);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic [1:0] taken;
        taken = '0;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          taken = taken + 2'(admit[c] & (head_bank[c] == 3'(b)));
        end
        credit[b] <= credit[b] + 3'(credit_return[b]) - 3'(taken);
      end
    end
  end

  // Assignment bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid <= '0;
    end else begin
      asg_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (admit[c]) begin
        asg_bank[c]   <= head_bank[c];
        asg_slot[c]   <= {head_queue[c], head_tail[c] + SEQ_W'(queue_ahead[c])};
        asg_key[c]    <= {head_key[c][31:11], head_key[c][7:0]};
        asg_va[c]     <= head_va[c];
        asg_len[c]    <= head_len[c];
        asg_access[c] <= head_access[c];
        asg_tag[c]    <= head_tag[c];
      end
    end
  end

  // Slot records, written from the bus a cycle after admission
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (asg_valid[c]) begin
        slot_client[asg_slot[c]] <= 2'(c);
        slot_tag[asg_slot[c]]    <= asg_tag[c];
        slot_bank[asg_slot[c]]   <= asg_bank[c];
      end
    end
  end

endmodule
