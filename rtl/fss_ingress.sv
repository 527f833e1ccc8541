// Parser stream ingress

module fss_ingress #(
  parameter int DEPTH = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // parser port
  input  logic                        prs_valid,
  input  logic [fss_pkg::DESC_W-1:0]  prs_desc,
  output logic                        prs_ready,

  // ready controls
  input  logic                        traffic_enable,
  input  logic                        bubble_request,
  input  logic                        table_hold,
  input  logic                        credit,
  output logic                        accepted,

  // configuration
  input  logic [fss_pkg::NODE_W-1:0]  node_id,

  // owner-table maintenance
  input  logic                        table_enable,
  input  logic                        table_write,
  input  logic [6:0]                  table_address,
  input  logic [63:0]                 table_write_data,
  output logic [63:0]                 table_read_data,

  // towards the hub
  output logic                        hub_valid,
  output logic [fss_pkg::DESC_W-1:0]  hub_desc,
  output logic                        hub_local,
  output logic [fss_pkg::NODE_W-1:0]  hub_dest,
  output logic [1:0]                  hub_bank
);

  import fss_pkg::*;

  logic                 port_valid;
  logic [DESC_W-1:0]    port_desc;
  logic                 allow;

  logic                 hash_clk;
  logic                 hash_valid;
  logic [DESC_W-1:0]    hash_desc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HASH_W-1:0]    hash_value;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 ram_enable;
  logic                 ram_write;
  logic [6:0]           ram_address;
  logic [63:0]          ram_read_data;

  logic                 read_clk;
  logic                 read_valid;
  logic [DESC_W-1:0]    read_desc;
  logic [2:0]           read_hash;
  logic [NODE_W-1:0]    node_copy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           owner_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  // port register
  always_ff @(posedge clk) begin
    port_valid <= prs_valid;
    port_desc <= prs_desc;
  end

  assign allow = traffic_enable & ~bubble_request & ~table_hold;

  fss_port_ready #(
    .DEPTH(DEPTH)
  ) u_ready (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_valid(port_valid),
    .credit    (credit),
    .allow     (allow),
    .ready     (prs_ready),
    .accepted  (accepted)
  );

  // hash stage
  fss_clock_gate u_hash_gate (
    .clk        (clk),
    .enable     (accepted),
    .test_enable(scan_en),
    .gated_clk  (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_desc <= port_desc;
    hash_value <= flow_hash(port_desc[KEY_W-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= accepted;
    end
  end

  // owner-table read; maintenance only uses cycles that the lookups leave free
  assign ram_enable = hash_valid | table_enable;
  assign ram_write = ~hash_valid & table_write;
  assign ram_address = hash_valid ? hash_value[9:3] : table_address;

  fss_ram_128x64 u_owner_table (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(table_write_data),
    .read_data (ram_read_data)
  );

  assign table_read_data = ram_read_data;

  // read stage
  fss_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (hash_valid),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_desc <= hash_desc;
    read_hash <= hash_value[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid;
    end
  end

  // keep a local copy of the node identifier next to the compare
  always_ff @(posedge clk) begin
    node_copy <= node_id;
  end

  // owner compare and crossing to the hub
  assign owner_byte = ram_read_data[8*read_hash[2:0] +: 8];

  assign hub_valid = read_valid;
  assign hub_desc = read_desc;
  assign hub_local = ~owner_byte[7] | (owner_byte[3:0] == node_copy);
  assign hub_dest = owner_byte[3:0];
  assign hub_bank = read_hash[1:0];

endmodule
