// Integrates each window's time error into eight complex harmonics. A window's sixteen products
// r COS64[(h j) mod 64] and r SIN64[(h j) mod 64] are spread over the four cycles before the next
// window can arrive, two harmonics per cycle. Each product takes radix-4 Booth digits of its table
// value, is added up in two halves, takes the loop shift, and goes into a 32-bit saturating
// accumulator in two halves as well. The harmonic outputs are the accumulators' upper 16 bits.
module scc_sideband_accumulator
  import scc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  loop_enable,
  input  logic [4:0]            loop_shift,
  input  logic                  settling,
  input  logic                  error_valid,
  input  logic [ERROR_BITS-1:0] error_sample,
  input  logic [5:0]            error_window,
  input  logic                  harmonic_write,
  input  logic [2:0]            harmonic_write_index,
  input  logic [31:0]           harmonic_write_data,
  output logic [15:0]           harmonic_i [HARMONICS],
  output logic [15:0]           harmonic_q [HARMONICS]
);

  localparam int LANES_PER_SLOT = 2;
  localparam int PRODUCTS = 2 * LANES_PER_SLOT;
  localparam int DIGITS = 8;
  localparam int ROW_BITS = 18;
  localparam int PRODUCT_BITS = 32;
  localparam int HALF = PRODUCT_BITS / 2;

  // Window capture and slot sequence. Each product has its own copy of the error and of the shift,
  // because each copy steers 256 or 160 bits; keep stops synthesis from merging them again. A copy
  // takes the new value as the window's first slot reaches its stage, after the previous window's
  // last slot has left it.
  logic        capture;
  logic        row_valid;
  logic [1:0]  row_slot;
  logic        sequence_active;
  logic [1:0]  slot;
  logic [5:0]  window_step;
  logic [5:0]  index_low;
  logic [5:0]  index_high;

  logic signed [15:0] error_captured;
  logic [4:0]         shift_captured;
  logic signed [15:0] error_value [PRODUCTS];
  logic [4:0]         shift [PRODUCTS];

  assign capture = error_valid && loop_enable && !settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      slot <= '0;
      error_captured <= '0;
      shift_captured <= '0;
      window_step <= '0;
      index_low <= '0;
      index_high <= '0;
    end else if (capture) begin
      sequence_active <= 1'b1;
      slot <= '0;
      error_captured <= error_sample;
      shift_captured <= loop_shift - 5'd1;
      window_step <= error_window << 1;
      index_low <= error_window;
      index_high <= error_window << 1;
    end else if (sequence_active) begin
      sequence_active <= slot != 2'd3;
      slot <= slot + 2'd1;
      index_low <= index_low + window_step;
      index_high <= index_high + window_step;
    end
  end

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_copy
    logic signed [15:0] error_copy;
    logic [4:0]         shift_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        error_copy <= '0;
        shift_copy <= '0;
      end else begin
        if (sequence_active && slot == '0) begin
          error_copy <= error_captured;
        end
        if (row_valid && row_slot == '0) begin
          shift_copy <= shift_captured;
        end
      end
    end

    assign error_value[p] = error_copy;
    assign shift[p] = shift_copy;
  end

  // tables, harmonic 2c+1 on the low lane and 2c+2 on the high lane
  logic signed [15:0] cosine [LANES_PER_SLOT];
  logic signed [15:0] sine [LANES_PER_SLOT];

  scc_sine64_table u_table_low (
    .phase  (index_low),
    .cosine (cosine[0]),
    .sine   (sine[0])
  );

  scc_sine64_table u_table_high (
    .phase  (index_high),
    .cosine (cosine[1]),
    .sine   (sine[1])
  );

  // Table values and their radix-4 Booth digits {negative, two, one}; products 2 lane and
  // 2 lane + 1 take the cosine and the sine of a lane.
  function automatic logic [3*DIGITS-1:0] booth(logic signed [15:0] value);
    logic [16:0]           extended;
    logic [2:0]            digit;
    logic [3*DIGITS-1:0]   result;
    extended = {value, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      digit = extended[2*i+:3];
      result[3*i] = digit[1] ^ digit[0];
      result[3*i+1] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      result[3*i+2] = digit[2];
    end
    return result;
  endfunction

  logic                  table_valid;
  logic [1:0]            table_slot;
  logic signed [15:0]    coefficient [PRODUCTS];
  logic [3*DIGITS-1:0]   digits [PRODUCTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_slot <= '0;
      for (int p = 0; p < PRODUCTS; p++) begin
        coefficient[p] <= '0;
      end
    end else begin
      table_valid <= sequence_active;
      table_slot <= slot;
      for (int lane = 0; lane < LANES_PER_SLOT; lane++) begin
        coefficient[2*lane] <= cosine[lane];
        coefficient[2*lane+1] <= sine[lane];
      end
    end
  end

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_booth
    assign digits[p] = booth(coefficient[p]);
  end

  // Booth rows of r, reduced to carry-save form. Rows carry their sign bit inverted, and the sign
  // weights go into one constant. The +1 of a negative digit sits in the free low bits of the next
  // row, and the last digit's in the constant's row.
  function automatic logic [PRODUCT_BITS-1:0] row_constant();
    logic [PRODUCT_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (PRODUCT_BITS'(1) << (ROW_BITS - 1 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] ROW_CONSTANT = row_constant();

  logic [PRODUCT_BITS-1:0] partial_sum [PRODUCTS];
  logic [PRODUCT_BITS-1:0] partial_carry [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    logic [PRODUCT_BITS-1:0] rows [DIGITS+1];
    logic [PRODUCT_BITS-1:0] spare;

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0]              digit;
      logic [ROW_BITS-1:0]     row;
      logic [PRODUCT_BITS-1:0] low;

      assign digit = digits[p][3*i+:3];
      assign row = (digit[0] ? ROW_BITS'(error_value[p]) : '0)
                 ^ (digit[1] ? ROW_BITS'(error_value[p]) << 1 : '0)
                 ^ {ROW_BITS{digit[2]}};

      if (i == 0) begin : g_first
        assign low = '0;
      end else begin : g_later
        assign low = PRODUCT_BITS'(digits[p][3*i-1]) << (2 * i - 2);
      end

      assign rows[i] = (PRODUCT_BITS'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * i)) | low;
    end

    always_comb begin
      spare = ROW_CONSTANT;
      spare[2*DIGITS-2] = digits[p][3*DIGITS-1];
    end

    assign rows[DIGITS] = spare;

    scc_carry_save_tree #(
      .ROWS  (DIGITS + 1),
      .WIDTH (PRODUCT_BITS)
    ) u_tree (
      .rows  (rows),
      .sum   (partial_sum[p]),
      .carry (partial_carry[p])
    );
  end

  logic [PRODUCT_BITS-1:0] row_sum [PRODUCTS];
  logic [PRODUCT_BITS-1:0] row_carry [PRODUCTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_slot <= '0;
      for (int p = 0; p < PRODUCTS; p++) begin
        row_sum[p] <= '0;
        row_carry[p] <= '0;
      end
    end else begin
      row_valid <= table_valid;
      row_slot <= table_slot;
      for (int p = 0; p < PRODUCTS; p++) begin
        row_sum[p] <= partial_sum[p];
        row_carry[p] <= partial_carry[p];
      end
    end
  end

  // products, added as a carry-select pair of halves
  logic                    product_valid;
  logic [1:0]              product_slot;
  logic [PRODUCT_BITS-1:0] product [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_add
    logic [HALF:0]   low;
    logic [HALF:0]   high [2];

    assign low = (HALF + 1)'(row_sum[p][HALF-1:0]) + (HALF + 1)'(row_carry[p][HALF-1:0]);
    for (genvar c = 0; c < 2; c++) begin : g_high
      assign high[c] = {row_sum[p][PRODUCT_BITS-1:HALF], 1'b1} + {row_carry[p][PRODUCT_BITS-1:HALF], 1'(c)};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product[p] <= '0;
      end else begin
        product[p] <= {low[HALF] ? high[1][HALF:1] : high[0][HALF:1], low[HALF-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot <= '0;
    end else begin
      product_valid <= row_valid;
      product_slot <= row_slot;
    end
  end

  // Loop shift. The sine terms are subtracted, so they are stored inverted, and the +1 goes in as
  // the accumulator adder's carry.
  logic                    term_valid;
  logic [1:0]              term_slot;
  logic [PRODUCT_BITS-1:0] term [PRODUCTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_slot <= '0;
      for (int p = 0; p < PRODUCTS; p++) begin
        term[p] <= '0;
      end
    end else begin
      term_valid <= product_valid;
      term_slot <= product_slot;
      for (int p = 0; p < PRODUCTS; p++) begin
        if (p % 2 == 0) begin
          term[p] <= $signed(product[p]) >>> shift[p];
        end else begin
          term[p] <= ~($signed(product[p]) >>> shift[p]);
        end
      end
    end
  end

  // Saturating sums in two halves. The accumulator is read along with the loop shift; the next cycle
  // adds the lower halves, and the upper halves both without and with a carry; the one after picks
  // the upper half by the carry, saturates and writes. A harmonic is read again four cycles after its
  // last read, so its write has landed by then. Each lane and part reads through its own copy of the
  // slot, which steers 128 bits.
  logic signed [31:0] accumulator_i [HARMONICS];
  logic signed [31:0] accumulator_q [HARMONICS];
  logic [1:0]         read_slot [PRODUCTS];
  logic               low_valid;
  logic [1:0]         low_slot;
  logic [HALF:0]      low_sum [PRODUCTS];
  logic [HALF:0]      high_sum [PRODUCTS][2];

  logic [31:0]        current [PRODUCTS];

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_slot_copy
    logic [1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= row_slot;
      end
    end

    assign read_slot[p] = copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current[p] <= '0;
      end else if (p % 2 == 0) begin
        current[p] <= accumulator_i[2*read_slot[p]+p/2];
      end else begin
        current[p] <= accumulator_q[2*read_slot[p]+p/2];
      end
    end
  end

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_low

    logic [HALF+1:0] low;
    logic [HALF+1:0] high [2];

    // the carry-in of a subtracted term, and of the upper half's second sum, rides on an extra low bit
    assign low = {1'b0, current[p][HALF-1:0], 1'b1} + {1'b0, term[p][HALF-1:0], p % 2 == 1};
    for (genvar c = 0; c < 2; c++) begin : g_carry
      assign high[c] = {current[p][31], current[p][31:HALF], 1'b1} + {term[p][31], term[p][31:HALF], 1'(c)};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_sum[p] <= '0;
        high_sum[p][0] <= '0;
        high_sum[p][1] <= '0;
      end else begin
        low_sum[p] <= low[HALF+1:1];
        high_sum[p][0] <= high[0][HALF+1:1];
        high_sum[p][1] <= high[1][HALF+1:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_slot <= '0;
    end else begin
      low_valid <= term_valid;
      low_slot <= term_slot;
    end
  end

  logic [31:0] lane_i [LANES_PER_SLOT];
  logic [31:0] lane_q [LANES_PER_SLOT];
  logic [31:0] write_i;
  logic [31:0] write_q;
  logic [31:0] saturated [PRODUCTS];

  assign write_i = {harmonic_write_data[15:0], 16'h0000};
  assign write_q = {harmonic_write_data[31:16], 16'h0000};

  for (genvar p = 0; p < PRODUCTS; p++) begin : g_high
    logic [HALF:0] high;

    assign high = low_sum[p][HALF] ? high_sum[p][1] : high_sum[p][0];
    assign saturated[p] = (high[HALF] == high[HALF-1]) ? {high[HALF-1:0], low_sum[p][HALF-1:0]}
                        : (high[HALF] ? 32'h80000000 : 32'h7fffffff);
  end

  for (genvar lane = 0; lane < LANES_PER_SLOT; lane++) begin : g_lane
    // a register write reaches the accumulators through the lane buses, and reset clears them
    always_comb begin
      if (!rst_n) begin
        lane_i[lane] = '0;
        lane_q[lane] = '0;
      end else if (harmonic_write) begin
        lane_i[lane] = write_i;
        lane_q[lane] = write_q;
      end else begin
        lane_i[lane] = saturated[2*lane];
        lane_q[lane] = saturated[2*lane+1];
      end
    end
  end

  // Accumulators, one clock gate per harmonic. An update still in flight when LOOP_EN falls is
  // dropped, so a register write, which only comes with LOOP_EN low, never meets one.
  for (genvar h = 0; h < HARMONICS; h++) begin : g_harmonic
    logic        harmonic_clock;
    logic        update;
    logic        load;
    logic [31:0] value_i;
    logic [31:0] value_q;

    assign update = low_valid && loop_enable && low_slot == 2'(h / 2);
    assign load = harmonic_write ? harmonic_write_index == 3'(h) : update;

    scc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || !rst_n),
      .scan_en   (scan_en),
      .clk_gated (harmonic_clock)
    );

    always_ff @(posedge harmonic_clock) begin
      value_i <= lane_i[h % 2];
      value_q <= lane_q[h % 2];
    end

    assign accumulator_i[h] = value_i;
    assign accumulator_q[h] = value_q;
    assign harmonic_i[h] = value_i[31:16];
    assign harmonic_q[h] = value_q[31:16];
  end

endmodule
