// Query record state

module fss_tracker_records (
  input  logic                          clk,
  input  logic                          rst_n,

  // timing
  input  logic                          tick,
  input  logic [3:0]                    ticks,
  input  logic [2:0]                    retries,

  // a bank opens a query
  input  logic                          open_write,
  input  logic [5:0]                    open_index,
  input  logic [fss_pkg::GEN_W-1:0]     open_gen,

  // a response or a time-out ends a query
  input  logic                          close,
  input  logic [5:0]                    close_index,

  // an install ended the pending entry
  input  logic [3:0]                    cancel_valid,
  input  logic [3:0][3:0]               cancel_entry,
  input  logic [3:0][fss_pkg::GEN_W-1:0] cancel_gen,

  // sends and retries
  input  logic                          retry,
  input  logic [5:0]                    retry_index,
  input  logic                          issue,
  input  logic [5:0]                    issue_index,
  input  logic                          start,
  input  logic [5:0]                    start_index,

  // record state
  output logic [63:0]                   open,
  output logic [63:0][fss_pkg::GEN_W-1:0] gen,
  output logic [63:0][2:0]              attempt,
  output logic [63:0]                   send_pending,
  output logic [63:0]                   expired,

  // next record waiting for each kind of work, in turn
  output logic                          send_found,
  output logic [5:0]                    send_index,
  output logic                          expire_found,
  output logic [5:0]                    expire_index,
  output logic                          timeout_found,
  output logic [5:0]                    timeout_index
);

  logic [63:0][3:0] count;
  logic [63:0]      cancel_hit;
  logic [6:0]       send_first;
  logic [6:0]       expire_first;
  logic [6:0]       timeout_first;
  logic [5:0]       send_pointer;
  logic [5:0]       expire_pointer;
  logic [5:0]       timeout_pointer;
  logic [63:0]      last;

  // Find the lowest set bit in two levels of eight.
  function automatic logic [6:0] first_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] chosen;
    logic [2:0] offset;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    chosen = bits[8*group +: 8];
    offset = '0;
    for (int k = 7; k >= 0; k--) begin
      if (chosen[k]) begin
        offset = 3'(k);
      end
    end
    first_set = {|group_any, group, offset};
  endfunction

  // match cancels on entry and generation
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      cancel_hit[i] = cancel_valid[i/16] && (cancel_entry[i/16] == 4'(i % 16)) && (cancel_gen[i/16] == gen[i]);
    end
  end

  // update each record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      gen <= '0;
      attempt <= '0;
      send_pending <= '0;
      expired <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (open_write && open_index == 6'(i)) begin
          open[i] <= 1'b1;
          gen[i] <= open_gen;
          attempt[i] <= '0;
          send_pending[i] <= 1'b1;
          expired[i] <= 1'b0;
          count[i] <= '0;
        end else if ((close && close_index == 6'(i)) || cancel_hit[i]) begin
          open[i] <= 1'b0;
          send_pending[i] <= 1'b0;
          expired[i] <= 1'b0;
          count[i] <= '0;
        end else begin
          if (retry && retry_index == 6'(i)) begin
            attempt[i] <= attempt[i] + 3'd1;
            send_pending[i] <= 1'b1;
            expired[i] <= 1'b0;
          end else if (issue && issue_index == 6'(i)) begin
            send_pending[i] <= 1'b0;
          end
          if (start && start_index == 6'(i)) begin
            count[i] <= ticks;
          end else if (tick && count[i] != 4'd0) begin
            count[i] <= count[i] - 4'd1;
            if (count[i] == 4'd1 && open[i]) begin
              expired[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // The first set bit at or above the pointer, else the first set bit.
  function automatic logic [6:0] next_set(input logic [63:0] bits, input logic [5:0] pointer);
    logic [63:0] upper;
    logic [6:0]  from_pointer;
    upper = bits & ~((64'd1 << pointer) - 64'd1);
    from_pointer = first_set(upper);
    next_set = from_pointer[6] ? from_pointer : first_set(bits);
  endfunction

  // Register the next record to send, the next expired one to retry and the
  // next one to end by time-out. Each pick starts after the record it last
  // served, so that every record gets its turn when more work is asked for
  // than can be served. Retries have a pick of their own because a time-out
  // waits for the update slot and a retry does not.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      last[i] = (attempt[i] >= retries);
    end
  end

  assign send_first = next_set(send_pending, send_pointer);
  assign expire_first = next_set(expired & ~last, expire_pointer);
  assign timeout_first = next_set(expired & last, timeout_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pointer <= '0;
      expire_pointer <= '0;
      timeout_pointer <= '0;
    end else begin
      if (issue) begin
        send_pointer <= issue_index + 6'd1;
      end
      if (retry) begin
        expire_pointer <= retry_index + 6'd1;
      end
      if (close && close_index == timeout_index) begin
        timeout_pointer <= timeout_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_found <= 1'b0;
      expire_found <= 1'b0;
      timeout_found <= 1'b0;
    end else begin
      send_found <= send_first[6];
      expire_found <= expire_first[6];
      timeout_found <= timeout_first[6];
    end
    send_index <= send_first[5:0];
    expire_index <= expire_first[5:0];
    timeout_index <= timeout_first[5:0];
  end

endmodule
