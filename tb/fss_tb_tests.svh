// Flow state synchronizer testbench: directed and random tests

  // ------------------------------------------------------------------
  // Descriptor and flow queries
  // ------------------------------------------------------------------

  function automatic bit has_left(int serial);
    return model.by_serial.exists(serial) && model.by_serial[serial].done;
  endfunction

  function automatic logic [7:0] verdict_of(int serial);
    if (!has_left(serial)) return 8'hff;
    return model.by_serial[serial].verdict;
  endfunction

  function automatic longint left_at(int serial);
    if (!has_left(serial)) return -1;
    return model.by_serial[serial].left;
  endfunction

  function automatic longint accepted_at(int serial);
    if (!model.by_serial.exists(serial)) return -1;
    return model.by_serial[serial].accepted;
  endfunction

  // Queue a descriptor so that it is presented in the given cycle
  task automatic send_at(input int stream, input logic [103:0] key, input longint at, output int serial);
    while (cycle + 1 < at) @(posedge clk);
    serial = send(stream, key);
  endtask

  // Flow that the cluster node leaves unanswered
  function automatic logic [103:0] silent_key(int bank);
    logic [103:0] key;
    key = remote_key(bank);
    silent_flow[key] = 1'b1;
    return key;
  endfunction

  function automatic logic [103:0] silent_directed_key(int bank, int set);
    logic [103:0] key;
    key = key_with(bank, set);
    silent_flow[key] = 1'b1;
    return key;
  endfunction

  task automatic set_tracker(int tick, int ticks, int retries);
    reg_write(REG_TRACKER_CFG, {9'($urandom), 3'(retries), 4'(ticks), 16'(tick)});
  endtask

  task automatic answer_now(logic [103:0] key, int delay = 1);
    logic [127:0] query;
    wait_query(key, query);
    if (query != '0) respond_at(answer_for(query), cycle + delay);
  endtask

  // Start both sources on their own key lists
  task automatic start_sources(input logic [103:0] keys0[$], input logic [103:0] keys1[$], input int idle_percent = 0);
    source_keys[0] = keys0;
    source_keys[1] = keys1;
    source_idle_percent[0] = idle_percent;
    source_idle_percent[1] = idle_percent;
    source_on[0] = keys0.size() > 0;
    source_on[1] = keys1.size() > 0;
  endtask

  task automatic stop_sources();
    source_on[0] = 1'b0;
    source_on[1] = 1'b0;
  endtask

  // Acceptance rate per 1000 cycles over a window
  task automatic measure_rate(input int stream_mask, input int window, output longint rate);
    longint first;
    longint earlier;
    first = cycle;
    earlier = (stream_mask[0] ? accepted_count[0] : 0) + (stream_mask[1] ? accepted_count[1] : 0);
    wait_cycles(window);
    rate = ((stream_mask[0] ? accepted_count[0] : 0) + (stream_mask[1] ? accepted_count[1] : 0) - earlier) * 1000 /
           (cycle - first);
  endtask

  // Fill the flow's set with four new flows: with exactly one entry the flow is then gone
  task automatic one_entry_check(logic [103:0] key);
    flow_c flow;
    logic [103:0] fillers[$];
    int serial;
    flow = model.flow_of(key);
    silent_flow.delete(key);
    for (int index = 0; index < 4; index++) begin
      fillers.push_back(key_with(flow.bank, flow.set));
      make_known(fillers[index:index]);
    end
    serial = send(0, key);
    foreach (fillers[index]) void'(send(1, fillers[index]));
    wait_idle(1500, "idle after the set was filled");
  endtask

  // ------------------------------------------------------------------
  // Workload: both streams at full rate over disjoint banks
  // ------------------------------------------------------------------

  task automatic run_workload();
    logic [103:0] known[$];
    logic [103:0] keys0[$];
    logic [103:0] keys1[$];
    longint rate;
    int window;
    window = 4000;
    void'($value$plusargs("window=%d", window));
    begin_test("workload_setup");
    standard_setup();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 12; index++) known.push_back(remote_key(bank));
    end
    make_known(known);
    foreach (known[index]) begin
      if (model.flow_of(known[index]).bank < 2) keys0.push_back(known[index]);
      else keys1.push_back(known[index]);
    end
    for (int index = 0; index < 8; index++) begin
      keys0.push_back(local_key(index % 2));
      keys1.push_back(local_key(2 + index % 2));
    end

    begin_test("workload");
    start_sources(keys0, keys1);
    wait_cycles(200);
    model.exact_from = cycle;
    model.exact_till = cycle + window;
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    fork
      measure_rate(3, window, rate);
      begin
        wait_cycles(window / 4);
        check_counter_live(CNT_ACCEPTED0);
        check_counter_live(CNT_EGRESS1);
        check_counter_live(CNT_KNOWN);
      end
    join
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    $display("FIGURE pair_rate %0d", rate);
    if (rate < 1980) model.error($sformatf("two streams over disjoint banks accepted %0d per 1000 cycles", rate));
    stop_sources();
    wait_idle();

    run_full_rate_release();
  endtask

  // ------------------------------------------------------------------
  // Basic decisions, directory, rates and latency
  // ------------------------------------------------------------------

  task automatic run_basic();
    int serial;
    logic [127:0] query;
    longint rate;

    begin_test("verdict_local_invalid_bucket");
    for (int index = 0; index < 40; index++) begin
      serial = send(index % 2, key_with(index % 4, $urandom_range(0, 255)), $urandom_range(0, 1));
      expect_verdict(serial, VERDICT_LOCAL);
    end
    wait_idle();
    standard_setup();

    begin_test("verdict_local_own_node");
    for (int index = 0; index < 24; index++) begin
      serial = send(index % 2, key_with(index % 4, own_sets[index % 4]));
      expect_verdict(serial, VERDICT_LOCAL);
    end
    wait_idle();

    // Design review R6
    begin_test("r6_verdict_codes");
    begin
      logic [103:0] known_flow;
      logic [103:0] answered;
      logic [103:0] installed;
      logic [103:0] timed_out;
      logic [103:0] blockers[$];
      logic [103:0] unresolved;
      flow_c flow;
      known_flow = remote_key(0);
      make_known('{known_flow});
      serial = send(0, known_flow);
      expect_verdict(serial, known_code(known_flow));

      answered = remote_key(1);
      serial = send(1, answered);
      expect_verdict(serial, response_code(answered));
      wait_idle();
      serial = send(1, answered);
      expect_verdict(serial, known_code(answered));

      installed = silent_key(2);
      serial = send(0, installed);
      expect_verdict(serial, install_code(installed));
      wait_query(installed, query);
      install_at(installed, model.flow_of(installed).answer_owner, model.flow_of(installed).answer_state, cycle);
      wait_idle();
      respond_at(answer_for(query), cycle);
      wait_idle();

      set_tracker(8, 2, 1);
      timed_out = silent_key(3);
      serial = send(1, timed_out);
      expect_verdict(serial, VERDICT_TIMEOUT);
      wait_idle(600);

      set_tracker(256, 0, 2);
      for (int index = 0; index < ENTRIES; index++) begin
        blockers.push_back(silent_key(3));
        void'(send(index % 2, blockers[index]));
      end
      wait_sent();
      wait_cycles(60);
      unresolved = silent_key(3);
      for (int index = 0; index < 4; index++) begin
        serial = send(index % 2, unresolved);
        expect_verdict(serial, VERDICT_UNRESOLVED);
      end
      wait_sent();
      wait_cycles(40);
      if (queries_of(unresolved) != 0) model.error("a descriptor that found no free pending entry sent a query");
      foreach (blockers[index]) begin
        flow = model.flow_of(blockers[index]);
        install_at(blockers[index], flow.answer_owner, flow.answer_state, cycle);
      end
      wait_idle();
      set_tracker(256, 4, 2);
    end

    begin_test("owner_table_both_streams");
    begin
      logic [103:0] keys[$];
      for (int index = 0; index < 16; index++) keys.push_back(remote_key(index % 4));
      foreach (keys[index]) begin
        void'(send(0, keys[index]));
        void'(send(1, keys[index]));
      end
      wait_idle();
      foreach (keys[index]) begin
        serial = send(1, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
        serial = send(0, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
    end

    begin_test("directory_replacement");
    begin
      logic [103:0] keys[$];
      int set;
      set = directed_set(1);
      for (int index = 0; index < 5; index++) keys.push_back(key_with(1, set));
      for (int index = 0; index < 4; index++) make_known(keys[index:index]);
      for (int index = 0; index < 4; index++) begin
        serial = send(index % 2, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
      make_known(keys[4:4]);
      serial = send(0, keys[0]);
      expect_held(serial);
      for (int index = 1; index < 5; index++) begin
        serial = send(1, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
      for (int index = 0; index < 5; index++) void'(send(index % 2, keys[index]));
      wait_idle();
      model.flow_of(keys[2]).answer_owner = model.flow_of(keys[2]).answer_owner + 1;
      make_known(keys[2:2]);
      for (int index = 0; index < 5; index++) void'(send(index % 2, keys[index]));
      wait_idle();
    end

    begin_test("fill_way_response");
    for (int step = 0; step < 4 * BANKS; step++) begin
      logic [103:0] keys[$];
      logic [103:0] missing;
      int set;
      int used;
      int bank;
      used = step % 4;
      bank = step / 4;
      set = directed_set(bank);
      for (int index = 0; index < used; index++) begin
        keys.push_back(key_with(bank, set));
        make_known(keys[index:index]);
      end
      missing = key_with(bank, set);
      serial = send(0, missing);
      expect_verdict(serial, response_code(missing));
      wait_idle();
      keys.push_back(missing);
      foreach (keys[index]) begin
        serial = send(index % 2, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
    end

    begin_test("model_fill_way_current");
    for (int step = 0; step < 3 * BANKS; step++) begin
      logic [103:0] keys[$];
      logic [103:0] missing;
      int set;
      int moved;
      int bank;
      moved = 1 + step % 3;
      bank = step / 3;
      set = directed_set(bank);
      missing = silent_directed_key(bank, set);
      serial = send(1, missing);
      expect_verdict(serial, response_code(missing));
      wait_query(missing, query);
      for (int index = 0; index < moved; index++) begin
        keys.push_back(key_with(bank, set));
        make_known(keys[index:index]);
      end
      respond_at(answer_for(query), cycle);
      wait_idle();
      keys.push_back(missing);
      foreach (keys[index]) begin
        serial = send(index % 2, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
    end

    begin_test("alias_signature");
    begin
      logic [103:0] first;
      logic [103:0] second;
      logic [33:0] hash;
      first = key_with(2, directed_set(2));
      hash = flow_hash(first);
      second = key_with(2, int'(hash[9:2]), longint'(hash[33:10]));
      make_known('{first});
      serial = send(1, second);
      expect_verdict(serial, known_code(first));
      wait_idle();
    end

    begin_test("bank_rate");
    begin
      logic [103:0] keys[$];
      logic [103:0] none[$];
      for (int index = 0; index < 8; index++) keys.push_back(remote_key(0));
      make_known(keys);
      for (int index = 0; index < 4; index++) keys.push_back(invalid_key(0));
      start_sources(keys, none);
      wait_cycles(100);
      measure_rate(1, 1000, rate);
      $display("FIGURE bank_rate %0d", rate);
      if (rate < 990) model.error($sformatf("one stream into one bank accepted %0d per 1000 cycles", rate));
      start_sources(keys, keys);
      wait_cycles(100);
      measure_rate(3, 600, rate);
      $display("  both streams into bank 0: %0d per 1000 cycles", rate);
      if (rate < 990) model.error($sformatf("two streams into one bank accepted %0d per 1000 cycles", rate));
      stop_sources();
      wait_idle();
    end

    begin_test("latency_fixed");
    begin
      int serials[$];
      int shortest;
      int longest;
      logic [103:0] keys[$];
      for (int bank = 0; bank < BANKS; bank++) keys.push_back(remote_key(bank));
      make_known(keys);
      model.exact_from = cycle;
      model.exact_till = cycle + 48 * 16 + 100;
      for (int index = 0; index < 48; index++) begin
        logic [103:0] key;
        key = (index % 3 == 0) ? local_key(index % 4) : keys[index % 4];
        serials.push_back(send(index % 2, key, 14));
      end
      wait_idle();
      shortest = 1000;
      longest = 0;
      foreach (serials[index]) begin
        int latency;
        latency = int'(left_at(serials[index]) - accepted_at(serials[index]));
        if (latency < shortest) shortest = latency;
        if (latency > longest) longest = latency;
        if (latency != LATENCY_NOMINAL) model.error($sformatf("isolated descriptor %0d took %0d cycles", serials[index], latency));
      end
      $display("  isolated descriptors: latency %0d to %0d cycles", shortest, longest);
    end

  endtask

  // ------------------------------------------------------------------
  // Order of held flows and retirement of pending entries
  // ------------------------------------------------------------------

  task automatic run_order();
    int serial;
    logic [127:0] query;
    standard_setup();

    begin_test("held_order_two_streams");
    begin
      logic [103:0] held;
      logic [103:0] others[$];
      held = silent_key(1);
      for (int index = 0; index < 4; index++) others.push_back(remote_key(index));
      make_known(others);
      for (int index = 0; index < 40; index++) begin
        int gap;
        gap = $urandom_range(0, 2);
        if (index % 5 == 0) begin
          serial = send(0, held, gap);
          expect_verdict(serial, response_code(held));
          serial = send(1, held, gap);
          expect_verdict(serial, response_code(held));
        end else begin
          serial = send(index % 2, held, gap);
          expect_verdict(serial, response_code(held));
        end
        void'(send($urandom_range(0, 1), others[index % 4]));
      end
      wait_sent();
      wait_query(held, query);
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      wait_idle();
      for (int index = 0; index < 10; index++) begin
        serial = send(index % 2, held, index % 3 == 0 ? 0 : 1);
        expect_verdict(serial, known_code(held));
      end
      wait_idle();
    end

    // Second review S1
    begin_test("s1_blocked_stream_order");
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = 0; offset < 4; offset++) begin
        logic [103:0] backlog;
        logic [103:0] blocker;
        logic [103:0] flow_key;
        longint release_at;
        int first_serial;
        backlog = silent_key(2);
        blocker = remote_key(2);
        flow_key = remote_key(0);
        make_known('{blocker});
        if (variant == 1) make_known('{flow_key});
        for (int index = 0; index < 40; index++) void'(send(1, backlog));
        wait_sent();
        wait_query(backlog, query);
        release_at = cycle + 2;
        respond_at(answer_for(query), release_at);
        send_at(0, blocker, release_at + 8, serial);
        first_serial = send(0, flow_key);
        void'(send(0, local_key(3)));
        for (int index = 0; index < 4; index++) begin
          serial = send(1, flow_key, index == 0 ? offset + 1 : 0);
          expect_verdict(serial, variant == 1 ? known_code(flow_key) : response_code(flow_key));
        end
        expect_verdict(first_serial, variant == 1 ? known_code(flow_key) : response_code(flow_key));
        wait_idle();
      end
    end

    // Design review R2
    begin_test("r2_retire_race");
    for (int offset = 0; offset < 26; offset++) begin
      logic [103:0] flow_key;
      longint respond;
      flow_key = silent_key(3);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_query(flow_key, query);
      respond = cycle + 14;
      respond_at(answer_for(query), respond);
      send_at(1, flow_key, respond - 12 + offset, serial);
      expect_verdict(serial, response_code(flow_key));
      expect_verdict(serial, known_code(flow_key));
      serial = send(0, flow_key, 1);
      expect_verdict(serial, response_code(flow_key));
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
    end

    // Design review R7
    begin_test("r7_head_of_line");
    for (int offset = -2; offset < 5; offset++) begin
      logic [103:0] first_key;
      logic [103:0] second_key;
      logic [103:0] update_key;
      longint at;
      int behind;
      first_key = remote_key(2);
      second_key = remote_key(2);
      update_key = remote_key(2);
      make_known('{first_key, second_key, update_key});
      at = cycle + 10;
      install_at(update_key, model.flow_of(update_key).answer_owner, model.flow_of(update_key).answer_state, at + offset);
      send_at(0, first_key, at, serial);
      void'(send(1, second_key));
      behind = send(1, local_key(0));
      wait_idle();
      if (offset == 4) $display("  descriptor behind the conflict left after %0d cycles", left_at(behind) - accepted_at(behind));
    end
  endtask

  // ------------------------------------------------------------------
  // Releases under load
  // ------------------------------------------------------------------

  task automatic run_release_load();
    int serial;
    logic [127:0] query;
    logic [31:0] bubbles;
    int release_waits[4] = '{0, 5, 16, 40};
    int load_end_waits[3] = '{2, 12, 20};
    standard_setup();

    // Design review R3
    begin_test("r3_release_under_load");
    for (int round = 0; round < 4; round++) begin
      logic [103:0] held;
      logic [103:0] loads[$];
      logic [103:0] other[$];
      int serials[$];
      int wait_cycles_cfg;
      int stream;
      longint respond;
      longint previous;
      wait_cycles_cfg = (round < 2) ? 8 : 16;
      stream = round % 2;
      reg_write(REG_RELEASE_CFG, {24'($urandom), 8'(wait_cycles_cfg)});
      held = silent_key(1);
      for (int index = 0; index < 16; index++) serials.push_back(send(stream, held));
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank != 1) loads.push_back(remote_key(bank));
      end
      other.push_back(remote_key(1));
      make_known(loads);
      make_known(other);
      wait_query(held, query);
      if (stream == 0) start_sources(loads, other);
      else start_sources(other, loads);
      wait_cycles(50);
      respond = cycle;
      respond_at(answer_for(query), respond);
      previous = respond;
      for (int index = 0; index < 16; index++) begin
        int limit;
        limit = wait_cycles_cfg + 48;
        while (!has_left(serials[index]) && cycle - previous < limit) @(posedge clk);
        if (!has_left(serials[index])) begin
          model.error($sformatf("released descriptor %0d of %0d waited over %0d cycles for an egress slot", index, 16,
                                limit));
          break;
        end
        previous = left_at(serials[index]);
      end
      $display("  RELEASE_WAIT %0d, stream %0d: 16 releases in %0d cycles under full load", wait_cycles_cfg, stream,
               previous - respond);
      stop_sources();
      wait_idle();
    end
    reg_read(REG_COUNTERS + 4 * CNT_BUBBLES, bubbles);
    if (bubbles == 0) model.error("releases under full load made no bubble");

    // Both egress streams are full of lookups while a backlog of 24 drains,
    // so every release leaves in a bubble, one every RELEASE_WAIT + 1 cycles.
    begin_test("release_drain_cadence");
    foreach (release_waits[round]) begin
      logic [103:0] held;
      logic [103:0] loads0[$];
      logic [103:0] loads1[$];
      int serials[$];
      int release_wait;
      int bank;
      longint respond;
      longint last;
      longint bound;
      release_wait = release_waits[round];
      bank = round % BANKS;
      reg_write(REG_RELEASE_CFG, {24'($urandom), 8'(release_wait)});
      held = silent_key(bank);
      for (int index = 0; index < 24; index++) begin
        serials.push_back(send(0, held));
        expect_verdict(serials[index], response_code(held));
      end
      for (int index = 0; index < 3; index++) begin
        loads0.push_back(local_key((bank + 1) % BANKS));
        loads1.push_back(local_key((bank + 2) % BANKS));
      end
      wait_sent();
      wait_query(held, query);
      start_sources(loads0, loads1);
      wait_cycles(100);
      respond_at(answer_for(query), cycle);
      while (rx_taken_at < cycle - 2) @(posedge clk);
      respond = rx_taken_at;
      bound = 24 * (release_wait + 1) + 30;
      last = -1;
      while (cycle < respond + 2 * bound + 100) begin
        @(posedge clk);
        last = 0;
        foreach (serials[index]) begin
          if (!has_left(serials[index])) last = -1;
          else if (last >= 0 && left_at(serials[index]) > last) last = left_at(serials[index]);
        end
        if (last >= 0) break;
      end
      $display("  RELEASE_WAIT %0d: 24 releases behind full lookups took %0d cycles after the response (bound %0d)",
               release_wait, last < 0 ? -1 : last - respond, bound);
      if (last < 0 || last - respond > bound) begin
        model.error($sformatf("RELEASE_WAIT %0d: 24 releases behind full lookups took %0d cycles, over %0d", release_wait,
                              last < 0 ? -1 : last - respond, bound));
      end
      stop_sources();
      wait_idle();
    end

    // With nothing else on the egress streams a drain requests no bubble
    begin_test("release_drain_free_stream");
    reg_write(REG_RELEASE_CFG, 32'd0);
    for (int stream = 0; stream < 2; stream++) begin
      logic [103:0] held;
      logic [31:0] bubbles_first;
      logic [31:0] bubbles_last;
      held = silent_key(stream + 2);
      for (int index = 0; index < 24; index++) begin
        serial = send(index % 4 == 3 ? 1 - stream : stream, held);
        expect_verdict(serial, response_code(held));
      end
      wait_sent();
      wait_query(held, query);
      wait_cycles(int'(COUNT_DELAY) + 4);
      reg_read(REG_COUNTERS + 4 * CNT_BUBBLES, bubbles_first);
      respond_at(answer_for(query), cycle);
      wait_idle();
      wait_cycles(int'(COUNT_DELAY) + 4);
      reg_read(REG_COUNTERS + 4 * CNT_BUBBLES, bubbles_last);
      $display("  drain of 24 on free streams: BUBBLES %0d before, %0d after", bubbles_first, bubbles_last);
      if (bubbles_last != bubbles_first) begin
        model.error($sformatf("a drain with free egress streams requested %0d bubbles", bubbles_last - bubbles_first));
      end
    end

    // Stream 0's lookups stop while a backlog drains behind them. Its egress
    // has room in every cycle from then on, so prs0_ready must not fall
    // again. The watch starts 30 cycles after the last lookup was offered,
    // when every lookup and every bubble asked for before has passed.
    begin_test("release_drain_load_ends");
    foreach (load_end_waits[round]) begin
      logic [103:0] held;
      logic [103:0] loads0[$];
      logic [103:0] loads1[$];
      int serials[$];
      int release_wait;
      int low_cycles;
      int idle_cycles;
      longint stop_at;
      longint first_low;
      longint last_low;
      release_wait = load_end_waits[round];
      reg_write(REG_RELEASE_CFG, {24'($urandom), 8'(release_wait)});
      held = silent_key(1);
      for (int index = 0; index < 120; index++) begin
        serials.push_back(send(0, held));
        expect_verdict(serials[index], response_code(held));
      end
      for (int index = 0; index < 3; index++) begin
        loads0.push_back(local_key(2));
        loads1.push_back(local_key(3));
      end
      wait_sent();
      wait_query(held, query);
      start_sources(loads0, loads1);
      wait_cycles(100);
      respond_at(answer_for(query), cycle);
      wait_cycles(60);
      source_on[0] = 1'b0;
      stop_at = cycle;

      // watch stream 0 until the backlog has left
      low_cycles = 0;
      idle_cycles = 0;
      first_low = -1;
      last_low = -1;
      while (!has_left(serials[serials.size()-1]) && cycle < stop_at + 2000) begin
        @(posedge clk);
        if (cycle > stop_at + 30) begin
          if (!prs0_ready) begin
            low_cycles++;
            if (first_low < 0) first_low = cycle;
            last_low = cycle;
          end
          if (!egr0_valid) idle_cycles++;
        end
      end
      $display("  RELEASE_WAIT %0d: lookups stopped at %0d, backlog left at %0d, prs0_ready low in %0d cycles, egress 0 idle in %0d",
               release_wait, stop_at, left_at(serials[serials.size()-1]), low_cycles, idle_cycles);
      if (low_cycles > 0) begin
        model.error($sformatf("RELEASE_WAIT %0d: prs0_ready withheld in %0d cycles from %0d to %0d, while releases had egress 0 to themselves",
                              release_wait, low_cycles, first_low, last_low));
      end
      stop_sources();
      wait_idle();
    end
    reg_write(REG_RELEASE_CFG, 32'd16);
  endtask

  // ------------------------------------------------------------------
  // Releases at full rate, run after the workload, whose figures sign-off reads
  // ------------------------------------------------------------------

  task automatic run_full_rate_release();
    logic [127:0] query;

    // Design review R4
    begin_test("r4_full_rate_release");
    begin
      logic [103:0] flow_key;
      logic [103:0] only[$];
      logic [103:0] loads[$];
      longint respond;
      longint start;
      int held_count;
      longint first_known;
      flow_key = silent_key(3);
      only.push_back(flow_key);
      for (int index = 0; index < 6; index++) loads.push_back(local_key(index % 3));
      start = accepted_count[0];
      start_sources(only, loads);
      while (accepted_count[0] - start < 100) @(posedge clk);
      wait_query(flow_key, query);
      respond = cycle;
      respond_at(answer_for(query), respond);
      held_count = int'(accepted_count[0] - start);
      wait_cycles(700);
      stop_sources();
      wait_idle();
      first_known = -1;
      foreach (model.by_serial[number]) begin
        desc_c item;
        item = model.by_serial[number];
        if (item.flow.key == flow_key && item.verdict[7:6] == KIND_KNOWN && (first_known < 0 || item.accepted < first_known)) begin
          first_known = item.accepted;
        end
      end
      $display("  %0d held before the response, first known descriptor accepted %0d cycles after it", held_count,
               first_known - respond);
      if (first_known < 0 || first_known > respond + 2 * held_count + 300) begin
        model.error("the pending entry did not retire while its flow was offered at full rate");
      end
    end

    // Design review L6: answer a backlog of one flow late, with no other traffic, and time its drain.
    // The 210 held descriptors and the entry's spare slot leave 45 of the 256 slots free, above the
    // 40 at which ready falls, so every descriptor is accepted before the response.
    begin
      logic [103:0] backlog_key;
      int serials[$];
      int backlog;
      longint first_left;
      longint last_left;
      longint rate;
      backlog = 210;
      backlog_key = silent_key(3);
      for (int index = 0; index < backlog; index++) begin
        serials.push_back(send(index % 2, backlog_key));
        expect_verdict(serials[index], response_code(backlog_key));
      end
      wait_sent();
      wait_query(backlog_key, query);
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      wait_idle(4 * backlog + 1000, "idle after the backlog drained");
      first_left = NEVER;
      last_left = -1;
      foreach (serials[index]) begin
        if (!has_left(serials[index])) continue;
        if (left_at(serials[index]) < first_left) first_left = left_at(serials[index]);
        if (left_at(serials[index]) > last_left) last_left = left_at(serials[index]);
      end
      if (last_left <= first_left) begin
        model.error($sformatf("the backlog of %0d descriptors did not drain", backlog));
      end else begin
        rate = longint'(backlog - 1) * 1000 / (last_left - first_left);
        $display("  %0d held descriptors of one bank left in %0d cycles", backlog, last_left - first_left + 1);
        $display("FIGURE release_rate %0d", rate);
        if (rate < 950) model.error($sformatf("a held backlog drained at %0d per 1000 cycles, below 950", rate));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Update races, stale responses and time-outs on reused entries
  // ------------------------------------------------------------------

  task automatic run_races();
    int serial;
    logic [127:0] query;
    longint rate;
    standard_setup();

    // Design review R5
    begin_test("r5_update_cost");
    begin
      logic [103:0] keys[$];
      logic [103:0] none[$];
      longint first;
      longint earlier;
      for (int index = 0; index < 6; index++) keys.push_back(remote_key(2));
      make_known(keys);
      start_sources(none, keys);
      wait_cycles(50);
      first = cycle;
      earlier = accepted_count[1];
      for (int step = 0; step < 100; step++) begin
        install_at(keys[step % 6], model.flow_of(keys[step % 6]).answer_owner, model.flow_of(keys[step % 6]).answer_state,
                   cycle);
        wait_cycles(8);
      end
      rate = (accepted_count[1] - earlier) * 1000 / (cycle - first);
      $display("  one stream into bank 2 with an install of a present flow every 8 cycles: %0d per 1000 cycles", rate);
      if (rate < 700) model.error($sformatf("installs every 8 cycles left only %0d descriptors per 1000 cycles", rate));
      stop_sources();
      wait_idle();
    end

    begin_test("race_response_then_install");
    for (int gap = 0; gap < 3; gap++) begin
      logic [103:0] flow_key;
      flow_c flow;
      flow_key = silent_directed_key(gap, directed_set(gap));
      flow = model.flow_of(flow_key);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_query(flow_key, query);
      respond_at(answer_for(query), cycle + 2);
      install_at(flow_key, flow.answer_owner + 4'd3, flow.answer_state + 2'd1, cycle + 30 + 20 * gap);
      wait_idle();
      wait_cycles(80);
      flow.answer_owner = flow.answer_owner + 4'd3;
      flow.answer_state = flow.answer_state + 2'd1;
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      one_entry_check(flow_key);
    end

    begin_test("install_during_release");
    for (int offset = 0; offset < 45; offset += 5) begin
      logic [103:0] flow_key;
      flow_c flow;
      int bank;
      bank = (offset / 5) % BANKS;
      flow_key = silent_directed_key(bank, directed_set(bank));
      flow = model.flow_of(flow_key);
      for (int index = 0; index < 24; index++) begin
        serial = send(index % 2, flow_key);
        expect_verdict(serial, response_code(flow_key));
        if (offset < 15) expect_verdict(serial, verdict_code(KIND_INSTALL, flow.answer_state, flow.answer_owner + 4'd6));
      end
      wait_sent();
      wait_query(flow_key, query);
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      install_at(flow_key, flow.answer_owner + 4'd6, flow.answer_state, cycle + offset);
      wait_idle();
      wait_cycles(40);
      flow.answer_owner = flow.answer_owner + 4'd6;
      serial = send(0, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      one_entry_check(flow_key);
    end

    begin_test("alias_meets_open_entry");
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [103:0] flow_key;
      logic [103:0] alias_key;
      logic [33:0] hash;
      flow_c flow;
      int set;
      set = directed_set(bank);
      flow_key = silent_directed_key(bank, set);
      hash = flow_hash(flow_key);
      alias_key = key_with(bank, set, longint'(hash[33:10]));
      flow = model.flow_of(flow_key);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_query(flow_key, query);
      install_at(alias_key, flow.answer_owner + 4'd3, flow.answer_state, cycle);
      wait_cycles(int'(UPDATE_MAX) + 8);
      serial = send(1, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      wait_idle();
      serial = send(0, alias_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      one_entry_check(flow_key);
    end

    begin_test("allocation_meets_write");
    for (int offset = -4; offset <= 8; offset++) begin
      logic [103:0] flow_key;
      logic [103:0] other;
      logic [33:0] hash;
      longint at;
      int bank;
      int set;
      bank = (offset + 4) % BANKS;
      set = directed_set(bank);
      flow_key = key_with(bank, set);
      hash = flow_hash(flow_key);
      other = (offset % 2 == 0) ? key_with(bank, set, longint'(hash[33:10])) : key_with(bank, set);
      at = cycle + 10;
      install_at(other, 4'd2, 2'd2, at + offset);
      send_at(0, flow_key, at, serial);
      wait_idle();
      wait_cycles(80);
      one_entry_check(flow_key);
    end

    // Second review S5
    begin_test("s5_install_then_response");
    for (int offset = 0; offset < 6; offset++) begin
      logic [103:0] flow_key;
      flow_c flow;
      logic [7:0] by_install;
      flow_key = silent_directed_key(offset % 4, directed_set(offset % 4));
      flow = model.flow_of(flow_key);
      by_install = verdict_code(KIND_INSTALL, flow.answer_state + 2'd2, flow.answer_owner + 4'd5);
      for (int index = 0; index < 8; index++) begin
        serial = send(index % 2, flow_key);
        expect_verdict(serial, by_install);
        if (offset < 4) expect_verdict(serial, response_code(flow_key));
      end
      wait_query(flow_key, query);
      install_at(flow_key, flow.answer_owner + 4'd5, flow.answer_state + 2'd2, cycle + 1);
      respond_at(answer_for(query), cycle + 1 + 4 * offset);
      wait_idle();
      wait_cycles(40);
      flow.answer_owner = flow.answer_owner + 4'd5;
      flow.answer_state = flow.answer_state + 2'd2;
      serial = send(0, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      one_entry_check(flow_key);
    end

    begin_test("race_same_cycle");
    for (int offset = -4; offset <= 4; offset++) begin
      logic [103:0] flow_key;
      flow_c flow;
      longint at;
      flow_key = silent_directed_key((offset + 4) % 4, directed_set((offset + 4) % 4));
      flow = model.flow_of(flow_key);
      for (int index = 0; index < 3; index++) void'(send(index % 2, flow_key));
      wait_query(flow_key, query);
      at = cycle + 6;
      install_at(flow_key, flow.answer_owner + 4'd1, flow.answer_state, at + (offset < 0 ? -offset : 0));
      respond_at(answer_for(query), at + (offset > 0 ? offset : 0));
      wait_idle();
      wait_cycles(80);
      flow.answer_owner = flow.answer_owner + 4'd1;
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      if (offset % 2 == 0) one_entry_check(flow_key);
    end

    begin_test("model_write_forwarding");
    for (int offset = -3; offset <= 10; offset++) begin
      logic [103:0] flow_key;
      flow_c flow;
      longint at;
      flow_key = silent_directed_key((offset + 3) % 4, directed_set((offset + 3) % 4));
      flow = model.flow_of(flow_key);
      at = cycle + 8;
      install_at(flow_key, flow.answer_owner, flow.answer_state, at + offset);
      send_at(offset % 2 == 0 ? 0 : 1, flow_key, at, serial);
      expect_verdict(serial, known_code(flow_key));
      expect_verdict(serial, install_code(flow_key));
      wait_idle();
      wait_cycles(80);
      serial = send(0, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      if (offset % 3 == 0) one_entry_check(flow_key);
    end

    begin_test("race_two_installs");
    for (int gap = 0; gap < 3; gap++) begin
      logic [103:0] flow_key;
      flow_c flow;
      flow_key = remote_key(gap);
      flow = model.flow_of(flow_key);
      install_at(flow_key, flow.answer_owner + 4'd7, flow.answer_state + 2'd3, cycle + 2);
      install_at(flow_key, flow.answer_owner, flow.answer_state, cycle + 2 + gap);
      wait_cycles(int'(UPDATE_MAX) + 20);
      serial = send(gap % 2, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
    end

    begin_test("stale_messages");
    begin
      logic [103:0] flow_key;
      logic [127:0] bad;
      int serials[$];
      flow_key = silent_key(1);
      serials.push_back(send(0, flow_key));
      serials.push_back(send(1, flow_key));
      foreach (serials[index]) expect_verdict(serials[index], response_code(flow_key));
      wait_query(flow_key, query);
      bad = answer_for(query);
      bad[113:110] = bad[113:110] + 4'd1;
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[3:0] = ~bad[3:0];
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[109:104] = 6'(16 * 1 + 15);
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[109:104] = 6'(16 * 0 + int'(query[107:104]));
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[127:126] = 2'b00;
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[127:126] = 2'b11;
      respond_at(bad, cycle + 1);
      bad = answer_for(query);
      bad[127:126] = 2'b01;
      respond_at(bad, cycle + 1);
      wait_cycles(100);
      foreach (serials[index]) begin
        if (has_left(serials[index])) model.error("a stale or malformed response released a held descriptor");
      end
      respond_at(answer_for(query), cycle);
      wait_idle();
    end

    begin_test("stale_duplicate_after_retry");
    begin
      logic [103:0] flow_key;
      logic [127:0] second;
      flow_c flow;
      set_tracker(16, 2, 2);
      flow_key = silent_key(0);
      flow = model.flow_of(flow_key);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_query(flow_key, query);
      while (query_time(flow_key, 1) < 0 && cycle < query_time(flow_key, 0) + 200) @(posedge clk);
      if (query_time(flow_key, 1) < 0) model.error("no retry after the first attempt timed out");
      respond_at(answer_for(query), cycle + 1);
      second = answer_for(query);
      second[117:114] = second[117:114] + 4'd1;
      respond_at(second, cycle + 2);
      respond_at(answer_for(query), cycle + 30);
      wait_idle();
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      set_tracker(256, 4, 2);
    end

    // A flow ends by install, and a new flow opens its index with the next
    // generation. An answer with the first flow's key that names the new
    // generation comes around the new flow's acceptance, and must be stale
    // in every cycle.
    begin_test("stale_answer_next_generation");
    begin
      logic [31:0] stale_before;
      logic [31:0] stale_after;
      int aimed;
      int sent;
      aimed = 0;
      sent = 0;
      reg_read(REG_COUNTERS + 4 * CNT_STALE, stale_before);
      for (int offset = -2; offset <= 24; offset++) begin
        logic [103:0] first;
        logic [103:0] flow_key;
        logic [127:0] first_query;
        logic [127:0] stale;
        longint at;
        int bank;
        bank = (offset + 2) % BANKS;

        // open and end the first flow's entry
        first = silent_key(bank);
        serial = send(0, first);
        expect_verdict(serial, install_code(first));
        wait_query(first, first_query);
        install_at(first, model.flow_of(first).answer_owner, model.flow_of(first).answer_state, cycle);
        wait_idle();
        wait_cycles(20);

        // answer the first flow's key with the next generation around the new flow
        flow_key = silent_key(bank);
        at = cycle + 20;
        stale = response_message(first, int'(first_query[109:104]), int'(first_query[113:110] + 4'd1), 4'd7, 2'd3,
                                 6'($urandom));
        respond_at(stale, at + offset);
        sent++;
        send_at(1, flow_key, at, serial);
        expect_verdict(serial, response_code(flow_key));
        wait_query(flow_key, query, 200);
        while (cycle < at + offset + 2) @(posedge clk);
        if (rx_taken_at - accepted_at(serial) == offset &&
            query[113:104] == {first_query[113:110] + 4'd1, first_query[109:104]}) begin
          aimed++;
        end
        wait_cycles(40);
        $display("  offset %0d: answer taken %0d cycles after acceptance, new query index %0d generation %0d, %s", offset,
                 rx_taken_at - accepted_at(serial), query[109:104], query[113:110], has_left(serial) ? "left" : "held");
        if (has_left(serial)) begin
          model.error($sformatf("offset %0d: the new flow left with %s before its own answer, after an answer to flow %h",
                                offset, verdict_name(verdict_of(serial)), first));
        end
        respond_at(answer_for(query), cycle);
        wait_idle();
      end
      wait_cycles(int'(COUNT_DELAY) + 4);
      reg_read(REG_COUNTERS + 4 * CNT_STALE, stale_after);
      $display("  %0d of %0d offsets placed as aimed, STALE rose by %0d", aimed, sent, stale_after - stale_before);
      if (stale_after - stale_before != sent) begin
        model.error($sformatf("STALE rose by %0d after %0d answers to ended flows", stale_after - stale_before, sent));
      end
      if (aimed < 20) model.error($sformatf("only %0d of %0d offsets placed the answer as aimed", aimed, sent));
    end

    // Cases from the protocol models
    begin_test("model_append_release_port");
    for (int offset = 0; offset < 10; offset++) begin
      logic [103:0] first;
      logic [103:0] second;
      longint at;
      int set;
      set = directed_set(0);
      first = silent_directed_key(0, set);
      second = key_with(0, set);
      serial = send(0, first);
      expect_verdict(serial, install_code(first));
      wait_query(first, query);
      at = cycle + 6;
      install_at(first, model.flow_of(first).answer_owner, model.flow_of(first).answer_state, at);
      send_at(1, second, at + offset, serial);
      expect_verdict(serial, response_code(second));
      serial = send(0, first);
      expect_verdict(serial, install_code(first));
      expect_verdict(serial, known_code(first));
      wait_idle();
    end

    begin_test("model_cancel_before_query");
    for (int offset = -2; offset < 6; offset++) begin
      logic [103:0] flow_key;
      longint at;
      flow_key = key_with(1, directed_set(1));
      at = cycle + 8;
      install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state, at + offset);
      send_at(0, flow_key, at, serial);
      expect_verdict(serial, install_code(flow_key));
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
    end

    begin_test("model_install_meets_entry");
    for (int offset = 0; offset < 6; offset++) begin
      logic [103:0] flow_key;
      flow_c flow;
      answer_delay_min = 1;
      answer_delay_max = 3;
      flow_key = key_with(2, directed_set(2));
      flow = model.flow_of(flow_key);
      install_at(flow_key, flow.answer_owner + 4'd2, flow.answer_state, cycle + 8 + offset);
      send_at(0, flow_key, cycle + 8, serial);
      expect_verdict(serial, verdict_code(KIND_INSTALL, flow.answer_state, flow.answer_owner + 4'd2));
      expect_verdict(serial, verdict_code(KIND_KNOWN, flow.answer_state, flow.answer_owner + 4'd2));
      expect_verdict(serial, response_code(flow_key));
      wait_idle();
      answer_delay_min = 4;
      answer_delay_max = 12;
      wait_cycles(80);
      flow.answer_owner = flow.answer_owner + 4'd2;
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
      if (offset % 2 == 0) one_entry_check(flow_key);
    end

    begin_test("model_previous_allocation");
    for (int round = 0; round < 4; round++) begin
      logic [103:0] flow_key;
      flow_key = remote_key(round);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      serial = send(1, flow_key);
      expect_verdict(serial, response_code(flow_key));
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_idle();
      if (queries_of(flow_key) != 1) model.error($sformatf("flow sent %0d queries for descriptors in back-to-back cycles", queries_of(flow_key)));
    end

    begin_test("model_release_leaves_merge");
    reg_write(REG_RELEASE_CFG, 32'd40);
    for (int offset = 0; offset < 30; offset += 3) begin
      logic [103:0] flow_key;
      logic [103:0] loads[$];
      logic [103:0] none[$];
      longint at;
      flow_key = silent_key(0);
      for (int bank = 1; bank < BANKS; bank++) loads.push_back(remote_key(bank));
      make_known(loads);
      serial = send(0, flow_key);
      expect_verdict(serial, install_code(flow_key));
      wait_query(flow_key, query);
      start_sources(loads, none);
      wait_cycles(20);
      at = cycle + 2;
      install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state, at);
      send_at(1, flow_key, at + offset, serial);
      expect_verdict(serial, install_code(flow_key));
      expect_verdict(serial, known_code(flow_key));
      wait_cycles(60);
      stop_sources();
      wait_idle();
    end
    reg_write(REG_RELEASE_CFG, 32'd16);

    begin_test("model_response_after_release");
    for (int offset = 8; offset < 40; offset += 4) begin
      logic [103:0] flow_key;
      flow_c flow;
      flow_key = silent_key(3);
      flow = model.flow_of(flow_key);
      serial = send(0, flow_key);
      expect_verdict(serial, verdict_code(KIND_INSTALL, flow.answer_state + 2'd1, flow.answer_owner));
      wait_query(flow_key, query);
      install_at(flow_key, flow.answer_owner, flow.answer_state + 2'd1, cycle + 1);
      respond_at(answer_for(query), cycle + 1 + offset);
      wait_idle();
      wait_cycles(40);
      flow.answer_state = flow.answer_state + 2'd1;
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
    end

    begin_test("model_response_reused_entry");
    for (int offset = 0; offset < 24; offset += 2) begin
      logic [103:0] first;
      logic [103:0] later[$];
      longint at;
      first = silent_key(1);
      serial = send(0, first);
      expect_verdict(serial, install_code(first));
      expect_verdict(serial, response_code(first));
      wait_query(first, query);
      at = cycle + 2;
      install_at(first, model.flow_of(first).answer_owner, model.flow_of(first).answer_state, at);
      respond_at(answer_for(query), at + offset / 2);
      for (int index = 0; index < 3; index++) begin
        later.push_back(silent_key(1));
        send_at(1, later[index], at + offset + 3 * index, serial);
        expect_verdict(serial, response_code(later[index]));
      end
      wait_cycles(60);
      foreach (later[index]) begin
        answer_now(later[index], 1);
      end
      wait_idle();
    end

    begin_test("model_generation_wrap_update");
    for (int offset = 0; offset < 8; offset++) begin
      logic [103:0] first;
      logic [103:0] others[$];
      logic [103:0] later;
      flow_c flow;
      longint at;
      first = silent_key(2);
      flow = model.flow_of(first);
      serial = send(0, first);
      expect_verdict(serial, response_code(first));
      expect_verdict(serial, install_code(first));
      wait_query(first, query);
      for (int index = 0; index < 4; index++) others.push_back(remote_key(2));
      at = cycle + 4;
      respond_at(answer_for(query), at);
      foreach (others[index]) install_at(others[index], 4'd1, 2'd1, at + index);
      install_at(first, flow.answer_owner, flow.answer_state, at + offset);
      later = silent_key(2);
      send_at(1, later, at + 12, serial);
      expect_verdict(serial, response_code(later));
      wait_cycles(60);
      answer_now(later, 1);
      wait_idle();
    end

    begin_test("model_stale_match");
    set_tracker(4, 2, 0);
    for (int offset = 0; offset < 16; offset++) begin
      logic [103:0] first;
      logic [103:0] other;
      longint at;
      int set;
      set = directed_set(0);
      first = silent_directed_key(0, set);
      other = silent_directed_key(0, set);
      serial = send(0, first);
      expect_verdict(serial, install_code(first));
      wait_query(first, query);
      at = cycle + 2;
      send_at(0, other, at, serial);
      expect_verdict(serial, VERDICT_TIMEOUT);
      install_at(first, model.flow_of(first).answer_owner, model.flow_of(first).answer_state, at + 2);
      send_at(1, first, at + offset, serial);
      expect_verdict(serial, install_code(first));
      expect_verdict(serial, known_code(first));
      wait_idle();
    end
    set_tracker(256, 4, 2);

    begin_test("model_timeout_after_install");
    set_tracker(4, 4, 1);
    for (int offset = 0; offset < 36; offset += 3) begin
      logic [103:0] flow_key;
      int pair[2];
      flow_key = silent_key(3);
      pair[0] = send(0, flow_key);
      pair[1] = send(1, flow_key, 1);
      wait_query(flow_key, query);
      install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state,
                 query_time(flow_key) + 12 + offset);
      wait_idle();
      if (verdict_of(pair[0]) != verdict_of(pair[1])) begin
        model.error($sformatf("two descriptors held in one entry left with %s and %s", verdict_name(verdict_of(pair[0])),
                              verdict_name(verdict_of(pair[1]))));
      end
    end
    set_tracker(256, 4, 2);

    // Second review S3
    begin_test("s3_timeout_after_reuse");
    set_tracker(4, 4, 0);
    answer_delay_min = 1;
    answer_delay_max = 1;
    begin
      int reused;
      int by_install;
      int serials[$];
      reused = 0;
      by_install = 0;
      for (int offset = 6; offset <= 30; offset += 2) begin
        logic [103:0] first_key;
        logic [103:0] later[$];
        logic [127:0] later_query;
        longint sent_at;
        first_key = silent_key(2);
        serial = send(0, first_key);
        serials.push_back(serial);
        expect_verdict(serial, install_code(first_key));
        expect_verdict(serial, VERDICT_TIMEOUT);
        wait_query(first_key, query);
        sent_at = query_time(first_key);
        install_at(first_key, model.flow_of(first_key).answer_owner, model.flow_of(first_key).answer_state, sent_at + offset);
        for (int index = 0; index < 3; index++) later.push_back(remote_key(2));
        foreach (later[index]) begin
          send_at(1, later[index], sent_at + offset + 4 + 5 * index, serial);
          expect_verdict(serial, response_code(later[index]));
        end
        wait_idle();
        foreach (later[index]) begin
          later_query = last_query(later[index]);
          if (later_query[109:104] == query[109:104]) reused++;
        end
      end
      foreach (serials[index]) if (verdict_of(serials[index])[7:6] == KIND_INSTALL) by_install++;
      $display("  %0d of %0d first flows ended by install, the rest by time-out; %0d later flows reused the first flow's index",
               by_install, serials.size(), reused);
    end
    answer_delay_min = 4;
    answer_delay_max = 12;
    set_tracker(256, 4, 2);

    run_fill_records();
  endtask

  // ------------------------------------------------------------------
  // Fill way of a pending entry, kept current while the entry is open
  // ------------------------------------------------------------------

  // Next fresh set of a bank for the record tests, given a remote owner on first use
  task automatic next_record_set(input int bank, output int set);
    int found;
    found = -1;
    set = 0;
    while (found < record_next[bank]) begin
      set++;
      if (set % 3 != 0 && !remote_or_directed(set)) found++;
    end
    record_next[bank]++;
    if (!record_programmed[set]) begin
      logic [31:0] word;
      for (int other = 0; other < BANKS; other++) word[8*other +: 8] = {1'b1, 3'($urandom), owner_of_set(set, other)};
      reg_write(REG_OWNER_TABLE + 12'(4 * set), word);
      record_programmed[set] = 1'b1;
    end
  endtask

  function automatic bit remote_or_directed(int set);
    foreach (remote_sets[index]) if (remote_sets[index] == set) return 1'b1;
    foreach (directed_sets[index]) if (directed_sets[index] == set) return 1'b1;
    foreach (own_sets[index]) if (own_sets[index] == set) return 1'b1;
    return 1'b0;
  endfunction

  // Open the lowest pending entries of a bank with unanswered flows
  task automatic open_entries(input int bank, input int count, output logic [103:0] fillers[$]);
    logic [127:0] query;
    fillers = {};
    for (int index = 0; index < count; index++) begin
      fillers.push_back(silent_key(bank));
      void'(send(0, fillers[index]));
    end
    foreach (fillers[index]) wait_query(fillers[index], query);
  endtask

  // Open one more pending entry in every bank with an unanswered flow
  task automatic open_fillers(ref logic [103:0] fillers[$]);
    logic [127:0] query;
    logic [103:0] added[BANKS];
    for (int bank = 0; bank < BANKS; bank++) begin
      added[bank] = silent_key(bank);
      fillers.push_back(added[bank]);
      void'(send(bank % 2, added[bank]));
    end
    for (int bank = 0; bank < BANKS; bank++) wait_query(added[bank], query);
  endtask

  // End the filler entries by install
  task automatic close_entries(input logic [103:0] fillers[$]);
    foreach (fillers[index]) begin
      flow_c flow;
      flow = model.flow_of(fillers[index]);
      install_at(fillers[index], flow.answer_owner, flow.answer_state, cycle);
    end
  endtask

  // Open a pending entry for a new flow of the set, with owner and state chosen by the test
  task automatic open_flow(input int bank, input int set, input logic [3:0] owner, input logic [1:0] state,
                           output logic [103:0] flow_key, output logic [127:0] query);
    flow_c flow;
    int serial;
    flow_key = silent_directed_key(bank, set);
    flow = model.flow_of(flow_key);
    flow.answer_owner = owner;
    flow.answer_state = state;
    serial = send(0, flow_key);
    expect_verdict(serial, response_code(flow_key));
    wait_query(flow_key, query);
  endtask

  // Install a list of flows and wait until they are written
  task automatic install_all(input logic [103:0] keys[$]);
    if (keys.size() > 0) make_known(keys);
  endtask

  // Run one record case in every bank, with the flow's pending entry above the open fillers.
  // An alias of the flow is installed while its entry is open (aliased), or other flows of
  // the set are installed before the entry opens (early) and while it is open (late).
  task automatic record_case(input bit aliased, input int early, input int late);
    logic [103:0] flows[BANKS];
    logic [103:0] aliases[BANKS];
    logic [127:0] queries[BANKS];
    logic [103:0] known[$];
    logic [103:0] step[$];
    int sets[BANKS];
    int serial;
    for (int bank = 0; bank < BANKS; bank++) next_record_set(bank, sets[bank]);

    // fill the lowest ways first
    for (int index = 0; index < early; index++) begin
      step = {};
      for (int bank = 0; bank < BANKS; bank++) step.push_back(key_with(bank, sets[bank]));
      install_all(step);
      known = {known, step};
    end

    // open the flows
    for (int bank = 0; bank < BANKS; bank++) begin
      open_flow(bank, sets[bank], aliased ? 4'b0101 : 4'($urandom), aliased ? 2'b01 : 2'($urandom), flows[bank],
                queries[bank]);
    end

    // Give an alias bits that the flow's owner and state lack, so that two entries would show
    if (aliased) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [33:0] hash;
        logic [103:0] alias_key;
        hash = flow_hash(flows[bank]);
        alias_key = key_with(bank, sets[bank], longint'(hash[33:10]));
        install_at(alias_key, 4'b1010, 2'b10, cycle);
        aliases[bank] = alias_key;
      end
      wait_cycles(int'(UPDATE_MAX) + 8);
    end
    for (int index = 0; index < late; index++) begin
      step = {};
      for (int bank = 0; bank < BANKS; bank++) step.push_back(key_with(bank, sets[bank]));
      install_all(step);
      known = {known, step};
    end

    // answer, then every flow of the set must still be known
    for (int bank = 0; bank < BANKS; bank++) respond_at(answer_for(queries[bank]), cycle + 4 * bank);
    wait_cycles(int'(UPDATE_MAX) + 24);
    // A full set gives way 0, the first flow installed, to the response
    foreach (known[index]) begin
      serial = send(index % 2, known[index]);
      if (early + late == 4 && index < BANKS) expect_held(serial);
      else expect_verdict(serial, known_code(known[index]));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      serial = send(bank % 2, flows[bank]);
      expect_verdict(serial, known_code(flows[bank]));
      if (aliased) begin
        serial = send(1 - bank % 2, aliases[bank]);
        expect_verdict(serial, known_code(flows[bank]));
      end
    end
    wait_cycles(40);
  endtask

  // Repeat a record case with the flow in each pending entry of every bank
  task automatic record_sweep(input bit aliased, input int early, input int late);
    logic [103:0] fillers[$];
    $display("  %s, %0d ways used before the entry opens, %0d written while it is open", aliased ? "alias" : "no alias",
             early, late);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      record_case(aliased, early, late);
      if (entry + 1 < ENTRIES) open_fillers(fillers);
    end
    close_entries(fillers);
    wait_idle();
  endtask

  task automatic run_fill_records();
    int serial;
    set_tracker(256, 0, 2);

    // A directory write before a core reset must leave no trace in the records of entries opened after it
    begin_test("fill_record_after_reset");
    begin
      logic [103:0] stale[$];
      int sets[BANKS];
      for (int bank = 0; bank < BANKS; bank++) begin
        next_record_set(bank, sets[bank]);
        stale.push_back(key_with(bank, sets[bank]));
        make_known(stale[bank:bank]);
      end
      core_reset(32);
      wait_ready();
      clear_key_use();
      standard_setup();
      set_tracker(256, 0, 2);
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [103:0] fillers[$];
        logic [103:0] others[$];
        logic [103:0] flow_key;
        logic [127:0] query;
        int set;
        next_record_set(bank, set);
        open_entries(bank, (bank + 1) % BANKS, fillers);
        open_flow(bank, set, 4'($urandom), 2'($urandom), flow_key, query);
        respond_at(answer_for(query), cycle);
        wait_cycles(int'(UPDATE_MAX) + 8);

        // Fill the set, then evict way 0, which must hold the flow
        for (int index = 0; index < 4; index++) begin
          others.push_back(key_with(bank, set));
          make_known(others[index:index]);
        end
        serial = send(0, flow_key);
        expect_held(serial);
        serial = send(1, others[0]);
        expect_verdict(serial, known_code(others[0]));
        wait_cycles(40);
        fillers.push_back(flow_key);
        close_entries(fillers);
        wait_idle();
      end
    end

    begin_test("fill_record_alias");
    record_sweep(1, 0, 0);
    record_sweep(1, 1, 0);

    begin_test("fill_record_installs");
    for (int early = 0; early < 4; early++) record_sweep(0, early, 1);
    record_sweep(0, 1, 2);
    set_tracker(256, 4, 2);
  endtask

  // ------------------------------------------------------------------
  // Retries and time-outs
  // ------------------------------------------------------------------

  // Retries of a bank 3 flow among new flows of banks 0 to 2
  task automatic retry_rounds(input bit answered, input int rounds);
    int serial;
    logic [127:0] query;
    longint bound;
    longint worst;
    int responses;
    set_tracker(8, 2, 3);
    tx_ready_mode = 0;

    // The due cycle is the latest time-out. The retry may then still need
    // its pick, the record-memory read, the message build and the output
    // register, about six cycles, and one more behind a query write or a
    // response read.
    bound = 8;
    worst = 0;
    responses = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [103:0] flow_key;
      logic [103:0] new_flows[$];
      int counts[2];
      int since;
      longint waits[3];
      longint idle[3];
      int taken[3];
      since = query_log.size();

      // open an unanswered bank 3 flow
      flow_key = silent_key(3);
      serial = send(round % 2, flow_key);
      expect_verdict(serial, VERDICT_TIMEOUT);
      wait_query(flow_key, query, 300, since);

      // offer new flows on both streams, two banks in every cycle
      counts[0] = $urandom_range(10, 30);
      counts[1] = $urandom_range(10, 30);
      for (int index = 0; index < 30; index++) begin
        for (int stream = 0; stream < 2; stream++) begin
          if (index >= counts[stream]) continue;
          new_flows.push_back(answered ? remote_key((index + stream) % 3) : silent_key((index + stream) % 3));
          void'(send(stream, new_flows[new_flows.size()-1]));
        end
      end
      wait_idle(3000);

      // check the transfer count
      if (queries_of(flow_key) != 4) begin
        model.error($sformatf("the bank 3 flow was sent %0d times, not 4", queries_of(flow_key)));
        continue;
      end

      // Count the idle link cycles from each retry's due cycle to its transfer.
      // The block sends at most one message every three cycles, so the two
      // cycles after a transfer are not idle. With link_tx_ready held high,
      // any other cycle without a transfer had room and no query on the link.
      for (int attempt = 1; attempt <= 3; attempt++) begin
        longint due;
        longint sent;
        longint latest;
        int next;
        due = query_time(flow_key, attempt - 1) + 2 * 8 + 8;
        sent = query_time(flow_key, attempt);
        waits[attempt-1] = sent - due;
        idle[attempt-1] = 0;
        latest = 0;
        next = since;
        for (longint at = due + 1; at < sent; at++) begin
          while (next < query_log.size() && query_log[next].at <= at) begin
            latest = query_log[next].at;
            next++;
          end
          if (at >= latest + 3) idle[attempt-1]++;
        end

        // count the responses taken while the retry waited
        taken[attempt-1] = 0;
        foreach (model.queries[index]) begin
          foreach (model.queries[index].response_at[pick]) begin
            if (model.queries[index].response_at[pick] > due && model.queries[index].response_at[pick] <= sent) begin
              taken[attempt-1]++;
            end
          end
        end
        responses += taken[attempt-1];
        if (idle[attempt-1] > worst) worst = idle[attempt-1];
        if (idle[attempt-1] > bound) begin
          model.error($sformatf("retry %0d of the bank 3 flow waited %0d idle link cycles after it was due (bound %0d)",
                                attempt, idle[attempt-1], bound));
        end
      end
      $display("  round %0d: %0d and %0d new flows, retries sent %0d %0d %0d cycles after due, %0d %0d %0d idle, responses %0d %0d %0d",
               round, counts[0], counts[1], waits[0], waits[1], waits[2], idle[0], idle[1], idle[2], taken[0], taken[1], taken[2]);
    end
    $display("  %0d rounds, longest idle wait of a due retry %0d cycles (bound %0d), %0d responses while retries waited",
             rounds, worst, bound, responses);

    // check that responses competed
    if (answered && responses < rounds) model.error($sformatf("only %0d responses came while the retries waited", responses));
  endtask

  task automatic run_timeouts();
    int serial;
    logic [127:0] query;
    standard_setup();

    begin_test("retry_timing");
    begin
      logic [103:0] flow_key;
      int serials[$];
      set_tracker(16, 3, 2);
      flow_key = silent_key(0);
      for (int index = 0; index < 3; index++) begin
        serials.push_back(send(index % 2, flow_key));
        expect_verdict(serials[index], VERDICT_TIMEOUT);
      end
      wait_idle(600);
      for (int attempt = 1; attempt <= 2; attempt++) begin
        longint spacing;
        spacing = query_time(flow_key, attempt) - query_time(flow_key, attempt - 1);
        if (spacing < 32 || spacing > 56 + 2) begin
          model.error($sformatf("retry %0d came %0d cycles after the previous attempt, time-out is 32 to 56", attempt, spacing));
        end
      end
      if (left_at(serials[0]) > query_time(flow_key, 2) + 56 + 40) begin
        model.error($sformatf("release after the last time-out took %0d cycles", left_at(serials[0]) - query_time(flow_key, 2)));
      end
    end

    begin_test("response_to_retry");
    begin
      logic [103:0] flow_key;
      flow_key = remote_key(1);
      answer_attempt[flow_key] = 1;
      serial = send(1, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_idle(600);
      if (queries_of(flow_key) != 2) model.error($sformatf("flow answered after its retry sent %0d queries", queries_of(flow_key)));
    end

    begin_test("retries_zero");
    begin
      logic [103:0] flow_key;
      set_tracker(8, 2, 0);
      flow_key = silent_key(2);
      serial = send(0, flow_key);
      expect_verdict(serial, VERDICT_TIMEOUT);
      wait_idle(600);
      if (queries_of(flow_key) != 1) model.error("a query was retried with RETRIES 0");
    end

    begin_test("tick_zero_counts_one");
    begin
      logic [103:0] flow_key;
      longint took;
      set_tracker(0, 15, 0);
      flow_key = silent_key(3);
      serial = send(1, flow_key);
      expect_verdict(serial, VERDICT_TIMEOUT);
      wait_idle(600);
      took = left_at(serial) - query_time(flow_key);
      if (took < 14 || took > 23 + 40) model.error($sformatf("TICK 0 with TICKS 15 timed out after %0d cycles", took));
    end

    begin_test("timeouts_off");
    begin
      logic [103:0] flow_key;
      int serials[$];
      set_tracker(1, 0, 2);
      flow_key = silent_key(0);
      for (int index = 0; index < 2; index++) begin
        serials.push_back(send(index, flow_key));
        expect_verdict(serials[index], install_code(flow_key));
      end
      wait_cycles(1500);
      if (queries_of(flow_key) != 1) model.error("a query was retried with TICKS 0");
      foreach (serials[index]) if (has_left(serials[index])) model.error("a held descriptor left with time-outs off");
      install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state, cycle);
      wait_idle();
    end

    begin_test("timeout_vs_late_response");
    set_tracker(8, 4, 0);
    for (int delay = 12; delay <= 52; delay += 2) begin
      logic [103:0] flow_key;
      flow_key = silent_key(delay % 4);
      serial = send(delay % 2, flow_key);
      if (delay < 16) expect_verdict(serial, response_code(flow_key));
      else if (delay > 48) expect_verdict(serial, VERDICT_TIMEOUT);
      wait_query(flow_key, query);
      respond_at(answer_for(query), query_time(flow_key) + delay);
      wait_idle(600);
    end

    begin_test("model_generation_wrap_link");
    begin
      logic [103:0] flow_key;
      logic [127:0] stale;
      int earlier;
      set_tracker(4, 2, 0);
      flow_key = silent_key(2);
      for (int round = 0; round < 100; round++) begin
        serial = send(round % 2, flow_key);
        expect_verdict(serial, VERDICT_TIMEOUT);
        wait_idle(600);
        query = last_query(flow_key);
        if (query[113:110] >= 4'd5) break;
      end
      set_tracker(16, 2, 0);
      earlier = queries_of(flow_key);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      for (int step = 0; step < 300 && queries_of(flow_key) == earlier; step++) @(posedge clk);
      query = last_query(flow_key);
      $display("  query of one flow after repeated time-outs: index %0d generation %0d", query[109:104], query[113:110]);
      for (int delta = 4; delta < 16; delta += 4) begin
        stale = answer_for(query);
        stale[113:110] = stale[113:110] - 4'(delta);
        stale[117:114] = stale[117:114] + 4'(delta);
        respond_at(stale, cycle);
      end
      respond_at(answer_for(query), cycle);
      wait_idle(600);
    end

    begin_test("generation_every_entry");
    begin
      logic [103:0] keys[$];
      int serials[$];
      set_tracker(4, 2, 0);
      answer_delay_min = 1;
      answer_delay_max = 2;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < ENTRIES; index++) keys.push_back(remote_key(bank));
      end
      for (int round = 0; round < 8; round++) begin
        serials.delete();
        foreach (keys[index]) begin
          if ((index + round) % 3 == 0) silent_flow[keys[index]] = 1'b1;
          else silent_flow.delete(keys[index]);
          serials.push_back(send(index % 2, keys[index]));
        end
        wait_idle(3000);
        foreach (serials[index]) begin
          if (verdict_of(serials[index]) == VERDICT_TIMEOUT &&
              left_at(serials[index]) > query_time(keys[index]) + 4 * 2 + 8 + 200) begin
            model.error($sformatf("time-out release of flow %0d came %0d cycles after its query", index,
                                  left_at(serials[index]) - query_time(keys[index])));
          end
        end
        foreach (keys[index]) begin
          if (verdict_of(serials[index])[7:6] == KIND_RESPONSE) keys[index] = remote_key(model.flow_of(keys[index]).bank);
        end
      end
      begin
        int highest[QUERY_INDEXES];
        int reached;
        foreach (query_log[index]) begin
          if (int'(query_log[index].message[113:110]) > highest[query_log[index].message[109:104]]) begin
            highest[query_log[index].message[109:104]] = int'(query_log[index].message[113:110]);
          end
        end
        reached = 0;
        foreach (highest[index]) if (highest[index] >= 5) reached++;
        $display("  %0d of %0d query indexes reached generation 5 or more", reached, BANKS * ENTRIES);
      end
      answer_delay_min = 4;
      answer_delay_max = 12;
    end

    begin_test("parallel_timeouts");
    begin
      logic [103:0] keys[$];
      set_tracker(16, 2, 2);
      tx_ready_mode = 1;
      tx_ready_percent = 40;
      for (int index = 0; index < 12; index++) begin
        keys.push_back(index < 6 ? silent_key(index % 4) : remote_key(index % 4));
        void'(send(index % 2, keys[index]));
      end
      answer_delay_min = 20;
      answer_delay_max = 80;
      wait_idle(2000);
      tx_ready_mode = 0;
      answer_delay_min = 4;
      answer_delay_max = 12;
    end

    // A response whose decision waits for the update slot must keep its own key
    // compare while the record RAM serves query writes and sends in the meantime.
    // Installs into bank 0 slow its tracker port, so a burst of bank 0 time-outs
    // holds the slot for several cycles at a time.
    begin_test("response_behind_timeouts");
    begin
      logic [103:0] silent[$];
      logic [103:0] answered[$];
      int silent_serials[$];
      int answered_serials[$];
      longint first_sent;
      longint last_sent;
      longint burst_from;
      longint burst_to;
      int during;
      set_tracker(32, 2, 0);
      answer_delay_min = 2;
      answer_delay_max = 6;

      // open eight unanswered queries in bank 0
      for (int index = 0; index < 8; index++) begin
        silent.push_back(silent_key(0));
        silent_serials.push_back(send(index % 2, silent[index]));
        expect_verdict(silent_serials[index], VERDICT_TIMEOUT);
      end
      foreach (silent[index]) wait_query(silent[index], query);
      first_sent = NEVER;
      last_sent = 0;
      foreach (silent[index]) begin
        if (query_time(silent[index]) < first_sent) first_sent = query_time(silent[index]);
        if (query_time(silent[index]) > last_sent) last_sent = query_time(silent[index]);
      end

      // keep bank 0 busy with installs of new flows across the time-outs
      for (int index = 0; index < 24; index++) begin
        logic [103:0] install_key;
        install_key = invalid_key(0);
        install_at(install_key, model.flow_of(install_key).answer_owner, model.flow_of(install_key).answer_state,
                   first_sent + 24);
      end

      // Query a new flow every other cycle through the burst, so that sends keep
      // reading the record RAM. Only every second flow is answered, which keeps the
      // responses well inside their time-out.
      while (cycle < first_sent + 16) @(posedge clk);
      for (int step = 0; cycle < last_sent + 100; step++) begin
        logic [103:0] flow_key;
        if (step % 2 == 0) begin
          flow_key = remote_key(step / 2 % BANKS);
          serial = send(step / 2 % 2, flow_key);
          answered.push_back(flow_key);
          answered_serials.push_back(serial);
          expect_verdict(serial, response_code(flow_key));
        end else begin
          flow_key = silent_key(1 + step / 2 % 3);
          serial = send(step / 2 % 2, flow_key);
          expect_verdict(serial, VERDICT_TIMEOUT);
        end
        wait_cycles(2);
      end
      wait_idle(2000);

      // count the responses that came while the bank 0 time-outs held the slot
      burst_from = NEVER;
      burst_to = 0;
      foreach (silent_serials[index]) begin
        if (left_at(silent_serials[index]) < burst_from) burst_from = left_at(silent_serials[index]);
        if (left_at(silent_serials[index]) > burst_to) burst_to = left_at(silent_serials[index]);
      end
      during = 0;
      foreach (model.queries[index]) begin
        foreach (answered[pick]) begin
          if (model.queries[index].key == answered[pick] && model.queries[index].response_at.size() > 0 &&
              model.queries[index].response_at[0] >= burst_from - 16 && model.queries[index].response_at[0] <= burst_to) begin
            during++;
          end
        end
      end
      $display("  %0d answered flows, %0d responses during the time-outs of cycles %0d to %0d", answered.size(), during,
               burst_from, burst_to);
      if (during < 4) model.error($sformatf("only %0d responses came during the time-out burst", during));
      answer_delay_min = 4;
      answer_delay_max = 12;
    end

    // Every entry of banks 0 to 2 stays open and asks for a send after each
    // attempt, which keeps the link busy. A new flow's query must still get
    // its turn, behind at most one send of each other record.
    begin_test("query_turn_among_retries");
    begin
      logic [103:0] keys[$];
      logic [103:0] none[$];
      logic [103:0] flow_key;
      longint accepted;
      longint first_sent;
      longint bound;
      set_tracker(1, 1, 7);
      answer_mode = 0;
      for (int bank = 0; bank < 3; bank++) begin
        for (int index = 0; index < 40; index++) keys.push_back(key_with(bank, remote_sets[index % $size(remote_sets)]));
      end
      start_sources(keys, none);
      wait_cycles(300);
      flow_key = remote_key(3);
      serial = send(1, flow_key);
      expect_verdict(serial, VERDICT_TIMEOUT);
      while (accepted_at(serial) < 0) @(posedge clk);
      accepted = accepted_at(serial);

      // each attempt waits at most one time-out and one send of each of 47 other records
      bound = 8 * (9 + 47 * 3);
      while (!has_left(serial) && cycle < accepted + bound + 100) @(posedge clk);
      first_sent = query_time(flow_key);
      $display("  new flow accepted at %0d: first query after %0d cycles, %0d transfers, left after %0d cycles (bound %0d)",
               accepted, first_sent < 0 ? -1 : first_sent - accepted, queries_of(flow_key),
               has_left(serial) ? left_at(serial) - accepted : -1, bound);
      if (first_sent < 0 || first_sent > accepted + 9 + 47 * 3 + 30) begin
        model.error($sformatf("the new flow's query was not sent within %0d cycles among the retries", 9 + 47 * 3 + 30));
      end
      if (!has_left(serial) || left_at(serial) > accepted + bound + 100) begin
        model.error($sformatf("the new flow's entry did not end by time-out within %0d cycles", bound + 100));
      end else if (queries_of(flow_key) != 8) begin
        model.error($sformatf("the new flow's query was sent %0d times, not 8", queries_of(flow_key)));
      end
      stop_sources();
      wait_idle(4000);
      answer_mode = 1;
    end

    // Stream 0 offers a new bank 0 flow and the install port a new bank 0 flow
    // in every cycle, and each bank 0 query is answered within a few cycles.
    // Installs and ageing slow bank 0's tracker port, so a response nearly
    // always waits for the update slot. Unanswered flows of banks 1 to 3 must
    // still be retried and end by time-out while this load runs.
    begin_test("timeout_behind_responses");
    begin
      logic [103:0] silent[$];
      int silent_serials[$];
      longint load_from;
      longint load_end;
      longint retry_bound;
      longint release_bound;
      longint spacing;
      longint took;
      longint worst_spacing;
      longint worst_release;
      int retries_in_load;
      int releases_in_load;
      int bank0_queries;
      int bank0_retries;
      set_tracker(32, 2, 2);
      reg_write(REG_AGE_CFG, 32'd4);
      answer_delay_min = 2;
      answer_delay_max = 8;
      load_from = cycle;
      load_end = load_from + 2470;

      fork
        // load bank 0
        while (cycle < load_end) begin
          if (prs_queue[0].size() < 2) void'(send(0, remote_key(0)));
          if (ins_queue.size() < 2) begin
            logic [103:0] install_key;
            install_key = invalid_key(0);
            install_at(install_key, model.flow_of(install_key).answer_owner, model.flow_of(install_key).answer_state,
                       cycle);
          end
          @(posedge clk);
        end

        // Send three unanswered flows, one for each of banks 1 to 3, every 20 to 60
        // cycles while at most one such group is still held. Two open groups let
        // one group's retries meet the other's last time-outs, and the limit keeps
        // the link below its capacity.
        begin
          wait_cycles(400);
          while (cycle < load_from + 2000) begin
            int open_flows;
            open_flows = 0;
            foreach (silent_serials[index]) if (!has_left(silent_serials[index])) open_flows++;
            if (open_flows <= 3) begin
              for (int bank = 1; bank < BANKS; bank++) begin
                silent.push_back(silent_key(bank));
                silent_serials.push_back(send(1, silent[silent.size()-1]));
                expect_verdict(silent_serials[silent_serials.size()-1], VERDICT_TIMEOUT);
              end
            end
            wait_cycles($urandom_range(20, 60));
          end
        end
      join
      wait_idle(3000);
      reg_write(REG_AGE_CFG, 32'd0);

      // An attempt times out within TICKS * TICK + 8 cycles of its transfer, and a
      // retry never waits for a time-out, so the retry then waits only for the
      // link. Ahead of it are the query on the link, the one queued behind it and
      // one send of each other open record, 12 of bank 0 and five unanswered (a
      // new group comes only while at most three are held). No send order or link
      // rate is given, so records are taken in turn at 4 cycles a transfer, as the
      // reference model takes them.
      retry_bound = 2 * 32 + 8 + (2 + 12 + 5) * 4;

      // The last attempt times out within the same window. Responses keep the
      // update slot taken, so its time-out ends the entry within 32 cycles of the
      // window, and each of the 17 other open records whose expired query ends
      // first adds up to 20. No time is given from an entry's end to its release,
      // so 16 cycles are allowed on egress 1, which only these flows use.
      release_bound = 2 * 32 + 8 + 32 + (12 + 5) * 20 + 16;

      // check each unanswered flow
      worst_spacing = 0;
      worst_release = 0;
      retries_in_load = 0;
      releases_in_load = 0;
      foreach (silent[index]) begin
        for (int attempt = 1; attempt <= 2; attempt++) begin
          if (query_time(silent[index], attempt) < 0) begin
            model.error($sformatf("unanswered flow %0d of bank %0d sent no retry %0d", index, model.flow_of(silent[index]).bank,
                                  attempt));
            continue;
          end
          spacing = query_time(silent[index], attempt) - query_time(silent[index], attempt - 1);
          if (spacing > worst_spacing) worst_spacing = spacing;
          if (query_time(silent[index], attempt) < load_end) retries_in_load++;
          if (spacing > retry_bound) begin
            model.error($sformatf("retry %0d of unanswered flow %0d came %0d cycles after the previous attempt (bound %0d)",
                                  attempt, index, spacing, retry_bound));
          end
        end
        if (query_time(silent[index], 2) < 0 || !has_left(silent_serials[index])) continue;
        took = left_at(silent_serials[index]) - query_time(silent[index], 2);
        if (took > worst_release) worst_release = took;
        if (left_at(silent_serials[index]) < load_end) releases_in_load++;
        if (took > release_bound) begin
          model.error($sformatf("unanswered flow %0d left %0d cycles after its last attempt (bound %0d)", index, took,
                                release_bound));
        end
      end

      // count bank 0 traffic
      bank0_queries = 0;
      bank0_retries = 0;
      foreach (query_log[index]) begin
        if (query_log[index].at >= load_from && query_log[index].at < load_end && query_log[index].message[109:108] == 2'd0) begin
          if (query_log[index].message[125:122] == 4'd0) bank0_queries++;
          else bank0_retries++;
        end
      end
      $display("  load of cycles %0d to %0d: %0d bank 0 queries, %0d bank 0 retries, %0d unanswered flows", load_from,
               load_end, bank0_queries, bank0_retries, silent.size());
      $display("  %0d retries and %0d time-out releases during the load", retries_in_load, releases_in_load);
      $display("  longest retry spacing %0d (bound %0d), longest release after the last attempt %0d (bound %0d)",
               worst_spacing, retry_bound, worst_release, release_bound);

      // Most unanswered flows must end while the load runs, or the slot was never contended.
      if (releases_in_load * 2 < silent.size()) begin
        model.error($sformatf("only %0d of %0d unanswered flows ended by time-out during the load", releases_in_load,
                              silent.size()));
      end
      answer_delay_min = 4;
      answer_delay_max = 12;
    end

    // Every pending entry of every bank waits for an unanswered query at once,
    // so each one must reach its last time-out while all the others compete for
    // the link and the update slot.
    begin_test("timeout_every_entry");
    for (int retries = 2; retries <= 3; retries++) begin
      logic [103:0] keys[$];
      int serials[$];
      longint bound;
      longint took;
      longint worst;
      longint first_from;
      longint first_to;
      int transfers;
      set_tracker(8, 4, retries);

      // open every entry
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < ENTRIES; index++) keys.push_back(silent_key(bank));
      end
      foreach (keys[index]) begin
        serials.push_back(send(index % 2, keys[index]));
        expect_verdict(serials[index], VERDICT_TIMEOUT);
      end

      // Count from the entry's first query. Each attempt times out within
      // TICKS * TICK + 8 cycles of its transfer, and a retry never waits for a
      // time-out. The retry then waits for the query on the link, the one queued
      // behind it and one send of each of the other 47 records. No send order or
      // link rate is given, so records are taken in turn at 4 cycles a transfer, as
      // the reference model takes them. Other time-outs keep the update slot
      // taken, so the last time-out ends its entry within 32 cycles of its window,
      // and each of the other 47 expired queries that ends first adds up to 20. No
      // time is given from an entry's end to its release, so 16 cycles are allowed.
      bound = (1 + retries) * (4 * 8 + 8) + retries * (2 + BANKS * ENTRIES - 1) * 4 + 32 + (BANKS * ENTRIES - 1) * 20 + 16;
      wait_idle(int'(bound) + 1000);

      // check every entry
      worst = 0;
      transfers = 0;
      first_from = NEVER;
      first_to = 0;
      foreach (keys[index]) begin
        int query_index;
        query_index = int'(last_query(keys[index])[109:104]);
        transfers += queries_of(keys[index]);
        if (queries_of(keys[index]) == 0) begin
          model.error($sformatf("flow %0d of bank %0d sent no query", index % ENTRIES, index / ENTRIES));
          continue;
        end
        if (queries_of(keys[index]) != 1 + retries) begin
          model.error($sformatf("query index %0d was sent %0d times with RETRIES %0d", query_index, queries_of(keys[index]),
                                retries));
          continue;
        end
        if (query_time(keys[index]) < first_from) first_from = query_time(keys[index]);
        if (query_time(keys[index]) > first_to) first_to = query_time(keys[index]);
        if (!has_left(serials[index])) begin
          model.error($sformatf("the descriptor held on query index %0d did not leave", query_index));
          continue;
        end
        took = left_at(serials[index]) - query_time(keys[index]);
        if (took > worst) worst = took;
        if (took > bound) begin
          model.error($sformatf("the descriptor held on query index %0d left %0d cycles after the first query (bound %0d)",
                                query_index, took, bound));
        end
      end
      $display("  RETRIES %0d: %0d entries, %0d transfers, first queries in cycles %0d to %0d", retries, keys.size(),
               transfers, first_from, first_to);
      $display("  longest time from the first query to the time-out release %0d (bound %0d)", worst, bound);
    end

    // A retry that falls due while three banks write new queries into the
    // record memory in consecutive cycles must still reach the link as soon as
    // the link has room. The new flows are left unanswered, so no response read
    // competes for the record memory.
    begin_test("retry_among_query_writes");
    retry_rounds(0, 16);

    // The same with answered new flows, whose responses read the record
    // memory between the query writes and the sends.
    begin_test("retry_among_response_reads");
    answer_mode = 1;
    answer_delay_min = 4;
    answer_delay_max = 12;
    retry_rounds(1, 16);
    set_tracker(256, 4, 2);
  endtask

  // ------------------------------------------------------------------
  // Full pending table and full hold queue
  // ------------------------------------------------------------------

  task automatic run_pending_full();
    int serial;
    logic [127:0] query;
    longint rate;
    standard_setup();

    // Design review R1
    begin_test("r1_full_pending_table");
    begin
      logic [103:0] blockers[$];
      logic [103:0] unresolved;
      flow_c flow;
      set_tracker(256, 0, 2);
      for (int index = 0; index < ENTRIES; index++) begin
        blockers.push_back(silent_key(1));
        void'(send(1, blockers[index], 1));
      end
      wait_sent();
      for (int step = 0; step < 200 && query_log.size() < ENTRIES; step++) @(posedge clk);
      if (query_log.size() != ENTRIES) model.error($sformatf("%0d queries for %0d missing flows", query_log.size(), ENTRIES));
      unresolved = silent_key(1);
      for (int index = 0; index < 1100; index++) begin
        serial = send(0, unresolved);
        expect_verdict(serial, VERDICT_UNRESOLVED);
      end
      for (int index = 0; index < 20; index++) void'(send(1, blockers[index % ENTRIES], 40));
      wait_cycles(50);
      measure_rate(3, 1000, rate);
      $display("  descriptors into a bank with every pending entry in use: %0d per 1000 cycles", rate);
      if (rate < 990) model.error($sformatf("a bank with a full pending table took only %0d per 1000 cycles", rate));
      wait_sent();
      wait_cycles(40);
      if (queries_of(unresolved) != 0) model.error("a descriptor that found no free pending entry sent a query");
      flow = model.flow_of(blockers[0]);
      install_at(blockers[0], flow.answer_owner, flow.answer_state, cycle);
      wait_cycles(150);
      silent_flow.delete(unresolved);
      serial = send(0, unresolved);
      expect_verdict(serial, response_code(unresolved));
      wait_cycles(150);
      for (int index = 1; index < ENTRIES; index++) begin
        flow = model.flow_of(blockers[index]);
        install_at(blockers[index], flow.answer_owner, flow.answer_state, cycle + index);
      end
      wait_idle();
      set_tracker(256, 4, 2);
    end

    begin_test("miss_burst");
    begin
      logic [103:0] keys[$];
      for (int bank = 0; bank < BANKS; bank++) begin
        keys.delete();
        for (int index = 0; index < ENTRIES - (bank % 2); index++) keys.push_back(remote_key(bank));
        foreach (keys[index]) begin
          serial = send(index % 2, keys[index]);
          expect_verdict(serial, response_code(keys[index]));
        end
        wait_idle();
      end
    end

    begin_test("pending_full_every_bank");
    begin
      logic [103:0] blockers[$];
      int earlier;
      flow_c flow;
      set_tracker(256, 0, 2);
      earlier = query_log.size();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int index = 0; index < ENTRIES; index++) blockers.push_back(silent_key(bank));
      end
      for (int round = 0; round < 3; round++) begin
        foreach (blockers[index]) void'(send($urandom_range(0, 1), blockers[index], $urandom_range(0, 1)));
      end
      wait_sent();
      for (int step = 0; step < 400 && query_log.size() < earlier + BANKS * ENTRIES; step++) @(posedge clk);
      if (query_log.size() != earlier + BANKS * ENTRIES) model.error("not every missing flow sent one query");
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [103:0] extra;
        extra = silent_key(bank);
        for (int index = 0; index < 3; index++) begin
          serial = send(index % 2, extra);
          expect_verdict(serial, VERDICT_UNRESOLVED);
        end
      end
      wait_sent();
      wait_cycles(40);
      blockers.shuffle();
      foreach (blockers[index]) begin
        flow = model.flow_of(blockers[index]);
        install_at(blockers[index], flow.answer_owner, flow.answer_state, cycle + 3 * index);
      end
      wait_idle(4000);
      set_tracker(256, 4, 2);
    end

    begin_test("hold_queue_churn");
    begin
      logic [103:0] keys[$];
      flow_c flow;
      set_tracker(256, 0, 2);
      for (int round = 0; round < 3; round++) begin
        keys.delete();
        for (int index = 0; index < 8; index++) keys.push_back(silent_key(2));
        for (int step = 0; step < 160; step++) void'(send(step % 2, keys[$urandom_range(0, 7)], $urandom_range(0, 1)));
        wait_sent();
        wait_cycles(30);
        for (int index = 0; index < 8; index += 2) begin
          flow = model.flow_of(keys[index]);
          install_at(keys[index], flow.answer_owner, flow.answer_state, cycle + index);
        end
        wait_cycles(300);
        for (int step = 0; step < 60; step++) void'(send(step % 2, keys[2 * $urandom_range(0, 3) + 1], 0));
        wait_sent();
        wait_cycles(30);
        for (int index = 1; index < 8; index += 2) begin
          flow = model.flow_of(keys[index]);
          install_at(keys[index], flow.answer_owner, flow.answer_state, cycle + index);
        end
        wait_idle(4000);
      end
      set_tracker(256, 4, 2);
    end

    // Fill each bank's queue with one flow from both streams at full rate. Ready
    // falls only once 217 slots are in use, and the descriptors still in flight
    // must fit in the rest.
    begin_test("hold_queue_full");
    begin
      int counts[BANKS];
      set_tracker(256, 0, 2);
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [103:0] flow_key;
        logic [103:0] only[$];
        longint start;
        int quiet;
        int held_count;
        flow_c flow;
        flow_key = silent_key(bank);
        only.push_back(flow_key);
        start = accepted_count[0] + accepted_count[1];
        start_sources(only, only);
        quiet = 0;
        for (int step = 0; step < 2000 && quiet < 100; step++) begin
          @(posedge clk);
          if (!prs0_ready && !prs1_ready) quiet++;
          else quiet = 0;
        end
        held_count = int'(accepted_count[0] + accepted_count[1] - start);
        counts[bank] = held_count;
        $display("  bank %0d: ready withheld after %0d held descriptors", bank, held_count);
        if (quiet < 100) model.error($sformatf("ready was not withheld while the hold queue of bank %0d filled", bank));
        if (held_count < 216) begin
          model.error($sformatf("ready withheld with only %0d descriptors held in bank %0d", held_count, bank));
        end
        if (held_count > 255) begin
          model.error($sformatf("%0d descriptors held in a queue of 256 in bank %0d", held_count, bank));
        end
        stop_sources();
        start = accepted_count[0] + accepted_count[1];
        void'(send(1, local_key((bank + 2) % BANKS)));
        wait_cycles(60);
        if (accepted_count[0] + accepted_count[1] - start > 2) begin
          model.error("a stream took a descriptor for another bank while a hold queue was full");
        end
        flow = model.flow_of(flow_key);
        install_at(flow_key, flow.answer_owner, flow.answer_state, cycle);
        wait_idle(4000);
      end

      // Compare the banks, which are the same partition fed the same way
      for (int bank = 1; bank < BANKS; bank++) begin
        if (counts[bank] != counts[0]) begin
          model.error($sformatf("bank %0d held %0d descriptors, bank 0 held %0d", bank, counts[bank], counts[0]));
        end
      end
      set_tracker(256, 4, 2);
    end

    // A held descriptor takes one slot and each open entry one more. With
    // exactly 40 free slots the bank still takes descriptors, and at 39 its
    // descriptors wait inside the block while the other stream's descriptors
    // for other banks go on. Each bank is filled to that edge with its own
    // number of open entries.
    begin_test("hold_queue_threshold");
    begin
      set_tracker(256, 0, 2);
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        logic [103:0] flows[$];
        int entries;
        int held;
        int low_cycles;
        int probe;
        int waiting;
        int passing;
        int stream;
        longint low_from;

        // open the entries, then add to the first flow until 40 slots are free
        entries = 1 + 3 * (BANKS - 1 - bank);
        stream = bank % 2;
        for (int index = 0; index < entries; index++) begin
          flows.push_back(silent_key(bank));
          serial = send(index % 2, flows[index]);
          expect_verdict(serial, install_code(flows[index]));
        end
        held = entries;
        while (held + entries < 216) begin
          serial = send(held % 2, flows[0]);
          expect_verdict(serial, install_code(flows[0]));
          held++;
        end
        wait_sent();
        wait_cycles(30);

        // with 40 free the bank takes a descriptor at the fixed latency
        low_cycles = 0;
        probe = send(stream, local_key(bank));
        for (int step = 0; step < 40; step++) begin
          @(posedge clk);
          if (!prs0_ready || !prs1_ready) low_cycles++;
        end
        if (low_cycles > 0) begin
          model.error($sformatf("bank %0d with %0d held and %0d entries (40 slots free): ready low in %0d of 40 cycles",
                                bank, held, entries, low_cycles));
        end
        if (!has_left(probe) || left_at(probe) - accepted_at(probe) != LATENCY_NOMINAL) begin
          model.error($sformatf("bank %0d with 40 slots free: a local descriptor took %0d cycles", bank,
                                has_left(probe) ? left_at(probe) - accepted_at(probe) : -1));
        end

        // add one descriptor, which leaves 39 free
        serial = send(stream, flows[0]);
        expect_verdict(serial, install_code(flows[0]));
        held++;
        for (int step = 0; step < 20 && accepted_at(serial) < 0; step++) @(posedge clk);
        if (accepted_at(serial) < 0) begin
          model.error($sformatf("bank %0d: the descriptor that leaves 39 slots free was not taken", bank));
        end
        low_from = accepted_at(serial);
        wait_cycles(16);

        // the bank's descriptor waits, the other stream's for another bank does not
        waiting = send(stream, local_key(bank));
        passing = send(1 - stream, local_key((bank + 1) % BANKS));
        low_cycles = 0;
        for (int step = 0; step < 80; step++) begin
          @(posedge clk);
          if (stream == 0 ? !prs1_ready : !prs0_ready) low_cycles++;
        end
        $display("  bank %0d, %0d entries: %0d held at 39 free slots, descriptor for the bank %s after 80 cycles", bank,
                 entries, held, has_left(waiting) ? "left" : "waits");
        if (accepted_at(waiting) < 0) begin
          model.error($sformatf("bank %0d: stream %0d did not take a descriptor while the bank had 39 free slots", bank,
                                stream));
        end else if (has_left(waiting)) begin
          model.error($sformatf("bank %0d with 39 free slots took a descriptor, which left %0d cycles after acceptance",
                                bank, left_at(waiting) - accepted_at(waiting)));
        end
        if (!has_left(passing) || left_at(passing) - accepted_at(passing) != LATENCY_NOMINAL) begin
          model.error($sformatf("bank %0d with 39 free slots: stream %0d's descriptor for bank %0d took %0d cycles", bank,
                                1 - stream, (bank + 1) % BANKS,
                                has_left(passing) ? left_at(passing) - accepted_at(passing) : -1));
        end
        if (low_cycles > 0) begin
          model.error($sformatf("bank %0d with 39 free slots: stream %0d's ready low in %0d of 80 cycles", bank,
                                1 - stream, low_cycles));
        end

        // The bank counts as busy while it is low on slots, so the waiting
        // descriptor met a bank conflict.
        close_entries(flows);
        wait_idle(4000);
        model.mark_busy(bank, low_from, has_left(waiting) ? left_at(waiting) : cycle);
      end
      set_tracker(256, 4, 2);
    end

    // Stream 0 offers one unanswered flow every cycle, which fills its bank's
    // hold queue, and stream 1 offers local flows of the other banks every
    // cycle. Only stream 0 may wait: stream 1 keeps its full rate throughout.
    begin_test("low_bank_other_stream");
    begin
      logic [103:0] flow_key;
      logic [103:0] only[$];
      logic [103:0] others[$];
      longint start[2];
      longint taken[2];
      longint ready_low_start;
      longint low_from;
      int bank;
      bank = 1;
      flow_key = silent_key(bank);
      only.push_back(flow_key);
      for (int index = 0; index < 16; index++) others.push_back(local_key((bank + 1 + index % 3) % BANKS));
      start[0] = accepted_count[0];
      start[1] = accepted_count[1];
      ready_low_start = ready_low_cycles[1];
      low_from = cycle;
      start_sources(only, others);
      for (int step = 0; step < 4000; step++) begin
        @(posedge clk);
        if (step % 1000 == 999) begin
          $display("  cycle %0d: stream 0 took %0d, stream 1 took %0d, stream 1 ready low in %0d cycles", step + 1,
                   accepted_count[0] - start[0], accepted_count[1] - start[1], ready_low_cycles[1] - ready_low_start);
        end
      end
      stop_sources();
      taken[0] = accepted_count[0] - start[0];
      taken[1] = accepted_count[1] - start[1];
      if (taken[0] > 1000) begin
        model.error($sformatf("stream 0 took %0d descriptors of one unanswered flow in 4000 cycles; its bank never ran low",
                              taken[0]));
      end
      if (taken[1] < 3990) begin
        model.error($sformatf("stream 1 took only %0d of 4000 descriptors for other banks while bank %0d was low on slots",
                              taken[1], bank));
      end
      close_entries(only);
      wait_idle(4000);

      // the bank was busy while low on slots, so its waiting descriptors met a conflict
      model.mark_busy(bank, low_from, cycle);
    end

    // Spare hold-queue slots come from both ends of the free map, and each allocation
    // brings in one slot from the top end. Starting from the order after a core reset,
    // rounds of five descriptors give every top slot down to 132 to one held flow. A
    // second flow takes 131 and 130 and leaves, so that 131 is handed out next while
    // 129 and 128 are still held.
    begin_test("hold_queue_top_slots");
    begin
      logic [103:0] keeper;
      logic [103:0] middle;
      logic [103:0] late;
      core_reset(32);
      wait_ready();
      clear_key_use();
      standard_setup();
      set_tracker(256, 0, 2);
      keeper = silent_key(0);
      for (int index = 0; index < 5; index++) void'(send(0, keeper));
      for (int round = 0; round < 125; round++) begin
        logic [103:0] passing;
        logic [103:0] taker;
        int last;
        passing = silent_key(0);
        if (round == 121) middle = passing;
        taker = (round == 121 || round == 122) ? middle : keeper;
        for (int index = 0; index < 4; index++) void'(send(0, passing));
        last = send(0, taker);
        while (accepted_at(last) < 0) @(posedge clk);
        wait_cycles(12);
        if (round != 121) close_entries('{passing});
        wait_cycles(40);
      end
      $display("  %0d descriptors held in bank 0 after 125 rounds", model.outstanding);
      close_entries('{middle});
      wait_cycles(60);
      late = silent_key(0);
      for (int index = 0; index < 6; index++) void'(send(0, late));
      wait_cycles(40);
      close_entries('{keeper, late});
      wait_idle();
      set_tracker(256, 4, 2);
    end
  endtask

  // ------------------------------------------------------------------
  // Registers, AHB protocol and counters
  // ------------------------------------------------------------------

  task automatic run_ahb();
    ahb_result_t result;
    logic [31:0] value;
    int serial;

    begin_test("register_reset_values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_NODE_ID, 32'd0, "NODE_ID after reset");
    reg_expect(REG_TRACKER_CFG, TRACKER_CFG_RESET, "TRACKER_CFG after reset");
    reg_expect(REG_AGE_CFG, 32'd0, "AGE_CFG after reset");
    reg_expect(REG_RELEASE_CFG, RELEASE_CFG_RESET, "RELEASE_CFG after reset");
    reg_expect(REG_STATUS, 32'd1, "STATUS after the clear");
    for (int counter = 0; counter < COUNTERS; counter++) reg_expect(REG_COUNTERS + 12'(4 * counter), 0, "counter after reset");
    reg_expect(REG_OWNER_TABLE, 0, "owner table after reset");
    reg_expect(REG_OWNER_TABLE + 12'h3fc, 0, "owner table after reset");

    begin_test("register_read_write");
    begin
      logic [11:0] offsets[4] = '{REG_NODE_ID, REG_TRACKER_CFG, REG_AGE_CFG, REG_RELEASE_CFG};
      logic [31:0] masks[4] = '{32'h0000_000f, 32'h007f_ffff, 32'h000f_ffff, 32'h0000_00ff};
      logic [31:0] resets[4] = '{32'd0, TRACKER_CFG_RESET, 32'd0, RELEASE_CFG_RESET};
      for (int index = 0; index < 4; index++) begin
        logic [31:0] patterns[3];
        patterns[0] = 32'hffff_ffff;
        patterns[1] = 32'h0;
        patterns[2] = 32'($urandom);
        foreach (patterns[p]) begin
          ahb_access(1'b1, {20'($urandom), offsets[index]}, patterns[p], 3'd2, result);
          if (result.error) model.error($sformatf("write to 0x%03h ended with ERROR", offsets[index]));
          reg_expect(offsets[index], patterns[p] & masks[index], "register read back");
        end
        ahb_access(1'b1, {20'h0, offsets[index]}, resets[index], 3'd2, result);
      end
      ahb_access(1'b1, REG_ID, 32'($urandom), 3'd2, result);
      reg_expect(REG_ID, ID_VALUE, "ID after a write");
      ahb_access(1'b1, REG_STATUS, 32'h0, 3'd2, result);
      reg_expect(REG_STATUS, 32'd1, "STATUS after a write");
    end

    begin_test("register_unused_offsets");
    begin
      logic [11:0] offsets[10] = '{12'h018, 12'h01c, 12'h038, 12'h03c, 12'h080, 12'h100, 12'h3fc, 12'h800, 12'habc, 12'hffc};
      foreach (offsets[index]) begin
        ahb_access(1'b1, {20'($urandom), offsets[index]}, 32'($urandom), 3'd2, result);
        if (result.error) model.error($sformatf("write to unused offset 0x%03h ended with ERROR", offsets[index]));
        reg_expect(offsets[index], 0, "unused offset");
      end
      reg_expect(REG_ID, ID_VALUE, "ID after unused writes");
      reg_expect(REG_TRACKER_CFG, TRACKER_CFG_RESET, "TRACKER_CFG after unused writes");
      reg_expect(REG_RELEASE_CFG, RELEASE_CFG_RESET, "RELEASE_CFG after unused writes");
    end

    begin_test("register_high_address_bits");
    ahb_access(1'b1, 32'hffff_f004, 32'h9, 3'd2, result);
    reg_expect(12'h004, 32'h9, "NODE_ID through an aliased address");
    ahb_access(1'b1, 32'h1234_5004, 32'h0, 3'd2, result);
    reg_expect(12'h004, 32'h0, "NODE_ID through an aliased address");

    begin_test("ahb_error_size_alignment");
    begin
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_access(1'b1, REG_NODE_ID, 32'ha, 3'(size), result);
        if (!result.error) model.error($sformatf("write with hsize %0d did not end with ERROR", size));
        ahb_access(1'b0, REG_ID, 0, 3'(size), result);
        if (!result.error) model.error($sformatf("read with hsize %0d did not end with ERROR", size));
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_access(1'b1, REG_NODE_ID + 32'(offset), 32'ha, 3'd2, result);
        if (!result.error) model.error($sformatf("write to 0x%03h did not end with ERROR", REG_NODE_ID + offset));
        ahb_access(1'b1, REG_OWNER_TABLE + 32'(offset), 32'hffff_ffff, 3'd2, result);
        if (!result.error) model.error("misaligned owner-table write did not end with ERROR");
        ahb_access(1'b0, REG_ID + 32'(offset), 0, 3'd2, result);
        if (!result.error) model.error("misaligned read did not end with ERROR");
      end
      reg_expect(REG_NODE_ID, 0, "NODE_ID after failed writes");
      reg_expect(REG_OWNER_TABLE, 0, "owner table after failed writes");
    end

    begin_test("ahb_idle_busy");
    for (int index = 0; index < 12; index++) begin
      int id;
      id = ahb_post(1'b1, REG_NODE_ID, 1'b1, 32'hf, 3'd2, index % 2 == 0 ? 2'b00 : 2'b01);
      id = ahb_post(1'b1, REG_ID, 1'b0, 0);
      ahb_wait(id);
      if (ahb_results[id].data != ID_VALUE) model.error("ID read after an IDLE or BUSY transfer is wrong");
    end
    reg_expect(REG_NODE_ID, 0, "NODE_ID after IDLE and BUSY writes");

    // Second review S2
    begin_test("s2_registered_handshakes");
    begin
      int ids[$];
      logic [31:0] values[$];
      other_wait_percent = 60;
      for (int index = 0; index < 24; index++) begin
        logic [31:0] word;
        word = 32'($urandom) & 32'h8f8f_8f8f;
        values.push_back(word);
        void'(ahb_post(1'b0, 32'($urandom), 1'b1, 32'($urandom)));
        void'(ahb_post(1'b1, REG_OWNER_TABLE + 32'h200 + 32'(4 * index), 1'b1, word));
        ids.push_back(ahb_post(1'b1, REG_OWNER_TABLE + 32'h200 + 32'(4 * index), 1'b0, 0));
        void'(ahb_post(1'b0, 32'($urandom), 1'b0, 0));
      end
      foreach (ids[index]) begin
        ahb_wait(ids[index]);
        if (ahb_results[ids[index]].data != values[index] || ahb_results[ids[index]].error) begin
          model.error($sformatf("back-to-back read of owner-table word %0d gave 0x%08h, written 0x%08h", 128 + index,
                                ahb_results[ids[index]].data, values[index]));
        end
      end
      while (ahb_queue.size() > 0 || address_valid || data_valid) @(posedge hclk);
      other_wait_percent = 0;
      standard_setup();
      set_tracker(16, 2, 2);
      for (int mode = 1; mode <= 3; mode += 2) begin
        logic [103:0] keys[$];
        tx_ready_mode = mode;
        tx_ready_percent = 30;
        for (int index = 0; index < 8; index++) begin
          keys.push_back(index % 2 == 0 ? silent_key(index % 4) : remote_key(index % 4));
          void'(send(index % 2, keys[index]));
        end
        wait_idle(2000);
      end
      tx_ready_mode = 0;
      set_tracker(256, 4, 2);
    end

    begin_test("owner_table_all_words");
    begin
      logic [31:0] words[256];
      logic [103:0] keys[$];
      for (int word = 0; word < 256; word++) begin
        words[word] = 32'($urandom);
        if (!listed_set(word)) words[word] = words[word] & 32'h7f7f_7f7f;
        reg_write(REG_OWNER_TABLE + 12'(4 * word), words[word]);
      end
      for (int word = 0; word < 256; word++) reg_expect(REG_OWNER_TABLE + 12'(4 * word), words[word], "owner-table word");
      for (int index = 0; index < 64; index++) begin
        keys.push_back(key_with(index % 4, $urandom_range(0, 255)));
        void'(send(index % 2, keys[index]));
        void'(send((index + 1) % 2, keys[index]));
      end
      wait_idle();
      clear_key_use();
      standard_setup();
    end

    begin_test("owner_table_write_against_lookups");
    begin
      logic [103:0] flow_key;
      logic [103:0] only[$];
      flow_c flow;
      logic [31:0] remote_word;
      logic [31:0] local_word;
      flow_key = remote_key(2);
      flow = model.flow_of(flow_key);
      make_known('{flow_key});
      remote_word = {model.owner_table[flow.set * 4 + 3], model.owner_table[flow.set * 4 + 2],
                     model.owner_table[flow.set * 4 + 1], model.owner_table[flow.set * 4]};
      local_word = remote_word;
      local_word[8 * flow.bank +: 8] = {1'b1, 3'b0, NODE};
      only.push_back(flow_key);
      start_sources(only, only, 20);
      for (int round = 0; round < 10; round++) begin
        reg_write(REG_OWNER_TABLE + 12'(4 * flow.set), round % 2 == 0 ? local_word : remote_word);
        wait_cycles($urandom_range(0, 30));
      end
      reg_write(REG_OWNER_TABLE + 12'(4 * flow.set), remote_word);
      stop_sources();
      wait_idle();
    end

    begin_test("counters_every");
    begin
      logic [103:0] keys0[$];
      logic [103:0] keys1[$];
      for (int index = 0; index < 6; index++) begin
        keys0.push_back(local_key(index % 4));
        keys1.push_back(remote_key(index % 4));
      end
      make_known(keys1);
      keys1.push_back(remote_key(3));
      start_sources(keys0, keys1, 30);
      foreach (live_counters[index]) check_counter_live(live_counters[index]);
      stop_sources();
      wait_idle();
      respond_at({2'b11, 126'($urandom)}, cycle);
      wait_idle();
      check_counters("counters before clearing");
      for (int counter = 0; counter < COUNTERS; counter++) begin
        reg_write(REG_COUNTERS + 12'(4 * counter), 32'($urandom));
        reg_expect(REG_COUNTERS + 12'(4 * counter), 0, $sformatf("counter %s after clearing", counter_names[counter]));
      end
      ready_low_cycles[0] = 0;
      ready_low_cycles[1] = 0;
    end

    begin_test("config_takes_effect");
    begin
      logic [103:0] flow_key;
      flow_c flow;
      flow_key = remote_key(1);
      flow = model.flow_of(flow_key);
      make_known('{flow_key});
      reg_write(REG_NODE_ID, {28'b0, owner_of_set(flow.set, flow.bank)});
      wait_cycles(10);
      serial = send(0, flow_key);
      expect_verdict(serial, VERDICT_LOCAL);
      wait_idle();
      reg_write(REG_NODE_ID, {28'b0, NODE});
      wait_cycles(10);
      serial = send(1, flow_key);
      expect_verdict(serial, known_code(flow_key));
      wait_idle();
    end
  endtask

  // ------------------------------------------------------------------
  // Resets in traffic, at minimum length and after the clear
  // ------------------------------------------------------------------

  task automatic run_resets();
    int serial;
    logic [127:0] query;
    ahb_result_t result;
    logic [31:0] value;
    standard_setup();

    begin_test("core_reset_mid_traffic");
    begin
      logic [103:0] keys0[$];
      logic [103:0] keys1[$];
      logic [103:0] held[$];
      int id;
      for (int index = 0; index < 4; index++) begin
        keys0.push_back(local_key(index));
        keys1.push_back(remote_key(index));
      end
      make_known(keys1);
      for (int index = 0; index < 4; index++) begin
        held.push_back(silent_key(index));
        void'(send(index % 2, held[index]));
      end
      keys1.push_back(remote_key(2));
      tx_ready_mode = 1;
      tx_ready_percent = 50;
      start_sources(keys0, keys1, 10);
      wait_cycles(200);
      install_at(remote_key(0), 3, 1, cycle + 20);
      core_reset(32);
      id = ahb_post(1'b1, REG_ID, 1'b0, 0);
      install_at(remote_key(1), 4, 2, cycle);
      query = last_query(held[0]);
      if (query != '0) respond_at(answer_for(query), cycle);
      ahb_wait(id);
      if (!ahb_results[id].error && ahb_results[id].data != ID_VALUE) model.error("ID read just after the core reset returned wrong data");
      wait_ready();
      reg_expect(REG_STATUS, 1, "STATUS after the clear");
      reg_expect(REG_NODE_ID, 0, "NODE_ID after the core reset");
      reg_expect(REG_TRACKER_CFG, TRACKER_CFG_RESET, "TRACKER_CFG after the core reset");
      wait_cycles(100);
      clear_key_use();
      standard_setup();
      wait_cycles(200);
      stop_sources();
      tx_ready_mode = 0;
      drain();
    end

    begin_test("ahb_reset_mid_traffic");
    begin
      logic [103:0] keys0[$];
      logic [103:0] keys1[$];
      int id;
      int next;
      for (int index = 0; index < 4; index++) begin
        keys0.push_back(remote_key(index));
        keys1.push_back(local_key(index));
      end
      make_known(keys0);
      keys0.push_back(silent_key(1));
      start_sources(keys0, keys1, 10);
      wait_cycles(100);
      id = ahb_post(1'b1, REG_NODE_ID, 1'b1, 32'h7);
      wait_cycles($urandom_range(2, 12));
      ahb_reset(4);
      next = ahb_post(1'b1, REG_ID, 1'b0, 0);
      ahb_wait(id);
      ahb_wait(next);
      wait_cycles(30);
      reg_read(REG_NODE_ID, value);
      if (value != NODE && value != 7) model.error($sformatf("NODE_ID reads %0d after an abandoned write of 7", value));
      reg_write(REG_NODE_ID, {28'b0, NODE});
      reg_expect(REG_ID, ID_VALUE, "ID after the AHB reset");
      reg_expect(REG_RELEASE_CFG, RELEASE_CFG_RESET, "RELEASE_CFG kept through the AHB reset");
      wait_cycles(200);
      stop_sources();
      drain();
    end

    begin_test("reset_min_length_core");
    core_reset(32);
    wait_ready();
    clear_key_use();
    standard_setup();
    reset_sanity();

    begin_test("reset_min_length_ahb");
    ahb_reset(4);
    wait_cycles(8);
    reg_expect(REG_NODE_ID, NODE, "NODE_ID kept through the AHB reset");
    reset_sanity();

    begin_test("reset_min_length_both");
    for (int order = 0; order < 2; order++) begin
      fork
        core_reset(32);
        ahb_reset(order == 0 ? 4 : 12);
      join
      wait_ready();
      reg_expect(REG_NODE_ID, 0, "NODE_ID after both resets");
      clear_key_use();
      standard_setup();
      reset_sanity();
    end

    begin_test("ahb_during_core_reset");
    fork
      core_reset(64);
      begin
        repeat (6) @(posedge hclk);
        ahb_access(1'b1, REG_NODE_ID, 32'h9, 3'd2, result);
        if (!result.error) model.error("a write while the core domain is in reset did not end with ERROR");
        ahb_access(1'b0, REG_ID, 0, 3'd2, result);
        if (!result.error) model.error("a read while the core domain is in reset did not end with ERROR");
      end
    join
    wait_ready();
    reg_expect(REG_NODE_ID, 0, "NODE_ID after a write during the core reset");
    clear_key_use();
    standard_setup();

    // Second review S6
    begin_test("s6_clear_after_reset");
    begin
      logic [103:0] flow_key;
      logic [31:0] word;
      int set;
      int id;
      set = directed_sets[6];
      flow_key = key_with(2, set);
      core_reset(32);
      install_at(flow_key, 4'd9, 2'd1, cycle);
      repeat (6) @(posedge hclk);
      word = {1'b1, 3'd0, 4'd11, 1'b1, 3'd0, 4'd10, 1'b1, 3'd0, 4'd9, 1'b1, 3'd0, 4'd8};
      id = ahb_post(1'b1, REG_OWNER_TABLE + 32'(4 * set), 1'b1, word);
      ahb_wait(id);
      if (ahb_results[id].error) model.error("owner-table write during the clear ended with ERROR");
      if (ahb_results[id].end_core < core_rise + 128) begin
        model.error($sformatf("owner-table write ended %0d cycles after the core reset, before the tables are clear",
                              ahb_results[id].end_core - core_rise));
      end
      wait_ready();
      reg_expect(REG_OWNER_TABLE + 12'(4 * set), word, "owner-table word written during the clear");
      reg_write(REG_NODE_ID, {28'b0, NODE});
      wait_cycles(20);
      serial = send(1, flow_key);
      expect_verdict(serial, verdict_code(KIND_KNOWN, 2'd1, 4'd9));
      wait_idle();
      clear_key_use();
      standard_setup();
    end

    begin_test("model_response_before_reset");
    begin
      logic [103:0] flow_key;
      logic [127:0] old_query;
      logic [127:0] new_query;
      logic [127:0] held;
      int logged;
      flow_key = silent_key(1);
      serial = send(0, flow_key);
      wait_query(flow_key, old_query);
      held = answer_for(old_query);
      core_reset(32);
      wait_ready();
      clear_key_use();
      standard_setup();
      logged = query_log.size();
      serial = send(0, flow_key);
      wait_query(flow_key, new_query, 300, logged);
      $display("  query index %0d generation %0d before the reset, index %0d generation %0d after it", old_query[109:104],
               old_query[113:110], new_query[109:104], new_query[113:110]);
      if (new_query[113:104] == old_query[113:104]) expect_verdict(serial, verdict_code(KIND_RESPONSE, held[119:118], held[117:114]));
      respond_at(held, cycle + 2);
      wait_cycles(80);
      if (!has_left(serial)) install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state, cycle);
      wait_idle();
    end

    begin_test("model_timeout_after_release");
    set_tracker(4, 4, 1);
    for (int offset = 0; offset < 30; offset += 5) begin
      logic [103:0] flow_key;
      logic [103:0] later;
      flow_key = silent_key(2);
      serial = send(0, flow_key);
      expect_verdict(serial, install_code(flow_key));
      expect_verdict(serial, VERDICT_TIMEOUT);
      wait_query(flow_key, query);
      install_at(flow_key, model.flow_of(flow_key).answer_owner, model.flow_of(flow_key).answer_state,
                 query_time(flow_key) + 14 + offset);
      later = remote_key(2);
      send_at(1, later, query_time(flow_key) + 22 + offset, serial);
      expect_verdict(serial, response_code(later));
      wait_idle();
    end
    set_tracker(256, 4, 2);

    // Second review S4
    begin_test("s4_response_before_reset");
    begin
      logic [103:0] earlier;
      logic [103:0] after;
      logic [127:0] old_query;
      logic [127:0] new_query;
      earlier = silent_key(0);
      serial = send(0, earlier);
      wait_query(earlier, old_query);
      core_reset(32);
      wait_ready();
      clear_key_use();
      standard_setup();
      after = silent_key(0);
      serial = send(0, after);
      expect_verdict(serial, response_code(after));
      wait_query(after, new_query);
      $display("  query index %0d generation %0d before the reset, index %0d generation %0d after it",
               old_query[109:104], old_query[113:110], new_query[109:104], new_query[113:110]);
      respond_at(answer_for(old_query), cycle);
      wait_cycles(100);
      if (has_left(serial)) model.error("a response from before the core reset released a flow that reuses its index");
      respond_at(answer_for(new_query), cycle);
      wait_idle();
    end

    // An answer to the query that the last reset discarded arrives around the
    // acceptance of a new flow, which opens the same index with the same
    // generation. It names the other flow's key, so it must be stale in every
    // cycle, also when it is read before the new query's record is written.
    begin_test("stale_answer_after_reset");
    begin
      logic [103:0] previous;
      logic [103:0] flow_key;
      logic [127:0] stale;
      logic [31:0] count;
      int bank;
      int set;
      int aimed;
      bank = 2;
      set = directed_sets[5];
      aimed = 0;
      reset_to_one_set(set);
      previous = silent_directed_key(bank, set);
      void'(send(0, previous));
      wait_query(previous, query);
      for (int offset = -2; offset <= 24; offset++) begin
        longint at;
        reset_to_one_set(set);
        flow_key = silent_directed_key(bank, set);
        at = cycle + 20;
        stale = response_message(previous, 16 * bank, 1, 4'd9, 2'd3, 6'($urandom));
        respond_at(stale, at + offset);
        send_at(0, flow_key, at, serial);
        expect_verdict(serial, response_code(flow_key));
        wait_query(flow_key, query, 200);
        while (cycle < at + offset + 2) @(posedge clk);
        if (rx_taken_at - accepted_at(serial) != offset) begin
          model.note($sformatf("offset %0d missed: descriptor accepted at %0d, answer taken at %0d", offset,
                               accepted_at(serial), rx_taken_at));
        end else if (query[113:104] != {4'd1, 6'(16 * bank)}) begin
          model.note($sformatf("offset %0d missed: the new flow's query has index %0d generation %0d", offset,
                               query[109:104], query[113:110]));
        end else begin
          aimed++;
        end

        // the new flow stays held, and the answer counts as stale
        wait_cycles(int'(COUNT_DELAY) + 40);
        $display("  offset %0d: answer taken %0d cycles after acceptance, new query index %0d generation %0d, %s", offset,
                 rx_taken_at - accepted_at(serial), query[109:104], query[113:110], has_left(serial) ? "left" : "held");
        if (has_left(serial)) begin
          model.error($sformatf("offset %0d: the new flow left with %s before its own answer, after an answer to flow %h",
                                offset, verdict_name(verdict_of(serial)), previous));
        end
        reg_read(REG_COUNTERS + 4 * CNT_STALE, count);
        if (count != 1) model.error($sformatf("offset %0d: STALE reads %0d after one answer to another flow", offset, count));
        reg_read(REG_COUNTERS + 4 * CNT_RESPONSES, count);
        if (count != 0) model.error($sformatf("offset %0d: RESPONSES reads %0d after one answer to another flow", offset, count));
        previous = flow_key;
      end
      $display("  %0d of 27 offsets placed as aimed", aimed);
      if (aimed < 20) model.error($sformatf("only %0d of 27 offsets placed the answer as aimed", aimed));

      // the last flow leaves on its own answer
      respond_at(answer_for(query), cycle);
      wait_idle();
      clear_key_use();
      standard_setup();
    end
  endtask

  // Core reset, then the node identifier and one remote set of owners
  task automatic reset_to_one_set(int set);
    logic [31:0] word;
    core_reset(32);
    wait_ready();
    clear_key_use();
    reg_write(REG_NODE_ID, {28'b0, NODE});
    for (int bank = 0; bank < BANKS; bank++) word[8*bank +: 8] = {1'b1, 3'($urandom), owner_of_set(set, bank)};
    reg_write(REG_OWNER_TABLE + 12'(4 * set), word);
  endtask

  // A little traffic of every kind after a reset
  task automatic reset_sanity();
    logic [103:0] keys[$];
    int serial;
    for (int bank = 0; bank < BANKS; bank++) keys.push_back(remote_key(bank));
    make_known(keys[0:1]);
    foreach (keys[index]) void'(send(index % 2, keys[index]));
    void'(send(0, local_key(3)));
    void'(send(1, local_key(2)));
    wait_idle();
  endtask

  // ------------------------------------------------------------------
  // Resets in each cycle of an AHB transfer
  // ------------------------------------------------------------------

  task automatic run_reset_sweep();
    logic [31:0] value;
    int serial;

    begin_test("reset_random_start");
    standard_setup();
    reset_sanity();

    begin_test("core_reset_in_ahb_transfer");
    for (int offset = 0; offset < 28; offset++) begin
      int id;
      logic [31:0] written;
      written = 32'((offset % 14) + 1);
      id = ahb_post(1'b1, offset % 2 == 0 ? REG_NODE_ID : REG_OWNER_TABLE + 32'h10, 1'b1, written);
      while (ahb_results[id].start_core == 0 && !ahb_results[id].done) @(posedge clk);
      repeat (offset) @(posedge clk);
      core_reset(32);
      ahb_wait(id);
      wait_ready();
      reg_read(offset % 2 == 0 ? REG_NODE_ID : REG_OWNER_TABLE + 12'h10, value);
      if (ahb_results[id].error && value != 0) model.error($sformatf("a write that ended with ERROR took effect (offset %0d)", offset));
      if (value != 0 && value != written) model.error($sformatf("register reads 0x%08h after a reset in its write", value));
      reg_expect(REG_STATUS, 1, "STATUS after the reset");
      if (offset % 7 == 0) begin
        clear_key_use();
        standard_setup();
        reset_sanity();
      end
    end

    begin_test("ahb_reset_in_ahb_transfer");
    clear_key_use();
    standard_setup();
    begin
      logic [103:0] keys0[$];
      logic [103:0] keys1[$];
      logic [31:0] earlier;
      logic [31:0] word_before;
      for (int index = 0; index < 4; index++) begin
        keys0.push_back(invalid_key(index));
        keys1.push_back(invalid_key(3 - index));
      end
      start_sources(keys0, keys1, 20);
      earlier = NODE;
      word_before = {model.owner_table[4 * 3 + 3], model.owner_table[4 * 3 + 2], model.owner_table[4 * 3 + 1],
                     model.owner_table[4 * 3]};
      for (int offset = 0; offset < 28; offset++) begin
        int id;
        bit to_table;
        logic [31:0] written;
        to_table = offset % 2 == 1;
        written = to_table ? (32'($urandom) & 32'h0f0f_0f0f) : 32'((offset + 6) % 16);
        id = ahb_post(1'b1, to_table ? REG_OWNER_TABLE + 32'hc : REG_NODE_ID, 1'b1, written);
        while (ahb_results[id].start_core == 0 && !ahb_results[id].done) @(posedge clk);
        repeat (offset) @(posedge clk);
        ahb_reset(4);
        ahb_wait(id);
        repeat (4) @(posedge hclk);
        reg_read(to_table ? REG_OWNER_TABLE + 12'hc : REG_NODE_ID, value);
        if (to_table) begin
          if (value != word_before && value != written) begin
            model.error($sformatf("owner-table word reads 0x%08h after an AHB reset in the write of 0x%08h over 0x%08h",
                                  value, written, word_before));
          end
          word_before = value;
        end else begin
          if (value != earlier && value != written) begin
            model.error($sformatf("NODE_ID reads %0d after an AHB reset in the write of %0d over %0d", value, written, earlier));
          end
          earlier = value;
        end
      end
      reg_write(REG_NODE_ID, {28'b0, NODE});
      stop_sources();
      wait_idle();
    end

    begin_test("both_resets_in_ahb_transfer");
    for (int offset = 0; offset < 24; offset += 3) begin
      int id;
      id = ahb_post(1'b1, REG_NODE_ID, 1'b1, 32'd3);
      while (ahb_results[id].start_core == 0 && !ahb_results[id].done) @(posedge clk);
      repeat (offset) @(posedge clk);
      fork
        core_reset(32);
        ahb_reset(4);
      join
      ahb_wait(id);
      wait_ready();
      reg_expect(REG_NODE_ID, 0, "NODE_ID after both resets");
    end
    clear_key_use();
    standard_setup();
    reset_sanity();
  endtask

  // ------------------------------------------------------------------
  // Directory ageing and replacement by age
  // ------------------------------------------------------------------

  task automatic run_ageing();
    int serial;
    standard_setup();

    // Check one visit at an AGE_INTERVAL above 2^15. After a core reset the sweep starts at
    // set 0 or set 1, depending on whether the set pointer moves before or after its read,
    // so both sets are filled and exactly one of them must have aged.
    begin_test("ageing_long_interval");
    begin
      logic [103:0] keys[2][$];
      int serials[2][5];
      int visited;
      longint enabled;
      for (int set = 0; set < 2; set++) begin
        for (int index = 0; index < 5; index++) keys[set].push_back(key_with(0, set));
        make_known(keys[set][0:3]);
      end
      enabled = cycle;
      reg_write(REG_AGE_CFG, 32'd32770);
      while (cycle < enabled + 32770 + 200) wait_cycles(100);
      reg_write(REG_AGE_CFG, 32'd0);
      wait_cycles(20);

      // Renew way 0, so that the visited set evicts way 1 and the other way 0
      for (int set = 0; set < 2; set++) begin
        make_known(keys[set][0:0]);
        make_known(keys[set][4:4]);
        for (int index = 0; index < 5; index++) serials[set][index] = send(index % 2, keys[set][index]);
      end
      wait_idle();
      visited = 0;
      for (int set = 0; set < 2; set++) begin
        bit aged;
        aged = is_release(verdict_of(serials[set][1]));
        if (aged) visited++;
        for (int index = 0; index < 5; index++) begin
          bit gone;
          gone = is_release(verdict_of(serials[set][index]));
          if (gone != (aged ? index == 1 : index == 0)) begin
            model.error($sformatf("set %0d: flow in way %0d left with %s after %s", set, index, verdict_name(verdict_of(serials[set][index])),
                                  aged ? "one ageing visit" : "no ageing visit"));
          end
        end
      end
      $display("  AGE_INTERVAL 32770: %0d of sets 0 and 1 visited once", visited);
      if (visited != 1) model.error($sformatf("%0d of sets 0 and 1 were visited in one interval of 32770 cycles", visited));
    end

    begin_test("ageing_replacement_order");
    begin
      logic [103:0] keys[$];
      int set;
      set = directed_set(2);
      for (int index = 0; index < 5; index++) keys.push_back(key_with(2, set));
      make_known(keys[0:0]);
      reg_write(REG_AGE_CFG, 32'd4);
      for (int index = 1; index < 4; index++) begin
        wait_cycles(1100);
        make_known(keys[index:index]);
      end
      wait_cycles(1100);
      make_known(keys[0:0]);
      wait_cycles(1100);
      reg_write(REG_AGE_CFG, 32'd0);
      wait_cycles(20);
      make_known(keys[4:4]);
      serial = send(0, keys[1]);
      expect_held(serial);
      foreach (keys[index]) begin
        if (index == 1) continue;
        serial = send(1, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      wait_idle();
    end

    begin_test("ageing_fill_way");
    begin
      logic [103:0] keys[$];
      logic [103:0] missing;
      logic [127:0] query;
      int set;
      set = directed_set(3);
      for (int index = 0; index < 4; index++) keys.push_back(key_with(3, set));
      missing = silent_directed_key(3, set);
      reg_write(REG_AGE_CFG, 32'd4);
      for (int index = 0; index < 4; index++) begin
        make_known(keys[index:index]);
        wait_cycles(1100);
      end
      serial = send(0, missing);
      expect_verdict(serial, response_code(missing));
      wait_query(missing, query);
      make_known(keys[0:0]);
      reg_write(REG_AGE_CFG, 32'd0);
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      wait_idle();
      serial = send(1, keys[1]);
      expect_held(serial);
      foreach (keys[index]) begin
        if (index == 1) continue;
        serial = send(0, keys[index]);
        expect_verdict(serial, known_code(keys[index]));
      end
      serial = send(0, missing);
      expect_verdict(serial, known_code(missing));
      wait_idle();
    end

    begin_test("ageing_frees_matched_way");
    begin
      logic [103:0] flow_key;
      logic [103:0] alias_key;
      logic [103:0] oldest;
      logic [103:0] fillers[$];
      logic [103:0] held[$];
      logic [127:0] query;
      logic [33:0] hash;
      longint written;
      int set;
      set_tracker(256, 0, 2);
      set = directed_set(1);
      oldest = key_with(1, set);
      flow_key = silent_directed_key(1, set);
      hash = flow_hash(flow_key);
      alias_key = key_with(1, set, longint'(hash[33:10]));
      make_known('{oldest});
      open_entries(1, 7, held);
      serial = send(0, flow_key);
      expect_verdict(serial, response_code(flow_key));
      wait_query(flow_key, query);
      $display("  bank 1 set 0x%02h: flow opened query index %0d", set, query[109:104]);
      make_known('{alias_key});
      written = cycle;
      reg_write(REG_AGE_CFG, 32'd4);
      while (cycle < written + 15 * 1024 + 256) wait_cycles(100);
      reg_write(REG_AGE_CFG, 32'd0);
      wait_cycles(20);
      respond_at(answer_for(query), cycle);
      wait_cycles(int'(UPDATE_MAX) + 8);
      close_entries(held);
      wait_idle();
      for (int index = 0; index < 4; index++) begin
        fillers.push_back(key_with(1, set));
        make_known(fillers[index:index]);
      end
      silent_flow.delete(flow_key);
      serial = send(0, flow_key);
      expect_held(serial);
      foreach (fillers[index]) begin
        serial = send(1, fillers[index]);
        expect_verdict(serial, known_code(fillers[index]));
      end
      wait_idle();
    end

    // An ageing visit that leaves the alias in place must keep the entry's match
    begin_test("ageing_keeps_matched_way");
    begin
      logic [103:0] held[BANKS][$];
      logic [103:0] flows[BANKS];
      logic [103:0] aliases[BANKS];
      logic [127:0] queries[BANKS];
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [33:0] hash;
        int set;
        next_record_set(bank, set);
        open_entries(bank, 1 + 3 * bank, held[bank]);
        open_flow(bank, set, 4'b0101, 2'b01, flows[bank], queries[bank]);
        hash = flow_hash(flows[bank]);
        aliases[bank] = key_with(bank, set, longint'(hash[33:10]));
        install_at(aliases[bank], 4'b1010, 2'b10, cycle);
        wait_cycles(int'(UPDATE_MAX) + 8);
      end
      reg_write(REG_AGE_CFG, 32'd4);
      wait_cycles(1100);
      reg_write(REG_AGE_CFG, 32'd0);
      wait_cycles(20);
      for (int bank = 0; bank < BANKS; bank++) respond_at(answer_for(queries[bank]), cycle + 8 * bank);
      wait_cycles(int'(UPDATE_MAX) + 40);
      for (int bank = 0; bank < BANKS; bank++) begin
        serial = send(1, aliases[bank]);
        expect_verdict(serial, known_code(flows[bank]));
        serial = send(0, flows[bank]);
        expect_verdict(serial, known_code(flows[bank]));
        close_entries(held[bank]);
      end
      wait_idle();
    end
    set_tracker(256, 4, 2);

    begin_test("ageing_frees_ways");
    ageing_lifetime(4);

    // Intervals 1 to 3 must give the lifetime of interval 4
    begin_test("ageing_short_interval");
    for (int interval = 1; interval < 4; interval++) ageing_lifetime(interval);

    // Above four cycles the interval, not the spacing of visits, sets the sweep
    begin_test("ageing_interval_eight");
    ageing_lifetime(8);
  endtask

  // A way written once lives between 14 and 16 sweeps of 256 sets, lookups or not
  task automatic ageing_lifetime(int interval);
    logic [103:0] aged[BANKS];
    logic [103:0] looked_up;
    longint written;
    longint sweep;
    int serial;
    for (int bank = 0; bank < BANKS; bank++) aged[bank] = key_with(bank, directed_set(bank));
    looked_up = key_with(1, directed_set(1));
    make_known('{aged[0], aged[1], aged[2], aged[3], looked_up});
    written = cycle;
    reg_write(REG_AGE_CFG, interval);
    sweep = 256 * model.age_spacing();
    $display("  AGE_INTERVAL %0d: a sweep of 256 sets takes %0d cycles", interval, sweep);
    while (cycle < written + 13 * sweep) begin
      serial = send(1, looked_up);
      expect_verdict(serial, known_code(looked_up));
      wait_cycles(int'(sweep) / 2);
    end
    while (cycle < written + 13 * sweep + sweep * 3 / 4) wait_cycles(10);
    foreach (aged[bank]) begin
      serial = send(bank % 2, aged[bank]);
      expect_verdict(serial, known_code(aged[bank]));
    end
    while (cycle < written + 15 * sweep + sweep / 4) wait_cycles(10);
    foreach (aged[bank]) begin
      serial = send(bank % 2, aged[bank]);
      expect_held(serial);
    end
    serial = send(1, looked_up);
    expect_held(serial);
    wait_idle();
    reg_write(REG_AGE_CFG, 32'd0);
    wait_cycles(20);
  endtask

  // ------------------------------------------------------------------
  // Random traffic with updates
  // ------------------------------------------------------------------

  task automatic run_random();
    logic [103:0] pool[$];
    logic [103:0] unknown[$];
    int policy[logic [103:0]];
    int handled;
    int length;
    int created[BANKS];
    length = 30000;
    void'($value$plusargs("length=%d", length));
    standard_setup();
    set_tracker(24, 3, 1);

    begin_test("random_traffic");
    for (int bank = 0; bank < BANKS; bank++) created[bank] = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 5; index++) pool.push_back(remote_key(bank));
    end
    make_known(pool);
    for (int bank = 0; bank < BANKS; bank++) pool.push_back(local_key(bank));
    tx_ready_mode = 1;
    tx_ready_percent = 75;
    other_wait_percent = 30;
    answer_delay_min = 4;
    answer_delay_max = 150;
    handled = 0;
    fork
      begin
        for (int step = 0; step < length / 400; step++) begin
          check_counter_live(live_counters[$urandom_range(0, live_counters.size() - 1)]);
          wait_cycles($urandom_range(100, 400));
        end
      end
      begin
        longint finish;
        finish = cycle + length;
        while (cycle < finish) begin
          logic [103:0] keys0[$];
          logic [103:0] keys1[$];

          // Refresh the unknown flows, at most six for each bank
          for (int index = unknown.size() - 1; index >= 0; index--) begin
            if (policy[unknown[index]] == 9 && model.flow_of(unknown[index]).epochs > 0) unknown.delete(index);
          end
          for (int bank = 0; bank < BANKS; bank++) begin
            int active;
            active = 0;
            foreach (unknown[index]) begin
              if (model.flow_of(unknown[index]).bank == bank &&
                  !model.dir_allows(model.flow_of(unknown[index]), cycle, cycle, 1, model.flow_of(unknown[index]).answer_owner,
                                    model.flow_of(unknown[index]).answer_state, 0)) active++;
            end
            if (active < 6 && created[bank] < 40) begin
              logic [103:0] key;
              created[bank]++;
              key = remote_key(bank);
              policy[key] = $urandom_range(0, 9);
              if (policy[key] >= 6) silent_flow[key] = 1'b1;
              unknown.push_back(key);
            end
          end

          // Answer by install, twice, or not at all
          while (handled < query_log.size()) begin
            logic [103:0] key;
            key = query_log[handled].message[103:0];
            if (policy.exists(key) && int'(query_log[handled].message[125:122]) == 0) begin
              flow_c flow;
              flow = model.flow_of(key);
              if (policy[key] == 6 || policy[key] == 7) begin
                install_at(key, flow.answer_owner, flow.answer_state, cycle + $urandom_range(1, 100));
              end else if (policy[key] == 8) begin
                respond_at(answer_for(query_log[handled].message), cycle + $urandom_range(1, 40));
                respond_at(answer_for(query_log[handled].message), cycle + $urandom_range(41, 90));
              end
            end
            handled++;
          end

          // Updates of known flows now and then
          if ($urandom_range(0, 3) == 0) begin
            logic [103:0] key;
            flow_c flow;
            key = pool[$urandom_range(0, pool.size() - 5)];
            flow = model.flow_of(key);
            if (flow.waiting.size() == 0) begin
              flow.answer_owner = 4'($urandom);
              install_at(key, flow.answer_owner, flow.answer_state, cycle);
            end
          end

          foreach (pool[index]) begin
            if ($urandom_range(0, 1)) keys0.push_back(pool[index]);
            else keys1.push_back(pool[index]);
          end
          foreach (unknown[index]) begin
            if (cycle - model.flow_of(unknown[index]).last_left < 3000 || model.flow_of(unknown[index]).epochs == 0) begin
              if ($urandom_range(0, 1)) keys0.push_back(unknown[index]);
              else keys1.push_back(unknown[index]);
            end
          end
          start_sources(keys0, keys1, $urandom_range(0, 40));
          wait_cycles($urandom_range(60, 300));
        end
      end
    join
    stop_sources();
    tx_ready_mode = 0;
    other_wait_percent = 0;
    drain();
    set_tracker(256, 4, 2);
  endtask
