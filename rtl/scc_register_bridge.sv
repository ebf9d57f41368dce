// Core side of the register block: command pulses from the toggles and the STATUS word
module scc_register_bridge
  import scc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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

  // sticky bits, a set wins over a clear
  logic skew_error;
  logic release_dropped;
  logic lane_stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_error <= 1'b0;
      release_dropped <= 1'b0;
      lane_stopped <= 1'b0;
    end else begin
      skew_error <= skew_error_set | (skew_error & ~(clear_request & cfg_clear_mask[STATUS_SKEW_ERROR]));
      release_dropped <= release_dropped_set | (release_dropped & ~(clear_request & cfg_clear_mask[STATUS_RELEASE_DROPPED]));
      lane_stopped <= lane_stopped_set | (lane_stopped & ~(clear_request & cfg_clear_mask[STATUS_LANE_STOPPED]));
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

  assign status = {13'd0, lane_stopped, release_dropped, skew_error, 4'd0, live};

endmodule
