// Measures the pilot's phase in every 32-sample window of the corrected stream and converts it to a
// time error. Each phase's four words are combined with the word rotations, which need no multiplier,
// and the phases are taken in the pairs p, 8 - p, whose constants differ only by a conjugate and a
// word rotation, so the one pair taken per cycle needs four real products. The window phasor Z and
// its slow average A go through a folded CORDIC, and their angle difference is scaled to a time error.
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

  localparam int SLOTS = 4;
  localparam int PART_BITS = 17;
  localparam int PHASOR_BITS = 19;
  localparam int PAIR_BITS = 20;
  localparam int TWIDDLE_DIGITS = 4;
  localparam int SUM_BITS = 30;
  localparam int CORDIC_BITS = 22;
  localparam int AVERAGE_FRACTION = 10;
  localparam int AVERAGE_BITS = CORDIC_BITS + AVERAGE_FRACTION;
  localparam int HOLD_WINDOWS = 64;
  localparam int COPIES = 4;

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

  // Sample history. Slot g takes phase g + 1 on lane A and phase 7 - g (phase 0 for g = 3) on lane
  // B, in the cycle g after the window completes, when the window's newest word is g deep (depth 0
  // is in_word itself). Each phase keeps only the words that its slot still needs.
  function automatic int lane_phase(int lane, int slot);
    if (lane == 0) begin
      return slot + 1;
    end
    return slot == SLOTS - 1 ? 0 : 7 - slot;
  endfunction

  logic signed [15:0] slot_word [SLOTS][2][4];

  for (genvar g = 0; g < SLOTS; g++) begin : g_slot
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      localparam int PHASE = lane_phase(lane, g);
      localparam int DEPTH = g + 3;

      logic signed [15:0] taps [DEPTH];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int d = 0; d < DEPTH; d++) begin
            taps[d] <= '0;
          end
        end else begin
          taps[0] <= in_word[16*PHASE+:16];
          for (int d = 1; d < DEPTH; d++) begin
            taps[d] <= taps[d-1];
          end
        end
      end

      // word w of the window sits at depth g + 3 - w
      for (genvar w = 0; w < 4; w++) begin : g_word
        if (g + 3 - w == 0) begin : g_input
          assign slot_word[g][lane][w] = in_word[16*PHASE+:16];
        end else begin : g_tap
          assign slot_word[g][lane][w] = taps[g+2-w];
        end
      end
    end
  end

  // Slot selects. Slot 0 is selected whenever word 2 has just arrived, before the window is known
  // to complete; the selected words only count when it does. Each select steers 128 bits, so it is
  // held in four copies, and keep stops synthesis from merging them again.
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] select [COPIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= {slot_busy[SLOTS-2:1], complete, 1'b0};
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_select
    logic [SLOTS-1:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= {slot_busy[SLOTS-2:1], complete, in_valid && in_index[1:0] == 2'd2};
      end
    end

    assign select[c] = copy;
  end

  // Word signs. Word w of a phase on lane B of slots 0 to 2 is rotated by one more word, so that
  // it pairs with lane A. Its exponent is e = m (w + shift) mod 8, and it counts in the real or the
  // imaginary part with a sign, or in both, scaled by 1/sqrt(2), when e is odd. The odd window
  // numbers of an odd pilot add 4 to every exponent, which the product stage applies to the whole
  // window. The two words of each parity are summed and differenced, so that a part is a single
  // word, a sum or a difference.
  function automatic logic [1:0] real_weight(logic [2:0] e);
    case (e)
      3'd0, 3'd1, 3'd7: return 2'b01;
      3'd3, 3'd4, 3'd5: return 2'b11;
      default:          return 2'b00;
    endcase
  endfunction

  function automatic logic [1:0] imaginary_weight(logic [2:0] e);
    case (e)
      3'd5, 3'd6, 3'd7: return 2'b01;
      3'd1, 3'd2, 3'd3: return 2'b11;
      default:          return 2'b00;
    endcase
  endfunction

  // routing of one part: {use, negate, source}, source 0 first word, 1 second, 2 sum, 3 difference
  function automatic logic [3:0] route(logic [1:0] first, logic [1:0] second);
    if (first[0] && second[0]) begin
      return {1'b1, first[1], first[1] == second[1] ? 2'd2 : 2'd3};
    end else if (first[0]) begin
      return {1'b1, first[1], 2'd0};
    end else if (second[0]) begin
      return {1'b1, second[1], 2'd1};
    end
    return 4'b0000;
  endfunction

  // part routes of one lane: even-word real, even-word imaginary, odd-word real, odd-word imaginary
  function automatic logic [15:0] lane_routes(logic [4:0] m, logic shifted);
    logic [2:0] e [4];
    logic [2:0] v;
    for (int w = 0; w < 4; w++) begin
      v = 3'(w) + 3'(shifted);
      e[w] = 3'(m[2:0] * v);
    end
    // the even group holds the words with w + shift even
    if (shifted) begin
      return {route(real_weight(e[1]), real_weight(e[3])),
              route(imaginary_weight(e[1]), imaginary_weight(e[3])),
              route(real_weight(e[0]), real_weight(e[2])),
              route(imaginary_weight(e[0]), imaginary_weight(e[2]))};
    end
    return {route(real_weight(e[0]), real_weight(e[2])),
            route(imaginary_weight(e[0]), imaginary_weight(e[2])),
            route(real_weight(e[1]), real_weight(e[3])),
            route(imaginary_weight(e[1]), imaginary_weight(e[3]))};
  endfunction

  // pair registers: per lane the even group's two words, then the odd group's
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic       flip;
  } slot_control_t;

  slot_control_t      pair_control;
  logic signed [15:0] pair_word [2][4];
  logic [15:0]        pair_routes [2];
  logic               window_flip;

  assign window_flip = pilot[0] & in_index[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 0; w < 4; w++) begin
          pair_word[lane][w] <= '0;
        end
        pair_routes[lane] <= '0;
      end
    end else begin
      pair_control.valid <= complete || slot_busy[SLOTS-1:1] != '0;
      pair_control.slot <= complete ? 2'd0 : slot_busy[1] ? 2'd1 : slot_busy[2] ? 2'd2 : 2'd3;
      if (complete) begin
        pair_control.flip <= window_flip;
      end
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 0; w < 4; w++) begin
          pair_word[lane][w] <= '0;
          for (int g = 0; g < SLOTS; g++) begin
            // lane B words 1, 3, 0, 2 of slots 0 to 2 go to the even and odd groups
            if (select[2*lane+w/2][g]) begin
              if (lane == 1 && g < SLOTS - 1) begin
                pair_word[lane][w] <= slot_word[g][lane][(w % 2) * 2 + (w < 2 ? 1 : 0)];
              end else begin
                pair_word[lane][w] <= slot_word[g][lane][(w % 2) * 2 + (w < 2 ? 0 : 1)];
              end
            end
          end
        end
      end
      pair_routes[0] <= lane_routes(pilot, 1'b0);
      pair_routes[1] <= lane_routes(pilot, !(slot_busy[SLOTS-1]));
    end
  end

  // Parts: sums and differences of each group, routed to the real and imaginary parts. A negated
  // part is stored inverted, and its +1 travels with it.
  slot_control_t                part_control;
  logic signed [PART_BITS-1:0]  part_value [2][4];
  logic [3:0]                   part_negate [2];
  logic [1:0]                   odd_pilot [2];

  // a + b + carry as a carry-select pair of halves
  localparam int PART_LOW = PART_BITS / 2;

  function automatic logic [PART_BITS-1:0] part_add(logic [PART_BITS-1:0] a, logic [PART_BITS-1:0] b,
                                                    logic carry);
    logic [PART_LOW+1:0]          low;
    logic [PART_BITS-PART_LOW:0]  high [2];
    low = {1'b0, a[PART_LOW-1:0], 1'b1} + {1'b0, b[PART_LOW-1:0], carry};
    high[0] = {a[PART_BITS-1:PART_LOW], 1'b1} + {b[PART_BITS-1:PART_LOW], 1'b0};
    high[1] = {a[PART_BITS-1:PART_LOW], 1'b1} + {b[PART_BITS-1:PART_LOW], 1'b1};
    return {low[PART_LOW+1] ? high[1][PART_BITS-PART_LOW:1] : high[0][PART_BITS-PART_LOW:1], low[PART_LOW:1]};
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_part
    logic signed [PART_BITS-1:0] even_first;
    logic signed [PART_BITS-1:0] even_second;
    logic signed [PART_BITS-1:0] odd_first;
    logic signed [PART_BITS-1:0] odd_second;
    logic signed [PART_BITS-1:0] sum [2];
    logic signed [PART_BITS-1:0] difference [2];

    assign even_first = PART_BITS'(pair_word[lane][0]);
    assign even_second = PART_BITS'(pair_word[lane][1]);
    assign odd_first = PART_BITS'(pair_word[lane][2]);
    assign odd_second = PART_BITS'(pair_word[lane][3]);
    assign sum[0] = part_add(even_first, even_second, 1'b0);
    assign difference[0] = part_add(even_first, ~even_second, 1'b1);
    assign sum[1] = part_add(odd_first, odd_second, 1'b0);
    assign difference[1] = part_add(odd_first, ~odd_second, 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          part_value[lane][k] <= '0;
        end
        part_negate[lane] <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          logic [3:0]                  r;
          logic signed [PART_BITS-1:0] chosen;
          r = pair_routes[lane][15-4*k-:4];
          case (r[1:0])
            2'd0:    chosen = k < 2 ? even_first : odd_first;
            2'd1:    chosen = k < 2 ? even_second : odd_second;
            2'd2:    chosen = sum[k/2];
            default: chosen = difference[k/2];
          endcase
          part_value[lane][k] <= r[3] ? chosen ^ {PART_BITS{r[2]}} : '0;
          part_negate[lane][k] <= r[3] & r[2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_control <= '0;
    end else begin
      part_control <= pair_control;
    end
  end

  // the odd-pilot flag gates 380 bits of the next stage, so each lane and part has its own copy
  for (genvar lane = 0; lane < 2; lane++) begin : g_odd
    for (genvar k = 0; k < 2; k++) begin : g_copy
      logic copy;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          copy <= 1'b0;
        end else begin
          copy <= pilot[0];
        end
      end

      assign odd_pilot[lane][k] = copy;
    end
  end

  // Phasors U = even part + odd part, the odd part scaled by 1/2 + 1/8 + 1/16 + 1/64 + 1/256 (181/256,
  // 1/sqrt(2) within 0.02%) for an odd pilot. The scale must be that close because it sets the weight
  // of the diagonal words against the others, and the window sum has its nulls only for equal weights.
  // The six terms are reduced to carry-save form in one cycle and added in the next.
  typedef struct packed {
    logic [PHASOR_BITS-1:0] sum;
    logic [PHASOR_BITS-1:0] carry;
  } carry_save_t;

  function automatic carry_save_t combine(logic signed [PART_BITS-1:0] even_part, logic even_negate,
                                          logic signed [PART_BITS-1:0] odd_part, logic odd_negate,
                                          logic odd);
    logic signed [PHASOR_BITS-1:0] wide;
    logic signed [PHASOR_BITS-1:0] half;
    logic signed [PHASOR_BITS-1:0] eighth;
    logic signed [PHASOR_BITS-1:0] sixteenth;
    logic signed [PHASOR_BITS-1:0] sixty_fourth;
    logic signed [PHASOR_BITS-1:0] two_fifty_sixth;
    logic [PHASOR_BITS-1:0]        rows [6];
    logic [PHASOR_BITS-1:0]        sum [4];
    logic [PHASOR_BITS-1:0]        carry [4];
    wide = PHASOR_BITS'(odd_part);
    half = wide >>> 1;
    eighth = wide >>> 3;
    sixteenth = wide >>> 4;
    sixty_fourth = wide >>> 6;
    two_fifty_sixth = wide >>> 8;
    rows[0] = PHASOR_BITS'(even_part);
    rows[1] = odd ? half : wide;
    rows[2] = odd ? eighth : '0;
    rows[3] = odd ? sixteenth : '0;
    rows[4] = odd ? sixty_fourth : '0;
    rows[5] = odd ? two_fifty_sixth : '0;
    // the +1 of the inverted parts fills the free low bits of two carries
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = (((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1)
             | PHASOR_BITS'(even_negate);
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = (((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1)
             | PHASOR_BITS'(odd_negate);
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = (((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1);
    sum[3] = sum[2] ^ carry[2] ^ carry[1];
    carry[3] = (((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1);
    return '{sum: sum[3], carry: carry[3]};
  endfunction

  slot_control_t                 reduced_control;
  carry_save_t                   reduced_real [2];
  carry_save_t                   reduced_imaginary [2];
  slot_control_t                 phasor_control;
  logic signed [PHASOR_BITS-1:0] phasor_real [2];
  logic signed [PHASOR_BITS-1:0] phasor_imaginary [2];
  logic signed [PHASOR_BITS-1:0] phase_zero_real;
  logic signed [PHASOR_BITS-1:0] phase_zero_imaginary;
  logic                          reduced_last;

  assign reduced_last = reduced_control.slot == 2'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_control <= '0;
      phasor_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        reduced_real[lane] <= '0;
        reduced_imaginary[lane] <= '0;
        phasor_real[lane] <= '0;
        phasor_imaginary[lane] <= '0;
      end
      phase_zero_real <= '0;
      phase_zero_imaginary <= '0;
    end else begin
      reduced_control <= part_control;
      phasor_control <= reduced_control;
      phase_zero_real <= reduced_real[1].sum + reduced_real[1].carry;
      phase_zero_imaginary <= reduced_imaginary[1].sum + reduced_imaginary[1].carry;
      for (int lane = 0; lane < 2; lane++) begin
        reduced_real[lane] <= combine(part_value[lane][0], part_negate[lane][0], part_value[lane][2],
                                      part_negate[lane][2], odd_pilot[lane][0]);
        reduced_imaginary[lane] <= combine(part_value[lane][1], part_negate[lane][1],
                                           part_value[lane][3], part_negate[lane][3], odd_pilot[lane][1]);
        if (lane == 1 && reduced_last) begin
          phasor_real[lane] <= '0;
          phasor_imaginary[lane] <= '0;
        end else begin
          phasor_real[lane] <= reduced_real[lane].sum + reduced_real[lane].carry;
          phasor_imaginary[lane] <= reduced_imaginary[lane].sum + reduced_imaginary[lane].carry;
        end
      end
    end
  end

  // Pair sums S = U_A + U_B and differences D = U_A - U_B; the last slot passes phase 4 alone and
  // phase 0 as the extra phasor E, whose constant is 127, negated here for a negated window.
  slot_control_t                 sum_control;
  logic signed [PAIR_BITS-1:0]   pair_sum_real;
  logic signed [PAIR_BITS-1:0]   pair_sum_imaginary;
  logic signed [PAIR_BITS-1:0]   pair_difference_real;
  logic signed [PAIR_BITS-1:0]   pair_difference_imaginary;
  logic signed [PHASOR_BITS-1:0] extra_real;
  logic signed [PHASOR_BITS-1:0] extra_imaginary;
  logic                          last_slot;
  logic signed [PHASOR_BITS-1:0] negated_real;
  logic signed [PHASOR_BITS-1:0] negated_imaginary;

  assign last_slot = phasor_control.slot == 2'(SLOTS - 1);
  assign negated_real = -phase_zero_real;
  assign negated_imaginary = -phase_zero_imaginary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_control <= '0;
      pair_sum_real <= '0;
      pair_sum_imaginary <= '0;
      pair_difference_real <= '0;
      pair_difference_imaginary <= '0;
      extra_real <= '0;
      extra_imaginary <= '0;
    end else begin
      sum_control <= phasor_control;
      pair_sum_real <= PAIR_BITS'(phasor_real[0]) + PAIR_BITS'(phasor_real[1]);
      pair_sum_imaginary <= PAIR_BITS'(phasor_imaginary[0]) + PAIR_BITS'(phasor_imaginary[1]);
      pair_difference_real <= PAIR_BITS'(phasor_real[0]) - PAIR_BITS'(phasor_real[1]);
      pair_difference_imaginary <= PAIR_BITS'(phasor_imaginary[0]) - PAIR_BITS'(phasor_imaginary[1]);
      extra_real <= !last_slot ? '0 : phasor_control.flip ? negated_real : phase_zero_real;
      extra_imaginary <= !last_slot ? '0 : phasor_control.flip ? negated_imaginary : phase_zero_imaginary;
    end
  end

  // Pair constant exp(-j 2 pi m k / 64) = cos - j sin for slot k - 1, from the 8-bit table, as
  // radix-4 Booth digits {negative, two, one}. An odd pilot in an odd window negates the window, so
  // the digits are negated. The imaginary tree takes -sin. Each tree has its own copy of the digits.
  logic [5:0]        twiddle_index;
  logic signed [7:0] twiddle_cosine;
  logic signed [7:0] twiddle_sine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_index <= '0;
    end else begin
      twiddle_index <= 6'(pilot) * (6'(reduced_control.slot) + 6'd1);
    end
  end

  scc_twiddle_table u_twiddle (
    .phase  (twiddle_index),
    .cosine (twiddle_cosine),
    .sine   (twiddle_sine)
  );

  function automatic logic [3*TWIDDLE_DIGITS-1:0] booth(logic signed [7:0] value, logic negate);
    logic [8:0] extended;
    logic [2:0] digit;
    logic [3*TWIDDLE_DIGITS-1:0] result;
    extended = {value, 1'b0};
    for (int i = 0; i < TWIDDLE_DIGITS; i++) begin
      digit = extended[2*i+:3];
      result[3*i] = digit[1] ^ digit[0];
      result[3*i+1] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      result[3*i+2] = digit[2] ^ negate;
    end
    return result;
  endfunction

  logic [3*TWIDDLE_DIGITS-1:0] digits_cosine [2];
  logic [3*TWIDDLE_DIGITS-1:0] digits_sine [2];

  for (genvar t = 0; t < 2; t++) begin : g_digits
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        digits_cosine[t] <= '0;
        digits_sine[t] <= '0;
      end else begin
        digits_cosine[t] <= booth(twiddle_cosine, phasor_control.flip);
        digits_sine[t] <= booth(twiddle_sine, phasor_control.flip ^ (t == 1));
      end
    end
  end

  // Product trees, one per part of Z: cos x S + sin x D. Rows carry their sign bit inverted, and the
  // sign weights go into one constant. The +1 of a negative digit sits in the free low bits of the
  // next row of its product, and the last digits' go into the constant's row.
  function automatic logic [SUM_BITS-1:0] row_constant();
    logic [SUM_BITS-1:0] value;
    value = '0;
    for (int i = 0; i < TWIDDLE_DIGITS; i++) begin
      value = value - 2 * (SUM_BITS'(1) << (PAIR_BITS + 2 * i));
    end
    return value;
  endfunction

  localparam logic [SUM_BITS-1:0] ROW_CONSTANT = row_constant();
  localparam int TREE_ROWS = 2 * TWIDDLE_DIGITS + 1;
  localparam int LAST = TWIDDLE_DIGITS - 1;

  logic [SUM_BITS-1:0] tree_sum [2];
  logic [SUM_BITS-1:0] tree_carry [2];

  for (genvar t = 0; t < 2; t++) begin : g_tree
    logic signed [PAIR_BITS-1:0] first;
    logic signed [PAIR_BITS-1:0] second;
    logic [SUM_BITS-1:0]         rows [TREE_ROWS];
    logic [SUM_BITS-1:0]         spare;
    logic [SUM_BITS-1:0]         sum;
    logic [SUM_BITS-1:0]         carry;

    assign first = t == 0 ? pair_sum_real : pair_sum_imaginary;
    assign second = t == 0 ? pair_difference_imaginary : pair_difference_real;

    for (genvar i = 0; i < TWIDDLE_DIGITS; i++) begin : g_digit
      logic [2:0]          cosine_digit;
      logic [2:0]          sine_digit;
      logic [PAIR_BITS:0]  cosine_row;
      logic [PAIR_BITS:0]  sine_row;
      logic [SUM_BITS-1:0] cosine_low;
      logic [SUM_BITS-1:0] sine_low;

      assign cosine_digit = digits_cosine[t][3*i+:3];
      assign sine_digit = digits_sine[t][3*i+:3];
      assign cosine_row = (cosine_digit[0] ? (PAIR_BITS + 1)'(first) : '0)
                        ^ (cosine_digit[1] ? (PAIR_BITS + 1)'(first) << 1 : '0)
                        ^ {(PAIR_BITS + 1){cosine_digit[2]}};
      assign sine_row = (sine_digit[0] ? (PAIR_BITS + 1)'(second) : '0)
                      ^ (sine_digit[1] ? (PAIR_BITS + 1)'(second) << 1 : '0)
                      ^ {(PAIR_BITS + 1){sine_digit[2]}};

      if (i == 0) begin : g_first
        assign cosine_low = '0;
        assign sine_low = '0;
      end else begin : g_later
        assign cosine_low = SUM_BITS'(digits_cosine[t][3*i-1]) << (2 * i - 2);
        assign sine_low = SUM_BITS'(digits_sine[t][3*i-1]) << (2 * i - 2);
      end

      assign rows[2*i] = (SUM_BITS'({~cosine_row[PAIR_BITS], cosine_row[PAIR_BITS-1:0]}) << (2 * i))
                       | cosine_low;
      assign rows[2*i+1] = (SUM_BITS'({~sine_row[PAIR_BITS], sine_row[PAIR_BITS-1:0]}) << (2 * i))
                         | sine_low;
    end

    always_comb begin
      spare = ROW_CONSTANT;
      spare[2*LAST] = digits_cosine[t][3*LAST+2] ^ digits_sine[t][3*LAST+2];
      spare[2*LAST+1] = digits_cosine[t][3*LAST+2] & digits_sine[t][3*LAST+2];
    end

    assign rows[2*TWIDDLE_DIGITS] = spare;

    scc_carry_save_tree #(
      .ROWS  (TREE_ROWS),
      .WIDTH (SUM_BITS)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    assign tree_sum[t] = sum;
    assign tree_carry[t] = carry;
  end

  slot_control_t                 tree_control;
  logic [SUM_BITS-1:0]           tree_sum_q [2];
  logic [SUM_BITS-1:0]           tree_carry_q [2];
  logic signed [PHASOR_BITS-1:0] tree_extra [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_control <= '0;
      for (int t = 0; t < 2; t++) begin
        tree_sum_q[t] <= '0;
        tree_carry_q[t] <= '0;
        tree_extra[t] <= '0;
      end
    end else begin
      tree_control <= sum_control;
      for (int t = 0; t < 2; t++) begin
        tree_sum_q[t] <= tree_sum[t];
        tree_carry_q[t] <= tree_carry[t];
      end
      tree_extra[0] <= extra_real;
      tree_extra[1] <= extra_imaginary;
    end
  end

  // Window sums, kept in carry-save form while the slots arrive, with 127 E = 128 E - E from the
  // last slot. The first slot of a window replaces the running sum, and the cycle after the last slot
  // adds it up into Z.
  logic [SUM_BITS-1:0]        running_sum [2];
  logic [SUM_BITS-1:0]        running_carry [2];
  logic signed [SUM_BITS-1:0] window_sum [2];
  logic                       window_ready;
  logic                       window_done;

  localparam int HALF = SUM_BITS / 2;

  for (genvar t = 0; t < 2; t++) begin : g_window
    logic [SUM_BITS-1:0] rows [6];
    logic [SUM_BITS-1:0] sum [4];
    logic [SUM_BITS-1:0] carry [4];
    logic [HALF:0]       low;
    logic                low_carry;
    logic [HALF-1:0]     high;
    logic [HALF:0]       high_plus_one_wide;
    logic [HALF-1:0]     high_plus_one;

    // Z is added as a carry-select pair of halves, which keeps every adder short
    assign low = (HALF + 1)'(running_sum[t][HALF-1:0]) + (HALF + 1)'(running_carry[t][HALF-1:0]);
    assign low_carry = low[HALF];
    assign high = running_sum[t][SUM_BITS-1:HALF] + running_carry[t][SUM_BITS-1:HALF];
    assign high_plus_one_wide = {running_sum[t][SUM_BITS-1:HALF], 1'b1}
                              + {running_carry[t][SUM_BITS-1:HALF], 1'b1};
    assign high_plus_one = high_plus_one_wide[HALF:1];

    assign rows[0] = running_sum[t];
    assign rows[1] = running_carry[t];
    assign rows[2] = tree_sum_q[t];
    assign rows[3] = tree_carry_q[t];
    assign rows[4] = SUM_BITS'(tree_extra[t]) << 7;
    assign rows[5] = ~SUM_BITS'(tree_extra[t]);

    // the +1 of the inverted extra row fills the free low bit of a carry
    assign sum[0] = rows[0] ^ rows[1] ^ rows[2];
    assign carry[0] = (((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1)
                    | SUM_BITS'(1'b1);
    assign sum[1] = rows[3] ^ rows[4] ^ rows[5];
    assign carry[1] = (((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1);
    assign sum[2] = sum[0] ^ carry[0] ^ sum[1];
    assign carry[2] = (((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1);
    assign sum[3] = sum[2] ^ carry[2] ^ carry[1];
    assign carry[3] = (((sum[2] & carry[2]) | (sum[2] & carry[1]) | (carry[2] & carry[1])) << 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running_sum[t] <= '0;
        running_carry[t] <= '0;
        window_sum[t] <= '0;
      end else begin
        if (tree_control.slot == '0) begin
          running_sum[t] <= tree_sum_q[t];
          running_carry[t] <= tree_carry_q[t];
        end else begin
          running_sum[t] <= sum[3];
          running_carry[t] <= carry[3];
        end
        if (window_ready) begin
          window_sum[t] <= {low_carry ? high_plus_one : high, low[HALF-1:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_ready <= tree_control.valid && tree_control.slot == 2'(SLOTS - 1);
      window_done <= window_ready;
    end
  end

  // Window facts: restart, pilot and window number. They are copied along while the window's slots
  // pass, so that a following window can already be taken in.
  typedef struct packed {
    logic       restart;
    logic [4:0] pilot;
    logic [5:0] window;
  } window_facts_t;

  window_facts_t facts_taken;
  window_facts_t facts_paired;
  window_facts_t facts_summed;
  window_facts_t facts_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      facts_taken <= '0;
      facts_paired <= '0;
      facts_summed <= '0;
      facts_done <= '0;
    end else begin
      if (complete) begin
        facts_taken <= '{restart: restart_pending, pilot: pilot, window: in_index[7:2]};
      end
      if (pair_control.valid && pair_control.slot == 2'(SLOTS - 1)) begin
        facts_paired <= facts_taken;
      end
      if (sum_control.valid && sum_control.slot == 2'(SLOTS - 1)) begin
        facts_summed <= facts_paired;
      end
      if (window_ready) begin
        facts_done <= facts_summed;
      end
    end
  end

  // Slow average, A += (Z - A) / 1024, on the scale of Z[29:8] with ten fraction bits. A enters the
  // CORDIC first and Z two cycles later, and the update lands in between: the step
  // (Z 2^10 - A) >>> 10 = Z - (A >>> 10) - 1, the 1 only when A has fraction bits, is taken as A
  // enters, then A's lower half gets the step and its upper half the rest and the carry a cycle later.
  // The step is a carry-select pair of halves.
  localparam int TAG_BITS = 1 + $bits(window_facts_t);
  localparam int NORMAL_BITS = 16;
  localparam int WORD = AVERAGE_BITS;
  localparam int STEP_BITS = CORDIC_BITS + 1;
  localparam int STEP_LOW = STEP_BITS / 2;
  localparam int AVERAGE_HALF = AVERAGE_BITS / 2;

  logic signed [CORDIC_BITS-1:0]  z_real;
  logic signed [CORDIC_BITS-1:0]  z_imaginary;
  logic signed [AVERAGE_BITS-1:0] average_real;
  logic signed [AVERAGE_BITS-1:0] average_imaginary;
  logic signed [STEP_BITS-1:0]    step [2];
  logic signed [STEP_BITS-1:0]    step_next [2];
  logic [AVERAGE_HALF:0]          average_low [2];
  logic [AVERAGE_HALF-1:0]        average_high [2];
  logic [1:0]                     low_carry;
  logic [1:0]                     whole_fraction;

  assign z_real = window_sum[0][SUM_BITS-1:SUM_BITS-CORDIC_BITS];
  assign z_imaginary = window_sum[1][SUM_BITS-1:SUM_BITS-CORDIC_BITS];

  for (genvar t = 0; t < 2; t++) begin : g_average
    logic signed [AVERAGE_BITS-1:0] current;
    logic [STEP_BITS-1:0]           target;
    logic [STEP_BITS-1:0]           whole;
    logic                           carry_in;
    logic [STEP_LOW+1:0]            step_low;
    logic [STEP_BITS-STEP_LOW:0]    step_high [2];
    logic [AVERAGE_BITS-1:0]        addend;
    logic [AVERAGE_HALF:0]          low;
    logic [AVERAGE_HALF:0]          high;

    assign current = t == 0 ? average_real : average_imaginary;
    assign target = STEP_BITS'(t == 0 ? z_real : z_imaginary);
    assign whole = ~STEP_BITS'($signed(current[AVERAGE_BITS-1:AVERAGE_FRACTION]));
    assign carry_in = whole_fraction[t];

    // the carry-in rides on an extra low bit
    assign step_low = {1'b0, target[STEP_LOW-1:0], 1'b1} + {1'b0, whole[STEP_LOW-1:0], carry_in};
    for (genvar c = 0; c < 2; c++) begin : g_step_high
      assign step_high[c] = {target[STEP_BITS-1:STEP_LOW], 1'b1} + {whole[STEP_BITS-1:STEP_LOW], 1'(c)};
    end
    assign step_next[t] = {step_low[STEP_LOW+1] ? step_high[1][STEP_BITS-STEP_LOW:1]
                                                : step_high[0][STEP_BITS-STEP_LOW:1],
                           step_low[STEP_LOW:1]};

    assign addend = AVERAGE_BITS'(step[t]);
    assign low = (AVERAGE_HALF + 1)'(current[AVERAGE_HALF-1:0])
               + (AVERAGE_HALF + 1)'(addend[AVERAGE_HALF-1:0]);
    assign high = {current[AVERAGE_BITS-1:AVERAGE_HALF], 1'b1}
                + {addend[AVERAGE_BITS-1:AVERAGE_HALF], low_carry[t]};
    assign average_low[t] = low;
    assign average_high[t] = high[AVERAGE_HALF:1];
  end

  // Normalization. The CORDIC takes 16-bit vectors, so each vector is shifted left by the sign bits
  // that its two parts share, which keeps 15 to 16 bits of it whatever the pilot's level. Angles do
  // not change, and the average's shift goes along in the tag to rescale its magnitude. A prefix OR
  // finds the leading bit, so the count has a logarithmic depth.
  function automatic logic [4:0] spare_signs(logic [WORD-1:0] a, logic [WORD-1:0] b);
    logic [WORD-2:0] spread;
    logic [WORD-2:0] above;
    logic [WORD-2:0] leading;
    logic [4:0]      count;
    spread = (a[WORD-2:0] ^ {(WORD - 1){a[WORD-1]}}) | (b[WORD-2:0] ^ {(WORD - 1){b[WORD-1]}});
    above = spread;
    for (int d = 1; d < WORD; d = 2 * d) begin
      above = above | (above >> d);
    end
    leading = above & ~(above >> 1);
    count = '0;
    for (int i = 0; i < WORD - 1; i++) begin
      count = count | ({5{leading[i]}} & 5'(WORD - 2 - i));
    end
    return count;
  endfunction

  logic [4:0]          average_shift;
  logic [4:0]          z_shift;
  logic                cordic_ready;
  logic                waiting;
  logic [1:0]          entered;
  logic                load_average;
  logic                load_z;
  logic                cordic_valid;
  logic [TAG_BITS-1:0] cordic_tag;
  logic [WORD-1:0]     source_real;
  logic [WORD-1:0]     source_imaginary;
  logic [4:0]          source_shift;
  logic [WORD-1:0]     shifted_real;
  logic [WORD-1:0]     shifted_imaginary;
  logic signed [NORMAL_BITS-1:0] cordic_x;
  logic signed [NORMAL_BITS-1:0] cordic_y;

  // A is loaded for the CORDIC in a cycle before a ready one, Z two cycles later
  assign load_average = (waiting || window_done) && !cordic_ready;
  assign load_z = entered[1];
  assign source_real = load_z ? WORD'(window_sum[0]) : average_real;
  assign source_imaginary = load_z ? WORD'(window_sum[1]) : average_imaginary;
  assign source_shift = load_z ? z_shift : average_shift;
  assign shifted_real = source_real << source_shift;
  assign shifted_imaginary = source_imaginary << source_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      entered <= '0;
      average_real <= '0;
      average_imaginary <= '0;
      step <= '{default: '0};
      low_carry <= '0;
      whole_fraction <= '0;
      average_shift <= '0;
      z_shift <= '0;
      cordic_valid <= 1'b0;
      cordic_tag <= '0;
      cordic_x <= '0;
      cordic_y <= '0;
    end else begin
      waiting <= (waiting || window_done) && cordic_ready;
      entered <= {entered[0], load_average};
      // A has no fraction bits; A is steady from one cycle after its update to the next load
      whole_fraction <= {average_imaginary[AVERAGE_FRACTION-1:0] == '0,
                         average_real[AVERAGE_FRACTION-1:0] == '0};
      if (load_average) begin
        step <= step_next;
      end
      if (entered[0]) begin
        low_carry <= {average_low[1][AVERAGE_HALF], average_low[0][AVERAGE_HALF]};
      end
      if (entered[1] && facts_done.restart) begin
        average_real <= AVERAGE_BITS'(z_real) <<< AVERAGE_FRACTION;
        average_imaginary <= AVERAGE_BITS'(z_imaginary) <<< AVERAGE_FRACTION;
      end else if (entered[0]) begin
        average_real[AVERAGE_HALF-1:0] <= average_low[0][AVERAGE_HALF-1:0];
        average_imaginary[AVERAGE_HALF-1:0] <= average_low[1][AVERAGE_HALF-1:0];
      end else if (entered[1]) begin
        average_real[AVERAGE_BITS-1:AVERAGE_HALF] <= average_high[0];
        average_imaginary[AVERAGE_BITS-1:AVERAGE_HALF] <= average_high[1];
      end
      average_shift <= spare_signs(average_real, average_imaginary);
      z_shift <= spare_signs(WORD'(window_sum[0]), WORD'(window_sum[1]));
      cordic_valid <= load_average || load_z;
      cordic_tag <= load_z ? {1'b1, facts_done} : {1'b0, (TAG_BITS - 6)'(0), average_shift};
      cordic_x <= shifted_real[WORD-1:WORD-NORMAL_BITS];
      cordic_y <= shifted_imaginary[WORD-1:WORD-NORMAL_BITS];
    end
  end

  // angles: tag bit 12 marks Z, the rest are the window facts, or the average's shift
  logic                  angle_valid;
  logic [TAG_BITS-1:0]   angle_tag;
  logic [15:0]           angle;
  logic [NORMAL_BITS:0]  magnitude;

  scc_cordic #(
    .WIDTH    (NORMAL_BITS),
    .TAG_BITS (TAG_BITS)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready     (cordic_ready),
    .in_valid  (cordic_valid),
    .in_tag    (cordic_tag),
    .x         (cordic_x),
    .y         (cordic_y),
    .out_valid (angle_valid),
    .out_tag   (angle_tag),
    .angle     (angle),
    .magnitude (magnitude)
  );

  // phase difference, then limited to the range that does not saturate for some pilot
  window_facts_t      angle_facts;
  logic               difference_valid;
  logic               difference_restart;
  logic [15:0]        difference_q;
  logic [15:0]        average_angle;
  logic               theta_valid;
  logic               theta_restart;
  logic [4:0]         theta_pilot;
  logic [5:0]         theta_window;
  logic signed [12:0] theta;
  logic [15:0]        difference;

  // PILOT_LEVEL is the magnitude of A's top 22 bits over 8, that is the normalized magnitude times
  // 8 / 2^shift.
  localparam int LEVEL_BITS = NORMAL_BITS + 4;

  logic [LEVEL_BITS-1:0] level;

  assign level = {magnitude, 3'b000} >> angle_tag[4:0];
  assign angle_facts = angle_tag[TAG_BITS-2:0];
  assign difference = angle - average_angle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_angle <= '0;
      pilot_level <= '0;
      difference_valid <= 1'b0;
      difference_restart <= 1'b0;
      difference_q <= '0;
      theta_valid <= 1'b0;
      theta_restart <= 1'b0;
      theta_pilot <= '0;
      theta_window <= '0;
      theta <= '0;
    end else begin
      difference_valid <= angle_valid && angle_tag[TAG_BITS-1];
      difference_restart <= angle_facts.restart;
      difference_q <= difference;
      theta_valid <= difference_valid;
      if (angle_valid && angle_tag[TAG_BITS-1]) begin
        theta_restart <= angle_facts.restart;
        theta_pilot <= angle_facts.pilot;
        theta_window <= angle_facts.window;
      end
      if (angle_valid && !angle_tag[TAG_BITS-1]) begin
        average_angle <= angle;
        pilot_level <= level[LEVEL_BITS-1:16] != '0 ? 16'hffff : level[15:0];
      end
      if (difference_restart) begin
        theta <= '0;
      end else if ($signed(difference_q) > 16'sd4095) begin
        theta <= 13'sd4095;
      end else if ($signed(difference_q) < -16'sd4096) begin
        theta <= -13'sd4096;
      end else begin
        theta <= 13'(difference_q);
      end
    end
  end

  // Time error r = sat16((theta S[m]) >>> 8), three radix-4 Booth digits of S[m] per cycle, most
  // significant first, kept in carry-save form and added once at the end. The scale follows the
  // pilot register, which a reported window shares.
  localparam int SCALE_DIGITS = 9;
  localparam int PRODUCT_BITS = 30;

  logic [16:0]               scale_value;
  logic [3*SCALE_DIGITS-1:0] scale_digits;
  logic [3*SCALE_DIGITS-1:0] digit_queue;
  logic signed [12:0]        factor;
  logic [2:0]                product_step;
  logic [PRODUCT_BITS-1:0]   partial_sum;
  logic [PRODUCT_BITS-1:0]   partial_carry;
  logic [PRODUCT_BITS-9:0]   product;
  logic [1:0]                scaled_valid;
  logic                      scaled_restart;
  logic [4:0]                scaled_pilot;
  logic [5:0]                scaled_window;

  scc_pilot_scale_table u_scale_table (
    .pilot (pilot),
    .scale (scale_value)
  );

  function automatic logic [3*SCALE_DIGITS-1:0] scale_booth(logic [16:0] value);
    logic [18:0] extended;
    logic [2:0]  digit;
    logic [3*SCALE_DIGITS-1:0] result;
    extended = {1'b0, value, 1'b0};
    for (int i = 0; i < SCALE_DIGITS; i++) begin
      digit = extended[2*i+:3];
      result[3*i] = digit[1] ^ digit[0];
      result[3*i+1] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      result[3*i+2] = digit[2];
    end
    return result;
  endfunction

  localparam int PRODUCT_HALF = PRODUCT_BITS / 2;

  logic [PRODUCT_BITS-1:0] full_product;
  logic [PRODUCT_HALF:0]   product_low;
  logic [PRODUCT_HALF-1:0] product_high;
  logic [PRODUCT_HALF:0]   product_high_plus_one;
  logic [PRODUCT_BITS-1:0] scale_rows [6];

  // the final add as a carry-select pair of halves
  assign product_low = (PRODUCT_HALF + 1)'(partial_sum[PRODUCT_HALF-1:0])
                     + (PRODUCT_HALF + 1)'(partial_carry[PRODUCT_HALF-1:0]);
  assign product_high = partial_sum[PRODUCT_BITS-1:PRODUCT_HALF] + partial_carry[PRODUCT_BITS-1:PRODUCT_HALF];
  assign product_high_plus_one = {partial_sum[PRODUCT_BITS-1:PRODUCT_HALF], 1'b1}
                               + {partial_carry[PRODUCT_BITS-1:PRODUCT_HALF], 1'b1};
  assign full_product = {product_low[PRODUCT_HALF] ? product_high_plus_one[PRODUCT_HALF:1] : product_high,
                         product_low[PRODUCT_HALF-1:0]};

  logic [PRODUCT_BITS-1:0] scale_sum;
  logic [PRODUCT_BITS-1:0] scale_carry;

  assign scale_rows[0] = partial_sum << 6;
  assign scale_rows[1] = partial_carry << 6;

  for (genvar j = 0; j < 3; j++) begin : g_scale_row
    logic [2:0]  digit;
    logic [13:0] row;

    assign digit = digit_queue[3*SCALE_DIGITS-1-3*j-:3];
    assign row = (digit[0] ? 14'(factor) : '0) ^ (digit[1] ? 14'(factor) << 1 : '0) ^ {14{digit[2]}};
    assign scale_rows[j+2] = PRODUCT_BITS'(signed'(row)) << (4 - 2 * j);
  end

  assign scale_rows[5] = PRODUCT_BITS'({digit_queue[3*SCALE_DIGITS-1], 1'b0,
                                       digit_queue[3*SCALE_DIGITS-4], 1'b0,
                                       digit_queue[3*SCALE_DIGITS-7]});

  scc_carry_save_tree #(
    .ROWS  (6),
    .WIDTH (PRODUCT_BITS)
  ) u_scale_tree (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_digits <= '0;
      digit_queue <= '0;
      factor <= '0;
      product_step <= '0;
      partial_sum <= '0;
      partial_carry <= '0;
      product <= '0;
      scaled_valid <= '0;
      scaled_restart <= 1'b0;
      scaled_pilot <= '0;
      scaled_window <= '0;
    end else begin
      scale_digits <= scale_booth(scale_value);
      if (theta_valid) begin
        digit_queue <= scale_digits;
        factor <= theta;
      end else begin
        digit_queue <= digit_queue << 9;
      end
      if (product_step[0]) begin
        scaled_restart <= theta_restart;
        scaled_pilot <= theta_pilot;
        scaled_window <= theta_window;
      end
      product_step <= {product_step[1:0], theta_valid};
      if (product_step != '0) begin
        partial_sum <= scale_sum;
        partial_carry <= scale_carry;
      end else begin
        partial_sum <= '0;
        partial_carry <= '0;
      end
      product <= full_product[PRODUCT_BITS-1:8];
      scaled_valid <= {scaled_valid[0], product_step[2]};
    end
  end

  // Output, hold count and settling. The restart window and the 64 after it are held, and a window
  // measured with an older pilot is not reported.
  logic [21:0] shifted;
  logic [6:0]  held_windows;
  logic        reported;

  assign shifted = product;
  assign reported = scaled_valid[1] && scaled_pilot == pilot && !pilot_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_sample <= '0;
      error_window <= '0;
      settling <= 1'b1;
      held_windows <= '0;
    end else begin
      error_valid <= reported;
      error_window <= scaled_window;
      if (shifted[21:15] != {7{shifted[15]}}) begin
        error_sample <= shifted[21] ? 16'h8000 : 16'h7fff;
      end else begin
        error_sample <= shifted[15:0];
      end
      if (pilot_change) begin
        settling <= 1'b1;
        held_windows <= '0;
      end else if (reported && scaled_restart) begin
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
