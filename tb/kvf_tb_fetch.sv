// Host-table fetch engine: takes misses, returns one fill for each after a random delay, in any order
module kvf_tb_fetch
  import kvf_pkg::*;
  import kvf_ref_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         judging,

  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [7:0]   miss_tag,
  input  logic [31:0]  miss_key,
  input  logic [51:0]  miss_page,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [7:0]   fill_tag,
  output logic [1:0]   fill_status,
  output logic [127:0] fill_context,
  output logic [35:0]  fill_frame,
  output logic         fill_page_2m
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit [7:0]  tag;
    bit [31:0] key;
    bit [51:0] page;
    longint    due;
  } miss_record_t;

  miss_record_t records[$];
  bit           tag_busy[256];

  bit           presenting;
  bit           spurious;
  bit [7:0]     present_tag;
  bit [83:0]    present_key_page;
  fill_t        present_fill;
  bit           ready_next;
  int           fill_wait;
  int           core_high;
  bit           clear_done;

  bit           miss_waiting;
  bit [7:0]     waiting_tag;
  bit [31:0]    waiting_key;
  bit [51:0]    waiting_page;

  initial begin
    records.delete();
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    presenting = 0;
    spurious = 0;
    present_tag = '0;
    present_key_page = '0;
    present_fill.status = '0;
    present_fill.ctx = '0;
    present_fill.frame = '0;
    present_fill.page_2m = 0;
    ready_next = 0;
    fill_wait = 0;
    core_high = 0;
    clear_done = 0;
    miss_waiting = 0;
    waiting_tag = '0;
    waiting_key = '0;
    waiting_page = '0;
    miss_ready = 0;
    fill_valid = 0;
    fill_tag = '0;
    fill_status = '0;
    fill_context = '0;
    fill_frame = '0;
    fill_page_2m = 0;
  end

  function automatic void drop_all();
    records.delete();
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    presenting = 0;
    spurious = 0;
    miss_waiting = 0;
    fetch_outstanding = 0;
  endfunction

  function automatic void take_miss();
    miss_record_t record;
    longint due;
    if (miss_key[31:26] != 0)
      fail($sformatf("miss key %08h has index bits [23:18] set", miss_key));
    if (miss_tag[7:5] != miss_key[10:8])
      fail($sformatf("miss tag %02h names bank %0d, key %08h is in bank %0d", miss_tag, miss_tag[7:5], miss_key,
                     miss_key[10:8]));
    if (tag_busy[miss_tag])
      fail($sformatf("miss tag %02h sent again while its fill is outstanding (key %08h page %013h)", miss_tag,
                     miss_key, miss_page));
    if (!page_lookups.exists({miss_key, miss_page}) || page_lookups[{miss_key, miss_page}] <= 0)
      fail($sformatf("miss tag %02h key %08h page %013h with no lookup of that key and page outstanding",
                     miss_tag, miss_key, miss_page));
    if (page_misses.exists({miss_key, miss_page}))
      page_misses[{miss_key, miss_page}]++;
    else
      page_misses[{miss_key, miss_page}] = 1;
    miss_count++;
    due = now + fetch_latency_min + $urandom_range(fetch_latency_max - fetch_latency_min);
    record.tag = miss_tag;
    record.key = miss_key;
    record.page = miss_page;
    record.due = due;
    records.push_back(record);
    tag_busy[miss_tag] = 1;
    kvf_tb_pkg::miss_tag_of[{miss_key, miss_page}] = miss_tag;
    page2m_miss(miss_tag, miss_key);
    if (verbose)
      note($sformatf("miss tag %02h key %08h page %013h due %0d", miss_tag, miss_key, miss_page, due));
    fetch_outstanding = records.size();
    last_progress = now;
  endfunction

  function automatic void choose_fill();
    int candidates[$];
    int pick;
    foreach (records[i])
      if (records[i].due <= now && !fetch_hold_banks[records[i].tag[7:5]])
        if (!fetch_release.exists({records[i].key, records[i].page}) ||
            fetch_release[{records[i].key, records[i].page}] <= now)
          candidates.push_back(i);
    if (candidates.size() == 0)
      return;
    pick = candidates[$urandom_range(candidates.size() - 1)];
    present_tag = records[pick].tag;
    present_key_page = {records[pick].key, records[pick].page};
    present_fill = host_fill(records[pick].key, records[pick].page);
    presenting = 1;
    spurious = 0;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_all();
      core_high = 0;
      clear_done = 0;
    end else if (judging) begin
      core_high++;
      if (core_high > 300)
        clear_done = 1;
      // Fill taken
      if (presenting && fill_valid && fill_ready) begin
        fill_count++;
        if (verbose)
          note($sformatf("fill tag %02h status %0d frame %09h%s", present_tag, present_fill.status,
                         present_fill.frame, spurious ? " with no miss outstanding" : ""));
        last_progress = now;
        if (!spurious) begin
          page2m_fill(present_tag, present_key_page[83:52], present_key_page[51:0], present_fill);
          foreach (records[i])
            if (records[i].tag == present_tag) begin
              records.delete(i);
              break;
            end
          tag_busy[present_tag] = 0;
          if (kvf_tb_pkg::frame_after.exists(present_key_page))
            present_fill.frame = kvf_tb_pkg::frame_after[present_key_page];
        end
        presenting = 0;
        spurious = 0;
        fill_wait = 0;
        fetch_outstanding = records.size();
      end

      // Miss channel: payload held while waiting, then taken
      if (miss_waiting) begin
        if (miss_valid !== 1'b1)
          fail("miss_valid fell before the miss was taken");
        else if (miss_tag != waiting_tag || miss_key != waiting_key || miss_page != waiting_page)
          fail("miss payload changed while miss_valid was waiting for miss_ready");
      end
      miss_waiting = 0;
      if (miss_valid === 1'b1) begin
        if (miss_ready)
          take_miss();
        else begin
          miss_waiting = 1;
          waiting_tag = miss_tag;
          waiting_key = miss_key;
          waiting_page = miss_page;
        end
      end

      // Fills are taken without waiting for any other port
      if (presenting && fill_valid) begin
        fill_wait++;
        if (fill_wait == 64 && clear_done)
          fail($sformatf("fill tag %02h offered for 64 cycles and not taken", present_tag));
      end

      // Next fill; one with no miss outstanding keeps miss_ready low so that no miss can take its tag
      if (!presenting && spurious_fill_tag == -2) begin
        int free_tag;
        free_tag = $urandom_range(255);
        while (tag_busy[free_tag])
          free_tag = (free_tag + 1) % 256;
        spurious_fill_tag = free_tag;
      end
      if (!presenting && spurious_fill_tag >= 0) begin
        present_tag = spurious_fill_tag[7:0];
        present_fill = host_fill(32'h0000_0000, 52'h0);
        present_fill.status = FILL_OK;
        presenting = 1;
        spurious = 1;
        spurious_fill_tag = -1;
      end
      if (!presenting)
        choose_fill();
      if (!presenting || !fill_valid)
        fill_wait = 0;
      ready_next = ((miss_ready_pct >= 100) || ($urandom_range(99) < miss_ready_pct)) && !(presenting && spurious);
    end
  end

  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      miss_ready <= 0;
    else
      miss_ready <= ready_next;
  end

  // A fill on offer stays until the next falling clock edge, so that when core_rst_n falls late in a cycle
  // the block is offered a fill at the first rising edge after the fall
  always @(negedge core_clk) begin
    fill_valid <= presenting;
    if (core_rst_n) begin
      fill_tag <= present_tag;
      fill_status <= present_fill.status;
      fill_context <= present_fill.ctx;
      fill_frame <= present_fill.frame;
      fill_page_2m <= present_fill.page_2m;
    end
  end

endmodule
