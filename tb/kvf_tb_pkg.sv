// Test sequences of the Ashford-KVF testbench, one task for each run
package kvf_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import kvf_pkg::*;
  import kvf_ref_pkg::*;

  // In a core reset the ready outputs are judged from the first rising edge after the fall of core_rst_n,
  // and X_rsp_valid and miss_valid from this one
  localparam int VALID_QUIET_EDGE = 3;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 280;

  // Deregistration sweep: translations of one key in its bank, and the cycles allowed beyond the sweep's own
  // for the pipeline to drain before it and for a waiting lookup to reach its client after it
  localparam int SWEPT_PAGES = 64;
  localparam int SWEEP_SLACK = 32;

  // Lowest rate of the queue-spread streams. It sits just under 3.0 because the window's edges can cut a
  // cycle's admissions.
  localparam real RATE_FLOOR = 2.99;

  // Bench state shared by the top module and the tests
  bit core_clock;
  bit fabric_clock;
  bit core_pin;
  bit fabric_pin;
  bit test_pin;
  bit judging;
  bit holding[3];
  bit ready_seen[3];
  int rsp_ready_pct[3];
  bit rsp_offered[3];

  // Synchronisers' late case at the reset pins, index 0 the core's and 1 the fabric's. A test may set how the
  // next release inside the window is taken (LATE_DRAWN by the run's draw, LATE_NEVER on time, LATE_ALWAYS
  // an edge late).
  localparam int LATE_DRAWN  = -1;
  localparam int LATE_NEVER  = 0;
  localparam int LATE_ALWAYS = 1;
  int late_next[2];
  int late_in_window[2];
  int late_taken[2];

  // Core reset entry: the valid pins of the three links and the fill channel, the links' ready as driven in
  // the current cycle, what was on offer at the fall, and what the design took after it
  bit [3:0] offer_pins;
  bit [2:0] ready_pins;
  int fall_links;
  int fall_ready_links;
  bit fall_fill;
  int fall_ready_edges;
  int fall_fill_edges;
  int fall_transfers;

  // Fetch engine: the tag of the last miss of each {key, page}, and for chosen pages the frame that it
  // drives on the idle fill pins once their fill has been taken
  bit [7:0]  miss_tag_of[bit [83:0]];
  bit [35:0] frame_after[bit [83:0]];

  // Tests are class methods, so that the simulator compiles each once rather than at every call
  class kvf_tests;

    static string test_name;
    static int    seed;
    static int    key_tag_next;
    static int    test_mode_checked;

    // Waiting
    static task cycles(int count);
      repeat (count) @(posedge core_clock);
    endtask

    static task fabric_cycles(int count);
      repeat (count) @(posedge fabric_clock);
    endtask

    static function bit quiet();
      return pending_total() == 0 && !holding[0] && !holding[1] && !holding[2] && outstanding() == 0 &&
             fetch_outstanding == 0;
    endfunction

    static task drain(int limit = 20000);
      longint start;
      start = now;
      while (!quiet()) begin
        @(posedge core_clock);
        if (now - start > limit) begin
          fail($sformatf("traffic not drained after %0d cycles: %0d pending, %0d outstanding, %0d fills due",
                         limit, pending_total(), outstanding(), fetch_outstanding));
          return;
        end
      end
      cycles(4);
    endtask

    static task wait_ready();
      longint start;
      start = now;
      while (!(ready_seen[0] && ready_seen[1] && ready_seen[2])) begin
        @(posedge core_clock);
        if (now - start > CLEAR_MAX + 40) begin
          fail("client ready never rose after core reset");
          return;
        end
      end
    endtask

    // Resets: each held for at least the given rising edges of both clocks, released between edges
    static task hold_low(int core_edges, int fabric_edges);
      fork
        begin
          repeat (core_edges) @(posedge core_clock);
        end
        begin
          repeat (fabric_edges) @(posedge fabric_clock);
        end
      join
      #(0.05 + 0.01 * $urandom_range(20));
    endtask

    // Reset pin 0 is the core's, 1 the fabric's
    static function void set_reset(int which, bit value);
      if (which == 0)
        core_pin = value;
      else
        fabric_pin = value;
    endfunction

    static task core_reset(int core_edges = 16, int fabric_edges = 8);
      core_pin = 0;
      hold_low(core_edges, fabric_edges);
      core_pin = 1;
    endtask

    static task fabric_reset(int core_edges = 16, int fabric_edges = 8);
      fabric_pin = 0;
      hold_low(core_edges, fabric_edges);
      fabric_pin = 1;
    endtask

    static task start_run();
      cycles(2);
      judging = 1;
      hold_low(24, 12);
      core_pin = 1;
      fabric_pin = 1;
      wait_ready();
    endtask

    // Register access
    static task ahb_wait(int id, output ahb_result_t result);
      int waited;
      waited = 0;
      while (!ahb_done(id)) begin
        @(posedge fabric_clock);
        waited++;
        if (waited > 4000) begin
          fail($sformatf("register access %0d never completed", id));
          result.done = 0;
          result.error = 1;
          result.aborted = 1;
          result.rdata = '0;
          return;
        end
      end
      result = ahb_results[id];
    endtask

    static task reg_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit error, output bit [31:0] rdata,
                              input bit [2:0] size = 3'd2);
      ahb_result_t result;
      int id;
      id = ahb_push(write, addr, wdata, size);
      ahb_wait(id, result);
      error = result.error;
      rdata = result.rdata;
    endtask

    static task reg_read(bit [11:0] addr, output bit [31:0] data);
      bit error;
      reg_access(0, addr, 0, error, data);
      if (error)
        fail($sformatf("read of %03h got an ERROR response", addr));
    endtask

    static task reg_write(bit [11:0] addr, bit [31:0] data);
      bit error;
      bit [31:0] unused;
      reg_access(1, addr, data, error, unused);
      if (error)
        fail($sformatf("write of %08h to %03h got an ERROR response", data, addr));
    endtask

    static task expect_read(bit [11:0] addr, bit [31:0] expected, string name);
      bit [31:0] data;
      reg_read(addr, data);
      if (data != expected)
        fail($sformatf("%s read %08h, expected %08h", name, data, expected));
    endtask

    static task expect_error(bit write, bit [11:0] addr, bit [31:0] wdata = 0, bit [2:0] size = 3'd2);
      bit error;
      bit [31:0] unused;
      reg_access(write, addr, wdata, error, unused, size);
      if (!error)
        fail($sformatf("%s of %03h size %0d got OKAY, expected ERROR", write ? "write" : "read", addr, size));
    endtask

    static task set_pd(int queue, bit [11:0] value);
      bit error;
      bit [31:0] unused;
      pd_begin(queue, value);
      reg_access(1, REG_PD_BASE + 12'(4 * queue), {20'($urandom), value}, error, unused);
      if (error)
        fail($sformatf("write of PD[%0d] got an ERROR response", queue));
      pd_end(queue, !error);
    endtask

    // A counter read lies between the counts at its address phase and at its completion
    static task check_counters();
      string names[4] = '{"OK_COUNT", "FAULT_COUNT", "MISS_COUNT", "FILL_COUNT"};
      for (int i = 0; i < 4; i++) begin
        ahb_result_t result;
        int id;
        id = ahb_push(0, REG_OK_COUNT + 12'(4 * i));
        ahb_wait(id, result);
        if (result.error)
          fail($sformatf("read of %s got an ERROR response", names[i]));
        else if (result.rdata < result.counts_before[i] || result.rdata > result.counts_after[i])
          fail($sformatf("%s read %0d, expected %0d to %0d", names[i], result.rdata, result.counts_before[i],
                         result.counts_after[i]));
      end
    endtask

    // Deregistration as software does it: host entry invalid first, then the command, then STATUS
    static task deregister(bit [23:0] index, output int busy_polls);
      bit [31:0] status;
      busy_polls = 0;
      dereg_begin(index);
      reg_write(REG_DEREG, {index, 8'h5A});
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[1])
          break;
        busy_polls++;
        if (busy_polls > 200) begin
          fail("STATUS.DEREG_BUSY never fell");
          break;
        end
      end
      dereg_end();
    endtask

    // Keys: index {tag, set, bank}; the region is given in pages from a 4 KB (or 2 MB) aligned base
    static function bit [23:0] make_index(int bank, int set, int tag);
      return {6'b0, 7'(tag), 8'(set), 3'(bank)};
    endfunction

    static function bit [31:0] add_key(int bank, int set, int pages, bit huge = 0, bit flaky = 0,
                                          bit [11:0] pd = 0, bit [3:0] rights = 4'hF);
      bit [23:0] index;
      bit [7:0] variant;
      bit [63:0] base;
      index = make_index(bank, set, key_tag_next);
      key_tag_next = (key_tag_next + 1) % 128;
      variant = 8'($urandom);
      if (huge)
        base = {19'h0, 24'($urandom), 21'h0};
      else
        base = {16'h0, 36'({$urandom, 4'($urandom)}), 12'h0};
      host_register(index, make_context(index, variant, base, 32'(pages) * 32'd4096, rights, pd), huge, flaky);
      return {index, variant};
    endfunction

    static function bit [2:0] client_access(int client);
      case (client)
        0: return $urandom_range(1) ? ACCESS_LOCAL_WRITE : ACCESS_LOCAL_READ;
        1: return $urandom_range(1) ? ACCESS_REMOTE_WRITE : ACCESS_REMOTE_READ;
        default: return ACCESS_REMOTE_ATOMIC;
      endcase
    endfunction

    // A lookup inside page 'page' of the key's region that passes every check
    static function void push_good(int client, bit [31:0] key, int page, bit [4:0] queue, longint at = 0);
      context_t ctx;
      bit [31:0] len;
      bit [63:0] va;
      ctx = host[key[31:8]].ctx;
      len = 32'($urandom_range(128));
      va = ctx.base + 64'(page) * 64'd4096 + 64'($urandom_range(4095 - ((len == 0) ? 1 : len) + 1));
      push_lookup(client, key, va, len, client_access(client), queue, at);
    endfunction

    // A lookup with a fault drawn at random, or a good one
    static function void push_random(int client, bit [31:0] key, int pages, bit [4:0] queue, longint at = 0);
      context_t ctx;
      bit [31:0] len;
      bit [63:0] va;
      bit [2:0] access;
      ctx = host[key[31:8]].ctx;
      len = 32'($urandom_range(256));
      va = ctx.base + 64'($urandom_range(pages - 1)) * 64'd4096 + 64'($urandom_range(3800));
      access = client_access(client);
      case ($urandom_range(15))
        0: key[7:0] = key[7:0] ^ 8'($urandom_range(255, 1));
        1: access = 3'($urandom_range(7, 5));
        2: va = ctx.base - 64'($urandom_range(5000, 1));
        3: va = ctx.base + 64'(ctx.length) + 64'($urandom_range(9000));
        4: begin
          va[11:0] = 12'hF00 + 12'($urandom_range(255));
          len = 32'($urandom_range(600, 200));
        end
        5: key[31:26] = 6'($urandom_range(63, 1));
        6: va = va + (64'h1 << 33);
        7: len = 0;
        default: ;
      endcase
      push_lookup(client, key, va, len, access, queue, at);
    endfunction

    // Sustained streams: three clients, all hits after warm-up
    static task stream_test(string mode, string figure);
      bit [31:0] keys[8][2];
      int count;
      int measured;
      int warm;
      int position[3];
      int admitted_start;
      int misses_start;
      int misses_warm;
      longint window_start;
      real rate;
      realtime window_start_ns;
      realtime window_end_ns;
      warm = 300;
      measured = 3000;
      count = warm + measured + 400;
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < 2; k++)
          keys[b][k] = add_key(b, 16 * b + 8 * k, 4);
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < 2; k++)
          for (int p = 0; p < 4; p++)
            push_good((b + k + p) % 3, keys[b][k], p, 5'(28 + p));
      drain();
      misses_warm = miss_count;
      for (int c = 0; c < 3; c++)
        position[c] = 0;
      for (int n = 0; n < count; n++)
        for (int c = 0; c < 3; c++) begin
          int bank;
          bit [4:0] queue;
          bank = (mode == "random_bank") ? $urandom_range(7) : (3 * n + c) % 8;
          queue = (mode == "one_queue") ? 5'(c) : 5'(4 * c + n % 4);
          push_good(c, keys[bank][$urandom_range(1)], $urandom_range(3), queue);
        end
      cycles(warm);
      admitted_start = admitted_count;
      misses_start = miss_count;
      window_start = now;
      window_start_ns = $realtime;
      cycles(measured);
      window_end_ns = $realtime;
      rate = real'(admitted_count - admitted_start) / real'(now - window_start);
      note($sformatf("%0d lookups admitted in %0d cycles, %0d misses in the window", admitted_count - admitted_start,
                     now - window_start, miss_count - misses_start));

      drain();

      // Every context and translation of the working set has a set of its own, so after warm-up nothing can
      // displace it and a miss means a fill did not install its entries. Counted over the whole stream, because
      // an entry written wrongly is missed again early and may then land in the other way.
      if (miss_count != misses_warm)
        fail($sformatf("%0d misses after warm-up in a working set that fits the caches", miss_count - misses_warm));
      check_counters();
      $display("FIGURE %s %.3f", figure, rate);
      $display("FIGURE window_start_ns %.1f", window_start_ns);
      $display("FIGURE window_end_ns %.1f", window_end_ns);

      if (mode == "workload")
        queue_spread_streams(keys);
    endtask


    // The workload's stream again after its window, with each client's four queues spread across the groups
    // of four queues. A scheduler that works on those groups can be at full rate on queues 4c+k alone.
    static task queue_spread_streams(bit [31:0] keys[8][2]);
      string figures[3] = '{"shifted_lookups_per_cycle", "strided_lookups_per_cycle",
                            "random_queue_lookups_per_cycle"};
      bit [4:0] queues[3][4];
      bit [4:0] drawn[32];
      int warm;
      int measured;
      int admitted_start;
      int misses_start;
      longint window_start;
      real rate;
      warm = 200;
      measured = 1000;
      misses_start = miss_count;

      // Queues 4c+1 to 4c+4, c+3k, and twelve distinct queues drawn from the seed
      for (int q = 0; q < 32; q++)
        drawn[q] = 5'(q);
      for (int q = 31; q > 0; q--) begin
        int other;
        bit [4:0] swap;
        other = $urandom_range(q);
        swap = drawn[q];
        drawn[q] = drawn[other];
        drawn[other] = swap;
      end

      for (int assignment = 0; assignment < 3; assignment++) begin
        for (int c = 0; c < 3; c++)
          for (int k = 0; k < 4; k++)
            case (assignment)
              0: queues[c][k] = 5'((4 * c + k + 1) % 32);
              1: queues[c][k] = 5'(c + 3 * k);
              default: queues[c][k] = drawn[4 * c + k];
            endcase
        note($sformatf("%s: queues %0d %0d %0d %0d, %0d %0d %0d %0d, %0d %0d %0d %0d", figures[assignment],
                       queues[0][0], queues[0][1], queues[0][2], queues[0][3], queues[1][0], queues[1][1],
                       queues[1][2], queues[1][3], queues[2][0], queues[2][1], queues[2][2], queues[2][3]));

        for (int n = 0; n < warm + measured + 200; n++)
          for (int c = 0; c < 3; c++)
            push_good(c, keys[(3 * n + c) % 8][$urandom_range(1)], $urandom_range(3), queues[c][n % 4]);
        cycles(warm);
        admitted_start = admitted_count;
        window_start = now;
        cycles(measured);
        rate = real'(admitted_count - admitted_start) / real'(now - window_start);
        drain();

        $display("FIGURE %s %.3f", figures[assignment], rate);
        if (rate < RATE_FLOOR)
          fail($sformatf("%s %.3f, below %.2f", figures[assignment], rate, RATE_FLOOR));
      end

      if (miss_count != misses_start)
        fail($sformatf("%0d misses in the queue-spread streams after warm-up", miss_count - misses_start));
      check_counters();
    endtask

    // Eight lookups of one cold page from the gather client, on queues 0 to 7, while client 1 streams hits
    // into the same bank: they must not wait longer than the limit while that stream still runs
    static task park_eight(bit [31:0] key, int limit);
      longint start;
      int parked;
      for (int i = 0; i < 8; i++)
        push_good(0, key, 1, 5'(i));
      start = now;
      do begin
        @(posedge core_clock);
        parked = pending[0].size() + holding[0];
        for (int q = 0; q < 8; q++)
          parked += client_outstanding(0, q);
      end while (parked > 0 && now - start < limit);
      if (parked > 0 && pending[1].size() > 0)
        fail($sformatf("replays of a fill in bank %0d starved by its releases for %0d cycles", key[10:8], limit));
    endtask

    // Misses, merges, fills, replays and retries
    static task misses_test();
      bit [31:0] hot[8];
      bit [31:0] cold[6];
      bit [31:0] gap_keys[$];
      bit [51:0] gap_pages[$];
      longint held_start;
      int held_cycles;
      int longest;

      for (int b = 0; b < 8; b++)
        hot[b] = add_key(b, 200 + b, 4);
      for (int i = 0; i < 6; i++)
        cold[i] = add_key(0, 10 + i, 64);
      for (int b = 0; b < 8; b++)
        for (int p = 0; p < 4; p++)
          push_good(p % 3, hot[b], p, 5'(28 + p));
      drain();

      // Every merge register of bank 0 busy, more misses on its retry list, hits streaming past
      note("bank 0 merge registers held busy");
      fetch_hold_banks = 8'h01;
      for (int i = 0; i < 40; i++) begin
        int page;
        page = (i < 28) ? i : i - 28;
        push_good(1, cold[page % 6], 8 + page, 5'(16 + i % 8));
      end
      for (int i = 0; i < 10; i++)
        push_good(1, cold[5], 60, 5'(16 + i % 8));
      for (int n = 0; n < 400; n++) begin
        push_good(0, hot[0], n % 4, 5'(n % 4));
        push_good(2, hot[1 + n % 7], n % 4, 5'(8 + n % 4));
      end
      held_start = now;
      while (pending[0].size() > 0 || holding[0] || client_outstanding(0, 0) + client_outstanding(0, 1) +
             client_outstanding(0, 2) + client_outstanding(0, 3) > 0) begin
        @(posedge core_clock);
        if (now - held_start > 2000) begin
          fail("hits into bank 0 stalled behind its held misses");
          break;
        end
      end
      held_cycles = int'(now - held_start);
      note($sformatf("400 hits into bank 0 took %0d cycles with its misses held", held_cycles));
      if (held_cycles > 600)
        fail($sformatf("400 hits into bank 0 took %0d cycles while its merge registers were busy", held_cycles));
      for (int q = 16; q < 24; q++)
        if (client_outstanding(1, q) == 0)
          fail($sformatf("queue %0d finished although its fills are held", q));
      cycles(50);
      fetch_hold_banks = '0;
      drain();
      for (int i = 0; i < 28; i++) begin
        bit [31:0] key;
        key = cold[i % 6];
        if (!page_misses.exists({key, host[key[31:8]].ctx.base[63:12] + 52'(8 + i)}) ||
            page_misses[{key, host[key[31:8]].ctx.base[63:12] + 52'(8 + i)}] != 1)
          fail($sformatf("page %0d of key %08h was not missed exactly once", 8 + i, key));
      end
      begin
        bit [83:0] retried;
        retried = {cold[5], host[cold[5][31:8]].ctx.base[63:12] + 52'd60};
        if (!page_misses.exists(retried) || page_misses[retried] != 2)
          fail($sformatf("ten lookups of one page behind busy registers sent %0d misses, expected 2",
                         page_misses.exists(retried) ? page_misses[retried] : 0));
      end

      // The fetch engine holds miss_ready low: misses wait, and hits keep flowing
      note("miss channel held");
      miss_ready_pct = 0;
      begin
        bit [31:0] key;
        longint start;
        key = add_key(2, 20, 32);
        for (int i = 0; i < 24; i++)
          push_good(1, key, i, 5'(16 + i % 8));
        for (int n = 0; n < 300; n++)
          push_good(0, hot[1], n % 4, 5'(n % 4));
        start = now;
        while (pending[0].size() > 0 || holding[0] || client_outstanding(0, 0) + client_outstanding(0, 1) +
               client_outstanding(0, 2) + client_outstanding(0, 3) > 0) begin
          @(posedge core_clock);
          if (now - start > 1000) begin
            fail("hits stalled while the miss channel was held");
            break;
          end
        end
        note($sformatf("300 hits took %0d cycles with miss_ready low", now - start));
      end
      miss_ready_pct = 100;
      drain();

      // Translations of four keys in one set of both ways: entries are evicted and missed again
      note("translation set conflicts");
      begin
        bit [31:0] keys[4];
        for (int k = 0; k < 4; k++)
          keys[k] = add_key(4, 96 + k, 16);
        for (int round = 0; round < 3; round++)
          for (int k = 0; k < 4; k++) begin
            push_good(k % 3, keys[k], (96 + k) ^ 96 ^ 5, 5'(k));
            push_good(k % 3, keys[k], 3, 5'(k));
            drain();
          end
      end

      // Eight lookups fill a register: nine lookups of one cold page send two misses, twenty send three
      note("full merge registers");
      begin
        bit [31:0] key;
        bit [51:0] page;
        int counts[2] = '{9, 20};
        for (int k = 0; k < 2; k++) begin
          key = add_key(0, 80 + k, 4);
          page = host[key[31:8]].ctx.base[63:12] + 52'd2;
          fetch_release[{key, page}] = now + 200;
          for (int i = 0; i < counts[k]; i++)
            push_good(i % 3, key, 2, 5'(i % 3 + 3 * (i / 12)), now + i / 3);
          drain();
          if (!page_misses.exists({key, page}) || page_misses[{key, page}] != (counts[k] + 7) / 8)
            fail($sformatf("%0d lookups of one cold page sent %0d misses, expected %0d", counts[k],
                           page_misses.exists({key, page}) ? page_misses[{key, page}] : 0, (counts[k] + 7) / 8));
        end
      end

      // Same page at gaps of zero to four cycles: one miss for each page
      note("same-page misses at gaps of 0 to 4 cycles");
      fetch_latency_min = 2;
      fetch_latency_max = 60;
      for (int round = 0; round < 4; round++)
        for (int gap = 0; gap <= 4; gap++) begin
          bit [31:0] key;
          longint t0;
          key = add_key($urandom_range(7), 100 + 5 * round + gap, 8);
          t0 = now + 2;
          for (int i = 0; i < 6; i++) begin
            int client;
            client = (gap == 0) ? i % 3 : (i + round) % 3;
            push_good(client, key, 5, 5'(20 + i), t0 + ((gap == 0) ? 2 * (i / 3) : gap * i));
          end
          gap_keys.push_back(key);
          gap_pages.push_back(host[key[31:8]].ctx.base[63:12] + 52'd5);
          cycles(30 + $urandom_range(40));
        end
      drain();
      foreach (gap_keys[i])
        if (!page_misses.exists({gap_keys[i], gap_pages[i]}) || page_misses[{gap_keys[i], gap_pages[i]}] != 1)
          fail($sformatf("key %08h page %013h: %0d misses for six lookups, expected exactly one", gap_keys[i],
                         gap_pages[i], page_misses.exists({gap_keys[i], gap_pages[i]}) ?
                         page_misses[{gap_keys[i], gap_pages[i]}] : 0));

      // Fills replaying eight lookups in bank 0 while releases keep its slot memory busy, and queue 25
      // streams through banks 0 and 5
      note("replays against releases of one queue from two banks");
      fetch_latency_min = 10;
      fetch_latency_max = 50;
      longest = 0;
      for (int n = 0; n < 1200; n++) begin
        push_good(2, hot[(n % 2 == 0) ? 0 : 5], n % 4, 5'd25);
        push_good(1, hot[0], n % 4, 5'd26);
      end
      for (int round = 0; round < 8; round++) begin
        bit [31:0] key;
        longint start;
        key = add_key(0, 40 + round, 4);
        start = now;
        park_eight(key, 400);
        if (now - start > longest)
          longest = int'(now - start);
        spurious_fill_tag = -2;
      end
      note($sformatf("eight parked lookups finished at most %0d cycles after they were sent, %0d stream lookups left",
                     longest, pending[1].size()));
      drain();

      // The same in banks 1 to 7, each fed alone so that its releases keep its slot memory's read port busy
      note("replays against releases in each bank");
      for (int bank = 1; bank < 8; bank++) begin
        for (int n = 0; n < 400; n++) begin
          push_good(1, hot[bank], n % 4, 5'd26);
          push_good(2, hot[(n % 2 == 0) ? bank : (bank + 5) % 8], n % 4, 5'd25);
        end
        cycles(40);
        park_eight(add_key(bank, 140, 4), 300);
        drain();
      end

      // 2 MB pages in the base revision: the fill sets fill_page_2m and carries the 4 KB frame
      note("fills with fill_page_2m set");
      for (int k = 0; k < 4; k++) begin
        bit [31:0] key;
        key = add_key(k, 60 + k, 1024, 1);
        for (int i = 0; i < 12; i++)
          push_good(i % 3, key, 1 + $urandom_range(1022), 5'(i % 3 + 3 * k));
        drain();
        for (int i = 0; i < 12; i++)
          push_good(i % 3, key, (i < 6) ? 5 + i : 1 + $urandom_range(1022), 5'(i % 3 + 3 * k));
        drain();
      end
      // Fills for every register of an idle bank while its one miss still waits on the miss channel: no miss
      // is outstanding, so all of them are ignored
      note("fills for registers whose miss has not yet been sent");
      miss_ready_pct = 0;
      begin
        bit [31:0] key;
        key = add_key(0, 70, 4);
        push_good(0, key, 2, 5'd3);
        cycles(30);
        for (int r = 0; r < 16; r++) begin
          spurious_fill_tag = {3'd0, 5'(r)};
          while (spurious_fill_tag >= 0)
            @(posedge core_clock);
        end
        cycles(10);
      end
      miss_ready_pct = 100;
      drain();

      // Every merge register of seven banks waits on a held fill, with more misses on their retry lists,
      // while the eighth bank's one miss is kept off the miss channel. A fill for that unsent miss must be
      // dropped whichever registers have misses outstanding, and the retries must all finish once the
      // fills come.
      note("merge registers of seven banks held busy, and a fill for an unsent miss");
      fetch_latency_min = 2;
      fetch_latency_max = 30;
      for (int round = 0; round < 2; round++) begin
        int target;
        int stable;
        int last_outstanding;
        longint start;
        bit [31:0] key;
        target = (round == 0) ? 7 : 0;
        fetch_hold_banks = ~(8'd1 << target);
        for (int b = 0; b < 8; b++)
          if (b != target) begin
            key = add_key(b, 150 + round, 32);
            for (int p = 0; p < 24; p++)
              push_good(p % 3, key, p, 5'((24 * b + p) % 32));
          end
        start = now;
        stable = 0;
        last_outstanding = -1;
        while (stable < 40 || pending_total() > 0 || holding[0] || holding[1] || holding[2]) begin
          @(posedge core_clock);
          stable = (fetch_outstanding == last_outstanding) ? stable + 1 : 0;
          last_outstanding = fetch_outstanding;
          if (now - start > 3000) begin
            fail("lookups into banks with busy merge registers were not all admitted");
            break;
          end
        end
        note($sformatf("%0d misses held in seven banks", fetch_outstanding));
        if (fetch_outstanding < 7 * 16)
          fail($sformatf("only %0d misses outstanding from seven banks of 24 cold pages each", fetch_outstanding));
        miss_ready_pct = 0;
        cycles(4);
        key = add_key(target, 150 + round, 4);
        push_good(1, key, 1, 5'd31);
        cycles(30);
        spurious_fill_tag = {3'(target), 5'd0};
        while (spurious_fill_tag >= 0)
          @(posedge core_clock);
        cycles(10);
        miss_ready_pct = 100;
        fetch_hold_banks = '0;
        start = now;
        while (!quiet()) begin
          @(posedge core_clock);
          if (now - start > 3000) begin
            fail("lookups behind busy merge registers not finished 3000 cycles after their fills were let go");
            break;
          end
        end
        drain();
      end

      check_counters();
    endtask

    // Every fault code, on the miss path and again on the hit path
    static task twice(int client, bit [31:0] key, bit [63:0] va, bit [31:0] len, bit [2:0] access, bit [4:0] queue);
      push_lookup(client, key, va, len, access, queue);
      drain();
      push_lookup(client, key, va, len, access, queue);
      push_lookup((client + 1) % 3, key, va, len, access, 5'(queue ^ 5'd16));
      drain();
    endtask

    static task faults_test();
      bit [31:0] key;
      bit [31:0] other;
      bit [23:0] index;
      context_t ctx;
      bit [63:0] base;

      set_pd(5, 12'h123);
      set_pd(21, 12'h123);

      // Invalid keys: index bits [23:18], unregistered, context invalid, context tag wrong
      key = add_key(1, 3, 4);
      twice(0, key | 32'h0400_0000, host[key[31:8]].ctx.base, 8, ACCESS_LOCAL_READ, 1);
      twice(1, {make_index(2, 7, 99), 8'h11}, 64'h1000, 8, ACCESS_REMOTE_READ, 2);
      index = make_index(3, 9, 44);
      ctx = make_context(index, 8'h21, 64'h4000_0000, 32'h10000);
      ctx.valid = 0;
      host_register(index, ctx);
      twice(2, {index, 8'h21}, 64'h4000_0100, 8, ACCESS_REMOTE_ATOMIC, 3);
      index = make_index(4, 9, 45);
      ctx = make_context(index, 8'h22, 64'h4100_0000, 32'h10000);
      ctx.tag = ctx.tag ^ 7'h11;
      host_register(index, ctx);
      twice(0, {index, 8'h22}, 64'h4100_0100, 8, ACCESS_LOCAL_READ, 4);

      // Variant, domain, access
      key = add_key(5, 11, 8);
      base = host[key[31:8]].ctx.base;
      twice(0, key ^ 32'h0000_0001, base + 64'h10, 8, ACCESS_LOCAL_READ, 0);
      twice(1, key, base + 64'h20, 8, ACCESS_REMOTE_READ, 5);
      other = add_key(5, 12, 8, 0, 0, 12'h123);
      twice(1, other, host[other[31:8]].ctx.base + 64'h20, 8, ACCESS_REMOTE_READ, 5);
      twice(1, other, host[other[31:8]].ctx.base + 64'h20, 8, ACCESS_REMOTE_READ, 6);
      for (int rights = 0; rights < 16; rights++) begin
        key = add_key(rights % 8, 20 + rights, 2, 0, 0, 0, 4'(rights));
        for (int access = 0; access < 8; access++)
          push_lookup(access % 3, key, host[key[31:8]].ctx.base + 64'(64 * access), 16, 3'(access), 5'(access));
        drain();
        for (int access = 0; access < 8; access++)
          push_lookup((access + 1) % 3, key, host[key[31:8]].ctx.base + 64'(64 * access), 16, 3'(access),
                      5'(8 + access));
        drain();
      end

      // Bounds, crossing, and lengths at the edges
      key = add_key(6, 30, 4);
      base = host[key[31:8]].ctx.base;
      twice(0, key, base - 64'h1, 1, ACCESS_LOCAL_READ, 0);
      twice(0, key, base + 64'h3FF8, 9, ACCESS_LOCAL_READ, 0);
      twice(0, key, base + 64'h3FF8, 8, ACCESS_LOCAL_READ, 0);
      twice(0, key, base + 64'h4000, 0, ACCESS_LOCAL_READ, 0);
      twice(0, key, base + 64'h3FFF, 0, ACCESS_LOCAL_READ, 0);
      twice(1, key, base + 64'h1FF0, 32'h11, ACCESS_REMOTE_READ, 1);
      twice(1, key, base + 64'h1FF0, 32'h10, ACCESS_REMOTE_READ, 1);
      twice(1, key, base + 64'h1000, 32'h1000, ACCESS_REMOTE_READ, 1);
      twice(1, key, base + 64'h1000, 32'h1001, ACCESS_REMOTE_READ, 1);
      twice(1, key, base + 64'h2000, 32'hFFFF_FFFF, ACCESS_REMOTE_READ, 1);
      index = make_index(7, 31, 50);
      host_register(index, make_context(index, 8'h31, 64'hFFFF_FFFF_FFFF_0000, 32'h0001_0000));
      twice(2, {index, 8'h31}, 64'hFFFF_FFFF_FFFF_FFF0, 32'h10, ACCESS_REMOTE_ATOMIC, 2);
      twice(2, {index, 8'h31}, 64'hFFFF_FFFF_FFFF_FFF0, 32'h11, ACCESS_REMOTE_ATOMIC, 2);
      twice(2, {index, 8'h31}, 64'hFFFF_FFFF_FFFF_FFF0, 32'hFFFF_FFFF, ACCESS_REMOTE_ATOMIC, 2);
      index = make_index(7, 32, 51);
      host_register(index, make_context(index, 8'h32, 64'hFFFF_FFFF_FFFF_0000, 32'h0000_FFFF));
      twice(2, {index, 8'h32}, 64'hFFFF_FFFF_FFFF_FFF0, 32'h10, ACCESS_REMOTE_ATOMIC, 2);
      twice(2, {index, 8'h32}, 64'hFFFF_FFFF_FFFF_FFEF, 32'h10, ACCESS_REMOTE_ATOMIC, 2);

      // Region of 2^20 + 1 pages: its last page faults
      index = make_index(0, 40, 52);
      host_register(index, make_context(index, 8'h41, 64'h1000_0800, 32'hFFFF_FFFF));
      twice(0, {index, 8'h41}, 64'h1_1000_0000, 32'h8, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1_1000_0000, 32'h800, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1_1000_0000, 32'h100, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1_1000_07F0, 32'h10, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1000_0800, 32'h100, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1_0FFF_F800, 32'h100, ACCESS_LOCAL_READ, 7);
      twice(0, {index, 8'h41}, 64'h1_1000_07F0, 32'h11, ACCESS_LOCAL_READ, 7);

      // Alias: a miss on the last page must not install a translation for page 0
      index = make_index(1, 41, 53);
      host_register(index, make_context(index, 8'h42, 64'h800, 32'hFFFF_FFFF));
      push_lookup(1, {index, 8'h42}, 64'h1_0000_0100, 32'h40, ACCESS_REMOTE_WRITE, 9);
      drain();
      push_lookup(1, {index, 8'h42}, 64'h800, 32'h40, ACCESS_REMOTE_WRITE, 9);
      push_lookup(1, {index, 8'h42}, 64'h1_0000_0100, 32'h40, ACCESS_REMOTE_WRITE, 9);
      drain();
      push_lookup(2, {index, 8'h42}, 64'h900, 32'h40, ACCESS_REMOTE_ATOMIC, 10);
      drain();

      // Pages outside the region on full addresses: a fill there installs nothing
      key = add_key(2, 42, 16);
      base = host[key[31:8]].ctx.base;
      push_lookup(0, key, base + 64'h3010 + (64'h1 << 33), 16, ACCESS_LOCAL_READ, 11);
      push_lookup(1, key, base + 64'h5010 - (64'h1 << 33), 16, ACCESS_REMOTE_READ, 12);
      drain();
      push_lookup(0, key, base + 64'h3010, 16, ACCESS_LOCAL_READ, 11);
      push_lookup(1, key, base + 64'h5010, 16, ACCESS_REMOTE_READ, 12);
      drain();
      index = make_index(3, 43, 54);
      host_register(index, make_context(index, 8'h44, 64'h0000_0077_0000_0800, 32'h3000));
      twice(2, {index, 8'h44}, 64'h0000_0077_0000_0100, 16, ACCESS_REMOTE_ATOMIC, 13);
      twice(2, {index, 8'h44}, 64'h0000_0077_0000_0810, 16, ACCESS_REMOTE_ATOMIC, 13);
      twice(2, {index, 8'h44}, 64'h0000_0077_0000_3810, 16, ACCESS_REMOTE_ATOMIC, 13);

      // Page absent and host error, behind the context checks
      key = add_key(4, 44, 8);
      base = host[key[31:8]].ctx.base;
      page_override[{key[31:8], base[63:12] + 52'd2}] = FILL_PAGE_ABSENT;
      page_override[{key[31:8], base[63:12] + 52'd3}] = FILL_HOST_ERROR;
      twice(0, key, base + 64'h2100, 16, ACCESS_LOCAL_READ, 14);
      twice(0, key, base + 64'h3100, 16, ACCESS_LOCAL_READ, 14);
      twice(1, key ^ 32'h80, base + 64'h2100, 16, ACCESS_REMOTE_READ, 15);
      twice(1, key, base + 64'h3100, 16, 3'd6, 15);
      twice(1, key, base + 64'h3100, 16, ACCESS_REMOTE_READ, 5);
      twice(1, key, base + 64'h1100, 16, ACCESS_REMOTE_READ, 15);

      // Several faults at once: the lowest code
      key = add_key(6, 45, 2, 0, 0, 12'h77, 4'h0);
      base = host[key[31:8]].ctx.base;
      twice(0, key ^ 32'h1, base - 64'h10, 32'h2000, ACCESS_LOCAL_WRITE, 3);
      twice(0, key, base - 64'h10, 32'h2000, ACCESS_LOCAL_WRITE, 3);
      key = add_key(6, 46, 2, 0, 0, 12'h123, 4'h0);
      base = host[key[31:8]].ctx.base;
      twice(1, key, base - 64'h10, 32'h2000, ACCESS_REMOTE_READ, 5);
      twice(1, key, base + 64'h0FF0, 32'h20, ACCESS_REMOTE_READ + 3'd5, 5);
      twice(0, key, base + 64'h0FF0, 32'h20, ACCESS_LOCAL_READ, 5);

      // A fill whose tag has no miss outstanding is taken and ignored
      spurious_fill_tag = {3'd4, 5'd3};
      cycles(40);
      if (spurious_fill_tag >= 0)
        fail("a fill with no miss outstanding was not taken");
      key = add_key(4, 47, 4);
      twice(2, key, host[key[31:8]].ctx.base + 64'h40, 8, ACCESS_REMOTE_ATOMIC, 16);

      // Random faults under back-pressure
      rsp_ready_pct[0] = 70;
      rsp_ready_pct[1] = 50;
      rsp_ready_pct[2] = 85;
      miss_ready_pct = 60;
      begin
        bit [31:0] keys[12];
        for (int k = 0; k < 12; k++)
          keys[k] = add_key(k % 8, 50 + k, 6, k == 11, k >= 9, (k == 3) ? 12'h123 : 12'h0, (k == 4) ? 4'h5 : 4'hF);
        for (int n = 0; n < 250; n++)
          for (int c = 0; c < 3; c++)
            push_random(c, keys[$urandom_range(11)], 6, 5'(c * 10 + $urandom_range(5)));
        drain();
      end
      rsp_ready_pct[0] = 100;
      rsp_ready_pct[1] = 100;
      rsp_ready_pct[2] = 100;
      miss_ready_pct = 100;
      check_counters();
    endtask

    // Deregisters key while lookups of other, a key of the same bank cached just before, wait: two on the gather lane take
    // B0 and its skid entry, and four on the given lane alone fill the drop-off FIFO one entry at a time. The
    // first is answered once the sweep of 'cleared' translations is over.
    static task sweep_with_waiters(bit [31:0] key, bit [31:0] other, int lane, int cleared);
      longint sent_at;
      longint stall;
      int unsigned answered;
      int id;
      int polls;
      bit [31:0] status;
      ahb_result_t result;
      for (int p = 0; p < 2; p++)
        push_good(p, other, p, 5'd24);
      drain();
      dereg_begin(key[31:8]);
      id = ahb_push(1, REG_DEREG, key);
      ahb_wait(id, result);
      if (result.error)
        fail("DEREG write got an ERROR response");
      sent_at = now;
      answered = queue_responses[25];
      push_good(0, other, 0, 5'd25, sent_at);
      push_good(0, other, 1, 5'd25, sent_at + 1);
      for (int i = 0; i < 4; i++)
        push_good(lane, other, i % 2, 5'(26 + i % 2), sent_at + 3 + 2 * i);
      while (queue_responses[25] == answered && now - sent_at < 2000)
        @(posedge core_clock);
      stall = now - sent_at;
      note($sformatf("bank %0d: first lookup behind the sweep of %0d translations answered %0d cycles after the command",
                     key[10:8], cleared, stall));
      if (stall > 256 + cleared + SWEEP_SLACK)
        fail($sformatf("bank %0d: a lookup waited %0d cycles behind the sweep of %0d translations, more than %0d",
                       key[10:8], stall, cleared, 256 + cleared + SWEEP_SLACK));
      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (status[1] && polls < 200);
      if (status[1])
        fail("STATUS.DEREG_BUSY never fell");
      dereg_end();
      drain();
    endtask

    // Deregistration against a miss, a merge, a fill and a hit, swept over the cycle offset
    static task dereg_test();
      bit [31:0] status;
      int polls;
      bit [31:0] bystander[8];
      for (int b = 0; b < 8; b++)
        bystander[b] = add_key(b, 250, 4);
      for (int offset = -8; offset < 28; offset++) begin
        bit [31:0] key;
        bit [51:0] first;
        longint launch;
        int id;
        int bank;
        ahb_result_t result;
        bank = (offset + 8) % 8;
        key = add_key(bank, 60 + offset + 8, 8);
        first = host[key[31:8]].ctx.base[63:12];

        // Page 3 cached, pages 1 and 2 missed and held
        push_good(0, key, 3, 5'd0);
        drain();
        fetch_release[{key, first + 52'd1}] = now + 100000;
        fetch_release[{key, first + 52'd2}] = now + 100000;
        push_good(0, key, 1, 5'd1);
        push_good(1, key, 2, 5'd2);
        for (int i = 0; i < 6; i++)
          push_good(1 + i % 2, key, 2, 5'(10 + i));
        for (int n = 0; n < 40; n++)
          push_good(2, bystander[n % 8], n % 4, 5'(24 + n % 4));
        cycles(40);

        // Command, with lookups and the held fill placed around it
        @(posedge fabric_clock);
        launch = now;
        dereg_begin(key[31:8]);
        id = ahb_push(1, REG_DEREG, key);
        push_good(0, key, 0, 5'd3, launch + 12 + offset);
        push_good(1, key, 1, 5'd4, launch + 12 + offset);
        push_good(2, key, 3, 5'd5, launch + 12 + offset);
        fetch_release[{key, first + 52'd2}] = launch + 12 + offset;
        ahb_wait(id, result);
        if (result.error)
          fail("DEREG write got an ERROR response");
        polls = 0;
        forever begin
          reg_read(REG_STATUS, status);
          if (!status[1])
            break;
          polls++;
          if (polls > 200) begin
            fail("STATUS.DEREG_BUSY never fell");
            break;
          end
        end
        dereg_end();

        // Admitted after the command completed: every page and variant faults
        push_good(0, key, 0, 5'd6);
        push_good(1, key ^ 32'h3, 2, 5'd7);
        push_good(2, key, 3, 5'd8);
        push_good(2, key, 5, 5'd8);
        cycles(30);
        fetch_release[{key, first + 52'd1}] = now;
        drain();
        if (offset == -8)
          note($sformatf("deregistration took %0d STATUS polls", polls));
      end

      // A register cancelled before its miss went out still sends the miss, and its lookup gets KEY_INVALID
      begin
        bit [31:0] key;
        bit [51:0] page;
        int polls;
        key = add_key(4, 110, 4);
        page = host[key[31:8]].ctx.base[63:12] + 52'd1;
        miss_ready_pct = 0;
        push_good(1, key, 1, 5'd9);
        cycles(20);
        deregister(key[31:8], polls);
        miss_ready_pct = 100;
        drain();
        if (!page_misses.exists({key, page}) || page_misses[{key, page}] != 1)
          fail("the miss of a register cancelled before it was sent did not go out exactly once");
      end

      // A key with many translations in each bank: the bank admits nothing for the sweep, which takes 256
      // cycles and one more for each entry it clears. Lookups of another key wait in the bank meanwhile, on
      // the placement lane alone. The key is then registered again with new frames, and none of its old
      // translations may answer. A second sweep, of a key with nothing cached, holds lookups on the atomic
      // lane alone.
      note("deregistration sweeps with lookups waiting, and the key registered again");
      for (int bank = 0; bank < 8; bank++) begin
        bit [31:0] key;
        bit [31:0] other;
        context_t registered;
        key = add_key(bank, 120, SWEPT_PAGES);
        other = add_key(bank, 121, 4);
        registered = host[key[31:8]].ctx;
        for (int p = 0; p < SWEPT_PAGES; p++)
          push_good(p % 3, key, p, 5'(p % 24));
        drain();
        sweep_with_waiters(key, other, 1, SWEPT_PAGES);

        host_register(key[31:8], registered);
        push_good(0, key, 0, 5'd28);
        drain();
        for (int p = 1; p < SWEPT_PAGES; p += 9)
          push_good(p % 3, key, p, 5'(28 + p % 4));
        drain();

        sweep_with_waiters(add_key(bank, 122, 4), other, 2, 0);
      end

      // An index with bits [23:18] set sends nothing and completes at once
      reg_write(REG_DEREG, 32'hFC00_0011);
      expect_read(REG_STATUS, 32'h1, "STATUS after a deregistration of an out-of-range index");
      expect_read(REG_DEREG, 32'hFC00_0011, "DEREG");
      check_counters();
    endtask

    // Registers and error responses
    static task registers_test();
      bit [31:0] data;
      bit [31:0] values[32];
      bit [31:0] key;
      int ids[$];
      ahb_result_t result;
      bit [11:0] unmapped[8] = '{12'h00C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};

      expect_read(REG_ID, KVF_ID_VALUE, "ID");
      expect_read(REG_STATUS, 32'h1, "STATUS");
      expect_read(REG_DEREG, 32'h0, "DEREG after reset");
      check_counters();
      for (int q = 0; q < 32; q++)
        expect_read(REG_PD_BASE + 12'(4 * q), 32'h0, $sformatf("PD[%0d] after reset", q));

      // Domains: the low 12 bits are kept
      for (int q = 0; q < 32; q++) begin
        values[q] = $urandom;
        set_pd(q, values[q][11:0]);
      end
      for (int q = 0; q < 32; q++)
        expect_read(REG_PD_BASE + 12'(4 * q), {20'h0, values[q][11:0]}, $sformatf("PD[%0d]", q));

      // Back-to-back transfers, a burst, idle and unselected cycles
      ids.delete();
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h10, 32'h0000_0ABC, 2, 2'b10, 1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h10, 0, 2, 2'b10, 1));
      ids.push_back(ahb_push(0, REG_ID, 0, 2, 2'b10, 1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h14, 32'hFFFF_F123, 2, 2'b10, 1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h14, 0, 2, 2'b10, 1));
      ids.push_back(ahb_push(0, 12'h00C, 0, 2, 2'b10, 1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h10, 0, 2, 2'b10, 1));
      foreach (ids[i])
        ahb_wait(ids[i], result);
      pd_table[4] = 12'hABC;
      pd_table[5] = 12'h123;
      if (ahb_results[ids[1]].rdata != 32'hABC || ahb_results[ids[2]].rdata != KVF_ID_VALUE ||
          ahb_results[ids[4]].rdata != 32'h123 || ahb_results[ids[6]].rdata != 32'hABC)
        fail("back-to-back transfers read wrong data");
      if (ahb_results[ids[0]].error || ahb_results[ids[1]].error || ahb_results[ids[2]].error ||
          !ahb_results[ids[5]].error || ahb_results[ids[6]].error)
        fail("back-to-back transfers got wrong responses");
      ids.delete();
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h20, 32'h111, 2, 2'b10, 0, 1, 3'd1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h24, 32'h999, 2, 2'b01, 1, 1, 3'd1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h24, 32'h222, 2, 2'b11, 1, 1, 3'd1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h28, 32'h333, 2, 2'b11, 1, 1, 3'd1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h20, 0, 2, 2'b10, 1, 1, 3'd1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h24, 0, 2, 2'b11, 1, 1, 3'd1));
      ids.push_back(ahb_push(0, REG_PD_BASE + 12'h28, 0, 2, 2'b11, 1, 1, 3'd1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h2C, 32'h444, 2, 2'b00, 1, 1));
      ids.push_back(ahb_push(1, REG_PD_BASE + 12'h2C, 32'h555, 2, 2'b10, 1, 0));
      foreach (ids[i])
        ahb_wait(ids[i], result);
      pd_table[8] = 12'h111;
      pd_table[9] = 12'h222;
      pd_table[10] = 12'h333;
      if (ahb_results[ids[4]].rdata != 32'h111 || ahb_results[ids[5]].rdata != 32'h222 ||
          ahb_results[ids[6]].rdata != 32'h333)
        fail("burst read back wrong data");
      expect_read(REG_PD_BASE + 12'h2C, {20'h0, values[11][11:0]}, "PD[11] after idle and unselected writes");

      // Pairs of back-to-back reads over four sweeps of the phase between the clocks. Where the first
      // read's acknowledge falls an edge late, the second waits longer for it.
      note("back-to-back reads across the phase of the clocks");
      for (int pair = 0; pair < 40; pair++) begin
        ids.delete();
        ids.push_back(ahb_push(0, REG_ID));
        ids.push_back(ahb_push(0, REG_PD_BASE + 12'h14, 0, 2, 2'b10, 1));
        foreach (ids[i])
          ahb_wait(ids[i], result);
        if (ahb_results[ids[0]].error || ahb_results[ids[0]].rdata != KVF_ID_VALUE ||
            ahb_results[ids[1]].error || ahb_results[ids[1]].rdata != 32'h123)
          fail($sformatf("back-to-back reads %0d: ID %08h error %0d, PD[5] %08h error %0d", pair,
                         ahb_results[ids[0]].rdata, ahb_results[ids[0]].error, ahb_results[ids[1]].rdata,
                         ahb_results[ids[1]].error));
      end

      // Errors leave every register as it was
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          expect_error(0, REG_ID, 0, 3'(size));
          expect_error(1, REG_PD_BASE + 12'h30, 32'h0000_0FFF, 3'(size));
        end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(0, REG_PD_BASE + 12'h30 + 12'(offset));
        expect_error(1, REG_PD_BASE + 12'h30 + 12'(offset), 32'h0000_0FFF);
      end
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i]);
        expect_error(1, unmapped[i], 32'h5);
      end
      expect_error(1, REG_ID, 32'h0);
      expect_error(1, REG_STATUS, 32'h0);
      expect_error(1, REG_OK_COUNT, 32'h0);
      expect_error(1, REG_FAULT_COUNT, 32'h0);
      expect_error(1, REG_MISS_COUNT, 32'h0);
      expect_error(1, REG_FILL_COUNT, 32'h0);
      expect_read(REG_PD_BASE + 12'h30, {20'h0, values[12][11:0]}, "PD[12] after failed writes");
      expect_read(REG_ID, KVF_ID_VALUE, "ID after failed writes");

      // A deregistration: busy while it runs, a second command refused, the key read back
      key = add_key(3, 77, 4);
      push_good(0, key, 1, 5'd0);
      drain();
      dereg_begin(key[31:8]);
      reg_write(REG_DEREG, key);
      reg_read(REG_STATUS, data);
      if (data != 32'h3)
        fail($sformatf("STATUS read %08h while a deregistration runs, expected 00000003", data));
      expect_error(1, REG_DEREG, 32'h0000_1234);
      expect_read(REG_DEREG, key, "DEREG while busy");
      for (int polls = 0; polls < 200; polls++) begin
        reg_read(REG_STATUS, data);
        if (!data[1])
          break;
      end
      if (data[1])
        fail("STATUS.DEREG_BUSY never fell");
      dereg_end();
      expect_read(REG_DEREG, key, "DEREG");
      push_good(1, key, 1, 5'd1);
      drain();

      // Counters and domain writes against traffic with hits, faults and misses
      for (int q = 0; q < 32; q++)
        set_pd(q, 12'h0);
      begin
        bit [31:0] keys[6];
        for (int k = 0; k < 6; k++)
          keys[k] = add_key(k, 90 + k, 4, 0, k == 5, (k == 2) ? 12'h5A5 : 12'h0);
        for (int n = 0; n < 200; n++)
          for (int c = 0; c < 3; c++)
            push_random(c, keys[$urandom_range(5)], 4, 5'(c * 8 + n % 8), now + n);
        cycles(60);
        check_counters();
        set_pd(3, 12'h5A5);
        set_pd(12, 12'h5A5);
        check_counters();
        cycles(40);
        set_pd(3, 12'h0);
        spurious_fill_tag = -2;
        check_counters();
        drain();
      end
      check_counters();
    endtask

    // Two and three clients on one queue in one cycle
    static task shared_test();
      bit [31:0] keys[8];
      for (int b = 0; b < 8; b++)
        keys[b] = add_key(b, 120 + b, 16);
      for (int b = 0; b < 8; b++)
        push_good(b % 3, keys[b], 0, 5'd31);
      drain();

      strict_order = 1;
      for (int burst = 0; burst < 90; burst++) begin
        bit [4:0] queue;
        int pattern;
        longint at;
        queue = 5'(burst % 3 + 9);
        pattern = burst % 4;
        while (queue_order[queue].size() > 5 || pending_total() > 0 || holding[0] || holding[1] || holding[2])
          @(posedge core_clock);
        at = now + 2;
        for (int c = 0; c < 3; c++)
          if (pattern == 3 || c != pattern)
            push_good(c, keys[$urandom_range(7)], ($urandom_range(3) == 0) ? $urandom_range(15) : 0, queue, at);
        cycles(12);
      end
      drain();

      // A full window holds the client's later lookups of other queues behind it
      note("one client's lookups behind a full window");
      begin
        bit [31:0] key;
        bit [51:0] page;
        int unsigned blocked_start;
        int unsigned behind_start;
        key = add_key(3, 130, 4);
        page = host[key[31:8]].ctx.base[63:12] + 52'd1;
        fetch_release[{key, page}] = now + 150;
        for (int i = 0; i < 8; i++)
          push_good(0, key, 1, 5'd4);
        push_good(0, keys[1], 0, 5'd4);
        for (int i = 0; i < 4; i++)
          push_good(0, keys[2], 0, 5'd5);
        blocked_start = queue_responses[4];
        behind_start = queue_responses[5];
        while (client_outstanding(0, 4) + client_outstanding(0, 5) + pending[0].size() > 0 || holding[0]) begin
          @(posedge core_clock);
          if (queue_responses[5] != behind_start && queue_responses[4] == blocked_start)
            fail("a lookup behind a full window of its client was answered before that window moved");
          if (now > fetch_release[{key, page}] + 2000) begin
            fail("lookups behind a full window never finished");
            break;
          end
        end
      end

      // A response goes out on X_rsp_valid without waiting for X_rsp_ready
      note("responses offered while rsp_ready is low");
      for (int c = 0; c < 3; c++) begin
        longint start;
        rsp_ready_pct[c] = 0;
        cycles(3);
        rsp_offered[c] = 0;
        for (int i = 0; i < 3; i++)
          push_good(c, keys[(c + 3 * i) % 8], 0, 5'(12 + c));
        start = now;
        while (!rsp_offered[c] && now - start < 200)
          @(posedge core_clock);
        if (!rsp_offered[c])
          fail($sformatf("%s_rsp_valid stayed low for 200 cycles after three hits while rsp_ready was low",
                         client_name[c]));
        rsp_ready_pct[c] = 100;
        drain();
      end

      // Under back-pressure the order across clients is not observable at the pins
      strict_order = 0;
      rsp_ready_pct[0] = 60;
      rsp_ready_pct[1] = 80;
      rsp_ready_pct[2] = 40;
      for (int n = 0; n < 300; n++)
        for (int c = 0; c < 3; c++)
          push_good(c, keys[$urandom_range(7)], $urandom_range(15), 5'(9 + $urandom_range(1)));
      drain();
      rsp_ready_pct[0] = 100;
      rsp_ready_pct[1] = 100;
      rsp_ready_pct[2] = 100;
      check_counters();
    endtask

    // Random traffic to a set of keys, for the reset tests
    static task background(bit [31:0] keys[$], int count, int gap);
      for (int n = 0; n < count; n++) begin
        int c;
        c = $urandom_range(2);
        push_good(c, keys[$urandom_range(keys.size() - 1)], $urandom_range(7), 5'(4 * c + $urandom_range(3)),
                  now + n * gap / 3);
      end
    endtask

    // Each reset alone, both together, at the minimum length and in mid-traffic
    static task resets_test();
      bit [31:0] keys[$];
      bit [31:0] data;
      bit error;
      int id;
      ahb_result_t result;
      int misses_before;
      bit [31:0] probe;
      bit [51:0] probe_page;

      for (int b = 0; b < 8; b++)
        keys.push_back(add_key(b, 140 + b, 8));
      probe = keys[2];
      probe_page = host[probe[31:8]].ctx.base[63:12] + 52'd1;
      push_good(0, probe, 1, 5'd0);
      drain();

      // Core reset alone, with misses and fills outstanding, at the minimum length
      note("core reset in mid-traffic");
      fetch_latency_min = 20;
      fetch_latency_max = 120;
      background(keys, 300, 1);
      cycles(60 + $urandom_range(20));
      core_reset();
      misses_before = page_misses.exists({probe, probe_page}) ? page_misses[{probe, probe_page}] : 0;
      push_good(1, probe, 1, 5'd20);
      wait_ready();
      drain();
      if ((page_misses.exists({probe, probe_page}) ? page_misses[{probe, probe_page}] : 0) < misses_before + 1)
        fail("the first lookup after core reset of a page cached before it did not miss");
      check_counters();

      // Core reset held long: register accesses inside it fail
      note("register access during core reset");
      core_pin = 0;
      cycles(12);
      expect_error(0, REG_ID);
      expect_error(1, REG_PD_BASE, 32'h5);
      #(0.13);
      core_pin = 1;
      reg_access(0, REG_STATUS, 0, error, data);
      if (!error && data[0])
        fail("STATUS.READY set during the cache clear");
      fabric_cycles(10);
      expect_read(REG_STATUS, 32'h0, "STATUS during the cache clear");
      wait_ready();
      expect_read(REG_STATUS, 32'h1, "STATUS after the cache clear");
      expect_read(REG_PD_BASE, 32'h0, "PD[0] after core reset");
      expect_read(REG_DEREG, 32'h0, "DEREG after core reset");

      // An access in the first fabric cycle after core reset ends, and lookups waiting at the pins
      note("accesses in the first cycle after core reset");
      background(keys, 90, 1);
      cycles(30);
      core_pin = 0;
      hold_low(16, 8);
      @(posedge fabric_clock);
      #(0.1);
      id = ahb_push(0, REG_ID);
      @(negedge fabric_clock);
      #(0.1);
      core_pin = 1;
      ahb_wait(id, result);
      if (!result.error && result.rdata != KVF_ID_VALUE)
        fail($sformatf("ID read %08h just after core reset", result.rdata));
      push_good(2, probe, 1, 5'd9);
      wait_ready();
      if (admitted_count == 0)
        fail("no lookup taken in the first cycle of X_req_ready after core reset, with lookups waiting");
      drain();
      check_counters();

      // Fabric reset alone, with a write in flight and core traffic running; it clears no register
      note("fabric reset in mid-traffic");
      set_pd(1, 12'h1A5);
      reg_write(REG_DEREG, 32'hFC00_0123);
      background(keys, 300, 1);
      cycles(20);
      pd_begin(30, 12'hABC);
      @(posedge fabric_clock);
      id = ahb_push(1, REG_PD_BASE + 12'(4 * 30), 32'hABC);
      fabric_cycles(3);
      fabric_pin = 0;
      id = ahb_push(0, REG_ID);
      hold_low(16, 8);
      fabric_pin = 1;
      ahb_wait(id, result);
      if (result.error || result.rdata != KVF_ID_VALUE)
        fail($sformatf("ID access in the first cycle after fabric reset: error %0d data %08h", result.error,
                       result.rdata));
      reg_read(REG_PD_BASE + 12'(4 * 30), data);
      if (data != 32'hABC && data != 32'h0)
        fail($sformatf("PD[30] read %08h after a write cut by fabric reset", data));
      pd_end(30, data == 32'hABC);
      expect_read(REG_PD_BASE + 12'h4, 32'h1A5, "PD[1] after fabric reset");
      expect_read(REG_DEREG, 32'hFC00_0123, "DEREG after fabric reset");
      drain();
      check_counters();

      // Both resets together at the minimum length, in mid-traffic
      note("both resets together");
      background(keys, 300, 1);
      cycles(50);
      @(negedge fabric_clock);
      id = ahb_push(0, REG_STATUS);
      cycles(2);
      core_pin = 0;
      fabric_pin = 0;
      id = ahb_push(0, REG_ID);
      hold_low(16, 8);
      core_pin = 1;
      fabric_pin = 1;
      ahb_wait(id, result);
      if (!result.error && result.rdata != KVF_ID_VALUE)
        fail($sformatf("ID read %08h just after both resets", result.rdata));
      wait_ready();
      drain();
      expect_read(REG_STATUS, 32'h1, "STATUS after both resets");
      check_counters();

      // Core reset during a deregistration sweep and during the cache clear
      note("core reset during a deregistration and during the clear");
      begin
        bit [31:0] key;
        key = add_key(5, 160, 8);
        for (int p = 0; p < 8; p++)
          push_good(p % 3, key, p, 5'(p));
        drain();
        dereg_begin(key[31:8]);
        reg_write(REG_DEREG, key);
        cycles(20);
        core_reset();
        dereg_end();
        cycles(100);
        core_reset(20, 10);
        wait_ready();
        for (int p = 0; p < 8; p++)
          push_good(p % 3, key, p, 5'(p));
        background(keys, 60, 2);
        drain();
        expect_read(REG_STATUS, 32'h1, "STATUS after core reset cut a deregistration");
      end

      // Both resets, one after the other in either order, and a deregistration during the clear
      note("both resets in either order");
      for (int order = 0; order < 2; order++) begin
        background(keys, 120, 1);
        cycles(40);
        set_reset(order, 0);
        cycles(5);
        set_reset(1 - order, 0);
        hold_low(16, 8);
        set_reset(order, 1);
        cycles(7);
        // Keep the release off the edge, where it would race the synchroniser's flops in the simulator
        #(0.1);
        set_reset(1 - order, 1);
        fabric_cycles(10);
        begin
          int polls;
          deregister(keys[order][31:8], polls);
          if (ready_seen[0])
            note("the deregistration finished after the cache clear");
        end
        wait_ready();
        background(keys, 60, 1);
        drain();
        check_counters();
      end

      // Core reset at the minimum length at several phases against the fabric clock
      note("core resets at several phases");
      for (int i = 0; i < 4; i++) begin
        background(keys, 40, 1);
        cycles(25 + i);
        #(0.1 * i);
        core_reset();
        wait_ready();
        drain();
      end
      check_counters();

      core_fall_sweep(keys);

      // In test mode the reset pins act past their synchronisers; the clock gates are held open too, so the
      // block is left idle until test mode ends after the release
      note("both resets in test mode");
      test_pin = 1;
      cycles(2);
      core_pin = 0;
      fabric_pin = 0;
      hold_low(16, 8);
      core_pin = 1;
      fabric_pin = 1;
      cycles(8);
      test_pin = 0;
      wait_ready();
      background(keys, 60, 1);
      drain();
      expect_read(REG_STATUS, 32'h1, "STATUS after both resets in test mode");
      check_counters();

      test_mode_fills(keys);
    endtask

    // Twelve core resets falling across a core cycle, from 5 ps after an edge to 5 ps before the next, each
    // with lookups waiting on every link and misses and fills flowing. The ready outputs are judged at every
    // edge from the fall in the bench's monitor; this adds up what each reset saw.
    static task core_fall_sweep(bit [31:0] keys[$]);
      bit [31:0] cold[$];
      realtime period;
      realtime edge_time;
      int full_offers;
      int latency_min;
      int latency_max;

      note("core reset falling across a core cycle, in traffic");
      for (int b = 0; b < 8; b++)
        cold.push_back(add_key(b, 200 + b, 64));
      latency_min = fetch_latency_min;
      latency_max = fetch_latency_max;
      fetch_latency_min = 2;
      fetch_latency_max = 12;
      @(posedge core_clock);
      edge_time = $realtime;
      @(posedge core_clock);
      period = $realtime - edge_time;
      full_offers = 0;

      for (int i = 0; i < 12; i++) begin
        realtime phase;
        int waited;

        // Mostly hits, on eight queues a client, and one lookup in 128 to a cold page, so that the links keep
        // taking lookups while misses go out and fills come back. More misses would fill the queues' windows
        // and hold the links up.
        for (int c = 0; c < 3; c++)
          while (pending[c].size() < 300)
            if ($urandom_range(127) == 0)
              push_good(c, cold[$urandom_range(7)], $urandom_range(63), 5'(8 * c + $urandom_range(7)));
            else
              push_good(c, keys[$urandom_range(keys.size() - 1)], $urandom_range(7), 5'(8 * c + $urandom_range(7)));
        cycles(120 + $urandom_range(20));
        case (i % 4)
          0: phase = 0.005;
          1: phase = period - 0.005;
          default: phase = 0.001 * $urandom_range(int'(period * 1000) - 5, 5);
        endcase

        // The fall at that phase of the first cycle in which every link offers a lookup and is ready and a fill
        // is offered, or of the 400th cycle
        waited = 0;
        do begin
          @(posedge core_clock);
          #(phase);
          waited++;
        end while ((offer_pins != 4'hF || ready_pins != 3'b111) && waited < 400);
        fall_ready_edges = 0;
        fall_fill_edges = 0;
        fall_transfers = 0;
        core_reset(16 + 8 * (i % 3), 8);
        note({$sformatf("core reset %0d fell %0.0f ps into a cycle, lookups waiting on %0d links (%0d ready), ", i,
                        phase * 1000, fall_links, fall_ready_links),
              $sformatf("%s: X_req_ready high at %0d link-edges after the fall, fill_ready at %0d, %0d transfers",
                        fall_fill ? string'("a fill on offer") : string'("no fill on offer"), fall_ready_edges,
                        fall_fill_edges, fall_transfers)});
        if (fall_links == 3 && fall_ready_links == 3 && fall_fill)
          full_offers++;
        wait_ready();
      end
      note($sformatf("%0d of 12 core resets fell with every link ready and offering a lookup and a fill on offer",
                     full_offers));
      if (full_offers == 0)
        fail("no core reset of the sweep fell with every link ready and offering a lookup and a fill on offer");
      fetch_latency_min = latency_min;
      fetch_latency_max = latency_max;
      drain();
      check_counters();
    endtask

    // In test mode the clock gates are held enabled, so a merge register goes on copying the fill pins
    // after its own fill has been taken (Ashford-KVF interface, section Clocks, resets and test). For each
    // register number in turn, every bank parks misses in the registers below it and then one in it, the
    // bank's last lookup. In test mode each of those fills is followed on the idle pins by another frame,
    // which its lookup must carry. A core reset then drops the misses still held.
    static task test_mode_fills(bit [31:0] busy_keys[$]);
      bit [31:0] keys[8];
      bit [51:0] first[8];
      int regs;

      note("fills in test mode, each merge register in turn");
      for (int b = 0; b < 8; b++) begin
        keys[b] = add_key(b, 30 + b, 40);
        first[b] = host[keys[b][31:8]].ctx.base[63:12];
      end
      fetch_latency_min = 2;
      fetch_latency_max = 6;
      test_mode_checked = 0;
      regs = 24;
      for (int r = 0; r < regs; r++) begin
        int ids[8];
        bit [35:0] frames[8];
        longint start;
        bit missing;

        // Misses held in registers 0 to r - 1 of every bank, then one in register r. The held lookups never
        // release, so they go eight to a queue, away from queues 16 to 23.
        miss_tag_of.delete();
        for (int p = 0; p <= r; p++)
          for (int b = 0; b < 8; b++)
            fetch_release[{keys[b], first[b] + 52'(p)}] = now + 64'd1_000_000_000;
        for (int p = 0; p < r; p++)
          for (int b = 0; b < 8; b++)
            push_good((b + 1) % 3, keys[b], p, 5'((p < 16) ? p : p + 8));
        start = now;
        while (miss_tag_of.size() < 8 * r && now - start < 400)
          @(posedge core_clock);
        for (int b = 0; b < 8; b++)
          push_good(b % 3, keys[b], r, 5'(16 + b));
        start = now;
        while (miss_tag_of.size() < 8 * (r + 1) && now - start < 100)
          @(posedge core_clock);

        // A bank with no register left keeps the lookup on its retry list and sends no miss
        missing = 0;
        for (int b = 0; b < 8; b++)
          if (!miss_tag_of.exists({keys[b], first[b] + 52'(r)}))
            missing = 1;
        if (missing) begin
          regs = r;
          note($sformatf("no miss from register %0d: %0d merge registers in each bank, %0d fills checked in test mode",
                         r, r, test_mode_checked));
        end else begin
          for (int b = 0; b < 8; b++) begin
            bit [7:0] tag;
            tag = miss_tag_of[{keys[b], first[b] + 52'(r)}];
            if (tag[4:0] != 5'(r))
              note($sformatf("bank %0d: the last miss went to register %0d, not %0d", b, tag[4:0], r));
            ids[b] = -1;
            foreach (entries[id])
              if (entries[id].lookup.key == keys[b] && entries[id].lookup.queue == 5'(16 + b))
                ids[b] = id;
            frames[b] = ~frame_of(keys[b][31:8], first[b] + 52'(r));
            if (ids[b] < 0)
              fail($sformatf("bank %0d: lookup of page %0d not admitted", b, r));
            else begin
              entry_t entry;
              entry = entries[ids[b]];
              entry.choices = 1;
              entry.allowed[0].fault = FAULT_NONE;
              entry.allowed[0].pa = {frames[b], entry.lookup.va[11:0]};
              entries[ids[b]] = entry;
            end
          end

          // One fill at a time, each followed by the other frame until its response
          test_pin = 1;
          cycles(4);
          for (int b = 0; b < 8; b++) begin
            frame_after[{keys[b], first[b] + 52'(r)}] = frames[b];
            fetch_release[{keys[b], first[b] + 52'(r)}] = now;
            start = now;
            while (client_outstanding(b % 3, 16 + b) > 0 && now - start < 400)
              @(posedge core_clock);
            if (client_outstanding(b % 3, 16 + b) > 0)
              fail($sformatf("bank %0d register %0d: no response 400 cycles after its fill in test mode", b, r));
            else
              test_mode_checked++;
            frame_after.delete();
          end
          note($sformatf("register %0d of each bank: fills in test mode done", r));
          cycles(4);
          test_pin = 0;
        end
        cycles(4);
        core_reset();
        wait_ready();
      end
      fetch_release.delete();
      fetch_latency_min = 4;
      fetch_latency_max = 40;
      background(busy_keys, 60, 1);
      drain();
      check_counters();
    endtask

    // Fabric reset released before_ps before a fabric_clk edge, with a read of ID or a write of PD[29] queued
    // for the bound. A bridge in reset answers OKAY with undefined read data (Ashford-KVF interface, section
    // Fabric reset), so PD[29] is read first to keep a lost ID read from showing ID by chance.
    static task fabric_release_at_bound(bit [31:0] keys[$], int before_ps, int late, bit read);
      bit [11:0] value;
      int id;
      ahb_result_t result;
      int late_before;
      string how;
      realtime edge_time;

      background(keys, 10, 2);
      value = 12'($urandom);
      if (read)
        pd29_check("PD[29] before a fabric reset");

      fabric_pin = 0;
      if (read)
        id = ahb_push(0, REG_ID);
      else begin
        pd_begin(29, value);
        id = ahb_push(1, REG_PD_BASE + 12'(4 * 29), {20'h0, value});
      end
      hold_low(16, 8);
      @(posedge fabric_clock);
      edge_time = $realtime;
      @(posedge fabric_clock);
      late_next[1] = late;
      late_before = late_taken[1];
      #($realtime - edge_time - 0.001 * before_ps);
      fabric_pin = 1;

      ahb_wait(id, result);
      how = (late_taken[1] != late_before) ? ", taken an edge late" : "";
      if (!read)
        pd_end(29, !result.error);
      if (result.error || (read && result.rdata != KVF_ID_VALUE))
        fail($sformatf("%s at the bound after a release %0d ps before an edge%s: error %0d data %08h",
                       read ? string'("ID read") : string'("write of PD[29]"), before_ps, how, result.error,
                       result.rdata));
      if (!read)
        pd29_check($sformatf("PD[29] after a write at the bound, release %0d ps before an edge%s", before_ps, how));
    endtask

    // PD[29] against the model, which then takes the value read, so that one lost write fails once
    static task pd29_check(string name);
      bit [31:0] data;
      reg_read(REG_PD_BASE + 12'(4 * 29), data);
      if (data != {20'h0, pd_table[29]}) begin
        fail($sformatf("%s read %08h, expected %08h", name, data, {20'h0, pd_table[29]}));
        pd_table[29] = data[11:0];
      end
    endtask

    // Resets in every cycle of a register access crossing the clocks
    static task reset_transfer_test();
      bit [31:0] keys[$];
      bit [31:0] data;
      int id;
      int check_id;
      ahb_result_t result;
      bit [11:0] value;
      realtime edge_time;
      realtime fabric_period;

      for (int b = 0; b < 8; b++)
        keys.push_back(add_key(b, 170 + b, 8));

      // The fall comes 5 ps after an edge, 5 ps before the next one, or in between, in each cycle of a write
      // and of a read, and on the idle bus after them
      note("fabric reset in each cycle of a write and of a read, falling across a fabric cycle");
      @(posedge fabric_clock);
      edge_time = $realtime;
      @(posedge fabric_clock);
      fabric_period = $realtime - edge_time;
      for (int step = 0; step < 44; step++) begin
        int offset;
        bit write;
        realtime phase;
        offset = step % 22;
        write = step < 22;
        case ((offset + step / 22) % 3)
          0: phase = 0.005;
          1: phase = fabric_period - 0.005;
          default: phase = 0.001 * $urandom_range(int'(fabric_period * 1000) - 5, 5);
        endcase
        background(keys, 30, 2);
        value = 12'($urandom);
        if (write)
          pd_begin(30, value);
        @(posedge fabric_clock);
        id = write ? ahb_push(1, REG_PD_BASE + 12'(4 * 30), {20'h0, value}) : ahb_push(0, REG_ID);
        fabric_cycles(offset);
        #(phase);
        fabric_pin = 0;
        check_id = ahb_push(offset % 2 ? 0 : 1, offset % 2 ? REG_ID : REG_PD_BASE + 12'(4 * 29), 32'(offset));
        hold_low(16, 8);
        fabric_pin = 1;
        ahb_wait(check_id, result);
        if (result.error || (offset % 2 && result.rdata != KVF_ID_VALUE))
          fail($sformatf("access in the first cycle after a fabric reset at offset %0d: error %0d data %08h",
                         offset, result.error, result.rdata));
        if (offset % 2 == 0)
          pd_table[29] = 12'(offset);
        if (write) begin
          reg_read(REG_PD_BASE + 12'(4 * 30), data);
          if (data != {20'h0, value} && data != {20'h0, pd_table[30]})
            fail($sformatf("PD[30] read %08h after a write cut at offset %0d", data, offset));
          pd_end(30, data == {20'h0, value});
        end
        expect_read(REG_PD_BASE + 12'(4 * 29), {20'h0, pd_table[29]}, "PD[29]");
      end
      drain();

      // The pin rises 10 ps to 1.21 ns before an edge in steps of 50 ps, with the late case drawn. Then it
      // rises 5 ps to 95 ps before an edge, inside the window, each offset once late and once on time. Last
      // come 24 releases at random offsets, half of them drawn inside the window, with the late case drawn.
      // The access at the bound must be served every time.
      note("fabric reset released across a fabric cycle, first access at the bound");
      for (int step = 0; step < 25; step++)
        fabric_release_at_bound(keys, 10 + 50 * step, LATE_DRAWN, step % 2);
      for (int offset = 0; offset < 10; offset++)
        for (int late = LATE_ALWAYS; late >= LATE_NEVER; late--)
          fabric_release_at_bound(keys, 5 + 10 * offset, late, offset % 2);
      for (int step = 0; step < 24; step++)
        fabric_release_at_bound(keys, $urandom_range(1) ? $urandom_range(95, 5) : $urandom_range(1240, 5), LATE_DRAWN,
                                step % 2);
      note($sformatf("fabric resets: %0d releases in the late window, %0d taken an edge late",
                     late_in_window[1], late_taken[1]));
      drain();

      // Core reset released 5 ps to 75 ps before a core edge, late and on time in turn. An ID read whose
      // address phase comes at the eighth fabric_clk edge after the rise must be served normally
      // (Ashford-KVF interface, section Core reset).
      note("core reset released in the late window, a read at the eighth fabric edge");
      for (int step = 0; step < 16; step++) begin
        realtime edge_time;
        background(keys, 10, 2);
        core_pin = 0;
        hold_low(16, 8);
        @(posedge core_clock);
        edge_time = $realtime;
        @(posedge core_clock);
        late_next[0] = (step % 2) ? LATE_NEVER : LATE_ALWAYS;
        #($realtime - edge_time - 0.005 - 0.01 * (step / 2));
        core_pin = 1;
        fabric_cycles(6);
        #(0.1);
        id = ahb_push(0, REG_ID);
        ahb_wait(id, result);
        if (result.reset_free || result.reset_error)
          fail($sformatf("ID read after a core release %0d ps before an edge came before the eighth fabric edge",
                         5 + 10 * (step / 2)));
        else if (result.error || result.rdata != KVF_ID_VALUE)
          fail($sformatf("ID read at the eighth fabric edge after a core release %0d ps before an edge%s: %s",
                         5 + 10 * (step / 2), (step % 2) ? "" : ", taken an edge late",
                         result.error ? "ERROR" : $sformatf("data %08h", result.rdata)));
        wait_ready();
        drain();
      end
      note($sformatf("core resets: %0d releases in the late window, %0d taken an edge late", late_in_window[0],
                     late_taken[0]));

      note("core reset in each cycle of a read and of a write");
      for (int offset = 0; offset < 28; offset++) begin
        background(keys, 20, 2);
        @(posedge fabric_clock);
        if (offset % 2)
          id = ahb_push(0, REG_ID);
        else begin
          pd_begin(28, 12'(offset + 1));
          id = ahb_push(1, REG_PD_BASE + 12'(4 * 28), 32'(offset + 1));
        end
        cycles(offset);
        #(0.05 + 0.02 * $urandom_range(15));
        core_reset();
        ahb_wait(id, result);
        if (offset % 2 && !result.error && result.rdata != KVF_ID_VALUE)
          fail($sformatf("ID read %08h with a core reset at offset %0d", result.rdata, offset));
        pd_end(28, 0);
        cycles(20);
        reg_read(REG_PD_BASE + 12'(4 * 28), data);
        if (data != 32'h0 && !(offset % 2 == 0 && !result.error && data == 32'(offset + 1)))
          fail($sformatf("PD[28] read %08h after a core reset at offset %0d of its write", data, offset));
        pd_table[28] = data[11:0];
      end
      wait_ready();
      drain();

      // The second of two back-to-back reads waits for the first one's acknowledge to fall; a core reset at
      // each half cycle around that wait
      note("core reset in each half cycle of back-to-back reads");
      for (int offset = 0; offset < 32; offset++) begin
        background(keys, 10, 2);
        @(posedge fabric_clock);
        id = ahb_push(0, REG_ID);
        check_id = ahb_push(0, REG_ID, 0, 2, 2'b10, 1);
        fabric_cycles(offset / 2);
        #(0.1 + 0.6 * (offset % 2));
        core_reset();
        ahb_wait(id, result);
        if (!result.error && result.rdata != KVF_ID_VALUE)
          fail($sformatf("ID read %08h with a core reset at half cycle %0d", result.rdata, offset));
        ahb_wait(check_id, result);
        if (!result.error && result.rdata != KVF_ID_VALUE)
          fail($sformatf("second ID read %08h with a core reset at half cycle %0d", result.rdata, offset));
        wait_ready();
        drain();
      end

      note("both resets in each cycle of a write");
      for (int offset = 0; offset < 20; offset++) begin
        background(keys, 20, 2);
        @(posedge fabric_clock);
        pd_begin(27, 12'(offset + 1));
        id = ahb_push(1, REG_PD_BASE + 12'(4 * 27), 32'(offset + 1));
        fabric_cycles(offset);
        #(0.1 + 0.02 * $urandom_range(20));
        core_pin = 0;
        fabric_pin = 0;
        check_id = ahb_push(0, REG_ID);
        hold_low(16, 8);
        core_pin = 1;
        fabric_pin = 1;
        pd_end(27, 0);
        ahb_wait(check_id, result);
        if (!result.error && result.rdata != KVF_ID_VALUE)
          fail($sformatf("ID read %08h after both resets at offset %0d", result.rdata, offset));
        cycles(10);
        reg_read(REG_PD_BASE + 12'(4 * 27), data);
        if (data != 32'h0 && data != 32'(offset + 1))
          fail($sformatf("PD[27] read %08h after both resets at offset %0d of its write", data, offset));
        pd_table[27] = data[11:0];
      end
      wait_ready();
      drain();
      expect_read(REG_STATUS, 32'h1, "STATUS");
      check_counters();
    endtask

    // Random mixture of everything above
    static task random_test();
      bit [31:0] keys[$];
      for (int k = 0; k < 48; k++)
        keys.push_back(add_key(k % 8, (k < 32) ? 180 + k : 180 + k - 24, 12, k % 9 == 4, k % 7 == 3 && k % 9 != 4,
                               (k % 5 == 2) ? 12'h321 : 12'h0, (k % 6 == 5) ? 4'h6 : 4'hF));
      for (int k = 0; k < 4; k++)
        keys.push_back({make_index(k, 240 + k, 3), 8'h77});
      set_pd(7, 12'h321);
      set_pd(19, 12'h321);
      strict_order = 0;

      for (int phase = 0; phase < 6; phase++) begin
        fetch_latency_min = (phase % 2) ? 20 : 2;
        fetch_latency_max = (phase % 2) ? 200 : 40;
        miss_ready_pct = 20 + $urandom_range(80);
        for (int c = 0; c < 3; c++)
          rsp_ready_pct[c] = 30 + $urandom_range(70);
        note($sformatf("random phase %0d: fills after %0d to %0d cycles, miss_ready %0d%%, rsp_ready %0d%% %0d%% %0d%%",
                       phase, fetch_latency_min, fetch_latency_max, miss_ready_pct, rsp_ready_pct[0],
                       rsp_ready_pct[1], rsp_ready_pct[2]));
        for (int n = 0; n < 700; n++)
          for (int c = 0; c < 3; c++)
            push_random(c, keys[$urandom_range(keys.size() - 1)], 12, 5'($urandom_range(31)),
                        ($urandom_range(3) == 0) ? now + n : 0);
        cycles(150);
        case (phase)
          0: begin
            set_pd(7, 12'h0);
            cycles(100);
            set_pd(7, 12'h321);
          end
          1: begin
            int polls;
            deregister(keys[5][31:8], polls);
          end
          2:
            for (int i = 0; i < 6; i++) begin
              spurious_fill_tag = -2;
              cycles(40);
            end
          3:
            fabric_reset();
          4:
            if (seed % 2 == 0) begin
              core_reset();
              wait_ready();
              set_pd(7, 12'h321);
              set_pd(19, 12'h321);
            end else begin
              miss_ready_pct = 0;
              cycles(300);
              miss_ready_pct = 100;
            end
          default:
            check_counters();
        endcase
        while (pending_total() > 300)
          @(posedge core_clock);
      end
      for (int c = 0; c < 3; c++)
        rsp_ready_pct[c] = 100;
      drain(40000);
      check_counters();
    endtask

    // p2m revision. When the 4 KB frames of a 2 MB page do not follow its 2 MB frame, every address
    // shows whether a 2 MB entry answered the lookup, and the model predicts which entries a bank holds.
    // Scattered frames are drawn for each 4 KB page, so each fill of a 2 MB page writes another 2 MB
    // frame. Skewed frames lie inside the 2 MB frame at other offsets, so every fill writes the same
    // one and a lookup in flight while the entries change has only two results.
    static function bit [31:0] add_huge_key(int bank, int set, bit [63:0] base, bit [31:0] length,
                                            bit scattered = 1, bit skewed = 0);
      bit [23:0] index;
      bit [7:0] variant;
      index = make_index(bank, set, key_tag_next);
      key_tag_next = (key_tag_next + 1) % 128;
      variant = 8'($urandom);
      host_register(index, make_context(index, variant, base, length), 1, 0, scattered, skewed);
      return {index, variant};
    endfunction

    static function bit [63:0] huge_base();
      return {19'h0, 24'($urandom_range(24'hFF_FFFF, 1)), 21'h0};
    endfunction

    // Page i of 2 MB page 'big' of a key, at its own translation set
    static function int spread_page(int big, int i = 0);
      return 512 * big + 5 + 17 * big + 64 * i;
    endfunction

    static task look_bigs(bit [31:0] key, int first, int count, int queue, int i = 0);
      for (int big = first; big < first + count; big++)
        push_good(big % 3, key, spread_page(big, i), 5'(queue + big % 4));
    endtask

    // Each section checks that its lookups went where it meant: answered by 2 MB entries that the model
    // alone allowed, and with the misses it expects
    static task expect_section(string what, int strict_before, int least, int misses_before, int misses);
      note($sformatf("%s: %0d lookups answered by a 2 MB entry, %0d misses", what, page2m_strict - strict_before,
                     miss_count - misses_before));
      if (page2m_strict - strict_before < least)
        fail($sformatf("%s: %0d lookups answered by a 2 MB entry alone, expected at least %0d", what,
                       page2m_strict - strict_before, least));
      if (misses >= 0 && miss_count - misses_before != misses)
        fail($sformatf("%s: %0d misses, expected %0d", what, miss_count - misses_before, misses));
    endtask

    static task p2m_test();
      bit [31:0] key;
      bit [31:0] first_key;
      bit [31:0] other;
      int edge_pages[3];
      longint start;
      bit [31:0] keys[$];
      bit [63:0] base;
      bit [63:0] boundary;
      int strict;
      int hits;
      int misses;
      int polls;

      if (!p2m) begin
        fail("the p2m test needs +rev=p2m");
        return;
      end

      // Four pages of one 2 MB page missed together: the first fill takes an entry and the others rewrite
      // it, so it keeps the last fill's frame. Then the four, now in both ways, and other pages of the
      // 2 MB page are answered by the entry, and none misses.
      note("fills with fill_page_2m set, and 2 MB hits over both ways");
      key = add_huge_key(1, 10, huge_base(), 32'd1024 * 32'd4096);
      first_key = key;
      base = host[key[31:8]].ctx.base;
      for (int i = 0; i < 4; i++)
        fetch_release[{key, base[63:12] + 52'(3 + 101 * i)}] = now + 60;
      for (int i = 0; i < 4; i++)
        push_good(i % 3, key, 3 + 101 * i, 5'(i));
      drain();
      strict = page2m_strict;
      misses = miss_count;
      for (int i = 0; i < 4; i++)
        push_good(i % 3, key, 3 + 101 * i, 5'(4 + i));
      for (int i = 0; i < 12; i++)
        push_good(i % 3, key, 40 + 37 * i, 5'(8 + i % 4));
      drain();
      expect_section("one 2 MB page", strict, 15, misses, 0);

      // Checks on a 2 MB hit as on a 4 KB one
      set_pd(15, 12'h3);
      push_lookup(0, key ^ 32'h1, base + 64'h5010, 16, ACCESS_LOCAL_READ, 12);
      push_lookup(1, key, base + 64'h5FF8, 16, ACCESS_REMOTE_READ, 13);
      push_lookup(2, key, base + 64'h6FF0, 16, 3'd6, 14);
      push_lookup(0, key, base + 64'h7100, 16, ACCESS_LOCAL_WRITE, 15);
      push_lookup(1, key, base + 64'h8FF8, 8, ACCESS_REMOTE_WRITE, 13);
      push_lookup(2, key, base + 64'h9000, 0, ACCESS_REMOTE_ATOMIC, 14);
      drain();
      set_pd(15, 12'h0);

      // Fills with the bit set but PAGE_ABSENT or HOST_ERROR write no entry, so a third page of that 2 MB
      // page misses. Its entry then answers even the page that the host table holds absent.
      note("2 MB fills that write no entry");
      page_override[{key[31:8], base[63:12] + 52'd600}] = FILL_PAGE_ABSENT;
      page_override[{key[31:8], base[63:12] + 52'd601}] = FILL_HOST_ERROR;
      misses = miss_count;
      push_good(0, key, 600, 5'd16);
      drain();
      push_good(1, key, 601, 5'd17);
      drain();
      push_good(2, key, 650, 5'd18);
      drain();
      strict = page2m_strict;
      push_good(0, key, 600, 5'd16);
      push_good(1, key, 601, 5'd17);
      push_good(2, key, 700, 5'd18);
      drain();
      expect_section("second 2 MB page", strict, 3, misses, 3);

      // Another key of the same set takes the context entry: the 2 MB entry is still there, but the lookup
      // misses on the context and takes the 4 KB frame of its fill, which then rewrites the entry
      note("2 MB entry without its context");
      other = add_key(1, 10, 4);
      push_good(0, other, 1, 5'd19);
      drain();
      misses = miss_count;
      strict = page2m_strict;
      push_good(1, key, 41, 5'd20);
      drain();
      push_good(2, key, 77, 5'd21);
      push_good(0, key, 3, 5'd22);
      drain();
      expect_section("context missed", strict, 2, misses, 1);

      // Replacement among the six entries of bank 2: six 2 MB pages take the free entries in order and a
      // seventh takes the round-robin victim. Then three pages of another key's 2 MB page miss together:
      // the first fill takes the next victim and the other two rewrite that entry without moving the
      // pointer. Each 2 MB page keeps one 4 KB page in a way, so a page whose entry was taken is answered
      // from the way, with no miss.
      note("replacement among six 2 MB entries");
      keys.delete();
      keys.push_back(add_huge_key(2, 20, huge_base(), 32'd4096 * 32'd4096));
      keys.push_back(add_huge_key(2, 21, huge_base(), 32'd2048 * 32'd4096));
      for (int big = 0; big < 6; big++) begin
        look_bigs(keys[0], big, 1, 0);
        drain();
      end
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 0, 6, 4);
      drain();
      expect_section("six entries", strict, 5, misses, 0);
      look_bigs(keys[0], 6, 1, 8);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 0, 7, 12);
      drain();
      expect_section("seventh 2 MB page", strict, 5, misses, 0);
      for (int i = 0; i < 3; i++) begin
        fetch_release[{keys[1], host[keys[1][31:8]].ctx.base[63:12] + 52'(spread_page(0, i))}] = now + 60;
        look_bigs(keys[1], 0, 1, 16 + i, i);
      end
      drain();
      // The second 2 MB page from three pages at once, two of them at translation sets 0 and 255
      edge_pages = '{spread_page(1), 512 + int'(keys[1][18:11]), 512 + int'(keys[1][18:11] ^ 8'hFF)};
      foreach (edge_pages[i]) begin
        fetch_release[{keys[1], host[keys[1][31:8]].ctx.base[63:12] + 52'(edge_pages[i])}] = now + 60;
        push_good(i, keys[1], edge_pages[i], 5'(20 + i));
      end
      drain();
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 0, 7, 24);
      for (int i = 0; i < 3; i++)
        look_bigs(keys[1], 0, 1, 28, i);
      look_bigs(keys[1], 1, 1, 28);
      drain();
      expect_section("two keys over the six", strict, 7, misses, 0);

      // Deregistration of the second key with lookups of both keys around the command. Afterwards its
      // entries are free: the next 2 MB page takes the lowest of them and not the victim, and the key,
      // registered again with new frames, gets none of its old ones.
      note("deregistration against 2 MB entries");
      for (int offset = -4; offset < 12; offset += 3) begin
        push_good(offset & 1, keys[1], spread_page(0), 5'd0, now + 20 + offset);
        push_good(2, keys[0], spread_page(4), 5'd1, now + 20 + offset);
      end
      begin
        context_t registered;
        registered = host[keys[1][31:8]].ctx;
        deregister(keys[1][31:8], polls);
        drain();
        misses = miss_count;
        look_bigs(keys[1], 0, 2, 0);
        drain();
        expect_section("deregistered key", page2m_strict, 0, misses, 2);
        look_bigs(keys[0], 7, 1, 4);
        drain();
        host_register(keys[1][31:8], registered, 1, 0, 1);
      end
      look_bigs(keys[1], 0, 1, 8, 1);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 3, 5, 12);
      look_bigs(keys[1], 0, 1, 16);
      drain();
      expect_section("entries after the deregistration", strict, 5, misses, 0);
      look_bigs(keys[0], 0, 1, 20, 2);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 0, 8, 24);
      look_bigs(keys[1], 0, 1, 28, 1);
      drain();
      expect_section("victim after the free entries", strict, 5, misses, 0);

      // With the six full, a key whose context another key took misses on a 2 MB page that it holds, and
      // the fill rewrites that entry in place, away from the pointer, which the next 2 MB page then takes
      note("2 MB entry rewritten after a context miss");
      other = add_key(2, 20, 4);
      push_good(0, other, 1, 5'd0);
      drain();
      look_bigs(keys[0], 6, 1, 4, 1);
      drain();
      look_bigs(keys[0], 1, 1, 8, 1);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      look_bigs(keys[0], 0, 8, 12);
      look_bigs(keys[0], 6, 1, 16, 1);
      look_bigs(keys[1], 0, 1, 20, 1);
      drain();
      expect_section("rewrite after a context miss", strict, 5, misses, 0);

      // The deregistration's sweep left nothing of the second key at the first and last translation
      // sets, and with no entry for its second 2 MB page both pages miss
      misses = miss_count;
      push_good(0, keys[1], edge_pages[1], 5'd0);
      push_good(1, keys[1], edge_pages[2], 5'd1);
      drain();
      expect_section("sweep's first and last sets", page2m_strict, 0, misses, 2);

      // Bounds and crossing at a 2 MB boundary, with entries on both sides of it
      note("checks at a 2 MB boundary");
      boundary = huge_base() + 64'h20_0000;
      key = add_huge_key(3, 30, boundary - 64'h3000, 32'h8000);
      push_lookup(0, key, boundary - 64'h0F00, 16, ACCESS_LOCAL_READ, 0);
      push_lookup(1, key, boundary + 64'h0100, 16, ACCESS_REMOTE_READ, 1);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      push_lookup(0, key, boundary - 64'h3008, 16, ACCESS_LOCAL_READ, 2);
      push_lookup(1, key, boundary - 64'h4000, 8, ACCESS_REMOTE_READ, 3);
      push_lookup(2, key, boundary - 64'h0008, 8, ACCESS_REMOTE_ATOMIC, 4);
      push_lookup(0, key, boundary - 64'h0008, 16, ACCESS_LOCAL_READ, 5);
      push_lookup(1, key, boundary, 8, ACCESS_REMOTE_READ, 6);
      push_lookup(2, key, boundary + 64'h4FF8, 8, ACCESS_REMOTE_ATOMIC, 7);
      push_lookup(0, key, boundary + 64'h4FF8, 9, ACCESS_LOCAL_READ, 8);
      push_lookup(1, key, boundary + 64'h5000, 1, ACCESS_REMOTE_READ, 9);
      push_lookup(2, key, boundary - 64'h3000, 1, ACCESS_REMOTE_ATOMIC, 10);
      drain();
      expect_section("2 MB boundary", strict, 3, misses, 0);

      // A fill for a page below the region writes the context but no 2 MB entry, so a page of the region
      // in the same 2 MB page still misses
      key = add_huge_key(3, 31, huge_base() + 64'h8000, 32'h1_0000);
      base = host[key[31:8]].ctx.base;
      push_lookup(0, key, base - 64'h800, 16, ACCESS_LOCAL_READ, 11);
      drain();
      misses = miss_count;
      push_lookup(1, key, base + 64'h2100, 16, ACCESS_REMOTE_READ, 12);
      drain();
      expect_section("fill outside the region", page2m_strict, 0, misses, 1);

      // Region of 2^20 + 1 pages whose last page shares its 2 MB page with the one before: the entry
      // answers, and the last page still faults with REGION
      note("the region's last page on a 2 MB hit");
      base = {19'h0, 24'($urandom_range(24'h7F_FFFF, 1)), 9'd5, 12'h800};
      key = add_huge_key(3, 32, base, 32'hFFFF_FFFF);
      boundary = {base[63:12], 12'h000} + (64'h1 << 32);
      push_lookup(0, key, boundary - 64'h1000 + 64'h100, 16, ACCESS_LOCAL_READ, 13);
      drain();
      strict = page2m_strict;
      misses = miss_count;
      push_lookup(1, key, boundary + 64'h100, 16, ACCESS_REMOTE_READ, 14);
      push_lookup(2, key, boundary + 64'h7F0, 16, ACCESS_REMOTE_ATOMIC, 15);
      push_lookup(0, key, boundary + 64'h7F0, 15, ACCESS_LOCAL_READ, 16);
      push_lookup(1, key, boundary - 64'h2000 + 64'h10, 8, ACCESS_REMOTE_READ, 17);
      drain();
      expect_section("region's last page", strict, 1, misses, 0);

      // A core reset clears every 2 MB entry with the caches, and the clear holds no lookup after it. The
      // first lookups after the clear miss, and with fills after at most 20 cycles they are answered
      // well inside a second clear's time.
      note("core reset with 2 MB entries held");
      fetch_latency_min = 4;
      fetch_latency_max = 20;
      core_reset();
      wait_ready();
      start = now;
      misses = miss_count;
      look_bigs(keys[0], 4, 3, 0);
      push_good(1, first_key, 40, 5'd4);
      drain();
      note($sformatf("lookups after the clear answered in %0d cycles", now - start));
      if (now - start > 200)
        fail($sformatf("four lookups sent as the clear ended took %0d cycles, more than 200", now - start));
      expect_section("after core reset", page2m_strict, 0, misses, 4);
      fetch_latency_max = 40;

      // Twelve merge registers of bank 4 held on misses of twelve 2 MB pages, and eight lookups of one
      // queue parked in the thirteenth. A second round, two sequence numbers on, puts the other half of
      // the numbers in each place of the register. The twelve fills then write their entries back to back.
      note("twelve merge registers held, eight lookups parked in the thirteenth");
      for (int round = 0; round < 2; round++) begin
        key = add_huge_key(4, 41 + round, huge_base(), 32'd8192 * 32'd4096);
        base = host[key[31:8]].ctx.base;
        for (int big = 0; big <= 12; big++)
          fetch_release[{key, base[63:12] + 52'(512 * big + 7)}] = now + 64'd1_000_000;
        misses = miss_count;
        for (int big = 0; big < 12; big++)
          push_good(big % 3, key, 512 * big + 7, 5'(big));
        start = now;
        while (miss_count - misses < 12 && now - start < 300)
          @(posedge core_clock);
        for (int i = 0; i < 8; i++)
          push_good(i % 3, key, 512 * 12 + 7, 5'd24);
        start = now;
        while (!page_misses.exists({key, base[63:12] + 52'(512 * 12 + 7)}) && now - start < 300)
          @(posedge core_clock);
        cycles(40);
        if (client_outstanding(0, 24) + client_outstanding(1, 24) + client_outstanding(2, 24) != 8 ||
            !miss_tag_of.exists({key, base[63:12] + 52'(512 * 12 + 7)}) ||
            miss_tag_of[{key, base[63:12] + 52'(512 * 12 + 7)}][4:0] != 5'd12)
          fail("eight lookups of one page were not all parked in merge register 12");
        fetch_release[{key, base[63:12] + 52'(512 * 12 + 7)}] = now;
        cycles(100);
        for (int big = 0; big < 12; big++)
          fetch_release[{key, base[63:12] + 52'(512 * big + 7)}] = now;
        drain();
        push_good(0, key, 1, 5'd24);
        push_good(1, key, 2, 5'd24);
        drain();
      end

      // Traffic with back-pressure over more 2 MB pages than a bank holds, in banks 5 and 6, with keys of
      // 4 KB and of following 2 MB frames beside them, and a deregistration in bank 7
      note("random traffic over 2 MB pages");
      keys.delete();
      for (int k = 0; k < 3; k++)
        keys.push_back(add_huge_key(5, 50 + k, huge_base(), 32'd2048 * 32'd4096, 0, 1));
      for (int k = 0; k < 2; k++)
        keys.push_back(add_huge_key(6, 60 + k, huge_base(), 32'd1024 * 32'd4096, 0, 1));
      keys.push_back(add_huge_key(4, 40, huge_base(), 32'd1024 * 32'd4096, 0));
      for (int b = 0; b < 8; b += 7)
        keys.push_back(add_key(b, 70, 8));
      hits = page2m_hits;
      fetch_latency_min = 2;
      fetch_latency_max = 60;
      miss_ready_pct = 70;
      rsp_ready_pct[0] = 80;
      rsp_ready_pct[1] = 60;
      rsp_ready_pct[2] = 90;
      for (int n = 0; n < 900; n++)
        for (int c = 0; c < 3; c++) begin
          int k;
          int page;
          k = $urandom_range(keys.size() - 1);
          page = (k < 6) ? 512 * $urandom_range((k < 3) ? 3 : 1) + $urandom_range(20) : $urandom_range(7);
          if (k < 6 && $urandom_range(3) == 0)
            push_random(c, keys[k], 16, 5'($urandom_range(31)), now + n / 2);
          else
            push_good(c, keys[k], page, 5'($urandom_range(31)), now + n / 2);
        end
      cycles(400);
      deregister(keys[7][31:8], polls);
      drain(40000);
      rsp_ready_pct[0] = 100;
      rsp_ready_pct[1] = 100;
      rsp_ready_pct[2] = 100;
      miss_ready_pct = 100;
      fetch_latency_min = 4;
      fetch_latency_max = 40;
      note($sformatf("%0d lookups answered by a 2 MB entry under traffic", page2m_hits - hits));
      if (page2m_hits - hits < 100)
        fail($sformatf("only %0d lookups answered by a 2 MB entry under traffic", page2m_hits - hits));
      check_counters();

      // A rewrite with the six entries full leaves the round-robin pointer alone, in every bank, since each
      // bank has its own pointer. From empty entries, six 2 MB pages take entries 0 to 5. Two pages of a
      // seventh miss together, so its first fill replaces entry 0 and its second rewrites that entry. An
      // eighth then replaces entry 1, and the second 2 MB page must be answered from its way while the
      // third is still answered by its entry.
      note("rewrite with the six entries full, in every bank");
      core_reset();
      wait_ready();
      keys.delete();
      for (int b = 0; b < 8; b++)
        keys.push_back(add_huge_key(b, 90 + b, huge_base(), 32'd4096 * 32'd4096));
      for (int big = 0; big < 6; big++) begin
        for (int b = 0; b < 8; b++)
          push_good(b % 3, keys[b], spread_page(big), 5'(b));
        drain();
      end

      for (int b = 0; b < 8; b++)
        for (int i = 0; i < 2; i++) begin
          fetch_release[{keys[b], host[keys[b][31:8]].ctx.base[63:12] + 52'(spread_page(6, i))}] = now + 60;
          push_good((b + i) % 3, keys[b], spread_page(6, i), 5'(8 + b));
        end
      drain();
      for (int b = 0; b < 8; b++)
        push_good(b % 3, keys[b], spread_page(7), 5'(16 + b));
      drain();

      strict = page2m_strict;
      misses = miss_count;
      for (int b = 0; b < 8; b++) begin
        look_bigs(keys[b], 0, 8, 24);
        push_good(b % 3, keys[b], spread_page(6, 1), 5'(28 + b % 4));
      end
      drain();
      expect_section("rewrite with the six full, every bank", strict, 56, misses, 0);
    endtask

    static task run();
      init();
      key_tag_next = 1;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      // A run may raise the error limit to count every failure
      void'($value$plusargs("max_errors=%d", max_errors));
      if ($test$plusargs("rev=") && !$test$plusargs("rev=base") && !p2m)
        fail("unknown revision: +rev= takes base or p2m");
      start_run();
      case (test_name)
        "workload":    stream_test("workload", "lookups_per_cycle");
        "random_bank": stream_test("random_bank", "random_lookups_per_cycle");
        "one_queue":   stream_test("one_queue", "queue_lookups_per_cycle");
        "misses":      misses_test();
        "faults":      faults_test();
        "dereg":       dereg_test();
        "registers":   registers_test();
        "shared_queue", "shared": shared_test();
        "resets":      resets_test();
        "reset_xfer":  reset_transfer_test();
        "random":      random_test();
        "p2m":         p2m_test();
        default:       fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      note($sformatf("late case: core reset %0d of %0d releases in the window taken late, fabric reset %0d of %0d",
                     late_taken[0], late_in_window[0], late_taken[1], late_in_window[1]));
      $display("FIGURE cycles %0d", now);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

endpackage
