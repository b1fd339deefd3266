// Client ingress: the request skid buffer. The queue and bank are decoded to one-hot at the pins
// and kept with the lookup, so that the sequencer's room checks need no wide multiplexers.
module kvf_ingress
  import kvf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  open,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [KEY_W-1:0]      req_key,
  input  logic [VA_W-1:0]       req_va,
  input  logic [LEN_W-1:0]      req_len,
  input  logic [ACCESS_W-1:0]   req_access,
  input  logic [QUEUE_W-1:0]    req_queue,
  input  logic [TAG_W-1:0]      req_tag,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [KEY_W-1:0]      head_key,
  output logic [VA_W-1:0]       head_va,
  output logic [LEN_W-1:0]      head_len,
  output logic [ACCESS_W-1:0]   head_access,
  output logic [QUEUE_W-1:0]    head_queue,
  output logic [TAG_W-1:0]      head_tag,
  output logic [NUM_QUEUES-1:0] head_queue_hot,
  output logic [NUM_BANKS-1:0]  head_bank_hot
);

  localparam int LOOKUP_W = NUM_QUEUES + NUM_BANKS + KEY_W + VA_W + LEN_W + ACCESS_W + QUEUE_W + TAG_W;

  kvf_skid #(
    .WIDTH (LOOKUP_W)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .open       (open),
    .in_valid   (req_valid),
    .in_ready   (req_ready),
    .in_data    ({NUM_QUEUES'(1) << req_queue, NUM_BANKS'(1) << req_key[10:8],
                  req_key, req_va, req_len, req_access, req_queue, req_tag}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_queue_hot, head_bank_hot,
                  head_key, head_va, head_len, head_access, head_queue, head_tag})
  );

endmodule
