// Event counters

module fss_ahb_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // events
  input  logic [1:0]  accepted,
  input  logic [1:0]  egress,
  input  logic [3:0]  bank_local,
  input  logic [3:0]  bank_known,
  input  logic [3:0]  bank_held,
  input  logic [3:0]  bank_unresolved,
  input  logic [3:0]  bank_timeout,
  input  logic [3:0]  bank_response,
  input  logic [3:0]  bank_stale,
  input  logic        query_sent,
  input  logic        retry_sent,
  input  logic        tracker_stale,
  input  logic        malformed,
  input  logic        install,
  input  logic [1:0]  bubble,

  // register access
  input  logic        access,
  input  logic        clear,
  input  logic [3:0]  index,
  output logic [31:0] value
);

  // Events collect in a small count per counter, and one shared adder
  // folds one of them into its 32-bit total each cycle. A read folds the
  // counter that it reads, so the value it returns is up to date.
  logic [15:0][2:0]  increment;
  logic [15:0][2:0]  increment_q;
  logic [15:0][7:0]  pending;
  logic [15:0][31:0] total;
  logic [3:0]        rotation;
  logic [3:0]        fold_index;
  logic [15:0]       fold;
  logic [15:0]       total_clk;
  logic [31:0]       fold_sum;

  // Add up each cycle's events.
  function automatic logic [2:0] ones(input logic [4:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]) + 3'(bits[4]);
  endfunction

  always_comb begin
    increment[0] = 3'(accepted[0]);
    increment[1] = 3'(accepted[1]);
    increment[2] = 3'(egress[0]);
    increment[3] = 3'(egress[1]);
    increment[4] = ones({1'b0, bank_local});
    increment[5] = ones({1'b0, bank_known});
    increment[6] = ones({1'b0, bank_held});
    increment[7] = ones({1'b0, bank_unresolved});
    increment[8] = 3'(query_sent);
    increment[9] = 3'(retry_sent);
    increment[10] = ones({1'b0, bank_timeout});
    increment[11] = ones({1'b0, bank_response});
    increment[12] = ones({tracker_stale, bank_stale});
    increment[13] = 3'(malformed);
    increment[14] = 3'(install);
    increment[15] = ones({3'b000, bubble});
  end

  // choose the counter to fold
  assign fold_index = access ? index : rotation;
  assign fold_sum = total[fold_index] + 32'(pending[fold_index]);
  assign value = fold_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      fold[i] = (fold_index == 4'(i));
    end
  end

  // small counts and rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      pending <= '0;
      rotation <= '0;
    end else begin
      increment_q <= increment;
      rotation <= rotation + 4'd1;
      for (int i = 0; i < 16; i++) begin
        if (fold[i] && access && clear) begin
          pending[i] <= '0;
        end else if (fold[i]) begin
          pending[i] <= 8'(increment_q[i]);
        end else begin
          pending[i] <= pending[i] + 8'(increment_q[i]);
        end
      end
    end
  end

  // 32-bit totals, each written only when it is folded
  for (genvar i = 0; i < 16; i++) begin : g_total
    logic [31:0] count;

    fss_clock_gate u_gate (
      .clk        (clk),
      .enable     (fold[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (total_clk[i])
    );

    always_ff @(posedge total_clk[i]) begin
      if (!rst_n || (access && clear)) begin
        count <= '0;
      end else begin
        count <= fold_sum;
      end
    end

    assign total[i] = count;
  end

endmodule
