// Miss arbiter: takes the banks' held misses onto the one miss port in two levels. Each half of
// the die takes its four banks round robin into a register of its own, and the root takes the
// two halves round robin into the port's output FIFO.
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

  logic [1:0]                   half_held;
  logic [1:0][MISS_TAG_W-1:0]   half_tag;
  logic [1:0][KEY_W-1:0]        half_key;
  logic [1:0][PAGE_W-1:0]       half_page;
  logic [1:0]                   half_take;
  logic [1:0]                   candidate;
  logic [1:0]                   grant;
  logic                         grant_above;
  logic [1:0]                   room;
  logic                         send;
  logic [MISS_W-1:0]            picked;

  // Halves: banks 0, 1, 4, 5 to the west and 2, 3, 6, 7 to the east
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0] half_take_banks;

    kvf_miss_half #(
      .FIRST (2 * h)
    ) u_half (
      .clk       (clk),
      .rst_n     (rst_n),
      .held      ({held[2 * h + 5], held[2 * h + 4], held[2 * h + 1], held[2 * h]}),
      .held_reg  ({held_reg[2 * h + 5], held_reg[2 * h + 4], held_reg[2 * h + 1], held_reg[2 * h]}),
      .held_key  ({held_key[2 * h + 5], held_key[2 * h + 4], held_key[2 * h + 1], held_key[2 * h]}),
      .held_page ({held_page[2 * h + 5], held_page[2 * h + 4], held_page[2 * h + 1], held_page[2 * h]}),
      .take      (half_take_banks),
      .half_held (half_held[h]),
      .half_tag  (half_tag[h]),
      .half_key  (half_key[h]),
      .half_page (half_page[h]),
      .half_take (half_take[h])
    );

    assign take[2 * h]     = half_take_banks[0];
    assign take[2 * h + 1] = half_take_banks[1];
    assign take[2 * h + 4] = half_take_banks[2];
    assign take[2 * h + 5] = half_take_banks[3];
  end

  // A half register taken last cycle is still shown as held in this one
  assign candidate = half_held & ~half_take;
  assign grant[0]  = candidate[0] & (~grant_above | ~candidate[1]);
  assign grant[1]  = candidate[1] & ~grant[0];

  // The credit of a miss sent last cycle counts at once
  assign send = ((room != '0) | miss_sent) & (|candidate);

  assign picked = grant[0] ? {half_tag[0], half_key[0], half_page[0]} : {half_tag[1], half_key[1], half_page[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_take   <= '0;
      grant_above <= 1'b0;
      room        <= 2'(DEPTH);
      miss_sent   <= 1'b0;
    end else begin
      half_take <= send ? grant : '0;
      room      <= room + 2'(miss_sent) - 2'(send);
      miss_sent <= miss_valid & miss_ready;
      if (send) begin
        grant_above <= grant[0];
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
