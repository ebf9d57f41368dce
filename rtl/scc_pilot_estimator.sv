// Measures the pilot's phase in every 32-sample window of the corrected stream and converts it to a
// time error. Per phase p we first combine the window's four samples with the word rotations
// exp(-j 2 pi m 8t / 64), which are eighth roots of unity and need no multiplier, then rotate the
// result by exp(-j 2 pi m p / 64). Two phases are handled per cycle, so each pair of phases runs
// its own number of cycles behind the input. The window phasor Z is compared with the angle of its
// slow average A, which restarts on the first complete window after a reset or a pilot change.
module scc_pilot_estimator
  import scc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [4:0]                   pilot_index,
  input  logic                         corrected_valid,
  input  logic [WORD_BITS-1:0]         corrected_word,
  input  logic [WAVE_ADDRESS_BITS-1:0] corrected_index,
  output logic                         error_valid,
  output logic [ERROR_BITS-1:0]        error_sample,
  output logic [5:0]                   error_window,
  output logic                         settling,
  output logic [15:0]                  pilot_level
);

  localparam int GROUPS = 4;
  localparam int SUM_BITS = 18;
  localparam int PRODUCT_BITS = SUM_BITS + 1 + 8;
  localparam int PHASOR_BITS = 30;
  localparam int CORDIC_BITS = 22;
  localparam int AVERAGE_FRACTION = 10;
  localparam int ITERATIONS = 14;
  localparam int HOLD_WINDOWS = 64;

  // input registers, far from the corrector
  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;
  logic [7:0]           in_index;
  logic [4:0]           pilot;
  logic                 pilot_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
      in_index <= '0;
      pilot <= '0;
      pilot_change <= 1'b0;
    end else begin
      in_valid <= corrected_valid;
      in_word <= corrected_word;
      in_index <= corrected_index;
      pilot <= pilot_index;
      pilot_change <= pilot_index != pilot;
    end
  end

  // Window framing. A window needs its four words in consecutive cycles with one pilot value;
  // anything else discards it. The first complete window after a reset or a change restarts the
  // average.
  logic       collecting;
  logic [1:0] expected_word;
  logic       restart_pending;
  logic       complete;

  assign complete = collecting && in_valid && in_index[1:0] == 2'd3 && expected_word == 2'd3
                    && !pilot_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      expected_word <= '0;
      restart_pending <= 1'b1;
    end else begin
      if (in_valid && in_index[1:0] == 2'd0 && !pilot_change) begin
        collecting <= 1'b1;
        expected_word <= 2'd1;
      end else if (collecting && in_valid && in_index[1:0] == expected_word && !pilot_change
                   && expected_word != 2'd3) begin
        expected_word <= expected_word + 2'd1;
      end else begin
        collecting <= 1'b0;
      end
      if (pilot_change) begin
        restart_pending <= 1'b1;
      end else if (complete) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // window token: valid, restart, pilot and window number, delayed once per phase pair
  typedef struct packed {
    logic       valid;
    logic       restart;
    logic [4:0] pilot;
    logic [5:0] window;
  } token_t;

  token_t token [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        token[g] <= '0;
      end
    end else begin
      token[0] <= '{valid: complete, restart: restart_pending, pilot: pilot, window: in_index[7:2]};
      for (int g = 1; g < GROUPS; g++) begin
        token[g] <= token[g-1];
      end
    end
  end

  // Sample history. In the cycle after a window completes its newest word is in tap 0; the pair of
  // phases 2g, 2g+1 is taken g cycles later from taps g to g+3.
  logic signed [15:0] window_sample [GROUPS][2][4];

  for (genvar g = 0; g < GROUPS; g++) begin : g_history
    for (genvar k = 0; k < 2; k++) begin : g_phase
      localparam int PHASE = 2 * g + k;
      logic signed [15:0] taps [g+4];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int t = 0; t < g + 4; t++) begin
            taps[t] <= '0;
          end
        end else begin
          taps[0] <= in_word[16*PHASE+:16];
          for (int t = 1; t < g + 4; t++) begin
            taps[t] <= taps[t-1];
          end
        end
      end

      for (genvar w = 0; w < 4; w++) begin : g_word
        assign window_sample[g][k][w] = taps[g+3-w];
      end
    end
  end

  // pair selection
  logic               pair_valid;
  logic               pair_restart;
  logic [4:0]         pair_pilot;
  logic [5:0]         pair_window;
  logic [1:0]         pair_group;
  logic signed [15:0] pair_sample [2][4];
  logic [1:0]         select;

  always_comb begin
    select = '0;
    for (int g = 1; g < GROUPS; g++) begin
      if (token[g].valid) begin
        select = 2'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_restart <= 1'b0;
      pair_pilot <= '0;
      pair_window <= '0;
      pair_group <= '0;
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 4; w++) begin
          pair_sample[k][w] <= '0;
        end
      end
    end else begin
      pair_valid <= token[select].valid;
      pair_restart <= token[select].restart;
      pair_pilot <= token[select].pilot;
      pair_window <= token[select].window;
      pair_group <= select;
      for (int k = 0; k < 2; k++) begin
        for (int w = 0; w < 4; w++) begin
          pair_sample[k][w] <= window_sample[select][k][w];
        end
      end
    end
  end

  // Word rotation exp(-j 2 pi e / 8), e = m (4 j + w) mod 8. Words 0 and 2 always land on an axis
  // (even e); words 1 and 3 do too for an even pilot, and for an odd pilot they are rotated by a
  // further -45 degrees, which costs a scale of 1/sqrt(2), approximated by 181/256.
  logic [2:0] exponent [4];
  logic       negative [4];
  logic       imaginary [4];
  logic       odd_pilot;

  assign odd_pilot = pair_pilot[0];

  for (genvar w = 0; w < 4; w++) begin : g_exponent
    logic [1:0] quarter;

    assign exponent[w] = 3'(pair_pilot[2:0] * 3'(w)) + {pair_pilot[0] & pair_window[0], 2'b00};
    assign quarter = exponent[w][2:1];
    assign negative[w] = quarter[1] ^ quarter[0];
    assign imaginary[w] = quarter[0];
  end

  // Signs of each word in the four partial sums: real and imaginary from words 0 and 2, and the two
  // sums of words 1 and 3 that become the real and imaginary parts (for an odd pilot these are
  // O.re + O.im and O.im - O.re).
  logic [1:0] even_real_sign;
  logic [1:0] even_real_use;
  logic       even_imaginary_use;
  logic [1:0] odd_real_sign;
  logic [1:0] odd_real_use;
  logic [1:0] odd_imaginary_sign;
  logic [1:0] odd_imaginary_use;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      even_real_sign[i] = negative[2*i];
      even_real_use[i] = !imaginary[2*i];
    end
    even_imaginary_use = imaginary[2];
    for (int i = 0; i < 2; i++) begin
      if (odd_pilot) begin
        odd_real_sign[i] = negative[2*i+1];
        odd_real_use[i] = 1'b1;
        odd_imaginary_sign[i] = negative[2*i+1] ^ !imaginary[2*i+1];
        odd_imaginary_use[i] = 1'b1;
      end else begin
        odd_real_sign[i] = negative[2*i+1];
        odd_real_use[i] = !imaginary[2*i+1];
        odd_imaginary_sign[i] = negative[2*i+1];
        odd_imaginary_use[i] = imaginary[2*i+1];
      end
    end
  end

  // a term of a partial sum, inverted for a subtraction; the +1 of each inversion goes in as a carry
  function automatic logic signed [SUM_BITS-1:0] term(logic signed [15:0] value, logic use_it, logic minus);
    if (!use_it) begin
      return '0;
    end
    return SUM_BITS'(value) ^ {SUM_BITS{minus}};
  endfunction

  function automatic logic signed [SUM_BITS-1:0] carry(logic use_it, logic minus);
    return SUM_BITS'(use_it && minus);
  endfunction

  logic                       part_valid;
  logic                       part_restart;
  logic [4:0]                 part_pilot;
  logic [5:0]                 part_window;
  logic [1:0]                 part_group;
  logic                       part_odd;
  logic signed [SUM_BITS-1:0] even_real [2];
  logic signed [SUM_BITS-1:0] even_imaginary [2];
  logic signed [SUM_BITS-1:0] odd_real [2];
  logic signed [SUM_BITS-1:0] odd_imaginary [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_restart <= 1'b0;
      part_pilot <= '0;
      part_window <= '0;
      part_group <= '0;
      part_odd <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        even_real[k] <= '0;
        even_imaginary[k] <= '0;
        odd_real[k] <= '0;
        odd_imaginary[k] <= '0;
      end
    end else begin
      part_valid <= pair_valid;
      part_restart <= pair_restart;
      part_pilot <= pair_pilot;
      part_window <= pair_window;
      part_group <= pair_group;
      part_odd <= odd_pilot;
      for (int k = 0; k < 2; k++) begin
        even_real[k] <= term(pair_sample[k][0], even_real_use[0], even_real_sign[0])
                      + term(pair_sample[k][2], even_real_use[1], even_real_sign[1])
                      + carry(even_real_use[0], even_real_sign[0])
                      + carry(even_real_use[1], even_real_sign[1]);
        even_imaginary[k] <= term(pair_sample[k][2], even_imaginary_use, negative[2])
                           + carry(even_imaginary_use, negative[2]);
        odd_real[k] <= term(pair_sample[k][1], odd_real_use[0], odd_real_sign[0])
                     + term(pair_sample[k][3], odd_real_use[1], odd_real_sign[1])
                     + carry(odd_real_use[0], odd_real_sign[0])
                     + carry(odd_real_use[1], odd_real_sign[1]);
        odd_imaginary[k] <= term(pair_sample[k][1], odd_imaginary_use[0], odd_imaginary_sign[0])
                          + term(pair_sample[k][3], odd_imaginary_use[1], odd_imaginary_sign[1])
                          + carry(odd_imaginary_use[0], odd_imaginary_sign[0])
                          + carry(odd_imaginary_use[1], odd_imaginary_sign[1]);
      end
    end
  end

  // combined phasor U per phase, with the odd words scaled by 181/256 for an odd pilot
  function automatic logic signed [SUM_BITS-1:0] scale(logic signed [SUM_BITS-1:0] value, logic odd);
    if (!odd) begin
      return value;
    end
    return value - (value >>> 2) - (value >>> 5) - (value >>> 7) - (value >>> 8);
  endfunction

  logic                         phasor_valid;
  logic                         phasor_restart;
  logic [4:0]                   phasor_pilot;
  logic [5:0]                   phasor_window;
  logic                         phasor_last;
  logic signed [SUM_BITS:0]     phasor_real [2];
  logic signed [SUM_BITS:0]     phasor_imaginary [2];
  logic [5:0]                   twiddle_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_valid <= 1'b0;
      phasor_restart <= 1'b0;
      phasor_pilot <= '0;
      phasor_window <= '0;
      phasor_last <= 1'b0;
      for (int k = 0; k < 2; k++) begin
        phasor_real[k] <= '0;
        phasor_imaginary[k] <= '0;
        twiddle_index[k] <= '0;
      end
    end else begin
      phasor_valid <= part_valid;
      phasor_restart <= part_restart;
      phasor_pilot <= part_pilot;
      phasor_window <= part_window;
      phasor_last <= part_group == 2'd3;
      for (int k = 0; k < 2; k++) begin
        phasor_real[k] <= (SUM_BITS + 1)'(even_real[k]) + (SUM_BITS + 1)'(scale(odd_real[k], part_odd));
        phasor_imaginary[k] <= (SUM_BITS + 1)'(even_imaginary[k])
                             + (SUM_BITS + 1)'(scale(odd_imaginary[k], part_odd));
        twiddle_index[k] <= 6'(part_pilot * 6'(2 * part_group + k));
      end
    end
  end

  // phase rotation by exp(-j 2 pi m p / 64), products in two cycles
  logic signed [7:0]              twiddle_cosine [2];
  logic signed [7:0]              twiddle_sine [2];
  logic signed [PRODUCT_BITS-1:0] real_by_cosine [2];
  logic signed [PRODUCT_BITS-1:0] imaginary_by_sine [2];
  logic signed [PRODUCT_BITS-1:0] imaginary_by_cosine [2];
  logic signed [PRODUCT_BITS-1:0] real_by_sine [2];

  for (genvar k = 0; k < 2; k++) begin : g_rotate
    scc_twiddle_table u_twiddle (
      .phase  (twiddle_index[k]),
      .cosine (twiddle_cosine[k]),
      .sine   (twiddle_sine[k])
    );

    scc_multiplier #(.A_BITS(SUM_BITS + 1), .B_BITS(8)) u_real_cosine (
      .clk (clk), .rst_n (rst_n), .a (phasor_real[k]), .b (twiddle_cosine[k]), .product (real_by_cosine[k])
    );

    scc_multiplier #(.A_BITS(SUM_BITS + 1), .B_BITS(8)) u_imaginary_sine (
      .clk (clk), .rst_n (rst_n), .a (phasor_imaginary[k]), .b (twiddle_sine[k]),
      .product (imaginary_by_sine[k])
    );

    scc_multiplier #(.A_BITS(SUM_BITS + 1), .B_BITS(8)) u_imaginary_cosine (
      .clk (clk), .rst_n (rst_n), .a (phasor_imaginary[k]), .b (twiddle_cosine[k]),
      .product (imaginary_by_cosine[k])
    );

    scc_multiplier #(.A_BITS(SUM_BITS + 1), .B_BITS(8)) u_real_sine (
      .clk (clk), .rst_n (rst_n), .a (phasor_real[k]), .b (twiddle_sine[k]), .product (real_by_sine[k])
    );
  end

  logic [1:0]  product_valid;
  logic [1:0]  product_restart;
  logic [1:0]  product_last;
  logic [4:0]  product_pilot [2];
  logic [5:0]  product_window [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_restart <= '0;
      product_last <= '0;
      for (int s = 0; s < 2; s++) begin
        product_pilot[s] <= '0;
        product_window[s] <= '0;
      end
    end else begin
      product_valid <= {product_valid[0], phasor_valid};
      product_restart <= {product_restart[0], phasor_restart};
      product_last <= {product_last[0], phasor_last};
      product_pilot[0] <= phasor_pilot;
      product_pilot[1] <= product_pilot[0];
      product_window[0] <= phasor_window;
      product_window[1] <= product_window[0];
    end
  end

  // (U.re + j U.im)(cos - j sin), summed over the pair, then over the four pairs into Z
  logic signed [PHASOR_BITS-1:0] pair_real;
  logic signed [PHASOR_BITS-1:0] pair_imaginary;
  logic                          sum_valid;
  logic                          sum_restart;
  logic                          sum_last;
  logic                          sum_first;
  logic [4:0]                    sum_pilot;
  logic [5:0]                    sum_window;
  logic signed [PHASOR_BITS-1:0] phasor_sum_real;
  logic signed [PHASOR_BITS-1:0] phasor_sum_imaginary;
  logic                          window_done;
  logic                          window_restart;
  logic [4:0]                    window_pilot;
  logic [5:0]                    window_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_real <= '0;
      pair_imaginary <= '0;
      sum_valid <= 1'b0;
      sum_restart <= 1'b0;
      sum_last <= 1'b0;
      sum_first <= 1'b1;
      sum_pilot <= '0;
      sum_window <= '0;
    end else begin
      pair_real <= PHASOR_BITS'(real_by_cosine[0]) + PHASOR_BITS'(imaginary_by_sine[0])
                 + PHASOR_BITS'(real_by_cosine[1]) + PHASOR_BITS'(imaginary_by_sine[1]);
      pair_imaginary <= PHASOR_BITS'(imaginary_by_cosine[0]) - PHASOR_BITS'(real_by_sine[0])
                      + PHASOR_BITS'(imaginary_by_cosine[1]) - PHASOR_BITS'(real_by_sine[1]);
      sum_valid <= product_valid[1];
      sum_restart <= product_restart[1];
      sum_last <= product_last[1];
      sum_pilot <= product_pilot[1];
      sum_window <= product_window[1];
      if (sum_valid) begin
        sum_first <= sum_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phasor_sum_real <= '0;
      phasor_sum_imaginary <= '0;
      window_done <= 1'b0;
      window_restart <= 1'b0;
      window_pilot <= '0;
      window_number <= '0;
    end else begin
      if (sum_valid) begin
        phasor_sum_real <= (sum_first ? '0 : phasor_sum_real) + pair_real;
        phasor_sum_imaginary <= (sum_first ? '0 : phasor_sum_imaginary) + pair_imaginary;
      end
      window_done <= sum_valid && sum_last;
      window_restart <= sum_restart;
      window_pilot <= sum_pilot;
      window_number <= sum_window;
    end
  end

  // Slow average, A += (Z - A) / 1024, on the CORDIC's scale with ten fraction bits. The average
  // enters the CORDIC in the window's last cycle, Z follows a cycle later, and the update, split over
  // these two cycles, lands before the next window.
  localparam int AVERAGE_BITS = CORDIC_BITS + AVERAGE_FRACTION;

  logic signed [CORDIC_BITS-1:0]  z_real;
  logic signed [CORDIC_BITS-1:0]  z_imaginary;
  logic signed [AVERAGE_BITS-1:0] average_real;
  logic signed [AVERAGE_BITS-1:0] average_imaginary;
  logic signed [AVERAGE_BITS-1:0] z_wide_real;
  logic signed [AVERAGE_BITS-1:0] z_wide_imaginary;

  assign z_real = phasor_sum_real[PHASOR_BITS-1:PHASOR_BITS-CORDIC_BITS];
  assign z_imaginary = phasor_sum_imaginary[PHASOR_BITS-1:PHASOR_BITS-CORDIC_BITS];
  assign z_wide_real = AVERAGE_BITS'(z_real) <<< AVERAGE_FRACTION;
  assign z_wide_imaginary = AVERAGE_BITS'(z_imaginary) <<< AVERAGE_FRACTION;

  logic                          z_pending;
  logic signed [CORDIC_BITS-1:0] z_held_real;
  logic signed [CORDIC_BITS-1:0] z_held_imaginary;
  logic                          z_restart;
  logic [4:0]                    z_pilot;
  logic [5:0]                    z_window;
  logic signed [AVERAGE_BITS-1:0] step_real;
  logic signed [AVERAGE_BITS-1:0] step_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_real <= '0;
      average_imaginary <= '0;
      z_pending <= 1'b0;
      z_held_real <= '0;
      z_held_imaginary <= '0;
      z_restart <= 1'b0;
      z_pilot <= '0;
      z_window <= '0;
      step_real <= '0;
      step_imaginary <= '0;
    end else begin
      if (window_done && window_restart) begin
        average_real <= z_wide_real;
        average_imaginary <= z_wide_imaginary;
      end else if (z_pending && !z_restart) begin
        average_real <= average_real + (step_real >>> AVERAGE_FRACTION);
        average_imaginary <= average_imaginary + (step_imaginary >>> AVERAGE_FRACTION);
      end
      step_real <= z_wide_real - average_real;
      step_imaginary <= z_wide_imaginary - average_imaginary;
      z_pending <= window_done;
      z_held_real <= z_real;
      z_held_imaginary <= z_imaginary;
      z_restart <= window_restart;
      z_pilot <= window_pilot;
      z_window <= window_number;
    end
  end

  // angles: tag bit 0 marks Z, the rest is restart, pilot and window
  localparam int TAG_BITS = 1 + 1 + 5 + 6;

  logic                          cordic_valid;
  logic [TAG_BITS-1:0]           cordic_tag;
  logic signed [CORDIC_BITS-1:0] cordic_x;
  logic signed [CORDIC_BITS-1:0] cordic_y;
  logic                          angle_valid;
  logic [TAG_BITS-1:0]           angle_tag;
  logic [15:0]                   angle;
  logic [CORDIC_BITS:0]          magnitude;

  assign cordic_valid = window_done || z_pending;
  assign cordic_tag = {z_pending, z_restart, z_pilot, z_window};
  assign cordic_x = z_pending ? z_held_real : average_real[AVERAGE_BITS-1:AVERAGE_FRACTION];
  assign cordic_y = z_pending ? z_held_imaginary : average_imaginary[AVERAGE_BITS-1:AVERAGE_FRACTION];

  scc_cordic #(
    .WIDTH      (CORDIC_BITS),
    .ITERATIONS (ITERATIONS),
    .TAG_BITS   (TAG_BITS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cordic_valid),
    .in_tag    (cordic_tag),
    .x         (cordic_x),
    .y         (cordic_y),
    .out_valid (angle_valid),
    .out_tag   (angle_tag),
    .angle     (angle),
    .magnitude (magnitude)
  );

  // phase difference, limited to the range that does not saturate for some pilot
  logic [15:0]        average_angle;
  logic               theta_valid;
  logic               theta_restart;
  logic [4:0]         theta_pilot;
  logic [5:0]         theta_window;
  logic signed [12:0] theta;

  logic [15:0]        difference;

  assign difference = angle - average_angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_angle <= '0;
      pilot_level <= '0;
      theta_valid <= 1'b0;
      theta_restart <= 1'b0;
      theta_pilot <= '0;
      theta_window <= '0;
      theta <= '0;
    end else begin
      theta_valid <= angle_valid && angle_tag[TAG_BITS-1];
      theta_restart <= angle_tag[11];
      theta_pilot <= angle_tag[10:6];
      theta_window <= angle_tag[5:0];
      if (angle_valid && !angle_tag[TAG_BITS-1]) begin
        average_angle <= angle;
        pilot_level <= (magnitude[CORDIC_BITS:3] > (CORDIC_BITS - 2)'(16'hffff)) ? 16'hffff
                     : 16'(magnitude[CORDIC_BITS:3]);
      end
      if (angle_tag[11]) begin
        theta <= '0;
      end else if ($signed(difference) > 16'sd4095) begin
        theta <= 13'sd4095;
      end else if ($signed(difference) < -16'sd4096) begin
        theta <= -13'sd4096;
      end else begin
        theta <= 13'(difference);
      end
    end
  end

  // r = sat16((theta S[m]) >>> 8); a limited theta saturates here for every pilot value
  logic [16:0]        scale_value;
  logic signed [30:0] scaled;

  scc_pilot_scale_table u_scale_table (
    .pilot (theta_pilot),
    .scale (scale_value)
  );

  scc_multiplier #(
    .A_BITS (18),
    .B_BITS (13)
  ) u_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, scale_value}),
    .b       (theta),
    .product (scaled)
  );

  logic [1:0] scaled_valid;
  logic [1:0] scaled_restart;
  logic [5:0] scaled_window [2];
  logic [4:0] scaled_pilot [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= '0;
      scaled_restart <= '0;
      for (int s = 0; s < 2; s++) begin
        scaled_window[s] <= '0;
        scaled_pilot[s] <= '0;
      end
    end else begin
      scaled_valid <= {scaled_valid[0], theta_valid};
      scaled_restart <= {scaled_restart[0], theta_restart};
      scaled_window[0] <= theta_window;
      scaled_window[1] <= scaled_window[0];
      scaled_pilot[0] <= theta_pilot;
      scaled_pilot[1] <= scaled_pilot[0];
    end
  end

  // Output, hold count and settling. The restart window and the 64 after it are held, and a window
  // measured with an older pilot is not reported.
  logic [6:0]  held_windows;
  logic [22:0] shifted;
  logic        reported;

  assign shifted = scaled[30:8];
  assign reported = scaled_valid[1] && scaled_pilot[1] == pilot && !pilot_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_sample <= '0;
      error_window <= '0;
      settling <= 1'b1;
      held_windows <= '0;
    end else begin
      error_valid <= reported;
      error_window <= scaled_window[1];
      if (shifted[22:15] != {8{shifted[15]}}) begin
        error_sample <= shifted[22] ? 16'h8000 : 16'h7fff;
      end else begin
        error_sample <= shifted[15:0];
      end
      if (pilot_change) begin
        settling <= 1'b1;
        held_windows <= '0;
      end else if (reported && scaled_restart[1]) begin
        held_windows <= '0;
      end else if (reported && settling) begin
        if (held_windows == 7'(HOLD_WINDOWS)) begin
          settling <= 1'b0;
        end else begin
          held_windows <= held_windows + 7'd1;
        end
      end
    end
  end

endmodule
