// AHB-Lite slave, bridge, registers and counters

module fss_ahb (
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // AHB-Lite
  input  logic                        ahb_hsel,
  input  logic [31:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // configuration and status
  output logic [fss_pkg::NODE_W-1:0]  node_id,
  output logic [15:0]                 tick_cycles,
  output logic [3:0]                  ticks,
  output logic [2:0]                  retries,
  output logic [19:0]                 age_interval,
  output logic [7:0]                  release_wait,
  input  logic                        traffic_enable,

  // events
  input  logic [1:0]                  accepted,
  input  logic [1:0]                  egress,
  input  logic [3:0]                  bank_local,
  input  logic [3:0]                  bank_known,
  input  logic [3:0]                  bank_held,
  input  logic [3:0]                  bank_unresolved,
  input  logic [3:0]                  bank_timeout,
  input  logic [3:0]                  bank_response,
  input  logic [3:0]                  bank_stale,
  input  logic                        query_sent,
  input  logic                        retry_sent,
  input  logic                        tracker_stale,
  input  logic                        malformed,
  input  logic                        install,
  input  logic [1:0]                  bubble,

  // owner tables
  output logic                        table_request,
  output logic                        table_write,
  output logic [7:0]                  table_word,
  output logic [31:0]                 table_data,
  input  logic                        table_busy,
  input  logic                        table_done,
  input  logic [31:0]                 table_read_data
);

  logic              hrst_n;
  logic              core_running;
  logic              request_h;
  logic              request_c;
  logic              acknowledge_c;
  logic              acknowledge_h;
  logic [11:2]       address_h;
  logic              write_h;
  logic [31:0]       write_data_h;
  logic [31:0]       read_data_c;
  logic              counter_access;
  logic              counter_clear;
  logic [3:0]        counter_index;
  logic [31:0]       counter_value;

  // AHB reset, synchronized in its own domain
  fss_sync u_hreset_sync (
    .clk     (hclk),
    .async_in(hresetn),
    .sync_out(hrst_n)
  );

  // core reset status seen from hclk
  fss_sync u_core_status_sync (
    .clk     (hclk),
    .async_in(rst_n),
    .sync_out(core_running)
  );

  fss_ahb_slave u_slave (
    .hclk         (hclk),
    .hrst_n       (hrst_n),
    .scan_en      (scan_en),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .core_in_reset(~core_running),
    .acknowledge  (acknowledge_h),
    .read_data    (read_data_c),
    .request      (request_h),
    .address      (address_h),
    .write        (write_h),
    .write_data   (write_data_h)
  );

  // four-phase handshake
  fss_sync u_request_sync (
    .clk     (clk),
    .async_in(request_h),
    .sync_out(request_c)
  );

  fss_sync u_acknowledge_sync (
    .clk     (hclk),
    .async_in(acknowledge_c),
    .sync_out(acknowledge_h)
  );

  fss_ahb_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request_c),
    .address        (address_h),
    .write          (write_h),
    .write_data     (write_data_h),
    .acknowledge    (acknowledge_c),
    .read_data      (read_data_c),
    .node_id        (node_id),
    .tick_cycles    (tick_cycles),
    .ticks          (ticks),
    .retries        (retries),
    .age_interval   (age_interval),
    .release_wait   (release_wait),
    .traffic_enable (traffic_enable),
    .counter_access (counter_access),
    .counter_clear  (counter_clear),
    .counter_index  (counter_index),
    .counter_value  (counter_value),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_word     (table_word),
    .table_data     (table_data),
    .table_busy     (table_busy),
    .table_done     (table_done),
    .table_read_data(table_read_data)
  );

  fss_ahb_counters u_counters (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accepted       (accepted),
    .egress         (egress),
    .bank_local     (bank_local),
    .bank_known     (bank_known),
    .bank_held      (bank_held),
    .bank_unresolved(bank_unresolved),
    .bank_timeout   (bank_timeout),
    .bank_response  (bank_response),
    .bank_stale     (bank_stale),
    .query_sent     (query_sent),
    .retry_sent     (retry_sent),
    .tracker_stale  (tracker_stale),
    .malformed      (malformed),
    .install        (install),
    .bubble         (bubble),
    .access         (counter_access),
    .clear          (counter_clear),
    .index          (counter_index),
    .value          (counter_value)
  );

endmodule
