// Measures the pilot's phase in a 63-sample triangle window every 32 samples and converts it to a
// time error. Each 32-sample frame is taken phase by phase: the four words of a phase are combined
// with the word rotations, which need no multiplier, into their sum A and moment B, and these give
// the frame's rising and falling halves. A window adds the rising half of one frame to the falling
// half of the next before the twiddle products, and the phases are taken in the pairs p, 8 - p, whose
// constants differ only by a conjugate and a word rotation, so the one pair taken per cycle needs
// four real products. The window phasor Z and its slow average A go through a folded CORDIC, and
// their angle difference is scaled to a time error.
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
  localparam int MOMENT_BITS = 19;
  localparam int TRIPLE_BITS = 18;
  localparam int PHASOR_BITS = 19;
  localparam int COMBINE_BITS = PHASOR_BITS + 8;
  localparam int RISING_BITS = 23;
  localparam int FULL_BITS = 24;
  localparam int COLUMN_BITS = 20;
  localparam int PAIR_BITS = 21;
  localparam int TWIDDLE_DIGITS = 4;
  localparam int SUM_BITS = 31;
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

  // Frame and window framing. A frame is the four words from one whose index is 2 mod 4, in
  // consecutive cycles with one pilot value, so frame j covers samples 32j + 16 to 32j + 47. Window
  // j needs frames j - 1 and j back to back; a frame after a gap or a change only leaves its rising
  // half. The first complete window after a reset or a change restarts the average.
  logic [1:0] frame_word;
  logic       collecting;
  logic [1:0] expected_word;
  logic       linked;
  logic       complete;
  logic       complete_q;
  logic       window_complete;
  logic       restart_pending;

  assign frame_word = in_index[1:0] - 2'd2;
  assign complete = collecting && in_valid && frame_word == 2'd3 && expected_word == 2'd3
                    && !pilot_change;
  assign window_complete = complete && linked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      expected_word <= '0;
      linked <= 1'b0;
      complete_q <= 1'b0;
      restart_pending <= 1'b1;
    end else begin
      complete_q <= complete;
      if (in_valid && frame_word == 2'd0 && !pilot_change) begin
        collecting <= 1'b1;
        expected_word <= 2'd1;
        linked <= complete_q;
      end else if (collecting && in_valid && frame_word == expected_word && !pilot_change
                   && expected_word != 2'd3) begin
        expected_word <= expected_word + 2'd1;
      end else begin
        collecting <= 1'b0;
      end
      if (pilot_change) begin
        restart_pending <= 1'b1;
      end else if (window_complete) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // Sample history. Slot g takes phase g + 1 on lane A and phase 7 - g (phase 0 for g = 3) on lane
  // B, in the cycle g after the frame completes, when the frame's newest word is g deep (depth 0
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

      // word w of the frame sits at depth g + 3 - w
      for (genvar w = 0; w < 4; w++) begin : g_word
        if (g + 3 - w == 0) begin : g_input
          assign slot_word[g][lane][w] = in_word[16*PHASE+:16];
        end else begin : g_tap
          assign slot_word[g][lane][w] = taps[g+2-w];
        end
      end
    end
  end

  // Slot selects. Slot 0 is selected whenever word 2 of a frame has just arrived, before the frame
  // is known to complete; the selected words only count when it does. Each select steers 192 bits,
  // so it is held in four copies, and keep stops synthesis from merging them again.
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
        copy <= {slot_busy[SLOTS-2:1], complete, in_valid && frame_word == 2'd2};
      end
    end

    assign select[c] = copy;
  end

  // Word signs. Word w of a phase on lane B of slots 0 to 2 is rotated by one more word, so that
  // it pairs with lane A. Its exponent is e = m (w + shift) mod 8, and it counts in the real or the
  // imaginary part with a sign, or in both, scaled by 1/sqrt(2), when e is odd. The odd frame
  // numbers of an odd pilot add 4 to every exponent, which the column stage applies to the frame
  // before and the product stage to the whole window. The two words of each parity are summed and differenced, so that a part is a single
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

  // Pair registers: per lane the even group's two words, then the odd group's, and words 1 and
  // three times word 3 of the phase, which the moment needs.
  typedef struct packed {
    logic       valid;
    logic       window;
    logic [1:0] slot;
    logic       flip;
  } slot_control_t;

  slot_control_t                 pair_control;
  logic signed [15:0]            pair_word [2][4];
  logic signed [15:0]            first_word [2];
  logic signed [15:0]            last_word [2];
  logic signed [15:0]            pair_one [2];
  logic signed [TRIPLE_BITS-1:0] pair_triple [2];
  logic [15:0]                   pair_routes [2];
  logic                          pair_shifted;
  logic                          window_flip;

  // window j is frame j's, and the frame completes with the index of window j + 1
  assign window_flip = pilot[0] & ~in_index[2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      first_word[lane] = '0;
      last_word[lane] = '0;
      for (int g = 0; g < SLOTS; g++) begin
        if (select[2*lane][g]) begin
          first_word[lane] = slot_word[g][lane][1];
        end
        if (select[2*lane+1][g]) begin
          last_word[lane] = slot_word[g][lane][3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int w = 0; w < 4; w++) begin
          pair_word[lane][w] <= '0;
        end
        pair_one[lane] <= '0;
        pair_triple[lane] <= '0;
        pair_routes[lane] <= '0;
      end
      pair_shifted <= 1'b0;
    end else begin
      pair_control.valid <= complete || slot_busy[SLOTS-1:1] != '0;
      pair_control.slot <= complete ? 2'd0 : slot_busy[1] ? 2'd1 : slot_busy[2] ? 2'd2 : 2'd3;
      if (complete) begin
        pair_control.window <= linked;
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
        pair_one[lane] <= first_word[lane];
        pair_triple[lane] <= TRIPLE_BITS'(last_word[lane]) + (TRIPLE_BITS'(last_word[lane]) <<< 1);
      end
      pair_routes[0] <= lane_routes(pilot, 1'b0);
      pair_routes[1] <= lane_routes(pilot, !(slot_busy[SLOTS-1]));
      pair_shifted <= !(slot_busy[SLOTS-1]);
    end
  end

  // Parts: sums and differences of each group, routed to the real and imaginary parts of A (the
  // words' sum) and B (the words weighted by w). In the group of words 1 and 3, B takes the first
  // word and three times the second, from their own sum and difference; in the group of words 0
  // and 2 it takes twice the second. A negated part is stored inverted, and its +1 travels with it.
  slot_control_t               part_control;
  logic signed [PART_BITS-1:0] part_value [2][4];
  logic [3:0]                  part_negate [2];
  logic signed [MOMENT_BITS-1:0] moment_value [2][4];
  logic [3:0]                  moment_negate [2];

  // a + b + carry as a carry-select pair of halves
  localparam int PART_LOW = PART_BITS / 2;
  localparam int MOMENT_LOW = MOMENT_BITS / 2;

  function automatic logic [PART_BITS-1:0] part_add(logic [PART_BITS-1:0] a, logic [PART_BITS-1:0] b,
                                                    logic carry);
    logic [PART_LOW+1:0]          low;
    logic [PART_BITS-PART_LOW:0]  high [2];
    low = {1'b0, a[PART_LOW-1:0], 1'b1} + {1'b0, b[PART_LOW-1:0], carry};
    high[0] = {a[PART_BITS-1:PART_LOW], 1'b1} + {b[PART_BITS-1:PART_LOW], 1'b0};
    high[1] = {a[PART_BITS-1:PART_LOW], 1'b1} + {b[PART_BITS-1:PART_LOW], 1'b1};
    return {low[PART_LOW+1] ? high[1][PART_BITS-PART_LOW:1] : high[0][PART_BITS-PART_LOW:1], low[PART_LOW:1]};
  endfunction

  function automatic logic [MOMENT_BITS-1:0] moment_add(logic [MOMENT_BITS-1:0] a,
                                                        logic [MOMENT_BITS-1:0] b, logic carry);
    logic [MOMENT_LOW+1:0]            low;
    logic [MOMENT_BITS-MOMENT_LOW:0]  high [2];
    low = {1'b0, a[MOMENT_LOW-1:0], 1'b1} + {1'b0, b[MOMENT_LOW-1:0], carry};
    high[0] = {a[MOMENT_BITS-1:MOMENT_LOW], 1'b1} + {b[MOMENT_BITS-1:MOMENT_LOW], 1'b0};
    high[1] = {a[MOMENT_BITS-1:MOMENT_LOW], 1'b1} + {b[MOMENT_BITS-1:MOMENT_LOW], 1'b1};
    return {low[MOMENT_LOW+1] ? high[1][MOMENT_BITS-MOMENT_LOW:1] : high[0][MOMENT_BITS-MOMENT_LOW:1],
            low[MOMENT_LOW:1]};
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_part
    logic signed [PART_BITS-1:0]   even_first;
    logic signed [PART_BITS-1:0]   even_second;
    logic signed [PART_BITS-1:0]   odd_first;
    logic signed [PART_BITS-1:0]   odd_second;
    logic signed [PART_BITS-1:0]   sum [2];
    logic signed [PART_BITS-1:0]   difference [2];
    logic signed [MOMENT_BITS-1:0] one;
    logic signed [MOMENT_BITS-1:0] triple;
    logic signed [MOMENT_BITS-1:0] moment_sum;
    logic signed [MOMENT_BITS-1:0] moment_difference;
    logic                          shifted;

    assign even_first = PART_BITS'(pair_word[lane][0]);
    assign even_second = PART_BITS'(pair_word[lane][1]);
    assign odd_first = PART_BITS'(pair_word[lane][2]);
    assign odd_second = PART_BITS'(pair_word[lane][3]);
    assign sum[0] = part_add(even_first, even_second, 1'b0);
    assign difference[0] = part_add(even_first, ~even_second, 1'b1);
    assign sum[1] = part_add(odd_first, odd_second, 1'b0);
    assign difference[1] = part_add(odd_first, ~odd_second, 1'b1);
    assign one = MOMENT_BITS'(pair_one[lane]);
    assign triple = MOMENT_BITS'(pair_triple[lane]);
    assign moment_sum = moment_add(one, triple, 1'b0);
    assign moment_difference = moment_add(one, ~triple, 1'b1);
    assign shifted = lane == 1 && pair_shifted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < 4; k++) begin
          part_value[lane][k] <= '0;
          moment_value[lane][k] <= '0;
        end
        part_negate[lane] <= '0;
        moment_negate[lane] <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          logic [3:0]                  r;
          logic signed [PART_BITS-1:0] chosen;
          logic [MOMENT_BITS-1:0]      moment;
          logic                        negate;
          r = pair_routes[lane][15-4*k-:4];
          case (r[1:0])
            2'd0:    chosen = k < 2 ? even_first : odd_first;
            2'd1:    chosen = k < 2 ? even_second : odd_second;
            2'd2:    chosen = sum[k/2];
            default: chosen = difference[k/2];
          endcase
          part_value[lane][k] <= r[3] ? chosen ^ {PART_BITS{r[2]}} : '0;
          part_negate[lane][k] <= r[3] & r[2];
          // the even group holds words 1 and 3 in a shifted lane, the odd group otherwise
          if (k < 2 ? shifted : !shifted) begin
            case (r[1:0])
              2'd0:    moment = one;
              2'd1:    moment = triple;
              2'd2:    moment = moment_sum;
              default: moment = moment_difference;
            endcase
            negate = r[3] & r[2];
          end else begin
            moment = r[1:0] == 2'd0 ? '0 : MOMENT_BITS'(k < 2 ? even_second : odd_second) << 1;
            negate = r[3] & (r[2] ^ (r[1:0] == 2'd3)) & (r[1:0] != 2'd0);
          end
          moment_value[lane][k] <= r[3] ? moment ^ {MOMENT_BITS{negate}} : '0;
          moment_negate[lane][k] <= r[3] & negate;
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

  // the odd-pilot flag gates about 300 bits of the next stage, so each lane and part has its own copy
  logic [3:0] odd_pilot [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_odd
    for (genvar k = 0; k < 4; k++) begin : g_copy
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

  // Combination U = even + odd part, the odd part scaled by 1/2 + 1/8 + 1/16 + 1/64 + 1/256
  // (181/256, 1/sqrt(2) within 0.02%) for an odd pilot and rounded once, as the rows of
  // 256 even + 181 odd + 128. The scale must be that close because it sets the weight of the
  // diagonal words against the others, and the window has its nulls only for equal weights. The
  // +1 of an inverted part goes into a constant row with the rounding 128. The rows are reduced to
  // carry-save form, of which only the carry out of the eight fraction bits is kept, and added in
  // the next cycle.
  typedef struct packed {
    logic [PHASOR_BITS-1:0] sum;
    logic [PHASOR_BITS-1:0] carry;
    logic                   fraction_carry;
  } carry_save_t;

  function automatic logic [COMBINE_BITS-1:0] full_adder_sum(logic [COMBINE_BITS-1:0] a,
                                                             logic [COMBINE_BITS-1:0] b,
                                                             logic [COMBINE_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [COMBINE_BITS-1:0] full_adder_carry(logic [COMBINE_BITS-1:0] a,
                                                               logic [COMBINE_BITS-1:0] b,
                                                               logic [COMBINE_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic carry_save_t combine(logic signed [MOMENT_BITS-1:0] even_part, logic even_negate,
                                          logic signed [MOMENT_BITS-1:0] odd_part, logic odd_negate,
                                          logic odd);
    logic [COMBINE_BITS-1:0] wide;
    logic [COMBINE_BITS-1:0] rows [7];
    logic [COMBINE_BITS-1:0] sum [5];
    logic [COMBINE_BITS-1:0] carry [5];
    logic [9:0]              constant;
    logic [8:0]              fraction;
    wide = COMBINE_BITS'(odd_part);
    rows[0] = COMBINE_BITS'(even_part) << 8;
    rows[1] = odd ? wide << 7 : wide << 8;
    rows[2] = odd ? wide << 5 : '0;
    rows[3] = odd ? wide << 4 : '0;
    rows[4] = odd ? wide << 2 : '0;
    rows[5] = odd ? wide : '0;
    constant = 10'd128 + {1'b0, even_negate, 8'd0} + (odd_negate ? (odd ? 10'd181 : 10'd256) : 10'd0);
    rows[6] = COMBINE_BITS'(constant);
    sum[0] = full_adder_sum(rows[0], rows[1], rows[2]);
    carry[0] = full_adder_carry(rows[0], rows[1], rows[2]);
    sum[1] = full_adder_sum(rows[3], rows[4], rows[5]);
    carry[1] = full_adder_carry(rows[3], rows[4], rows[5]);
    sum[2] = full_adder_sum(sum[0], carry[0], sum[1]);
    carry[2] = full_adder_carry(sum[0], carry[0], sum[1]);
    sum[3] = full_adder_sum(carry[1], rows[6], sum[2]);
    carry[3] = full_adder_carry(carry[1], rows[6], sum[2]);
    sum[4] = full_adder_sum(sum[3], carry[3], carry[2]);
    carry[4] = full_adder_carry(sum[3], carry[3], carry[2]);
    fraction = 9'(sum[4][7:0]) + 9'(carry[4][7:0]);
    return '{sum: sum[4][COMBINE_BITS-1:8], carry: carry[4][COMBINE_BITS-1:8],
             fraction_carry: fraction[8]};
  endfunction

  // per lane: A real, A imaginary, B real, B imaginary
  slot_control_t                 reduced_control;
  carry_save_t                   reduced [2][4];
  slot_control_t                 phasor_control;
  logic signed [PHASOR_BITS-1:0] phasor [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_control <= '0;
      phasor_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 4; k++) begin
          reduced[lane][k] <= '0;
          phasor[lane][k] <= '0;
        end
      end
    end else begin
      reduced_control <= part_control;
      phasor_control <= reduced_control;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          reduced[lane][k] <= combine(MOMENT_BITS'(part_value[lane][k]), part_negate[lane][k],
                                      MOMENT_BITS'(part_value[lane][k+2]), part_negate[lane][k+2],
                                      odd_pilot[lane][k]);
          reduced[lane][k+2] <= combine(moment_value[lane][k], moment_negate[lane][k],
                                        moment_value[lane][k+2], moment_negate[lane][k+2],
                                        odd_pilot[lane][k+2]);
        end
        for (int k = 0; k < 4; k++) begin
          logic [PHASOR_BITS:0] total;
          total = {reduced[lane][k].sum, 1'b1} + {reduced[lane][k].carry, reduced[lane][k].fraction_carry};
          phasor[lane][k] <= total[PHASOR_BITS:1];
        end
      end
    end
  end

  // a + b as a carry-select pair of halves
  localparam int FULL_LOW = FULL_BITS / 2;

  function automatic logic [FULL_BITS-1:0] full_add(logic [FULL_BITS-1:0] a, logic [FULL_BITS-1:0] b);
    logic [FULL_LOW:0]           low;
    logic [FULL_BITS-FULL_LOW:0] high [2];
    low = (FULL_LOW + 1)'(a[FULL_LOW-1:0]) + (FULL_LOW + 1)'(b[FULL_LOW-1:0]);
    high[0] = {a[FULL_BITS-1:FULL_LOW], 1'b1} + {b[FULL_BITS-1:FULL_LOW], 1'b0};
    high[1] = {a[FULL_BITS-1:FULL_LOW], 1'b1} + {b[FULL_BITS-1:FULL_LOW], 1'b1};
    return {low[FULL_LOW] ? high[1][FULL_BITS-FULL_LOW:1] : high[0][FULL_BITS-FULL_LOW:1],
            low[FULL_LOW-1:0]};
  endfunction

  // Rising half R = p A + 8 B of each lane's phase p, which weights sample 8w + p of the frame by
  // 8w + p; the falling half is 32 A - R. Lane B's phase in the last slot is phase 0. p A is at
  // most two rows of A, chosen by one-hot selects {A, 2A, 4A, 8A} and {A, 2A, -A} that are decoded
  // from the slot a cycle ahead, one copy per lane and part. R is kept in carry-save form here.
  typedef struct packed {
    logic [3:0] first;
    logic [1:0] second;
    logic       negate;
  } rows_select_t;

  typedef struct packed {
    logic [FULL_BITS-1:0] sum;
    logic [FULL_BITS-1:0] carry;
  } wide_carry_save_t;

  function automatic rows_select_t phase_rows(int lane, logic [1:0] slot);
    case ({1'(lane), slot})
      3'b000:  return '{first: 4'b0001, second: 2'b00, negate: 1'b0};
      3'b001:  return '{first: 4'b0010, second: 2'b00, negate: 1'b0};
      3'b010:  return '{first: 4'b0010, second: 2'b01, negate: 1'b0};
      3'b011:  return '{first: 4'b0100, second: 2'b00, negate: 1'b0};
      3'b100:  return '{first: 4'b1000, second: 2'b00, negate: 1'b1};
      3'b101:  return '{first: 4'b0100, second: 2'b10, negate: 1'b0};
      3'b110:  return '{first: 4'b0100, second: 2'b01, negate: 1'b0};
      default: return '{first: 4'b0000, second: 2'b00, negate: 1'b0};
    endcase
  endfunction

  // 7 A = 8 A - A, whose +1 fills the free low bits of 8 B
  function automatic wide_carry_save_t rising_rows(logic signed [PHASOR_BITS-1:0] a,
                                                   logic signed [PHASOR_BITS-1:0] b,
                                                   rows_select_t rows_select);
    logic [FULL_BITS-1:0] wide;
    logic [FULL_BITS-1:0] rows [3];
    wide = FULL_BITS'(a);
    rows[0] = ({FULL_BITS{rows_select.first[0]}} & wide) | ({FULL_BITS{rows_select.first[1]}} & wide << 1)
            | ({FULL_BITS{rows_select.first[2]}} & wide << 2) | ({FULL_BITS{rows_select.first[3]}} & wide << 3);
    rows[1] = ({FULL_BITS{rows_select.second[0]}} & wide) | ({FULL_BITS{rows_select.second[1]}} & wide << 1)
            | ({FULL_BITS{rows_select.negate}} & ~wide);
    rows[2] = (FULL_BITS'(b) << 3) | FULL_BITS'(rows_select.negate);
    return '{sum: rows[0] ^ rows[1] ^ rows[2],
             carry: ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1};
  endfunction

  rows_select_t rows_select [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_rows
    for (genvar k = 0; k < 2; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rows_select[lane][k] <= '0;
        end else begin
          rows_select[lane][k] <= phase_rows(lane, reduced_control.slot);
        end
      end
    end
  end

  // per lane: real, imaginary
  slot_control_t                 staged_control;
  wide_carry_save_t              staged_rising [2][2];
  logic signed [PHASOR_BITS-1:0] staged_sum [2][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          staged_rising[lane][k] <= '0;
          staged_sum[lane][k] <= '0;
        end
      end
    end else begin
      staged_control <= phasor_control;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          staged_rising[lane][k] <= rising_rows(phasor[lane][k], phasor[lane][k+2], rows_select[lane][k]);
          staged_sum[lane][k] <= phasor[lane][k];
        end
      end
    end
  end

  // Column C = 32 A - R + s R' + 8 of each lane's phase, R' being the rising half of the same slot
  // in the frame before and s = -1 for an odd pilot, whose frames lie half a turn apart. R is added
  // up here for the next frame and goes into C still in carry-save form; R' is stored inverted for
  // an odd pilot. The +1s of the inverted rows and the rounding 8 fill the free low bits of 32 A.
  slot_control_t                 rising_control;
  logic signed [RISING_BITS-1:0] rising [2][2];
  wide_carry_save_t              total [2][2];
  logic signed [RISING_BITS-1:0] earlier [SLOTS-1][2][2];
  logic [1:0]                    rising_odd [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_odd_rising
    for (genvar k = 0; k < 2; k++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rising_odd[lane][k] <= 1'b0;
        end else begin
          rising_odd[lane][k] <= pilot[0];
        end
      end
    end
  end

  function automatic wide_carry_save_t column_rows(logic signed [PHASOR_BITS-1:0] a,
                                                   wide_carry_save_t half,
                                                   logic signed [RISING_BITS-1:0] previous,
                                                   logic odd);
    logic [FULL_BITS-1:0] rows [4];
    logic [FULL_BITS-1:0] sum [2];
    logic [FULL_BITS-1:0] carry [2];
    rows[0] = (FULL_BITS'(a) << 5) | FULL_BITS'(5'd10 + 5'(odd));
    rows[1] = ~half.sum;
    rows[2] = ~half.carry;
    rows[3] = FULL_BITS'(previous);
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = sum[0] ^ carry[0] ^ rows[3];
    carry[1] = ((sum[0] & carry[0]) | (sum[0] & rows[3]) | (carry[0] & rows[3])) << 1;
    return '{sum: sum[1], carry: carry[1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rising_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          rising[lane][k] <= '0;
          total[lane][k] <= '0;
          for (int d = 0; d < SLOTS - 1; d++) begin
            earlier[d][lane][k] <= '0;
          end
        end
      end
    end else begin
      rising_control <= staged_control;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          rising[lane][k] <= RISING_BITS'(full_add(staged_rising[lane][k].sum, staged_rising[lane][k].carry))
                             ^ {RISING_BITS{rising_odd[lane][k]}};
          total[lane][k] <= column_rows(staged_sum[lane][k], staged_rising[lane][k], earlier[SLOTS-2][lane][k],
                                        rising_odd[lane][k]);
          // the same slot of the frame before is four cycles back
          earlier[0][lane][k] <= rising[lane][k];
          for (int d = 1; d < SLOTS - 1; d++) begin
            earlier[d][lane][k] <= earlier[d-1][lane][k];
          end
        end
      end
    end
  end

  // Columns rounded to C >>> 4. Lane B's phase 0 of the last slot goes on alone as the extra
  // phasor E.
  slot_control_t                 column_control;
  logic signed [COLUMN_BITS-1:0] column [2][2];
  logic signed [COLUMN_BITS-1:0] phase_zero [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_control <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          column[lane][k] <= '0;
        end
        phase_zero[lane] <= '0;
      end
    end else begin
      column_control <= rising_control;
      for (int lane = 0; lane < 2; lane++) begin
        for (int k = 0; k < 2; k++) begin
          logic [FULL_BITS-1:0] value;
          value = full_add(total[lane][k].sum, total[lane][k].carry);
          if (lane == 1 && rising_control.slot == 2'(SLOTS - 1)) begin
            column[lane][k] <= '0;
          end else begin
            column[lane][k] <= value[FULL_BITS-1:4];
          end
          if (lane == 1) begin
            phase_zero[k] <= value[FULL_BITS-1:4];
          end
        end
      end
    end
  end

  // Pair sums S = C_A + C_B and differences D = C_A - C_B; the last slot passes phase 4 alone and
  // phase 0 as the extra phasor E, whose constant is 127, negated here for a negated window.
  slot_control_t                 sum_control;
  logic signed [PAIR_BITS-1:0]   pair_sum_real;
  logic signed [PAIR_BITS-1:0]   pair_sum_imaginary;
  logic signed [PAIR_BITS-1:0]   pair_difference_real;
  logic signed [PAIR_BITS-1:0]   pair_difference_imaginary;
  logic signed [COLUMN_BITS-1:0] extra_real;
  logic signed [COLUMN_BITS-1:0] extra_imaginary;
  logic                          last_slot;
  logic signed [COLUMN_BITS-1:0] negated_real;
  logic signed [COLUMN_BITS-1:0] negated_imaginary;

  assign last_slot = column_control.slot == 2'(SLOTS - 1);
  assign negated_real = -phase_zero[0];
  assign negated_imaginary = -phase_zero[1];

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
      sum_control <= column_control;
      pair_sum_real <= PAIR_BITS'(column[0][0]) + PAIR_BITS'(column[1][0]);
      pair_sum_imaginary <= PAIR_BITS'(column[0][1]) + PAIR_BITS'(column[1][1]);
      pair_difference_real <= PAIR_BITS'(column[0][0]) - PAIR_BITS'(column[1][0]);
      pair_difference_imaginary <= PAIR_BITS'(column[0][1]) - PAIR_BITS'(column[1][1]);
      extra_real <= !last_slot ? '0 : column_control.flip ? negated_real : phase_zero[0];
      extra_imaginary <= !last_slot ? '0 : column_control.flip ? negated_imaginary : phase_zero[1];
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
      twiddle_index <= 6'(pilot) * (6'(rising_control.slot) + 6'd1);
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
        digits_cosine[t] <= booth(twiddle_cosine, column_control.flip);
        digits_sine[t] <= booth(twiddle_sine, column_control.flip ^ (t == 1));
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
  logic signed [COLUMN_BITS-1:0] tree_extra [2];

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
    logic [HALF:0]            low;
    logic                     low_carry;
    logic [SUM_BITS-HALF-1:0] high;
    logic [SUM_BITS-HALF:0]   high_plus_one_wide;
    logic [SUM_BITS-HALF-1:0] high_plus_one;

    // Z is added as a carry-select pair of halves, which keeps every adder short
    assign low = (HALF + 1)'(running_sum[t][HALF-1:0]) + (HALF + 1)'(running_carry[t][HALF-1:0]);
    assign low_carry = low[HALF];
    assign high = running_sum[t][SUM_BITS-1:HALF] + running_carry[t][SUM_BITS-1:HALF];
    assign high_plus_one_wide = {running_sum[t][SUM_BITS-1:HALF], 1'b1}
                              + {running_carry[t][SUM_BITS-1:HALF], 1'b1};
    assign high_plus_one = high_plus_one_wide[SUM_BITS-HALF:1];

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
      window_ready <= tree_control.valid && tree_control.window && tree_control.slot == 2'(SLOTS - 1);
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
  window_facts_t facts_carried;
  window_facts_t facts_summed;
  window_facts_t facts_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      facts_taken <= '0;
      facts_paired <= '0;
      facts_carried <= '0;
      facts_summed <= '0;
      facts_done <= '0;
    end else begin
      if (window_complete) begin
        facts_taken <= '{restart: restart_pending, pilot: pilot, window: in_index[7:2] - 6'd1};
      end
      if (pair_control.valid && pair_control.slot == 2'(SLOTS - 1)) begin
        facts_paired <= facts_taken;
      end
      if (staged_control.valid && staged_control.slot == 2'(SLOTS - 1)) begin
        facts_carried <= facts_paired;
      end
      if (sum_control.valid && sum_control.slot == 2'(SLOTS - 1)) begin
        facts_summed <= facts_carried;
      end
      if (window_ready) begin
        facts_done <= facts_summed;
      end
    end
  end

  // Slow average, A += (Z - A) / 1024, on the scale of Z[30:9] with ten fraction bits. A enters the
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
