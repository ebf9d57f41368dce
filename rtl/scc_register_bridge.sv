// Core side of the register block: command pulses from the toggles and the STATUS word
module scc_register_bridge
  import scc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_reset_n,
  input  logic             cfg_fill_toggle,
  input  logic             cfg_clear_toggle,
  input  logic [31:0]      cfg_clear_mask,
  input  logic             cfg_harmonic_toggle,
  input  logic [2:0]       cfg_harmonic_index,
  input  logic [31:0]      cfg_harmonic_data,
  input  logic [LANES-1:0] lane_ok,
  input  logic             released,
  input  logic             active_valid,
  input  logic             settling,
  input  logic             fill_busy,
  input  logic             skew_error_set,
  input  logic             release_dropped_set,
  input  logic             lane_stopped_set,
  output logic             fill_request,
  output logic             harmonic_write,
  output logic [2:0]       harmonic_write_index,
  output logic [31:0]      harmonic_write_data,
  output logic [31:0]      status
);

  localparam int STATUS_SKEW_ERROR = 16;
  localparam int STATUS_RELEASE_DROPPED = 17;
  localparam int STATUS_LANE_STOPPED = 18;
  localparam int CLEAR_LATENCY = 3;

  // toggle detection
  logic fill_seen;
  logic clear_seen;
  logic harmonic_seen;
  logic clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seen <= 1'b0;
      clear_seen <= 1'b0;
      harmonic_seen <= 1'b0;
      fill_request <= 1'b0;
      harmonic_write <= 1'b0;
    end else begin
      fill_seen <= cfg_fill_toggle;
      clear_seen <= cfg_clear_toggle;
      harmonic_seen <= cfg_harmonic_toggle;
      fill_request <= cfg_fill_toggle ^ fill_seen;
      harmonic_write <= cfg_harmonic_toggle ^ harmonic_seen;
    end
  end

  assign clear_request = cfg_clear_toggle ^ clear_seen;

  // The register block holds index and data from its toggle until its next write, which is
  // several cycles after this pulse, so they are passed on without a register.
  assign harmonic_write_index = cfg_harmonic_index;
  assign harmonic_write_data = cfg_harmonic_data;

  // Sticky bits are core state, so a core reset alone clears them. They are also held clear while
  // the register block is in reset, because STATUS must read its reset value after a register
  // reset alone. cfg_reset_n is taken without a synchronizer, as cfg_clk and core_clk are
  // synchronous and edge-aligned.
  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;
  logic [CLEAR_LATENCY-1:0][2:0] set_delayed;
  logic [2:0] set_recent;

  assign sticky_set = {lane_stopped_set, release_dropped_set, skew_error_set};

  // A clear arrives three core cycles after its write was accepted. Sets from those cycles and from
  // the last core cycle of the acceptance are kept, so the clear removes only what a read accepted
  // in the same cycle returns, and a set in the same cycle as the clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_delayed <= '0;
    end else begin
      set_delayed <= {set_delayed[CLEAR_LATENCY-2:0], sticky_set};
    end
  end

  assign set_recent = set_delayed[0] | set_delayed[1] | set_delayed[2];
  assign sticky_clear = {3{clear_request}} & cfg_clear_mask[STATUS_LANE_STOPPED:STATUS_SKEW_ERROR] & ~set_recent;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_reset_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // live bits, registered here because the register block reads them across the core
  logic [LANES+3:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {fill_busy, settling, active_valid, released, lane_ok};
    end
  end

  assign status = {13'd0, sticky, 4'd0, live};

endmodule
