// Directory bank partition

module fss_bank
  import fss_pkg::*;
#(
  parameter int PENDING_ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // lookup input from the crossbar
  input  logic                  in_valid,
  input  logic [DESC_W-1:0]     in_desc,
  input  logic                  in_stream,
  input  logic                  in_local,
  input  logic [NODE_W-1:0]     in_dest,
  input  logic [SET_W-1:0]      in_set,
  input  logic [SIG_W-1:0]      in_sig,
  output logic                  in_busy,

  // output to the merge
  output logic                  out_valid,
  output logic [EGR_W-1:0]      out_data,
  output logic                  out_stream,
  output logic                  out_release,
  input  logic                  rel_credit,

  // installs
  input  logic                  ins_valid,
  output logic                  ins_ready,
  input  logic [KEY_W-1:0]      ins_key,
  input  logic [SET_W-1:0]      ins_set,
  input  logic [SIG_W-1:0]      ins_sig,
  input  logic [NODE_W-1:0]     ins_owner,
  input  logic [STATE_W-1:0]    ins_state,

  // tracker updates
  input  logic                  trk_valid,
  output logic                  trk_ready,
  input  logic                  trk_kind,
  input  logic [ENTRY_W-1:0]    trk_entry,
  input  logic [GEN_W-1:0]      trk_gen,
  input  logic [NODE_W-1:0]     trk_owner,
  input  logic [STATE_W-1:0]    trk_state,

  // queries and cancels to the tracker
  output logic                  qry_valid,
  input  logic                  qry_ready,
  output logic [ENTRY_W-1:0]    qry_entry,
  output logic [GEN_W-1:0]      qry_gen,
  output logic [KEY_W-1:0]      qry_key,
  output logic [NODE_W-1:0]     qry_dest,
  output logic                  cancel_valid,
  output logic [ENTRY_W-1:0]    cancel_entry,
  output logic [GEN_W-1:0]      cancel_gen,

  // configuration and status
  input  logic [19:0]           age_interval,
  output logic                  slots_low,
  output logic                  init_done,

  // counter events
  output logic                  evt_local,
  output logic                  evt_known,
  output logic                  evt_held,
  output logic                  evt_unresolved,
  output logic                  evt_timeout,
  output logic                  evt_response,
  output logic                  evt_stale
);

  localparam int P = PENDING_ENTRIES;

  logic                     reset;

  // lookup and directory
  logic                     read_valid;
  logic [SET_W-1:0]         read_set;
  logic [3:0][DIR_W-1:0]    way_data;
  logic [3:0][DIR_W-1:0]    ram_data;
  logic [3:0]               forward_ways;
  logic                     write_a_valid;
  logic [SET_W-1:0]         write_a_set;
  logic [3:0]               write_a_ways;
  logic [DIR_W-1:0]         write_a_word;
  logic                     write_b_valid;
  logic [SET_W-1:0]         write_b_set;
  logic [3:0]               write_b_ways;
  logic [3:0][DIR_W-1:0]    write_b_words;
  logic                     write_b_age;
  logic                     dw_valid;
  logic [SET_W-1:0]         dw_set;
  logic [3:0]               dw_ways;
  logic [3:0][DIR_W-1:0]    dw_words;
  logic                     dw_age;
  logic                     age_request;
  logic [SET_W-1:0]         age_set;
  logic                     age_taken;
  logic                     init_active;

  // pending entries
  logic [KEY_W-1:0]         lookup_key;
  logic [P-1:0]             lookup_match;
  logic [P-1:0]             install_match;
  logic [P-1:0]             free_first;
  logic                     free_any;
  logic [P-1:0]             alloc_load;
  logic                     alloc_fire;
  logic [P-1:0]             alloc_entry;
  logic [P-1:0]             alloc_prev;
  logic [KEY_W-1:0]         alloc_key;
  logic [SET_W-1:0]         alloc_set;
  logic [SIG_W-1:0]         alloc_sig;
  logic [NODE_W-1:0]        alloc_dest;
  logic [15:0]              alloc_ages;
  logic                     append_fire;
  logic [P-1:0]             append_entry;
  logic                     resolve_a_valid;
  logic [P-1:0]             resolve_a_entry;
  logic [7:0]               resolve_a_verdict;
  logic                     resolve_a_install;
  logic                     resolve_b_valid;
  logic [P-1:0]             resolve_b_entry;
  logic [7:0]               resolve_b_verdict;
  logic [P-1:0]             install_end;
  logic                     head_write;
  logic [P-1:0]             head_entry;
  logic [7:0]               head_value;
  logic                     release_idle;
  logic [P-1:0]             retire_block;
  logic [P-1:0]             cancel_busy;
  logic                     retire_fire;
  logic [7:0]               retire_slot;
  logic [P-1:0]             entry_valid;
  logic [P-1:0]             entry_resolved;
  logic [P-1:0]             entry_empty;
  logic [P-1:0][KEY_W-1:0]  entry_key;
  logic [P-1:0][SET_W-1:0]  entry_set;
  logic [P-1:0][SIG_W-1:0]  entry_sig;
  logic [P-1:0][NODE_W-1:0] entry_dest;
  logic [P-1:0][GEN_W-1:0]  entry_gen;
  logic [P-1:0][7:0]        entry_verdict;
  logic [P-1:0][7:0]        entry_head;
  logic [P-1:0][7:0]        entry_tail;
  logic [P-1:0][15:0]       entry_ages;
  logic [P-1:0]             entry_match_valid;
  logic [P-1:0][1:0]        entry_match_way;

  // update scheduler
  logic                     s5_install;
  logic                     s5_age;
  logic [KEY_W-1:0]         install_key;
  logic [SET_W-1:0]         install_set;
  logic [SIG_W-1:0]         install_sig;
  logic [NODE_W-1:0]        install_owner;
  logic [STATE_W-1:0]       install_state;

  // hold queue
  logic [7:0]               spare0;
  logic [7:0]               spare1;
  logic                     spares_ready;
  logic                     take_one;
  logic                     take_two;
  logic                     append_valid;
  logic [7:0]               append_slot;
  logic [96:0]              append_word;
  logic                     release_backlog;
  logic                     release_valid;
  logic [P-1:0]             release_entry;
  logic [88:0]              release_word;

  // pipeline view
  logic                     r6_desc;
  logic [KEY_W-1:0]         r6_key;
  logic                     r7_emit;
  logic [1:0]               r7_kind;
  logic [3:0]               r7_hit;
  logic [3:0][5:0]          r7_info;
  logic [DESC_W-1:0]        r7_desc;
  logic                     r7_stream;
  logic                     r7_held;

  // register the synchronized reset at the pin
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Chains are stitched after synthesis, so the RTL leaves the scan
  // inputs open and ties the outputs low.
  assign scan_out = '0;

  // entries ended by an install, for the cancel
  assign install_end = (resolve_a_install ? resolve_a_entry : '0) | (resolve_b_valid ? resolve_b_entry : '0);

  fss_bank_lookup #(
    .ENTRIES(P)
  ) u_lookup (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_desc        (in_desc),
    .in_stream      (in_stream),
    .in_local       (in_local),
    .in_dest        (in_dest),
    .in_set         (in_set),
    .in_sig         (in_sig),
    .s5_install     (s5_install),
    .s5_age         (s5_age),
    .install_key    (install_key),
    .install_set    (install_set),
    .install_sig    (install_sig),
    .install_owner  (install_owner),
    .install_state  (install_state),
    .age_set        (age_set),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .way_data       (way_data),
    .ram_data       (ram_data),
    .forward_ways   (forward_ways),
    .dw_words       (dw_words),
    .write_b_valid  (write_b_valid),
    .write_b_set    (write_b_set),
    .write_b_ways   (write_b_ways),
    .write_b_words  (write_b_words),
    .write_b_age    (write_b_age),
    .lookup_key     (lookup_key),
    .lookup_match   (lookup_match),
    .free_first     (free_first),
    .free_any       (free_any),
    .entry_valid    (entry_valid),
    .entry_resolved (entry_resolved),
    .entry_tail     (entry_tail),
    .alloc_load     (alloc_load),
    .alloc_fire     (alloc_fire),
    .alloc_entry    (alloc_entry),
    .alloc_prev     (alloc_prev),
    .alloc_key      (alloc_key),
    .alloc_set      (alloc_set),
    .alloc_sig      (alloc_sig),
    .alloc_dest     (alloc_dest),
    .alloc_ages     (alloc_ages),
    .append_fire    (append_fire),
    .append_entry   (append_entry),
    .resolve_valid  (resolve_b_valid),
    .resolve_entry  (resolve_b_entry),
    .resolve_verdict(resolve_b_verdict),
    .spare0         (spare0),
    .spare1         (spare1),
    .spares_ready   (spares_ready),
    .take_one       (take_one),
    .take_two       (take_two),
    .append_valid   (append_valid),
    .append_slot    (append_slot),
    .append_word    (append_word),
    .r6_desc        (r6_desc),
    .r6_key         (r6_key),
    .retire_block   (retire_block),
    .r7_emit        (r7_emit),
    .r7_kind        (r7_kind),
    .r7_hit         (r7_hit),
    .r7_info        (r7_info),
    .r7_desc        (r7_desc),
    .r7_stream      (r7_stream),
    .r7_held        (r7_held)
  );

  fss_directory u_directory (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_set     (read_set),
    .way_data     (way_data),
    .ram_data     (ram_data),
    .forward_ways (forward_ways),
    .write_a_valid(write_a_valid),
    .write_a_set  (write_a_set),
    .write_a_ways (write_a_ways),
    .write_a_word (write_a_word),
    .write_b_valid(write_b_valid),
    .write_b_set  (write_b_set),
    .write_b_ways (write_b_ways),
    .write_b_words(write_b_words),
    .write_b_age  (write_b_age),
    .dw_valid     (dw_valid),
    .dw_set       (dw_set),
    .dw_ways      (dw_ways),
    .dw_words     (dw_words),
    .dw_age       (dw_age),
    .age_interval (age_interval),
    .age_request  (age_request),
    .age_set      (age_set),
    .age_taken    (age_taken),
    .init_active  (init_active),
    .init_done    (init_done)
  );

  fss_pending_cam #(
    .ENTRIES(P)
  ) u_cam (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup_key       (lookup_key),
    .lookup_match     (lookup_match),
    .install_key      (install_key),
    .install_match    (install_match),
    .free_first       (free_first),
    .free_any         (free_any),
    .alloc_load       (alloc_load),
    .alloc_fire       (alloc_fire),
    .alloc_key        (alloc_key),
    .alloc_set        (alloc_set),
    .alloc_sig        (alloc_sig),
    .alloc_dest       (alloc_dest),
    .alloc_ages       (alloc_ages),
    .alloc_head       (spare0),
    .alloc_tail       (spare1),
    .append_fire      (append_fire),
    .append_entry     (append_entry),
    .append_tail      (spare0),
    .resolve_a_valid  (resolve_a_valid),
    .resolve_a_entry  (resolve_a_entry),
    .resolve_a_verdict(resolve_a_verdict),
    .resolve_b_valid  (resolve_b_valid),
    .resolve_b_entry  (resolve_b_entry),
    .resolve_b_verdict(resolve_b_verdict),
    .head_write       (head_write),
    .head_entry       (head_entry),
    .head_value       (head_value),
    .release_idle     (release_idle),
    .retire_block     (retire_block | cancel_busy),
    .retire_fire      (retire_fire),
    .retire_slot      (retire_slot),
    .dw_valid         (dw_valid),
    .dw_set           (dw_set),
    .dw_ways          (dw_ways),
    .dw_words         (dw_words),
    .dw_age           (dw_age),
    .entry_valid      (entry_valid),
    .entry_resolved   (entry_resolved),
    .entry_empty      (entry_empty),
    .entry_key        (entry_key),
    .entry_set        (entry_set),
    .entry_sig        (entry_sig),
    .entry_dest       (entry_dest),
    .entry_gen        (entry_gen),
    .entry_verdict    (entry_verdict),
    .entry_head       (entry_head),
    .entry_tail       (entry_tail),
    .entry_ages       (entry_ages),
    .entry_match_valid(entry_match_valid),
    .entry_match_way  (entry_match_way)
  );

  fss_bank_update #(
    .ENTRIES(P)
  ) u_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .ins_valid        (ins_valid),
    .ins_ready        (ins_ready),
    .ins_key          (ins_key),
    .ins_set          (ins_set),
    .ins_sig          (ins_sig),
    .ins_owner        (ins_owner),
    .ins_state        (ins_state),
    .trk_valid        (trk_valid),
    .trk_ready        (trk_ready),
    .trk_kind         (trk_kind),
    .trk_entry        (trk_entry),
    .trk_gen          (trk_gen),
    .trk_owner        (trk_owner),
    .trk_state        (trk_state),
    .install_key      (install_key),
    .install_set      (install_set),
    .install_sig      (install_sig),
    .install_owner    (install_owner),
    .install_state    (install_state),
    .install_match    (install_match),
    .r6_desc          (r6_desc),
    .r6_key           (r6_key),
    .alloc_prev       (alloc_prev),
    .entry_valid      (entry_valid),
    .entry_resolved   (entry_resolved),
    .entry_gen        (entry_gen),
    .entry_set        (entry_set),
    .entry_sig        (entry_sig),
    .entry_ages       (entry_ages),
    .entry_match_valid(entry_match_valid),
    .entry_match_way  (entry_match_way),
    .init_active      (init_active),
    .init_done        (init_done),
    .age_request      (age_request),
    .age_taken        (age_taken),
    .s5_install       (s5_install),
    .s5_age           (s5_age),
    .write_a_valid    (write_a_valid),
    .write_a_set      (write_a_set),
    .write_a_ways     (write_a_ways),
    .write_a_word     (write_a_word),
    .resolve_valid    (resolve_a_valid),
    .resolve_entry    (resolve_a_entry),
    .resolve_verdict  (resolve_a_verdict),
    .resolve_install  (resolve_a_install),
    .release_backlog  (release_backlog),
    .in_busy          (in_busy),
    .evt_timeout      (evt_timeout),
    .evt_response     (evt_response),
    .evt_stale        (evt_stale)
  );

  fss_hold_queue #(
    .ENTRIES(P)
  ) u_hold_queue (
    .clk            (clk),
    .reset          (reset),
    .append_valid   (append_valid),
    .append_slot    (append_slot),
    .append_word    (append_word),
    .spare0         (spare0),
    .spare1         (spare1),
    .spares_ready   (spares_ready),
    .take_one       (take_one),
    .take_two       (take_two),
    .entry_valid    (entry_valid),
    .entry_resolved (entry_resolved),
    .entry_tail     (entry_tail),
    .entry_head     (entry_head),
    .cancel_busy    (cancel_busy),
    .retire_fire    (retire_fire),
    .retire_slot    (retire_slot),
    .output_claimed (r6_desc),
    .rel_credit     (rel_credit),
    .release_idle   (release_idle),
    .release_backlog(release_backlog),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .release_word   (release_word),
    .head_write     (head_write),
    .head_entry     (head_entry),
    .head_value     (head_value),
    .slots_low      (slots_low)
  );

  fss_bank_out #(
    .ENTRIES(P)
  ) u_out (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .r7_emit       (r7_emit),
    .r7_kind       (r7_kind),
    .r7_hit        (r7_hit),
    .r7_info       (r7_info),
    .r7_desc       (r7_desc),
    .r7_stream     (r7_stream),
    .r7_held       (r7_held),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .release_word  (release_word),
    .entry_key     (entry_key),
    .entry_verdict (entry_verdict),
    .entry_gen     (entry_gen),
    .entry_dest    (entry_dest),
    .alloc_entry   (alloc_entry),
    .install_end   (install_end),
    .cancel_busy   (cancel_busy),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_stream    (out_stream),
    .out_release   (out_release),
    .qry_valid     (qry_valid),
    .qry_ready     (qry_ready),
    .qry_entry     (qry_entry),
    .qry_gen       (qry_gen),
    .qry_key       (qry_key),
    .qry_dest      (qry_dest),
    .cancel_valid  (cancel_valid),
    .cancel_entry  (cancel_entry),
    .cancel_gen    (cancel_gen),
    .evt_local     (evt_local),
    .evt_known     (evt_known),
    .evt_held      (evt_held),
    .evt_unresolved(evt_unresolved)
  );

endmodule
