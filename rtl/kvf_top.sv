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

endmodule
