// Two-stage signed multiplier: radix-4 Booth rows compressed to carry-save, then the final adder.
// The product appears two cycles after its operands.
module scc_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int PRODUCT_BITS = A_BITS + B_BITS;
  localparam int ROWS = (B_BITS + 1) / 2;
  localparam int ROW_BITS = A_BITS + 1;
  // the negate bits sit below the sign constant's lowest bit unless B is the wider operand
  localparam bit MERGED = 2 * ROWS - 2 < ROW_BITS - 1;
  localparam int TERMS = MERGED ? ROWS + 1 : ROWS + 2;

  function automatic int next_count(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(int level);
    int count;
    count = TERMS;
    for (int l = 0; l < level; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = TERMS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  // Each row's sign bit is inverted and the rows' sign weights are added once as a constant.
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < ROWS; i++) begin
      value = value - (PRODUCT_BITS'(1) << (ROW_BITS - 1 + 2 * i));
    end
    return value;
  endfunction

  localparam int LEVELS = level_count();

  // Booth rows
  logic [2*ROWS:0]          b_extended;
  logic [PRODUCT_BITS-1:0]  terms [TERMS];
  logic [PRODUCT_BITS-1:0]  negate_row;

  assign b_extended = {{(2 * ROWS - B_BITS){b[B_BITS-1]}}, b, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [2:0]          digit;
    logic                one;
    logic                two;
    logic                negative;
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] row;

    assign digit = b_extended[2*i+2:2*i];
    assign one = digit[1] ^ digit[0];
    assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign negative = digit[2] & ~(digit[1] & digit[0]);
    assign selected = one ? {a[A_BITS-1], a} : (two ? {a, 1'b0} : '0);
    assign row = selected ^ {ROW_BITS{negative}};
    assign terms[i] = PRODUCT_BITS'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * i);
    assign negate_row[2*i] = negative;
    if (2 * i + 1 < PRODUCT_BITS) begin : g_gap
      assign negate_row[2*i+1] = 1'b0;
    end
  end

  if (2 * ROWS < PRODUCT_BITS) begin : g_negate_top
    assign negate_row[PRODUCT_BITS-1:2*ROWS] = '0;
  end

  if (MERGED) begin : g_merged
    assign terms[ROWS] = negate_row | sign_constant();
  end else begin : g_separate
    assign terms[ROWS] = negate_row;
    assign terms[ROWS+1] = sign_constant();
  end

  // carry-save reduction
  logic [PRODUCT_BITS-1:0] tree [LEVELS+1][TERMS];

  for (genvar r = 0; r < TERMS; r++) begin : g_leaf
    assign tree[0][r] = terms[r];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = next_count(COUNT);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [PRODUCT_BITS-1:0] x;
      logic [PRODUCT_BITS-1:0] y;
      logic [PRODUCT_BITS-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g] = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign tree[l+1][2*GROUPS+r-3*GROUPS] = tree[l][r];
    end

    for (genvar r = NEXT; r < TERMS; r++) begin : g_unused
      assign tree[l+1][r] = '0;
    end
  end

  // stage 1: carry-save, stage 2: final add
  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      product <= '0;
    end else begin
      partial_sum <= tree[LEVELS][0];
      partial_carry <= tree[LEVELS][1];
      product <= partial_sum + partial_carry;
    end
  end

endmodule
