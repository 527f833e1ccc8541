// Flow state synchronizer top level

module fss_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // parser streams
  input  logic         prs0_valid,
  input  logic         prs1_valid,
  input  logic [191:0] prs0_desc,
  input  logic [191:0] prs1_desc,
  output logic         prs0_ready,
  output logic         prs1_ready,

  // egress streams
  output logic         egr0_valid,
  output logic         egr1_valid,
  output logic [199:0] egr0_data,
  output logic [199:0] egr1_data,

  // installs
  input  logic         ins_valid,
  input  logic [127:0] ins_data,
  output logic         ins_ready,

  // cluster link
  output logic         link_tx_valid,
  output logic [127:0] link_tx_data,
  input  logic         link_tx_ready,
  input  logic         link_rx_valid,
  input  logic [127:0] link_rx_data,
  output logic         link_rx_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  import fss_pkg::*;

  // core reset
  logic                     core_rst_n;

  // ingress
  logic [1:0]               prs_valid;
  logic [1:0][DESC_W-1:0]   prs_desc;
  logic [1:0]               prs_ready;
  logic [1:0]               accepted;
  logic [1:0]               credit;
  logic [1:0]               bubble_request;
  logic                     traffic_enable;
  logic [NODE_W-1:0]        node_id;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]         table_read_copy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]               arrive_valid;
  logic [1:0][DESC_W-1:0]   arrive_desc;
  logic [1:0]               arrive_local;
  logic [1:0][NODE_W-1:0]   arrive_dest;
  logic [1:0][1:0]          arrive_bank;

  // owner-table maintenance
  logic                     table_request;
  logic                     table_write;
  logic [7:0]               table_word;
  logic [31:0]              table_data;
  logic                     table_busy;
  logic                     table_done;
  logic [31:0]              table_read_data;
  logic                     tables_clear;
  logic                     table_hold;
  logic                     table_enable;
  logic                     table_ram_write;
  logic [6:0]               table_address;
  logic [63:0]              table_write_data;

  // bank inputs
  logic [3:0]               in_valid;
  logic [3:0][DESC_W-1:0]   in_desc;
  logic [3:0]               in_stream;
  logic [3:0]               in_local;
  logic [3:0][NODE_W-1:0]   in_dest;
  logic [3:0][SET_W-1:0]    in_set;
  logic [3:0][SIG_W-1:0]    in_sig;
  logic [3:0]               in_busy;

  // bank outputs
  logic [3:0]               out_valid;
  logic [3:0][EGR_W-1:0]    out_data;
  logic [3:0]               out_stream;
  logic [3:0]               out_release;
  logic [3:0]               rel_credit;
  logic [1:0]               egress_valid;
  logic [1:0][EGR_W-1:0]    egress_data;

  // bank installs
  logic [3:0]               bank_ins_valid;
  logic [3:0]               bank_ins_ready;
  logic [KEY_W-1:0]         bank_ins_key;
  logic [SET_W-1:0]         bank_ins_set;
  logic [SIG_W-1:0]         bank_ins_sig;
  logic [NODE_W-1:0]        bank_ins_owner;
  logic [STATE_W-1:0]       bank_ins_state;
  logic                     install_accepted;

  // tracker
  logic [3:0]               trk_valid;
  logic [3:0]               trk_ready;
  logic                     trk_kind;
  logic [3:0]               trk_entry;
  logic [GEN_W-1:0]         trk_gen;
  logic [NODE_W-1:0]        trk_owner;
  logic [STATE_W-1:0]       trk_state;
  logic [3:0]               qry_valid;
  logic [3:0]               qry_ready;
  logic [3:0][3:0]          qry_entry;
  logic [3:0][GEN_W-1:0]    qry_gen;
  logic [3:0][KEY_W-1:0]    qry_key;
  logic [3:0][NODE_W-1:0]   qry_dest;
  logic [3:0]               cancel_valid;
  logic [3:0][3:0]          cancel_entry;
  logic [3:0][GEN_W-1:0]    cancel_gen;
  logic                     query_sent;
  logic                     retry_sent;
  logic                     tracker_stale;
  logic                     malformed;

  // configuration
  logic [15:0]              tick_cycles;
  logic [3:0]               ticks;
  logic [2:0]               retries;
  logic [19:0]              age_interval;
  logic [7:0]               release_wait;

  // bank status and events
  logic [3:0]               bank_slots_low;
  logic [3:0]               bank_init_done;
  logic [3:0]               evt_local;
  logic [3:0]               evt_known;
  logic [3:0]               evt_held;
  logic [3:0]               evt_unresolved;
  logic [3:0]               evt_timeout;
  logic [3:0]               evt_response;
  logic [3:0]               evt_stale;

  // synchronize the core reset in its own domain
  fss_sync u_core_reset_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(core_rst_n)
  );

  // parser streams
  assign prs_valid = {prs1_valid, prs0_valid};
  assign prs_desc = {prs1_desc, prs0_desc};
  assign prs0_ready = prs_ready[0];
  assign prs1_ready = prs_ready[1];

  for (genvar s = 0; s < 2; s++) begin : g_ingress
    fss_ingress u_ingress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .prs_valid       (prs_valid[s]),
      .prs_desc        (prs_desc[s]),
      .prs_ready       (prs_ready[s]),
      .traffic_enable  (traffic_enable),
      .bubble_request  (bubble_request[s]),
      .table_hold      (table_hold),
      .credit          (credit[s]),
      .accepted        (accepted[s]),
      .node_id         (node_id),
      .table_enable    (table_enable),
      .table_write     (table_ram_write),
      .table_address   (table_address),
      .table_write_data(table_write_data),
      .table_read_data (table_read_copy[s]),
      .hub_valid       (arrive_valid[s]),
      .hub_desc        (arrive_desc[s]),
      .hub_local       (arrive_local[s]),
      .hub_dest        (arrive_dest[s]),
      .hub_bank        (arrive_bank[s])
    );
  end

  // owner-table clear and access; reads come from the stream 0 copy
  fss_ingress_table u_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (table_request),
    .request_write   (table_write),
    .request_word    (table_word),
    .request_data    (table_data),
    .busy            (table_busy),
    .done            (table_done),
    .read_data       (table_read_data),
    .tables_clear    (tables_clear),
    .hold            (table_hold),
    .table_enable    (table_enable),
    .table_write     (table_ram_write),
    .table_address   (table_address),
    .table_write_data(table_write_data),
    .table_read_data (table_read_copy[0])
  );

  fss_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .arrive_valid  (arrive_valid),
    .arrive_desc   (arrive_desc),
    .arrive_local  (arrive_local),
    .arrive_dest   (arrive_dest),
    .arrive_bank   (arrive_bank),
    .credit        (credit),
    .bank_busy     (in_busy),
    .bank_valid    (in_valid),
    .bank_desc     (in_desc),
    .bank_stream   (in_stream),
    .bank_local    (in_local),
    .bank_dest     (in_dest),
    .bank_set      (in_set),
    .bank_sig      (in_sig),
    .bank_slots_low(bank_slots_low),
    .bank_init_done(bank_init_done),
    .tables_clear  (tables_clear),
    .traffic_enable(traffic_enable)
  );

  // directory banks
  fss_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .in_valid      (in_valid[0]),
    .in_desc       (in_desc[0]),
    .in_stream     (in_stream[0]),
    .in_local      (in_local[0]),
    .in_dest       (in_dest[0]),
    .in_set        (in_set[0]),
    .in_sig        (in_sig[0]),
    .in_busy       (in_busy[0]),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[0]),
    .out_stream    (out_stream[0]),
    .out_release   (out_release[0]),
    .rel_credit    (rel_credit[0]),
    .ins_valid     (bank_ins_valid[0]),
    .ins_ready     (bank_ins_ready[0]),
    .ins_key       (bank_ins_key),
    .ins_set       (bank_ins_set),
    .ins_sig       (bank_ins_sig),
    .ins_owner     (bank_ins_owner),
    .ins_state     (bank_ins_state),
    .trk_valid     (trk_valid[0]),
    .trk_ready     (trk_ready[0]),
    .trk_kind      (trk_kind),
    .trk_entry     (trk_entry),
    .trk_gen       (trk_gen),
    .trk_owner     (trk_owner),
    .trk_state     (trk_state),
    .qry_valid     (qry_valid[0]),
    .qry_ready     (qry_ready[0]),
    .qry_entry     (qry_entry[0]),
    .qry_gen       (qry_gen[0]),
    .qry_key       (qry_key[0]),
    .qry_dest      (qry_dest[0]),
    .cancel_valid  (cancel_valid[0]),
    .cancel_entry  (cancel_entry[0]),
    .cancel_gen    (cancel_gen[0]),
    .age_interval  (age_interval),
    .slots_low     (bank_slots_low[0]),
    .init_done     (bank_init_done[0]),
    .evt_local     (evt_local[0]),
    .evt_known     (evt_known[0]),
    .evt_held      (evt_held[0]),
    .evt_unresolved(evt_unresolved[0]),
    .evt_timeout   (evt_timeout[0]),
    .evt_response  (evt_response[0]),
    .evt_stale     (evt_stale[0])
  );

  fss_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .in_valid      (in_valid[1]),
    .in_desc       (in_desc[1]),
    .in_stream     (in_stream[1]),
    .in_local      (in_local[1]),
    .in_dest       (in_dest[1]),
    .in_set        (in_set[1]),
    .in_sig        (in_sig[1]),
    .in_busy       (in_busy[1]),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[1]),
    .out_stream    (out_stream[1]),
    .out_release   (out_release[1]),
    .rel_credit    (rel_credit[1]),
    .ins_valid     (bank_ins_valid[1]),
    .ins_ready     (bank_ins_ready[1]),
    .ins_key       (bank_ins_key),
    .ins_set       (bank_ins_set),
    .ins_sig       (bank_ins_sig),
    .ins_owner     (bank_ins_owner),
    .ins_state     (bank_ins_state),
    .trk_valid     (trk_valid[1]),
    .trk_ready     (trk_ready[1]),
    .trk_kind      (trk_kind),
    .trk_entry     (trk_entry),
    .trk_gen       (trk_gen),
    .trk_owner     (trk_owner),
    .trk_state     (trk_state),
    .qry_valid     (qry_valid[1]),
    .qry_ready     (qry_ready[1]),
    .qry_entry     (qry_entry[1]),
    .qry_gen       (qry_gen[1]),
    .qry_key       (qry_key[1]),
    .qry_dest      (qry_dest[1]),
    .cancel_valid  (cancel_valid[1]),
    .cancel_entry  (cancel_entry[1]),
    .cancel_gen    (cancel_gen[1]),
    .age_interval  (age_interval),
    .slots_low     (bank_slots_low[1]),
    .init_done     (bank_init_done[1]),
    .evt_local     (evt_local[1]),
    .evt_known     (evt_known[1]),
    .evt_held      (evt_held[1]),
    .evt_unresolved(evt_unresolved[1]),
    .evt_timeout   (evt_timeout[1]),
    .evt_response  (evt_response[1]),
    .evt_stale     (evt_stale[1])
  );

  fss_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_valid      (in_valid[2]),
    .in_desc       (in_desc[2]),
    .in_stream     (in_stream[2]),
    .in_local      (in_local[2]),
    .in_dest       (in_dest[2]),
    .in_set        (in_set[2]),
    .in_sig        (in_sig[2]),
    .in_busy       (in_busy[2]),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[2]),
    .out_stream    (out_stream[2]),
    .out_release   (out_release[2]),
    .rel_credit    (rel_credit[2]),
    .ins_valid     (bank_ins_valid[2]),
    .ins_ready     (bank_ins_ready[2]),
    .ins_key       (bank_ins_key),
    .ins_set       (bank_ins_set),
    .ins_sig       (bank_ins_sig),
    .ins_owner     (bank_ins_owner),
    .ins_state     (bank_ins_state),
    .trk_valid     (trk_valid[2]),
    .trk_ready     (trk_ready[2]),
    .trk_kind      (trk_kind),
    .trk_entry     (trk_entry),
    .trk_gen       (trk_gen),
    .trk_owner     (trk_owner),
    .trk_state     (trk_state),
    .qry_valid     (qry_valid[2]),
    .qry_ready     (qry_ready[2]),
    .qry_entry     (qry_entry[2]),
    .qry_gen       (qry_gen[2]),
    .qry_key       (qry_key[2]),
    .qry_dest      (qry_dest[2]),
    .cancel_valid  (cancel_valid[2]),
    .cancel_entry  (cancel_entry[2]),
    .cancel_gen    (cancel_gen[2]),
    .age_interval  (age_interval),
    .slots_low     (bank_slots_low[2]),
    .init_done     (bank_init_done[2]),
    .evt_local     (evt_local[2]),
    .evt_known     (evt_known[2]),
    .evt_held      (evt_held[2]),
    .evt_unresolved(evt_unresolved[2]),
    .evt_timeout   (evt_timeout[2]),
    .evt_response  (evt_response[2]),
    .evt_stale     (evt_stale[2])
  );

  fss_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .in_valid      (in_valid[3]),
    .in_desc       (in_desc[3]),
    .in_stream     (in_stream[3]),
    .in_local      (in_local[3]),
    .in_dest       (in_dest[3]),
    .in_set        (in_set[3]),
    .in_sig        (in_sig[3]),
    .in_busy       (in_busy[3]),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[3]),
    .out_stream    (out_stream[3]),
    .out_release   (out_release[3]),
    .rel_credit    (rel_credit[3]),
    .ins_valid     (bank_ins_valid[3]),
    .ins_ready     (bank_ins_ready[3]),
    .ins_key       (bank_ins_key),
    .ins_set       (bank_ins_set),
    .ins_sig       (bank_ins_sig),
    .ins_owner     (bank_ins_owner),
    .ins_state     (bank_ins_state),
    .trk_valid     (trk_valid[3]),
    .trk_ready     (trk_ready[3]),
    .trk_kind      (trk_kind),
    .trk_entry     (trk_entry),
    .trk_gen       (trk_gen),
    .trk_owner     (trk_owner),
    .trk_state     (trk_state),
    .qry_valid     (qry_valid[3]),
    .qry_ready     (qry_ready[3]),
    .qry_entry     (qry_entry[3]),
    .qry_gen       (qry_gen[3]),
    .qry_key       (qry_key[3]),
    .qry_dest      (qry_dest[3]),
    .cancel_valid  (cancel_valid[3]),
    .cancel_entry  (cancel_entry[3]),
    .cancel_gen    (cancel_gen[3]),
    .age_interval  (age_interval),
    .slots_low     (bank_slots_low[3]),
    .init_done     (bank_init_done[3]),
    .evt_local     (evt_local[3]),
    .evt_known     (evt_known[3]),
    .evt_held      (evt_held[3]),
    .evt_unresolved(evt_unresolved[3]),
    .evt_timeout   (evt_timeout[3]),
    .evt_response  (evt_response[3]),
    .evt_stale     (evt_stale[3])
  );

  // the top's own chains are stitched by the scan stage
  assign scan_out[19:16] = 4'b0000;

  fss_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_stream    (out_stream),
    .out_release   (out_release),
    .rel_credit    (rel_credit),
    .release_wait  (release_wait),
    .bubble_request(bubble_request),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data)
  );

  assign egr0_valid = egress_valid[0];
  assign egr1_valid = egress_valid[1];
  assign egr0_data = egress_data[0];
  assign egr1_data = egress_data[1];

  fss_install u_install (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ins_valid     (ins_valid),
    .ins_data      (ins_data),
    .ins_ready     (ins_ready),
    .traffic_enable(traffic_enable),
    .accepted      (install_accepted),
    .bank_valid    (bank_ins_valid),
    .bank_ready    (bank_ins_ready),
    .bank_key      (bank_ins_key),
    .bank_set      (bank_ins_set),
    .bank_sig      (bank_ins_sig),
    .bank_owner    (bank_ins_owner),
    .bank_state    (bank_ins_state)
  );

  fss_tracker u_tracker (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .link_tx_valid(link_tx_valid),
    .link_tx_data (link_tx_data),
    .link_tx_ready(link_tx_ready),
    .link_rx_valid(link_rx_valid),
    .link_rx_data (link_rx_data),
    .link_rx_ready(link_rx_ready),
    .qry_valid    (qry_valid),
    .qry_ready    (qry_ready),
    .qry_entry    (qry_entry),
    .qry_gen      (qry_gen),
    .qry_key      (qry_key),
    .qry_dest     (qry_dest),
    .cancel_valid (cancel_valid),
    .cancel_entry (cancel_entry),
    .cancel_gen   (cancel_gen),
    .trk_valid    (trk_valid),
    .trk_ready    (trk_ready),
    .trk_kind     (trk_kind),
    .trk_entry    (trk_entry),
    .trk_gen      (trk_gen),
    .trk_owner    (trk_owner),
    .trk_state    (trk_state),
    .node_id      (node_id),
    .tick_cycles  (tick_cycles),
    .ticks        (ticks),
    .retries      (retries),
    .query_sent   (query_sent),
    .retry_sent   (retry_sent),
    .stale        (tracker_stale),
    .malformed    (malformed)
  );

  fss_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .node_id        (node_id),
    .tick_cycles    (tick_cycles),
    .ticks          (ticks),
    .retries        (retries),
    .age_interval   (age_interval),
    .release_wait   (release_wait),
    .traffic_enable (traffic_enable),
    .accepted       (accepted),
    .egress         (egress_valid),
    .bank_local     (evt_local),
    .bank_known     (evt_known),
    .bank_held      (evt_held),
    .bank_unresolved(evt_unresolved),
    .bank_timeout   (evt_timeout),
    .bank_response  (evt_response),
    .bank_stale     (evt_stale),
    .query_sent     (query_sent),
    .retry_sent     (retry_sent),
    .tracker_stale  (tracker_stale),
    .malformed      (malformed),
    .install        (install_accepted),
    .bubble         (bubble_request),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_word     (table_word),
    .table_data     (table_data),
    .table_busy     (table_busy),
    .table_done     (table_done),
    .table_read_data(table_read_data)
  );

endmodule
