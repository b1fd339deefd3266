// Release scheduler: each cycle gives each client at most one release and each bank at most one.
// Every queue offers its oldest lookup once its done bit is set; the registered offer carries the
// lookup's client and bank. Each bank grants one of the clients offering on it and each client
// accepts one granting bank, both round robin, and a round-robin pick among the client's queues on
// that bank names the queue. A release needs a free place in the client's response FIFO, a bank
// whose replay is waiting gets none, and the window entry frees in the cycle of its release.
module kvf_release
  import kvf_pkg::*;
#(
  parameter int RSP_DEPTH = 9
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [NUM_SLOTS-1:0]                  done_soon,
  input  logic [NUM_SLOTS-1:0][1:0]             slot_client,
  input  logic [NUM_SLOTS-1:0][TAG_W-1:0]       slot_tag,
  input  logic [NUM_SLOTS-1:0][2:0]             slot_bank,
  input  logic [NUM_BANKS-1:0]                  replay_wait,
  input  logic [NUM_CLIENTS-1:0]                rsp_return,

  output logic [NUM_QUEUES-1:0]                 released,
  output logic [NUM_SLOTS-1:0]                  clear,

  // Release bus
  output logic [NUM_CLIENTS-1:0]                rel_valid,
  output logic [NUM_CLIENTS-1:0][2:0]           rel_bank,
  output logic [NUM_CLIENTS-1:0][SLOT_W-1:0]    rel_slot,
  output logic [NUM_CLIENTS-1:0][TAG_W-1:0]     rel_tag
);

  localparam int CREDIT_W = 4;

  // Offer of each queue's oldest lookup
  logic [NUM_QUEUES-1:0][WINDOW-1:0]      head;
  logic [NUM_QUEUES-1:0]                  offer_valid;
  logic [NUM_QUEUES-1:0][NUM_CLIENTS-1:0] offer_client;
  logic [NUM_QUEUES-1:0][NUM_BANKS-1:0]   offer_bank;

  logic [NUM_CLIENTS-1:0][CREDIT_W-1:0]   credit;
  logic [NUM_CLIENTS-1:0]                 credit_ok;

  // Round-robin state, as masks of the places above the last winner
  logic [NUM_CLIENTS-1:0][NUM_QUEUES-1:0]  queue_above;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]   grant_above;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]   accept_above;

  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0][NUM_QUEUES-1:0] request;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0][NUM_QUEUES-1:0] queue_pick;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]   offering;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]   grant;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]   granted;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]   accept;
  logic [NUM_CLIENTS-1:0]                  issue;
  logic [NUM_CLIENTS-1:0][NUM_QUEUES-1:0]  issue_queue;

  logic [NUM_QUEUES-1:0][TAG_W-1:0]       head_tag;

  // Places above the winner, for every width used here
  function automatic logic [NUM_QUEUES-1:0] above(input logic [NUM_QUEUES-1:0] winner);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      above[i] = seen;
      seen = seen | winner[i];
    end
  endfunction

  // Requests by client and bank
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      credit_ok[c] = (credit[c] != '0) | rsp_return[c];
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
          request[c][b][q] = offer_valid[q] & offer_client[q][c] & offer_bank[q][b];
        end
        offering[b][c] = (|request[c][b]) & credit_ok[c] & ~replay_wait[b];
      end
    end
  end

  // Queue picks for every client and bank
  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      kvf_rr_pick #(
        .N (NUM_QUEUES)
      ) u_queue_pick (
        .request    (request[c][b]),
        .above_last (queue_above[c]),
        .grant      (queue_pick[c][b])
      );
    end

    kvf_rr_pick #(
      .N (NUM_BANKS)
    ) u_accept (
      .request    (granted[c]),
      .above_last (accept_above[c]),
      .grant      (accept[c])
    );
  end

  // Each bank grants one offering client
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_grant
    kvf_rr_pick #(
      .N (NUM_CLIENTS)
    ) u_grant (
      .request    (offering[b]),
      .above_last (grant_above[b]),
      .grant      (grant[b])
    );
  end

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        granted[c][b] = grant[b][c];
      end
    end
  end

  // Issued releases
  always_comb begin
    released = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      issue[c]       = |accept[c];
      issue_queue[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        issue_queue[c] = issue_queue[c] | (queue_pick[c][b] & {NUM_QUEUES{accept[c][b]}});
      end
      released = released | issue_queue[c];
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int s = 0; s < WINDOW; s++) begin
        clear[q*WINDOW+s] = released[q] & head[q][s];
      end
    end
  end

  // Tag of each queue's oldest lookup
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_tag[q] = '0;
      for (int s = 0; s < WINDOW; s++) begin
        head_tag[q] = head_tag[q] | (slot_tag[q*WINDOW+s] & {TAG_W{head[q][s]}});
      end
    end
  end

  // Offers for the next cycle, from the same head or the one after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        head[q] <= WINDOW'(1);
      end
      offer_valid <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        logic [WINDOW-1:0] next_head;
        next_head = released[q] ? {head[q][WINDOW-2:0], head[q][WINDOW-1]} : head[q];
        head[q]        <= next_head;
        offer_valid[q] <= |(done_soon[q*WINDOW +: WINDOW] & next_head);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      logic [WINDOW-1:0] next_head;
      logic [1:0]        client;
      logic [2:0]        bank;
      next_head = released[q] ? {head[q][WINDOW-2:0], head[q][WINDOW-1]} : head[q];
      client = '0;
      bank   = '0;
      for (int s = 0; s < WINDOW; s++) begin
        client = client | (slot_client[q*WINDOW+s] & {2{next_head[s]}});
        bank   = bank | (slot_bank[q*WINDOW+s] & {3{next_head[s]}});
      end
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        offer_client[q][c] <= (client == 2'(c));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        offer_bank[q][b] <= (bank == 3'(b));
      end
    end
  end

  // Response credits and round-robin state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        credit[c] <= CREDIT_W'(RSP_DEPTH);
      end
      queue_above  <= '0;
      grant_above  <= '0;
      accept_above <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        credit[c] <= credit[c] + CREDIT_W'(rsp_return[c]) - CREDIT_W'(issue[c]);
        if (issue[c]) begin
          queue_above[c]  <= above(issue_queue[c]);
          accept_above[c] <= NUM_BANKS'(above(NUM_QUEUES'(accept[c])));
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic taken;
        taken = 1'b0;
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          taken = taken | accept[c][b];
        end
        if (taken) begin
          grant_above[b] <= NUM_CLIENTS'(above(NUM_QUEUES'(grant[b])));
        end
      end
    end
  end

  // Release bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
    end else begin
      rel_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      logic [SEQ_W-1:0]   seq;
      logic [QUEUE_W-1:0] queue;
      logic [2:0]         bank;
      logic [TAG_W-1:0]   tag;
      seq   = '0;
      queue = '0;
      bank  = '0;
      tag   = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (issue_queue[c][q]) begin
          queue = queue | QUEUE_W'(q);
          tag   = tag | head_tag[q];
          for (int s = 0; s < WINDOW; s++) begin
            if (head[q][s]) begin
              seq = seq | SEQ_W'(s);
            end
          end
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (accept[c][b]) begin
          bank = bank | 3'(b);
        end
      end
      rel_bank[c] <= bank;
      rel_slot[c] <= {queue, seq};
      rel_tag[c]  <= tag;
    end
  end

endmodule
