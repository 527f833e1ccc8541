// Directory ways, write register, initialization and ageing

module fss_directory (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // lookup read in cycle 5, forwarded data in cycle 6
  input  logic               read_valid,
  input  logic [7:0]         read_set,
  output logic [3:0][33:0]   way_data,
  output logic [3:0][33:0]   ram_data,
  output logic [3:0]         forward_ways,

  // write from the update scheduler, one way
  input  logic               write_a_valid,
  input  logic [7:0]         write_a_set,
  input  logic [3:0]         write_a_ways,
  input  logic [33:0]        write_a_word,

  // write from the pipeline after an install or ageing read
  input  logic               write_b_valid,
  input  logic [7:0]         write_b_set,
  input  logic [3:0]         write_b_ways,
  input  logic [3:0][33:0]   write_b_words,
  input  logic               write_b_age,

  // write in progress, for the pending-entry records
  output logic               dw_valid,
  output logic [7:0]         dw_set,
  output logic [3:0]         dw_ways,
  output logic [3:0][33:0]   dw_words,
  output logic               dw_age,

  // ageing and initialization
  input  logic [19:0]        age_interval,
  output logic               age_request,
  output logic [7:0]         age_set,
  input  logic               age_taken,
  output logic               init_active,
  output logic               init_done
);

  logic [7:0]         init_set;
  logic [19:0]        interval_q;
  logic [19:0]        age_count;
  logic               age_due;
  logic               forward_q;
  logic               forward_a;
  logic               forward_b;
  logic               dw_load;
  logic               dw_clk;
  logic [3:0][33:0]   dw_words_next;
  logic [3:0]         ram_enable;
  logic [3:0]         ram_write;
  logic [7:0]         ram_address;

  // register the ageing interval at the pin
  always_ff @(posedge clk) begin
    interval_q <= age_interval;
  end

  // clear every set after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_set <= init_set + 8'd1;
      end
      if (init_active && init_set == 8'hff) begin
        init_active <= 1'b0;
      end
      init_done <= !init_active;
    end
  end

  // time the ageing steps
  assign age_due = (interval_q != 20'd0) && (age_count >= interval_q - 20'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= 20'd0;
      age_request <= 1'b0;
      age_set <= 8'd0;
    end else begin
      if (interval_q == 20'd0 || init_active) begin
        age_count <= 20'd0;
      end else if (age_due) begin
        age_count <= 20'd0;
      end else begin
        age_count <= age_count + 20'd1;
      end
      if (age_taken) begin
        age_set <= age_set + 8'd1;
      end
      if (interval_q == 20'd0) begin
        age_request <= 1'b0;
      end else if (age_due && !init_active) begin
        age_request <= 1'b1;
      end else if (age_taken) begin
        age_request <= 1'b0;
      end
    end
  end

  // write register, loaded one cycle ahead of the write
  assign dw_load = write_a_valid || write_b_valid;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      dw_words_next[way] = write_a_valid ? write_a_word : write_b_words[way];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dw_valid <= 1'b0;
    end else begin
      dw_valid <= dw_load;
    end
  end

  fss_clock_gate u_dw_gate (
    .clk        (clk),
    .enable     (dw_load),
    .test_enable(scan_en),
    .gated_clk  (dw_clk)
  );

  always_ff @(posedge dw_clk) begin
    dw_set <= write_a_valid ? write_a_set : write_b_set;
    dw_ways <= write_a_valid ? write_a_ways : write_b_ways;
    dw_words <= dw_words_next;
    dw_age <= !write_a_valid && write_b_age;
  end

  // note a write that lands while this read is in cycle 6
  assign forward_a = write_a_valid && (write_a_set == read_set);
  assign forward_b = write_b_valid && (write_b_set == read_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= read_valid && (forward_a || forward_b);
    end
  end

  // drive the four ways
  assign ram_address = init_active ? init_set : (dw_valid ? dw_set : read_set);

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      ram_write[way] = init_active || (dw_valid && dw_ways[way]);
      ram_enable[way] = ram_write[way] || read_valid;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    fss_ram_256x34 u_ram (
      .clk       (clk),
      .enable    (ram_enable[way]),
      .write     (ram_write[way]),
      .address   (ram_address),
      .write_data(init_active ? 34'd0 : dw_words[way]),
      .read_data (ram_data[way])
    );

    // forward the write that lands in cycle 6
    assign forward_ways[way] = forward_q && dw_valid && dw_ways[way];
    assign way_data[way] = forward_ways[way] ? dw_words[way] : ram_data[way];
  end

endmodule
