// Flow state synchronizer testbench

`timescale 1ns / 1ps

module fss_tb;
  import fss_ref_pkg::*;

  // Clocks and resets
  real period_ns = 1.0;
  real hclk_ns = 4.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Parser streams
  logic prs0_valid;
  logic [191:0] prs0_desc;
  logic prs0_ready;
  logic prs1_valid;
  logic [191:0] prs1_desc;
  logic prs1_ready;

  // Egress streams
  logic egr0_valid;
  logic [199:0] egr0_data;
  logic egr1_valid;
  logic [199:0] egr1_data;

  // Install port
  logic ins_valid;
  logic [127:0] ins_data;
  logic ins_ready;

  // Cluster link
  logic link_tx_valid;
  logic [127:0] link_tx_data;
  logic link_tx_ready;
  logic link_rx_valid;
  logic [127:0] link_rx_data;
  logic link_rx_ready;

  // AHB-Lite
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Test controls
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'b0;
  logic [19:0] scan_out;

  fss_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .prs0_valid   (prs0_valid),
    .prs0_desc    (prs0_desc),
    .prs0_ready   (prs0_ready),
    .prs1_valid   (prs1_valid),
    .prs1_desc    (prs1_desc),
    .prs1_ready   (prs1_ready),
    .egr0_valid   (egr0_valid),
    .egr0_data    (egr0_data),
    .egr1_valid   (egr1_valid),
    .egr1_data    (egr1_data),
    .ins_valid    (ins_valid),
    .ins_data     (ins_data),
    .ins_ready    (ins_ready),
    .link_tx_valid(link_tx_valid),
    .link_tx_data (link_tx_data),
    .link_tx_ready(link_tx_ready),
    .link_rx_valid(link_rx_valid),
    .link_rx_data (link_rx_data),
    .link_rx_ready(link_rx_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  fss_model model;
  typedef class stimulus_c;
  stimulus_c stimulus;
  string test = "basic";
  int seed = 1;
  longint cycle = 0;
  longint hcycle = 0;
  longint max_cycles = 200000;
  int serial_next = 0;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;

  // Clock generators
  initial begin
    real hclk_phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    hclk_ns = 4.0 * period_ns;
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    hclk_phase = 0.1 * real'($urandom_range(1, 29));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_ns / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  end

  // ------------------------------------------------------------------
  // Parser stream drivers
  // ------------------------------------------------------------------

  logic [191:0] prs_queue[2][$];
  int prs_gap_queue[2][$];
  bit prs_drive_valid[2];
  logic [191:0] prs_drive_desc[2];
  bit prs_taken[2];
  bit source_on[2];
  logic [103:0] source_keys[2][$];
  int source_idle_percent[2];
  longint accepted_count[2];
  longint ready_low_cycles[2];

  assign prs0_valid = prs_drive_valid[0];
  assign prs0_desc = prs_drive_desc[0];
  assign prs1_valid = prs_drive_valid[1];
  assign prs1_desc = prs_drive_desc[1];

  // Drive the streams between clock edges
  always @(negedge clk) begin
    for (int stream = 0; stream < 2; stream++) begin
      if (prs_taken[stream]) begin
        prs_drive_valid[stream] = 1'b0;
        prs_taken[stream] = 1'b0;
      end
      if (!prs_drive_valid[stream] && prs_queue[stream].size() == 0 && source_on[stream] &&
          source_keys[stream].size() > 0) begin
        int pick;
        pick = $urandom_range(0, source_keys[stream].size() - 1);
        void'(stimulus.send(stream, source_keys[stream][pick], ($urandom_range(0, 99) < source_idle_percent[stream]) ? 1 : 0));
      end
      if (!prs_drive_valid[stream] && prs_queue[stream].size() > 0) begin
        if (prs_gap_queue[stream][0] > 0) begin
          prs_gap_queue[stream][0]--;
        end else begin
          prs_drive_desc[stream] = prs_queue[stream].pop_front();
          void'(prs_gap_queue[stream].pop_front());
          prs_drive_valid[stream] = 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Install and response drivers
  // ------------------------------------------------------------------

  typedef struct {
    logic [127:0] message;
    longint at;
  } timed_message_t;

  timed_message_t ins_queue[$];
  timed_message_t rx_queue[$];
  bit ins_drive_valid;
  logic [127:0] ins_drive_data;
  bit ins_taken;
  bit rx_drive_valid;
  logic [127:0] rx_drive_data;
  bit rx_taken;
  longint rx_taken_at = -1;
  int tx_ready_mode;
  int tx_ready_percent;
  bit tx_ready_drive;

  assign ins_valid = ins_drive_valid;
  assign ins_data = ins_drive_data;
  assign link_rx_valid = rx_drive_valid;
  assign link_rx_data = rx_drive_data;
  assign link_tx_ready = tx_ready_drive;

  always @(negedge clk) begin
    if (ins_taken) begin
      ins_drive_valid = 1'b0;
      ins_taken = 1'b0;
    end
    if (!ins_drive_valid && ins_queue.size() > 0 && ins_queue[0].at <= cycle) begin
      ins_drive_data = ins_queue[0].message;
      void'(ins_queue.pop_front());
      ins_drive_valid = 1'b1;
    end
    if (rx_taken) begin
      rx_drive_valid = 1'b0;
      rx_taken = 1'b0;
    end
    if (!rx_drive_valid && rx_queue.size() > 0 && rx_queue[0].at <= cycle) begin
      rx_drive_data = rx_queue[0].message;
      void'(rx_queue.pop_front());
      rx_drive_valid = 1'b1;
    end
    case (tx_ready_mode)
      0: tx_ready_drive = 1'b1;
      1: tx_ready_drive = ($urandom_range(0, 99) < tx_ready_percent);
      2: tx_ready_drive = 1'b0;
      default: tx_ready_drive = ~tx_ready_drive;
    endcase
  end

  // ------------------------------------------------------------------
  // Cluster node model: answers queries as the test sets it
  // ------------------------------------------------------------------

  typedef struct {
    logic [127:0] message;
    longint at;
  } query_seen_t;

  query_seen_t query_log[$];
  int answer_mode;
  int answer_delay_min;
  int answer_delay_max;
  int answer_attempt[logic [103:0]];
  bit silent_flow[logic [103:0]];

  // ------------------------------------------------------------------
  // Core clock monitor
  // ------------------------------------------------------------------

  longint core_fall = 0;
  longint core_rise = 0;
  bit core_clearing = 1'b1;
  bit link_rx_ready_seen = 1'b0;
  bit tx_last_valid = 1'b0;
  bit tx_last_taken = 1'b0;
  logic [127:0] tx_last_data = '0;
  longint tx_shown_at = 0;
  bit tx_reset_window = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (model != null) model.now = cycle;
    if (monitor_on && cycle >= 4) begin
      bit in_reset_window;
      in_reset_window = !rst_n && cycle >= core_fall + 4;

      // Reset outputs
      if (in_reset_window) begin
        if (prs0_ready || prs1_ready || ins_ready || link_rx_ready) begin
          model.error($sformatf("ready high during core reset: prs %b%b ins %b link_rx %b", prs1_ready, prs0_ready,
                                ins_ready, link_rx_ready));
        end
        if (egr0_valid || egr1_valid || link_tx_valid) begin
          model.error($sformatf("valid high during core reset: egr %b%b link_tx %b", egr1_valid, egr0_valid,
                                link_tx_valid));
        end
      end
      if (rst_n && cycle > core_rise + 3 &&
          $isunknown({prs0_ready, prs1_ready, egr0_valid, egr1_valid, ins_ready, link_tx_valid, link_rx_ready})) begin
        model.error("control output unknown after reset");
      end

      // Parser transfers
      if (prs0_valid && prs0_ready && !in_reset_window) stimulus.take_descriptor(0, prs0_desc);
      if (prs1_valid && prs1_ready && !in_reset_window) stimulus.take_descriptor(1, prs1_desc);
      if (rst_n && !core_clearing) begin
        if (!prs0_ready) ready_low_cycles[0]++;
        if (!prs1_ready) ready_low_cycles[1]++;
      end

      // Clear after core reset
      if (rst_n && core_clearing && prs0_ready && prs1_ready && ins_ready) begin
        core_clearing = 1'b0;
        if (cycle < core_rise + 256) begin
          model.error($sformatf("parser and install ready rose %0d cycles after the core reset, before the directories can be clear",
                                cycle - core_rise));
        end
      end
      if (rst_n && core_clearing && cycle > core_rise + 303) begin
        model.error($sformatf("parser and install ready still low %0d cycles after the core reset", cycle - core_rise));
        core_clearing = 1'b0;
      end
      if (rst_n && !link_rx_ready_seen) begin
        if (link_rx_ready) link_rx_ready_seen = 1'b1;
        else if (cycle > core_rise + 3 + 8) begin
          model.error("link_rx_ready did not rise within 8 cycles of the core reset's end");
          link_rx_ready_seen = 1'b1;
        end
      end

      // Egress
      if (!in_reset_window) begin
        if (egr0_valid) model.egress(0, egr0_data, cycle);
        if (egr1_valid) model.egress(1, egr1_data, cycle);
      end

      // Install transfers
      if (ins_valid && ins_ready && !in_reset_window) begin
        if (cycle < core_rise + 256) model.error("install accepted while the directories are being cleared");
        model.install(ins_data, cycle);
        ins_taken = 1'b1;
      end

      // Query transfers and link_tx handshake
      if (tx_last_valid && !tx_last_taken && !tx_reset_window) begin
        if (!link_tx_valid) model.error("link_tx_valid fell before the query transferred");
        else if (link_tx_data !== tx_last_data) model.error("link_tx_data changed before the query transferred");
      end
      if (link_tx_valid && !in_reset_window) begin
        if (!tx_last_valid || tx_last_taken || link_tx_data !== tx_last_data) begin
          tx_shown_at = cycle;
          model.query_shown(link_tx_data, cycle);
        end
        if (link_tx_ready) begin
          model.query_sent(link_tx_data, tx_shown_at, cycle);
          stimulus.node_sees(link_tx_data, cycle);
        end
      end
      // A transfer holds the send path for three cycles, its shortest spacing,
      // and a query write or a response read can take the record memory for one more
      if (link_tx_valid) model.link_busy += link_tx_ready ? 4 : 1;
      if (cycle % 4 == 0) model.check_retries(cycle);
      tx_reset_window = !rst_n || cycle <= core_rise + 4;
      tx_last_valid = link_tx_valid;
      tx_last_taken = link_tx_valid && link_tx_ready;
      tx_last_data = link_tx_data;

      // Response transfers
      if (link_rx_valid && link_rx_ready && !in_reset_window) begin
        model.response(link_rx_data, cycle);
        rx_taken = 1'b1;
        rx_taken_at = cycle;
      end

      model.snapshot(cycle);
    end
    if (cycle > max_cycles && !finished) begin
      $display("ERROR watchdog: %0d cycles in test %s", cycle, model.test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Expectations on single descriptors
  // ------------------------------------------------------------------

  typedef struct {
    logic [7:0] allowed[$];
    bit held;
    bit unheld;
  } expectation_t;

  expectation_t expectations[int];

  // ------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the same bus
  // ------------------------------------------------------------------

  typedef struct {
    bit ours;
    logic [31:0] addr;
    bit write;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    int id;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit error;
    bit abandoned;
    logic [31:0] data;
    longint start_core;
    longint end_core;
    int wait_states;
  } ahb_result_t;

  ahb_request_t ahb_queue[$];
  ahb_result_t ahb_results[int];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  bit other_ready = 1'b1;
  bit sampled_hready = 1'b1;
  bit sampled_resp = 1'b0;
  logic [31:0] sampled_rdata = '0;
  bit error_first_seen = 1'b0;
  int ahb_next_id = 0;
  int data_waits = 0;
  int other_wait_percent = 0;
  longint ahb_rise_h = 0;

  assign ahb_hready = !data_valid ? 1'b1 : (data_phase.ours ? ahb_hreadyout : other_ready);

  // Sample the slave at each hclk edge
  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    sampled_hready = ahb_hready;
    sampled_resp = ahb_hresp;
    sampled_rdata = ahb_hrdata;
    if (monitor_on && hresetn && hcycle > ahb_rise_h + 3 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      model.error("AHB response unknown after reset");
    end

    // Two-cycle ERROR response
    if (monitor_on && hresetn && data_valid && data_phase.ours) begin
      if (error_first_seen && !(ahb_hreadyout && ahb_hresp)) begin
        model.error($sformatf("ERROR response to 0x%08h not completed in its second cycle", data_phase.addr));
      end
      if (ahb_hresp && ahb_hreadyout && !error_first_seen) begin
        model.error($sformatf("ERROR response to 0x%08h without its first cycle", data_phase.addr));
      end
      if (data_phase.trans[1] == 1'b0 && !(ahb_hreadyout && !ahb_hresp)) begin
        model.error("IDLE or BUSY transfer did not get a zero-wait OKAY");
      end
      error_first_seen = ahb_hresp && !ahb_hreadyout;
    end else begin
      error_first_seen = 1'b0;
    end
  end

  // Advance the bus and drive the next phase
  always @(negedge hclk) begin
    if (sampled_hready) begin
      if (data_valid && data_phase.ours && ahb_results.exists(data_phase.id)) begin
        ahb_results[data_phase.id].done = 1'b1;
        ahb_results[data_phase.id].error = sampled_resp;
        ahb_results[data_phase.id].data = sampled_rdata;
        ahb_results[data_phase.id].end_core = cycle;
        ahb_results[data_phase.id].wait_states = data_waits;
        if (data_phase.trans[1]) stimulus.table_write_end(data_phase, cycle, sampled_resp);
      end
      data_valid = address_valid;
      data_phase = address_phase;
      address_valid = 1'b0;
      data_waits = 0;
      if (data_valid) ahb_hwdata = data_phase.write ? data_phase.wdata : 32'($urandom);
    end else if (data_valid) begin
      data_waits++;
      if (data_waits > 400) begin
        model.error($sformatf("AHB transfer to 0x%08h waited over 400 hclk cycles", data_phase.addr));
        data_waits = 0;
        data_valid = 1'b0;
        ahb_results[data_phase.id].done = 1'b1;
        ahb_results[data_phase.id].abandoned = 1'b1;
      end
    end

    // Abandon the transfers in reset, but keep the write data of an accepted address phase on the bus
    if (!hresetn) begin
      if (data_valid && ahb_results.exists(data_phase.id)) begin
        ahb_results[data_phase.id].done = 1'b1;
        ahb_results[data_phase.id].abandoned = 1'b1;
      end
      if (address_valid && ahb_results.exists(address_phase.id)) begin
        ahb_results[address_phase.id].done = 1'b1;
        ahb_results[address_phase.id].abandoned = 1'b1;
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      error_first_seen = 1'b0;
    end
    if (data_valid && !data_phase.ours) other_ready = $urandom_range(0, 99) >= other_wait_percent;
    else other_ready = 1'b1;
    if (!address_valid && ahb_queue.size() > 0 && hresetn) begin
      address_phase = ahb_queue.pop_front();
      address_valid = 1'b1;
      if (address_phase.ours && address_phase.trans[1]) begin
        ahb_results[address_phase.id].start_core = cycle;
        stimulus.table_write_begin(address_phase, cycle);
      end
    end
    if (address_valid) begin
      ahb_hsel = address_phase.ours;
      ahb_haddr = address_phase.addr;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = $urandom_range(0, 1);
      ahb_haddr = 32'($urandom);
      ahb_htrans = 2'b00;
      ahb_hwrite = $urandom_range(0, 1);
      ahb_hsize = 3'd2;
    end
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  always @(negedge rst_n) begin
    core_fall = cycle;
    if (model != null) model.reset_fall(cycle);
  end

  always @(posedge rst_n) begin
    core_rise = cycle;
    core_clearing = 1'b1;
    link_rx_ready_seen = 1'b0;
    if (model != null) begin
      model.reset_rise(cycle);
      ready_low_cycles[0] = 0;
      ready_low_cycles[1] = 0;
    end
  end

  always @(posedge hresetn) ahb_rise_h = hcycle;

  // ------------------------------------------------------------------
  // Flow keys
  // ------------------------------------------------------------------

  int set_users[BANKS][SETS];
  // Sets of each role, chosen so that every bit of the set number is both 0 and 1 within a role
  int remote_sets[24] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'hff, 8'hfe, 8'hfd, 8'hfb, 8'hf7,
                          8'hef, 8'hdf, 8'hbf, 8'h7f, 8'h55, 8'haa, 8'h33, 8'hcc, 8'h0f, 8'hf0};
  int directed_sets[8] = '{8'h11, 8'h22, 8'h44, 8'h88, 8'h66, 8'h99, 8'h3c, 8'hc3};
  int own_sets[4] = '{8'h12, 8'h24, 8'h48, 8'h90};
  localparam logic [3:0] NODE = 4'd5;
  int directed_next[BANKS];
  // Sets not divisible by 3 and of no role above are written only by the fill-way record tests
  int record_next[BANKS] = '{default: 0};
  bit record_programmed[SETS] = '{default: 1'b0};

  string counter_names[COUNTERS] = '{"ACCEPTED0", "ACCEPTED1", "EGRESS0", "EGRESS1", "LOCAL", "KNOWN", "HELD",
                                     "UNRESOLVED", "QUERIES", "RETRIES", "TIMEOUTS", "RESPONSES", "STALE",
                                     "MALFORMED", "INSTALLS", "BUBBLES"};

  // Counters that the model counts at the event itself
  int live_counters[$] = '{CNT_ACCEPTED0, CNT_ACCEPTED1, CNT_EGRESS0, CNT_EGRESS1, CNT_LOCAL, CNT_KNOWN, CNT_UNRESOLVED,
                           CNT_QUERIES, CNT_RETRIES, CNT_MALFORMED, CNT_INSTALLS};

  // Test sequences, kept in a class so that each task is compiled once
  class stimulus_c;

    // Build a descriptor with a serial number in its metadata
    function automatic logic [191:0] make_desc(logic [103:0] key);
      serial_next++;
      return {32'(serial_next), 32'($urandom), 24'($urandom), key};
    endfunction

    // Queue one descriptor and return its serial
    function automatic int send(int stream, logic [103:0] key, int gap = 0);
      logic [191:0] desc;
      desc = make_desc(key);
      prs_queue[stream].push_back(desc);
      prs_gap_queue[stream].push_back(gap);
      return int'(desc[191:160]);
    endfunction

    // Queue messages in time order
    function automatic void push_timed(ref timed_message_t queue[$], input logic [127:0] message, input longint at);
      int place;
      timed_message_t entry;
      entry.message = message;
      entry.at = at;
      place = queue.size();
      while (place > 0 && queue[place-1].at > at) place--;
      queue.insert(place, entry);
    endfunction

    function automatic void install_at(logic [103:0] key, logic [3:0] owner, logic [1:0] state, longint at);
      push_timed(ins_queue, install_message(key, owner, state, 18'($urandom)), at);
    endfunction

    function automatic void respond_at(logic [127:0] message, longint at);
      push_timed(rx_queue, message, at);
    endfunction

    // Response built from a query with the flow's chosen answer
    function automatic logic [127:0] answer_for(logic [127:0] query);
      flow_c flow;
      flow = model.flow_of(query[103:0]);
      return response_message(query[103:0], int'(query[109:104]), int'(query[113:110]), flow.answer_owner,
                              flow.answer_state, 6'($urandom));
    endfunction

    function automatic void node_sees(logic [127:0] query, longint at);
      query_seen_t entry;
      int attempt;
      entry.message = query;
      entry.at = at;
      query_log.push_back(entry);
      attempt = int'(query[125:122]);
      if (answer_mode == 0 || silent_flow.exists(query[103:0])) return;
      if (answer_attempt.exists(query[103:0])) begin
        if (answer_attempt[query[103:0]] != attempt) return;
      end else if (attempt != 0) begin
        return;
      end
      respond_at(answer_for(query), at + $urandom_range(answer_delay_min, answer_delay_max));
    endfunction

    // Latest query of a flow, or 0 when there is none
    function automatic logic [127:0] last_query(logic [103:0] key, int attempt = 0);
      logic [127:0] found;
      found = '0;
      foreach (query_log[index]) begin
        if (query_log[index].message[103:0] == key && int'(query_log[index].message[125:122]) == attempt) begin
          found = query_log[index].message;
        end
      end
      return found;
    endfunction

    function automatic int queries_of(logic [103:0] key);
      int found;
      found = 0;
      foreach (query_log[index]) begin
        if (query_log[index].message[103:0] == key) found++;
      end
      return found;
    endfunction

    function automatic longint query_time(logic [103:0] key, int attempt = 0);
      longint found;
      found = -1;
      foreach (query_log[index]) begin
        if (query_log[index].message[103:0] == key && int'(query_log[index].message[125:122]) == attempt) begin
          found = query_log[index].at;
        end
      end
      return found;
    endfunction

    function automatic void take_descriptor(int stream, logic [191:0] desc);
      desc_c item;
      if (cycle < core_rise + 256) model.error($sformatf("stream %0d accepted a descriptor while the tables are being cleared", stream));
      item = model.accept(stream, desc, cycle);
      apply_expectation(item);
      accepted_count[stream]++;
      prs_taken[stream] = 1'b1;
    endfunction

    function automatic void expect_verdict(int serial, logic [7:0] verdict);
      expectations[serial].allowed.push_back(verdict);
    endfunction

    function automatic void expect_held(int serial);
      expectations[serial].held = 1'b1;
    endfunction

    function automatic void expect_unheld(int serial);
      expectations[serial].unheld = 1'b1;
    endfunction

    function automatic void apply_expectation(desc_c item);
      if (!expectations.exists(item.serial)) return;
      item.allowed = expectations[item.serial].allowed;
      item.expect_held = expectations[item.serial].held;
      item.expect_unheld = expectations[item.serial].unheld;
      expectations.delete(item.serial);
    endfunction

    // Owner-table and node writes open their window at the address phase
    function automatic bit table_write(ahb_request_t request);
      return request.ours && request.write && request.trans[1] && request.size == 3'd2 && request.addr[1:0] == 2'b00 &&
             (request.addr[11:0] == REG_NODE_ID || request.addr[11:10] == 2'b01);
    endfunction

    function automatic void table_write_begin(ahb_request_t request, longint at);
      if (!table_write(request)) return;
      if (request.addr[11:0] == REG_NODE_ID) begin
        model.node_write(request.wdata[3:0], at - 1, NEVER);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          model.owner_write(int'(request.addr[9:2]) * 4 + lane, request.wdata[8*lane +: 8], at - 1, NEVER);
        end
      end
    endfunction

    function automatic void table_write_end(ahb_request_t request, longint at, bit failed);
      if (!table_write(request)) return;
      if (request.addr[11:0] == REG_NODE_ID) begin
        model.node_write_end(at + 1, failed);
      end else begin
        for (int lane = 0; lane < 4; lane++) model.owner_write_end(int'(request.addr[9:2]) * 4 + lane, at + 1, failed);
      end
    endfunction

    // Queue one transfer and return its number
    function automatic int ahb_post(bit ours, logic [31:0] addr, bit write, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                    logic [1:0] trans = 2'b10);
      ahb_request_t request;
      request.ours = ours;
      request.addr = addr;
      request.write = write;
      request.wdata = wdata;
      request.size = size;
      request.trans = trans;
      request.id = ahb_next_id++;
      ahb_results[request.id] = '{default: 0};
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    function automatic void model_write(logic [11:0] offset, logic [31:0] value, longint start_core, longint end_core);
      if (offset == REG_TRACKER_CFG) model.tracker_cfg = value & 32'h007f_ffff;
      if (offset == REG_AGE_CFG) begin
        model.age_cfg = value & 32'h000f_ffff;
        if (model.age_cfg != 0) begin
          model.ageing_enabled();
          model.mark_busy(-1, start_core, NEVER);
        end else if (model.busy_all.size() > 0 && model.busy_all[model.busy_all.size()-1].till == NEVER) begin
          model.busy_all[model.busy_all.size()-1].till = end_core + CONFIG_DELAY + 1;
        end
      end
      if (offset == REG_RELEASE_CFG) model.release_cfg = value & 32'h0000_00ff;
      if (offset >= REG_COUNTERS && offset < REG_COUNTERS + 64) model.clear_counter(int'((offset - REG_COUNTERS) >> 2));
    endfunction

    // Key with a chosen bank, set and optionally signature
    function automatic logic [103:0] key_with(int bank, int set, longint sig = -1);
      logic [103:0] key;
      logic [33:0] hash;
      logic [33:0] wanted;
      key = {8'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
      hash = flow_hash(key);
      wanted = {sig < 0 ? hash[33:10] : 24'(sig), 8'(set), 2'(bank)};
      key[33:0] = key[33:0] ^ hash ^ wanted;
      return key;
    endfunction

    // Remote flow in a set of its own bank not shared with more than two others
    function automatic logic [103:0] remote_key(int bank);
      int pick;
      pick = $urandom_range(0, $size(remote_sets) - 1);
      for (int tries = 0; tries < $size(remote_sets) && set_users[bank][remote_sets[pick]] >= 3; tries++) begin
        pick = (pick + 1) % $size(remote_sets);
      end
      set_users[bank][remote_sets[pick]]++;
      return key_with(bank, remote_sets[pick]);
    endfunction

    // Remote set for directed tests, fresh until all eight are used
    function automatic int directed_set(int bank);
      int set;
      set = directed_sets[directed_next[bank]];
      directed_next[bank] = (directed_next[bank] + 1) % $size(directed_sets);
      return set;
    endfunction

    function automatic bit listed_set(int set);
      foreach (remote_sets[index]) if (remote_sets[index] == set) return 1'b1;
      foreach (directed_sets[index]) if (directed_sets[index] == set) return 1'b1;
      foreach (own_sets[index]) if (own_sets[index] == set) return 1'b1;
      if (set % 3 != 0) return 1'b1;
      return 1'b0;
    endfunction

    // Flow whose bucket holds no valid owner
    function automatic logic [103:0] invalid_key(int bank);
      int set;
      set = $urandom_range(0, SETS - 1);
      while (listed_set(set)) set = (set + 1) % SETS;
      return key_with(bank, set);
    endfunction

    function automatic logic [103:0] local_key(int bank);
      if ($urandom_range(0, 1)) return invalid_key(bank);
      return key_with(bank, own_sets[$urandom_range(0, $size(own_sets) - 1)]);
    endfunction

    // Owner of the remote sets, never NODE
    function automatic logic [3:0] owner_of_set(int set, int bank);
      logic [3:0] owner;
      owner = 4'((set * 7 + bank * 3) % 15);
      if (owner >= NODE) owner = owner + 1;
      return owner;
    endfunction

    function automatic void clear_key_use();
      for (int bank = 0; bank < BANKS; bank++) begin
        directed_next[bank] = 0;
        record_next[bank] = 0;
        for (int set = 0; set < SETS; set++) record_programmed[set] = 1'b0;
        for (int set = 0; set < SETS; set++) set_users[bank][set] = 0;
      end
    endfunction

    function automatic bit drivers_idle();
      return prs_queue[0].size() == 0 && prs_queue[1].size() == 0 && !prs_drive_valid[0] && !prs_drive_valid[1] &&
             !source_on[0] && !source_on[1] && ins_queue.size() == 0 && !ins_drive_valid && rx_queue.size() == 0 &&
             !rx_drive_valid;
    endfunction

    function automatic void list_outstanding();
      int shown;
      shown = 0;
      foreach (model.flows[key]) begin
        if (model.flows[key].waiting.size() > 0 && shown < 8) begin
          shown++;
          $display("  flow %h bank %0d: %0d waiting, first accepted at %0d", key, model.flows[key].bank,
                   model.flows[key].waiting.size(), model.flows[key].waiting[0].accepted);
        end
      end
    endfunction

    function automatic logic [7:0] known_code(logic [103:0] key);
      flow_c flow;
      flow = model.flow_of(key);
      return verdict_code(KIND_KNOWN, flow.answer_state, flow.answer_owner);
    endfunction

    function automatic logic [7:0] response_code(logic [103:0] key);
      flow_c flow;
      flow = model.flow_of(key);
      return verdict_code(KIND_RESPONSE, flow.answer_state, flow.answer_owner);
    endfunction

    function automatic logic [7:0] install_code(logic [103:0] key);
      flow_c flow;
      flow = model.flow_of(key);
      return verdict_code(KIND_INSTALL, flow.answer_state, flow.answer_owner);
    endfunction

    task automatic ahb_wait(int id);
      while (!ahb_results[id].done) @(posedge hclk);
    endtask

    // One transfer, waiting for its end
    task automatic ahb_access(input bit write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                              output ahb_result_t result);
      int id;
      id = ahb_post(1'b1, addr, write, wdata, size);
      ahb_wait(id);
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    // Register write, with the model told what it changes
    task automatic reg_write(input logic [11:0] offset, input logic [31:0] value, input bit may_fail = 1'b0);
      ahb_result_t result;
      ahb_access(1'b1, {20'($urandom), offset}, value, 3'd2, result);
      if (result.error || result.abandoned) begin
        if (!may_fail) model.error($sformatf("register write to 0x%03h ended with ERROR", offset));
        return;
      end
      model_write(offset, value, result.start_core, result.end_core);
    endtask

    task automatic reg_read(input logic [11:0] offset, output logic [31:0] value, input bit may_fail = 1'b0);
      ahb_result_t result;
      ahb_access(1'b0, {20'($urandom), offset}, 32'($urandom), 3'd2, result);
      value = result.data;
      if ((result.error || result.abandoned) && !may_fail) model.error($sformatf("register read of 0x%03h ended with ERROR", offset));
    endtask

    task automatic reg_expect(input logic [11:0] offset, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(offset, value);
      if (value !== expected) model.error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, offset, value, expected));
    endtask

    task automatic core_reset(int length);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      core_clearing = 1'b1;
    endtask

    task automatic ahb_reset(int length);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (length) @(negedge hclk);
      hresetn = 1'b1;
    endtask

    // Wait for the clear after a core reset
    task automatic wait_ready(int limit = 400);
      repeat (limit) begin
        if (rst_n && !core_clearing) return;
        @(posedge clk);
      end
      model.error("block did not become ready after reset");
    endtask

    // Program the node identifier and the owner table of the test sets
    task automatic standard_setup();
      reg_write(REG_NODE_ID, {28'($urandom), NODE});
      for (int index = 0; index < $size(remote_sets) + $size(directed_sets); index++) begin
        logic [31:0] word;
        int set;
        set = index < $size(remote_sets) ? remote_sets[index] : directed_sets[index - $size(remote_sets)];
        for (int bank = 0; bank < BANKS; bank++) word[8*bank +: 8] = {1'b1, 3'($urandom), owner_of_set(set, bank)};
        reg_write(REG_OWNER_TABLE + 12'(4 * set), word);
      end
      foreach (own_sets[index]) begin
        logic [31:0] word;
        for (int bank = 0; bank < BANKS; bank++) word[8*bank +: 8] = {1'b1, 3'($urandom), NODE};
        reg_write(REG_OWNER_TABLE + 12'(4 * own_sets[index]), word);
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Wait until every accepted descriptor has left
    task automatic wait_idle(int limit = 3000, string what = "idle");
      int quiet;
      quiet = 0;
      for (int step = 0; step < limit; step++) begin
        @(posedge clk);
        if (drivers_idle() && model.outstanding == 0) quiet++;
        else quiet = 0;
        if (quiet >= 24) return;
      end
      model.error($sformatf("not %s after %0d cycles: %0d descriptors still inside, queues %0d %0d", what, limit,
                            model.outstanding, prs_queue[0].size(), prs_queue[1].size()));
      list_outstanding();
    endtask

    // Release every held flow by installing it, then wait for the block to empty
    task automatic drain(int limit = 4000);
      int quiet;
      source_on[0] = 1'b0;
      source_on[1] = 1'b0;
      quiet = 0;
      while (quiet < 40 && quiet >= 0) begin
        @(posedge clk);
        quiet = (drivers_idle() && model.outstanding == 0) ? quiet + 1 : 0;
        if (drivers_idle() && model.outstanding > 0 && (cycle % 400) == 0) begin
          foreach (model.flows[key]) begin
            if (model.flows[key].waiting.size() > 0 && model.flows[key].waiting[0].accepted + 200 < cycle) begin
              install_at(key, model.flows[key].answer_owner, model.flows[key].answer_state, cycle);
            end
          end
        end
        if (--limit == 0) begin
          model.error($sformatf("block did not drain: %0d descriptors still inside", model.outstanding));
          list_outstanding();
          quiet = -1;
        end
      end
    endtask

    // Read every counter while the block is quiet and compare with the model
    task automatic check_counters(string what);
      logic [31:0] value;
      longint expected;
      wait_cycles(int'(COUNT_DELAY) + 4);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        reg_read(REG_COUNTERS + 12'(4 * counter), value);
        case (counter)
          CNT_HELD: expected = model.held_released + model.outstanding - model.held_base;
          CNT_STALE: expected = model.stale_count();
          CNT_BUBBLES: expected = -1;
          default: expected = model.counts[counter];
        endcase
        if (counter == CNT_BUBBLES) begin
          if (longint'(value) > ready_low_cycles[0] + ready_low_cycles[1]) begin
            model.error($sformatf("%s: BUBBLES reads %0d, but ready was low in only %0d stream cycles", what, value,
                                  ready_low_cycles[0] + ready_low_cycles[1]));
          end
        end else if (longint'(value) != expected) begin
          model.error($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_names[counter], value, expected));
        end
      end
    endtask

    // Read one counter during traffic: the value must lie between the counts around the transfer
    task automatic check_counter_live(int counter);
      ahb_result_t result;
      longint low;
      longint high;
      ahb_access(1'b0, REG_COUNTERS + 32'(4 * counter), 0, 3'd2, result);
      if (result.error) begin
        model.error($sformatf("counter %s read ended with ERROR", counter_names[counter]));
        return;
      end
      wait_cycles(int'(COUNT_DELAY));
      low = model.count_at(counter, result.start_core - COUNT_DELAY);
      high = model.count_at(counter, result.end_core + COUNT_DELAY);
      if (low >= 0 && (longint'(result.data) < low || longint'(result.data) > high)) begin
        model.error($sformatf("counter %s read %0d during traffic, expected %0d to %0d", counter_names[counter], result.data,
                              low, high));
      end
    endtask

    task automatic begin_test(string name);
      model.test_name = name;
      $display("TEST %s at cycle %0d", name, cycle);
    endtask

    // Pre-install flows so that they are known
    task automatic make_known(input logic [103:0] keys[$]);
      foreach (keys[index]) begin
        flow_c flow;
        flow = model.flow_of(keys[index]);
        install_at(keys[index], flow.answer_owner, flow.answer_state, cycle);
      end
      while (ins_queue.size() > 0 || ins_drive_valid) @(posedge clk);
      wait_cycles(int'(UPDATE_MAX) + 8);
    endtask

    // Wait for a query of a flow logged at or after a position of the log
    task automatic wait_query(input logic [103:0] key, output logic [127:0] query, input int limit = 300, input int since = 0);
      query = '0;
      repeat (limit) begin
        for (int index = since; index < query_log.size(); index++) begin
          if (query_log[index].message[103:0] == key && query_log[index].message[125:122] == 4'd0) begin
            query = query_log[index].message;
            return;
          end
        end
        @(posedge clk);
      end
      model.error($sformatf("no query for flow %h within %0d cycles", key, limit));
    endtask

    // Wait until the queues of the streams are empty
    task automatic wait_sent(int limit = 5000);
      repeat (limit) begin
        if (prs_queue[0].size() == 0 && prs_queue[1].size() == 0 && !prs_drive_valid[0] && !prs_drive_valid[1]) return;
        @(posedge clk);
      end
      model.error("stream queues did not empty");
    endtask

    // Reset, run one test and judge the run
    task automatic main();
      // Power-up reset of both domains
      rst_n = 1'b0;
      hresetn = 1'b0;
      monitor_on = 1'b1;
      core_fall = 0;
      if (test == "reset_sweep") begin
        fork
          core_reset(32);
          ahb_reset(4);
        join
      end else begin
        fork
          core_reset(40);
          ahb_reset(12);
        join
      end
      wait_ready();

      case (test)
        "workload": run_workload();
        "basic": run_basic();
        "order": run_order();
        "release_load": run_release_load();
        "races": run_races();
        "timeouts": run_timeouts();
        "pending_full": run_pending_full();
        "ahb": run_ahb();
        "resets": run_resets();
        "reset_sweep": run_reset_sweep();
        "ageing": run_ageing();
        "random": run_random();
        default: model.error($sformatf("unknown test %s", test));
      endcase

      // Final checks
      begin_test("final_drain");
      drain();
      check_counters("end of run");
      model.judge_latency(NEVER);
      if (model.clean_count > 0) $display("FIGURE pass_latency %0d", model.pass_latency_max);
      $display("descriptors accepted %0d + %0d, unconflicted and unheld %0d, longest latency %0d", accepted_count[0],
               accepted_count[1], model.clean_count, model.pass_latency_max);
      finished = 1'b1;
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", model.errors);
      end
    endtask

  `include "fss_tb_tests.svh"
  endclass

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  initial begin
    model = new();
    stimulus = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    for (int stream = 0; stream < 2; stream++) begin
      prs_drive_valid[stream] = 1'b0;
      prs_drive_desc[stream] = '0;
      prs_taken[stream] = 1'b0;
      source_on[stream] = 1'b0;
      source_idle_percent[stream] = 0;
      accepted_count[stream] = 0;
      ready_low_cycles[stream] = 0;
    end
    ins_drive_valid = 1'b0;
    ins_drive_data = '0;
    ins_taken = 1'b0;
    rx_drive_valid = 1'b0;
    rx_drive_data = '0;
    rx_taken = 1'b0;
    tx_ready_mode = 0;
    tx_ready_percent = 100;
    tx_ready_drive = 1'b1;
    answer_mode = 1;
    answer_delay_min = 4;
    answer_delay_max = 12;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = '0;
    stimulus.clear_key_use();
    if ($test$plusargs("seed=")) void'($urandom(seed));
    $display("fss_tb: test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, period_ns, hclk_ns);

    stimulus.main();
    $finish;
  end

  // Stop early once the errors pile up
  always @(posedge clk) begin
    if (model != null && model.errors >= model.error_limit && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors, stopped", model.errors);
      $finish;
    end
  end

endmodule
