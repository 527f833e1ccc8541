// Pending-flow entries

module fss_pending_cam
  import fss_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // lookup compare port, cycle 5
  input  logic [KEY_W-1:0]                  lookup_key,
  output logic [ENTRIES-1:0]                lookup_match,

  // install compare port
  input  logic [KEY_W-1:0]                  install_key,
  output logic [ENTRIES-1:0]                install_match,

  // allocation in cycle 6
  output logic [ENTRIES-1:0]                free_first,
  output logic                              free_any,
  input  logic [ENTRIES-1:0]                alloc_load,
  input  logic                              alloc_fire,
  input  logic [KEY_W-1:0]                  alloc_key,
  input  logic [SET_W-1:0]                  alloc_set,
  input  logic [SIG_W-1:0]                  alloc_sig,
  input  logic [NODE_W-1:0]                 alloc_dest,
  input  logic [15:0]                       alloc_ages,
  input  logic [7:0]                        alloc_head,
  input  logic [7:0]                        alloc_tail,

  // append in cycle 6
  input  logic                              append_fire,
  input  logic [ENTRIES-1:0]                append_entry,
  input  logic [7:0]                        append_tail,

  // end of a query, from the update scheduler
  input  logic                              resolve_a_valid,
  input  logic [ENTRIES-1:0]                resolve_a_entry,
  input  logic [7:0]                        resolve_a_verdict,

  // end of a query, from an install read in cycle 6
  input  logic                              resolve_b_valid,
  input  logic [ENTRIES-1:0]                resolve_b_entry,
  input  logic [7:0]                        resolve_b_verdict,

  // queue head after a release read
  input  logic                              head_write,
  input  logic [ENTRIES-1:0]                head_entry,
  input  logic [7:0]                        head_value,

  // retirement
  input  logic                              release_idle,
  input  logic [ENTRIES-1:0]                retire_block,
  output logic                              retire_fire,
  output logic [7:0]                        retire_slot,

  // directory write in progress
  input  logic                              dw_valid,
  input  logic [SET_W-1:0]                  dw_set,
  input  logic [3:0]                        dw_ways,
  input  logic [3:0][DIR_W-1:0]             dw_words,
  input  logic                              dw_age,

  // entry state
  output logic [ENTRIES-1:0]                entry_valid,
  output logic [ENTRIES-1:0]                entry_resolved,
  output logic [ENTRIES-1:0]                entry_empty,
  output logic [ENTRIES-1:0][KEY_W-1:0]     entry_key,
  output logic [ENTRIES-1:0][SET_W-1:0]     entry_set,
  output logic [ENTRIES-1:0][SIG_W-1:0]     entry_sig,
  output logic [ENTRIES-1:0][NODE_W-1:0]    entry_dest,
  output logic [ENTRIES-1:0][GEN_W-1:0]     entry_gen,
  output logic [ENTRIES-1:0][7:0]           entry_verdict,
  output logic [ENTRIES-1:0][7:0]           entry_head,
  output logic [ENTRIES-1:0][7:0]           entry_tail,
  output logic [ENTRIES-1:0][15:0]          entry_ages,
  output logic [ENTRIES-1:0]                entry_match_valid,
  output logic [ENTRIES-1:0][1:0]           entry_match_way
);

  logic [ENTRIES-1:0] load;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] retire_ready;
  logic [ENTRIES-1:0] retire_first;
  logic [ENTRIES-1:0] record_hit;
  logic [ENTRIES-1:0] entry_clk;
  logic [1:0]         dw_way;
  logic [SIG_W-1:0]   dw_sig;

  // pick the lowest free entry
  always_comb begin
    free_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  assign free_any = !(&entry_valid);
  // Load the chosen free entry's fields on the early enable, since nothing
  // reads a free entry, and open it only on the late directory miss.
  assign load = alloc_load;
  assign open = alloc_fire ? alloc_load : '0;

  // compare both ports against the registered keys
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && (entry_key[entry] == lookup_key);
      install_match[entry] = entry_valid[entry] && (entry_key[entry] == install_key);
      entry_empty[entry] = (entry_head[entry] == entry_tail[entry]);
    end
  end

  // retire one drained entry per cycle
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      retire_ready[entry] = entry_valid[entry] && entry_resolved[entry] && entry_empty[entry]
                            && release_idle && !retire_block[entry];
    end
  end

  always_comb begin
    retire_first = '0;
    retire_slot = 8'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (retire_ready[entry]) begin
        retire_first = '0;
        retire_first[entry] = 1'b1;
        retire_slot = entry_tail[entry];
      end
    end
  end

  assign retire_fire = |retire_ready;

  // decode the single-way directory write
  always_comb begin
    dw_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (dw_ways[way]) begin
        dw_way = 2'(way);
      end
    end
  end

  assign dw_sig = dw_words[0][DIR_W-1:DIR_W-SIG_W];

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      record_hit[entry] = dw_valid && entry_valid[entry] && (entry_set[entry] == dw_set);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry

    // key group, loaded at allocation
    fss_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (load[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[entry])
    );

    logic [KEY_W-1:0]  key_q;
    logic [SET_W-1:0]  set_q;
    logic [SIG_W-1:0]  sig_q;
    logic [NODE_W-1:0] dest_q;

    always_ff @(posedge entry_clk[entry]) begin
      key_q <= alloc_key;
      set_q <= alloc_set;
      sig_q <= alloc_sig;
      dest_q <= alloc_dest;
    end

    assign entry_key[entry] = key_q;
    assign entry_set[entry] = set_q;
    assign entry_sig[entry] = sig_q;
    assign entry_dest[entry] = dest_q;

    // state and queue pointers
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[entry] <= 1'b0;
        entry_resolved[entry] <= 1'b0;
        entry_gen[entry] <= '0;
      end else begin
        if (open[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_gen[entry] <= entry_gen[entry] + 1'b1;
        end else if (retire_first[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        if (load[entry]) begin
          entry_resolved[entry] <= 1'b0;
        end
        if (resolve_a_valid && resolve_a_entry[entry]) begin
          entry_resolved[entry] <= 1'b1;
        end
        if (resolve_b_valid && resolve_b_entry[entry]) begin
          entry_resolved[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (resolve_a_valid && resolve_a_entry[entry]) begin
        entry_verdict[entry] <= resolve_a_verdict;
      end else if (resolve_b_valid && resolve_b_entry[entry]) begin
        entry_verdict[entry] <= resolve_b_verdict;
      end
    end

    always_ff @(posedge clk) begin
      if (load[entry]) begin
        entry_head[entry] <= alloc_head;
      end else if (head_write && head_entry[entry]) begin
        entry_head[entry] <= head_value;
      end
    end

    always_ff @(posedge clk) begin
      if (load[entry]) begin
        entry_tail[entry] <= alloc_tail;
      end else if (append_fire && append_entry[entry]) begin
        entry_tail[entry] <= append_tail;
      end
    end

    // keep the set record current for the fill way
    always_ff @(posedge clk) begin
      if (load[entry]) begin
        entry_ages[entry] <= alloc_ages;
        entry_match_valid[entry] <= 1'b0;
        entry_match_way[entry] <= 2'd0;
      end else if (record_hit[entry]) begin
        for (int way = 0; way < 4; way++) begin
          if (dw_ways[way]) begin
            entry_ages[entry][4*way +: 4] <= dw_words[way][AGE_W-1:0];
          end
        end
        if (dw_age) begin
          if (dw_words[entry_match_way[entry]][AGE_W-1:0] == 4'd0) begin
            entry_match_valid[entry] <= 1'b0;
          end
        end else if (dw_sig == entry_sig[entry]) begin
          entry_match_valid[entry] <= 1'b1;
          entry_match_way[entry] <= dw_way;
        end else if (dw_ways[entry_match_way[entry]]) begin
          entry_match_valid[entry] <= 1'b0;
        end
      end
    end

  end

endmodule
