// Scan shift of the laid-out netlist, tracing scan_in and scan_out once a cycle
`timescale 1ns/10ps
module scan_shift_tb #(
  parameter int CHAINS = 32
);

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // functional inputs, random in every cycle
  logic [7:0] rx_rst_n;
  logic [65:0] rx_data [8];
  logic [7:0] rx_valid;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [7:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_rready;

  wire [127:0] ddc_data;
  wire ddc_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  // Shift mode: scan_mode and scan_en high, functional clocks held low.
  scc dut (
    .core_clk (1'b0), .core_rst_n (core_rst_n), .cfg_clk (1'b0), .cfg_rst_n (cfg_rst_n),
    .scan_clk (scan_clk), .scan_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .rx_clk_0 (1'b0), .rx_rst_n_0 (rx_rst_n[0]), .rx_data_0 (rx_data[0]), .rx_valid_0 (rx_valid[0]),
    .rx_clk_1 (1'b0), .rx_rst_n_1 (rx_rst_n[1]), .rx_data_1 (rx_data[1]), .rx_valid_1 (rx_valid[1]),
    .rx_clk_2 (1'b0), .rx_rst_n_2 (rx_rst_n[2]), .rx_data_2 (rx_data[2]), .rx_valid_2 (rx_valid[2]),
    .rx_clk_3 (1'b0), .rx_rst_n_3 (rx_rst_n[3]), .rx_data_3 (rx_data[3]), .rx_valid_3 (rx_valid[3]),
    .rx_clk_4 (1'b0), .rx_rst_n_4 (rx_rst_n[4]), .rx_data_4 (rx_data[4]), .rx_valid_4 (rx_valid[4]),
    .rx_clk_5 (1'b0), .rx_rst_n_5 (rx_rst_n[5]), .rx_data_5 (rx_data[5]), .rx_valid_5 (rx_valid[5]),
    .rx_clk_6 (1'b0), .rx_rst_n_6 (rx_rst_n[6]), .rx_data_6 (rx_data[6]), .rx_valid_6 (rx_valid[6]),
    .rx_clk_7 (1'b0), .rx_rst_n_7 (rx_rst_n[7]), .rx_data_7 (rx_data[7]), .rx_valid_7 (rx_valid[7]),
    .ddc_data (ddc_data), .ddc_valid (ddc_valid),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready),
    .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (s_axi_arready),
    .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp), .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready)
  );

  // A Galois LFSR for each chain, from its own seed, so that every chain
  // carries a different sequence.
  logic [31:0] lfsr [CHAINS];

  task automatic step_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      scan_in[chain] = lfsr[chain][0];
    end
  endtask

  task automatic randomize_inputs();
    rx_rst_n = $urandom;
    for (int lane = 0; lane < 8; lane++) begin
      rx_data[lane] = {$urandom, $urandom, $urandom};
    end
    rx_valid = $urandom;
    {core_rst_n, cfg_rst_n} = $urandom;
    {s_axi_awaddr, s_axi_araddr, s_axi_wstrb, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = $urandom;
    s_axi_wdata = $urandom;
  endtask

  // scan_in changes after the falling edge. The trace line of cycle t holds
  // scan_in as the rising edge of cycle t takes it, and scan_out from before that edge.
  initial begin
    int cycles;
    int trace;
    string trace_path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("scan shift testbench: +cycles and +trace are required");
      $finish;
    end
    trace = $fopen(trace_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + chain * 32'h9e3779b9;
    end
    step_patterns();
    randomize_inputs();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4 $fdisplay(trace, "%b %b", scan_in, scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      step_patterns();
      randomize_inputs();
    end
    $fclose(trace);
    $display("scan shift testbench: %0d cycles traced", cycles);
    $finish;
  end

endmodule
