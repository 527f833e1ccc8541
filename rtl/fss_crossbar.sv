// Crossbar from the two parser streams into the four banks

module fss_crossbar #(
  parameter int DEPTH = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // descriptors arriving from the ingress, one per stream
  input  logic [1:0]                       arrive_valid,
  input  logic [1:0][fss_pkg::DESC_W-1:0]  arrive_desc,
  input  logic [1:0]                       arrive_local,
  input  logic [1:0][fss_pkg::NODE_W-1:0]  arrive_dest,
  input  logic [1:0][1:0]                  arrive_bank,
  output logic [1:0]                       credit,

  // bank inputs
  input  logic [3:0]                       bank_busy,
  output logic [3:0]                       bank_valid,
  output logic [3:0][fss_pkg::DESC_W-1:0]  bank_desc,
  output logic [3:0]                       bank_stream,
  output logic [3:0]                       bank_local,
  output logic [3:0][fss_pkg::NODE_W-1:0]  bank_dest,
  output logic [3:0][fss_pkg::SET_W-1:0]   bank_set,
  output logic [3:0][fss_pkg::SIG_W-1:0]   bank_sig,

  // bank status
  input  logic [3:0]                       bank_slots_low,
  input  logic [3:0]                       bank_init_done,
  input  logic                             tables_clear,
  output logic                             traffic_enable
);

  import fss_pkg::*;

  localparam int SLOT_W = DESC_W + 1 + NODE_W;

  logic [1:0]                       head_valid;
  logic [1:0][SLOT_W-1:0]           head_data;
  logic [1:0][DEPTH-1:0]            slot_valid;
  logic [1:0][DEPTH-1:0]            write_slot;
  logic [1:0][DEPTH-1:0]            read_slot;
  logic [1:0][DEPTH-1:0][1:0]       slot_bank;
  logic [1:0][DEPTH-1:0][DEPTH-1:0] older;
  logic [1:0][DEPTH-1:0]            popped;
  logic [1:0][DEPTH-1:0]            remaining;
  logic [DEPTH-1:0]                 same_cycle;
  logic [1:0][1:0]                  head_bank;
  logic [1:0][DEPTH-1:0]            head_older;
  logic [1:0][DEPTH-1:0]            bank_match;
  logic [1:0]                       hold;
  logic [1:0]                       go;
  logic [1:0][HASH_W-1:0]           head_hash;
  logic [3:0]                       take_first;
  logic [3:0][SLOT_W-1:0]           selected;
  logic [3:0][HASH_W-1:0]           selected_hash;
  logic [3:0]                       slots_low;

  // one queue for each stream at the hub
  for (genvar s = 0; s < 2; s++) begin : g_stream
    fss_queue #(
      .WIDTH(SLOT_W),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (arrive_valid[s]),
      .push_data ({arrive_desc[s], arrive_local[s], arrive_dest[s]}),
      .pop       (go[s]),
      .head_valid(head_valid[s]),
      .head_data (head_data[s]),
      .slot_valid(slot_valid[s]),
      .write_slot(write_slot[s]),
      .read_slot (read_slot[s])
    );

    // Hash the key again here rather than carry set and signature across the die.
    assign head_hash[s] = flow_hash(head_data[s][NODE_W + 1 +: KEY_W]);
    assign popped[s] = go[s] ? read_slot[s] : '0;
    assign remaining[s] = slot_valid[s] & ~popped[s];
  end

  // Each slot records which slots of the other queue hold older
  // descriptors. Both ingress pipelines have the same fixed latency, so
  // everything already queued on the other side is older, and of two
  // descriptors arriving together the stream 0 one is older.
  assign same_cycle = arrive_valid[0] ? write_slot[0] : '0;

  for (genvar s = 0; s < 2; s++) begin : g_order
    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (arrive_valid[s] && write_slot[s][e]) begin
          slot_bank[s][e] <= arrive_bank[s];
          older[s][e] <= (s == 1) ? (remaining[0] | same_cycle) : remaining[1];
        end else begin
          older[s][e] <= older[s][e] & ~popped[1-s];
        end
      end
    end

    // hold the head back while the other queue has an older descriptor for its bank
    always_comb begin
      head_bank[s] = '0;
      head_older[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_bank[s] = head_bank[s] | ({2{read_slot[s][e]}} & slot_bank[s][e]);
        head_older[s] = head_older[s] | ({DEPTH{read_slot[s][e]}} & older[s][e]);
      end
      for (int j = 0; j < DEPTH; j++) begin
        bank_match[s][j] = (slot_bank[1-s][j] == head_bank[s]);
      end
    end

    // A head waits while its bank is busy or low on hold-queue slots; the
    // other stream's heads for other banks go on.
    assign hold[s] = |(head_older[s] & bank_match[s]);
    assign go[s] = head_valid[s] & ~hold[s] & ~bank_busy[head_bank[s]] & ~slots_low[head_bank[s]];
  end

  // switch the heads onto the bank inputs
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign take_first[b] = head_valid[0] & ~hold[0] & (head_bank[0] == 2'(b));
    assign bank_valid[b] = (go[0] & (head_bank[0] == 2'(b))) | (go[1] & (head_bank[1] == 2'(b)));
    assign selected[b] = take_first[b] ? head_data[0] : head_data[1];
    assign selected_hash[b] = take_first[b] ? head_hash[0] : head_hash[1];
    assign bank_stream[b] = ~take_first[b];
    assign bank_desc[b] = selected[b][SLOT_W-1 -: DESC_W];
    assign bank_local[b] = selected[b][NODE_W];
    assign bank_dest[b] = selected[b][NODE_W-1:0];
    assign bank_set[b] = selected_hash[b][9:2];
    assign bank_sig[b] = selected_hash[b][33:10];
  end

  // return credits towards the edges, and register the banks' status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      slots_low <= '0;
      traffic_enable <= 1'b0;
    end else begin
      credit <= go;
      slots_low <= bank_slots_low;
      traffic_enable <= (&bank_init_done) & tables_clear;
    end
  end

endmodule
