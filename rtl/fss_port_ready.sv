// Registered ready with credit count

module fss_port_ready #(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_valid,
  input  logic credit,
  input  logic allow,
  output logic ready,
  output logic accepted
);

  localparam int COUNT_W = $clog2(DEPTH + 2);

  logic               ready_previous;
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_next;

  // count transfers that the consumer has not yet returned
  assign accepted = port_valid & ready_previous;
  assign used_next = used + COUNT_W'(accepted) - COUNT_W'(credit);

  // raise ready only while the next transfer still has a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      used <= used_next;
      ready <= allow && (used_next + COUNT_W'(ready) < COUNT_W'(DEPTH));
      ready_previous <= ready;
    end
  end

endmodule
