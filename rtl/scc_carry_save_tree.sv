// Carry-save adder tree, rows of full adders down to a sum and a carry row
module scc_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > 2) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // each level adds neighbouring groups of three rows and passes the rest on
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] partial [COUNT];

    if (l == 0) begin : g_input
      assign partial = rows;
    end else begin : g_adders
      localparam int ABOVE = rows_at(l - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar g = 0; g < ABOVE_GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[l-1].partial[3*g];
        assign b = g_level[l-1].partial[3*g+1];
        assign c = g_level[l-1].partial[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                          | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign partial[2*g] = a ^ b ^ c;
        assign partial[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * ABOVE_GROUPS; r < ABOVE; r++) begin : g_pass
        assign partial[2*ABOVE_GROUPS + r - 3*ABOVE_GROUPS] = g_level[l-1].partial[r];
      end
    end
  end

  assign sum = g_level[LEVELS].partial[0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_level[LEVELS].partial[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
