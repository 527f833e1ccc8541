// Flow state synchronizer reference model

`timescale 1ns / 1ps

package fss_ref_pkg;

  // Interface sizes
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int ENTRIES = 12;
  localparam int QUERY_INDEXES = 64;
  localparam int LATENCY_BOUND = 12;
  localparam int LATENCY_NOMINAL = 10;

  // Verdict codes
  localparam logic [1:0] KIND_KNOWN = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [7:0] VERDICT_LOCAL = 8'hc0;
  localparam logic [7:0] VERDICT_TIMEOUT = 8'hc1;
  localparam logic [7:0] VERDICT_UNRESOLVED = 8'hc2;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE_ID = 12'h004;
  localparam logic [11:0] REG_TRACKER_CFG = 12'h008;
  localparam logic [11:0] REG_AGE_CFG = 12'h00c;
  localparam logic [11:0] REG_RELEASE_CFG = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_OWNER_TABLE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h4653_5301;
  localparam logic [31:0] TRACKER_CFG_RESET = 32'h0024_0100;
  localparam logic [31:0] RELEASE_CFG_RESET = 32'd16;

  // Counter numbers
  localparam int CNT_ACCEPTED0 = 0;
  localparam int CNT_ACCEPTED1 = 1;
  localparam int CNT_EGRESS0 = 2;
  localparam int CNT_EGRESS1 = 3;
  localparam int CNT_LOCAL = 4;
  localparam int CNT_KNOWN = 5;
  localparam int CNT_HELD = 6;
  localparam int CNT_UNRESOLVED = 7;
  localparam int CNT_QUERIES = 8;
  localparam int CNT_RETRIES = 9;
  localparam int CNT_TIMEOUTS = 10;
  localparam int CNT_RESPONSES = 11;
  localparam int CNT_STALE = 12;
  localparam int CNT_MALFORMED = 13;
  localparam int CNT_INSTALLS = 14;
  localparam int CNT_BUBBLES = 15;
  localparam int COUNTERS = 16;

  // Timing the model allows where the interface gives no figure. An update
  // must act within UPDATE_MAX cycles of its transfer, a lookup decides no
  // earlier than DECIDE_MIN cycles after acceptance and no later than
  // DECIDE_TO_EGRESS cycles before it leaves, and an entry whose last
  // descriptor has left is free FREE_MARGIN cycles later.
  localparam longint DECIDE_MIN = 4;
  localparam longint DECIDE_TO_EGRESS = 2;
  localparam longint UPDATE_MAX = 64;
  localparam longint FREE_MARGIN = 24;
  localparam longint TRACKER_MARGIN = 6;
  localparam longint CONFIG_DELAY = 8;
  localparam longint COUNT_DELAY = 16;
  localparam int INGRESS_DEPTH = 8;
  localparam longint CROSSBAR_TO_EGRESS = 6;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Hash from the interface
  function automatic logic [33:0] flow_hash(input logic [103:0] key);
    logic [33:0] rotated_low;
    logic [33:0] rotated_high;
    rotated_low = {key[56:34], key[67:57]};
    rotated_high = {key[78:68], key[101:79]};
    return key[33:0] ^ rotated_low ^ rotated_high ^ {32'b0, key[103:102]};
  endfunction

  function automatic int bank_of(input logic [103:0] key);
    logic [33:0] hash;
    hash = flow_hash(key);
    return int'(hash[1:0]);
  endfunction

  function automatic int set_of(input logic [103:0] key);
    logic [33:0] hash;
    hash = flow_hash(key);
    return int'(hash[9:2]);
  endfunction

  function automatic int bucket_of(input logic [103:0] key);
    logic [33:0] hash;
    hash = flow_hash(key);
    return int'(hash[9:0]);
  endfunction

  // Verdict codes
  function automatic logic [7:0] verdict_code(input logic [1:0] kind, input logic [1:0] state, input logic [3:0] owner);
    return {kind, state, owner};
  endfunction

  function automatic bit is_release(input logic [7:0] verdict);
    return verdict[7:6] == KIND_RESPONSE || verdict[7:6] == KIND_INSTALL || verdict == VERDICT_TIMEOUT;
  endfunction

  function automatic string verdict_name(input logic [7:0] verdict);
    case (verdict[7:6])
      KIND_KNOWN: return $sformatf("known(owner %0d state %0d)", verdict[3:0], verdict[5:4]);
      KIND_RESPONSE: return $sformatf("response(owner %0d state %0d)", verdict[3:0], verdict[5:4]);
      KIND_INSTALL: return $sformatf("install(owner %0d state %0d)", verdict[3:0], verdict[5:4]);
      default: begin
        if (verdict == VERDICT_LOCAL) return "local";
        if (verdict == VERDICT_TIMEOUT) return "timeout";
        if (verdict == VERDICT_UNRESOLVED) return "unresolved";
        return $sformatf("illegal 0x%02h", verdict);
      end
    endcase
  endfunction

  // Message builders
  function automatic logic [127:0] response_message(input logic [103:0] key, input int index, input int generation,
                                                    input logic [3:0] owner, input logic [1:0] state,
                                                    input logic [5:0] ignored);
    return {2'b10, ignored, state, owner, 4'(generation), 6'(index), key};
  endfunction

  function automatic logic [127:0] install_message(input logic [103:0] key, input logic [3:0] owner,
                                                   input logic [1:0] state, input logic [17:0] ignored);
    return {ignored, state, owner, key};
  endfunction

  // One value of a register or table entry, and the window in which it takes over
  typedef struct {
    logic [31:0] value;
    longint from_early;
    longint from_late;
  } timed_value_t;

  // One directory value of a flow, and the window in which it takes over
  typedef struct {
    bit present;
    logic [3:0] owner;
    logic [1:0] state;
    longint from_early;
    longint from_late;
  } dir_version_t;

  typedef struct {
    bit present;
    logic [23:0] sig;
    logic [3:0] owner;
    logic [1:0] state;
    logic [3:0] age;
  } way_t;

  typedef class flow_c;
  typedef class query_c;

  // Accepted descriptor
  class desc_c;
    int serial;
    logic [191:0] data;
    int stream;
    longint accepted;
    longint left;
    logic [7:0] verdict;
    flow_c flow;
    int bank;
    bit done;
    bit may_vanish;
    bit released;
    logic [7:0] allowed[$];
    bit expect_held;
    bit expect_unheld;
    int latency_limit;
    bit clean;
  endclass

  // Directory entry shared by every flow with one bank, set and signature
  class dentry_c;
    logic [33:0] hash;
    dir_version_t versions[$];
    flow_c users[$];
  endclass

  // Install seen at the port
  typedef struct {
    longint at;
    logic [3:0] owner;
    logic [1:0] state;
    bit consumed;
  } install_t;

  // Flow as seen by the model
  class flow_c;
    logic [103:0] key;
    int bank;
    int set;
    int bucket;
    dentry_c dentry;
    int dir_commit;
    desc_c waiting[$];
    install_t installs[$];
    query_c unbound[$];
    bit epoch_active;
    logic [7:0] epoch_verdict;
    query_c epoch_query;
    longint epoch_end_at;
    longint epoch_first_release;
    longint epoch_last_release;
    int epochs;
    longint last_left;
    bit miss_capable;
    logic [3:0] answer_owner;
    logic [1:0] answer_state;
  endclass

  // Query record, one for each opening of a pending entry
  class query_c;
    int index;
    int generation;
    logic [103:0] key;
    flow_c flow;
    longint sent[$];
    longint shown[$];
    longint busy_at_sent[$];
    bit overdue_reported;
    bit turn_open;
    longint turn_base[QUERY_INDEXES];
    logic [127:0] responses[$];
    longint response_at[$];
    int fate;
    longint fate_at;
    int valid_responses;
  endclass

  localparam int FATE_OPEN = 0;
  localparam int FATE_ANSWERED = 1;
  localparam int FATE_CANCELLED = 2;
  localparam int FATE_TIMED_OUT = 3;

  // Busy window of a bank, for the latency bound
  typedef struct {
    longint from;
    longint till;
  } window_t;

  class fss_model;
    int errors;
    int error_limit;
    string test_name;
    longint now;

    desc_c by_serial[int];
    flow_c flows[logic [103:0]];
    dentry_c dentries[logic [33:0]];
    query_c records[QUERY_INDEXES];
    query_c queries[$];
    int next_generation[QUERY_INDEXES];
    bit generation_unsure[BANKS];
    desc_c accepted_order[$];
    int outstanding;

    // Directory array of each bank, for replacement
    way_t ways[BANKS][SETS][WAYS];
    bit ageing_seen;

    // Owner table and registers
    timed_value_t owner_history[1024][$];
    timed_value_t node_history[$];
    logic [31:0] tracker_cfg;
    logic [31:0] age_cfg;
    logic [31:0] release_cfg;
    logic [31:0] node_id;
    logic [7:0] owner_table[1024];

    // Counters kept by the model
    longint counts[COUNTERS];
    longint history[256][COUNTERS];
    longint type10_sent;
    longint stale_base;
    longint responses_accepted;
    longint timeouts_ended;
    longint held_released;
    longint held_base;

    // Latency bookkeeping
    window_t busy[BANKS][$];
    window_t busy_all[$];
    desc_c recent_of_stream[2][$];
    int pass_latency_max;
    int clean_count;
    int latency_histogram[64];

    // Link time of other messages, which delays a retry: four cycles for each
    // transfer and one for each cycle that a message waits for ready
    longint link_busy;
    longint transfers_of[QUERY_INDEXES];

    // Window in which every descriptor meets no conflict by construction
    longint exact_from;
    longint exact_till;

    // Core reset state
    bit in_reset;
    longint reset_fell;
    longint reset_rose;

    function new();
      errors = 0;
      error_limit = 20;
      test_name = "none";
      pass_latency_max = 0;
      clean_count = 0;
      link_busy = 0;
      exact_from = NEVER;
      exact_till = -NEVER;
      core_reset_state(0);
    endfunction

    // Report a mismatch
    function void error(string text);
      errors++;
      $display("ERROR at cycle %0d in %s: %s", now, test_name, text);
    endfunction

    function void note(string text);
      $display("  cycle %0d: %s", now, text);
    endfunction

    // Clear the core domain
    function void core_reset_state(longint at);
      foreach (by_serial[serial]) begin
        if (!by_serial[serial].done) begin
          by_serial[serial].done = 1;
          by_serial[serial].may_vanish = 1;
        end
      end
      outstanding = 0;
      foreach (flows[key]) begin
        flows[key].waiting.delete();
        flows[key].installs.delete();
        flows[key].unbound.delete();
        flows[key].epoch_active = 0;
        flows[key].epoch_query = null;
        flows[key].dir_commit = 0;
        flows[key].miss_capable = 0;
        flows[key].last_left = -NEVER;
      end
      foreach (dentries[hash]) begin
        dir_version_t cleared;
        cleared.present = 0;
        cleared.owner = 0;
        cleared.state = 0;
        cleared.from_early = at;
        cleared.from_late = at;
        dentries[hash].versions.delete();
        dentries[hash].versions.push_back(cleared);
      end
      for (int index = 0; index < QUERY_INDEXES; index++) begin
        records[index] = null;
        next_generation[index] = -1;
      end
      queries.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        generation_unsure[bank] = 0;
        for (int set = 0; set < SETS; set++) begin
          for (int way = 0; way < WAYS; way++) begin
            ways[bank][set][way] = '{default: 0};
          end
        end
        busy[bank].push_back('{from: at, till: at + 400});
      end
      for (int bucket = 0; bucket < 1024; bucket++) begin
        owner_history[bucket].delete();
        owner_table[bucket] = 8'h00;
      end
      node_history.delete();
      node_id = 0;
      tracker_cfg = TRACKER_CFG_RESET;
      age_cfg = 0;
      release_cfg = RELEASE_CFG_RESET;
      ageing_seen = 0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        counts[counter] = 0;
        for (int slot = 0; slot < 256; slot++) history[slot][counter] = 0;
      end
      type10_sent = 0;
      stale_base = 0;
      responses_accepted = 0;
      timeouts_ended = 0;
      held_released = 0;
      held_base = 0;
    endfunction

    // Core reset pin
    function void reset_fall(longint at);
      now = at;
      in_reset = 1;
      reset_fell = at;
    endfunction

    function void reset_rise(longint at);
      now = at;
      in_reset = 0;
      reset_rose = at;
      core_reset_state(at);
    endfunction

    // Tracker settings
    function longint tick();
      return tracker_cfg[15:0] == 0 ? 1 : longint'(tracker_cfg[15:0]);
    endfunction

    function longint ticks();
      return longint'(tracker_cfg[19:16]);
    endfunction

    function int retries();
      return int'(tracker_cfg[22:20]);
    endfunction

    function longint timeout_early();
      return (ticks() - 1) * tick();
    endfunction

    function longint timeout_late();
      return ticks() * tick() + 8;
    endfunction

    // Counters
    function void count(int counter, longint at);
      counts[counter]++;
    endfunction

    function void snapshot(longint at);
      for (int counter = 0; counter < COUNTERS; counter++) history[at % 256][counter] = counts[counter];
    endfunction

    function longint count_at(int counter, longint at);
      if (at < now - 250) return -1;
      if (at > now) at = now;
      return history[at % 256][counter];
    endfunction

    function void clear_counter(int counter);
      counts[counter] = 0;
      for (int slot = 0; slot < 256; slot++) history[slot][counter] = 0;
      if (counter == CNT_STALE) stale_base = type10_sent - responses_accepted;
      if (counter == CNT_HELD) held_base = held_released + outstanding;
    endfunction

    // Owner table and node identifier: a write opens at its address phase and closes at its end
    function void owner_write(int bucket, logic [7:0] value, longint early, longint late);
      timed_value_t entry;
      foreach (owner_history[bucket][index]) begin
        if (owner_history[bucket][index].from_late == NEVER) owner_history[bucket][index].from_late = early;
      end
      entry.value = {24'b0, value};
      entry.from_early = early;
      entry.from_late = late;
      owner_history[bucket].push_back(entry);
      owner_table[bucket] = value;
    endfunction

    function void owner_write_end(int bucket, longint late, bit failed);
      for (int index = owner_history[bucket].size() - 1; index >= 0; index--) begin
        if (owner_history[bucket][index].from_late == NEVER) begin
          if (failed) begin
            owner_history[bucket].delete(index);
            owner_table[bucket] = index > 0 ? owner_history[bucket][index-1].value[7:0] : 8'h00;
          end else begin
            owner_history[bucket][index].from_late = late;
          end
          return;
        end
      end
    endfunction

    function void node_write(logic [3:0] value, longint early, longint late);
      timed_value_t entry;
      foreach (node_history[index]) begin
        if (node_history[index].from_late == NEVER) node_history[index].from_late = early;
      end
      entry.value = {28'b0, value};
      entry.from_early = early;
      entry.from_late = late;
      node_history.push_back(entry);
      node_id = value;
    endfunction

    function void node_write_end(longint late, bit failed);
      for (int index = node_history.size() - 1; index >= 0; index--) begin
        if (node_history[index].from_late == NEVER) begin
          if (failed) begin
            node_history.delete(index);
            node_id = index > 0 ? node_history[index-1].value[3:0] : 4'h0;
          end else begin
            node_history[index].from_late = late + CONFIG_DELAY;
          end
          return;
        end
      end
    endfunction

    // Values a history may have at one cycle
    function void values_at(ref timed_value_t history_list[$], input logic [31:0] reset_value, input longint at,
                            ref logic [31:0] found[$]);
      logic [31:0] settled;
      settled = reset_value;
      found.delete();
      foreach (history_list[index]) begin
        if (history_list[index].from_late < at) settled = history_list[index].value;
      end
      found.push_back(settled);
      foreach (history_list[index]) begin
        if (history_list[index].from_early <= at && history_list[index].from_late >= at) begin
          found.push_back(history_list[index].value);
        end
      end
    endfunction

    // Whether the bucket can be local or remote for a descriptor accepted at one cycle
    function void locality(flow_c flow, longint at, output bit can_local, output bit can_remote);
      logic [31:0] buckets[$];
      logic [31:0] nodes[$];
      can_local = 0;
      can_remote = 0;
      values_at(owner_history[flow.bucket], 0, at, buckets);
      values_at(node_history, 0, at, nodes);
      foreach (buckets[b]) begin
        foreach (nodes[n]) begin
          if (!buckets[b][7] || buckets[b][3:0] == nodes[n][3:0]) can_local = 1;
          else can_remote = 1;
        end
      end
    endfunction

    // Flow table
    function flow_c flow_of(logic [103:0] key);
      flow_c flow;
      logic [33:0] hash;
      if (flows.exists(key)) return flows[key];
      flow = new();
      hash = flow_hash(key);
      flow.key = key;
      flow.bank = int'(hash[1:0]);
      flow.set = int'(hash[9:2]);
      flow.bucket = int'(hash[9:0]);
      flow.dir_commit = 0;
      flow.epoch_active = 0;
      flow.epochs = 0;
      flow.last_left = -NEVER;
      flow.answer_owner = 4'($urandom_range(0, 15));
      flow.answer_state = 2'($urandom_range(0, 3));
      if (!dentries.exists(hash)) begin
        dir_version_t cleared;
        dentries[hash] = new();
        dentries[hash].hash = hash;
        cleared = '{present: 0, owner: 0, state: 0, from_early: -NEVER, from_late: -NEVER};
        dentries[hash].versions.push_back(cleared);
      end
      flow.dentry = dentries[hash];
      dentries[hash].users.push_back(flow);
      flows[key] = flow;
      return flow;
    endfunction

    // Directory versions
    function void add_version(dentry_c entry, bit present, logic [3:0] owner, logic [1:0] state, longint early,
                              longint late);
      dir_version_t version;
      int place;
      version.present = present;
      version.owner = owner;
      version.state = state;
      version.from_early = early;
      version.from_late = late;
      place = entry.versions.size();
      while (place > 1 && entry.versions[place-1].from_early > early) place--;
      entry.versions.insert(place, version);
      foreach (entry.users[user]) begin
        if (entry.users[user].dir_commit >= place) entry.users[user].dir_commit++;
      end
    endfunction

    // Whether a directory value fits a decision window, and commit to it
    function bit dir_allows(flow_c flow, longint early, longint late, bit present, logic [3:0] owner,
                            logic [1:0] state, bit commit);
      dentry_c entry;
      entry = flow.dentry;
      if (ageing_seen && !present) return 1;
      for (int index = flow.dir_commit; index < entry.versions.size(); index++) begin
        bit fits;
        if (entry.versions[index].from_early > late) break;
        if (index + 1 < entry.versions.size() && entry.versions[index+1].from_late < early && !ageing_seen) continue;
        fits = entry.versions[index].present == present;
        if (present) fits = fits && entry.versions[index].owner == owner && entry.versions[index].state == state;
        if (fits) begin
          if (commit && !ageing_seen) flow.dir_commit = index;
          return 1;
        end
      end
      return 0;
    endfunction

    function string dir_story(flow_c flow);
      string text;
      text = $sformatf("directory of bank %0d set %0d from version %0d:", flow.bank, flow.set, flow.dir_commit);
      foreach (flow.dentry.versions[index]) begin
        text = {text, $sformatf(" [%0d %s o%0d s%0d %0d..%0d]", index, flow.dentry.versions[index].present ? "present" : "absent",
                                flow.dentry.versions[index].owner, flow.dentry.versions[index].state,
                                flow.dentry.versions[index].from_early, flow.dentry.versions[index].from_late)};
      end
      return text;
    endfunction

    // Write a flow into the bank's directory array and record what it displaces
    function void directory_write(flow_c flow, logic [3:0] owner, logic [1:0] state, longint early, longint late);
      logic [33:0] hash;
      int victim;
      hash = flow_hash(flow.key);
      victim = -1;
      for (int way = 0; way < WAYS; way++) begin
        if (victim < 0 && ways[flow.bank][flow.set][way].present && ways[flow.bank][flow.set][way].sig == hash[33:10]) begin
          victim = way;
        end
      end
      if (victim < 0) begin
        for (int way = 0; way < WAYS; way++) begin
          if (victim < 0 && !ways[flow.bank][flow.set][way].present) victim = way;
        end
      end
      if (victim < 0) begin
        victim = 0;
        for (int way = 1; way < WAYS; way++) begin
          if (ways[flow.bank][flow.set][way].age < ways[flow.bank][flow.set][victim].age) victim = way;
        end
        begin
          logic [33:0] evicted;
          evicted = {ways[flow.bank][flow.set][victim].sig, 8'(flow.set), 2'(flow.bank)};
          if (dentries.exists(evicted)) add_version(dentries[evicted], 0, 0, 0, early, late);
        end
      end
      ways[flow.bank][flow.set][victim] = '{present: 1, sig: hash[33:10], owner: owner, state: state, age: 4'hf};
      add_version(flow.dentry, 1, owner, state, early, late);
    endfunction

    // Ageing leaves the directory to the directed checks
    function void ageing_enabled();
      ageing_seen = 1;
    endfunction

    // Cycles between ageing visits, 0 with ageing off. A visit reads and
    // writes its set, so AGE_INTERVAL values 1 to 3 act as 4.
    function longint age_spacing();
      if (age_cfg[19:0] == 0) return 0;
      return age_cfg[19:0] < 4 ? 4 : longint'(age_cfg[19:0]);
    endfunction

    // Parser acceptance
    function desc_c accept(int stream, logic [191:0] data, longint at);
      desc_c item;
      flow_c flow;
      bit can_local;
      bit can_remote;
      item = new();
      item.serial = int'(data[191:160]);
      item.data = data;
      item.stream = stream;
      item.accepted = at;
      item.done = 0;
      item.may_vanish = 0;
      item.latency_limit = LATENCY_BOUND;
      item.clean = 0;
      flow = flow_of(data[103:0]);
      item.flow = flow;
      item.bank = flow.bank;
      if (by_serial.exists(item.serial) && !by_serial[item.serial].may_vanish) begin
        error($sformatf("bench reused descriptor serial %0d", item.serial));
      end
      by_serial[item.serial] = item;
      flow.waiting.push_back(item);
      accepted_order.push_back(item);
      outstanding++;
      locality(flow, at, can_local, can_remote);
      if (can_remote && dir_allows(flow, at, NEVER, 0, 0, 0, 0)) flow.miss_capable = 1;
      count(stream == 0 ? CNT_ACCEPTED0 : CNT_ACCEPTED1, at);
      return item;
    endfunction

    // Pending entries that may be in use in a bank
    function int possible_holders(int bank, longint at);
      int holders;
      holders = 0;
      foreach (flows[key]) begin
        if (flows[key].bank == bank && flows[key].miss_capable &&
            (flows[key].waiting.size() > 0 || flows[key].last_left + FREE_MARGIN >= at || flows[key].epoch_active) &&
            dir_allows(flows[key], at - 500, at, 0, 0, 0, 0)) begin
          holders++;
        end
      end
      return holders;
    endfunction

    // Egress observation
    function void egress(int stream, logic [199:0] data, longint at);
      desc_c item;
      flow_c flow;
      logic [7:0] verdict;
      int serial;
      now = at;
      verdict = data[199:192];
      serial = int'(data[191:160]);
      count(stream == 0 ? CNT_EGRESS0 : CNT_EGRESS1, at);
      if (!by_serial.exists(serial)) begin
        error($sformatf("egress %0d carries descriptor serial %0d that was never accepted (data %h)", stream, serial,
                        data));
        return;
      end
      item = by_serial[serial];
      if (item.done) begin
        error($sformatf("descriptor %0d left a second time on egress %0d", serial, stream));
        return;
      end
      if (data[191:0] !== item.data) begin
        error($sformatf("descriptor %0d changed: sent %h, left %h", serial, item.data, data[191:0]));
      end
      if (stream != item.stream) begin
        error($sformatf("descriptor %0d accepted on stream %0d left on egress %0d", serial, item.stream, stream));
      end
      item.done = 1;
      item.left = at;
      item.verdict = verdict;
      item.released = is_release(verdict);
      outstanding--;
      flow = item.flow;
      if (verdict[7:6] == 2'b11 && verdict > VERDICT_UNRESOLVED) begin
        error($sformatf("descriptor %0d left with code 0x%02h, which is never sent", serial, verdict));
      end
      if (verdict == VERDICT_LOCAL) count(CNT_LOCAL, at);
      if (verdict[7:6] == KIND_KNOWN) count(CNT_KNOWN, at);
      if (verdict == VERDICT_UNRESOLVED) count(CNT_UNRESOLVED, at);
      if (item.released) held_released++;

      // Order within the flow
      if (flow.waiting.size() == 0 || flow.waiting[0] != item) begin
        desc_c first;
        first = flow.waiting.size() > 0 ? flow.waiting[0] : null;
        if (first != null) begin
          error($sformatf("flow order: descriptor %0d (accepted %0d, stream %0d) left before %0d (accepted %0d, stream %0d)",
                          serial, item.accepted, item.stream, first.serial, first.accepted, first.stream));
        end
        foreach (flow.waiting[index]) begin
          if (flow.waiting[index] == item) begin
            flow.waiting.delete(index);
            break;
          end
        end
      end else begin
        void'(flow.waiting.pop_front());
      end
      flow.last_left = at;

      // Directed expectations
      if (item.allowed.size() > 0) begin
        bit found;
        string list;
        found = 0;
        list = "";
        foreach (item.allowed[index]) begin
          if (item.allowed[index] == verdict) found = 1;
          list = {list, " ", verdict_name(item.allowed[index])};
        end
        if (!found) begin
          error($sformatf("descriptor %0d of flow %h left with %s, expected one of%s", serial, flow.key,
                          verdict_name(verdict), list));
        end
      end
      if (item.expect_held && !item.released) begin
        error($sformatf("descriptor %0d left unheld with %s, but must have been held", serial, verdict_name(verdict)));
      end
      if (item.expect_unheld && item.released) begin
        error($sformatf("descriptor %0d was held (%s), but must have left unheld", serial, verdict_name(verdict)));
      end

      if (item.released) held_descriptor(item, verdict);
      else unheld_descriptor(item, verdict);
    endfunction

    // A descriptor that left with a release verdict
    function void held_descriptor(desc_c item, logic [7:0] verdict);
      flow_c flow;
      bit same;
      flow = item.flow;
      same = flow.epoch_active && verdict == flow.epoch_verdict;
      if (same && flow.unbound.size() > 0 && flow.epoch_query != null && flow.unbound[0].sent.size() > 0 &&
          flow.unbound[0].sent[0] > flow.epoch_query.sent[0]) begin
        same = 0;
      end
      if (same && flow.epoch_verdict[7:6] == KIND_INSTALL && flow.epoch_query == null && flow.unbound.size() > 0) begin
        flow.epoch_query = flow.unbound.pop_front();
        flow.epoch_query.fate = FATE_CANCELLED;
      end
      if (same) begin
        flow.epoch_last_release = item.left;
        extend_busy(flow);
        return;
      end
      open_epoch(item, verdict);
    endfunction

    // A held descriptor that opened a pending entry: check what ended it
    function void open_epoch(desc_c item, logic [7:0] verdict);
      flow_c flow;
      bit can_local;
      bit can_remote;
      longint early;
      longint late;
      query_c record;
      flow = item.flow;
      early = item.accepted + DECIDE_MIN;
      late = item.left - DECIDE_TO_EGRESS;
      locality(flow, item.accepted, can_local, can_remote);
      if (!can_remote) begin
        error($sformatf("descriptor %0d of flow %h was held, but its bucket %0d is local", item.serial, flow.key,
                        flow.bucket));
      end
      if (!dir_allows(flow, early, late, 0, 0, 0, 1)) begin
        error($sformatf("descriptor %0d of flow %h was held, but the flow is in the directory; %s", item.serial,
                        flow.key, dir_story(flow)));
      end
      record = null;
      if (flow.unbound.size() > 0) record = flow.unbound.pop_front();
      flow.epoch_active = 1;
      flow.epoch_verdict = verdict;
      flow.epoch_query = record;
      flow.epoch_first_release = item.left;
      flow.epoch_last_release = item.left;
      flow.epochs++;
      case (verdict[7:6])
        KIND_RESPONSE: end_by_response(item, record, verdict);
        KIND_INSTALL: end_by_install(item, record, verdict);
        default: end_by_timeout(item, record);
      endcase
      extend_busy(flow);
    endfunction

    function void end_by_response(desc_c item, query_c record, logic [7:0] verdict);
      flow_c flow;
      flow = item.flow;
      if (record == null) begin
        error($sformatf("descriptor %0d of flow %h was released after a response, but no query was sent",
                        item.serial, flow.key));
        return;
      end
      if (record.valid_responses == 0) begin
        error($sformatf("descriptor %0d of flow %h was released after a response, but no valid response was sent",
                        item.serial, flow.key));
        return;
      end
      begin
        logic [127:0] first;
        longint first_at;
        int first_index;
        first_index = -1;
        foreach (record.responses[index]) begin
          if (first_index < 0 && response_matches(record, record.responses[index])) first_index = index;
        end
        first = record.responses[first_index];
        first_at = record.response_at[first_index];
        if (verdict != verdict_code(KIND_RESPONSE, first[119:118], first[117:114])) begin
          error($sformatf("descriptor %0d of flow %h left with %s, but the first valid response gave owner %0d state %0d",
                          item.serial, flow.key, verdict_name(verdict), first[117:114], first[119:118]));
        end
        if (ticks() != 0 && record.sent.size() > retries() &&
            first_at > record.sent[retries()] + timeout_late() + TRACKER_MARGIN) begin
          error($sformatf("flow %h: response at %0d accepted after the time-out of the last attempt (sent %0d)",
                          flow.key, first_at, record.sent[retries()]));
        end
        record.fate = FATE_ANSWERED;
        record.fate_at = first_at;
        flow.epoch_end_at = first_at;
        responses_accepted++;
        count(CNT_RESPONSES, item.left);
        directory_write(flow, first[117:114], first[119:118], first_at + 1, first_at + UPDATE_MAX);
      end
    endfunction

    function void end_by_install(desc_c item, query_c record, logic [7:0] verdict);
      flow_c flow;
      int chosen;
      flow = item.flow;
      chosen = -1;
      foreach (flow.installs[index]) begin
        if (chosen < 0 && !flow.installs[index].consumed &&
            verdict == verdict_code(KIND_INSTALL, flow.installs[index].state, flow.installs[index].owner) &&
            flow.installs[index].at + UPDATE_MAX >= item.accepted + DECIDE_MIN && flow.installs[index].at < item.left) begin
          chosen = index;
        end
      end
      if (chosen < 0) begin
        error($sformatf("descriptor %0d of flow %h left with %s, but no such install could have ended its entry",
                        item.serial, flow.key, verdict_name(verdict)));
        return;
      end
      flow.installs[chosen].consumed = 1;
      flow.epoch_end_at = flow.installs[chosen].at;
      if (record != null) begin
        record.fate = FATE_CANCELLED;
        record.fate_at = flow.installs[chosen].at;
      end else begin
        generation_unsure[flow.bank] = 1;
      end
    endfunction

    function void end_by_timeout(desc_c item, query_c record);
      flow_c flow;
      flow = item.flow;
      if (record == null) begin
        error($sformatf("descriptor %0d of flow %h was released after time-out, but no query was sent", item.serial,
                        flow.key));
        return;
      end
      if (ticks() == 0) begin
        error($sformatf("descriptor %0d of flow %h was released after time-out while time-outs are off",
                        item.serial, flow.key));
      end
      if (record.sent.size() != retries() + 1) begin
        error($sformatf("flow %h timed out after %0d transfers of its query; %0d retries are set", flow.key,
                        record.sent.size(), retries()));
      end else if (item.left < record.sent[retries()] + timeout_early()) begin
        error($sformatf("flow %h released after time-out at %0d, only %0d cycles after its last attempt", flow.key,
                        item.left, item.left - record.sent[retries()]));
      end
      foreach (record.responses[index]) begin
        if (response_matches(record, record.responses[index]) && record.sent.size() > 0 &&
            record.response_at[index] + TRACKER_MARGIN < record.sent[record.sent.size()-1] + timeout_early()) begin
          error($sformatf("flow %h timed out although a valid response came at %0d", flow.key,
                          record.response_at[index]));
        end
      end
      record.fate = FATE_TIMED_OUT;
      record.fate_at = item.left;
      flow.epoch_end_at = record.sent.size() > 0 ? record.sent[record.sent.size()-1] + timeout_early() : item.left;
      timeouts_ended++;
      count(CNT_TIMEOUTS, item.left);
    endfunction

    // A descriptor that left without being held
    function void unheld_descriptor(desc_c item, logic [7:0] verdict);
      flow_c flow;
      bit can_local;
      bit can_remote;
      longint early;
      longint late;
      flow = item.flow;
      flow.epoch_active = 0;
      early = item.accepted + DECIDE_MIN;
      late = item.left - DECIDE_TO_EGRESS;
      locality(flow, item.accepted, can_local, can_remote);
      if (verdict == VERDICT_LOCAL) begin
        if (!can_local) begin
          error($sformatf("descriptor %0d of flow %h left local, but bucket %0d is owned by node %0d (node id %0d)",
                          item.serial, flow.key, flow.bucket, owner_table[flow.bucket][3:0], node_id));
        end
      end else if (verdict[7:6] == KIND_KNOWN) begin
        if (!can_remote) begin
          error($sformatf("descriptor %0d of flow %h left %s, but its bucket %0d is local", item.serial, flow.key,
                          verdict_name(verdict), flow.bucket));
        end
        if (!dir_allows(flow, early, late, 1, verdict[3:0], verdict[5:4], 1)) begin
          error($sformatf("descriptor %0d of flow %h left %s; %s", item.serial, flow.key, verdict_name(verdict),
                          dir_story(flow)));
        end
      end else if (verdict == VERDICT_UNRESOLVED) begin
        if (!can_remote) begin
          error($sformatf("descriptor %0d of flow %h left unresolved, but its bucket is local", item.serial, flow.key));
        end
        if (!dir_allows(flow, early, late, 0, 0, 0, 1)) begin
          error($sformatf("descriptor %0d of flow %h left unresolved, but the flow is in the directory; %s",
                          item.serial, flow.key, dir_story(flow)));
        end
        if (possible_holders(flow.bank, item.left) < ENTRIES) begin
          error($sformatf("descriptor %0d of flow %h left unresolved, but bank %0d has at most %0d pending entries in use",
                          item.serial, flow.key, flow.bank, possible_holders(flow.bank, item.left)));
        end
      end
    endfunction

    // Release activity keeps a bank busy from the end event to the last release
    function void extend_busy(flow_c flow);
      window_t window;
      window.from = flow.epoch_end_at - 2;
      window.till = flow.epoch_last_release;
      if (busy[flow.bank].size() > 0 && busy[flow.bank][busy[flow.bank].size()-1].from == window.from) begin
        busy[flow.bank][busy[flow.bank].size()-1].till = window.till;
      end else begin
        busy[flow.bank].push_back(window);
      end
    endfunction

    function void mark_busy(int bank, longint from, longint till);
      if (bank < 0) busy_all.push_back('{from: from, till: till});
      else busy[bank].push_back('{from: from, till: till});
    endfunction

    // Install transfer
    function void install(logic [127:0] message, longint at);
      flow_c flow;
      install_t entry;
      now = at;
      flow = flow_of(message[103:0]);
      entry.at = at;
      entry.owner = message[107:104];
      entry.state = message[109:108];
      entry.consumed = 0;
      flow.installs.push_back(entry);
      directory_write(flow, entry.owner, entry.state, at + 1, at + UPDATE_MAX);
      mark_busy(flow.bank, at, at + UPDATE_MAX);
      count(CNT_INSTALLS, at);
    endfunction

    // Query seen on link_tx
    function bit response_matches(query_c record, logic [127:0] message);
      return message[127:126] == 2'b10 && int'(message[109:104]) == record.index &&
             int'(message[113:110]) == record.generation && message[103:0] == record.key;
    endfunction

    function void query_shown(logic [127:0] message, longint at);
      int index;
      index = int'(message[109:104]);
      if (records[index] != null && records[index].generation == int'(message[113:110]) &&
          records[index].key == message[103:0]) begin
        records[index].shown.push_back(at);
      end
    endfunction

    function void query_sent(logic [127:0] message, longint shown_at, longint at);
      int index;
      int generation;
      int attempt;
      query_c record;
      flow_c flow;
      now = at;
      index = int'(message[109:104]);
      generation = int'(message[113:110]);
      attempt = int'(message[125:122]);
      transfers_of[index]++;
      if (message[127:126] != 2'b01) begin
        error($sformatf("query type is %b, not 01", message[127:126]));
      end
      if (message[121:118] != node_id) begin
        error($sformatf("query source node is %0d, NODE_ID is %0d", message[121:118], node_id));
      end
      if (index / 16 != bank_of(message[103:0]) || index % 16 >= ENTRIES) begin
        error($sformatf("query index %0d does not name a pending entry of bank %0d", index, bank_of(message[103:0])));
      end
      if (attempt == 0) begin
        count(CNT_QUERIES, at);
        flow = flow_of(message[103:0]);
        begin
          bit owner_fits;
          owner_fits = owner_table[flow.bucket][7] && owner_table[flow.bucket][3:0] == message[117:114];
          foreach (owner_history[flow.bucket][entry]) begin
            if (owner_history[flow.bucket][entry].value[7] && owner_history[flow.bucket][entry].value[3:0] == message[117:114]) begin
              owner_fits = 1;
            end
          end
          if (!owner_fits) begin
            error($sformatf("query for flow %h goes to node %0d, bucket %0d holds 0x%02h", message[103:0],
                            message[117:114], flow.bucket, owner_table[flow.bucket]));
          end
        end
        if (next_generation[index] < 0) begin
          if (generation != 1 && !generation_unsure[index / 16 % BANKS]) begin
            error($sformatf("first query on index %0d after reset carries generation %0d, not 1", index, generation));
          end
        end else if (generation != next_generation[index] && !generation_unsure[index / 16 % BANKS]) begin
          error($sformatf("query on index %0d carries generation %0d, expected %0d", index, generation,
                          next_generation[index]));
        end
        if (records[index] != null && records[index].fate == FATE_OPEN && records[index].flow.waiting.size() > 0 &&
            records[index].valid_responses == 0 && records[index].flow.installs.size() == 0 &&
            (ticks() == 0 || records[index].sent.size() <= retries())) begin
          error($sformatf("query index %0d reused for flow %h while flow %h could still hold it", index,
                          message[103:0], records[index].key));
        end
        next_generation[index] = (generation + 1) % 16;
        record = new();
        record.index = index;
        record.generation = generation;
        record.key = message[103:0];
        record.flow = flow;
        record.fate = FATE_OPEN;
        record.valid_responses = 0;
        record.sent.push_back(at);
        record.shown.push_back(shown_at);
        record.busy_at_sent.push_back(link_busy);
        record.overdue_reported = 0;
        records[index] = record;
        queries.push_back(record);
        flow.unbound.push_back(record);
        flow.miss_capable = 1;
      end else begin
        count(CNT_RETRIES, at);
        record = records[index];
        if (record == null || record.generation != generation || record.key != message[103:0]) begin
          error($sformatf("retry %0d on index %0d generation %0d names no open query", attempt, index, generation));
          return;
        end
        if (attempt != record.sent.size()) begin
          error($sformatf("query index %0d sent attempt %0d after %0d transfers", index, attempt, record.sent.size()));
        end
        if (attempt > retries()) begin
          error($sformatf("query index %0d sent attempt %0d, RETRIES is %0d", index, attempt, retries()));
        end
        if (ticks() == 0) begin
          error($sformatf("query index %0d retried while time-outs are off", index));
        end else if (shown_at < record.sent[record.sent.size()-1] + timeout_early()) begin
          error($sformatf("retry %0d of index %0d appeared %0d cycles after the previous transfer, time-out is %0d to %0d",
                          attempt, index, shown_at - record.sent[record.sent.size()-1], timeout_early(), timeout_late()));
        end
        if (record.fate == FATE_ANSWERED && record.fate_at + UPDATE_MAX < shown_at) begin
          error($sformatf("query index %0d retried after its response was accepted", index));
        end
        if (shown_at > record.sent[record.sent.size()-1] + timeout_late() + (link_busy - record.busy_at_sent[record.busy_at_sent.size()-1]) + 4) begin
          error($sformatf("retry %0d of index %0d appeared %0d cycles after the previous transfer, time-out is %0d to %0d",
                          attempt, index, shown_at - record.sent[record.sent.size()-1], timeout_early(), timeout_late()));
        end
        record.sent.push_back(at);
        record.busy_at_sent.push_back(link_busy);
        record.turn_open = 0;
      end
    endfunction

    // A query that nothing can have ended must be retried within its time-out
    // and the link time of other messages. Records are sent in turn, so once
    // its attempt has timed out no other query may be sent four times before
    // its retry: one already on the link, one queued behind it, and one turn.
    function void check_retries(longint at);
      if (ticks() == 0 || in_reset) return;
      foreach (records[index]) begin
        query_c record;
        longint last;
        bit ended;
        record = records[index];
        if (record == null || record.fate != FATE_OPEN || record.overdue_reported || record.sent.size() > retries() ||
            record.shown.size() > record.sent.size()) continue;
        ended = record.valid_responses > 0;
        foreach (record.flow.installs[entry]) begin
          if (record.flow.installs[entry].at + UPDATE_MAX >= record.sent[0]) ended = 1;
        end
        if (ended) continue;
        last = record.sent[record.sent.size()-1];

        // count the other queries' transfers from the end of the time-out
        if (!record.turn_open && at > last + timeout_late() + 1) begin
          record.turn_open = 1;
          record.turn_base = transfers_of;
        end
        if (record.turn_open) begin
          foreach (transfers_of[other]) begin
            if (other != index && transfers_of[other] - record.turn_base[other] >= 4 && !record.overdue_reported) begin
              error($sformatf("query index %0d generation %0d waited for retry %0d while index %0d was sent %0d times",
                              index, record.generation, record.sent.size(), other,
                              transfers_of[other] - record.turn_base[other]));
              record.overdue_reported = 1;
            end
          end
        end
        if (record.overdue_reported) continue;
        if (at <= last + timeout_late() + (link_busy - record.busy_at_sent[record.busy_at_sent.size()-1]) + 4) continue;
        error($sformatf("query index %0d generation %0d was not retried within %0d cycles of attempt %0d", index,
                        record.generation, at - last, record.sent.size() - 1));
        record.overdue_reported = 1;
      end
    endfunction

    // Response transfer
    function void response(logic [127:0] message, longint at);
      int index;
      query_c record;
      now = at;
      index = int'(message[109:104]);
      if (message[127:126] != 2'b10) begin
        count(CNT_MALFORMED, at);
        return;
      end
      type10_sent++;
      record = records[index];
      if (record != null && record.fate == FATE_OPEN) begin
        record.responses.push_back(message);
        record.response_at.push_back(at);
        if (response_matches(record, message)) record.valid_responses++;
      end
      mark_busy(index / 16 % BANKS, at, at + UPDATE_MAX);
    endfunction

    // Stale responses so far, for the counter
    function longint stale_count();
      return type10_sent - responses_accepted - stale_base;
    endfunction

    // Latency bound over descriptors that met no bank conflict
    function bit overlaps_busy(int bank, longint from, longint till);
      foreach (busy[bank][index]) begin
        if (busy[bank][index].from <= till && busy[bank][index].till >= from) return 1;
      end
      foreach (busy_all[index]) begin
        if (busy_all[index].from <= till && busy_all[index].till >= from) return 1;
      end
      return 0;
    endfunction

    // An earlier descriptor that met a conflict delays this one while it may still wait at the crossbar.
    // A stream's ingress holds at most INGRESS_DEPTH descriptors, and a descriptor passes the crossbar no
    // later than CROSSBAR_TO_EGRESS cycles before it leaves.
    function bit may_block(desc_c earlier, desc_c item);
      if (earlier.clean) return 0;
      if (!earlier.done) return 1;
      return earlier.left - CROSSBAR_TO_EGRESS >= item.accepted + 4;
    endfunction

    function void judge_latency(longint horizon);
      while (accepted_order.size() > 0 && accepted_order[0].accepted <= horizon) begin
        desc_c item;
        bit clean;
        item = accepted_order.pop_front();
        clean = !overlaps_busy(item.bank, item.accepted - 2, item.accepted + LATENCY_BOUND);
        foreach (recent_of_stream[item.stream][index]) begin
          if (may_block(recent_of_stream[item.stream][index], item)) clean = 0;
        end
        foreach (recent_of_stream[1 - item.stream][index]) begin
          desc_c other;
          other = recent_of_stream[1 - item.stream][index];
          if (other.bank == item.bank) begin
            if (other.accepted == item.accepted && other.stream == 0) clean = 0;
            if (may_block(other, item)) clean = 0;
          end
        end
        item.clean = clean;
        recent_of_stream[item.stream].push_back(item);
        if (recent_of_stream[item.stream].size() > INGRESS_DEPTH) void'(recent_of_stream[item.stream].pop_front());
        if (clean && item.done && !item.released && !item.may_vanish) begin
          int latency;
          latency = int'(item.left - item.accepted);
          clean_count++;
          if (latency < 64) latency_histogram[latency]++;
          if (latency > pass_latency_max) pass_latency_max = latency;
          if (item.accepted >= exact_from && item.accepted <= exact_till && latency != LATENCY_NOMINAL) begin
            error($sformatf("descriptor %0d met no bank conflict and left %0d cycles after acceptance, not %0d",
                            item.serial, latency, LATENCY_NOMINAL));
          end
          if (latency > item.latency_limit) begin
            error($sformatf("descriptor %0d met no bank conflict and left %0d cycles after acceptance (bound %0d)",
                            item.serial, latency, item.latency_limit));
          end
        end
      end
    endfunction
  endclass

endpackage
