// Miss arbiter: takes the banks' held misses round robin onto the one miss port
module kvf_miss_arbiter
  import kvf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [NUM_BANKS-1:0]                  held,
  input  logic [NUM_BANKS-1:0][MREG_W-1:0]      held_reg,
  input  logic [NUM_BANKS-1:0][SHORT_KEY_W-1:0] held_key,
  input  logic [NUM_BANKS-1:0][PAGE_W-1:0]      held_page,
  output logic [NUM_BANKS-1:0]                  take,

  output logic                                  miss_valid,
  input  logic                                  miss_ready,
  output logic [MISS_TAG_W-1:0]                 miss_tag,
  output logic [KEY_W-1:0]                      miss_key,
  output logic [PAGE_W-1:0]                     miss_page,
  output logic                                  miss_sent,
  output logic [MISS_TAG_W-1:0]                 miss_sent_tag
);

  localparam int DEPTH  = 2;
  localparam int MISS_W = MISS_TAG_W + KEY_W + PAGE_W;

  logic [NUM_BANKS-1:0] candidate;
  logic [NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] grant_above;
  logic [NUM_BANKS-1:0] grant_above_next;
  logic [1:0]           room;
  logic                 send;
  logic [MISS_W-1:0]    picked;

  // A holding register taken last cycle is still shown as held in this one
  assign candidate = held & ~take;

  kvf_rr_pick #(
    .N (NUM_BANKS)
  ) u_pick (
    .request    (candidate),
    .above_last (grant_above),
    .grant      (grant)
  );

  // The credit of a miss sent last cycle counts at once
  assign send = ((room != '0) | miss_sent) & (|candidate);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_above_next[b] = seen;
      seen = seen | grant[b];
    end
  end

  // Port format: tag {bank, register}, key {6'b0, index[17:3], bank, variant}
  always_comb begin
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        picked = {3'(b), held_reg[b],
                  6'b0, held_key[b][SHORT_KEY_W-1:VARIANT_W], 3'(b), held_key[b][VARIANT_W-1:0],
                  held_page[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take        <= '0;
      grant_above <= '0;
      room        <= 2'(DEPTH);
      miss_sent   <= 1'b0;
    end else begin
      take      <= send ? grant : '0;
      room      <= room + 2'(miss_sent) - 2'(send);
      miss_sent <= miss_valid & miss_ready;
      if (send) begin
        grant_above <= grant_above_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    miss_sent_tag <= miss_tag;
  end

  kvf_out_fifo #(
    .WIDTH (MISS_W),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_valid  (send),
    .wr_data   (picked),
    .out_valid (miss_valid),
    .out_ready (miss_ready),
    .out_data  ({miss_tag, miss_key, miss_page})
  );

endmodule
