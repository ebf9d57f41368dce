// Pipelined vectoring CORDIC: angle of (x, y) in 16 bits per turn and magnitude times the CORDIC
// gain (about 1.647). A quadrant step brings x to the right half plane, then one micro-rotation per
// stage drives y to zero. Results appear ITERATIONS + 1 cycles after the input, with its tag.
module scc_cordic #(
  parameter int WIDTH = 22,
  parameter int ITERATIONS = 14,
  parameter int TAG_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic [TAG_BITS-1:0]        in_tag,
  input  logic signed [WIDTH-1:0]    x,
  input  logic signed [WIDTH-1:0]    y,
  output logic                       out_valid,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic [15:0]                angle,
  output logic [WIDTH:0]             magnitude
);

  // two guard bits below the input, one bit for the gain and one for negating the most negative value
  localparam int GUARD = 2;
  localparam int INNER = WIDTH + 2 + GUARD;
  localparam int ANGLE_BITS = 18;

  // round(atan(2^-i) * 2^18 / (2 pi))
  localparam logic [ANGLE_BITS-1:0] ARCTANGENT [16] = '{
    18'd32768, 18'd19344, 18'd10221, 18'd5188, 18'd2604, 18'd1303, 18'd652, 18'd326,
    18'd163, 18'd81, 18'd41, 18'd20, 18'd10, 18'd5, 18'd3, 18'd1
  };

  logic signed [INNER-1:0]      stage_x [ITERATIONS+1];
  logic signed [INNER-1:0]      stage_y [ITERATIONS+1];
  logic signed [ANGLE_BITS-1:0] stage_z [ITERATIONS+1];
  logic                         stage_valid [ITERATIONS+1];
  logic [TAG_BITS-1:0]          stage_tag [ITERATIONS+1];

  // quadrant step, rotating by -90 or +90 degrees when x is negative
  logic signed [INNER-1:0] wide_x;
  logic signed [INNER-1:0] wide_y;

  assign wide_x = INNER'(x) <<< GUARD;
  assign wide_y = INNER'(y) <<< GUARD;

  logic signed [INNER-1:0]      first_x;
  logic signed [INNER-1:0]      first_y;
  logic signed [ANGLE_BITS-1:0] first_z;
  logic                         first_valid;
  logic [TAG_BITS-1:0]          first_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_x <= '0;
      first_y <= '0;
      first_z <= '0;
      first_valid <= 1'b0;
      first_tag <= '0;
    end else begin
      first_valid <= in_valid;
      first_tag <= in_tag;
      if (!x[WIDTH-1]) begin
        first_x <= wide_x;
        first_y <= wide_y;
        first_z <= '0;
      end else if (!y[WIDTH-1]) begin
        first_x <= wide_y;
        first_y <= -wide_x;
        first_z <= ANGLE_BITS'(1 << (ANGLE_BITS - 2));
      end else begin
        first_x <= -wide_y;
        first_y <= wide_x;
        first_z <= -ANGLE_BITS'(1 << (ANGLE_BITS - 2));
      end
    end
  end

  assign stage_x[0] = first_x;
  assign stage_y[0] = first_y;
  assign stage_z[0] = first_z;
  assign stage_valid[0] = first_valid;
  assign stage_tag[0] = first_tag;

  // micro-rotations, each a single adder whose operand is inverted for a subtraction
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic                down;
    logic signed [INNER-1:0] shifted_x;
    logic signed [INNER-1:0] shifted_y;
    logic [INNER:0]      next_x;
    logic [INNER:0]      next_y;

    assign down = stage_y[i][INNER-1];
    assign shifted_x = stage_x[i] >>> i;
    assign shifted_y = stage_y[i] >>> i;

    // the carry-in rides on an extra low bit, so that each sum stays a plain two-input adder
    assign next_x = {stage_x[i], 1'b1} + {shifted_y ^ {INNER{down}}, down};
    assign next_y = {stage_y[i], 1'b1} + {shifted_x ^ {INNER{!down}}, !down};

    logic signed [INNER-1:0]      next_stage_x;
    logic signed [INNER-1:0]      next_stage_y;
    logic signed [ANGLE_BITS-1:0] next_stage_z;
    logic                         next_valid;
    logic [TAG_BITS-1:0]          next_tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_stage_x <= '0;
        next_stage_y <= '0;
        next_stage_z <= '0;
        next_valid <= 1'b0;
        next_tag <= '0;
      end else begin
        next_valid <= stage_valid[i];
        next_tag <= stage_tag[i];
        next_stage_x <= next_x[INNER:1];
        next_stage_y <= next_y[INNER:1];
        next_stage_z <= stage_z[i] + (down ? -ARCTANGENT[i] : ARCTANGENT[i]);
      end
    end

    assign stage_x[i+1] = next_stage_x;
    assign stage_y[i+1] = next_stage_y;
    assign stage_z[i+1] = next_stage_z;
    assign stage_valid[i+1] = next_valid;
    assign stage_tag[i+1] = next_tag;
  end

  logic [ANGLE_BITS-1:0] rounded;

  assign rounded = stage_z[ITERATIONS] + ANGLE_BITS'(1 << (ANGLE_BITS - 17));
  assign out_valid = stage_valid[ITERATIONS];
  assign out_tag = stage_tag[ITERATIONS];
  assign angle = rounded[ANGLE_BITS-1:ANGLE_BITS-16];
  assign magnitude = stage_x[ITERATIONS][INNER-2:GUARD];

endmodule
