// Bank partition: key-context and translation caches, merge registers and slot memory
module kvf_bank
  import kvf_pkg::*;
#(
  parameter int MERGE_REGS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // Lookups from the drop-off FIFO
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [SLOT_W-1:0]      req_slot,
  input  logic [BANK_KEY_W-1:0]  req_key,
  input  logic [VA_W-1:0]        req_va,
  input  logic [LEN_W-1:0]       req_len,
  input  logic [ACCESS_W-1:0]    req_access,

  // Completion of a slot's result
  output logic                   done_valid,
  output logic [SLOT_W-1:0]      done_slot,

  // Release of a slot, and its result a fixed time later
  input  logic                   rel_valid,
  input  logic [SLOT_W-1:0]      rel_slot,
  output logic                   res_valid,
  output logic [FAULT_W-1:0]     res_fault,
  output logic [PA_W-1:0]        res_pa,

  // Misses to the fetch engine
  output logic                   miss_valid,
  input  logic                   miss_ready,
  output logic [MREG_W-1:0]      miss_reg,
  output logic [SHORT_KEY_W-1:0] miss_key,
  output logic [PAGE_W-1:0]      miss_page,

  // Fills from the fetch engine
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [MREG_W-1:0]      fill_reg,
  input  logic [1:0]             fill_status,
  input  logic [CTX_W-1:0]       fill_context,
  input  logic [FRAME_W-1:0]     fill_frame,
  input  logic                   fill_page_2m,

  // Deregistration of a key
  input  logic                   inv_valid,
  input  logic [KEYID_W-1:0]     inv_key,

  // Protection domain table writes
  input  logic                   cfg_valid,
  input  logic [QUEUE_W-1:0]     cfg_queue,
  input  logic [PD_W-1:0]        cfg_pd,

  // Status
  output logic                   stat_ready,
  output logic                   stat_inv_busy,
  output logic                   stat_replay_wait
);

endmodule
