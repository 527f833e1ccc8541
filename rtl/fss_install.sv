// Install port and routing to the banks

module fss_install #(
  parameter int DEPTH = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // install port
  input  logic                        ins_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                ins_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        ins_ready,
  input  logic                        traffic_enable,
  output logic                        accepted,

  // bank install ports
  output logic [3:0]                  bank_valid,
  input  logic [3:0]                  bank_ready,
  output logic [fss_pkg::KEY_W-1:0]   bank_key,
  output logic [fss_pkg::SET_W-1:0]   bank_set,
  output logic [fss_pkg::SIG_W-1:0]   bank_sig,
  output logic [fss_pkg::NODE_W-1:0]  bank_owner,
  output logic [fss_pkg::STATE_W-1:0] bank_state
);

  import fss_pkg::*;

  // install message: key, owner, state; bits 127:110 are ignored
  localparam int MESSAGE_W = KEY_W + NODE_W + STATE_W;
  localparam int SLOT_W = MESSAGE_W + 2;

  logic                 port_valid;
  logic [MESSAGE_W-1:0] port_data;
  logic                 credit;
  logic                 head_valid;
  logic [SLOT_W-1:0]    head_data;
  logic [1:0]           head_bank;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HASH_W-1:0]    head_hash;
  logic [HASH_W-1:0]    port_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 pop;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [DEPTH-1:0]     slot_valid;
  logic [DEPTH-1:0]     write_slot;
  logic [DEPTH-1:0]     read_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  // port register at the east edge
  always_ff @(posedge clk) begin
    port_valid <= ins_valid;
    port_data <= ins_data[MESSAGE_W-1:0];
  end

  fss_port_ready #(
    .DEPTH(DEPTH)
  ) u_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_valid(port_valid),
    .credit    (credit),
    .allow     (traffic_enable),
    .ready     (ins_ready),
    .accepted  (accepted)
  );

  // Queue the raw message with its bank, and hash it again at the head,
  // so the crossing carries only the message.
  assign port_hash = flow_hash(port_data[KEY_W-1:0]);

  fss_queue #(
    .WIDTH(SLOT_W),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accepted),
    .push_data ({port_data, port_hash[1:0]}),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data),
    .slot_valid(slot_valid),
    .write_slot(write_slot),
    .read_slot (read_slot)
  );

  // offer the head to its bank
  assign head_bank = head_data[1:0];
  assign head_hash = flow_hash(bank_key);
  assign pop = head_valid & bank_ready[head_bank];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = head_valid & (head_bank == 2'(b));
    end
  end

  assign bank_key = head_data[2 +: KEY_W];
  assign bank_owner = head_data[2 + KEY_W +: NODE_W];
  assign bank_state = head_data[2 + KEY_W + NODE_W +: STATE_W];
  assign bank_set = head_hash[9:2];
  assign bank_sig = head_hash[33:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

endmodule
