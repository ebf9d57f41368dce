// Antisymmetric derivative filter of one phase, three pipeline stages
//
// The differences of the sample pairs around the centre are registered first. Each coefficient is
// split into signed powers of two, so the constant products become shifted rows that a carry-save
// tree reduces in the second stage. The third stage adds the two rows, with the rounding constant
// already in the tree. The samples are the 12-bit sample values, so the shift of 14 becomes 10.
module scc_differentiator #(
  parameter int DIFF_TAPS = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        later [(DIFF_TAPS-1)/2],
  input  logic [11:0]        earlier [(DIFF_TAPS-1)/2],
  output logic signed [17:0] derivative
);

  localparam int PAIRS = (DIFF_TAPS - 1) / 2;
  localparam int SUM_BITS = 28;
  localparam int ROUND_SHIFT = 10;
  localparam int DIGITS = 16;

  // coefficients C1 to CK in units of 2^-14
  function automatic int coefficient(int pair);
    case (DIFF_TAPS)
      5: return (pair == 1) ? 10923 : -1365;
      7: return (pair == 1) ? 12288 : (pair == 2) ? -2458 : 273;
      9: return (pair == 1) ? 13107 : (pair == 2) ? -3277 : (pair == 3) ? 624 : -59;
      11: return (pair == 1) ? 13653 : (pair == 2) ? -3901 : (pair == 3) ? 975 : (pair == 4) ? -163 : 13;
      default: return 0;
    endcase
  endfunction

  // non-adjacent form of a coefficient, as masks of its +1 and -1 digits
  function automatic int positive_digits(int pair);
    int magnitude = (coefficient(pair) < 0) ? -coefficient(pair) : coefficient(pair);
    int half = magnitude >> 1;
    int three_halves = magnitude + half;
    int plus = three_halves & (half ^ three_halves);
    int minus = half & (half ^ three_halves);
    return (coefficient(pair) < 0) ? minus : plus;
  endfunction

  function automatic int negative_digits(int pair);
    int magnitude = (coefficient(pair) < 0) ? -coefficient(pair) : coefficient(pair);
    int half = magnitude >> 1;
    int three_halves = magnitude + half;
    int plus = three_halves & (half ^ three_halves);
    int minus = half & (half ^ three_halves);
    return (coefficient(pair) < 0) ? plus : minus;
  endfunction

  // rows ordered by shift, then by pair
  function automatic int row_count();
    int count = 0;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      for (int shift = 0; shift < DIGITS; shift++) begin
        count += ((positive_digits(pair) | negative_digits(pair)) >> shift) & 1;
      end
    end
    return count;
  endfunction

  function automatic int row_field(int row, int field);
    int count = 0;
    for (int shift = 0; shift < DIGITS; shift++) begin
      for (int pair = 1; pair <= PAIRS; pair++) begin
        if ((((positive_digits(pair) | negative_digits(pair)) >> shift) & 1) != 0) begin
          if (count == row) begin
            return (field == 0) ? pair : (field == 1) ? shift : ((negative_digits(pair) >> shift) & 1);
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  // Every row sets its inverted sign bit and takes 2^(12+shift) back here, negated rows add their
  // +1 here, and 2^9 rounds the result.
  function automatic logic [SUM_BITS-1:0] row_constant();
    longint total = longint'(1) << (ROUND_SHIFT - 1);
    int digits;
    int negated;
    for (int pair = 1; pair <= PAIRS; pair++) begin
      digits = positive_digits(pair) | negative_digits(pair);
      negated = negative_digits(pair);
      total = total - (longint'(digits) << 12) + longint'(negated);
    end
    return total[SUM_BITS-1:0];
  endfunction

  localparam int ROWS = row_count() + 1;

  // stage 6: pair differences
  logic [12:0] difference_q [PAIRS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        difference_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        difference_q[k] <= {later[k][11], later[k]} - {earlier[k][11], earlier[k]};
      end
    end
  end

  // stage 7: constant products as shifted rows, reduced to carry-save form
  logic [SUM_BITS-1:0] rows [ROWS];
  logic [SUM_BITS-1:0] tree_sum;
  logic [SUM_BITS-1:0] tree_carry;

  for (genvar r = 0; r < ROWS - 1; r++) begin : g_row
    localparam int PAIR = row_field(r, 0);
    localparam int SHIFT = row_field(r, 1);
    localparam bit NEGATIVE = row_field(r, 2) != 0;

    logic [12:0] term;

    assign term = NEGATIVE ? ~difference_q[PAIR-1] : difference_q[PAIR-1];
    assign rows[r] = SUM_BITS'({~term[12], term[11:0]}) << SHIFT;
  end

  assign rows[ROWS-1] = row_constant();

  scc_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [SUM_BITS-1:0] sum_q;
  logic [SUM_BITS-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // Stage 8 selects between the two upper sums by the lower carry, so no carry runs through all
  // 28 bits in one cycle. The sum never exceeds 18 bits for these coefficients, so the result needs
  // no saturation.
  localparam int HIGH_BITS = SUM_BITS - ROUND_SHIFT;

  logic [ROUND_SHIFT:0] low_sum;
  logic [HIGH_BITS-1:0] high_sum;
  logic [HIGH_BITS-1:0] high_sum_plus_one;
  logic signed [17:0]   derivative_q;

  assign low_sum = {1'b0, sum_q[ROUND_SHIFT-1:0]} + {1'b0, carry_q[ROUND_SHIFT-1:0]};
  assign high_sum = sum_q[SUM_BITS-1:ROUND_SHIFT] + carry_q[SUM_BITS-1:ROUND_SHIFT];
  assign high_sum_plus_one = sum_q[SUM_BITS-1:ROUND_SHIFT] + carry_q[SUM_BITS-1:ROUND_SHIFT] + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derivative_q <= '0;
    end else begin
      derivative_q <= low_sum[ROUND_SHIFT] ? high_sum_plus_one : high_sum;
    end
  end

  assign derivative = derivative_q;

endmodule
