// Integrates each window's time error into eight complex harmonics. A window's sixteen products
// r COS64[(h j) mod 64] and r SIN64[(h j) mod 64] are spread over the four cycles before the next
// window can arrive, two harmonics per cycle, and added to the 32-bit saturating accumulators after
// the loop shift. The harmonic outputs are the upper 16 bits.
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

  // window capture and slot sequence
  logic        capture;
  logic        sequence_active;
  logic [1:0]  slot;
  logic [15:0] error_value;
  logic [4:0]  shift;
  logic [5:0]  window_step;
  logic [5:0]  index_low;
  logic [5:0]  index_high;

  assign capture = error_valid && loop_enable && !settling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      slot <= '0;
      error_value <= '0;
      shift <= '0;
      window_step <= '0;
      index_low <= '0;
      index_high <= '0;
    end else if (capture) begin
      sequence_active <= 1'b1;
      slot <= '0;
      error_value <= error_sample;
      shift <= loop_shift - 5'd1;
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

  logic               table_valid;
  logic [1:0]         table_slot;
  logic [4:0]         table_shift;
  logic signed [15:0] table_error;
  logic signed [15:0] table_cosine [LANES_PER_SLOT];
  logic signed [15:0] table_sine [LANES_PER_SLOT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
      table_slot <= '0;
      table_shift <= '0;
      table_error <= '0;
      for (int lane = 0; lane < LANES_PER_SLOT; lane++) begin
        table_cosine[lane] <= '0;
        table_sine[lane] <= '0;
      end
    end else begin
      table_valid <= sequence_active;
      table_slot <= slot;
      table_shift <= shift;
      table_error <= error_value;
      for (int lane = 0; lane < LANES_PER_SLOT; lane++) begin
        table_cosine[lane] <= cosine[lane];
        table_sine[lane] <= sine[lane];
      end
    end
  end

  // products, two cycles
  logic signed [31:0] product_i [LANES_PER_SLOT];
  logic signed [31:0] product_q [LANES_PER_SLOT];

  for (genvar lane = 0; lane < LANES_PER_SLOT; lane++) begin : g_product
    scc_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiplier_i (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (table_cosine[lane]),
      .b       (table_error),
      .product (product_i[lane])
    );

    scc_multiplier #(
      .A_BITS (16),
      .B_BITS (16)
    ) u_multiplier_q (
      .clk     (clk),
      .rst_n   (rst_n),
      .a       (table_sine[lane]),
      .b       (table_error),
      .product (product_q[lane])
    );
  end

  logic [1:0] product_valid;
  logic [1:0] product_slot [2];
  logic [4:0] product_shift [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_slot[0] <= '0;
      product_slot[1] <= '0;
      product_shift[0] <= '0;
      product_shift[1] <= '0;
    end else begin
      product_valid <= {product_valid[0], table_valid};
      product_slot[0] <= table_slot;
      product_slot[1] <= product_slot[0];
      product_shift[0] <= table_shift;
      product_shift[1] <= product_shift[0];
    end
  end

  // Loop shift, and the accumulators of this slot's harmonics fetched one cycle ahead. The same
  // harmonic was last written four cycles earlier, so the early read is safe.
  logic signed [31:0] accumulator_i [HARMONICS];
  logic signed [31:0] accumulator_q [HARMONICS];
  logic               term_valid;
  logic [1:0]         term_slot;
  logic signed [31:0] term_i [LANES_PER_SLOT];
  logic signed [31:0] term_q [LANES_PER_SLOT];
  logic signed [31:0] current_i [LANES_PER_SLOT];
  logic signed [31:0] current_q [LANES_PER_SLOT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_slot <= '0;
      for (int lane = 0; lane < LANES_PER_SLOT; lane++) begin
        term_i[lane] <= '0;
        term_q[lane] <= '0;
        current_i[lane] <= '0;
        current_q[lane] <= '0;
      end
    end else begin
      term_valid <= product_valid[1];
      term_slot <= product_slot[1];
      for (int lane = 0; lane < LANES_PER_SLOT; lane++) begin
        term_i[lane] <= product_i[lane] >>> product_shift[1];
        term_q[lane] <= product_q[lane] >>> product_shift[1];
        current_i[lane] <= accumulator_i[2 * product_slot[1] + lane];
        current_q[lane] <= accumulator_q[2 * product_slot[1] + lane];
      end
    end
  end

  // saturating sums; I adds its term and Q subtracts it
  logic signed [32:0] sum_i [LANES_PER_SLOT];
  logic signed [32:0] sum_q [LANES_PER_SLOT];
  logic [31:0]        lane_i [LANES_PER_SLOT];
  logic [31:0]        lane_q [LANES_PER_SLOT];
  logic [31:0]        write_i;
  logic [31:0]        write_q;

  assign write_i = {harmonic_write_data[15:0], 16'h0000};
  assign write_q = {harmonic_write_data[31:16], 16'h0000};

  for (genvar lane = 0; lane < LANES_PER_SLOT; lane++) begin : g_sum
    assign sum_i[lane] = 33'(current_i[lane]) + 33'(term_i[lane]);
    assign sum_q[lane] = 33'(current_q[lane]) - 33'(term_q[lane]);

    // a register write reaches the accumulators through the lane buses, and reset clears them
    always_comb begin
      if (!rst_n) begin
        lane_i[lane] = '0;
        lane_q[lane] = '0;
      end else if (harmonic_write) begin
        lane_i[lane] = write_i;
        lane_q[lane] = write_q;
      end else begin
        lane_i[lane] = (sum_i[lane][32] == sum_i[lane][31]) ? sum_i[lane][31:0]
                     : (sum_i[lane][32] ? 32'h80000000 : 32'h7fffffff);
        lane_q[lane] = (sum_q[lane][32] == sum_q[lane][31]) ? sum_q[lane][31:0]
                     : (sum_q[lane][32] ? 32'h80000000 : 32'h7fffffff);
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

    assign update = term_valid && loop_enable && term_slot == 2'(h / 2);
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
