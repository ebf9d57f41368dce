// Spur corrector, eight phase slices from the aligned samples to the output pins
//
// The aligned words enter a three-word window, so each phase sees the samples up to five places on
// either side, those of the previous word being zero for the first word after a release. Each slice
// subtracts the error times the derivative from its sample, and the output stage registers the
// result at the pins. Every valid bit in flight is cleared in the cycle after the stream stops.
module scc_corrector
  import scc_pkg::*;
#(
  parameter int DIFF_TAPS = 7
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         stream_active,
  input  logic                         sample_valid,
  input  logic                         sample_first,
  input  logic [WORD_BITS-1:0]         sample_word,
  input  logic [WAVE_ADDRESS_BITS-1:0] sample_index,

  output logic                         wave_read,
  output logic [WAVE_ADDRESS_BITS-1:0] wave_address,
  input  logic [WORD_BITS-1:0]         wave_word,
  input  logic                         wave_valid,

  output logic [WORD_BITS-1:0]         ddc_data,
  output logic                         ddc_valid,
  output logic                         corrected_valid,
  output logic [WORD_BITS-1:0]         corrected_word,
  output logic [WAVE_ADDRESS_BITS-1:0] corrected_index
);

  localparam int PAIRS = (DIFF_TAPS - 1) / 2;
  localparam int FIRST_STAGE = 4;
  localparam int LAST_STAGE = 10;

  // valid bits of stages 4 to 10, first word flag and waveform read
  logic                         valid_q [FIRST_STAGE:LAST_STAGE];
  logic                         first_q;
  logic [WAVE_ADDRESS_BITS-1:0] index_q;
  logic                         output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = FIRST_STAGE; s <= LAST_STAGE; s++) begin
        valid_q[s] <= 1'b0;
      end
      first_q <= 1'b0;
      index_q <= '0;
    end else begin
      valid_q[FIRST_STAGE] <= sample_valid & stream_active;
      for (int s = FIRST_STAGE + 1; s <= LAST_STAGE; s++) begin
        valid_q[s] <= valid_q[s-1] & stream_active;
      end
      first_q <= sample_first;
      index_q <= sample_index;
    end
  end

  assign wave_read = valid_q[FIRST_STAGE];
  assign wave_address = index_q;
  assign output_valid = valid_q[LAST_STAGE] & stream_active;

  // three-word window: next, current and previous word
  logic [11:0] next_q [LANES];
  logic [11:0] current_q [LANES];
  logic [11:0] previous_q [LANES];
  logic [11:0] window [3*LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < LANES; p++) begin
        next_q[p] <= '0;
        current_q[p] <= '0;
        previous_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < LANES; p++) begin
        next_q[p] <= sample_word[16*p+4 +: 12];
        current_q[p] <= next_q[p];
        previous_q[p] <= first_q ? 12'd0 : current_q[p];
      end
    end
  end

  for (genvar p = 0; p < LANES; p++) begin : g_window
    assign window[p] = previous_q[p];
    assign window[LANES + p] = current_q[p];
    assign window[2*LANES + p] = next_q[p];
  end

  // phase slices
  logic [15:0] corrected [LANES];

  for (genvar p = 0; p < LANES; p++) begin : g_slice
    logic [11:0] later [PAIRS];
    logic [11:0] earlier [PAIRS];

    for (genvar k = 1; k <= PAIRS; k++) begin : g_pair
      assign later[k-1] = window[LANES + p + k];
      assign earlier[k-1] = window[LANES + p - k];
    end

    scc_corrector_slice #(
      .DIFF_TAPS (DIFF_TAPS)
    ) u_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .later       (later),
      .earlier     (earlier),
      .centre      (previous_q[p]),
      .error       (wave_word[16*p +: 16]),
      .error_valid (wave_valid),
      .corrected   (corrected[p])
    );
  end

  // The pins and the copy for the pilot estimator have their own registers, kept apart in synthesis,
  // so that the far copy does not load the output registers.
  logic [WORD_BITS-1:0]         ddc_data_q;
  logic                         ddc_valid_q;
  logic [WORD_BITS-1:0]         corrected_word_q;
  logic                         corrected_valid_q;
  logic [WAVE_ADDRESS_BITS-1:0] corrected_index_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddc_data_q <= '0;
      ddc_valid_q <= 1'b0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        ddc_data_q[16*p +: 16] <= output_valid ? corrected[p] : 16'd0;
      end
      ddc_valid_q <= output_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_word_q <= '0;
      corrected_valid_q <= 1'b0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        corrected_word_q[16*p +: 16] <= output_valid ? corrected[p] : 16'd0;
      end
      corrected_valid_q <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_index_q <= '0;
    end else if (output_valid) begin
      corrected_index_q <= corrected_valid_q ? corrected_index_q + 1'b1 : '0;
    end
  end

  assign ddc_data = ddc_data_q;
  assign ddc_valid = ddc_valid_q;
  assign corrected_word = corrected_word_q;
  assign corrected_valid = corrected_valid_q;
  assign corrected_index = corrected_index_q;

endmodule
