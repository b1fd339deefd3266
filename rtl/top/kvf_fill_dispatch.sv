// Fill dispatch: the fill port's skid buffer sends each fill to the bank named by fill_tag[7:5].
// A miss is outstanding from its transfer on the miss port until its fill is sent on, and a fill
// whose tag has none is taken and dropped here. The outstanding bit is cleared from the fill bus a
// cycle after the send, which no later fill can see, because none is sent while one is out. Tags
// are kept for the banks' 18 merge registers; a tag above that never has a miss. One fill is out
// at a time, because its payload register feeds every bank until that bank takes it.
module kvf_fill_dispatch
  import kvf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  open,

  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [MISS_TAG_W-1:0] fill_tag,
  input  logic [1:0]            fill_status,
  input  logic [CTX_W-1:0]      fill_context,
  input  logic [FRAME_W-1:0]    fill_frame,
  input  logic                  fill_page_2m,
  output logic                  fill_accepted,

  // Misses sent on the miss port
  input  logic                  miss_sent,
  input  logic [MISS_TAG_W-1:0] miss_sent_tag,

  // Fill bus to the bank ports
  output logic [NUM_BANKS-1:0]  bus_valid,
  output logic [MREG_W-1:0]     bus_reg,
  output logic [1:0]            bus_status,
  output logic [CTX_W-1:0]      bus_context,
  output logic [FRAME_W-1:0]    bus_frame,
  output logic                  bus_page_2m,
  input  logic [NUM_BANKS-1:0]  taken
);

  localparam int FILL_W = MISS_TAG_W + 2 + CTX_W + FRAME_W + 1;

  logic                    head_valid;
  logic [MISS_TAG_W-1:0]   head_tag;
  logic [1:0]              head_status;
  logic [CTX_W-1:0]        head_context;
  logic [FRAME_W-1:0]      head_frame;
  logic                    head_page_2m;
  logic [NUM_BANKS-1:0]    busy;
  logic [NUM_BANKS-1:0]    target;
  logic                    send;
  logic                    drop;

  // The banks' MERGE_REGS, which the top leaves at its default
  localparam int TAG_REGS = 18;

  logic [NUM_BANKS-1:0][TAG_REGS-1:0] outstanding;
  logic [NUM_BANKS-1:0][TAG_REGS-1:0] sent_hot;
  logic [NUM_BANKS-1:0][TAG_REGS-1:0] send_hot;
  logic                               head_outstanding;

  kvf_skid #(
    .WIDTH (FILL_W)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n),
    .open       (open),
    .in_valid   (fill_valid),
    .in_ready   (fill_ready),
    .in_data    ({fill_tag, fill_status, fill_context, fill_frame, fill_page_2m}),
    .pop        (send | drop),
    .head_valid (head_valid),
    .head_data  ({head_tag, head_status, head_context, head_frame, head_page_2m})
  );

  assign target = NUM_BANKS'(1) << head_tag[MISS_TAG_W-1:MREG_W];

  // Misses outstanding on the port
  always_comb begin
    head_outstanding = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < TAG_REGS; r++) begin
        head_outstanding = head_outstanding | (outstanding[b][r] & (head_tag == MISS_TAG_W'(b * 32 + r)));
      end
    end
  end

  assign send = head_valid & ~|busy & head_outstanding;
  assign drop = head_valid & ~head_outstanding;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int r = 0; r < TAG_REGS; r++) begin
        sent_hot[b][r] = miss_sent & (miss_sent_tag == MISS_TAG_W'(b * 32 + r));
        send_hot[b][r] = bus_valid[b] & (bus_reg == MREG_W'(r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= (outstanding & ~send_hot) | sent_hot;
    end
  end

  // Busy from dispatch until the bank port reports the fill taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      bus_valid     <= '0;
      fill_accepted <= 1'b0;
    end else begin
      busy          <= (busy & ~taken) | (send ? target : '0);
      bus_valid     <= send ? target : '0;
      fill_accepted <= fill_valid & fill_ready;
    end
  end

  // The payload follows the head while no fill is out, and holds while one is
  always_ff @(posedge clk) begin
    if (~|busy) begin
      bus_reg     <= head_tag[MREG_W-1:0];
      bus_status  <= head_status;
      bus_context <= head_context;
      bus_frame   <= head_frame;
      bus_page_2m <= head_page_2m;
    end
  end

endmodule
