// Top-side registers at one bank's pins: credit, release, result, completion, miss holding
// register, fill valid, status and the bank's reset. The request lanes, fill payload,
// deregistration and protection-domain writes come straight from registers of their own units.
module kvf_bank_port
  import kvf_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  output logic                                    bank_rst_n,

  // Assignment bus and credit return
  input  logic [NUM_CLIENTS-1:0]                  asg_valid,
  input  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]   asg_bank_hot,
  output logic                                    credit_return,

  // Release bus, and the result and completion seen at the pins
  input  logic [NUM_CLIENTS-1:0]                  rel_bus_valid,
  input  logic [NUM_CLIENTS-1:0][2:0]             rel_bus_bank,
  input  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]      rel_bus_slot,
  output logic [FAULT_W-1:0]                      result_fault,
  output logic [PA_W-1:0]                         result_pa,
  output logic                                    complete_valid,
  output logic [SLOT_W-1:0]                       complete_slot,

  // Miss holding register, taken by the miss arbiter
  output logic                                    miss_held,
  output logic [MREG_W-1:0]                       miss_held_reg,
  output logic [SHORT_KEY_W-1:0]                  miss_held_key,
  output logic [PAGE_W-1:0]                       miss_held_page,
  input  logic                                    miss_take,

  // Fill valid, set by the dispatcher
  input  logic                                    fill_bus_valid,
  output logic                                    fill_taken,

  // Status
  output logic                                    status_ready,
  output logic                                    status_inv_busy,
  output logic                                    status_replay_wait,

  // Bank pins
  output logic [NUM_CLIENTS-1:0]                  bank_req_valid,
  input  logic                                    bank_req_credit,
  input  logic                                    bank_done_valid,
  input  logic [SLOT_W-1:0]                       bank_done_slot,
  output logic                                    bank_rel_valid,
  output logic [SLOT_W-1:0]                       bank_rel_slot,
  input  logic [FAULT_W-1:0]                      bank_res_fault,
  input  logic [PA_W-1:0]                         bank_res_pa,
  input  logic                                    bank_miss_valid,
  output logic                                    bank_miss_ready,
  input  logic [MREG_W-1:0]                       bank_miss_reg,
  input  logic [SHORT_KEY_W-1:0]                  bank_miss_key,
  input  logic [PAGE_W-1:0]                       bank_miss_page,
  output logic                                    bank_fill_valid,
  input  logic                                    bank_fill_ready,
  input  logic                                    bank_stat_ready,
  input  logic                                    bank_stat_inv_busy,
  input  logic                                    bank_stat_replay_wait
);

  logic                       port_rst_n;
  logic                       rel_hit;
  logic [SLOT_W-1:0]          rel_pick;
  logic                       miss_capture;
  logic                       fill_leave;

  // Local copy of the core reset; the bank takes it from here
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  assign bank_rst_n = port_rst_n;

  // Lane valids; the payload lanes are the assignment bus itself
  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      bank_req_valid[c] = asg_valid[c] & asg_bank_hot[c][BANK];
    end
  end

  // Release: at most one client names this bank in a cycle
  always_comb begin
    rel_hit  = 1'b0;
    rel_pick = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (rel_bus_valid[c] && rel_bus_bank[c] == BANK) begin
        rel_hit  = 1'b1;
        rel_pick = rel_bus_slot[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      bank_rel_valid     <= 1'b0;
      complete_valid     <= 1'b0;
      credit_return      <= 1'b0;
      status_ready       <= 1'b0;
      status_inv_busy    <= 1'b0;
      status_replay_wait <= 1'b0;
    end else begin
      bank_rel_valid     <= rel_hit;
      complete_valid     <= bank_done_valid;
      credit_return      <= bank_req_credit;
      status_ready       <= bank_stat_ready;
      status_inv_busy    <= bank_stat_inv_busy;
      status_replay_wait <= bank_stat_replay_wait;
    end
  end

  always_ff @(posedge clk) begin
    bank_rel_slot <= rel_pick;
    complete_slot <= bank_done_slot;
    result_fault  <= bank_res_fault;
    result_pa     <= bank_res_pa;
  end

  // Miss holding register; the bank sees ready while it is empty
  assign bank_miss_ready = ~miss_held;
  assign miss_capture    = bank_miss_valid & ~miss_held;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      miss_held <= 1'b0;
    end else if (miss_capture) begin
      miss_held <= 1'b1;
    end else if (miss_take) begin
      miss_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_capture) begin
      miss_held_reg  <= bank_miss_reg;
      miss_held_key  <= bank_miss_key;
      miss_held_page <= bank_miss_page;
    end
  end

  // Fill valid, kept until the bank takes the fill
  assign fill_leave = bank_fill_valid & bank_fill_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      bank_fill_valid <= 1'b0;
      fill_taken      <= 1'b0;
    end else begin
      if (fill_bus_valid) begin
        bank_fill_valid <= 1'b1;
      end else if (fill_leave) begin
        bank_fill_valid <= 1'b0;
      end
      fill_taken <= fill_leave;
    end
  end

endmodule
