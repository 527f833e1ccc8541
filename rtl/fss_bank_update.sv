// Bank update scheduler for installs, tracker updates and ageing

module fss_bank_update
  import fss_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // install port
  input  logic                              ins_valid,
  output logic                              ins_ready,
  input  logic [KEY_W-1:0]                  ins_key,
  input  logic [SET_W-1:0]                  ins_set,
  input  logic [SIG_W-1:0]                  ins_sig,
  input  logic [NODE_W-1:0]                 ins_owner,
  input  logic [STATE_W-1:0]                ins_state,

  // tracker port
  input  logic                              trk_valid,
  output logic                              trk_ready,
  input  logic                              trk_kind,
  input  logic [ENTRY_W-1:0]                trk_entry,
  input  logic [GEN_W-1:0]                  trk_gen,
  input  logic [NODE_W-1:0]                 trk_owner,
  input  logic [STATE_W-1:0]                trk_state,

  // held install, also read through the lookup pipeline
  output logic [KEY_W-1:0]                  install_key,
  output logic [SET_W-1:0]                  install_set,
  output logic [SIG_W-1:0]                  install_sig,
  output logic [NODE_W-1:0]                 install_owner,
  output logic [STATE_W-1:0]                install_state,
  input  logic [ENTRIES-1:0]                install_match,

  // pipeline and pending entries
  input  logic                              r6_desc,
  input  logic [KEY_W-1:0]                  r6_key,
  input  logic [ENTRIES-1:0]                alloc_prev,
  input  logic [ENTRIES-1:0]                entry_valid,
  input  logic [ENTRIES-1:0]                entry_resolved,
  input  logic [ENTRIES-1:0][GEN_W-1:0]     entry_gen,
  input  logic [ENTRIES-1:0][SET_W-1:0]     entry_set,
  input  logic [ENTRIES-1:0][SIG_W-1:0]     entry_sig,
  input  logic [ENTRIES-1:0][15:0]          entry_ages,
  input  logic [ENTRIES-1:0]                entry_match_valid,
  input  logic [ENTRIES-1:0][1:0]           entry_match_way,

  // directory
  input  logic                              init_active,
  input  logic                              init_done,
  input  logic                              age_request,
  output logic                              age_taken,
  output logic                              s5_install,
  output logic                              s5_age,
  output logic                              write_a_valid,
  output logic [SET_W-1:0]                  write_a_set,
  output logic [3:0]                        write_a_ways,
  output logic [DIR_W-1:0]                  write_a_word,

  // entry ends
  output logic                              resolve_valid,
  output logic [ENTRIES-1:0]                resolve_entry,
  output logic [7:0]                        resolve_verdict,
  output logic                              resolve_install,

  input  logic                              release_backlog,
  output logic                              in_busy,
  output logic                              evt_timeout,
  output logic                              evt_response,
  output logic                              evt_stale
);

  localparam logic [1:0] LAST_AGE = 2'd0;
  localparam logic [1:0] LAST_TRACKER = 2'd1;
  localparam logic [1:0] LAST_INSTALL = 2'd2;

  // install and tracker holding registers
  logic                     install_valid;
  logic                     install_fresh;
  logic                     install_done;
  logic                     install_valid_next;
  logic [ENTRIES-1:0]       install_match_q;
  logic                     install_same_q;
  logic                     install_clk;
  logic                     tracker_valid;
  logic                     tracker_done;
  logic                     tracker_valid_next;
  logic                     tracker_kind;
  logic [ENTRY_W-1:0]       tracker_entry;
  logic [GEN_W-1:0]         tracker_gen;
  logic [NODE_W-1:0]        tracker_owner;
  logic [STATE_W-1:0]       tracker_state;

  // scheduler
  logic [1:0]               block;
  logic [1:0]               last;
  logic                     can_decide;
  logic                     request_tracker;
  logic                     request_install;
  logic                     grant_age;
  logic                     grant_tracker;
  logic                     grant_install;
  logic [ENTRIES-1:0]       tracker_onehot;
  logic                     tracker_in_range;
  logic                     tracker_open;
  logic                     tracker_match;
  logic [GEN_W-1:0]         tracker_entry_gen;
  logic [ENTRIES-1:0]       install_open;
  logic                     take_response;
  logic                     take_timeout;
  logic                     take_install_entry;
  logic                     start_write;
  logic                     start_install_read;
  logic                     start_age_read;

  // write stage, one cycle after the decision
  logic                     stage_write;
  logic                     stage_install_read;
  logic                     stage_age_read;
  logic [ENTRIES-1:0]       stage_entry;
  logic [NODE_W-1:0]        stage_owner;
  logic [STATE_W-1:0]       stage_state;
  logic [15:0]              record_ages;
  logic                     record_match_valid;
  logic [1:0]               record_match_way;
  logic [SET_W-1:0]         record_set;
  logic [SIG_W-1:0]         record_sig;
  logic [1:0]               record_way;

  // hold an install until it is decided or read
  assign install_done = take_install_entry || s5_install;
  assign install_valid_next = ins_ready ? ins_valid : (install_valid && !install_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      install_valid <= 1'b0;
      install_fresh <= 1'b0;
      ins_ready <= 1'b0;
    end else begin
      install_valid <= install_valid_next;
      install_fresh <= install_valid && !install_done;
      ins_ready <= init_done && !install_valid_next;
    end
  end

  fss_clock_gate u_install_gate (
    .clk        (clk),
    .enable     (ins_ready),
    .test_enable(scan_en),
    .gated_clk  (install_clk)
  );

  always_ff @(posedge install_clk) begin
    install_key <= ins_key;
    install_set <= ins_set;
    install_sig <= ins_sig;
    install_owner <= ins_owner;
    install_state <= ins_state;
  end

  // compare the install with the entries and last cycle's allocation
  always_ff @(posedge clk) begin
    install_match_q <= install_match;
    install_same_q <= r6_desc && (r6_key == install_key);
  end

  assign install_open = (install_match_q | (install_same_q ? alloc_prev : '0)) & entry_valid & ~entry_resolved;

  // hold a tracker update until it is decided
  assign tracker_valid_next = trk_ready ? trk_valid : (tracker_valid && !tracker_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      tracker_valid <= 1'b0;
      trk_ready <= 1'b0;
    end else begin
      tracker_valid <= tracker_valid_next;
      trk_ready <= init_done && !tracker_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_ready) begin
      tracker_kind <= trk_kind;
      tracker_entry <= trk_entry;
      tracker_gen <= trk_gen;
      tracker_owner <= trk_owner;
      tracker_state <= trk_state;
    end
  end

  // check the tracker update against its entry
  always_comb begin
    tracker_onehot = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tracker_onehot[entry] = (tracker_entry == ENTRY_W'(entry));
    end
  end

  always_comb begin
    tracker_entry_gen = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      tracker_entry_gen = tracker_entry_gen | (tracker_onehot[entry] ? entry_gen[entry] : '0);
    end
  end

  assign tracker_in_range = |tracker_onehot;
  assign tracker_open = |(tracker_onehot & entry_valid & ~entry_resolved);
  assign tracker_match = tracker_in_range && tracker_open && (tracker_entry_gen == tracker_gen);

  // grant one request a cycle, rotating
  assign can_decide = init_done && (block == 2'd0);
  assign request_tracker = tracker_valid;
  assign request_install = install_valid && install_fresh;

  always_comb begin
    grant_age = 1'b0;
    grant_tracker = 1'b0;
    grant_install = 1'b0;
    if (can_decide) begin
      case (last)
        LAST_AGE: begin
          if (request_tracker) begin
            grant_tracker = 1'b1;
          end else if (request_install) begin
            grant_install = 1'b1;
          end else if (age_request) begin
            grant_age = 1'b1;
          end
        end
        LAST_TRACKER: begin
          if (request_install) begin
            grant_install = 1'b1;
          end else if (age_request) begin
            grant_age = 1'b1;
          end else if (request_tracker) begin
            grant_tracker = 1'b1;
          end
        end
        default: begin
          if (age_request) begin
            grant_age = 1'b1;
          end else if (request_tracker) begin
            grant_tracker = 1'b1;
          end else if (request_install) begin
            grant_install = 1'b1;
          end
        end
      endcase
    end
  end

  assign tracker_done = grant_tracker;
  assign take_response = grant_tracker && (tracker_kind == TRK_RESPONSE) && tracker_match;
  assign take_timeout = grant_tracker && (tracker_kind == TRK_TIMEOUT) && tracker_match;
  assign take_install_entry = grant_install && (|install_open);
  assign start_install_read = grant_install && !(|install_open);
  assign start_age_read = grant_age;
  assign start_write = take_response || take_install_entry;
  assign age_taken = grant_age;

  // end the entry at the decision
  assign resolve_valid = take_response || take_timeout || take_install_entry;
  assign resolve_install = take_install_entry;

  always_comb begin
    if (grant_install) begin
      resolve_entry = install_open;
      resolve_verdict = verdict_code(KIND_INSTALL, install_state, install_owner);
    end else if (tracker_kind == TRK_TIMEOUT) begin
      resolve_entry = tracker_onehot;
      resolve_verdict = VERDICT_TIMEOUT;
    end else begin
      resolve_entry = tracker_onehot;
      resolve_verdict = verdict_code(KIND_RESPONSE, tracker_state, tracker_owner);
    end
  end

  // Block the next decision after a write so that its fill way sees the
  // write before, and three after a read so that the read's own write and
  // its cycle-6 entry check go first.
  always_ff @(posedge clk) begin
    if (reset) begin
      block <= 2'd0;
      last <= LAST_INSTALL;
    end else begin
      if (start_install_read || start_age_read) begin
        block <= 2'd3;
      end else if (start_write) begin
        block <= 2'd1;
      end else if (block != 2'd0) begin
        block <= block - 2'd1;
      end
      if (grant_age) begin
        last <= LAST_AGE;
      end else if (grant_tracker) begin
        last <= LAST_TRACKER;
      end else if (grant_install) begin
        last <= LAST_INSTALL;
      end
    end
  end

  // stage the write or read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 1'b0;
      stage_install_read <= 1'b0;
      stage_age_read <= 1'b0;
      s5_install <= 1'b0;
      s5_age <= 1'b0;
    end else begin
      stage_write <= start_write;
      stage_install_read <= start_install_read;
      stage_age_read <= start_age_read;
      s5_install <= stage_install_read;
      s5_age <= stage_age_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      stage_entry <= resolve_entry;
      stage_owner <= grant_install ? install_owner : tracker_owner;
      stage_state <= grant_install ? install_state : tracker_state;
    end
  end

  // write the way that the entry recorded
  always_comb begin
    record_ages = '0;
    record_match_valid = 1'b0;
    record_match_way = 2'd0;
    record_set = '0;
    record_sig = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (stage_entry[entry]) begin
        record_ages = record_ages | entry_ages[entry];
        record_match_valid = record_match_valid | entry_match_valid[entry];
        record_match_way = record_match_way | entry_match_way[entry];
        record_set = record_set | entry_set[entry];
        record_sig = record_sig | entry_sig[entry];
      end
    end
  end

  fss_bank_fill_way u_fill (
    .ages       (record_ages),
    .match_valid(record_match_valid),
    .match_way  (record_match_way),
    .way        (record_way)
  );

  assign write_a_valid = stage_write;
  assign write_a_set = record_set;
  assign write_a_word = {record_sig, stage_owner, stage_state, AGE_NEW};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      write_a_ways[way] = (record_way == 2'(way));
    end
  end

  // keep the input register empty one cycle ahead of each internal slot
  always_ff @(posedge clk) begin
    if (reset) begin
      in_busy <= 1'b1;
    end else begin
      in_busy <= init_active || release_backlog || start_write || start_install_read || start_age_read
                 || s5_install || s5_age;
    end
  end

  // count tracker outcomes
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_timeout <= 1'b0;
      evt_response <= 1'b0;
      evt_stale <= 1'b0;
    end else begin
      evt_timeout <= take_timeout;
      evt_response <= take_response;
      evt_stale <= grant_tracker && (tracker_kind == TRK_RESPONSE) && !tracker_match;
    end
  end

endmodule
