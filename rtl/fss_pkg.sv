// Flow state synchronizer constants

package fss_pkg;

  // descriptor fields
  localparam int DESC_W = 192;
  localparam int KEY_W = 104;
  localparam int HANDLE_LSB = 104;
  localparam int HANDLE_W = 24;
  localparam int META_LSB = 128;
  localparam int META_W = 64;
  localparam int EGR_W = 200;

  // release credits: the read-to-credit round trip through the merge, in cycles
  localparam int RELEASE_CREDITS = 5;

  // hash fields
  localparam int HASH_W = 34;
  localparam int SET_W = 8;
  localparam int SIG_W = 24;
  localparam int BUCKET_W = 10;

  // cluster
  localparam int NODE_W = 4;
  localparam int STATE_W = 2;
  localparam int GEN_W = 4;
  localparam int ENTRY_W = 4;

  // directory entry {signature, owner, state, age}; age 0 marks a free way
  localparam int DIR_W = 34;
  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_NEW = 4'hf;

  // verdict codes
  localparam logic [1:0] KIND_KNOWN = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [7:0] VERDICT_LOCAL = 8'hc0;
  localparam logic [7:0] VERDICT_TIMEOUT = 8'hc1;
  localparam logic [7:0] VERDICT_UNRESOLVED = 8'hc2;

  // link message types
  localparam logic [1:0] MSG_QUERY = 2'b01;
  localparam logic [1:0] MSG_RESPONSE = 2'b10;

  // update kinds on the bank's tracker port
  localparam logic TRK_RESPONSE = 1'b0;
  localparam logic TRK_TIMEOUT = 1'b1;

  // Build an owner-and-state verdict.
  function automatic logic [7:0] verdict_code(input logic [1:0] kind, input logic [STATE_W-1:0] state,
                                              input logic [NODE_W-1:0] owner);
    verdict_code = {kind, state, owner};
  endfunction

  // Fold the 104-bit key into the 34-bit hash.
  function automatic logic [HASH_W-1:0] flow_hash(input logic [KEY_W-1:0] key);
    logic [HASH_W-1:0] part0;
    logic [HASH_W-1:0] part1;
    logic [HASH_W-1:0] part2;
    logic [HASH_W-1:0] part3;
    part0 = key[33:0];
    part1 = {key[56:34], key[67:57]};
    part2 = {key[78:68], key[101:79]};
    part3 = {32'd0, key[103:102]};
    flow_hash = part0 ^ part1 ^ part2 ^ part3;
  endfunction

endpackage
