// Corrector of one phase, from the neighbour samples to the saturated output sample
//
// The derivative comes from the differentiator in stage 8, together with the error recoded into
// radix-4 Booth digits. Stage 9 forms the partial products of -error x derivative and reduces them,
// with the sample, the rounding constant and the sign corrections, to carry-save form. Stage 10 adds
// the upper half and keeps the carry out of the lower half, which the output stage adds before it
// saturates.
module scc_corrector_slice #(
  parameter int DIFF_TAPS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] later [(DIFF_TAPS-1)/2],
  input  logic [11:0] earlier [(DIFF_TAPS-1)/2],
  input  logic [11:0] centre,
  input  logic [15:0] error,
  input  logic        error_valid,
  output logic [15:0] corrected
);

  localparam int DIGITS = 8;
  localparam int PRODUCT_BITS = 35;
  localparam int ROUND_SHIFT = 18;
  localparam int HIGH_BITS = PRODUCT_BITS - ROUND_SHIFT;

  // derivative, stages 6 to 8
  logic signed [17:0] derivative;

  scc_differentiator #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_differentiator (
    .clk        (clk),
    .rst_n      (rst_n),
    .later      (later),
    .earlier    (earlier),
    .derivative (derivative)
  );

  // sample delay to stage 8
  logic [11:0] centre_7_q;
  logic [11:0] centre_8_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_7_q <= '0;
      centre_8_q <= '0;
    end else begin
      centre_7_q <= centre;
      centre_8_q <= centre_7_q;
    end
  end

  // Booth digits of the error, negated so that the tree forms -error x derivative
  logic [15:0]       error_gated;
  logic [16:0]       error_extended;
  logic [DIGITS-1:0] one_q;
  logic [DIGITS-1:0] two_q;
  logic [DIGITS-1:0] negative_q;

  assign error_gated = error_valid ? error : 16'd0;
  assign error_extended = {error_gated, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_q <= '0;
      two_q <= '0;
      negative_q <= '0;
    end else begin
      for (int i = 0; i < DIGITS; i++) begin
        one_q[i] <= error_extended[2*i+1] ^ error_extended[2*i];
        two_q[i] <= (error_extended[2*i+2] & ~error_extended[2*i+1] & ~error_extended[2*i])
                    | (~error_extended[2*i+2] & error_extended[2*i+1] & error_extended[2*i]);
        negative_q[i] <= ~error_extended[2*i+2] & (error_extended[2*i+1] | error_extended[2*i]);
      end
    end
  end

  // Row 8 carries the sample at weight 2^22, the sign correction of row 7 and the constant bits that
  // fit around them. The constant sums the sign extension terms of the eight products and of the
  // sample with 2^17 - 1, which rounds -error x derivative half down, as x - round(e x d) needs.
  localparam logic [PRODUCT_BITS-1:0] CONSTANT = PRODUCT_BITS'(
      (longint'(1) << 17) - 1
      - (longint'(21845) << 18)
      - (longint'(1) << 33));

  logic [PRODUCT_BITS-1:0] rows [DIGITS+1];
  logic [18:0]             multiple [DIGITS];

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [18:0] term;

    for (genvar j = 0; j < 19; j++) begin : g_bit
      if (j == 0) begin : g_low
        assign multiple[i][j] = one_q[i] & derivative[0];
      end else if (j == 18) begin : g_top
        assign multiple[i][j] = (one_q[i] & derivative[17]) | (two_q[i] & derivative[17]);
      end else begin : g_middle
        assign multiple[i][j] = (one_q[i] & derivative[j]) | (two_q[i] & derivative[j-1]);
      end
    end

    assign term = multiple[i] ^ {19{negative_q[i]}};

    if (i == 0) begin : g_first
      assign rows[i] = {1'b0, CONSTANT[33:22], 3'b000, ~term[18], term[17:0]};
    end else begin : g_next
      assign rows[i] = (PRODUCT_BITS'({~term[18], term[17:0]}) << (2*i))
                       | (PRODUCT_BITS'(negative_q[i-1]) << (2*i - 2));
    end
  end

  // The constant is 0111 in bits 17:14, so adding the last sign correction there gives neg7 + 7.
  assign rows[DIGITS] = {CONSTANT[34], ~centre_8_q[11], centre_8_q[10:0], CONSTANT[21:18],
                         negative_q[7], {3{~negative_q[7]}}, CONSTANT[13:0]};

  logic [PRODUCT_BITS-1:0] tree_sum;
  logic [PRODUCT_BITS-1:0] tree_carry;

  scc_carry_save_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (PRODUCT_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [PRODUCT_BITS-1:0] sum_q;
  logic [PRODUCT_BITS-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // stage 10: upper sum and lower carry
  logic [ROUND_SHIFT:0] low_sum;
  logic [HIGH_BITS-1:0] high_q;
  logic                 low_carry_q;

  assign low_sum = {1'b0, sum_q[ROUND_SHIFT-1:0]} + {1'b0, carry_q[ROUND_SHIFT-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_q <= '0;
      low_carry_q <= 1'b0;
    end else begin
      high_q <= sum_q[PRODUCT_BITS-1:ROUND_SHIFT] + carry_q[PRODUCT_BITS-1:ROUND_SHIFT];
      low_carry_q <= low_sum[ROUND_SHIFT];
    end
  end

  // carry in and saturation for the output register
  logic [HIGH_BITS-1:0] result;

  assign result = high_q + HIGH_BITS'(low_carry_q);
  assign corrected = (result[16] != result[15]) ? {result[16], {15{~result[16]}}} : result[15:0];

endmodule
