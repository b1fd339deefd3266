// Ashford-KVF reference model at the ports: host table, queue domains, expected results and order
package kvf_ref_pkg;
  import kvf_pkg::*;

  // Key context in the fill format
  typedef struct packed {
    logic        valid;
    logic [6:0]  tag;
    logic [7:0]  variant;
    logic [3:0]  rights;
    logic [11:0] pd;
    logic [31:0] length;
    logic [63:0] base;
  } context_t;

  // Host table entry of one key index
  typedef struct {
    bit        registered;
    context_t  ctx;
    bit        huge;
    bit        scattered;
    bit        skewed;
    bit        flaky;
    bit [31:0] salt;
  } host_key_t;

  typedef struct packed {
    logic [3:0]  fault;
    logic [47:0] pa;
  } result_t;

  typedef struct {
    bit [1:0]  status;
    context_t  ctx;
    bit [35:0] frame;
    bit        page_2m;
  } fill_t;

  typedef struct {
    bit [31:0] key;
    bit [63:0] va;
    bit [31:0] len;
    bit [2:0]  access;
    bit [4:0]  queue;
    longint    not_before;
  } lookup_t;

  localparam int CHOICES = 8;

  typedef struct {
    lookup_t   lookup;
    int        client;
    bit [7:0]  tag;
    longint    admitted;
    bit        strict;
    int        choices;
    result_t   allowed[CHOICES];
    // p2m: choices that a 2 MB entry gives and that the host table gives, the domains the lookup may
    // be checked against, and its host entry when it was admitted
    bit [CHOICES-1:0] from_page2m;
    bit [CHOICES-1:0] from_host;
    bit [11:0] pds[4];
    int        pd_count;
    bit        host_added;
    bit        host_present;
    host_key_t host_seen;
  } entry_t;

  // p2m revision: the six 2 MB entries of a bank
  localparam int PAGE2M_SLOTS = 6;

  typedef struct {
    bit        valid;
    bit [14:0] keyid;
    bit [42:0] page;
    bit [26:0] frame;
  } page2m_entry_t;

  typedef struct {
    page2m_entry_t entry[PAGE2M_SLOTS];
    int            pointer;
  } page2m_bank_t;

  // The cache writes of one fill, or the clear of a deregistration, in the order the bank makes them
  typedef struct {
    bit        clear;
    bit [14:0] keyid;
    bit        ctx_we;
    context_t  ctx;
    bit        page_we;
    bit [42:0] page;
    bit [26:0] frame;
  } cache_write_t;

  // Time, errors and tracing
  longint now;
  int     errors;
  int     max_errors;
  bit     verbose;
  string  client_name[3];

  // Host side
  host_key_t host[bit [23:0]];
  bit [1:0]  page_override[bit [75:0]];

  // Queue domains, with a change that may still be in flight
  bit [11:0] pd_table[32];
  bit        pd_changing[32];
  bit [11:0] pd_next[32];

  // Deregistration window
  bit        dereg_active;
  bit [23:0] dereg_index;
  host_key_t dereg_old;

  // Outstanding lookups
  entry_t    entries[int];
  int        next_id;
  // Arrays of queues are keyed associatively: indexing a fixed array of queues by a variable inside a
  // package function loses pushes in the simulator used for sign-off
  int        client_order[int][$];
  int        queue_order[int][$];
  int        page_lookups[bit [83:0]];
  bit        strict_order;
  lookup_t   pending[int][$];

  // p2m revision. The model cannot tell the cycle in which a bank makes a fill's writes, only that they
  // are made once every lookup of the bank has been answered. So each bank keeps its state as settled
  // then, and the writes since in fill order, and a lookup may get the result of any state from the
  // settled one to the last that comes before its response.
  bit           p2m;
  page2m_bank_t page2m_settled[8];
  page2m_bank_t page2m_latest[8];
  context_t     ctx_settled[bit [10:0]];
  context_t     ctx_latest[bit [10:0]];
  cache_write_t bank_writes[int][$];
  int           page2m_pending[bit [60:0]];
  int           bank_lookups[8];
  int           dereg_position;
  bit [23:0]    miss_index[int];
  bit           miss_cancelled[int];
  int           page2m_hits;
  int           page2m_strict;

  // Miss accounting and the fetch engine's settings
  int        page_misses[bit [83:0]];
  int        fetch_latency_min;
  int        fetch_latency_max;
  int        miss_ready_pct;
  bit [7:0]  fetch_hold_banks;
  longint    fetch_release[bit [83:0]];
  int        spurious_fill_tag;
  int        fetch_outstanding;

  // Register accesses, run by the AHB-Lite master in order
  typedef struct {
    int        id;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [1:0]  trans;
    bit [2:0]  burst;
    bit        sel;
    bit        chained;
  } ahb_command_t;

  // An access near a core reset may be answered either way (free), or must get ERROR
  typedef struct {
    bit          done;
    bit          error;
    bit          aborted;
    bit [31:0]   rdata;
    int          waits;
    bit          reset_free;
    bit          reset_error;
    int unsigned counts_before[4];
    int unsigned counts_after[4];
  } ahb_result_t;

  ahb_command_t ahb_queue[$];
  ahb_result_t  ahb_results[int];
  int           ahb_next_id;

  // Counts since the last core reset, as the counter registers keep them
  int unsigned ok_count;
  int unsigned fault_count;
  int unsigned miss_count;
  int unsigned fill_count;
  int unsigned admitted_count;
  int unsigned queue_responses[32];
  longint      last_progress;

  function automatic void init();
    string revision;
    now = 0;
    errors = 0;
    max_errors = 5;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("rev=%s", revision))
      revision = "base";
    p2m = revision == "p2m";
    page2m_hits = 0;
    page2m_strict = 0;
    client_name[0] = "gth";
    client_name[1] = "plc";
    client_name[2] = "atm";
    host.delete();
    page_override.delete();
    page_misses.delete();
    fetch_latency_min = 4;
    fetch_latency_max = 40;
    miss_ready_pct = 100;
    fetch_hold_banks = '0;
    fetch_release.delete();
    spurious_fill_tag = -1;
    fetch_outstanding = 0;
    ahb_queue.delete();
    ahb_results.delete();
    ahb_next_id = 0;
    dereg_active = 0;
    dereg_index = '0;
    next_id = 0;
    strict_order = 0;
    last_progress = 0;
    for (int q = 0; q < 32; q++) begin
      pd_table[q] = '0;
      pd_changing[q] = 0;
      pd_next[q] = '0;
    end
    for (int c = 0; c < 3; c++)
      pending[c] = {};
    flush();
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors > max_errors)
      return;
    $display("ERROR cycle %0d: %s", now, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  // Hashing for frames and garbage fields
  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic bit [35:0] frame_of(bit [23:0] index, bit [51:0] page);
    bit [63:0] seed;
    bit [63:0] hashed;
    seed = mix({8'h0, index, host[index].salt});
    if (host[index].huge && !host[index].scattered) begin
      hashed = mix(seed ^ {21'h0, page[51:9]});
      return {hashed[26:0], host[index].skewed ? page[8:0] ^ (seed[40:32] | 9'h1) : page[8:0]};
    end
    hashed = mix(seed ^ {12'h0, page});
    return hashed[35:0];
  endfunction

  function automatic bit [1:0] page_status(bit [23:0] index, bit [51:0] page);
    bit [63:0] hashed;
    if (page_override.exists({index, page}))
      return page_override[{index, page}];
    if (host[index].flaky && !host[index].huge) begin
      hashed = mix({page[39:0], index} ^ 64'h5A5A_0000_0000_0000);
      if (hashed[4:0] == 5'd0)
        return FILL_PAGE_ABSENT;
      if (hashed[4:0] == 5'd1)
        return FILL_HOST_ERROR;
    end
    return FILL_OK;
  endfunction

  function automatic bit access_allowed(bit [2:0] access, bit [3:0] rights);
    case (access)
      ACCESS_LOCAL_READ:    return 1;
      ACCESS_LOCAL_WRITE:   return rights[RIGHT_LOCAL_WRITE];
      ACCESS_REMOTE_READ:   return rights[RIGHT_REMOTE_READ];
      ACCESS_REMOTE_WRITE:  return rights[RIGHT_REMOTE_WRITE];
      ACCESS_REMOTE_ATOMIC: return rights[RIGHT_REMOTE_ATOMIC];
      default:              return 0;
    endcase
  endfunction

  // Checks 2 to 7 of one lookup against one context
  function automatic bit [3:0] context_fault(bit [31:0] key, bit [63:0] va, bit [31:0] len, bit [2:0] access,
                                             bit [11:0] pd, context_t ctx);
    bit [32:0] effective;
    bit [64:0] va_end;
    bit [64:0] region_end;
    bit [20:0] rpage;
    effective = (len == 0) ? 33'd1 : {1'b0, len};
    va_end = {1'b0, va} + {32'h0, effective};
    region_end = {1'b0, ctx.base} + {33'h0, ctx.length};
    rpage = va[32:12] - ctx.base[32:12];
    if (!ctx.valid || ctx.tag != key[25:19])
      return FAULT_KEY_INVALID;
    if (key[7:0] != ctx.variant)
      return FAULT_VARIANT;
    if (pd != ctx.pd)
      return FAULT_DOMAIN;
    if (!access_allowed(access, ctx.rights))
      return FAULT_ACCESS;
    if (va < ctx.base || va_end > region_end)
      return FAULT_BOUNDS;
    if ({21'h0, va[11:0]} + effective > 33'd4096)
      return FAULT_CROSSING;
    if (rpage[20])
      return FAULT_REGION;
    return FAULT_NONE;
  endfunction

  function automatic result_t expected_with(host_key_t entry, bit present, bit [31:0] key, bit [63:0] va,
                                            bit [31:0] len, bit [2:0] access, bit [11:0] pd);
    result_t result;
    bit [23:0] index;
    bit [1:0] status;
    index = key[31:8];
    result.pa = '0;
    result.fault = FAULT_NONE;
    if (index[23:18] != 0 || !present || !entry.registered) begin
      result.fault = FAULT_KEY_INVALID;
      return result;
    end
    result.fault = context_fault(key, va, len, access, pd, entry.ctx);
    if (result.fault != FAULT_NONE)
      return result;
    status = page_status(index, va[63:12]);
    if (status == FILL_PAGE_ABSENT)
      result.fault = FAULT_PAGE_ABSENT;
    else if (status == FILL_HOST_ERROR)
      result.fault = FAULT_HOST_ERROR;
    else if (status == FILL_KEY_INVALID)
      result.fault = FAULT_KEY_INVALID;
    else
      result.pa = {frame_of(index, va[63:12]), va[11:0]};
    return result;
  endfunction

  function automatic result_t expected(bit [31:0] key, bit [63:0] va, bit [31:0] len, bit [2:0] access,
                                       bit [11:0] pd);
    host_key_t entry;
    bit present;
    present = host.exists(key[31:8]);
    if (present)
      entry = host[key[31:8]];
    return expected_with(entry, present, key, va, len, access, pd);
  endfunction

  // What the fetch engine returns for a miss, read from the host table when the fill is sent
  function automatic fill_t host_fill(bit [31:0] key, bit [51:0] page);
    fill_t fill;
    bit [23:0] index;
    bit [63:0] noise;
    index = key[31:8];
    noise = mix({key, page[31:0]} ^ {now[31:0], 32'h0});
    fill.ctx = {noise, mix(noise)};
    fill.frame = noise[35:0];
    fill.page_2m = noise[40];
    if (index[23:18] != 0 || !host.exists(index) || !host[index].registered) begin
      fill.status = FILL_KEY_INVALID;
      fill.ctx.valid = 1;
      fill.ctx.tag = index[17:11];
      if (noise[41])
        fill.ctx.variant = key[7:0];
      return fill;
    end
    fill.ctx = host[index].ctx;
    fill.page_2m = host[index].huge;
    fill.status = page_status(index, page);
    if (fill.status == FILL_OK)
      fill.frame = frame_of(index, page);
    return fill;
  endfunction

  // Host table edits
  function automatic void host_register(bit [23:0] index, context_t ctx, bit huge = 0, bit flaky = 0,
                                       bit scattered = 0, bit skewed = 0);
    host_key_t entry;
    entry.registered = 1;
    entry.ctx = ctx;
    entry.huge = huge;
    entry.scattered = scattered;
    entry.skewed = skewed;
    entry.flaky = flaky;
    entry.salt = $urandom;
    host[index] = entry;
  endfunction

  function automatic context_t make_context(bit [23:0] index, bit [7:0] variant, bit [63:0] base, bit [31:0] length,
                                            bit [3:0] rights = 4'hF, bit [11:0] pd = 12'h0);
    context_t ctx;
    ctx.valid = 1;
    ctx.tag = index[17:11];
    ctx.variant = variant;
    ctx.rights = rights;
    ctx.pd = pd;
    ctx.length = length;
    ctx.base = base;
    return ctx;
  endfunction

  // Order and routing of responses
  function automatic void add_choice(ref entry_t entry, input result_t result, input bit page2m_hit = 0);
    for (int i = 0; i < entry.choices; i++)
      if (entry.allowed[i] == result) begin
        entry.from_page2m[i] = entry.from_page2m[i] || page2m_hit;
        entry.from_host[i] = entry.from_host[i] || !page2m_hit;
        return;
      end
    if (entry.choices < CHOICES) begin
      entry.allowed[entry.choices] = result;
      entry.from_page2m[entry.choices] = page2m_hit;
      entry.from_host[entry.choices] = !page2m_hit;
      entry.choices++;
    end else
      fail($sformatf("model: more than %0d results allowed for one lookup", CHOICES));
  endfunction

  function automatic bit same_index(bit [31:0] key, bit [23:0] index);
    return key[31:8] == index;
  endfunction

  function automatic void admit(int client, lookup_t lookup, bit [7:0] tag);
    entry_t entry;
    int id;
    bit [4:0] queue;
    queue = lookup.queue;
    entry.lookup = lookup;
    entry.client = client;
    entry.tag = tag;
    entry.admitted = now;
    entry.strict = strict_order;
    entry.choices = 0;
    entry.from_page2m = '0;
    entry.from_host = '0;
    entry.pd_count = 0;
    entry.host_added = 0;
    entry.host_present = host.exists(lookup.key[31:8]);
    if (entry.host_present)
      entry.host_seen = host[lookup.key[31:8]];
    add_pd(entry, pd_table[queue]);
    if (pd_changing[queue])
      add_pd(entry, pd_next[queue]);
    if (p2m)
      page2m_choices(entry);
    else begin
      add_choice(entry, expected(lookup.key, lookup.va, lookup.len, lookup.access, pd_table[queue]));
      if (pd_changing[queue])
        add_choice(entry, expected(lookup.key, lookup.va, lookup.len, lookup.access, pd_next[queue]));
    end
    if (dereg_active && same_index(lookup.key, dereg_index)) begin
      add_choice(entry, expected_with(dereg_old, 1, lookup.key, lookup.va, lookup.len, lookup.access,
                                      pd_table[queue]));
      if (pd_changing[queue])
        add_choice(entry, expected_with(dereg_old, 1, lookup.key, lookup.va, lookup.len, lookup.access,
                                        pd_next[queue]));
    end
    id = next_id;
    next_id++;
    entries[id] = entry;
    client_order[32 * client + queue].push_back(id);
    queue_order[queue].push_back(id);
    page_lookups[{lookup.key, lookup.va[63:12]}]++;
    bank_lookups[lookup.key[10:8]]++;
    admitted_count++;
    if (verbose)
      note($sformatf("admit %0d %s%s", id, describe(id), choices_text(id)));
  endfunction

  function automatic string describe(int id);
    entry_t entry;
    entry = entries[id];
    return $sformatf("%s q%0d tag %02h key %08h va %016h len %0h access %0d admitted %0d",
                     client_name[entry.client], entry.lookup.queue, entry.tag, entry.lookup.key, entry.lookup.va,
                     entry.lookup.len, entry.lookup.access, entry.admitted);
  endfunction

  function automatic string choices_text(int id);
    string text;
    text = "";
    for (int i = 0; i < entries[id].choices; i++)
      text = {text, $sformatf(" fault %0d pa %012h", entries[id].allowed[i].fault, entries[id].allowed[i].pa)};
    return text;
  endfunction

  // Responses seen in one cycle, in client order
  function automatic void respond_cycle(bit valid[3], bit [4:0] queue[3], bit [7:0] tag[3], bit [3:0] fault[3],
                                        bit [47:0] pa[3]);
    int ids[3];
    bit matched;
    result_t seen;
    for (int c = 0; c < 3; c++) begin
      ids[c] = -1;
      if (!valid[c])
        continue;
      last_progress = now;
      queue_responses[queue[c]]++;
      if (fault[c] == FAULT_NONE)
        ok_count++;
      else
        fault_count++;
      if (client_order[32 * c + queue[c]].size() == 0) begin
        fail($sformatf("%s response q%0d tag %02h with no lookup outstanding on that client and queue",
                       client_name[c], queue[c], tag[c]));
        continue;
      end
      ids[c] = client_order[32 * c + queue[c]].pop_front();
      if (verbose)
        note($sformatf("response %0d on %s: fault %0d pa %012h", ids[c], client_name[c], fault[c], pa[c]));
      if (entries[ids[c]].tag != tag[c])
        fail($sformatf("%s response q%0d tag %02h, expected the oldest lookup of that queue on this client: %s",
                       client_name[c], queue[c], tag[c], describe(ids[c])));
      seen.fault = fault[c];
      seen.pa = pa[c];
      matched = 0;
      for (int i = 0; i < entries[ids[c]].choices; i++)
        if (entries[ids[c]].allowed[i] == seen) begin
          matched = 1;
          if (entries[ids[c]].from_page2m[i] && !entries[ids[c]].from_host[i]) begin
            page2m_hits++;
            if (entries[ids[c]].choices == 1)
              page2m_strict++;
          end
        end
      if (!matched)
        fail($sformatf("%s response fault %0d pa %012h for %s, allowed:%s", client_name[c], fault[c], pa[c],
                       describe(ids[c]), choices_text(ids[c])));
    end

    // Across clients of one queue, in admission order where the test keeps that order observable
    for (int c = 0; c < 3; c++) begin
      int position;
      if (ids[c] < 0)
        continue;
      position = -1;
      for (int i = 0; i < queue_order[queue[c]].size(); i++)
        if (queue_order[queue[c]][i] == ids[c])
          position = i;
      if (entries[ids[c]].strict)
        for (int i = 0; i < position; i++) begin
          int ahead;
          bit same_cycle;
          ahead = queue_order[queue[c]][i];
          same_cycle = 0;
          for (int d = 0; d < 3; d++)
            if (ids[d] == ahead)
              same_cycle = 1;
          if (entries[ahead].strict && !same_cycle)
            fail($sformatf("queue %0d out of order: %s answered before %s", queue[c], describe(ids[c]),
                           describe(ahead)));
        end
    end
    for (int c = 0; c < 3; c++) begin
      if (ids[c] < 0)
        continue;
      for (int i = 0; i < queue_order[queue[c]].size(); i++)
        if (queue_order[queue[c]][i] == ids[c]) begin
          queue_order[queue[c]].delete(i);
          break;
        end
      page_lookups[{entries[ids[c]].lookup.key, entries[ids[c]].lookup.va[63:12]}]--;
      bank_lookups[entries[ids[c]].lookup.key[10:8]]--;
      if (p2m && bank_lookups[entries[ids[c]].lookup.key[10:8]] == 0)
        page2m_settle(entries[ids[c]].lookup.key[10:8]);
      entries.delete(ids[c]);
    end
  endfunction

  // Core reset drops every outstanding lookup and clears the counters
  function automatic void flush();
    entries.delete();
    page_lookups.delete();
    for (int i = 0; i < 96; i++)
      client_order[i] = {};
    for (int q = 0; q < 32; q++)
      queue_order[q] = {};
    ok_count = 0;
    fault_count = 0;
    miss_count = 0;
    fill_count = 0;
    admitted_count = 0;
    foreach (queue_responses[q])
      queue_responses[q] = 0;
    page2m_reset();
  endfunction

  function automatic void core_reset_tables();
    for (int q = 0; q < 32; q++) begin
      pd_table[q] = '0;
      pd_changing[q] = 0;
    end
  endfunction

  // Protection-domain writes, with lookups in flight allowed either value
  function automatic void pd_begin(int queue, bit [11:0] value);
    pd_changing[queue] = 1;
    pd_next[queue] = value;
    foreach (entries[id]) begin
      entry_t entry;
      entry = entries[id];
      if (entry.lookup.queue == queue) begin
        add_choice(entry, expected(entry.lookup.key, entry.lookup.va, entry.lookup.len, entry.lookup.access, value));
        if (p2m) begin
          add_pd(entry, value);
          page2m_choices(entry);
        end
        entries[id] = entry;
      end
    end
  endfunction

  function automatic void pd_end(int queue, bit taken);
    if (taken)
      pd_table[queue] = pd_next[queue];
    pd_changing[queue] = 0;
  endfunction

  // Deregistration: the host entry is marked invalid first, and until the command is seen complete
  // a lookup of that index may still get its old result
  function automatic void dereg_begin(bit [23:0] index);
    result_t invalid;
    invalid.fault = FAULT_KEY_INVALID;
    invalid.pa = '0;
    dereg_active = 1;
    dereg_index = index;
    dereg_position = bank_writes[index[2:0]].size();
    foreach (miss_index[tag])
      if (miss_index[tag] == index)
        miss_cancelled[tag] = 1;
    dereg_old.registered = 0;
    if (host.exists(index)) begin
      host_key_t entry;
      dereg_old = host[index];
      entry = dereg_old;
      entry.registered = 0;
      host[index] = entry;
    end
    foreach (entries[id]) begin
      entry_t entry;
      entry = entries[id];
      if (same_index(entry.lookup.key, index)) begin
        add_choice(entry, invalid);
        entries[id] = entry;
      end
    end
  endfunction

  function automatic void dereg_end();
    dereg_active = 0;
    if (p2m)
      page2m_clear(dereg_index);
  endfunction

  // p2m: the 2 MB entries and the contexts that each bank holds
  function automatic void page2m_reset();
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < PAGE2M_SLOTS; i++) begin
        page2m_settled[b].entry[i].valid = 0;
        page2m_settled[b].entry[i].keyid = '0;
        page2m_settled[b].entry[i].page = '0;
        page2m_settled[b].entry[i].frame = '0;
      end
      page2m_settled[b].pointer = 0;
      page2m_latest[b] = page2m_settled[b];
      bank_writes[b] = {};
      bank_lookups[b] = 0;
    end
    ctx_settled.delete();
    ctx_latest.delete();
    page2m_pending.delete();
    miss_index.delete();
    miss_cancelled.delete();
  endfunction

  function automatic void add_pd(ref entry_t entry, input bit [11:0] pd);
    for (int i = 0; i < entry.pd_count; i++)
      if (entry.pds[i] == pd)
        return;
    if (entry.pd_count < 4) begin
      entry.pds[entry.pd_count] = pd;
      entry.pd_count++;
    end
  endfunction

  // A fill goes into the entry of its key and page, else the lowest free one, else the round-robin victim
  function automatic page2m_bank_t page2m_apply(page2m_bank_t state, cache_write_t write);
    int slot;
    if (write.clear) begin
      for (int i = 0; i < PAGE2M_SLOTS; i++)
        if (state.entry[i].valid && state.entry[i].keyid == write.keyid)
          state.entry[i].valid = 0;
      return state;
    end
    if (!write.page_we)
      return state;
    slot = -1;
    for (int i = 0; i < PAGE2M_SLOTS; i++)
      if (state.entry[i].valid && state.entry[i].keyid == write.keyid && state.entry[i].page == write.page)
        slot = i;
    for (int i = 0; i < PAGE2M_SLOTS; i++)
      if (slot < 0 && !state.entry[i].valid)
        slot = i;
    if (slot < 0) begin
      slot = state.pointer;
      state.pointer = (state.pointer + 1) % PAGE2M_SLOTS;
    end
    state.entry[slot].valid = 1;
    state.entry[slot].keyid = write.keyid;
    state.entry[slot].page = write.page;
    state.entry[slot].frame = write.frame;
    return state;
  endfunction

  // A lookup hits a 2 MB entry only when its context is cached, as the checks need it
  function automatic bit page2m_hit(page2m_bank_t state, bit cached, context_t ctx, lookup_t lookup,
                                    output bit [26:0] frame);
    frame = '0;
    if (lookup.key[31:26] != 0 || !cached || !ctx.valid || ctx.tag != lookup.key[25:19])
      return 0;
    for (int i = 0; i < PAGE2M_SLOTS; i++)
      if (state.entry[i].valid && state.entry[i].keyid == lookup.key[25:11] &&
          state.entry[i].page == lookup.va[63:21]) begin
        frame = state.entry[i].frame;
        return 1;
      end
    return 0;
  endfunction

  function automatic void add_page2m_hit(ref entry_t entry, input context_t ctx, input bit [26:0] frame);
    lookup_t lookup;
    result_t result;
    lookup = entry.lookup;
    for (int i = 0; i < entry.pd_count; i++) begin
      result.fault = context_fault(lookup.key, lookup.va, lookup.len, lookup.access, entry.pds[i], ctx);
      result.pa = (result.fault == FAULT_NONE) ? {frame, lookup.va[20:0]} : '0;
      add_choice(entry, result, result.fault == FAULT_NONE);
    end
  endfunction

  // The ways or a fill answer the lookup, as in the base revision
  function automatic void add_host_choices(ref entry_t entry);
    lookup_t lookup;
    lookup = entry.lookup;
    for (int i = 0; i < entry.pd_count; i++) begin
      add_choice(entry, expected(lookup.key, lookup.va, lookup.len, lookup.access, entry.pds[i]));
      add_choice(entry, expected_with(entry.host_seen, entry.host_present, lookup.key, lookup.va, lookup.len,
                                      lookup.access, entry.pds[i]));
    end
    entry.host_added = 1;
  endfunction

  function automatic bit page2m_relevant(lookup_t lookup);
    int bank;
    bank = lookup.key[10:8];
    if (lookup.key[31:26] != 0)
      return 0;
    for (int i = 0; i < PAGE2M_SLOTS; i++)
      if (page2m_settled[bank].entry[i].valid && page2m_settled[bank].entry[i].keyid == lookup.key[25:11] &&
          page2m_settled[bank].entry[i].page == lookup.va[63:21])
        return 1;
    return page2m_pending.exists({3'(bank), lookup.key[25:11], lookup.va[63:21]});
  endfunction

  // Results of a lookup in every state of its bank from the settled one to the latest
  function automatic void page2m_choices(ref entry_t entry);
    lookup_t      lookup;
    int           bank;
    bit [10:0]    slot;
    page2m_bank_t state;
    cache_write_t write;
    bit           cached;
    context_t     ctx;
    bit [26:0]    frame;
    bit           missed;
    lookup = entry.lookup;
    if (!page2m_relevant(lookup)) begin
      add_host_choices(entry);
      return;
    end
    bank = lookup.key[10:8];
    slot = {lookup.key[10:8], lookup.key[18:11]};
    state = page2m_settled[bank];
    cached = ctx_settled.exists(slot);
    ctx = cached ? ctx_settled[slot] : '0;
    missed = 0;
    for (int i = 0; i <= bank_writes[bank].size(); i++) begin
      if (i > 0) begin
        write = bank_writes[bank][i - 1];
        state = page2m_apply(state, write);
        if (write.keyid[7:0] == slot[7:0] && write.clear)
          cached = 0;
        else if (write.keyid[7:0] == slot[7:0] && write.ctx_we) begin
          cached = 1;
          ctx = write.ctx;
        end
      end
      if (page2m_hit(state, cached, ctx, lookup, frame))
        add_page2m_hit(entry, ctx, frame);
      else
        missed = 1;
    end
    if (missed)
      add_host_choices(entry);
  endfunction

  // A new write in a bank, which every lookup of the bank still outstanding may see
  function automatic void page2m_record(int bank, cache_write_t write);
    bit [10:0] slot;
    bit        touched;
    bank_writes[bank].push_back(write);
    if (write.page_we)
      page2m_pending[{3'(bank), write.keyid, write.page}]++;
    page2m_latest[bank] = page2m_apply(page2m_latest[bank], write);
    slot = {3'(bank), write.keyid[7:0]};
    if (write.clear)
      ctx_latest.delete(slot);
    else if (write.ctx_we)
      ctx_latest[slot] = write.ctx;

    // A context write changes only lookups of keys in its set that have an entry
    touched = write.page_we || write.clear;
    for (int i = 0; i < PAGE2M_SLOTS; i++)
      if (page2m_latest[bank].entry[i].valid && page2m_latest[bank].entry[i].keyid[7:0] == write.keyid[7:0])
        touched = 1;
    if (!touched)
      return;
    foreach (entries[id])
      if (entries[id].lookup.key[10:8] == 3'(bank)) begin
        entry_t    entry;
        bit [10:0] lookup_slot;
        bit [26:0] frame;
        bit        cached;
        entry = entries[id];
        lookup_slot = {entry.lookup.key[10:8], entry.lookup.key[18:11]};
        cached = ctx_latest.exists(lookup_slot);
        if (cached && page2m_hit(page2m_latest[bank], 1, ctx_latest[lookup_slot], entry.lookup, frame)) begin
          add_page2m_hit(entry, ctx_latest[lookup_slot], frame);
          entries[id] = entry;
        end else if (!entry.host_added) begin
          add_host_choices(entry);
          entries[id] = entry;
        end
      end
  endfunction

  // Once every lookup of a bank is answered, the bank has made all its writes
  function automatic void page2m_settle(int bank);
    cache_write_t write;
    bit [10:0]    slot;
    if (dereg_active && dereg_index[2:0] == 3'(bank))
      return;
    for (int i = 0; i < bank_writes[bank].size(); i++) begin
      write = bank_writes[bank][i];
      page2m_settled[bank] = page2m_apply(page2m_settled[bank], write);
      slot = {3'(bank), write.keyid[7:0]};
      if (write.clear)
        ctx_settled.delete(slot);
      else if (write.ctx_we)
        ctx_settled[slot] = write.ctx;
      if (write.page_we) begin
        page2m_pending[{3'(bank), write.keyid, write.page}]--;
        if (page2m_pending[{3'(bank), write.keyid, write.page}] == 0)
          page2m_pending.delete({3'(bank), write.keyid, write.page});
      end
    end
    bank_writes[bank] = {};
    page2m_latest[bank] = page2m_settled[bank];
  endfunction

  // Misses of a key sent before its deregistration completes belong to registers that it may cancel,
  // and a cancelled register's fill writes nothing
  function automatic void page2m_miss(bit [7:0] tag, bit [31:0] key);
    if (!p2m)
      return;
    miss_index[tag] = key[31:8];
    miss_cancelled[tag] = dereg_active && dereg_index == key[31:8];
  endfunction

  // The writes of a fill, decided as the bank decides them
  function automatic void page2m_fill(bit [7:0] tag, bit [31:0] key, bit [51:0] page, fill_t fill);
    cache_write_t write;
    bit           cancelled;
    bit           ctx_ok;
    bit           in_region;
    bit [20:0]    rpage;
    bit [64:0]    limit;
    if (!p2m)
      return;
    cancelled = miss_cancelled.exists(tag) && miss_cancelled[tag];
    miss_index.delete(tag);
    miss_cancelled.delete(tag);
    ctx_ok = fill.ctx.valid && fill.ctx.tag == key[25:19];
    rpage = page[20:0] - fill.ctx.base[32:12];
    limit = {1'b0, fill.ctx.base} + {33'h0, fill.ctx.length};
    in_region = !rpage[20] && page >= fill.ctx.base[63:12] && {1'b0, page, 12'h000} < limit;
    write.clear = 0;
    write.keyid = key[25:11];
    write.ctx_we = !cancelled && ctx_ok && (fill.status == FILL_OK || fill.status == FILL_PAGE_ABSENT);
    write.ctx = fill.ctx;
    write.page_we = !cancelled && ctx_ok && fill.status == FILL_OK && in_region && fill.page_2m;
    write.page = page[51:9];
    write.frame = fill.frame[35:9];
    if (write.ctx_we || write.page_we)
      page2m_record(key[10:8], write);
  endfunction

  // The latest state of a bank again from its settled one, after a write was put in among the others
  function automatic void page2m_rebuild(int bank);
    cache_write_t write;
    bit [10:0]    slot;
    bit [10:0]    stale[$];
    foreach (ctx_latest[key])
      if (key[10:8] == 3'(bank))
        stale.push_back(key);
    foreach (stale[i])
      ctx_latest.delete(stale[i]);
    foreach (ctx_settled[key])
      if (key[10:8] == 3'(bank))
        ctx_latest[key] = ctx_settled[key];
    page2m_latest[bank] = page2m_settled[bank];
    for (int i = 0; i < bank_writes[bank].size(); i++) begin
      write = bank_writes[bank][i];
      page2m_latest[bank] = page2m_apply(page2m_latest[bank], write);
      slot = {3'(bank), write.keyid[7:0]};
      if (write.clear)
        ctx_latest.delete(slot);
      else if (write.ctx_we)
        ctx_latest[slot] = write.ctx;
    end
  endfunction

  // A deregistration clears the key's entries and its context set. It is placed at the command, and
  // the writes of the key's own fills after that were cancelled.
  function automatic void page2m_clear(bit [23:0] index);
    cache_write_t write;
    int           bank;
    if (index[23:18] != 0)
      return;
    bank = index[2:0];
    write.clear = 1;
    write.keyid = index[17:3];
    write.ctx_we = 0;
    write.ctx = '0;
    write.page_we = 0;
    write.page = '0;
    write.frame = '0;
    if (dereg_position > bank_writes[bank].size())
      dereg_position = bank_writes[bank].size();
    bank_writes[bank].insert(dereg_position, write);

    page2m_rebuild(bank);

    foreach (entries[id])
      if (entries[id].lookup.key[10:8] == 3'(bank)) begin
        entry_t entry;
        entry = entries[id];
        page2m_choices(entry);
        entries[id] = entry;
      end
    if (bank_lookups[bank] == 0)
      page2m_settle(bank);
  endfunction

  function automatic int client_outstanding(int client, int queue);
    return client_order[32 * client + queue].size();
  endfunction

  function automatic int outstanding();
    return entries.size();
  endfunction

  function automatic int pending_total();
    return pending[0].size() + pending[1].size() + pending[2].size();
  endfunction

  function automatic void push_lookup(int client, bit [31:0] key, bit [63:0] va, bit [31:0] len, bit [2:0] access,
                                      bit [4:0] queue, longint not_before = 0);
    lookup_t lookup;
    lookup.key = key;
    lookup.va = va;
    lookup.len = len;
    lookup.access = access;
    lookup.queue = queue;
    lookup.not_before = not_before;
    pending[client].push_back(lookup);
  endfunction

  function automatic int ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2,
                                  bit [1:0] trans = 2'b10, bit chained = 0, bit sel = 1, bit [2:0] burst = 3'd0);
    ahb_command_t command;
    command.id = ahb_next_id;
    ahb_next_id++;
    command.write = write;
    command.addr = addr;
    command.size = size;
    command.wdata = wdata;
    command.trans = trans;
    command.burst = burst;
    command.sel = sel;
    command.chained = chained;
    ahb_queue.push_back(command);
    return command.id;
  endfunction

  function automatic bit ahb_done(int id);
    return ahb_results.exists(id) && ahb_results[id].done;
  endfunction

endpackage
