// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `CHAINS;

  logic clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  int length [Chains];
  bit inverted [Chains];
  bit [31:0] sent [Chains];
  bit [31:0] expected [Chains];
  int checked [Chains];
  int lost [Chains];

  scan_shift_dut dut (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift at 100 MHz, as the tester does
  always #5 clock = ~clock;

  // Step a 32-bit Galois LFSR, whose low bit is the pattern
  function automatic bit [31:0] step(bit [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    string table_path;
    int table_file;
    int checked_bits;
    int chain;
    int chain_length;
    int chain_inverted;
    int longest;
    int failed;

    // Read each chain's length and inversion
    if (!$value$plusargs("chains=%s", table_path) || !$value$plusargs("checked_bits=%d", checked_bits)) begin
      $display("scan-shift: the bench needs +chains=FILE and +checked_bits=N");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("scan-shift: cannot open %s", table_path);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int k = 0; k < Chains; k++) begin
      length[k] = -1;
    end
    while ($fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain >= 0 && chain < Chains) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted[0];
      end
    end
    $fclose(table_file);
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (length[k] < 1) begin
        $display("scan-shift: chain %0d has no length in %s", k, table_path);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
      sent[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      expected[k] = sent[k];
      checked[k] = 0;
      lost[k] = 0;
    end

    // Drive a new bit after each falling edge, and compare the bit that left each chain
    for (int cycle = 0; cycle < longest + checked_bits; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < Chains; k++) begin
        if (cycle >= length[k]) begin
          if (scan_out[k] !== (expected[k][0] ^ inverted[k])) begin
            lost[k]++;
            if (lost[k] <= 3) begin
              $display("scan-shift: chain %0d lost bit %0d at cycle %0d: scan_out is %b, %b expected",
                       k, cycle - length[k], cycle, scan_out[k], expected[k][0] ^ inverted[k]);
            end
          end
          checked[k]++;
          expected[k] = step(expected[k]);
        end
        scan_in[k] = sent[k][0];
        sent[k] = step(sent[k]);
      end
    end

    // Report each chain
    failed = 0;
    for (int k = 0; k < Chains; k++) begin
      $display("scan-shift: chain %0d: %0d bits checked, %0d lost", k, checked[k], lost[k]);
      if (lost[k] != 0 || checked[k] < checked_bits) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
