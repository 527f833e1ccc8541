// Register block, clk side of the bridge

module fss_ahb_regs (
  input  logic                         clk,
  input  logic                         rst_n,

  // bridge; address and data are held by the hclk side while the request is up
  input  logic                         request,
  input  logic [11:2]                  address,
  input  logic                         write,
  input  logic [31:0]                  write_data,
  output logic                         acknowledge,
  output logic [31:0]                  read_data,

  // configuration and status
  output logic [fss_pkg::NODE_W-1:0]   node_id,
  output logic [15:0]                  tick_cycles,
  output logic [3:0]                   ticks,
  output logic [2:0]                   retries,
  output logic [19:0]                  age_interval,
  output logic [7:0]                   release_wait,
  input  logic                         traffic_enable,

  // counters
  output logic                         counter_access,
  output logic                         counter_clear,
  output logic [3:0]                   counter_index,
  input  logic [31:0]                  counter_value,

  // owner tables
  output logic                         table_request,
  output logic                         table_write,
  output logic [7:0]                   table_word,
  output logic [31:0]                  table_data,
  input  logic                         table_busy,
  input  logic                         table_done,
  input  logic [31:0]                  table_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4653_5301;

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    TABLE,
    DRAIN,
    ACK
  } state_t;

  state_t      state;
  logic        is_counter;
  logic        is_table;
  logic [31:0] register_value;

  assign is_counter = (address[11:6] == 6'b000001);
  assign is_table = (address[11:10] == 2'b01);

  // a counter is read or cleared in the cycle that serves the request
  assign counter_access = (state == IDLE) && request && is_counter;
  assign counter_clear = write;
  assign counter_index = address[5:2];

  // read multiplexer
  always_comb begin
    register_value = '0;
    if (is_counter) begin
      register_value = counter_value;
    end else begin
      case (address)
        10'h000: register_value = BLOCK_ID;
        10'h001: register_value = {28'd0, node_id};
        10'h002: register_value = {9'd0, retries, ticks, tick_cycles};
        10'h003: register_value = {12'd0, age_interval};
        10'h004: register_value = {24'd0, release_wait};
        10'h005: register_value = {31'd0, traffic_enable};
        default: register_value = '0;
      endcase
    end
  end

  // Serve each request once. After a core reset the block waits for the
  // request to fall, so a request raised before the reset is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ARM;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      node_id <= '0;
      tick_cycles <= 16'h0100;
      ticks <= 4'h4;
      retries <= 3'h2;
      age_interval <= '0;
      release_wait <= 8'd16;
    end else begin
      case (state)
        ARM: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request && is_table) begin
            state <= TABLE;
            table_request <= 1'b1;
          end else if (request) begin
            state <= ACK;
            acknowledge <= 1'b1;
            if (write && address == 10'h001) begin
              node_id <= write_data[3:0];
            end
            if (write && address == 10'h002) begin
              tick_cycles <= write_data[15:0];
              ticks <= write_data[19:16];
              retries <= write_data[22:20];
            end
            if (write && address == 10'h003) begin
              age_interval <= write_data[19:0];
            end
            if (write && address == 10'h004) begin
              release_wait <= write_data[7:0];
            end
          end
        end
        TABLE: begin
          if (table_done && request) begin
            state <= ACK;
            table_request <= 1'b0;
            acknowledge <= 1'b1;
          end else if (table_done) begin
            state <= IDLE;
            table_request <= 1'b0;
          end else if (!request) begin
            state <= DRAIN;
            table_request <= 1'b0;
          end
        end
        DRAIN: begin
          if (!table_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // hold the read data and the table arguments for the hclk side
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !is_table) begin
      read_data <= write ? 32'd0 : register_value;
    end
    if (state == TABLE && table_done) begin
      read_data <= write ? 32'd0 : table_read_data;
    end
    if (state == IDLE && request) begin
      table_write <= write;
      table_word <= address[9:2];
      table_data <= write_data;
    end
  end

endmodule
