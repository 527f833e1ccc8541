// Hold queue, free slots and release engine

module fss_hold_queue
  import fss_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                         clk,
  input  logic                         reset,

  // append write in cycle 7
  input  logic                         append_valid,
  input  logic [7:0]                   append_slot,
  input  logic [96:0]                  append_word,

  // spare slots, taken in cycle 6
  output logic [7:0]                   spare0,
  output logic [7:0]                   spare1,
  output logic                         spares_ready,
  input  logic                         take_one,
  input  logic                         take_two,

  // pending entries
  input  logic [ENTRIES-1:0]           entry_valid,
  input  logic [ENTRIES-1:0]           entry_resolved,
  input  logic [ENTRIES-1:0][7:0]      entry_tail,
  input  logic [ENTRIES-1:0][7:0]      entry_head,
  input  logic [ENTRIES-1:0]           cancel_busy,
  input  logic                         retire_fire,
  input  logic [7:0]                   retire_slot,

  // release
  input  logic                         output_claimed,
  input  logic                         rel_credit,
  output logic                         release_idle,
  output logic                         release_backlog,
  output logic                         release_valid,
  output logic [ENTRIES-1:0]           release_entry,
  output logic [88:0]                  release_word,
  output logic                         head_write,
  output logic [ENTRIES-1:0]           head_entry,
  output logic [7:0]                   head_value,

  output logic                         slots_low
);

  logic [255:0]        free_map;
  logic [15:0]         group_any;
  logic [15:0][3:0]    group_low;
  logic [15:0][3:0]    group_high;
  logic [3:0]          first_group;
  logic [3:0]          last_group;
  logic [7:0]          first_slot;
  logic [7:0]          last_slot;
  logic                map_any;
  logic                map_two;
  logic [3:0][7:0]     spare;
  logic [3:0][7:0]     spare_next;
  logic [2:0]          spare_count;
  logic [1:0]          taken_q;
  logic [2:0]          available;
  logic [2:0]          room;
  logic                fill_first;
  logic                fill_last;
  logic [1:0]          fill_count;
  logic [8:0]          free_count;
  logic [8:0]          free_count_next;
  logic [1:0]          returned;
  logic [ENTRIES-1:0]  releasable;
  logic [ENTRIES-1:0]  forwarded;
  logic [ENTRIES-1:0]  others;
  logic [ENTRIES-1:0]  below_forwarded;
  logic                forwarded_first;
  logic [7:0]          forwarded_tail;
  logic                forwarded_more;
  logic                read_forwarded;
  logic [ENTRIES-1:0]  other_pick;
  logic [7:0]          other_slot;
  logic                release_any;
  logic [ENTRIES-1:0]  release_pick;
  logic [7:0]          release_slot;
  logic                read_fire;
  logic [2:0]          credits;
  logic [7:0]          read_slot_q;
  logic                ram_enable;
  logic [7:0]          ram_address;
  logic [127:0]        ram_data;

  // Return the index of the lowest set bit.
  function automatic logic [3:0] lowest16(input logic [15:0] bits);
    lowest16 = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        lowest16 = 4'(index);
      end
    end
  endfunction

  // Return the index of the highest set bit.
  function automatic logic [3:0] highest16(input logic [15:0] bits);
    highest16 = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (bits[index]) begin
        highest16 = 4'(index);
      end
    end
  endfunction

  // find the lowest and highest free slots in two levels
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |free_map[16*group +: 16];
      group_low[group] = lowest16(free_map[16*group +: 16]);
      group_high[group] = highest16(free_map[16*group +: 16]);
    end
  end

  assign map_any = |group_any;
  assign first_group = lowest16(group_any);
  assign last_group = highest16(group_any);
  assign first_slot = {first_group, group_low[first_group]};
  assign last_slot = {last_group, group_high[last_group]};
  assign map_two = map_any && (first_slot != last_slot);

  // Cycle 6 takes spares from the front of a four-deep queue, offset by
  // what the cycle before took, and the queue drops them one cycle later.
  // This keeps the late allocation decision out of the map and the count.
  assign available = spare_count - {1'b0, taken_q};
  assign spare0 = spare[taken_q];
  assign spare1 = spare[taken_q + 2'd1];
  assign spares_ready = (available >= 3'd2);

  // refill from the map as far as the queue has room
  assign room = 3'd4 - available;
  assign fill_first = map_any && (room != 3'd0);
  assign fill_last = map_two && (room >= 3'd2);
  assign fill_count = {1'b0, fill_first} + {1'b0, fill_last};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      spare_next[index] = spare[2'(index) + taken_q];
    end
    if (fill_first) begin
      spare_next[available[1:0]] = first_slot;
    end
    if (fill_last) begin
      spare_next[available[1:0] + 2'd1] = last_slot;
    end
  end

  always_ff @(posedge clk) begin
    spare <= spare_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_count <= 3'd0;
      taken_q <= 2'd0;
    end else begin
      spare_count <= available + 3'(fill_count);
      taken_q <= take_two ? 2'd2 : {1'b0, take_one};
    end
  end

  // update the free map
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (fill_first) begin
        free_map[first_slot] <= 1'b0;
      end
      if (fill_last) begin
        free_map[last_slot] <= 1'b0;
      end
      if (release_valid) begin
        free_map[read_slot_q] <= 1'b1;
      end
      if (retire_fire) begin
        free_map[retire_slot] <= 1'b1;
      end
    end
  end

  // count free slots, spares included, one cycle behind cycle 6
  assign returned = {1'b0, release_valid} + {1'b0, retire_fire};
  assign free_count_next = free_count - 9'(taken_q) + 9'(returned);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'd256;
      slots_low <= 1'b0;
    end else begin
      free_count <= free_count_next;
      slots_low <= (free_count_next < 9'd40);
    end
  end

  // entries with descriptors waiting, by their head registers
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      releasable[entry] = entry_valid[entry] && entry_resolved[entry] && (entry_head[entry] != entry_tail[entry]);
    end
  end

  // The entry read in the cycle before has its head register written only at
  // the end of this cycle, so its new head comes from the RAM output. Pick
  // among the other entries from registers, and let the late compare only
  // choose between that pick and the entry just read.
  assign forwarded = release_valid ? release_entry : '0;
  assign others = releasable & ~forwarded;
  assign below_forwarded = forwarded - ENTRIES'(1);
  assign forwarded_first = release_valid && ((others & below_forwarded) == '0);

  always_comb begin
    forwarded_tail = 8'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      forwarded_tail = forwarded_tail | (forwarded[entry] ? entry_tail[entry] : 8'd0);
    end
  end

  always_comb begin
    other_pick = '0;
    other_slot = 8'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (others[entry]) begin
        other_pick = '0;
        other_pick[entry] = 1'b1;
        other_slot = entry_head[entry];
      end
    end
  end

  assign forwarded_more = release_valid && (head_value != forwarded_tail);
  assign read_forwarded = forwarded_more && forwarded_first;
  assign release_pick = read_forwarded ? release_entry : other_pick;
  assign release_slot = read_forwarded ? head_value : other_slot;
  assign release_any = forwarded_more || (|others);

  // Stay busy until every ended entry has retired, not only until its queue
  // is read, so a flow offered at full rate cannot refill the queue while
  // credits are out and keep its entry from retiring. An entry that waits
  // only for its cancel does not count, because the cancel waits for the
  // tracker to take the query.
  assign release_backlog = (|releasable) || (|(entry_valid & entry_resolved & ~cancel_busy));

  // Read only with a credit, with the port free and with no lookup
  // descriptor claiming the output register in the read's next cycle.
  assign read_fire = (credits != 3'd0) && release_any && !append_valid && !output_claimed;

  // Each credit covers one descriptor from its read until the merge has sent
  // it, a round trip of RELEASE_CREDITS cycles, so a backlog drains at one
  // descriptor per cycle while the egress stream has room.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(RELEASE_CREDITS);
      release_valid <= 1'b0;
    end else begin
      credits <= credits - 3'(read_fire) + 3'(rel_credit);
      release_valid <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      release_entry <= release_pick;
      read_slot_q <= release_slot;
    end
  end

  // idle once every released descriptor has left the merge
  assign release_idle = (credits == 3'(RELEASE_CREDITS));

  // queue RAM, appends first
  assign ram_enable = append_valid || read_fire;
  assign ram_address = append_valid ? append_slot : release_slot;

  fss_ram_256x128 u_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (append_valid),
    .address   (ram_address),
    .write_data({31'd0, append_word}),
    .read_data (ram_data)
  );

  // advance the head after the read
  assign head_write = release_valid;
  assign head_entry = release_entry;
  assign head_value = ram_data[96:89];
  assign release_word = ram_data[88:0];

endmodule
