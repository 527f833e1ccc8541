// Owner-table clear and register access

module fss_ingress_table (
  input  logic        clk,
  input  logic        rst_n,

  // request from the register block
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_word,
  input  logic [31:0] request_data,
  output logic        busy,
  output logic        done,
  output logic [31:0] read_data,
  output logic        tables_clear,

  // both owner-table copies
  output logic        hold,
  output logic        table_enable,
  output logic        table_write,
  output logic [6:0]  table_address,
  output logic [63:0] table_write_data,
  input  logic [63:0] table_read_data
);

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    ACCESS
  } state_t;

  state_t      state;
  logic [6:0]  clear_address;
  logic [2:0]  step;
  logic        access_write;
  logic [7:0]  access_word;
  logic [31:0] access_data;
  logic [31:0] captured;

  // An access withholds both parser readies for three cycles, so the
  // lookups leave the table free two cycles later: read in step 3,
  // capture in step 4, write back both copies in step 5.
  assign hold = (state == ACCESS) && (step <= 3'd2);
  assign busy = (state == ACCESS);
  assign done = (state == ACCESS) && (step == 3'd5);
  assign tables_clear = (state != CLEAR);
  assign read_data = captured;

  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = access_word[7:1];
    table_write_data = access_word[0] ? {access_data, captured} : {captured, access_data};
    if (state == CLEAR) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = clear_address;
      table_write_data = '0;
    end else if (state == ACCESS && step == 3'd3) begin
      table_enable = 1'b1;
    end else if (state == ACCESS && step == 3'd5 && access_write) begin
      table_enable = 1'b1;
      table_write = 1'b1;
    end
  end

  // sequence the clear and the accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_address <= '0;
      step <= '0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'd127) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          step <= '0;
          if (request) begin
            state <= ACCESS;
          end
        end
        default: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Latch the request. A read captures the addressed half of the word, a
  // write the other half, which it writes back unchanged.
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      access_write <= request_write;
      access_word <= request_word;
      access_data <= request_data;
    end
    if (state == ACCESS && step == 3'd4) begin
      captured <= (access_word[0] ^ access_write) ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

endmodule
