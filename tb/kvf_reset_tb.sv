// Four-state reset check: kvf_top starts from X, takes both resets at their minimum lengths and idles
module kvf_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Minimum low time of either reset, from Ashford-KVF interface section Resets
  localparam int RESET_CORE_EDGES   = 16;
  localparam int RESET_FABRIC_EDGES = 8;
  // X_req_ready rises no later than this many core cycles after core_rst_n rises
  localparam int CLEAR_MAX    = 280;
  localparam int CHECK_CYCLES = 200;

  localparam int BANK_CONTROLS = 12;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    #(0.2);
    forever #(0.4165) core_clk = ~core_clk;
  end

  initial begin
    #(0.5);
    forever #(0.625) fabric_clk = ~fabric_clk;
  end

  // Every input idle: no lookups, misses taken, no fills, no bus transfer
  logic [2:0]   req_ready;
  logic [2:0]   rsp_valid;
  logic [32:0]  scan_out;
  logic         miss_valid;
  logic         fill_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [4:0]   rsp_queue [3];
  logic [7:0]   rsp_tag [3];
  logic [3:0]   rsp_fault [3];
  logic [47:0]  rsp_pa [3];
  logic [7:0]   miss_tag;
  logic [31:0]  miss_key;
  logic [51:0]  miss_page;
  logic [31:0]  ahb_hrdata;

  kvf_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (33'h0),
    .scan_out       (scan_out),
    .gth_req_valid  (1'b0),
    .gth_req_ready  (req_ready[0]),
    .gth_req_key    (32'h0),
    .gth_req_va     (64'h0),
    .gth_req_len    (32'h0),
    .gth_req_access (3'h0),
    .gth_req_queue  (5'h0),
    .gth_req_tag    (8'h0),
    .gth_rsp_valid  (rsp_valid[0]),
    .gth_rsp_ready  (1'b1),
    .gth_rsp_queue  (rsp_queue[0]),
    .gth_rsp_tag    (rsp_tag[0]),
    .gth_rsp_fault  (rsp_fault[0]),
    .gth_rsp_pa     (rsp_pa[0]),
    .plc_req_valid  (1'b0),
    .plc_req_ready  (req_ready[1]),
    .plc_req_key    (32'h0),
    .plc_req_va     (64'h0),
    .plc_req_len    (32'h0),
    .plc_req_access (3'h0),
    .plc_req_queue  (5'h0),
    .plc_req_tag    (8'h0),
    .plc_rsp_valid  (rsp_valid[1]),
    .plc_rsp_ready  (1'b1),
    .plc_rsp_queue  (rsp_queue[1]),
    .plc_rsp_tag    (rsp_tag[1]),
    .plc_rsp_fault  (rsp_fault[1]),
    .plc_rsp_pa     (rsp_pa[1]),
    .atm_req_valid  (1'b0),
    .atm_req_ready  (req_ready[2]),
    .atm_req_key    (32'h0),
    .atm_req_va     (64'h0),
    .atm_req_len    (32'h0),
    .atm_req_access (3'h0),
    .atm_req_queue  (5'h0),
    .atm_req_tag    (8'h0),
    .atm_rsp_valid  (rsp_valid[2]),
    .atm_rsp_ready  (1'b1),
    .atm_rsp_queue  (rsp_queue[2]),
    .atm_rsp_tag    (rsp_tag[2]),
    .atm_rsp_fault  (rsp_fault[2]),
    .atm_rsp_pa     (rsp_pa[2]),
    .miss_valid     (miss_valid),
    .miss_ready     (1'b1),
    .miss_tag       (miss_tag),
    .miss_key       (miss_key),
    .miss_page      (miss_page),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_tag       (8'h0),
    .fill_status    (2'h0),
    .fill_context   (128'h0),
    .fill_frame     (36'h0),
    .fill_page_2m   (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'h0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'h0),
    .ahb_hwdata     (32'h0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  // Control outputs of each bank, as the top sees them
  logic [BANK_CONTROLS-1:0] bank_control [8];
  string bank_control_name [BANK_CONTROLS] = '{
    "req_credit", "done_valid", "res_valid", "miss_valid", "fill_ready", "stat_ready", "stat_inv_busy",
    "stat_replay_wait", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

`define BANK_CONTROL(b) {dut.u_bank``b``.scan_out, dut.u_bank``b``.stat_replay_wait, dut.u_bank``b``.stat_inv_busy, \
                         dut.u_bank``b``.stat_ready, dut.u_bank``b``.fill_ready, dut.u_bank``b``.miss_valid, \
                         dut.u_bank``b``.res_valid, dut.u_bank``b``.done_valid, dut.u_bank``b``.req_credit}
  assign bank_control[0] = `BANK_CONTROL(0);
  assign bank_control[1] = `BANK_CONTROL(1);
  assign bank_control[2] = `BANK_CONTROL(2);
  assign bank_control[3] = `BANK_CONTROL(3);
  assign bank_control[4] = `BANK_CONTROL(4);
  assign bank_control[5] = `BANK_CONTROL(5);
  assign bank_control[6] = `BANK_CONTROL(6);
  assign bank_control[7] = `BANK_CONTROL(7);
`undef BANK_CONTROL

  // Judging
  string client_name [3] = '{"gth", "plc", "atm"};
  int    since_release;
  int    unknown_count;
  int    reported;
  bit    judging;
  bit    ready_late;
  bit    x_start_missing;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (reported < 20)
        $display("RESET CHECK: %s is %b at core cycle %0d after the resets end", name, value, since_release);
      reported++;
    end
  endtask

  initial begin
    since_release = -1;
    unknown_count = 0;
    reported = 0;
    judging = 0;
    ready_late = 0;
    x_start_missing = 0;

    // A run that does not start from X proves nothing
    #(0.1);
    if (!$isunknown({bank_control[0], bank_control[7], ahb_hreadyout, req_ready})) begin
      $error("RESET CHECK: the registers did not start as X");
      x_start_missing = 1;
    end

    fork
      repeat (RESET_CORE_EDGES) @(posedge core_clk);
      repeat (RESET_FABRIC_EDGES) @(posedge fabric_clk);
    join
    #(0.1);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    since_release = 0;

    repeat (CLEAR_MAX + 1) @(posedge core_clk);
    judging = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    judging = 0;
    #(1.0);

    if (ready_late)
      $error("RESET CHECK: a client's req_ready was not 1 %0d core cycles after the resets ended", CLEAR_MAX);
    if (unknown_count > 0)
      $error("RESET CHECK: %0d samples of control outputs were X or Z", unknown_count);
    if (unknown_count == 0 && !ready_late && !x_start_missing)
      $display("RESET CHECK PASS: no control output X or Z in %0d core cycles after the cache clear", CHECK_CYCLES);
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(5000);
    $error("RESET CHECK: the run did not finish in 5000 ns");
    $display("RESET CHECK FAIL");
    $finish;
  end

  always @(posedge core_clk)
    if (since_release >= 0)
      since_release++;

  // Sampled between edges, where every output has settled
  always @(negedge core_clk) begin
    if (judging) begin
      for (int c = 0; c < 3; c++) begin
        judge({client_name[c], "_req_ready"}, req_ready[c]);
        judge({client_name[c], "_rsp_valid"}, rsp_valid[c]);
        if (req_ready[c] !== 1'b1)
          ready_late = 1;
      end
      judge("miss_valid", miss_valid);
      judge("fill_ready", fill_ready);
      for (int i = 0; i < 33; i++)
        judge($sformatf("scan_out[%0d]", i), scan_out[i]);
      for (int b = 0; b < 8; b++)
        for (int i = 0; i < BANK_CONTROLS; i++)
          judge($sformatf("u_bank%0d.%s", b, bank_control_name[i]), bank_control[b][i]);
    end
  end

  always @(negedge fabric_clk) begin
    if (judging) begin
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
    end
  end

endmodule
