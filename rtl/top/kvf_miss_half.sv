// Miss arbiter for one half of the die: takes the held misses of its four banks (columns FIRST
// and FIRST+1 of both rows) round robin into a register of its own, in the miss port's format.
// The root arbiter takes that register as a bank port's holding register is taken, so only one
// miss bus from each half runs to the miss port.
module kvf_miss_half
  import kvf_pkg::*;
#(
  parameter int FIRST = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    held,
  input  logic [3:0][MREG_W-1:0]        held_reg,
  input  logic [3:0][SHORT_KEY_W-1:0]   held_key,
  input  logic [3:0][PAGE_W-1:0]        held_page,
  output logic [3:0]                    take,

  output logic                          half_held,
  output logic [MISS_TAG_W-1:0]         half_tag,
  output logic [KEY_W-1:0]              half_key,
  output logic [PAGE_W-1:0]             half_page,
  input  logic                          half_take
);

  localparam logic [3:0][2:0] BANKS = {3'(FIRST + 5), 3'(FIRST + 4), 3'(FIRST + 1), 3'(FIRST)};

  logic [3:0] candidate;
  logic [3:0] grant;
  logic [3:0] grant_above;
  logic [3:0] grant_above_next;
  logic       free;
  logic       load;

  // A holding register taken last cycle is still shown as held in this one
  assign candidate = held & ~take;

  kvf_rr_pick #(
    .N (4)
  ) u_pick (
    .request    (candidate),
    .above_last (grant_above),
    .grant      (grant)
  );

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      grant_above_next[i] = seen;
      seen = seen | grant[i];
    end
  end

  // The half register frees in the cycle after the root takes it
  assign free = ~half_held | half_take;
  assign load = free & (|candidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take        <= '0;
      grant_above <= '0;
      half_held   <= 1'b0;
    end else begin
      take      <= load ? grant : '0;
      half_held <= load | (half_held & ~half_take);
      if (load) begin
        grant_above <= grant_above_next;
      end
    end
  end

  // Port format: tag {bank, register}, key {6'b0, index[17:3], bank, variant}
  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        if (grant[i]) begin
          half_tag  <= {BANKS[i], held_reg[i]};
          half_key  <= {6'b0, held_key[i][SHORT_KEY_W-1:VARIANT_W], BANKS[i], held_key[i][VARIANT_W-1:0]};
          half_page <= held_page[i];
        end
      end
    end
  end

endmodule
