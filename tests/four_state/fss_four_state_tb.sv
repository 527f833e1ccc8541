// Four-state reset check

`timescale 1ns/1ps

module fss_four_state_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;
  always #2.0 hclk = ~hclk;

  logic prs0_ready;
  logic prs1_ready;
  logic egr0_valid;
  logic egr1_valid;
  logic ins_ready;
  logic link_tx_valid;
  logic link_rx_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [199:0] egr0_data;
  logic [199:0] egr1_data;
  logic [127:0] link_tx_data;
  logic [31:0] ahb_hrdata;
  logic [19:0] scan_out;

  fss_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .prs0_valid   (1'b0),
    .prs0_desc    (192'd0),
    .prs0_ready   (prs0_ready),
    .prs1_valid   (1'b0),
    .prs1_desc    (192'd0),
    .prs1_ready   (prs1_ready),
    .egr0_valid   (egr0_valid),
    .egr0_data    (egr0_data),
    .egr1_valid   (egr1_valid),
    .egr1_data    (egr1_data),
    .ins_valid    (1'b0),
    .ins_data     (128'd0),
    .ins_ready    (ins_ready),
    .link_tx_valid(link_tx_valid),
    .link_tx_data (link_tx_data),
    .link_tx_ready(1'b1),
    .link_rx_valid(1'b0),
    .link_rx_data (128'd0),
    .link_rx_ready(link_rx_ready),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (32'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0000),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  wire [8:0] controls = {prs0_ready, prs1_ready, egr0_valid, egr1_valid, ins_ready,
                         link_tx_valid, link_rx_ready, ahb_hreadyout, ahb_hresp};

  integer cycle;
  integer unknown;

  // Check one sample of the control outputs.
  task automatic check(input string phase);
    if ((^controls) === 1'bx) begin
      unknown = unknown + 1;
      $display("FOUR-STATE FAIL %s cycle %0d: controls %b (prs0_ready prs1_ready egr0_valid egr1_valid ins_ready link_tx_valid link_rx_ready ahb_hreadyout ahb_hresp)",
               phase, cycle, controls);
    end
  endtask

  initial begin
    unknown = 0;
    $display("four-state: reset held for 40 clk cycles");

    // hold both resets for their minimum lengths and more
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (cycle >= 12) begin
        check("in reset");
      end
    end

    // release and run through the table clear
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("four-state: reset released, checking 400 cycles");
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      check("after reset");
    end

    if (unknown == 0) begin
      $display("four-state: controls %b after reset", controls);
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown samples", unknown);
    end
    $finish;
  end

endmodule
