// Query tracker and cluster link

module fss_tracker #(
  parameter int RX_DEPTH = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // cluster link
  output logic                            link_tx_valid,
  output logic [127:0]                    link_tx_data,
  input  logic                            link_tx_ready,
  input  logic                            link_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                    link_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            link_rx_ready,

  // bank queries
  input  logic [3:0]                      qry_valid,
  output logic [3:0]                      qry_ready,
  input  logic [3:0][3:0]                 qry_entry,
  input  logic [3:0][fss_pkg::GEN_W-1:0]  qry_gen,
  input  logic [3:0][fss_pkg::KEY_W-1:0]  qry_key,
  input  logic [3:0][fss_pkg::NODE_W-1:0] qry_dest,

  // bank cancels
  input  logic [3:0]                      cancel_valid,
  input  logic [3:0][3:0]                 cancel_entry,
  input  logic [3:0][fss_pkg::GEN_W-1:0]  cancel_gen,

  // bank updates
  output logic [3:0]                      trk_valid,
  input  logic [3:0]                      trk_ready,
  output logic                            trk_kind,
  output logic [3:0]                      trk_entry,
  output logic [fss_pkg::GEN_W-1:0]       trk_gen,
  output logic [fss_pkg::NODE_W-1:0]      trk_owner,
  output logic [fss_pkg::STATE_W-1:0]     trk_state,

  // configuration
  input  logic [fss_pkg::NODE_W-1:0]      node_id,
  input  logic [15:0]                     tick_cycles,
  input  logic [3:0]                      ticks,
  input  logic [2:0]                      retries,

  // events
  output logic                            query_sent,
  output logic                            retry_sent,
  output logic                            stale,
  output logic                            malformed
);

  import fss_pkg::*;

  // response fields kept in the receive queue; bits 125:120 are ignored
  localparam int RX_W = 2 + STATE_W + NODE_W + GEN_W + 6 + KEY_W;

  typedef enum logic [1:0] {
    RX_WAIT,
    RX_READ,
    RX_MATCH,
    RX_DECIDE
  } rx_phase_t;

  // global tick
  logic [15:0]            tick_count;
  logic                   tick;

  // cancels
  logic [3:0]             cancel_valid_q;
  logic [3:0][3:0]        cancel_entry_q;
  logic [3:0][GEN_W-1:0]  cancel_gen_q;

  // records
  logic                   open_write;
  logic [5:0]             open_index;
  logic [GEN_W-1:0]       open_gen;
  logic                   close;
  logic [5:0]             close_index;
  logic                   retry;
  logic                   issue;
  logic [63:0]            open;
  logic [63:0][GEN_W-1:0] gen;
  logic [63:0][2:0]       attempt;
  logic [63:0]            send_pending;
  logic [63:0]            expired;
  logic                   send_found;
  logic [5:0]             send_index;
  logic                   expire_found;
  logic [5:0]             expire_index;
  logic                   timeout_found;
  logic [5:0]             timeout_index;

  // receive path
  logic                   rx_port_valid;
  logic [RX_W-1:0]        rx_port_data;
  logic                   rx_accepted;
  logic                   rx_pop;
  logic                   rx_head_valid;
  logic [RX_W-1:0]        rx_head;
  logic [KEY_W-1:0]       rx_key;
  logic [5:0]             rx_index;
  logic [GEN_W-1:0]       rx_gen;
  logic [NODE_W-1:0]      rx_owner;
  logic [STATE_W-1:0]     rx_state;
  logic [1:0]             rx_type;
  rx_phase_t              rx_phase;
  logic                   key_equal;
  logic                   key_equal_q;
  logic                   rx_rewritten;
  logic                   response_match;
  logic                   response_accept;
  logic                   response_stale;
  logic                   malformed_now;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [RX_DEPTH-1:0]    rx_slot_valid;
  logic [RX_DEPTH-1:0]    rx_write_slot;
  logic [RX_DEPTH-1:0]    rx_read_slot;
  logic [255:0]           ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // record memory and its schedule
  logic [3:0]             query_candidate;
  logic                   send_waiting;
  logic                   send_turn;
  logic [3:0]             query_pick;
  logic [1:0]             query_pointer;
  logic [3:0]             query_granted;
  logic [1:0]             granted_bank;
  logic                   schedule_response;
  logic                   schedule_send;
  logic                   op_response;
  logic                   op_send;
  logic [5:0]             send_read_index;
  logic                   ram_enable;
  logic                   ram_write;
  logic [5:0]             ram_address;
  logic [255:0]           ram_write_data;

  // transmit path
  logic                   message_pending;
  logic [5:0]             message_index;
  logic                   message_ok;
  logic [127:0]           message;
  logic                   load_out;
  logic                   staging_valid;
  logic [127:0]           staging_data;
  logic                   tx_valid_previous;
  logic                   tx_ready_previous;
  logic [5:0]             tx_index_previous;
  logic [GEN_W-1:0]       tx_gen_previous;
  logic [3:0]             tx_attempt_previous;
  logic                   tx_done;
  logic                   timer_start;

  // update slot towards the banks
  logic                   slot_free;
  logic                   expire_retry;
  logic                   expire_last;
  logic                   expire_timeout;
  logic                   timeout_turn;

  // Count the global tick; TICK of 0 counts as 1. A count left above a
  // newly written TICK ends at once, so the new period applies within a cycle.
  assign tick = (tick_count == 16'd0) || (tick_count >= tick_cycles);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (tick) begin
      tick_count <= (tick_cycles == 16'd0) ? 16'd0 : tick_cycles - 16'd1;
    end else begin
      tick_count <= tick_count - 16'd1;
    end
  end

  // register the bank cancels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_valid_q <= '0;
    end else begin
      cancel_valid_q <= cancel_valid;
    end
    cancel_entry_q <= cancel_entry;
    cancel_gen_q <= cancel_gen;
  end

  fss_tracker_records u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick        (tick),
    .ticks       (ticks),
    .retries     (retries),
    .open_write  (open_write),
    .open_index  (open_index),
    .open_gen    (open_gen),
    .close       (close),
    .close_index (close_index),
    .cancel_valid(cancel_valid_q),
    .cancel_entry(cancel_entry_q),
    .cancel_gen  (cancel_gen_q),
    .retry       (retry),
    .retry_index (expire_index),
    .issue       (issue),
    .issue_index (send_index),
    .start       (timer_start),
    .start_index (tx_index_previous),
    .open        (open),
    .gen         (gen),
    .attempt     (attempt),
    .send_pending(send_pending),
    .expired     (expired),
    .send_found  (send_found),
    .send_index  (send_index),
    .expire_found(expire_found),
    .expire_index(expire_index),
    .timeout_found(timeout_found),
    .timeout_index(timeout_index)
  );

  // receive port register and queue
  always_ff @(posedge clk) begin
    rx_port_valid <= link_rx_valid;
    rx_port_data <= {link_rx_data[127:126], link_rx_data[119:0]};
  end

  fss_port_ready #(
    .DEPTH(RX_DEPTH)
  ) u_rx_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_valid(rx_port_valid),
    .credit    (rx_pop),
    .allow     (1'b1),
    .ready     (link_rx_ready),
    .accepted  (rx_accepted)
  );

  fss_queue #(
    .WIDTH(RX_W),
    .DEPTH(RX_DEPTH)
  ) u_rx_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rx_accepted),
    .push_data (rx_port_data),
    .pop       (rx_pop),
    .head_valid(rx_head_valid),
    .head_data (rx_head),
    .slot_valid(rx_slot_valid),
    .write_slot(rx_write_slot),
    .read_slot (rx_read_slot)
  );

  assign {rx_type, rx_state, rx_owner, rx_gen, rx_index, rx_key} = rx_head;

  // Schedule the single record-memory port one cycle ahead: a bank's query
  // write first, then a send read, then a response read; in the cycle of a
  // query write or a response read a waiting send read goes ahead of the
  // banks' queries, so they hold back a send read by one cycle at most. A
  // bank's query valid holds until its transfer, so a bank granted now still
  // offers it next cycle, when its qry_ready is high and the write takes
  // place. Sends leave the port free in the two cycles after their read, for
  // the responses behind them.
  assign send_waiting = send_found && send_pending[send_index] && !staging_valid && !op_send && !message_pending;
  assign send_turn = ((|qry_ready) || op_response) && send_waiting;
  assign query_candidate = (qry_valid & ~qry_ready) & {4{!send_turn}};

  always_comb begin
    query_pick = '0;
    for (int k = 3; k >= 0; k--) begin
      if (query_candidate[2'(query_pointer + 2'(k))]) begin
        query_pick = '0;
        query_pick[2'(query_pointer + 2'(k))] = 1'b1;
      end
    end
  end

  assign malformed_now = (rx_phase == RX_WAIT) && rx_head_valid && (rx_type != MSG_RESPONSE);
  assign schedule_response = !(|query_candidate) && !send_waiting && (rx_phase == RX_WAIT) && rx_head_valid && (rx_type == MSG_RESPONSE);
  assign schedule_send = !(|query_candidate) && send_waiting;
  assign issue = schedule_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qry_ready <= '0;
      query_pointer <= '0;
      op_response <= 1'b0;
      op_send <= 1'b0;
    end else begin
      qry_ready <= query_pick;
      op_response <= schedule_response;
      op_send <= schedule_send;
      for (int b = 0; b < 4; b++) begin
        if (query_pick[b]) begin
          query_pointer <= 2'(b + 1);
        end
      end
    end
    if (schedule_send) begin
      send_read_index <= send_index;
    end
  end

  // record memory: flow key, destination and generation of each query
  assign query_granted = qry_ready & qry_valid;

  always_comb begin
    granted_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (qry_ready[b]) begin
        granted_bank = 2'(b);
      end
    end
  end

  assign open_write = |query_granted;
  assign open_index = {granted_bank, qry_entry[granted_bank]};
  assign open_gen = qry_gen[granted_bank];

  assign ram_enable = open_write | op_response | op_send;
  assign ram_write = open_write;
  assign ram_address = open_write ? open_index : (op_response ? rx_index : send_read_index);
  assign ram_write_data = {144'd0, qry_gen[granted_bank], qry_dest[granted_bank], qry_key[granted_bank]};

  fss_ram_64x256 u_records_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // Read the record, compare the key, then decide. The compare result is
  // registered, because the record RAM's output leaves too little of the
  // cycle to reach the link's ready through the pop. A query write to the
  // response's index after the read would pair the old record's key with the
  // new query's open flag and generation, so such a response is stale: it
  // answers a query that the write has replaced.
  assign key_equal = (ram_read_data[KEY_W-1:0] == rx_key);
  assign response_match = key_equal_q && !rx_rewritten && open[rx_index] && (gen[rx_index] == rx_gen);
  assign response_accept = (rx_phase == RX_DECIDE) && response_match && slot_free &&
                           !(timeout_turn && expire_last && (timeout_index != rx_index));
  assign response_stale = (rx_phase == RX_DECIDE) && !response_match;

  // Hold the result while the decision waits for the update slot, since later
  // RAM reads change the output that it came from.
  always_ff @(posedge clk) begin
    if (rx_phase == RX_MATCH) begin
      key_equal_q <= key_equal;
    end
  end

  // Note a query write to the response's index from the cycle after its read
  // until its decision. The write cannot fall in the read's own cycle, since
  // a response is scheduled only when no bank is granted.
  always_ff @(posedge clk) begin
    if (rx_phase == RX_READ) begin
      rx_rewritten <= 1'b0;
    end else if (open_write && (open_index == rx_index)) begin
      rx_rewritten <= 1'b1;
    end
  end
  assign rx_pop = response_accept | response_stale | malformed_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_phase <= RX_WAIT;
    end else begin
      case (rx_phase)
        RX_WAIT: begin
          if (schedule_response) begin
            rx_phase <= RX_READ;
          end
        end
        RX_READ: begin
          rx_phase <= RX_MATCH;
        end
        RX_MATCH: begin
          rx_phase <= RX_DECIDE;
        end
        default: begin
          if (rx_pop) begin
            rx_phase <= RX_WAIT;
          end
        end
      endcase
    end
  end

  // Expired attempts: retry, else end by time-out. A last time-out and a
  // response that are both ready take the update slot in turn: a response goes
  // first, unless it went ahead of a waiting time-out the last time. A
  // response to the time-out's own query always goes first, because it came
  // before that query was ended.
  assign expire_retry = expire_found && expired[expire_index] && (attempt[expire_index] < retries);
  assign expire_last = timeout_found && expired[timeout_index] && (attempt[timeout_index] >= retries);
  assign expire_timeout = expire_last && slot_free && !response_accept;
  assign retry = expire_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_turn <= 1'b0;
    end else if (expire_timeout) begin
      timeout_turn <= 1'b0;
    end else if (response_accept && expire_last) begin
      timeout_turn <= 1'b1;
    end
  end

  assign close = response_accept | expire_timeout;
  assign close_index = response_accept ? rx_index : timeout_index;

  // Update slot, shared by the four banks. A new update waits for the cycle
  // after the transfer, because the banks' ready arrives late across the hub
  // and must not reach the record logic behind the decision.
  assign slot_free = !(|trk_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_valid <= '0;
    end else if (response_accept || expire_timeout) begin
      trk_valid <= 4'b0001 << close_index[5:4];
    end else if (|(trk_valid & trk_ready)) begin
      trk_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_accept) begin
      trk_kind <= TRK_RESPONSE;
      trk_entry <= rx_index[3:0];
      trk_gen <= rx_gen;
      trk_owner <= rx_owner;
      trk_state <= rx_state;
    end else if (expire_timeout) begin
      trk_kind <= TRK_TIMEOUT;
      trk_entry <= timeout_index[3:0];
      trk_gen <= gen[timeout_index];
      trk_owner <= '0;
      trk_state <= '0;
    end
  end

  // build the query message from the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_pending <= 1'b0;
    end else begin
      message_pending <= op_send;
    end
    message_index <= send_read_index;
  end

  assign message_ok = message_pending && open[message_index] && !send_pending[message_index];
  assign message = {MSG_QUERY, 1'b0, attempt[message_index], node_id, ram_read_data[KEY_W +: NODE_W], ram_read_data[KEY_W + NODE_W +: GEN_W], message_index, ram_read_data[KEY_W-1:0]};

  // The link_tx_ready pin chooses directly whether the output register
  // holds or loads, as the link protocol needs; a message that arrives
  // while the output holds waits in the staging register.
  assign load_out = !link_tx_valid || link_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      staging_valid <= 1'b0;
    end else if (load_out) begin
      link_tx_valid <= staging_valid | message_ok;
      staging_valid <= staging_valid & message_ok;
    end else begin
      staging_valid <= staging_valid | message_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      link_tx_data <= staging_valid ? staging_data : message;
    end
    if (message_ok && (staging_valid || !load_out)) begin
      staging_data <= message;
    end
  end

  // note each transfer one cycle later and start its timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_previous <= 1'b0;
    end else begin
      tx_valid_previous <= link_tx_valid;
    end
    tx_ready_previous <= link_tx_ready;
    tx_index_previous <= link_tx_data[109:104];
    tx_gen_previous <= link_tx_data[113:110];
    tx_attempt_previous <= link_tx_data[125:122];
  end

  assign tx_done = tx_valid_previous & tx_ready_previous;
  assign timer_start = tx_done && open[tx_index_previous] && (gen[tx_index_previous] == tx_gen_previous);

  // events for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_sent <= 1'b0;
      retry_sent <= 1'b0;
      stale <= 1'b0;
      malformed <= 1'b0;
    end else begin
      query_sent <= tx_done && (tx_attempt_previous == 4'd0);
      retry_sent <= tx_done && (tx_attempt_previous != 4'd0);
      stale <= response_stale;
      malformed <= malformed_now;
    end
  end

endmodule
