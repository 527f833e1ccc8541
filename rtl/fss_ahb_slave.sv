// AHB-Lite slave, hclk side of the bridge

module fss_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // bridge, held while the request is up
  input  logic        core_in_reset,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  output logic        request,
  output logic [11:2] address,
  output logic        write,
  output logic [31:0] write_data
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   sample;
  logic   wrong;
  logic   address_clk;
  logic   data_clk;

  // The address-phase inputs feed the next hreadyout and hresp directly,
  // which AHB-Lite needs to insert the first wait state.
  assign sample = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign wrong = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // capture the address in every idle cycle and the data in the first data cycle
  fss_clock_gate u_address_gate (
    .clk        (hclk),
    .enable     (state == IDLE),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ahb_haddr[11:2];
    write <= ahb_hwrite;
  end

  fss_clock_gate u_data_gate (
    .clk        (hclk),
    .enable     (state == DATA),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= ahb_hwdata;
  end

  // A request rises only once the previous acknowledge has fallen, and is
  // withdrawn with ERROR when the core domain is seen in reset.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (sample && (wrong || core_in_reset)) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (sample) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
          end
        end
        DATA, START: begin
          if (core_in_reset) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge) begin
            state <= WAIT;
            request <= 1'b1;
          end else begin
            state <= START;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // take the read data once the acknowledge is seen; the core holds it until then
  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge && !core_in_reset) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
