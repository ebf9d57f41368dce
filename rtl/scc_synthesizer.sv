// Computes the 2,048-point error waveform from a snapshot of the eight harmonics into the idle bank.
// Points 16 + d and 16 - d share their table values (cosine even, sine odd about the window centre),
// so one multiplier and one quarter-wave table serve both. Every cycle gives one product I_h COS or
// Q_h SIN, and the cosine and sine products of a point pair are summed apart, so that the rising point
// takes their difference and the falling point their sum. A computation takes 1,025 x 16 cycles plus
// the pipeline. fill_done follows the last fill_write by two cycles, so that the bank, which registers
// its write inputs, has stored the word before the swap.
module scc_synthesizer
  import scc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         loop_enable,
  input  logic                         fill_request,
  input  logic [15:0]                  harmonic_i [HARMONICS],
  input  logic [15:0]                  harmonic_q [HARMONICS],
  input  logic                         swap_pending,
  output logic                         fill_start,
  output logic                         fill_write,
  output logic [WAVE_ADDRESS_BITS-1:0] fill_address,
  output logic [WORD_BITS-1:0]         fill_word,
  output logic                         fill_done,
  output logic                         busy
);

  localparam int SUM_BITS = 36;
  localparam int LAST_POINT = 1024;

  // requests and run state
  logic request_pending;
  logic running;
  logic issuing;
  logic start;
  logic final_write;
  logic done_delay;

  assign start = !running && !swap_pending && (loop_enable || request_pending);
  assign busy = request_pending || running || swap_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      running <= 1'b0;
      fill_start <= 1'b0;
      done_delay <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      if (start) begin
        request_pending <= 1'b0;
      end else if (fill_request) begin
        request_pending <= 1'b1;
      end
      if (start) begin
        running <= 1'b1;
      end else if (fill_done) begin
        running <= 1'b0;
      end
      fill_start <= start;
      done_delay <= final_write;
      fill_done <= done_delay;
    end
  end

  // harmonic snapshot
  logic        snapshot_clock;
  logic [15:0] snapshot_i [HARMONICS];
  logic [15:0] snapshot_q [HARMONICS];

  scc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (start || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    for (int h = 0; h < HARMONICS; h++) begin
      if (!rst_n) begin
        snapshot_i[h] <= '0;
        snapshot_q[h] <= '0;
      end else begin
        snapshot_i[h] <= harmonic_i[h];
        snapshot_q[h] <= harmonic_q[h];
      end
    end
  end

  // term sequence: point d, harmonic h, cosine then sine
  logic [10:0] point;
  logic [2:0]  harmonic;
  logic        sine_term;
  logic [10:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      point <= '0;
      harmonic <= '0;
      sine_term <= 1'b0;
      phase <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      point <= '0;
      harmonic <= '0;
      sine_term <= 1'b0;
      phase <= '0;
    end else if (issuing) begin
      sine_term <= !sine_term;
      if (sine_term && harmonic == 3'd7) begin
        harmonic <= '0;
        point <= point + 11'd1;
        phase <= point + 11'd1;
        if (point == 11'(LAST_POINT)) begin
          issuing <= 1'b0;
        end
      end else if (sine_term) begin
        harmonic <= harmonic + 3'd1;
        phase <= phase + point;
      end
    end
  end

  // fold the table phase onto the quarter wave, COS[q] = SIN[q + 512]
  logic [10:0] table_phase;
  logic [9:0]  fold_address;

  assign table_phase = sine_term ? phase : phase + 11'd512;
  assign fold_address = table_phase[9] ? 10'd512 - 10'(table_phase[8:0]) : 10'(table_phase[8:0]);

  logic        read_valid;
  logic [9:0]  read_address;
  logic        read_first;
  logic        read_last;
  logic [10:0] read_point;
  logic [15:0] read_operand;
  logic        read_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_point <= '0;
      read_operand <= '0;
      read_negate <= 1'b0;
    end else begin
      read_valid <= issuing;
      read_address <= fold_address;
      read_first <= harmonic == 3'd0 && !sine_term;
      read_last <= harmonic == 3'd7 && sine_term;
      read_point <= point;
      read_operand <= sine_term ? snapshot_q[harmonic] : snapshot_i[harmonic];
      read_negate <= table_phase[10];
    end
  end

  // quarter-wave table; the table's sign goes on the harmonic, 17 bits so that -(-32768) fits
  logic [14:0] table_value;
  logic [16:0] operand;

  scc_sine_table u_sine_table (
    .address (read_address),
    .value   (table_value)
  );

  assign operand = 17'(signed'(read_operand));

  logic        multiply_valid;
  logic [16:0] multiply_operand;
  logic [15:0] multiply_table;
  logic        multiply_first;
  logic        multiply_last;
  logic [10:0] multiply_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_operand <= '0;
      multiply_table <= '0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      multiply_point <= '0;
    end else begin
      multiply_valid <= read_valid;
      multiply_operand <= read_negate ? -operand : operand;
      multiply_table <= {1'b0, table_value};
      multiply_first <= read_first;
      multiply_last <= read_last;
      multiply_point <= read_point;
    end
  end

  // product, two cycles
  logic signed [32:0] product;

  scc_multiplier #(
    .A_BITS (17),
    .B_BITS (16)
  ) u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (multiply_operand),
    .b       (multiply_table),
    .product (product)
  );

  logic [1:0]  product_valid;
  logic [1:0]  product_first;
  logic [1:0]  product_last;
  logic [10:0] product_point [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_first <= '0;
      product_last <= '0;
      product_point[0] <= '0;
      product_point[1] <= '0;
    end else begin
      product_valid <= {product_valid[0], multiply_valid};
      product_first <= {product_first[0], multiply_first};
      product_last <= {product_last[0], multiply_last};
      product_point[0] <= multiply_point;
      product_point[1] <= product_point[0];
    end
  end

  // Cosine and sine sums. Terms alternate between the two, so the sum being extended always sits in
  // the second register of a pair that swaps every cycle, and the adder runs between plain registers.
  // The cosine sum starts from the rounding constant 2^14, the sine sum from 0. Each sum is taken out
  // in the cycle after its last term, when the start value for the next point replaces it.
  logic                       term_first;
  logic                       term_last;
  logic signed [SUM_BITS-1:0] newest_sum;
  logic signed [SUM_BITS-1:0] other_sum;
  logic signed [SUM_BITS-1:0] cosine_sum;
  logic                       sums_ready;
  logic [10:0]                ready_point;

  assign term_first = product_valid[1] && product_first[1];
  assign term_last = product_valid[1] && product_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_sum <= '0;
      other_sum <= SUM_BITS'(1 << 14);
      cosine_sum <= '0;
      sums_ready <= 1'b0;
      ready_point <= '0;
    end else begin
      newest_sum <= other_sum + SUM_BITS'(product);
      if (term_first) begin
        other_sum <= '0;
      end else if (term_last || !product_valid[1]) begin
        other_sum <= SUM_BITS'(1 << 14);
      end else begin
        other_sum <= newest_sum;
      end
      if (term_last) begin
        cosine_sum <= newest_sum;
      end
      sums_ready <= term_last;
      ready_point <= product_point[1];
    end
  end

  // the rising point 16 + d takes I COS - Q SIN, the falling point 16 - d takes I COS + Q SIN
  localparam int KEPT_BITS = SUM_BITS - 15;

  logic                       sums_complete;
  logic [10:0]                sums_point;
  logic signed [SUM_BITS-1:0] rising_difference;
  logic signed [SUM_BITS-1:0] falling_total;
  logic [KEPT_BITS-1:0]       rising_sum;
  logic [KEPT_BITS-1:0]       falling_sum;

  assign rising_difference = cosine_sum - newest_sum;
  assign falling_total = cosine_sum + newest_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_complete <= 1'b0;
      sums_point <= '0;
      rising_sum <= '0;
      falling_sum <= '0;
    end else begin
      sums_complete <= sums_ready;
      sums_point <= ready_point;
      rising_sum <= rising_difference[SUM_BITS-1:15];
      falling_sum <= falling_total[SUM_BITS-1:15];
    end
  end

  // rounding shift and saturation
  logic [15:0] rising_point_value;
  logic [15:0] falling_point_value;

  assign rising_point_value = (rising_sum[KEPT_BITS-1:15] == {(KEPT_BITS - 15){rising_sum[15]}})
                            ? rising_sum[15:0]
                            : (rising_sum[KEPT_BITS-1] ? 16'h8000 : 16'h7fff);
  assign falling_point_value = (falling_sum[KEPT_BITS-1:15] == {(KEPT_BITS - 15){falling_sum[15]}})
                             ? falling_sum[15:0]
                             : (falling_sum[KEPT_BITS-1] ? 16'h8000 : 16'h7fff);

  // Word assembly. The rising point 16 + d fills elements 0 to 7 of word 2 + d/8 in order, the
  // falling point 16 - d fills elements 7 down to 1 of word 1 - d/8 and then element 0 with d + 8.
  // The bank registers the word, its address and the write, so they leave here unregistered.
  logic rising_active;
  logic falling_active;
  logic rising_write;
  logic falling_write;
  logic rising_shift;
  logic falling_shift;

  assign rising_active = sums_complete && sums_point != 11'(LAST_POINT);
  assign falling_active = sums_complete && sums_point != 11'd0;
  assign rising_write = rising_active && sums_point[2:0] == 3'd7;
  assign falling_write = falling_active && sums_point[2:0] == 3'd0;
  assign rising_shift = rising_active && !rising_write;
  assign falling_shift = falling_active && !falling_write;
  assign final_write = falling_write && sums_point == 11'(LAST_POINT);

  logic         rising_clock;
  logic         falling_clock;
  logic [111:0] rising_elements;
  logic [111:0] falling_elements;

  scc_clock_gate u_rising_gate (
    .clk       (clk),
    .enable    (rising_shift || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (rising_clock)
  );

  scc_clock_gate u_falling_gate (
    .clk       (clk),
    .enable    (falling_shift || !rst_n),
    .scan_en   (scan_en),
    .clk_gated (falling_clock)
  );

  always_ff @(posedge rising_clock) begin
    if (!rst_n) begin
      rising_elements <= '0;
    end else begin
      rising_elements <= {rising_point_value, rising_elements[111:16]};
    end
  end

  always_ff @(posedge falling_clock) begin
    if (!rst_n) begin
      falling_elements <= '0;
    end else begin
      falling_elements <= {falling_elements[95:0], falling_point_value};
    end
  end

  assign fill_write = rising_write || falling_write;
  assign fill_word = rising_write ? {rising_point_value, rising_elements}
                                  : {falling_elements, falling_point_value};
  assign fill_address = rising_write ? 8'd2 + sums_point[10:3] : 8'd2 - sums_point[10:3];

endmodule
