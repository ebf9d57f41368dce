// Self-synchronous 1 + x^39 + x^58 descrambler, one 64-bit block per enabled cycle
module scc_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [63:0] scrambled,
  output logic [63:0] plain
);

  // Bit 63 is the oldest bit of a block, so bit k takes its taps 39 and 58 bits
  // earlier from bits k + 39 and k + 58 of {history, scrambled}.
  logic [57:0] history;
  logic [63:0] tap_39;
  logic [63:0] tap_58;

  assign tap_39 = {history[38:0], scrambled[63:39]};
  assign tap_58 = {history, scrambled[63:58]};
  assign plain = scrambled ^ tap_39 ^ tap_58;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (enable) begin
      history <= scrambled[57:0];
    end
  end

endmodule
