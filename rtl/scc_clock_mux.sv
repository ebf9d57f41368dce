// Functional or scan clock for the root of one clock tree
module scc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  assign scan_mode_n = ~scan_mode;

  // one kit cell on the clock path, so the tree root has a fixed instance name
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
