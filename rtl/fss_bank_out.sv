// Bank output register, queries and cancels

module fss_bank_out
  import fss_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // lookup path in cycle 7
  input  logic                              r7_emit,
  input  logic [1:0]                        r7_kind,
  input  logic [3:0]                        r7_hit,
  input  logic [3:0][5:0]                   r7_info,
  input  logic [DESC_W-1:0]                 r7_desc,
  input  logic                              r7_stream,
  input  logic                              r7_held,

  // release path
  input  logic                              release_valid,
  input  logic [ENTRIES-1:0]                release_entry,
  input  logic [88:0]                       release_word,

  // pending entries
  input  logic [ENTRIES-1:0][KEY_W-1:0]     entry_key,
  input  logic [ENTRIES-1:0][7:0]           entry_verdict,
  input  logic [ENTRIES-1:0][GEN_W-1:0]     entry_gen,
  input  logic [ENTRIES-1:0][NODE_W-1:0]    entry_dest,
  input  logic [ENTRIES-1:0]                alloc_entry,
  input  logic [ENTRIES-1:0]                install_end,
  output logic [ENTRIES-1:0]                cancel_busy,

  // bank output
  output logic                              out_valid,
  output logic [EGR_W-1:0]                  out_data,
  output logic                              out_stream,
  output logic                              out_release,

  // tracker
  output logic                              qry_valid,
  input  logic                              qry_ready,
  output logic [ENTRY_W-1:0]                qry_entry,
  output logic [GEN_W-1:0]                  qry_gen,
  output logic [KEY_W-1:0]                  qry_key,
  output logic [NODE_W-1:0]                 qry_dest,
  output logic                              cancel_valid,
  output logic [ENTRY_W-1:0]                cancel_entry,
  output logic [GEN_W-1:0]                  cancel_gen,

  // counter events
  output logic                              evt_local,
  output logic                              evt_known,
  output logic                              evt_held,
  output logic                              evt_unresolved
);

  localparam logic [1:0] OUT_LOCAL = 2'd0;
  localparam logic [1:0] OUT_KNOWN = 2'd1;

  logic                     out_load;
  logic                     out_clk;
  logic [5:0]               hit_info;
  logic [7:0]               lookup_verdict;
  logic [KEY_W-1:0]         release_key;
  logic [7:0]               release_verdict;
  logic [EGR_W-1:0]         out_next;
  logic [ENTRIES-1:0]       query_wait;
  logic [ENTRIES-1:0]       query_pick;
  logic [ENTRY_W-1:0]       query_index;
  logic                     query_load;
  logic                     query_clk;
  logic [KEY_W-1:0]         query_key_pick;
  logic [GEN_W-1:0]         query_gen_pick;
  logic [NODE_W-1:0]        query_dest_pick;
  logic [ENTRIES-1:0]       cancel_ready;
  logic [ENTRIES-1:0]       cancel_pick;
  logic [ENTRY_W-1:0]       cancel_index;
  logic [GEN_W-1:0]         cancel_gen_pick;

  // form the lookup verdict
  always_comb begin
    hit_info = '0;
    for (int way = 0; way < 4; way++) begin
      hit_info = hit_info | (r7_hit[way] ? r7_info[way] : 6'd0);
    end
  end

  always_comb begin
    case (r7_kind)
      OUT_LOCAL: lookup_verdict = VERDICT_LOCAL;
      OUT_KNOWN: lookup_verdict = verdict_code(KIND_KNOWN, hit_info[1:0], hit_info[5:2]);
      default: lookup_verdict = VERDICT_UNRESOLVED;
    endcase
  end

  // take the key and verdict of a released descriptor from its entry
  always_comb begin
    release_key = '0;
    release_verdict = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      release_key = release_key | (release_entry[entry] ? entry_key[entry] : '0);
      release_verdict = release_verdict | (release_entry[entry] ? entry_verdict[entry] : '0);
    end
  end

  // output register, lookup path first
  assign out_load = r7_emit || release_valid;

  always_comb begin
    if (r7_emit) begin
      out_next = {lookup_verdict, r7_desc};
    end else begin
      out_next = {release_verdict, release_word[87:24], release_word[23:0], release_key};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_release <= 1'b0;
    end else begin
      out_valid <= out_load;
      out_release <= !r7_emit && release_valid;
    end
  end

  fss_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next;
    out_stream <= r7_emit ? r7_stream : release_word[88];
  end

  // count what leaves and what is held
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_local <= 1'b0;
      evt_known <= 1'b0;
      evt_held <= 1'b0;
      evt_unresolved <= 1'b0;
    end else begin
      evt_local <= r7_emit && (r7_kind == OUT_LOCAL);
      evt_known <= r7_emit && (r7_kind == OUT_KNOWN);
      evt_held <= r7_held;
      evt_unresolved <= r7_emit && (r7_kind != OUT_LOCAL) && (r7_kind != OUT_KNOWN);
    end
  end

  // pick the lowest entry whose query waits
  always_comb begin
    query_pick = '0;
    query_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (query_wait[entry]) begin
        query_pick = '0;
        query_pick[entry] = 1'b1;
        query_index = ENTRY_W'(entry);
      end
    end
  end

  always_comb begin
    query_key_pick = '0;
    query_gen_pick = '0;
    query_dest_pick = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      query_key_pick = query_key_pick | (query_pick[entry] ? entry_key[entry] : '0);
      query_gen_pick = query_gen_pick | (query_pick[entry] ? entry_gen[entry] : '0);
      query_dest_pick = query_dest_pick | (query_pick[entry] ? entry_dest[entry] : '0);
    end
  end

  // load the query register when it is empty or transferring
  assign query_load = (!qry_valid || qry_ready) && (|query_wait);

  // An install that ends an entry withdraws its query if it has not been
  // loaded yet.
  always_ff @(posedge clk) begin
    if (reset) begin
      query_wait <= '0;
      qry_valid <= 1'b0;
    end else begin
      query_wait <= (query_wait & ~(query_load ? query_pick : '0) & ~install_end) | alloc_entry;
      if (query_load) begin
        qry_valid <= 1'b1;
      end else if (qry_ready) begin
        qry_valid <= 1'b0;
      end
    end
  end

  fss_clock_gate u_query_gate (
    .clk        (clk),
    .enable     (query_load),
    .test_enable(scan_en),
    .gated_clk  (query_clk)
  );

  always_ff @(posedge query_clk) begin
    qry_entry <= query_index;
    qry_gen <= query_gen_pick;
    qry_key <= query_key_pick;
    qry_dest <= query_dest_pick;
  end

  // Send a cancel only after the entry's query has left the query
  // register, so the tracker never sees the cancel first.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      cancel_ready[entry] = cancel_busy[entry] && !(qry_valid && qry_entry == ENTRY_W'(entry));
    end
  end

  always_comb begin
    cancel_pick = '0;
    cancel_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (cancel_ready[entry]) begin
        cancel_pick = '0;
        cancel_pick[entry] = 1'b1;
        cancel_index = ENTRY_W'(entry);
      end
    end
  end

  always_comb begin
    cancel_gen_pick = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      cancel_gen_pick = cancel_gen_pick | (cancel_pick[entry] ? entry_gen[entry] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_busy <= '0;
      cancel_valid <= 1'b0;
    end else begin
      cancel_busy <= (cancel_busy & ~cancel_pick) | install_end;
      cancel_valid <= |cancel_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (|cancel_ready) begin
      cancel_entry <= cancel_index;
      cancel_gen <= cancel_gen_pick;
    end
  end

endmodule
