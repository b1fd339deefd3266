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

  typedef struct {
    lookup_t   lookup;
    int        client;
    bit [7:0]  tag;
    longint    admitted;
    bit        strict;
    int        choices;
    result_t   allowed[4];
  } entry_t;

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
    now = 0;
    errors = 0;
    max_errors = 5;
    verbose = $test$plusargs("verbose");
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
    if (host[index].huge) begin
      hashed = mix(seed ^ {21'h0, page[51:9]});
      return {hashed[26:0], page[8:0]};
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
  function automatic void host_register(bit [23:0] index, context_t ctx, bit huge = 0, bit flaky = 0);
    host_key_t entry;
    entry.registered = 1;
    entry.ctx = ctx;
    entry.huge = huge;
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
  function automatic void add_choice(ref entry_t entry, input result_t result);
    for (int i = 0; i < entry.choices; i++)
      if (entry.allowed[i] == result)
        return;
    if (entry.choices < 4) begin
      entry.allowed[entry.choices] = result;
      entry.choices++;
    end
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
    add_choice(entry, expected(lookup.key, lookup.va, lookup.len, lookup.access, pd_table[queue]));
    if (pd_changing[queue])
      add_choice(entry, expected(lookup.key, lookup.va, lookup.len, lookup.access, pd_next[queue]));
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
        if (entries[ids[c]].allowed[i] == seen)
          matched = 1;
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
