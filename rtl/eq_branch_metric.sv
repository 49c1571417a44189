// Branch metric tables

module eq_branch_metric #(
  parameter  int STATES = 8,
  localparam int SYMBOLS = 8
) (
  input  logic                           clk,
  input  logic                           table_clk,
  input  logic                           capture_first,
  input  logic                           capture_second,
  input  logic                           backward,
  input  logic [191:0]                   correlation,
  input  logic [17:0]                    apriori,
  input  logic [17:0]                    apriori_next,
  input  logic [SYMBOLS*3-1:0]           stored,
  output logic [SYMBOLS*SYMBOLS*11-1:0]  branch,
  output logic [SYMBOLS*SYMBOLS*9-1:0]   survivor,
  output logic [SYMBOLS*8-1:0]           cross_term
);

  // Symbols whose bit i is 1, eight symbols a bit
  localparam logic [23:0] BIT_SET = 24'h3387e1;

  logic [SYMBOLS*8-1:0]           cross01;
  logic [SYMBOLS*8-1:0]           cross12;
  wire  signed [9:0]              apriori_term [SYMBOLS];
  logic signed [9:0]              target_term [SYMBOLS];
  logic signed [8:0]              stored_term [SYMBOLS];
  logic signed [10:0]             row_term [SYMBOLS];
  logic signed [10:0]             column_term [SYMBOLS];
  logic [SYMBOLS*8-1:0]           pair_term;
  logic [SYMBOLS*SYMBOLS*11-1:0]  branch_next;
  logic [SYMBOLS*SYMBOLS*9-1:0]   survivor_next;

  // Capture the cross terms during setup
  always_ff @(posedge clk) begin
    if (capture_first) begin
      cross01 <= correlation[63:0];
    end
    if (capture_second) begin
      cross_term <= correlation[63:0];
      cross12 <= correlation[127:64];
    end
  end

  // Sum the a-priori values of the zero bits. Sums of two or three values
  // are registered from the next step's values, to keep their adders out
  // of the table stage.
  for (genvar t = 0; t < SYMBOLS; t++) begin : g_apriori
    localparam int ZEROS = 3 - int'(BIT_SET[t]) - int'(BIT_SET[8 + t]) - int'(BIT_SET[16 + t]);

    if (ZEROS > 1) begin : g_early
      logic signed [ZEROS+4:0] sum;

      always_ff @(posedge clk) begin
        sum <= (ZEROS + 5)'(zero_bit_sum(apriori_next, t));
      end

      assign apriori_term[t] = 10'(sum);
    end else begin : g_late
      assign apriori_term[t] = zero_bit_sum(apriori, t);
    end
  end

  // Add the a-priori sums
  always_comb begin
    for (int t = 0; t < SYMBOLS; t++) begin
      target_term[t] = 10'($signed(correlation[8 * t +: 8])) + apriori_term[t];
    end
  end

  // Form the survivor terms
  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int p = 0; p < SYMBOLS; p++) begin
        logic signed [8:0] difference;
        difference = 9'($signed(correlation[8 * (16 + p) +: 8])) - 9'($signed(cross12[8 * ((s - p) & (SYMBOLS - 1)) +: 8]));
        survivor_next[9 * (SYMBOLS * s + p) +: 9] = difference;
      end
      stored_term[s] = $signed(survivor_next[9 * (SYMBOLS * s + int'(stored[3 * s +: 3])) +: 9]);
    end
  end

  // Orient the tables for the pass. In the 8-state backward pass the loop
  // adds the survivor term of the candidate, so the table adds the group's
  // own term and subtracts the candidate's. The four-state loop selects
  // B(s, t) itself and keeps the forward orientation in both passes.
  always_comb begin
    for (int x = 0; x < SYMBOLS; x++) begin
      logic signed [10:0] correlation1;
      correlation1 = 11'($signed(correlation[8 * (8 + x) +: 8]));
      if (backward && STATES == 8) begin
        row_term[x] = correlation1 + 11'(stored_term[x]);
        column_term[x] = 11'(target_term[x]) - 11'(stored_term[x]);
        pair_term[8 * x +: 8] = cross01[8 * ((SYMBOLS - x) & (SYMBOLS - 1)) +: 8];
      end else begin
        row_term[x] = 11'(target_term[x]);
        column_term[x] = correlation1;
        pair_term[8 * x +: 8] = cross01[8 * x +: 8];
      end
    end
  end

  // Add the row, column and pair terms
  always_comb begin
    for (int g = 0; g < SYMBOLS; g++) begin
      for (int i = 0; i < SYMBOLS; i++) begin
        logic signed [10:0] pair;
        pair = 11'($signed(pair_term[8 * ((g - i) & (SYMBOLS - 1)) +: 8]));
        branch_next[11 * (SYMBOLS * g + i) +: 11] = row_term[g] + column_term[i] - pair;
      end
    end
  end

  // Register the tables of the next step
  always_ff @(posedge table_clk) begin
    branch <= branch_next;
    survivor <= survivor_next;
  end

  // Sum of the a-priori values of a symbol's zero bits
  function automatic logic signed [9:0] zero_bit_sum(input logic [17:0] values, input int symbol);
    logic signed [9:0] sum;
    sum = '0;
    for (int i = 0; i < 3; i++) begin
      if (!BIT_SET[8 * i + symbol]) begin
        sum = sum + 10'($signed(values[6 * i +: 6]));
      end
    end
    return sum;
  endfunction

endmodule
