// AHB-Lite manager for the register tests, with a protocol monitor
module kvf_tb_ahb
  import kvf_pkg::*;
  import kvf_ref_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  input  logic        judging,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam int DATA_LIMIT = 15;

  // The first address phase after a fabric reset comes at this rising edge of fabric_clk after the
  // release (Ashford-KVF interface, section Fabric reset). A run may move it earlier, to show that the
  // bound is needed.
  localparam int FIRST_EDGE = 5;
  int first_edge;

  bit           address_active;
  ahb_command_t address_command;
  bit           data_active;
  ahb_command_t data_command;
  ahb_result_t  data_result;
  int           data_waits;
  bit           error_first;
  int           reset_cycles;
  realtime      fall_time;
  bit           fall_seen;
  int           fall_edges;
  string        fall_place;
  logic         ready_before_fall;
  int           since_release;
  int           since_core_fall;
  int           since_core_rise;
  bit           core_was_low;
  int unsigned  counts_last[4];

  initial begin
    if (!$value$plusargs("fabric_first_edge=%d", first_edge))
      first_edge = FIRST_EDGE;
    address_active = 0;
    data_active = 0;
    data_waits = 0;
    error_first = 0;
    reset_cycles = 0;
    fall_time = 0;
    fall_seen = 1;
    fall_edges = 0;
    fall_place = "";
    ready_before_fall = 1;
    since_release = 0;
    since_core_fall = 1 << 20;
    since_core_rise = 1 << 20;
    core_was_low = 0;
    foreach (counts_last[i])
      counts_last[i] = 0;
    hsel = 0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  function automatic bit is_transfer(ahb_command_t command);
    return command.sel && command.trans[1];
  endfunction

  function automatic void counts_now(output int unsigned counts[4]);
    counts[0] = ok_count;
    counts[1] = fault_count;
    counts[2] = miss_count;
    counts[3] = fill_count;
  endfunction

  function automatic void finish_data(bit error, bit aborted, bit [31:0] rdata);
    data_result.done = 1;
    data_result.error = error;
    data_result.aborted = aborted;
    data_result.rdata = rdata;
    data_result.waits = data_waits;
    counts_now(data_result.counts_after);
    ahb_results[data_command.id] = data_result;
    data_active = 0;
    if (verbose)
      note($sformatf("ahb %s %03h data %08h: %s after %0d waits%s", data_command.write ? "write" : "read",
                     data_command.addr, data_command.write ? data_command.wdata : rdata,
                     aborted ? "aborted" : error ? "ERROR" : "OKAY", data_waits,
                     data_result.reset_error ? ", core in reset" :
                     data_result.reset_free ? ", near a core reset" : ""));
    if (judging && !aborted && is_transfer(data_command) && data_result.reset_error && !error)
      fail($sformatf("access to %03h while the core domain is in reset got OKAY", data_command.addr));
  endfunction

  // Core reset edges, counted in fabric cycles
  always @(posedge fabric_clk) begin
    if (!core_rst_n) begin
      if (!core_was_low)
        since_core_fall = 0;
      since_core_fall++;
      core_was_low = 1;
    end else begin
      if (core_was_low)
        since_core_rise = 0;
      since_core_rise++;
      core_was_low = 0;
    end
  end

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      if (reset_cycles == 0) begin
        if (data_active)
          fall_place = $sformatf("data cycle %0d of a %s of %03h%s", data_waits + 1,
                                 data_command.write ? string'("write") : string'("read"), data_command.addr,
                                 ready_before_fall === 1'b1 ? string'(", its last") : string'(""));
        else
          fall_place = address_active ? "an address phase" : "an idle bus";
        if (verbose)
          note($sformatf("fabric_rst_n fell in %s", fall_place));
      end
      if (data_active)
        finish_data(0, 1, '0);
      error_first = 0;
      since_release = 0;
      if (fall_seen && $realtime > fall_time) begin
        fall_edges++;
        if (judging && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("ahb_hreadyout %b ahb_hresp %b at rising edge %0d after fabric_rst_n fell in %s", hreadyout,
                         hresp, fall_edges, fall_place));
      end
      reset_cycles++;
      if (!address_active && ahb_queue.size() > 0) begin
        address_command = ahb_queue.pop_front();
        address_active = 1;
      end
    end else begin
      reset_cycles = 0;
      fall_seen = 0;
      fall_edges = 0;
      since_release++;

      if (judging) begin
        // Two-cycle ERROR response
        if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
          fail($sformatf("ERROR response to %03h not completed in its second cycle", data_command.addr));
        if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
          fail("ERROR response with hreadyout high in its first cycle");
        if (hresp === 1'b1 && !data_active)
          fail("hresp high with no transfer in its data phase");
      end
      error_first = data_active && hresp === 1'b1 && hreadyout === 1'b0;

      if (hreadyout === 1'b1) begin
        if (data_active) begin
          if (!is_transfer(data_command) && (data_waits != 0 || hresp !== 1'b0))
            fail($sformatf("idle or unselected cycle at %03h not answered OKAY at once", data_command.addr));
          finish_data(hresp === 1'b1, 0, hrdata);
        end
        if (address_active && since_release >= first_edge) begin
          data_command = address_command;
          data_active = 1;
          data_waits = 0;
          data_result.reset_error = !core_rst_n && since_core_fall >= 4;
          data_result.reset_free = !data_result.reset_error && (!core_rst_n || since_core_rise < 8);
          data_result.counts_before = counts_last;
          address_active = 0;
        end
      end else if (data_active) begin
        data_waits++;
        if (judging && data_waits == DATA_LIMIT + 1)
          fail($sformatf("access to %03h not complete 16 fabric cycles after its address phase", data_command.addr));
        // Reset edges during the access widen what it may get
        if (!core_rst_n || since_core_rise < 8)
          data_result.reset_free = !data_result.reset_error;
      end

      if (!address_active && ahb_queue.size() > 0 && (ahb_queue[0].chained || !data_active)) begin
        address_command = ahb_queue.pop_front();
        address_active = 1;
      end
    end

    // A read counts every transfer before its address phase: the count one edge earlier avoids a tie
    counts_now(counts_last);
  end

  // The fall is asynchronous, so its time decides which edges come after it. A test may drop the pin in the
  // time step of an edge, which then does not count as after the fall.
  always @(negedge fabric_rst_n) begin
    fall_time = $realtime;
    fall_seen = 1;
  end

  // Whether the data cycle cut by a fall was its access's last, before the reset forces hreadyout high
  always @(hreadyout)
    if (fabric_rst_n)
      ready_before_fall = hreadyout;

  // Outputs change only just after a rising edge
  always @(posedge fabric_clk) begin
    logic [33:0] settled;
    bit pins_before;
    #(0.15);
    settled = {hreadyout, hresp, hrdata};
    pins_before = core_rst_n && fabric_rst_n;
    #(0.9);
    if (judging && pins_before && core_rst_n && fabric_rst_n && {hreadyout, hresp, hrdata} !== settled)
      fail("AHB-Lite outputs changed between clock edges");
  end

  // The bus stays idle in fabric reset and until the first edge allowed after it
  always @(negedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n || !address_active || since_release < first_edge - 1) begin
      hsel <= 0;
      htrans <= TRANS_IDLE;
    end else begin
      hsel <= address_command.sel;
      htrans <= address_command.trans;
      haddr <= address_command.addr;
      hwrite <= address_command.write;
      hsize <= address_command.size;
      hburst <= address_command.burst;
    end
    if (data_active)
      hwdata <= data_command.wdata;
  end

endmodule
