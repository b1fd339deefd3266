// Ashford-KVF top-level testbench

// Reset pin with its synchroniser's late case. When the pin rises within WINDOW before a rising edge, the
// first synchroniser flop may resolve late and take the release one edge later. A zero-delay simulation never
// does that, and the bench may not reach inside the design, so for a release drawn late we hold the design's
// pin low until just after that edge. The pin feeds only its own synchroniser in functional mode, so every
// flop then sees what a late first flop gives. The fall, and any change in test mode, pass at once.
module kvf_tb_release #(
  parameter int WHICH = 0
) (
  input  logic clk,
  input  logic pin,
  input  logic test_mode,
  output logic port
);
  timeunit 1ns;
  timeprecision 1ps;

  import kvf_ref_pkg::*;
  import kvf_tb_pkg::*;

  // Only the edge at which the design sees the release matters, so the width sets only how often a
  // release falls inside the window
  localparam realtime WINDOW = 0.1;
  localparam realtime AFTER_EDGE = 0.02;

  realtime   last_edge;
  realtime   period;
  logic      window_open;
  logic      catch_rise;
  logic      late;
  int        run_seed;
  bit [31:0] draw_state;

  assign port = test_mode ? pin : pin && !late && !catch_rise;

  // Own generator, so that the tests' draws stay as they were
  function automatic bit draw_late();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state[7];
  endfunction

  function automatic bit take_late();
    case (late_next[WHICH])
      LATE_NEVER:  return 0;
      LATE_ALWAYS: return 1;
      default:     return draw_late();
    endcase
  endfunction

  initial begin
    late = 0;
    catch_rise = 0;
    window_open = 0;
    last_edge = 0;
    period = 0;
    late_next[WHICH] = LATE_DRAWN;
    late_in_window[WHICH] = 0;
    late_taken[WHICH] = 0;
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    draw_state = 32'(run_seed) * 32'h9E37_79B9 + 32'(WHICH) * 32'h85EB_CA6B + 32'h2545_F491;
    if (draw_state == 0)
      draw_state = 1;

    // Window before each edge, once the period is known
    forever begin
      @(posedge clk);
      if (period > WINDOW) begin
        #(period - WINDOW);
        window_open = 1;
        catch_rise = !pin && !test_mode && take_late();
      end
    end
  end

  // Caught rise held until just after the edge
  always @(posedge clk) begin
    if (last_edge > 0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    window_open = 0;
    if (catch_rise) begin
      late = pin && !test_mode;
      catch_rise = 0;
      if (late) begin
        #(AFTER_EDGE);
        late = 0;
      end
    end
  end

  // A fall inside the window may be followed by a rise inside it
  always @(negedge pin)
    if (window_open)
      catch_rise = !test_mode && take_late();

  always @(posedge pin) begin
    realtime ahead;
    ahead = last_edge + period - $realtime;
    if (!window_open && late_next[WHICH] == LATE_ALWAYS)
      fail($sformatf("%s reset: release %0.0f ps before an edge, outside the late window, asked to be late",
                     WHICH ? "fabric" : "core", ahead * 1000));
    if (window_open && !test_mode) begin
      late_in_window[WHICH]++;
      if (catch_rise) begin
        late_taken[WHICH]++;
        if (verbose)
          note($sformatf("%s reset released %0.0f ps before an edge, taken an edge late", WHICH ? "fabric" : "core",
                         ahead * 1000));
      end
    end
    late_next[WHICH] = LATE_DRAWN;
  end

endmodule

module kvf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kvf_pkg::*;
  import kvf_ref_pkg::*;
  import kvf_tb_pkg::*;

  // Clocks and resets, the resets driven by the tests
  real  core_period;
  real  fabric_period;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic core_rst_port;
  logic fabric_rst_port;
  logic judging_now;

  assign core_rst_n = core_pin;
  assign fabric_rst_n = fabric_pin;
  assign judging_now = judging;
  assign test_mode = test_pin;

  always @(core_clk)
    core_clock = core_clk;

  always @(fabric_clk)
    fabric_clock = fabric_clk;

  initial begin
    core_clk = 0;
    fabric_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.833;
    // The fabric clock runs 0.3% slow so that its phase against the core clock drifts
    fabric_period = 1.25 * 1.003;
  end

  initial begin
    #(0.2);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.5);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // Design pins
  logic         scan_en;
  logic         test_mode;
  logic [32:0]  scan_in;
  logic [32:0]  scan_out;

  logic         req_valid[3];
  logic         req_ready[3];
  logic [31:0]  req_key[3];
  logic [63:0]  req_va[3];
  logic [31:0]  req_len[3];
  logic [2:0]   req_access[3];
  logic [4:0]   req_queue[3];
  logic [7:0]   req_tag[3];
  logic         rsp_valid[3];
  logic         rsp_ready[3];
  logic [4:0]   rsp_queue[3];
  logic [7:0]   rsp_tag[3];
  logic [3:0]   rsp_fault[3];
  logic [47:0]  rsp_pa[3];

  logic         miss_valid;
  logic         miss_ready;
  logic [7:0]   miss_tag;
  logic [31:0]  miss_key;
  logic [51:0]  miss_page;
  logic         fill_valid;
  logic         fill_ready;
  logic [7:0]   fill_tag;
  logic [1:0]   fill_status;
  logic [127:0] fill_context;
  logic [35:0]  fill_frame;
  logic         fill_page_2m;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  kvf_tb_release #(.WHICH(0)) u_core_release (
    .clk       (core_clk),
    .pin       (core_rst_n),
    .test_mode (test_mode),
    .port      (core_rst_port)
  );

  kvf_tb_release #(.WHICH(1)) u_fabric_release (
    .clk       (fabric_clk),
    .pin       (fabric_rst_n),
    .test_mode (test_mode),
    .port      (fabric_rst_port)
  );

  kvf_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_port),
    .fabric_rst_n   (fabric_rst_port),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .gth_req_valid  (req_valid[0]),
    .gth_req_ready  (req_ready[0]),
    .gth_req_key    (req_key[0]),
    .gth_req_va     (req_va[0]),
    .gth_req_len    (req_len[0]),
    .gth_req_access (req_access[0]),
    .gth_req_queue  (req_queue[0]),
    .gth_req_tag    (req_tag[0]),
    .gth_rsp_valid  (rsp_valid[0]),
    .gth_rsp_ready  (rsp_ready[0]),
    .gth_rsp_queue  (rsp_queue[0]),
    .gth_rsp_tag    (rsp_tag[0]),
    .gth_rsp_fault  (rsp_fault[0]),
    .gth_rsp_pa     (rsp_pa[0]),
    .plc_req_valid  (req_valid[1]),
    .plc_req_ready  (req_ready[1]),
    .plc_req_key    (req_key[1]),
    .plc_req_va     (req_va[1]),
    .plc_req_len    (req_len[1]),
    .plc_req_access (req_access[1]),
    .plc_req_queue  (req_queue[1]),
    .plc_req_tag    (req_tag[1]),
    .plc_rsp_valid  (rsp_valid[1]),
    .plc_rsp_ready  (rsp_ready[1]),
    .plc_rsp_queue  (rsp_queue[1]),
    .plc_rsp_tag    (rsp_tag[1]),
    .plc_rsp_fault  (rsp_fault[1]),
    .plc_rsp_pa     (rsp_pa[1]),
    .atm_req_valid  (req_valid[2]),
    .atm_req_ready  (req_ready[2]),
    .atm_req_key    (req_key[2]),
    .atm_req_va     (req_va[2]),
    .atm_req_len    (req_len[2]),
    .atm_req_access (req_access[2]),
    .atm_req_queue  (req_queue[2]),
    .atm_req_tag    (req_tag[2]),
    .atm_rsp_valid  (rsp_valid[2]),
    .atm_rsp_ready  (rsp_ready[2]),
    .atm_rsp_queue  (rsp_queue[2]),
    .atm_rsp_tag    (rsp_tag[2]),
    .atm_rsp_fault  (rsp_fault[2]),
    .atm_rsp_pa     (rsp_pa[2]),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_tag       (miss_tag),
    .miss_key       (miss_key),
    .miss_page      (miss_page),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_status    (fill_status),
    .fill_context   (fill_context),
    .fill_frame     (fill_frame),
    .fill_page_2m   (fill_page_2m),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata)
  );

  kvf_tb_fetch u_fetch (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .judging      (judging_now),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_tag     (miss_tag),
    .miss_key     (miss_key),
    .miss_page    (miss_page),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_tag     (fill_tag),
    .fill_status  (fill_status),
    .fill_context (fill_context),
    .fill_frame   (fill_frame),
    .fill_page_2m (fill_page_2m)
  );

  kvf_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_rst_n   (core_rst_n),
    .judging      (judging_now),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hburst       (ahb_hburst),
    .hprot        (ahb_hprot),
    .hwdata       (ahb_hwdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  // Client drivers and response monitors
  lookup_t  request[3];
  bit [7:0] next_tag[3];
  bit       rsp_ready_next[3];
  bit       rsp_waiting[3];
  bit [4:0] waiting_queue[3];
  bit [7:0] waiting_tag[3];
  bit [3:0] waiting_fault[3];
  bit [47:0] waiting_pa[3];

  // Reset tracking, in core cycles
  realtime  core_fall_time;
  bit       core_fall_seen;
  bit       ready_in_cycle[3];
  bit       reset_entered;
  int       core_low;
  int       core_high;
  bit       clear_checked;
  longint   ready_rise[3];
  longint   run_limit;
  int       watchdog_cycles;
  int       accepted_in_reset;

  // Power-up reset: both pins fall just after time 0, because a pin that starts low gives the
  // synchronisers' asynchronous clear no edge in simulation, and they would clear only at the first
  // clock edge
  initial begin
    judging = 0;
    core_pin = 1;
    fabric_pin = 1;
    scan_en = 0;
    scan_in = '0;
    core_fall_time = 0;
    core_fall_seen = 1;
    reset_entered = 0;
    core_low = 0;
    core_high = 1 << 20;
    clear_checked = 1;
    run_limit = 200000;
    watchdog_cycles = 4000;
    accepted_in_reset = 0;
    fall_links = 0;
    fall_ready_links = 0;
    fall_fill = 0;
    fall_ready_edges = 0;
    fall_fill_edges = 0;
    fall_transfers = 0;
    for (int c = 0; c < 3; c++) begin
      req_valid[c] = 0;
      req_key[c] = '0;
      req_va[c] = '0;
      req_len[c] = '0;
      req_access[c] = '0;
      req_queue[c] = '0;
      req_tag[c] = '0;
      rsp_ready[c] = 0;
      holding[c] = 0;
      next_tag[c] = '0;
      rsp_ready_pct[c] = 100;
      rsp_offered[c] = 0;
      rsp_ready_next[c] = 1;
      rsp_waiting[c] = 0;
      waiting_queue[c] = '0;
      waiting_tag[c] = '0;
      waiting_fault[c] = '0;
      waiting_pa[c] = '0;
      ready_seen[c] = 0;
      ready_in_cycle[c] = 0;
      ready_rise[c] = 0;
      request[c].key = '0;
      request[c].va = '0;
      request[c].len = '0;
      request[c].access = '0;
      request[c].queue = '0;
      request[c].not_before = 0;
    end
    #0.001;
    core_pin = 0;
    fabric_pin = 0;
  end

  // What the links and the fetch engine offer, and the links' ready just after each edge, for the tests
  always @(req_valid[0], req_valid[1], req_valid[2], fill_valid)
    offer_pins = {fill_valid === 1'b1, req_valid[2] === 1'b1, req_valid[1] === 1'b1, req_valid[0] === 1'b1};

  always @(posedge core_clk) begin
    #(0.001);
    for (int c = 0; c < 3; c++)
      ready_in_cycle[c] = (req_ready[c] === 1'b1);
    ready_pins = {ready_in_cycle[2], ready_in_cycle[1], ready_in_cycle[0]};
  end

  // The fall is asynchronous, so its time decides which edges come after it. A test may drop the pin in the
  // time step of an edge, where the monitor can see the pin low before the design does; that edge does not
  // count as after the fall.
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    core_fall_seen = 1;
    fall_links = 0;
    fall_ready_links = 0;
    for (int c = 0; c < 3; c++) begin
      fall_links += (req_valid[c] === 1'b1);
      fall_ready_links += (req_valid[c] === 1'b1 && ready_in_cycle[c]);
    end
    fall_fill = (fill_valid === 1'b1);
  end

  always @(posedge core_clk) begin
    bit       seen_valid[3];
    bit [4:0] seen_queue[3];
    bit [7:0] seen_tag[3];
    bit [3:0] seen_fault[3];
    bit [47:0] seen_pa[3];

    now++;
    if (core_rst_n) begin
      if (core_high < (1 << 20))
        core_high++;
      core_low = 0;
      core_fall_seen = 0;
      reset_entered = 0;
    end else begin
      if (core_fall_seen && $realtime > core_fall_time)
        core_low++;
      core_high = 0;
    end

    if (judging) begin
      // Core reset: lookups dropped, ports closed from the fall through the reset and the cache clear
      if (!core_rst_n && core_low >= 1 && !reset_entered) begin
        reset_entered = 1;
        flush();
        core_reset_tables();
        for (int c = 0; c < 3; c++) begin
          ready_seen[c] = 0;
          rsp_waiting[c] = 0;
        end
        clear_checked = 0;
      end
      if ((!core_rst_n && core_low >= 1) || (core_rst_n && core_high <= CLEAR_MIN && !clear_checked)) begin
        for (int c = 0; c < 3; c++)
          if (req_ready[c] !== 1'b0) begin
            fail($sformatf("%s_req_ready high %s", client_name[c],
                           core_rst_n ? $sformatf("%0d cycles after core reset, during the cache clear", core_high)
                                      : $sformatf("at rising edge %0d after core_rst_n fell", core_low)));
            if (!core_rst_n)
              fall_ready_edges++;
          end
        if (fill_ready !== 1'b0) begin
          fail($sformatf("fill_ready high %s", core_rst_n ? $sformatf("%0d cycles after core reset", core_high)
                                                          : $sformatf("at rising edge %0d after core_rst_n fell",
                                                                      core_low)));
          if (!core_rst_n)
            fall_fill_edges++;
        end
        if (!core_rst_n && fill_valid === 1'b1 && fill_ready === 1'b1) begin
          fail($sformatf("fill tag %02h transferred at rising edge %0d after core_rst_n fell", fill_tag, core_low));
          fall_transfers++;
        end
      end
      if (!core_rst_n && core_low >= VALID_QUIET_EDGE) begin
        for (int c = 0; c < 3; c++)
          if (rsp_valid[c] !== 1'b0)
            fail($sformatf("%s_rsp_valid high at rising edge %0d after core_rst_n fell", client_name[c], core_low));
        if (miss_valid !== 1'b0)
          fail($sformatf("miss_valid high at rising edge %0d after core_rst_n fell", core_low));
      end
      if (core_rst_n && !clear_checked) begin
        for (int c = 0; c < 3; c++)
          if (req_ready[c] === 1'b1 && !ready_seen[c]) begin
            ready_seen[c] = 1;
            ready_rise[c] = now;
          end
        if (core_high == CLEAR_MAX + 1) begin
          for (int c = 0; c < 3; c++)
            if (!ready_seen[c])
              fail($sformatf("%s_req_ready still low %0d cycles after core reset", client_name[c], CLEAR_MAX));
          clear_checked = 1;
        end
      end

      // Responses, held stable until taken
      for (int c = 0; c < 3; c++) begin
        seen_valid[c] = 0;
        seen_queue[c] = rsp_queue[c];
        seen_tag[c] = rsp_tag[c];
        seen_fault[c] = rsp_fault[c];
        seen_pa[c] = rsp_pa[c];
        if (!core_rst_n)
          continue;
        if (rsp_waiting[c]) begin
          if (rsp_valid[c] !== 1'b1)
            fail($sformatf("%s_rsp_valid fell before the response was taken", client_name[c]));
          else if (rsp_queue[c] != waiting_queue[c] || rsp_tag[c] != waiting_tag[c] ||
                   rsp_fault[c] != waiting_fault[c] || rsp_pa[c] != waiting_pa[c])
            fail($sformatf("%s response changed while waiting for rsp_ready", client_name[c]));
        end
        rsp_waiting[c] = 0;
        if (rsp_valid[c] === 1'b1) begin
          if (rsp_ready[c] !== 1'b1)
            rsp_offered[c] = 1;
          if (rsp_ready[c])
            seen_valid[c] = 1;
          else begin
            rsp_waiting[c] = 1;
            waiting_queue[c] = rsp_queue[c];
            waiting_tag[c] = rsp_tag[c];
            waiting_fault[c] = rsp_fault[c];
            waiting_pa[c] = rsp_pa[c];
          end
        end
      end
      if (core_rst_n)
        respond_cycle(seen_valid, seen_queue, seen_tag, seen_fault, seen_pa);

      // Admissions, in client order. A lookup taken after the fall is dropped by the reset, so the model is
      // not told of it and expects no response.
      for (int c = 0; c < 3; c++)
        if (holding[c] && req_ready[c] === 1'b1) begin
          if (core_rst_n) begin
            admit(c, request[c], next_tag[c]);
            last_progress = now;
          end else begin
            accepted_in_reset++;
            if (core_low >= 1) begin
              fail($sformatf("%s lookup tag %02h transferred at rising edge %0d after core_rst_n fell, never answered",
                             client_name[c], next_tag[c], core_low));
              fall_transfers++;
            end
          end
          next_tag[c]++;
          holding[c] = 0;
        end

      // Watchdog
      if ((outstanding() > 0 || fetch_outstanding > 0) && now - last_progress > watchdog_cycles)
        fail($sformatf("no response, miss or fill for %0d cycles with %0d lookups outstanding", watchdog_cycles,
                       outstanding()));
      if (now > run_limit) begin
        fail($sformatf("run exceeded %0d cycles", run_limit));
        $display("BENCH FAIL");
        $finish;
      end
    end

    // Next requests
    for (int c = 0; c < 3; c++) begin
      if (!holding[c] && pending[c].size() > 0 && pending[c][0].not_before <= now) begin
        request[c] = pending[c].pop_front();
        holding[c] = 1;
      end
      rsp_ready_next[c] = (rsp_ready_pct[c] >= 100) || ($urandom_range(99) < rsp_ready_pct[c]);
    end
  end

  // Outputs change only just after a rising edge, so none depends combinationally on an input
  logic [294:0] core_outputs;
  assign core_outputs = {req_ready[0], req_ready[1], req_ready[2], fill_ready, miss_valid, miss_tag, miss_key,
                         miss_page, rsp_valid[0], rsp_queue[0], rsp_tag[0], rsp_fault[0], rsp_pa[0], rsp_valid[1],
                         rsp_queue[1], rsp_tag[1], rsp_fault[1], rsp_pa[1], rsp_valid[2], rsp_queue[2], rsp_tag[2],
                         rsp_fault[2], rsp_pa[2]};

  always @(posedge core_clk) begin
    logic [294:0] settled;
    bit pins_before;
    #(0.15);
    settled = core_outputs;
    pins_before = core_rst_n && fabric_rst_n;
    #(core_period - 0.2);
    if (judging && pins_before && core_rst_n && fabric_rst_n && core_outputs !== settled)
      fail($sformatf("core-domain outputs changed between clock edges (bits %h)", core_outputs ^ settled));
  end

  always @(negedge core_clk) begin
    for (int c = 0; c < 3; c++) begin
      req_valid[c] <= holding[c];
      req_key[c] <= request[c].key;
      req_va[c] <= request[c].va;
      req_len[c] <= request[c].len;
      req_access[c] <= request[c].access;
      req_queue[c] <= request[c].queue;
      req_tag[c] <= next_tag[c];
      rsp_ready[c] <= rsp_ready_next[c];
    end
  end

  initial
    kvf_tests::run();

endmodule
