// Merge from the four banks onto the two egress streams

module fss_merge (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // bank outputs
  input  logic [3:0]                      out_valid,
  input  logic [3:0][fss_pkg::EGR_W-1:0]  out_data,
  input  logic [3:0]                      out_stream,
  input  logic [3:0]                      out_release,
  output logic [3:0]                      rel_credit,

  // release bubbles
  input  logic [7:0]                      release_wait,
  output logic [1:0]                      bubble_request,

  // egress streams
  output logic [1:0]                      egress_valid,
  output logic [1:0][fss_pkg::EGR_W-1:0]  egress_data
);

  import fss_pkg::*;

  logic [3:0]                buffer_valid;
  logic [3:0]                buffer_stream;
  logic [3:0][EGR_W-1:0]     buffer_data;
  logic [3:0]                buffer_load;
  logic [3:0]                buffer_sent;

  logic [1:0][3:0]           lookup_hit;
  logic [1:0]                lookup_any;
  logic [1:0][3:0]           candidate;
  logic [1:0][1:0]           pointer;
  logic [1:0][3:0]           pick;
  logic [1:0][3:0]           release_send;
  logic [1:0]                release_any;
  logic [1:0][7:0]           wait_count;
  logic [1:0][3:0]           bubbles_due;
  logic [1:0]                bubble_now;

  logic [1:0]                merge_valid_next;
  logic [1:0][EGR_W-1:0]     merge_data_next;
  logic [1:0]                merge_valid;
  logic [1:0][EGR_W-1:0]     merge_data;
  logic [1:0]                merge_clk;

  // Release queues, one per bank, as deep as the bank's credits, so that a
  // bank with room on its stream releases one descriptor per cycle. The
  // credits keep each queue from overfilling.
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [EGR_W:0] head;

    assign buffer_load[b] = out_valid[b] & out_release[b];

    fss_queue #(
      .WIDTH(EGR_W + 1),
      .DEPTH(RELEASE_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (buffer_load[b]),
      .push_data ({out_stream[b], out_data[b]}),
      .pop       (buffer_sent[b]),
      .head_valid(buffer_valid[b]),
      .head_data (head),
      .slot_valid(),
      .write_slot(),
      .read_slot ()
    );

    assign buffer_stream[b] = head[EGR_W];
    assign buffer_data[b] = head[EGR_W-1:0];
  end

  // pick the lookup descriptor, else a waiting release in round-robin order
  for (genvar s = 0; s < 2; s++) begin : g_select
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        lookup_hit[s][b] = out_valid[b] & ~out_release[b] & (out_stream[b] == 1'(s));
        candidate[s][b] = buffer_valid[b] & (buffer_stream[b] == 1'(s));
      end
      pick[s] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (candidate[s][2'(pointer[s] + 2'(k))]) begin
          pick[s] = '0;
          pick[s][2'(pointer[s] + 2'(k))] = 1'b1;
        end
      end
      merge_data_next[s] = '0;
      for (int b = 0; b < 4; b++) begin
        merge_data_next[s] = merge_data_next[s] | ({EGR_W{lookup_hit[s][b]}} & out_data[b]);
        merge_data_next[s] = merge_data_next[s] | ({EGR_W{release_send[s][b]}} & buffer_data[b]);
      end
    end

    assign lookup_any[s] = |lookup_hit[s];
    assign release_send[s] = lookup_any[s] ? 4'b0000 : pick[s];
    assign release_any[s] = |release_send[s];
    assign merge_valid_next[s] = lookup_any[s] | release_any[s];

    // advance the round-robin pointer past the buffer just sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[s] <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (release_send[s][b]) begin
            pointer[s] <= 2'(b + 1);
          end
        end
      end
    end

    // Request a parser bubble every RELEASE_WAIT + 1 cycles while releases
    // wait. A bubble reaches the merge some cycles after its request, so a
    // release sent while requested bubbles are still due may be one of them,
    // and the count goes on across it. A release sent with none due found
    // room on the stream, and the count starts again.
    assign bubble_now[s] = (wait_count[s] >= release_wait) && (|candidate[s]) && !(release_any[s] && bubbles_due[s] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_count[s] <= '0;
        bubbles_due[s] <= '0;
        bubble_request[s] <= 1'b0;
      end else begin
        bubble_request[s] <= bubble_now[s];
        if (!(|candidate[s]) || (release_any[s] && bubbles_due[s] == '0) || bubble_now[s]) begin
          wait_count[s] <= '0;
        end else begin
          wait_count[s] <= wait_count[s] + 8'd1;
        end
        if (!(|candidate[s])) begin
          bubbles_due[s] <= '0;
        end else if (bubble_now[s] && !release_any[s] && bubbles_due[s] != '1) begin
          bubbles_due[s] <= bubbles_due[s] + 4'd1;
        end else if (!bubble_now[s] && release_any[s] && bubbles_due[s] != '0) begin
          bubbles_due[s] <= bubbles_due[s] - 4'd1;
        end
      end
    end
  end

  assign buffer_sent = release_send[0] | release_send[1];

  // return one credit for each descriptor sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_credit <= '0;
    end else begin
      rel_credit <= buffer_sent;
    end
  end

  // merge register in the hub, egress register at the east edge
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [EGR_W-1:0] data;

    fss_clock_gate u_gate (
      .clk        (clk),
      .enable     (merge_valid_next[s]),
      .test_enable(scan_en),
      .gated_clk  (merge_clk[s])
    );

    always_ff @(posedge merge_clk[s]) begin
      data <= merge_data_next[s];
    end

    assign merge_data[s] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      egress_valid <= '0;
    end else begin
      merge_valid <= merge_valid_next;
      egress_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    egress_data <= merge_data;
  end

endmodule
