// Cache maintenance: the clear after reset and the deregistration sweep
//
// After reset every context entry and both translation ways are written to zero,
// one set a cycle, and stat_ready then rises. A deregistration cancels the key's
// merge registers, holds B0, waits until no lookup in B1 or B2 uses the caches,
// clears the context set and reads every translation set of both ways, writing
// back zero where an entry carries the key id, and then drops stat_inv_busy.
module kvf_bank_clear
  import kvf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Deregistration command, straight from the ports
  input  logic               inv_valid,
  input  logic [KEYID_W-1:0] inv_key,

  input  logic               ram_busy,
  input  logic [XLT_W-1:0]   xlt_rdata0,
  input  logic [XLT_W-1:0]   xlt_rdata1,

  output logic               stat_ready,
  output logic               stat_inv_busy,
  output logic               inv_block,
  output logic               inv_cancel,
  output logic [KEYID_W-1:0] inv_key_q,

  // Cache ports while maint is high; every write here writes zero
  output logic               maint,
  output logic               ctx_en,
  output logic [SET_W-1:0]   ctx_addr,
  output logic [1:0]         xlt_en,
  output logic [1:0]         xlt_we,
  output logic [SET_W-1:0]   xlt_addr
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP
  } inv_state_t;

  logic              clearing;
  logic [SET_W-1:0]  clear_set;
  logic              inv_q;
  inv_state_t        state;
  logic              ctx_pending;
  logic [SET_W:0]    sweep_next;
  logic              sweep_wait;
  logic [SET_W-1:0]  sweep_set;
  logic [1:0]        match;
  logic              sweep_done;

  // Clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_set  <= '0;
      stat_ready <= 1'b0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == '1) begin
        clearing   <= 1'b0;
        stat_ready <= 1'b1;
      end
    end
  end

  // Command input register
  always_ff @(posedge clk) begin
    if (inv_valid) begin
      inv_key_q <= inv_key;
    end
  end

  assign inv_cancel = inv_q;
  assign inv_block  = inv_q || (state != IDLE);

  // Sweep: a set read one cycle is checked the next, and written back at once on a match
  assign match[0]   = sweep_wait && xlt_rdata0[XLT_VALID_BIT] && (xlt_rdata0[XLT_KEYID_LSB +: KEYID_W] == inv_key_q);
  assign match[1]   = sweep_wait && xlt_rdata1[XLT_VALID_BIT] && (xlt_rdata1[XLT_KEYID_LSB +: KEYID_W] == inv_key_q);
  assign sweep_done = (state == SWEEP) && !sweep_wait && sweep_next[SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_q         <= 1'b0;
      stat_inv_busy <= 1'b0;
      state         <= IDLE;
      ctx_pending   <= 1'b0;
      sweep_next    <= '0;
      sweep_wait    <= 1'b0;
    end else begin
      inv_q         <= inv_valid;
      stat_inv_busy <= inv_valid || (stat_inv_busy && !sweep_done);
      case (state)
        IDLE: begin
          if (inv_q) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!ram_busy && !clearing) begin
            state       <= SWEEP;
            ctx_pending <= 1'b1;
            sweep_next  <= '0;
            sweep_wait  <= 1'b0;
          end
        end
        default: begin
          ctx_pending <= 1'b0;
          if (match != 2'b00) begin
            sweep_wait <= 1'b0;
          end else if (!sweep_next[SET_W]) begin
            sweep_wait <= 1'b1;
            sweep_next <= sweep_next + 1'b1;
          end else begin
            sweep_wait <= 1'b0;
          end
          if (sweep_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SWEEP) && (match == 2'b00) && !sweep_next[SET_W]) begin
      sweep_set <= sweep_next[SET_W-1:0];
    end
  end

  // Cache port requests
  always_comb begin
    maint    = clearing || (state == SWEEP);
    ctx_en   = clearing || ctx_pending;
    ctx_addr = clearing ? clear_set : inv_key_q[SET_W-1:0];
    xlt_en   = 2'b00;
    xlt_we   = 2'b00;
    xlt_addr = sweep_next[SET_W-1:0];
    if (clearing) begin
      xlt_en   = 2'b11;
      xlt_we   = 2'b11;
      xlt_addr = clear_set;
    end else if (state == SWEEP) begin
      if (match != 2'b00) begin
        xlt_en   = match;
        xlt_we   = match;
        xlt_addr = sweep_set;
      end else if (!sweep_next[SET_W]) begin
        xlt_en = 2'b11;
      end
    end
  end

endmodule
