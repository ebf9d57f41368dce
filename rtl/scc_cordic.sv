// Vectoring CORDIC folded into two passes: angle of (x, y) in 16 bits per turn and magnitude times the
// CORDIC gain (about 1.647). A quadrant step brings x to the right half plane, then seven stages do
// micro-rotations 0 to 6 and, on a second pass, 7 to 13. A vector takes nine cycles per pass, so a
// returning vector always meets the input in the cycle between two accepted ones: the input is ready in
// every other cycle. Results appear 17 cycles after the input, with its tag.
module scc_cordic #(
  parameter int WIDTH = 16,
  parameter int TAG_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       ready,
  input  logic                       in_valid,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic signed [WIDTH-1:0]    x,
  input  logic signed [WIDTH-1:0]    y,
  output logic                       out_valid,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic [15:0]                angle,
  output logic [WIDTH:0]             magnitude
);

  // a guard bit below the input, one bit for the gain and one for negating the most negative value
  localparam int GUARD = 1;
  localparam int INNER = WIDTH + 2 + GUARD;
  localparam int ANGLE_BITS = 18;
  localparam int STAGES = 7;

  // round(atan(2^-i) * 2^18 / (2 pi))
  localparam logic [ANGLE_BITS-1:0] ARCTANGENT [2*STAGES] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5
  };

  // the last micro-rotation also adds half an output step, so the angle leaves rounded
  localparam logic [ANGLE_BITS-1:0] ROUNDING = ANGLE_BITS'(1 << (ANGLE_BITS - 17));

  typedef struct packed {
    logic                         valid;
    logic                         second;
    logic [TAG_BITS-1:0]          tag;
    logic [INNER-1:0]             x;
    logic                         down;
    logic [INNER-1:0]             size;
    logic signed [ANGLE_BITS-1:0] z;
  } vector_t;

  vector_t stage [STAGES+1];
  vector_t returning;

  // input parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= !ready;
    end
  end

  // Quadrant step, rotating by -90 or +90 degrees when x is negative. A vector back from its first
  // pass takes this register instead, in a cycle in which ready is 0.
  logic signed [INNER-1:0] wide_x;
  logic signed [INNER-1:0] wide_y;
  vector_t                 entry;

  assign wide_x = INNER'(x) <<< GUARD;
  assign wide_y = INNER'(y) <<< GUARD;

  logic signed [INNER-1:0] entry_y;

  always_comb begin
    entry.valid = in_valid;
    entry.second = 1'b0;
    entry.tag = in_tag;
    if (!x[WIDTH-1]) begin
      entry.x = wide_x;
      entry_y = wide_y;
      entry.z = '0;
    end else if (!y[WIDTH-1]) begin
      entry.x = wide_y;
      entry_y = -wide_x;
      entry.z = ANGLE_BITS'(1 << (ANGLE_BITS - 2));
    end else begin
      entry.x = -wide_y;
      entry_y = wide_x;
      entry.z = -ANGLE_BITS'(1 << (ANGLE_BITS - 2));
    end
    entry.down = entry_y[INNER-1];
    entry.size = entry_y ^ {INNER{entry.down}};
  end

  logic taking_returning;

  assign taking_returning = returning.valid && !returning.second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[0] <= '0;
    end else if (taking_returning) begin
      stage[0] <= returning;
      stage[0].second <= 1'b1;
    end else begin
      stage[0] <= entry;
    end
  end

  // Micro-rotations. x is never negative, and y is kept as its sign and its magnitude in ones'
  // complement (y xor sign), so that x + |y| 2^-i and |y| - x 2^-i need no operand inversion; the new
  // y is that difference with the old sign applied. The magnitude misses the 1 of the ones'
  // complement, which costs x at most one step per stage. A stage adds for both passes and the pass
  // picks a result, because a shift mux ahead of an adder maps to a slow carry chain. On the second
  // pass |y| < x 2^-6 < 2^(INNER-6), so its difference fits a narrower adder, and x is left as it
  // is: the seven updates would grow it by less than 2^-12 of itself, which moves neither the angle
  // nor the magnitude's top bits.
  localparam int NARROW = INNER - 5;
  localparam int NARROW_HALF = NARROW / 2;
  localparam int HALF = INNER / 2;
  localparam int LOW = ANGLE_BITS / 2;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [INNER-1:0]              shifted_size;
    logic [INNER-1:0]              inverted_x;
    logic [HALF:0]                 x_low;
    logic [INNER-HALF:0]           x_high [2];
    logic [HALF+1:0]               difference_low;
    logic [INNER-HALF:0]           difference_high [2];
    logic [INNER-HALF-1:0]         folded_high [2];
    logic [INNER-1:0]              first_x;
    logic [INNER-1:0]              first_difference;
    logic                          first_flip;
    logic [INNER-1:0]              first_size;
    logic [NARROW-1:0]             narrow_x;
    logic [NARROW_HALF+1:0]        narrow_low;
    logic [NARROW-NARROW_HALF:0]   narrow_high [2];
    logic [NARROW-NARROW_HALF-1:0] narrow_folded [2];
    logic [NARROW-1:0]             narrow_difference;
    logic                          second_flip;
    logic [INNER-1:0]              second_size;
    logic [ANGLE_BITS-1:0]         step;
    logic [LOW:0]                  low_z;
    logic [ANGLE_BITS-LOW:0]       high_z [2];
    logic [ANGLE_BITS-1:0]         next_z;

    // first pass, carry-select pairs of halves
    assign shifted_size = stage[s].size >> s;
    assign inverted_x = ~(stage[s].x >> s);
    assign x_low = (HALF + 1)'(stage[s].x[HALF-1:0]) + (HALF + 1)'(shifted_size[HALF-1:0]);
    assign difference_low = {1'b0, stage[s].size[HALF-1:0], 1'b1} + {1'b0, inverted_x[HALF-1:0], 1'b1};
    for (genvar c = 0; c < 2; c++) begin : g_high
      assign x_high[c] = {stage[s].x[INNER-1:HALF], 1'b1} + {shifted_size[INNER-1:HALF], 1'(c)};
      assign difference_high[c] = {stage[s].size[INNER-1:HALF], 1'b1} + {inverted_x[INNER-1:HALF], 1'(c)};
    end
    assign first_x = {x_low[HALF] ? x_high[1][INNER-HALF:1] : x_high[0][INNER-HALF:1], x_low[HALF-1:0]};
    assign first_difference = {difference_low[HALF+1] ? difference_high[1][INNER-HALF:1]
                                                      : difference_high[0][INNER-HALF:1],
                               difference_low[HALF:1]};

    // Magnitude of the difference. Each upper half is inverted by its own sign before the selection,
    // so only the lower half waits for the selected sign.
    for (genvar c = 0; c < 2; c++) begin : g_fold
      assign folded_high[c] = difference_high[c][INNER-HALF:1]
                            ^ {(INNER - HALF){difference_high[c][INNER-HALF]}};
    end
    assign first_flip = first_difference[INNER-1];
    assign first_size = {difference_low[HALF+1] ? folded_high[1] : folded_high[0],
                         difference_low[HALF:1] ^ {HALF{first_flip}}};

    // second pass, the same way on the narrow adder
    assign narrow_x = ~NARROW'(stage[s].x >> (s + STAGES));
    assign narrow_low = {1'b0, stage[s].size[NARROW_HALF-1:0], 1'b1}
                      + {1'b0, narrow_x[NARROW_HALF-1:0], 1'b1};
    for (genvar c = 0; c < 2; c++) begin : g_narrow
      assign narrow_high[c] = {stage[s].size[NARROW-1:NARROW_HALF], 1'b1}
                            + {narrow_x[NARROW-1:NARROW_HALF], 1'(c)};
      assign narrow_folded[c] = narrow_high[c][NARROW-NARROW_HALF:1]
                              ^ {(NARROW - NARROW_HALF){narrow_high[c][NARROW-NARROW_HALF]}};
    end
    assign narrow_difference = {narrow_low[NARROW_HALF+1] ? narrow_high[1][NARROW-NARROW_HALF:1]
                                                          : narrow_high[0][NARROW-NARROW_HALF:1],
                                narrow_low[NARROW_HALF:1]};
    assign second_flip = narrow_difference[NARROW-1];
    assign second_size = INNER'({narrow_low[NARROW_HALF+1] ? narrow_folded[1] : narrow_folded[0],
                                 narrow_low[NARROW_HALF:1] ^ {NARROW_HALF{second_flip}}});

    always_comb begin
      step = stage[s].second ? ARCTANGENT[s+STAGES] : ARCTANGENT[s];
      if (stage[s].down) begin
        step = -step;
      end
      if (s == STAGES - 1 && stage[s].second) begin
        step = step + ROUNDING;
      end
    end

    // the angle is added as a carry-select pair of halves, since its operand comes through a mux
    assign low_z = (LOW + 1)'(stage[s].z[LOW-1:0]) + (LOW + 1)'(step[LOW-1:0]);
    for (genvar c = 0; c < 2; c++) begin : g_high_z
      assign high_z[c] = {stage[s].z[ANGLE_BITS-1:LOW], 1'b1} + {step[ANGLE_BITS-1:LOW], 1'(c)};
    end
    assign next_z = {low_z[LOW] ? high_z[1][ANGLE_BITS-LOW:1] : high_z[0][ANGLE_BITS-LOW:1], low_z[LOW-1:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[s+1] <= '0;
      end else begin
        stage[s+1].valid <= stage[s].valid;
        stage[s+1].second <= stage[s].second;
        stage[s+1].tag <= stage[s].tag;
        if (stage[s].second) begin
          stage[s+1].x <= stage[s].x;
          stage[s+1].down <= stage[s].down ^ second_flip;
          stage[s+1].size <= second_size;
        end else begin
          stage[s+1].x <= first_x;
          stage[s+1].down <= stage[s].down ^ first_flip;
          stage[s+1].size <= first_size;
        end
        stage[s+1].z <= next_z;
      end
    end
  end

  // a vector leaving its first pass waits one cycle here, which makes a pass nine cycles long
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning <= stage[STAGES];
    end
  end

  assign out_valid = stage[STAGES].valid && stage[STAGES].second;
  assign out_tag = stage[STAGES].tag;
  assign angle = stage[STAGES].z[ANGLE_BITS-1:ANGLE_BITS-16];
  assign magnitude = stage[STAGES].x[INNER-2:GUARD];

endmodule
