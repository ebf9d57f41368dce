// Four-state check: no control output of scc is unknown once every reset has acted
`timescale 1ns/1ps
module scc_xcheck_tb;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg [7:0] rx_clk = 8'h00;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg [7:0] rx_rst_n = 8'h00;
  reg skip_reset = 1'b0;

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
  wire [31:0] scan_out;

  always #0.5 core_clk = ~core_clk;
  always #1.0 cfg_clk = ~cfg_clk;
  always #5.0 scan_clk = ~scan_clk;
  always #2.0 rx_clk[0] = ~rx_clk[0];
  always #2.0 rx_clk[1] = ~rx_clk[1];
  always #2.0 rx_clk[2] = ~rx_clk[2];
  always #2.0 rx_clk[3] = ~rx_clk[3];
  always #2.0 rx_clk[4] = ~rx_clk[4];
  always #2.0 rx_clk[5] = ~rx_clk[5];
  always #2.0 rx_clk[6] = ~rx_clk[6];
  always #2.0 rx_clk[7] = ~rx_clk[7];

  scc dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .scan_clk (scan_clk), .scan_mode (1'b0), .scan_en (1'b0), .scan_in (32'h0), .scan_out (scan_out),
    .rx_clk_0 (rx_clk[0]), .rx_rst_n_0 (rx_rst_n[0]), .rx_data_0 (66'h0), .rx_valid_0 (1'b0),
    .rx_clk_1 (rx_clk[1]), .rx_rst_n_1 (rx_rst_n[1]), .rx_data_1 (66'h0), .rx_valid_1 (1'b0),
    .rx_clk_2 (rx_clk[2]), .rx_rst_n_2 (rx_rst_n[2]), .rx_data_2 (66'h0), .rx_valid_2 (1'b0),
    .rx_clk_3 (rx_clk[3]), .rx_rst_n_3 (rx_rst_n[3]), .rx_data_3 (66'h0), .rx_valid_3 (1'b0),
    .rx_clk_4 (rx_clk[4]), .rx_rst_n_4 (rx_rst_n[4]), .rx_data_4 (66'h0), .rx_valid_4 (1'b0),
    .rx_clk_5 (rx_clk[5]), .rx_rst_n_5 (rx_rst_n[5]), .rx_data_5 (66'h0), .rx_valid_5 (1'b0),
    .rx_clk_6 (rx_clk[6]), .rx_rst_n_6 (rx_rst_n[6]), .rx_data_6 (66'h0), .rx_valid_6 (1'b0),
    .rx_clk_7 (rx_clk[7]), .rx_rst_n_7 (rx_rst_n[7]), .rx_data_7 (66'h0), .rx_valid_7 (1'b0),
    .ddc_data (ddc_data), .ddc_valid (ddc_valid),
    .s_axi_awaddr (8'h0), .s_axi_awvalid (1'b0), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (32'h0), .s_axi_wstrb (4'h0), .s_axi_wvalid (1'b0), .s_axi_wready (s_axi_wready),
    .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (1'b1),
    .s_axi_araddr (8'h0), .s_axi_arvalid (1'b0), .s_axi_arready (s_axi_arready),
    .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp), .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (1'b1)
  );

  // control outputs
  wire [9:0] control = {ddc_valid, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                        s_axi_arready, s_axi_rresp, s_axi_rvalid};
  integer errors = 0;
  integer checked = 0;
  reg checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if (^control === 1'bx || ^scan_out === 1'bx) begin
        if (errors < 10) $display("unknown control output at %0t ns: %b", $time, control);
        errors = errors + 1;
      end
    end
  end

  // resets at their minimum lengths, then a settling time of 64 core cycles
  initial begin
    if ($test$plusargs("skip_reset")) skip_reset = 1'b1;
    if (skip_reset) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      rx_rst_n = 8'hff;
    end
    #40.25;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 8'hff;
    #64;
    checking = 1'b1;
    #1000;
    if (errors == 0 && checked > 900) $display("XCHECK PASS: %0d core cycles, no unknown control output", checked);
    else $display("XCHECK FAIL: %0d of %0d core cycles with an unknown control output", errors, checked);
    $finish;
  end

endmodule
