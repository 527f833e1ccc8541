// Directory fill-way choice

module fss_bank_fill_way (
  input  logic [15:0] ages,
  input  logic        match_valid,
  input  logic [1:0]  match_way,
  output logic [1:0]  way
);

  logic [3:0] age0;
  logic [3:0] age1;
  logic [3:0] age2;
  logic [3:0] age3;
  logic [3:0] free;
  logic [1:0] free_way;
  logic       pick1;
  logic       pick3;
  logic [3:0] low_age;
  logic [3:0] high_age;
  logic [1:0] oldest_way;

  assign age0 = ages[3:0];
  assign age1 = ages[7:4];
  assign age2 = ages[11:8];
  assign age3 = ages[15:12];

  // find the lowest free way
  assign free[0] = (age0 == 4'd0);
  assign free[1] = (age1 == 4'd0);
  assign free[2] = (age2 == 4'd0);
  assign free[3] = (age3 == 4'd0);

  always_comb begin
    if (free[0]) begin
      free_way = 2'd0;
    end else if (free[1]) begin
      free_way = 2'd1;
    end else if (free[2]) begin
      free_way = 2'd2;
    end else begin
      free_way = 2'd3;
    end
  end

  // find the lowest age, lower way on a tie
  assign pick1 = (age1 < age0);
  assign pick3 = (age3 < age2);
  assign low_age = pick1 ? age1 : age0;
  assign high_age = pick3 ? age3 : age2;
  assign oldest_way = (high_age < low_age) ? {1'b1, pick3} : {1'b0, pick1};

  // an entry that already holds the signature is overwritten
  always_comb begin
    if (match_valid) begin
      way = match_way;
    end else if (|free) begin
      way = free_way;
    end else begin
      way = oldest_way;
    end
  end

endmodule
