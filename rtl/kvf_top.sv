// Ashford-KVF top: client ingress, queue sequencing, eight banks, release and fill paths, registers
module kvf_top
  import kvf_pkg::*;
(
  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [32:0]  scan_in,
  output logic [32:0]  scan_out,

  // Gather lookups
  input  logic         gth_req_valid,
  output logic         gth_req_ready,
  input  logic [31:0]  gth_req_key,
  input  logic [63:0]  gth_req_va,
  input  logic [31:0]  gth_req_len,
  input  logic [2:0]   gth_req_access,
  input  logic [4:0]   gth_req_queue,
  input  logic [7:0]   gth_req_tag,
  output logic         gth_rsp_valid,
  input  logic         gth_rsp_ready,
  output logic [4:0]   gth_rsp_queue,
  output logic [7:0]   gth_rsp_tag,
  output logic [3:0]   gth_rsp_fault,
  output logic [47:0]  gth_rsp_pa,

  // Placement lookups
  input  logic         plc_req_valid,
  output logic         plc_req_ready,
  input  logic [31:0]  plc_req_key,
  input  logic [63:0]  plc_req_va,
  input  logic [31:0]  plc_req_len,
  input  logic [2:0]   plc_req_access,
  input  logic [4:0]   plc_req_queue,
  input  logic [7:0]   plc_req_tag,
  output logic         plc_rsp_valid,
  input  logic         plc_rsp_ready,
  output logic [4:0]   plc_rsp_queue,
  output logic [7:0]   plc_rsp_tag,
  output logic [3:0]   plc_rsp_fault,
  output logic [47:0]  plc_rsp_pa,

  // Atomic lookups
  input  logic         atm_req_valid,
  output logic         atm_req_ready,
  input  logic [31:0]  atm_req_key,
  input  logic [63:0]  atm_req_va,
  input  logic [31:0]  atm_req_len,
  input  logic [2:0]   atm_req_access,
  input  logic [4:0]   atm_req_queue,
  input  logic [7:0]   atm_req_tag,
  output logic         atm_rsp_valid,
  input  logic         atm_rsp_ready,
  output logic [4:0]   atm_rsp_queue,
  output logic [7:0]   atm_rsp_tag,
  output logic [3:0]   atm_rsp_fault,
  output logic [47:0]  atm_rsp_pa,

  // Misses to the fetch engine
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [7:0]   miss_tag,
  output logic [31:0]  miss_key,
  output logic [51:0]  miss_page,

  // Fills from the fetch engine
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [7:0]   fill_tag,
  input  logic [1:0]   fill_status,
  input  logic [127:0] fill_context,
  input  logic [35:0]  fill_frame,
  input  logic         fill_page_2m,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // Response FIFO depth: a release's credit is out for nine cycles when the client takes every
  // response at once, so nine entries keep each client at one response a cycle
  localparam int RSP_DEPTH = 9;

  // Resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_rst_local_n;
  logic fabric_rst_local_n;

  kvf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  kvf_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // Copy for the bridge, which is reset asynchronously from it, so that the
  // synchroniser's own asynchronous clear reaches no flop of the bridge
  always_ff @(posedge fabric_clk) begin
    fabric_rst_local_n <= fabric_rst_sync_n;
  end

  // Copy for the units beside the pins; each bank port keeps its own
  always_ff @(posedge core_clk) begin
    core_rst_local_n <= core_rst_sync_n;
  end

  // Ready gates: a synchroniser beside each ready pin's group holds the pin low
  // from the fall of core_rst_n, an edge before the skid buffer's registered
  // reset, because one synchroniser cannot reach pins 460 um apart within the
  // port budget. A release an edge apart from the others' is harmless, since
  // ready stays low through the cache clear. They have no test-mode bypass,
  // which synthesis would merge into the skid buffers' logic and so let the
  // asynchronous pin reach their flops.
  logic gth_ready_rst_n;
  logic plc_ready_rst_n;
  logic atm_ready_rst_n;
  logic fill_ready_rst_n;

  kvf_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_gth_ready_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (gth_ready_rst_n)
  );

  kvf_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_plc_ready_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (plc_ready_rst_n)
  );

  kvf_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_atm_ready_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (atm_ready_rst_n)
  );

  kvf_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_fill_ready_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fill_ready_rst_n)
  );

  assign scan_out = '0;

  // Client ingress
  logic                                   all_ready;
  logic [NUM_CLIENTS-1:0]                 head_valid;
  logic [NUM_CLIENTS-1:0][KEY_W-1:0]      head_key;
  logic [NUM_CLIENTS-1:0][VA_W-1:0]       head_va;
  logic [NUM_CLIENTS-1:0][LEN_W-1:0]      head_len;
  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]   head_access;
  logic [NUM_CLIENTS-1:0][QUEUE_W-1:0]    head_queue;
  logic [NUM_CLIENTS-1:0][TAG_W-1:0]      head_tag;
  logic [NUM_CLIENTS-1:0][NUM_QUEUES-1:0] head_queue_hot;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]  head_bank_hot;
  logic [NUM_CLIENTS-1:0]                 head_pop;

  kvf_ingress u_gth_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_local_n),
    .rst_sync_n     (gth_ready_rst_n),
    .open           (all_ready),
    .req_valid      (gth_req_valid),
    .req_ready      (gth_req_ready),
    .req_key        (gth_req_key),
    .req_va         (gth_req_va),
    .req_len        (gth_req_len),
    .req_access     (gth_req_access),
    .req_queue      (gth_req_queue),
    .req_tag        (gth_req_tag),
    .pop            (head_pop[CLIENT_GATHER]),
    .head_valid     (head_valid[CLIENT_GATHER]),
    .head_key       (head_key[CLIENT_GATHER]),
    .head_va        (head_va[CLIENT_GATHER]),
    .head_len       (head_len[CLIENT_GATHER]),
    .head_access    (head_access[CLIENT_GATHER]),
    .head_queue     (head_queue[CLIENT_GATHER]),
    .head_tag       (head_tag[CLIENT_GATHER]),
    .head_queue_hot (head_queue_hot[CLIENT_GATHER]),
    .head_bank_hot  (head_bank_hot[CLIENT_GATHER])
  );

  kvf_ingress u_plc_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_local_n),
    .rst_sync_n     (plc_ready_rst_n),
    .open           (all_ready),
    .req_valid      (plc_req_valid),
    .req_ready      (plc_req_ready),
    .req_key        (plc_req_key),
    .req_va         (plc_req_va),
    .req_len        (plc_req_len),
    .req_access     (plc_req_access),
    .req_queue      (plc_req_queue),
    .req_tag        (plc_req_tag),
    .pop            (head_pop[CLIENT_PLACEMENT]),
    .head_valid     (head_valid[CLIENT_PLACEMENT]),
    .head_key       (head_key[CLIENT_PLACEMENT]),
    .head_va        (head_va[CLIENT_PLACEMENT]),
    .head_len       (head_len[CLIENT_PLACEMENT]),
    .head_access    (head_access[CLIENT_PLACEMENT]),
    .head_queue     (head_queue[CLIENT_PLACEMENT]),
    .head_tag       (head_tag[CLIENT_PLACEMENT]),
    .head_queue_hot (head_queue_hot[CLIENT_PLACEMENT]),
    .head_bank_hot  (head_bank_hot[CLIENT_PLACEMENT])
  );

  kvf_ingress u_atm_ingress (
    .clk            (core_clk),
    .rst_n          (core_rst_local_n),
    .rst_sync_n     (atm_ready_rst_n),
    .open           (all_ready),
    .req_valid      (atm_req_valid),
    .req_ready      (atm_req_ready),
    .req_key        (atm_req_key),
    .req_va         (atm_req_va),
    .req_len        (atm_req_len),
    .req_access     (atm_req_access),
    .req_queue      (atm_req_queue),
    .req_tag        (atm_req_tag),
    .pop            (head_pop[CLIENT_ATOMIC]),
    .head_valid     (head_valid[CLIENT_ATOMIC]),
    .head_key       (head_key[CLIENT_ATOMIC]),
    .head_va        (head_va[CLIENT_ATOMIC]),
    .head_len       (head_len[CLIENT_ATOMIC]),
    .head_access    (head_access[CLIENT_ATOMIC]),
    .head_queue     (head_queue[CLIENT_ATOMIC]),
    .head_tag       (head_tag[CLIENT_ATOMIC]),
    .head_queue_hot (head_queue_hot[CLIENT_ATOMIC]),
    .head_bank_hot  (head_bank_hot[CLIENT_ATOMIC])
  );

  // Queue sequencer and assignment bus
  logic [NUM_BANKS-1:0]                   credit_return;
  logic [NUM_QUEUES-1:0]                  released;
  logic [NUM_CLIENTS-1:0]                 asg_valid;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]  asg_bank_hot;
  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]     asg_slot;
  logic [NUM_CLIENTS-1:0][BANK_KEY_W-1:0] asg_key;
  logic [NUM_CLIENTS-1:0][VA_W-1:0]       asg_va;
  logic [NUM_CLIENTS-1:0][LEN_W-1:0]      asg_len;
  logic [NUM_CLIENTS-1:0][ACCESS_W-1:0]   asg_access;
  logic [NUM_SLOTS-1:0][1:0]              slot_client;
  logic [NUM_SLOTS-1:0][TAG_W-1:0]        slot_tag;
  logic [NUM_SLOTS-1:0][2:0]              slot_bank;

  kvf_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_rst_local_n),
    .head_valid    (head_valid),
    .head_key      (head_key),
    .head_va       (head_va),
    .head_len      (head_len),
    .head_access   (head_access),
    .head_queue    (head_queue),
    .head_tag      (head_tag),
    .head_queue_hot (head_queue_hot),
    .head_bank_hot (head_bank_hot),
    .pop           (head_pop),
    .credit_return (credit_return),
    .released      (released),
    .asg_valid     (asg_valid),
    .asg_bank_hot  (asg_bank_hot),
    .asg_slot      (asg_slot),
    .asg_key       (asg_key),
    .asg_va        (asg_va),
    .asg_len       (asg_len),
    .asg_access    (asg_access),
    .slot_client   (slot_client),
    .slot_tag      (slot_tag),
    .slot_bank     (slot_bank)
  );

  // Completion and release
  logic [NUM_BANKS-1:0]                   complete_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]       complete_slot;
  logic [NUM_SLOTS-1:0]                   done;
  logic [NUM_SLOTS-1:0]                   release_clear;
  logic [NUM_BANKS-1:0]                   replay_wait;
  logic [NUM_CLIENTS-1:0]                 rsp_sent;
  logic [NUM_CLIENTS-1:0]                 rel_valid;
  logic [NUM_CLIENTS-1:0][2:0]            rel_bank;
  logic [NUM_CLIENTS-1:0][SLOT_W-1:0]     rel_slot;
  logic [NUM_CLIENTS-1:0][TAG_W-1:0]      rel_tag;

  kvf_completion u_completion (
    .clk            (core_clk),
    .rst_n          (core_rst_local_n),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .clear          (release_clear),
    .done           (done)
  );

  kvf_release #(
    .RSP_DEPTH (RSP_DEPTH)
  ) u_release (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .done        (done),
    .slot_client (slot_client),
    .slot_tag    (slot_tag),
    .slot_bank   (slot_bank),
    .replay_wait (replay_wait),
    .rsp_return  (rsp_sent),
    .released    (released),
    .clear       (release_clear),
    .rel_valid   (rel_valid),
    .rel_bank    (rel_bank),
    .rel_slot    (rel_slot),
    .rel_tag     (rel_tag)
  );

  // Response paths
  logic [NUM_BANKS-1:0][FAULT_W-1:0]      result_fault;
  logic [NUM_BANKS-1:0][PA_W-1:0]         result_pa;
  logic [NUM_CLIENTS-1:0]                 sent_ok;
  logic [NUM_CLIENTS-1:0]                 sent_fault;

  kvf_response #(
    .DEPTH (RSP_DEPTH)
  ) u_gth_response (
    .clk          (core_clk),
    .rst_n        (core_rst_local_n),
    .rel_valid    (rel_valid[CLIENT_GATHER]),
    .rel_bank     (rel_bank[CLIENT_GATHER]),
    .rel_queue    (rel_slot[CLIENT_GATHER][SLOT_W-1:SEQ_W]),
    .rel_tag      (rel_tag[CLIENT_GATHER]),
    .result_fault (result_fault),
    .result_pa    (result_pa),
    .rsp_valid    (gth_rsp_valid),
    .rsp_ready    (gth_rsp_ready),
    .rsp_queue    (gth_rsp_queue),
    .rsp_tag      (gth_rsp_tag),
    .rsp_fault    (gth_rsp_fault),
    .rsp_pa       (gth_rsp_pa),
    .sent         (rsp_sent[CLIENT_GATHER]),
    .sent_ok      (sent_ok[CLIENT_GATHER]),
    .sent_fault   (sent_fault[CLIENT_GATHER])
  );

  kvf_response #(
    .DEPTH (RSP_DEPTH)
  ) u_plc_response (
    .clk          (core_clk),
    .rst_n        (core_rst_local_n),
    .rel_valid    (rel_valid[CLIENT_PLACEMENT]),
    .rel_bank     (rel_bank[CLIENT_PLACEMENT]),
    .rel_queue    (rel_slot[CLIENT_PLACEMENT][SLOT_W-1:SEQ_W]),
    .rel_tag      (rel_tag[CLIENT_PLACEMENT]),
    .result_fault (result_fault),
    .result_pa    (result_pa),
    .rsp_valid    (plc_rsp_valid),
    .rsp_ready    (plc_rsp_ready),
    .rsp_queue    (plc_rsp_queue),
    .rsp_tag      (plc_rsp_tag),
    .rsp_fault    (plc_rsp_fault),
    .rsp_pa       (plc_rsp_pa),
    .sent         (rsp_sent[CLIENT_PLACEMENT]),
    .sent_ok      (sent_ok[CLIENT_PLACEMENT]),
    .sent_fault   (sent_fault[CLIENT_PLACEMENT])
  );

  kvf_response #(
    .DEPTH (RSP_DEPTH)
  ) u_atm_response (
    .clk          (core_clk),
    .rst_n        (core_rst_local_n),
    .rel_valid    (rel_valid[CLIENT_ATOMIC]),
    .rel_bank     (rel_bank[CLIENT_ATOMIC]),
    .rel_queue    (rel_slot[CLIENT_ATOMIC][SLOT_W-1:SEQ_W]),
    .rel_tag      (rel_tag[CLIENT_ATOMIC]),
    .result_fault (result_fault),
    .result_pa    (result_pa),
    .rsp_valid    (atm_rsp_valid),
    .rsp_ready    (atm_rsp_ready),
    .rsp_queue    (atm_rsp_queue),
    .rsp_tag      (atm_rsp_tag),
    .rsp_fault    (atm_rsp_fault),
    .rsp_pa       (atm_rsp_pa),
    .sent         (rsp_sent[CLIENT_ATOMIC]),
    .sent_ok      (sent_ok[CLIENT_ATOMIC]),
    .sent_fault   (sent_fault[CLIENT_ATOMIC])
  );

  // Misses
  logic [NUM_BANKS-1:0]                   miss_held;
  logic [NUM_BANKS-1:0][MREG_W-1:0]       miss_held_reg;
  logic [NUM_BANKS-1:0][SHORT_KEY_W-1:0]  miss_held_key;
  logic [NUM_BANKS-1:0][PAGE_W-1:0]       miss_held_page;
  logic [NUM_BANKS-1:0]                   miss_take;
  logic                                   miss_sent;
  logic [MISS_TAG_W-1:0]                  miss_sent_tag;

  kvf_miss_arbiter u_miss_arbiter (
    .clk           (core_clk),
    .rst_n         (core_rst_local_n),
    .held          (miss_held),
    .held_reg      (miss_held_reg),
    .held_key      (miss_held_key),
    .held_page     (miss_held_page),
    .take          (miss_take),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_tag      (miss_tag),
    .miss_key      (miss_key),
    .miss_page     (miss_page),
    .miss_sent     (miss_sent),
    .miss_sent_tag (miss_sent_tag)
  );

  // Fills
  logic [NUM_BANKS-1:0]                   fill_bus_valid;
  logic [MREG_W-1:0]                      fill_bus_reg;
  logic [1:0]                             fill_bus_status;
  logic [CTX_W-1:0]                       fill_bus_context;
  logic [FRAME_W-1:0]                     fill_bus_frame;
  logic                                   fill_bus_page_2m;
  logic [NUM_BANKS-1:0]                   fill_taken;
  logic                                   fill_accepted;

  kvf_fill_dispatch u_fill_dispatch (
    .clk           (core_clk),
    .rst_n         (core_rst_local_n),
    .rst_sync_n    (fill_ready_rst_n),
    .open          (all_ready),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_tag      (fill_tag),
    .fill_status   (fill_status),
    .fill_context  (fill_context),
    .fill_frame    (fill_frame),
    .fill_page_2m  (fill_page_2m),
    .fill_accepted (fill_accepted),
    .miss_sent     (miss_sent),
    .miss_sent_tag (miss_sent_tag),
    .bus_valid     (fill_bus_valid),
    .bus_reg       (fill_bus_reg),
    .bus_status    (fill_bus_status),
    .bus_context   (fill_bus_context),
    .bus_frame     (fill_bus_frame),
    .bus_page_2m   (fill_bus_page_2m),
    .taken         (fill_taken)
  );

  // Registers
  logic        xfer_req;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;
  logic [NUM_BANKS-1:0]                   bank_ready;
  logic [NUM_BANKS-1:0]                   bank_inv_busy;
  logic [NUM_BANKS-1:0]  inv_valid;
  logic [KEYID_W-1:0]    inv_key;
  logic                  cfg_valid;
  logic [QUEUE_W-1:0]    cfg_queue;
  logic [PD_W-1:0]       cfg_pd;

  kvf_ahb_bridge u_ahb_bridge (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_local_n),
    .rst_sync_n (fabric_rst_sync_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .transfer   (ahb_htrans[1]),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .core_rst_n (core_rst_sync_n),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_error (xfer_error)
  );

  kvf_regfile u_regfile (
    .clk           (core_clk),
    .rst_n         (core_rst_local_n),
    .xfer_req      (xfer_req),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_ack      (xfer_ack),
    .xfer_rdata    (xfer_rdata),
    .xfer_error    (xfer_error),
    .bank_ready    (bank_ready),
    .bank_inv_busy (bank_inv_busy),
    .all_ready     (all_ready),
    .inv_valid     (inv_valid),
    .inv_key       (inv_key),
    .cfg_valid     (cfg_valid),
    .cfg_queue     (cfg_queue),
    .cfg_pd        (cfg_pd),
    .sent_ok       (sent_ok),
    .sent_fault    (sent_fault),
    .miss_sent     (miss_sent),
    .fill_accepted (fill_accepted)
  );

  // Banks and their top-side port registers
  // The fill payload, deregistration and protection-domain writes are driven to every bank
  // from the registers of the fill dispatch and the register file.
  logic [NUM_BANKS-1:0]                   bank_rst_n;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]  bank_req_valid;
  logic [NUM_BANKS-1:0]                   bank_req_credit;
  logic [NUM_BANKS-1:0]                   bank_done_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]       bank_done_slot;
  logic [NUM_BANKS-1:0]                   bank_rel_valid;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]       bank_rel_slot;
  logic [NUM_BANKS-1:0][FAULT_W-1:0]      bank_res_fault;
  logic [NUM_BANKS-1:0][PA_W-1:0]         bank_res_pa;
  logic [NUM_BANKS-1:0]                   bank_miss_valid;
  logic [NUM_BANKS-1:0]                   bank_miss_ready;
  logic [NUM_BANKS-1:0][MREG_W-1:0]       bank_miss_reg;
  logic [NUM_BANKS-1:0][SHORT_KEY_W-1:0]  bank_miss_key;
  logic [NUM_BANKS-1:0][PAGE_W-1:0]       bank_miss_page;
  logic [NUM_BANKS-1:0]                   bank_fill_valid;
  logic [NUM_BANKS-1:0]                   bank_fill_ready;
  logic [NUM_BANKS-1:0]                   bank_stat_ready;
  logic [NUM_BANKS-1:0]                   bank_stat_inv_busy;
  logic [NUM_BANKS-1:0]                   bank_stat_replay_wait;

  kvf_bank_port #(
    .BANK (3'd0)
  ) u_port0 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[0]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[0]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[0]),
    .result_pa             (result_pa[0]),
    .complete_valid        (complete_valid[0]),
    .complete_slot         (complete_slot[0]),
    .miss_held             (miss_held[0]),
    .miss_held_reg         (miss_held_reg[0]),
    .miss_held_key         (miss_held_key[0]),
    .miss_held_page        (miss_held_page[0]),
    .miss_take             (miss_take[0]),
    .fill_bus_valid        (fill_bus_valid[0]),
    .fill_taken            (fill_taken[0]),
    .status_ready          (bank_ready[0]),
    .status_inv_busy       (bank_inv_busy[0]),
    .status_replay_wait    (replay_wait[0]),
    .bank_req_valid         (bank_req_valid[0]),
    .bank_req_credit        (bank_req_credit[0]),
    .bank_done_valid        (bank_done_valid[0]),
    .bank_done_slot         (bank_done_slot[0]),
    .bank_rel_valid         (bank_rel_valid[0]),
    .bank_rel_slot          (bank_rel_slot[0]),
    .bank_res_fault         (bank_res_fault[0]),
    .bank_res_pa            (bank_res_pa[0]),
    .bank_miss_valid        (bank_miss_valid[0]),
    .bank_miss_ready        (bank_miss_ready[0]),
    .bank_miss_reg          (bank_miss_reg[0]),
    .bank_miss_key          (bank_miss_key[0]),
    .bank_miss_page         (bank_miss_page[0]),
    .bank_fill_valid        (bank_fill_valid[0]),
    .bank_fill_ready        (bank_fill_ready[0]),
    .bank_stat_ready        (bank_stat_ready[0]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[0]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[0])
  );

  kvf_bank u_bank0 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (),
    .req_valid        (bank_req_valid[0]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[0]),
    .done_valid       (bank_done_valid[0]),
    .done_slot        (bank_done_slot[0]),
    .rel_valid        (bank_rel_valid[0]),
    .rel_slot         (bank_rel_slot[0]),
    .res_valid        (),
    .res_fault        (bank_res_fault[0]),
    .res_pa           (bank_res_pa[0]),
    .miss_valid       (bank_miss_valid[0]),
    .miss_ready       (bank_miss_ready[0]),
    .miss_reg         (bank_miss_reg[0]),
    .miss_key         (bank_miss_key[0]),
    .miss_page        (bank_miss_page[0]),
    .fill_valid       (bank_fill_valid[0]),
    .fill_ready       (bank_fill_ready[0]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[0]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[0]),
    .stat_inv_busy    (bank_stat_inv_busy[0]),
    .stat_replay_wait (bank_stat_replay_wait[0])
  );

  kvf_bank_port #(
    .BANK (3'd1)
  ) u_port1 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[1]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[1]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[1]),
    .result_pa             (result_pa[1]),
    .complete_valid        (complete_valid[1]),
    .complete_slot         (complete_slot[1]),
    .miss_held             (miss_held[1]),
    .miss_held_reg         (miss_held_reg[1]),
    .miss_held_key         (miss_held_key[1]),
    .miss_held_page        (miss_held_page[1]),
    .miss_take             (miss_take[1]),
    .fill_bus_valid        (fill_bus_valid[1]),
    .fill_taken            (fill_taken[1]),
    .status_ready          (bank_ready[1]),
    .status_inv_busy       (bank_inv_busy[1]),
    .status_replay_wait    (replay_wait[1]),
    .bank_req_valid         (bank_req_valid[1]),
    .bank_req_credit        (bank_req_credit[1]),
    .bank_done_valid        (bank_done_valid[1]),
    .bank_done_slot         (bank_done_slot[1]),
    .bank_rel_valid         (bank_rel_valid[1]),
    .bank_rel_slot          (bank_rel_slot[1]),
    .bank_res_fault         (bank_res_fault[1]),
    .bank_res_pa            (bank_res_pa[1]),
    .bank_miss_valid        (bank_miss_valid[1]),
    .bank_miss_ready        (bank_miss_ready[1]),
    .bank_miss_reg          (bank_miss_reg[1]),
    .bank_miss_key          (bank_miss_key[1]),
    .bank_miss_page         (bank_miss_page[1]),
    .bank_fill_valid        (bank_fill_valid[1]),
    .bank_fill_ready        (bank_fill_ready[1]),
    .bank_stat_ready        (bank_stat_ready[1]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[1]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[1])
  );

  kvf_bank u_bank1 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (),
    .req_valid        (bank_req_valid[1]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[1]),
    .done_valid       (bank_done_valid[1]),
    .done_slot        (bank_done_slot[1]),
    .rel_valid        (bank_rel_valid[1]),
    .rel_slot         (bank_rel_slot[1]),
    .res_valid        (),
    .res_fault        (bank_res_fault[1]),
    .res_pa           (bank_res_pa[1]),
    .miss_valid       (bank_miss_valid[1]),
    .miss_ready       (bank_miss_ready[1]),
    .miss_reg         (bank_miss_reg[1]),
    .miss_key         (bank_miss_key[1]),
    .miss_page        (bank_miss_page[1]),
    .fill_valid       (bank_fill_valid[1]),
    .fill_ready       (bank_fill_ready[1]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[1]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[1]),
    .stat_inv_busy    (bank_stat_inv_busy[1]),
    .stat_replay_wait (bank_stat_replay_wait[1])
  );

  kvf_bank_port #(
    .BANK (3'd2)
  ) u_port2 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[2]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[2]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[2]),
    .result_pa             (result_pa[2]),
    .complete_valid        (complete_valid[2]),
    .complete_slot         (complete_slot[2]),
    .miss_held             (miss_held[2]),
    .miss_held_reg         (miss_held_reg[2]),
    .miss_held_key         (miss_held_key[2]),
    .miss_held_page        (miss_held_page[2]),
    .miss_take             (miss_take[2]),
    .fill_bus_valid        (fill_bus_valid[2]),
    .fill_taken            (fill_taken[2]),
    .status_ready          (bank_ready[2]),
    .status_inv_busy       (bank_inv_busy[2]),
    .status_replay_wait    (replay_wait[2]),
    .bank_req_valid         (bank_req_valid[2]),
    .bank_req_credit        (bank_req_credit[2]),
    .bank_done_valid        (bank_done_valid[2]),
    .bank_done_slot         (bank_done_slot[2]),
    .bank_rel_valid         (bank_rel_valid[2]),
    .bank_rel_slot          (bank_rel_slot[2]),
    .bank_res_fault         (bank_res_fault[2]),
    .bank_res_pa            (bank_res_pa[2]),
    .bank_miss_valid        (bank_miss_valid[2]),
    .bank_miss_ready        (bank_miss_ready[2]),
    .bank_miss_reg          (bank_miss_reg[2]),
    .bank_miss_key          (bank_miss_key[2]),
    .bank_miss_page         (bank_miss_page[2]),
    .bank_fill_valid        (bank_fill_valid[2]),
    .bank_fill_ready        (bank_fill_ready[2]),
    .bank_stat_ready        (bank_stat_ready[2]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[2]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[2])
  );

  kvf_bank u_bank2 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (),
    .req_valid        (bank_req_valid[2]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[2]),
    .done_valid       (bank_done_valid[2]),
    .done_slot        (bank_done_slot[2]),
    .rel_valid        (bank_rel_valid[2]),
    .rel_slot         (bank_rel_slot[2]),
    .res_valid        (),
    .res_fault        (bank_res_fault[2]),
    .res_pa           (bank_res_pa[2]),
    .miss_valid       (bank_miss_valid[2]),
    .miss_ready       (bank_miss_ready[2]),
    .miss_reg         (bank_miss_reg[2]),
    .miss_key         (bank_miss_key[2]),
    .miss_page        (bank_miss_page[2]),
    .fill_valid       (bank_fill_valid[2]),
    .fill_ready       (bank_fill_ready[2]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[2]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[2]),
    .stat_inv_busy    (bank_stat_inv_busy[2]),
    .stat_replay_wait (bank_stat_replay_wait[2])
  );

  kvf_bank_port #(
    .BANK (3'd3)
  ) u_port3 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[3]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[3]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[3]),
    .result_pa             (result_pa[3]),
    .complete_valid        (complete_valid[3]),
    .complete_slot         (complete_slot[3]),
    .miss_held             (miss_held[3]),
    .miss_held_reg         (miss_held_reg[3]),
    .miss_held_key         (miss_held_key[3]),
    .miss_held_page        (miss_held_page[3]),
    .miss_take             (miss_take[3]),
    .fill_bus_valid        (fill_bus_valid[3]),
    .fill_taken            (fill_taken[3]),
    .status_ready          (bank_ready[3]),
    .status_inv_busy       (bank_inv_busy[3]),
    .status_replay_wait    (replay_wait[3]),
    .bank_req_valid         (bank_req_valid[3]),
    .bank_req_credit        (bank_req_credit[3]),
    .bank_done_valid        (bank_done_valid[3]),
    .bank_done_slot         (bank_done_slot[3]),
    .bank_rel_valid         (bank_rel_valid[3]),
    .bank_rel_slot          (bank_rel_slot[3]),
    .bank_res_fault         (bank_res_fault[3]),
    .bank_res_pa            (bank_res_pa[3]),
    .bank_miss_valid        (bank_miss_valid[3]),
    .bank_miss_ready        (bank_miss_ready[3]),
    .bank_miss_reg          (bank_miss_reg[3]),
    .bank_miss_key          (bank_miss_key[3]),
    .bank_miss_page         (bank_miss_page[3]),
    .bank_fill_valid        (bank_fill_valid[3]),
    .bank_fill_ready        (bank_fill_ready[3]),
    .bank_stat_ready        (bank_stat_ready[3]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[3]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[3])
  );

  kvf_bank u_bank3 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (),
    .req_valid        (bank_req_valid[3]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[3]),
    .done_valid       (bank_done_valid[3]),
    .done_slot        (bank_done_slot[3]),
    .rel_valid        (bank_rel_valid[3]),
    .rel_slot         (bank_rel_slot[3]),
    .res_valid        (),
    .res_fault        (bank_res_fault[3]),
    .res_pa           (bank_res_pa[3]),
    .miss_valid       (bank_miss_valid[3]),
    .miss_ready       (bank_miss_ready[3]),
    .miss_reg         (bank_miss_reg[3]),
    .miss_key         (bank_miss_key[3]),
    .miss_page        (bank_miss_page[3]),
    .fill_valid       (bank_fill_valid[3]),
    .fill_ready       (bank_fill_ready[3]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[3]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[3]),
    .stat_inv_busy    (bank_stat_inv_busy[3]),
    .stat_replay_wait (bank_stat_replay_wait[3])
  );

  kvf_bank_port #(
    .BANK (3'd4)
  ) u_port4 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[4]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[4]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[4]),
    .result_pa             (result_pa[4]),
    .complete_valid        (complete_valid[4]),
    .complete_slot         (complete_slot[4]),
    .miss_held             (miss_held[4]),
    .miss_held_reg         (miss_held_reg[4]),
    .miss_held_key         (miss_held_key[4]),
    .miss_held_page        (miss_held_page[4]),
    .miss_take             (miss_take[4]),
    .fill_bus_valid        (fill_bus_valid[4]),
    .fill_taken            (fill_taken[4]),
    .status_ready          (bank_ready[4]),
    .status_inv_busy       (bank_inv_busy[4]),
    .status_replay_wait    (replay_wait[4]),
    .bank_req_valid         (bank_req_valid[4]),
    .bank_req_credit        (bank_req_credit[4]),
    .bank_done_valid        (bank_done_valid[4]),
    .bank_done_slot         (bank_done_slot[4]),
    .bank_rel_valid         (bank_rel_valid[4]),
    .bank_rel_slot          (bank_rel_slot[4]),
    .bank_res_fault         (bank_res_fault[4]),
    .bank_res_pa            (bank_res_pa[4]),
    .bank_miss_valid        (bank_miss_valid[4]),
    .bank_miss_ready        (bank_miss_ready[4]),
    .bank_miss_reg          (bank_miss_reg[4]),
    .bank_miss_key          (bank_miss_key[4]),
    .bank_miss_page         (bank_miss_page[4]),
    .bank_fill_valid        (bank_fill_valid[4]),
    .bank_fill_ready        (bank_fill_ready[4]),
    .bank_stat_ready        (bank_stat_ready[4]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[4]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[4])
  );

  kvf_bank u_bank4 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (),
    .req_valid        (bank_req_valid[4]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[4]),
    .done_valid       (bank_done_valid[4]),
    .done_slot        (bank_done_slot[4]),
    .rel_valid        (bank_rel_valid[4]),
    .rel_slot         (bank_rel_slot[4]),
    .res_valid        (),
    .res_fault        (bank_res_fault[4]),
    .res_pa           (bank_res_pa[4]),
    .miss_valid       (bank_miss_valid[4]),
    .miss_ready       (bank_miss_ready[4]),
    .miss_reg         (bank_miss_reg[4]),
    .miss_key         (bank_miss_key[4]),
    .miss_page        (bank_miss_page[4]),
    .fill_valid       (bank_fill_valid[4]),
    .fill_ready       (bank_fill_ready[4]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[4]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[4]),
    .stat_inv_busy    (bank_stat_inv_busy[4]),
    .stat_replay_wait (bank_stat_replay_wait[4])
  );

  kvf_bank_port #(
    .BANK (3'd5)
  ) u_port5 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[5]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[5]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[5]),
    .result_pa             (result_pa[5]),
    .complete_valid        (complete_valid[5]),
    .complete_slot         (complete_slot[5]),
    .miss_held             (miss_held[5]),
    .miss_held_reg         (miss_held_reg[5]),
    .miss_held_key         (miss_held_key[5]),
    .miss_held_page        (miss_held_page[5]),
    .miss_take             (miss_take[5]),
    .fill_bus_valid        (fill_bus_valid[5]),
    .fill_taken            (fill_taken[5]),
    .status_ready          (bank_ready[5]),
    .status_inv_busy       (bank_inv_busy[5]),
    .status_replay_wait    (replay_wait[5]),
    .bank_req_valid         (bank_req_valid[5]),
    .bank_req_credit        (bank_req_credit[5]),
    .bank_done_valid        (bank_done_valid[5]),
    .bank_done_slot         (bank_done_slot[5]),
    .bank_rel_valid         (bank_rel_valid[5]),
    .bank_rel_slot          (bank_rel_slot[5]),
    .bank_res_fault         (bank_res_fault[5]),
    .bank_res_pa            (bank_res_pa[5]),
    .bank_miss_valid        (bank_miss_valid[5]),
    .bank_miss_ready        (bank_miss_ready[5]),
    .bank_miss_reg          (bank_miss_reg[5]),
    .bank_miss_key          (bank_miss_key[5]),
    .bank_miss_page         (bank_miss_page[5]),
    .bank_fill_valid        (bank_fill_valid[5]),
    .bank_fill_ready        (bank_fill_ready[5]),
    .bank_stat_ready        (bank_stat_ready[5]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[5]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[5])
  );

  kvf_bank u_bank5 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (),
    .req_valid        (bank_req_valid[5]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[5]),
    .done_valid       (bank_done_valid[5]),
    .done_slot        (bank_done_slot[5]),
    .rel_valid        (bank_rel_valid[5]),
    .rel_slot         (bank_rel_slot[5]),
    .res_valid        (),
    .res_fault        (bank_res_fault[5]),
    .res_pa           (bank_res_pa[5]),
    .miss_valid       (bank_miss_valid[5]),
    .miss_ready       (bank_miss_ready[5]),
    .miss_reg         (bank_miss_reg[5]),
    .miss_key         (bank_miss_key[5]),
    .miss_page        (bank_miss_page[5]),
    .fill_valid       (bank_fill_valid[5]),
    .fill_ready       (bank_fill_ready[5]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[5]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[5]),
    .stat_inv_busy    (bank_stat_inv_busy[5]),
    .stat_replay_wait (bank_stat_replay_wait[5])
  );

  kvf_bank_port #(
    .BANK (3'd6)
  ) u_port6 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[6]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[6]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[6]),
    .result_pa             (result_pa[6]),
    .complete_valid        (complete_valid[6]),
    .complete_slot         (complete_slot[6]),
    .miss_held             (miss_held[6]),
    .miss_held_reg         (miss_held_reg[6]),
    .miss_held_key         (miss_held_key[6]),
    .miss_held_page        (miss_held_page[6]),
    .miss_take             (miss_take[6]),
    .fill_bus_valid        (fill_bus_valid[6]),
    .fill_taken            (fill_taken[6]),
    .status_ready          (bank_ready[6]),
    .status_inv_busy       (bank_inv_busy[6]),
    .status_replay_wait    (replay_wait[6]),
    .bank_req_valid         (bank_req_valid[6]),
    .bank_req_credit        (bank_req_credit[6]),
    .bank_done_valid        (bank_done_valid[6]),
    .bank_done_slot         (bank_done_slot[6]),
    .bank_rel_valid         (bank_rel_valid[6]),
    .bank_rel_slot          (bank_rel_slot[6]),
    .bank_res_fault         (bank_res_fault[6]),
    .bank_res_pa            (bank_res_pa[6]),
    .bank_miss_valid        (bank_miss_valid[6]),
    .bank_miss_ready        (bank_miss_ready[6]),
    .bank_miss_reg          (bank_miss_reg[6]),
    .bank_miss_key          (bank_miss_key[6]),
    .bank_miss_page         (bank_miss_page[6]),
    .bank_fill_valid        (bank_fill_valid[6]),
    .bank_fill_ready        (bank_fill_ready[6]),
    .bank_stat_ready        (bank_stat_ready[6]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[6]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[6])
  );

  kvf_bank u_bank6 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (),
    .req_valid        (bank_req_valid[6]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[6]),
    .done_valid       (bank_done_valid[6]),
    .done_slot        (bank_done_slot[6]),
    .rel_valid        (bank_rel_valid[6]),
    .rel_slot         (bank_rel_slot[6]),
    .res_valid        (),
    .res_fault        (bank_res_fault[6]),
    .res_pa           (bank_res_pa[6]),
    .miss_valid       (bank_miss_valid[6]),
    .miss_ready       (bank_miss_ready[6]),
    .miss_reg         (bank_miss_reg[6]),
    .miss_key         (bank_miss_key[6]),
    .miss_page        (bank_miss_page[6]),
    .fill_valid       (bank_fill_valid[6]),
    .fill_ready       (bank_fill_ready[6]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[6]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[6]),
    .stat_inv_busy    (bank_stat_inv_busy[6]),
    .stat_replay_wait (bank_stat_replay_wait[6])
  );

  kvf_bank_port #(
    .BANK (3'd7)
  ) u_port7 (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .bank_rst_n             (bank_rst_n[7]),
    .asg_valid             (asg_valid),
    .asg_bank_hot          (asg_bank_hot),
    .credit_return         (credit_return[7]),
    .rel_bus_valid         (rel_valid),
    .rel_bus_bank          (rel_bank),
    .rel_bus_slot          (rel_slot),
    .result_fault          (result_fault[7]),
    .result_pa             (result_pa[7]),
    .complete_valid        (complete_valid[7]),
    .complete_slot         (complete_slot[7]),
    .miss_held             (miss_held[7]),
    .miss_held_reg         (miss_held_reg[7]),
    .miss_held_key         (miss_held_key[7]),
    .miss_held_page        (miss_held_page[7]),
    .miss_take             (miss_take[7]),
    .fill_bus_valid        (fill_bus_valid[7]),
    .fill_taken            (fill_taken[7]),
    .status_ready          (bank_ready[7]),
    .status_inv_busy       (bank_inv_busy[7]),
    .status_replay_wait    (replay_wait[7]),
    .bank_req_valid         (bank_req_valid[7]),
    .bank_req_credit        (bank_req_credit[7]),
    .bank_done_valid        (bank_done_valid[7]),
    .bank_done_slot         (bank_done_slot[7]),
    .bank_rel_valid         (bank_rel_valid[7]),
    .bank_rel_slot          (bank_rel_slot[7]),
    .bank_res_fault         (bank_res_fault[7]),
    .bank_res_pa            (bank_res_pa[7]),
    .bank_miss_valid        (bank_miss_valid[7]),
    .bank_miss_ready        (bank_miss_ready[7]),
    .bank_miss_reg          (bank_miss_reg[7]),
    .bank_miss_key          (bank_miss_key[7]),
    .bank_miss_page         (bank_miss_page[7]),
    .bank_fill_valid        (bank_fill_valid[7]),
    .bank_fill_ready        (bank_fill_ready[7]),
    .bank_stat_ready        (bank_stat_ready[7]),
    .bank_stat_inv_busy     (bank_stat_inv_busy[7]),
    .bank_stat_replay_wait  (bank_stat_replay_wait[7])
  );

  kvf_bank u_bank7 (
    .core_clk         (core_clk),
    .core_rst_n       (bank_rst_n[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (),
    .req_valid        (bank_req_valid[7]),
    .req_slot         (asg_slot),
    .req_key          (asg_key),
    .req_va           (asg_va),
    .req_len          (asg_len),
    .req_access       (asg_access),
    .req_credit       (bank_req_credit[7]),
    .done_valid       (bank_done_valid[7]),
    .done_slot        (bank_done_slot[7]),
    .rel_valid        (bank_rel_valid[7]),
    .rel_slot         (bank_rel_slot[7]),
    .res_valid        (),
    .res_fault        (bank_res_fault[7]),
    .res_pa           (bank_res_pa[7]),
    .miss_valid       (bank_miss_valid[7]),
    .miss_ready       (bank_miss_ready[7]),
    .miss_reg         (bank_miss_reg[7]),
    .miss_key         (bank_miss_key[7]),
    .miss_page        (bank_miss_page[7]),
    .fill_valid       (bank_fill_valid[7]),
    .fill_ready       (bank_fill_ready[7]),
    .fill_reg         (fill_bus_reg),
    .fill_status      (fill_bus_status),
    .fill_context     (fill_bus_context),
    .fill_frame       (fill_bus_frame),
    .fill_page_2m     (fill_bus_page_2m),
    .inv_valid        (inv_valid[7]),
    .inv_key          (inv_key),
    .cfg_valid        (cfg_valid),
    .cfg_queue        (cfg_queue),
    .cfg_pd           (cfg_pd),
    .stat_ready       (bank_stat_ready[7]),
    .stat_inv_busy    (bank_stat_inv_busy[7]),
    .stat_replay_wait (bank_stat_replay_wait[7])
  );

endmodule
