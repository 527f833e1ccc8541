// Register queue with one-hot pointers

module fss_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] slot_valid,
  output logic [DEPTH-1:0] write_slot,
  output logic [DEPTH-1:0] read_slot
);

  logic [WIDTH-1:0] masked [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] popped;
  logic [DEPTH-1:0] pushed;

  // write each entry through its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] value;

    fss_clock_gate u_gate (
      .clk        (clk),
      .enable     (pushed[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      value <= push_data;
    end

    assign masked[e] = {WIDTH{read_slot[e]}} & value;
  end

  // read the head through the one-hot pointer
  always_comb begin
    head_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | masked[e];
    end
  end

  assign head_valid = |(slot_valid & read_slot);
  assign popped = pop ? read_slot : '0;
  assign pushed = push ? write_slot : '0;

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      slot_valid <= (slot_valid & ~popped) | pushed;
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
    end
  end

endmodule
