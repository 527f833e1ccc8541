// Bank lookup pipeline

module fss_bank_lookup
  import fss_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // input register, cycle 4
  input  logic                              in_valid,
  input  logic [DESC_W-1:0]                 in_desc,
  input  logic                              in_stream,
  input  logic                              in_local,
  input  logic [NODE_W-1:0]                 in_dest,
  input  logic [SET_W-1:0]                  in_set,
  input  logic [SIG_W-1:0]                  in_sig,

  // reads for the update scheduler, cycle 5
  input  logic                              s5_install,
  input  logic                              s5_age,
  input  logic [KEY_W-1:0]                  install_key,
  input  logic [SET_W-1:0]                  install_set,
  input  logic [SIG_W-1:0]                  install_sig,
  input  logic [NODE_W-1:0]                 install_owner,
  input  logic [STATE_W-1:0]                install_state,
  input  logic [SET_W-1:0]                  age_set,

  // directory
  output logic                              read_valid,
  output logic [SET_W-1:0]                  read_set,
  input  logic [3:0][DIR_W-1:0]             way_data,
  input  logic [3:0][DIR_W-1:0]             ram_data,
  input  logic [3:0]                        forward_ways,
  input  logic [3:0][DIR_W-1:0]             dw_words,
  output logic                              write_b_valid,
  output logic [SET_W-1:0]                  write_b_set,
  output logic [3:0]                        write_b_ways,
  output logic [3:0][DIR_W-1:0]             write_b_words,
  output logic                              write_b_age,

  // pending entries
  output logic [KEY_W-1:0]                  lookup_key,
  input  logic [ENTRIES-1:0]                lookup_match,
  input  logic [ENTRIES-1:0]                free_first,
  input  logic                              free_any,
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0]                entry_resolved,
  input  logic [ENTRIES-1:0][7:0]           entry_tail,
  output logic [ENTRIES-1:0]                alloc_load,
  output logic                              alloc_fire,
  output logic [ENTRIES-1:0]                alloc_entry,
  output logic [ENTRIES-1:0]                alloc_prev,
  output logic [KEY_W-1:0]                  alloc_key,
  output logic [SET_W-1:0]                  alloc_set,
  output logic [SIG_W-1:0]                  alloc_sig,
  output logic [NODE_W-1:0]                 alloc_dest,
  output logic [15:0]                       alloc_ages,
  output logic                              append_fire,
  output logic [ENTRIES-1:0]                append_entry,
  output logic                              resolve_valid,
  output logic [ENTRIES-1:0]                resolve_entry,
  output logic [7:0]                        resolve_verdict,

  // hold queue
  input  logic [7:0]                        spare0,
  input  logic [7:0]                        spare1,
  input  logic                              spares_ready,
  output logic                              take_one,
  output logic                              take_two,
  output logic                              append_valid,
  output logic [7:0]                        append_slot,
  output logic [96:0]                       append_word,

  // cycle 6 view for the other units
  output logic                              r6_desc,
  output logic [KEY_W-1:0]                  r6_key,
  output logic [ENTRIES-1:0]                retire_block,

  // cycle 7, to the output register
  output logic                              r7_emit,
  output logic [1:0]                        r7_kind,
  output logic [3:0]                        r7_hit,
  output logic [3:0][5:0]                   r7_info,
  output logic [DESC_W-1:0]                 r7_desc,
  output logic                              r7_stream,
  output logic                              r7_held
);

  localparam logic [1:0] OUT_LOCAL = 2'd0;
  localparam logic [1:0] OUT_KNOWN = 2'd1;
  localparam logic [1:0] OUT_UNRESOLVED = 2'd2;

  // input register
  logic                     r5_valid;
  logic [DESC_W-1:0]        r5_desc;
  logic                     r5_stream;
  logic                     r5_local;
  logic [NODE_W-1:0]        r5_dest;
  logic [SET_W-1:0]         r5_set;
  logic [SIG_W-1:0]         r5_sig;
  logic                     r5_clk;

  // cycle 6 register
  logic                     r6_install;
  logic                     r6_age;
  logic [SET_W-1:0]         r6_set;
  logic [SIG_W-1:0]         r6_sig;
  logic                     r6_local;
  logic [NODE_W-1:0]        r6_dest;
  logic                     r6_stream;
  logic [DESC_W-1:KEY_W]    r6_payload;
  logic [NODE_W-1:0]        r6_owner;
  logic [STATE_W-1:0]       r6_state;
  logic [ENTRIES-1:0]       r6_match;
  logic                     r6_same_key;
  logic                     r6_clk;

  // cycle 6 decision
  logic [SIG_W-1:0]         s5_sig;
  logic [ENTRIES-1:0]       match6;
  logic [ENTRIES-1:0]       open_match;
  logic                     cam_hit;
  logic [3:0]               hit_way;
  logic [3:0]               ram_hit;
  logic [3:0]               forward_hit;
  logic                     alloc_ready;
  logic                     dir_hit;
  logic [1:0]               hit_index;
  logic [1:0]               fill_way;
  logic [15:0]              way_ages;
  logic                     held;
  logic                     emit;
  logic [1:0]               kind;
  logic [7:0]               tail_pick;
  logic [7:0]               slot6;
  logic [7:0]               next6;
  logic [DIR_W-1:0]         install_word;

  // cycle 7 register
  logic [7:0]               r7_next;
  logic                     r7_clk;

  // capture the crossbar's descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= in_valid;
    end
  end

  fss_clock_gate u_r5_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (r5_clk)
  );

  always_ff @(posedge r5_clk) begin
    r5_desc <= in_desc;
    r5_stream <= in_stream;
    r5_local <= in_local;
    r5_dest <= in_dest;
    r5_set <= in_set;
    r5_sig <= in_sig;
  end

  // cycle 5: read the set and compare the key
  assign read_valid = r5_valid || s5_install || s5_age;
  assign lookup_key = s5_install ? install_key : r5_desc[KEY_W-1:0];
  assign s5_sig = s5_install ? install_sig : r5_sig;

  always_comb begin
    if (r5_valid) begin
      read_set = r5_set;
    end else if (s5_install) begin
      read_set = install_set;
    end else begin
      read_set = age_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r6_desc <= 1'b0;
      r6_install <= 1'b0;
      r6_age <= 1'b0;
    end else begin
      r6_desc <= r5_valid;
      r6_install <= s5_install;
      r6_age <= s5_age;
    end
  end

  fss_clock_gate u_r6_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (r6_clk)
  );

  always_ff @(posedge r6_clk) begin
    r6_key <= lookup_key;
    r6_set <= read_set;
    r6_sig <= s5_sig;
    r6_local <= r5_local;
    r6_dest <= r5_dest;
    r6_stream <= r5_stream;
    r6_payload <= r5_desc[DESC_W-1:KEY_W];
    r6_owner <= install_owner;
    r6_state <= install_state;
    r6_match <= lookup_match;
    r6_same_key <= r6_desc && (lookup_key == r6_key);
  end

  // cycle 6: pending-entry match, including last cycle's allocation
  assign match6 = (r6_match & entry_valid) | (r6_same_key ? alloc_prev : '0);
  assign cam_hit = |match6;
  assign open_match = match6 & entry_valid & ~entry_resolved;

  // Compare the raw way data, and select the forwarded way's result after
  // the compare, because the SRAM output leaves little of cycle 6.
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign ram_hit[way] = (ram_data[way][AGE_W-1:0] != 4'd0) && (ram_data[way][DIR_W-1:DIR_W-SIG_W] == r6_sig);
    assign forward_hit[way] = (dw_words[way][AGE_W-1:0] != 4'd0) && (dw_words[way][DIR_W-1:DIR_W-SIG_W] == r6_sig);
    assign hit_way[way] = forward_ways[way] ? forward_hit[way] : ram_hit[way];
    assign way_ages[4*way +: 4] = way_data[way][AGE_W-1:0];
  end

  assign dir_hit = |hit_way;

  always_comb begin
    hit_index = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (hit_way[way]) begin
        hit_index = 2'(way);
      end
    end
  end

  // decide, with everything but the directory result settled early
  assign alloc_ready = r6_desc && !cam_hit && !r6_local && free_any && spares_ready;
  assign alloc_fire = alloc_ready && !dir_hit;
  assign append_fire = r6_desc && cam_hit;
  assign held = append_fire || alloc_fire;
  assign emit = r6_desc && !held;

  always_comb begin
    if (r6_local) begin
      kind = OUT_LOCAL;
    end else if (dir_hit) begin
      kind = OUT_KNOWN;
    end else begin
      kind = OUT_UNRESOLVED;
    end
  end

  // allocate the lowest free entry
  assign alloc_load = alloc_ready ? free_first : '0;
  assign alloc_entry = alloc_fire ? free_first : '0;
  assign alloc_key = r6_key;
  assign alloc_set = r6_set;
  assign alloc_sig = r6_sig;
  assign alloc_dest = r6_dest;
  assign alloc_ages = way_ages;
  assign append_entry = match6;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_prev <= '0;
    end else begin
      alloc_prev <= alloc_entry;
    end
  end

  // take spare slots: an append fills the tail, a new entry takes two
  always_comb begin
    tail_pick = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tail_pick = tail_pick | (match6[entry] ? entry_tail[entry] : 8'd0);
    end
  end

  assign take_one = append_fire;
  assign take_two = alloc_fire;
  assign slot6 = cam_hit ? tail_pick : spare0;
  assign next6 = cam_hit ? spare0 : spare1;

  // install read: end an open entry and write the hit way, else the fill way
  fss_bank_fill_way u_fill (
    .ages       (way_ages),
    .match_valid(dir_hit),
    .match_way  (hit_index),
    .way        (fill_way)
  );

  assign install_word = {r6_sig, r6_owner, r6_state, AGE_NEW};
  assign resolve_valid = r6_install && (|open_match);
  assign resolve_entry = open_match;
  assign resolve_verdict = verdict_code(KIND_INSTALL, r6_state, r6_owner);

  // write back after an install or ageing read
  assign write_b_valid = r6_install || r6_age;
  assign write_b_set = r6_set;
  assign write_b_age = r6_age;

  for (genvar way = 0; way < 4; way++) begin : g_write_back
    logic [AGE_W-1:0] aged;

    assign aged = way_ages[4*way +: 4] - {3'd0, way_ages[4*way +: 4] != 4'd0};
    assign write_b_ways[way] = r6_age || (fill_way == 2'(way));
    assign write_b_words[way] = r6_age ? {way_data[way][DIR_W-1:AGE_W], aged} : install_word;
  end

  // entries that the descriptor in cycle 6 may still append to
  assign retire_block = r6_desc ? r6_match : '0;

  // cycle 7 register
  always_ff @(posedge clk) begin
    if (reset) begin
      r7_emit <= 1'b0;
      r7_held <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      r7_emit <= emit;
      r7_held <= held;
      append_valid <= held;
    end
  end

  fss_clock_gate u_r7_gate (
    .clk        (clk),
    .enable     (r6_desc),
    .test_enable(scan_en),
    .gated_clk  (r7_clk)
  );

  always_ff @(posedge r7_clk) begin
    r7_kind <= kind;
    r7_hit <= hit_way;
    for (int way = 0; way < 4; way++) begin
      r7_info[way] <= way_data[way][9:4];
    end
    r7_desc <= {r6_payload, r6_key};
    r7_stream <= r6_stream;
    append_slot <= slot6;
    r7_next <= next6;
  end

  // hold-queue word {next, stream, metadata, handle}
  assign append_word = {r7_next, r7_stream, r7_desc[DESC_W-1:META_LSB], r7_desc[META_LSB-1:HANDLE_LSB]};

endmodule
