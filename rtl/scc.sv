// Evaporite-SCC sampling-clock spur canceller, one flat level
module scc
  import scc_pkg::*;
#(
  parameter int DIFF_TAPS = 7
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   rx_clk_0,
  input  logic                   rx_rst_n_0,
  input  logic [65:0]            rx_data_0,
  input  logic                   rx_valid_0,
  input  logic                   rx_clk_1,
  input  logic                   rx_rst_n_1,
  input  logic [65:0]            rx_data_1,
  input  logic                   rx_valid_1,
  input  logic                   rx_clk_2,
  input  logic                   rx_rst_n_2,
  input  logic [65:0]            rx_data_2,
  input  logic                   rx_valid_2,
  input  logic                   rx_clk_3,
  input  logic                   rx_rst_n_3,
  input  logic [65:0]            rx_data_3,
  input  logic                   rx_valid_3,
  input  logic                   rx_clk_4,
  input  logic                   rx_rst_n_4,
  input  logic [65:0]            rx_data_4,
  input  logic                   rx_valid_4,
  input  logic                   rx_clk_5,
  input  logic                   rx_rst_n_5,
  input  logic [65:0]            rx_data_5,
  input  logic                   rx_valid_5,
  input  logic                   rx_clk_6,
  input  logic                   rx_rst_n_6,
  input  logic [65:0]            rx_data_6,
  input  logic                   rx_valid_6,
  input  logic                   rx_clk_7,
  input  logic                   rx_rst_n_7,
  input  logic [65:0]            rx_data_7,
  input  logic                   rx_valid_7,

  output logic [WORD_BITS-1:0]   ddc_data,
  output logic                   ddc_valid,

  input  logic [7:0]             s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [7:0]             s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready
);

  // lane ports as arrays
  logic [LANES-1:0]       rx_clk_pin;
  logic [LANES-1:0]       rx_rst_n_pin;
  logic [LANES-1:0]       rx_valid;
  logic [65:0]            rx_data [LANES];

  assign rx_clk_pin = {rx_clk_7, rx_clk_6, rx_clk_5, rx_clk_4, rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
  assign rx_rst_n_pin = {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
  assign rx_valid = {rx_valid_7, rx_valid_6, rx_valid_5, rx_valid_4, rx_valid_3, rx_valid_2, rx_valid_1, rx_valid_0};
  assign rx_data[0] = rx_data_0;
  assign rx_data[1] = rx_data_1;
  assign rx_data[2] = rx_data_2;
  assign rx_data[3] = rx_data_3;
  assign rx_data[4] = rx_data_4;
  assign rx_data[5] = rx_data_5;
  assign rx_data[6] = rx_data_6;
  assign rx_data[7] = rx_data_7;

  // chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;

  scc_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  scc_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clock)
  );

  scc_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  scc_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (cfg_reset_n)
  );

  // lanes and elastic buffers
  logic [LANES-1:0]              rx_clock;
  logic [LANES-1:0]              rx_reset_n;
  logic [POINTER_BITS-1:0]       write_pointer_sync [LANES];
  logic [LANES-1:0]              locked_sync;
  logic [POINTER_BITS-1:0]       read_pointer_gray [LANES];
  logic [LANES-1:0]              release_flag;
  logic [LANES-1:0]              relock_flag;
  logic [LANES-1:0]              read_enable;
  logic [POINTER_BITS-1:0]       read_address [LANES];
  logic [BLOCK_BITS-1:0]         read_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    write_enable;
    logic [POINTER_BITS-1:0] write_address;
    logic [BLOCK_BITS-1:0]   write_data;
    logic [POINTER_BITS-1:0] write_pointer_gray;
    logic                    locked;
    logic [POINTER_BITS-1:0] read_pointer_sync;
    logic                    release_sync;
    logic                    relock_sync;

    scc_clock_mux u_rx_clock_mux (
      .clk_func  (rx_clk_pin[lane]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (rx_clock[lane])
    );

    scc_reset_sync u_rx_reset_sync (
      .clk         (rx_clock[lane]),
      .rst_n_async (rx_rst_n_pin[lane]),
      .scan_mode   (scan_mode),
      .rst_n       (rx_reset_n[lane])
    );

    scc_lane_rx u_lane_rx (
      .clk                (rx_clock[lane]),
      .rst_n              (rx_reset_n[lane]),
      .rx_data            (rx_data[lane]),
      .rx_valid           (rx_valid[lane]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_pointer_gray (write_pointer_gray),
      .locked             (locked),
      .read_pointer_sync  (read_pointer_sync),
      .release_sync       (release_sync),
      .relock_sync        (relock_sync)
    );

    scc_elastic_buffer u_buffer (
      .write_clk          (rx_clock[lane]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .write_pointer_gray (write_pointer_gray),
      .locked             (locked),
      .read_pointer_sync  (read_pointer_sync),
      .release_sync       (release_sync),
      .relock_sync        (relock_sync),
      .read_clk           (core_clock),
      .read_enable        (read_enable[lane]),
      .read_address       (read_address[lane]),
      .read_data          (read_data[lane]),
      .write_pointer_sync (write_pointer_sync[lane]),
      .locked_sync        (locked_sync[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .release_flag       (release_flag[lane]),
      .relock_flag        (relock_flag[lane])
    );
  end

  // aligner
  logic                         stream_active;
  logic                         sample_valid;
  logic                         sample_first;
  logic [WORD_BITS-1:0]         sample_word;
  logic [WAVE_ADDRESS_BITS-1:0] sample_index;
  logic [LANES-1:0]             lane_ok;
  logic                         released;
  logic                         skew_error_set;
  logic                         release_dropped_set;
  logic                         lane_stopped_set;
  logic [31:0]                  release_cycle;
  logic [31:0]                  core_cycles;

  scc_aligner u_aligner (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .write_pointer_sync  (write_pointer_sync),
    .locked_sync         (locked_sync),
    .read_pointer_gray   (read_pointer_gray),
    .release_flag        (release_flag),
    .relock_flag         (relock_flag),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
    .stream_active       (stream_active),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_word         (sample_word),
    .sample_index        (sample_index),
    .lane_ok             (lane_ok),
    .released            (released),
    .skew_error_set      (skew_error_set),
    .release_dropped_set (release_dropped_set),
    .lane_stopped_set    (lane_stopped_set),
    .release_cycle       (release_cycle),
    .core_cycles         (core_cycles)
  );

  // corrector and waveform banks
  logic                         wave_read;
  logic [WAVE_ADDRESS_BITS-1:0] wave_address;
  logic [WORD_BITS-1:0]         wave_word;
  logic                         wave_valid;
  logic                         corrected_valid;
  logic [WORD_BITS-1:0]         corrected_word;
  logic [WAVE_ADDRESS_BITS-1:0] corrected_index;

  scc_corrector #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_corrector (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .stream_active   (stream_active),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_word     (sample_word),
    .sample_index    (sample_index),
    .wave_read       (wave_read),
    .wave_address    (wave_address),
    .wave_word       (wave_word),
    .wave_valid      (wave_valid),
    .ddc_data        (ddc_data),
    .ddc_valid       (ddc_valid),
    .corrected_valid (corrected_valid),
    .corrected_word  (corrected_word),
    .corrected_index (corrected_index)
  );

  logic                         fill_start;
  logic                         fill_write;
  logic [WAVE_ADDRESS_BITS-1:0] fill_address;
  logic [WORD_BITS-1:0]         fill_word;
  logic                         fill_done;
  logic                         swap_pending;
  logic                         active_valid;

  scc_waveform_banks u_banks (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .read_enable  (wave_read),
    .read_address (wave_address),
    .read_word    (wave_word),
    .read_valid   (wave_valid),
    .fill_start   (fill_start),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_word    (fill_word),
    .fill_done    (fill_done),
    .swap_pending (swap_pending),
    .active_valid (active_valid)
  );

  // loop
  logic [4:0]              pilot_index;
  logic                    loop_enable;
  logic [4:0]              loop_shift;
  logic                    error_valid;
  logic [ERROR_BITS-1:0]   error_sample;
  logic [5:0]              error_window;
  logic                    settling;
  logic [15:0]             pilot_level;
  logic [15:0]             harmonic_i [HARMONICS];
  logic [15:0]             harmonic_q [HARMONICS];
  logic                    harmonic_write;
  logic [2:0]              harmonic_write_index;
  logic [31:0]             harmonic_write_data;
  logic                    fill_request;
  logic                    fill_busy;

  scc_pilot_estimator u_pilot_estimator (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .pilot_index     (pilot_index),
    .corrected_valid (corrected_valid),
    .corrected_word  (corrected_word),
    .corrected_index (corrected_index),
    .error_valid     (error_valid),
    .error_sample    (error_sample),
    .error_window    (error_window),
    .settling        (settling),
    .pilot_level     (pilot_level)
  );

  scc_sideband_accumulator u_accumulator (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .loop_enable          (loop_enable),
    .loop_shift           (loop_shift),
    .settling             (settling),
    .error_valid          (error_valid),
    .error_sample         (error_sample),
    .error_window         (error_window),
    .harmonic_write       (harmonic_write),
    .harmonic_write_index (harmonic_write_index),
    .harmonic_write_data  (harmonic_write_data),
    .harmonic_i           (harmonic_i),
    .harmonic_q           (harmonic_q)
  );

  scc_synthesizer u_synthesizer (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .loop_enable  (loop_enable),
    .fill_request (fill_request),
    .harmonic_i   (harmonic_i),
    .harmonic_q   (harmonic_q),
    .swap_pending (swap_pending),
    .fill_start   (fill_start),
    .fill_write   (fill_write),
    .fill_address (fill_address),
    .fill_word    (fill_word),
    .fill_done    (fill_done),
    .busy         (fill_busy)
  );

  // registers
  logic [31:0] status_core;
  logic        cfg_fill_toggle;
  logic        cfg_clear_toggle;
  logic [31:0] cfg_clear_mask;
  logic        cfg_harmonic_toggle;
  logic [2:0]  cfg_harmonic_index;
  logic [31:0] cfg_harmonic_data;

  scc_register_bridge u_bridge (
    .clk                  (core_clock),
    .rst_n                (core_reset_n),
    .cfg_reset_n          (cfg_reset_n),
    .cfg_fill_toggle      (cfg_fill_toggle),
    .cfg_clear_toggle     (cfg_clear_toggle),
    .cfg_clear_mask       (cfg_clear_mask),
    .cfg_harmonic_toggle  (cfg_harmonic_toggle),
    .cfg_harmonic_index   (cfg_harmonic_index),
    .cfg_harmonic_data    (cfg_harmonic_data),
    .lane_ok              (lane_ok),
    .released             (released),
    .active_valid         (active_valid),
    .settling             (settling),
    .fill_busy            (fill_busy),
    .skew_error_set       (skew_error_set),
    .release_dropped_set  (release_dropped_set),
    .lane_stopped_set     (lane_stopped_set),
    .fill_request         (fill_request),
    .harmonic_write       (harmonic_write),
    .harmonic_write_index (harmonic_write_index),
    .harmonic_write_data  (harmonic_write_data),
    .status               (status_core)
  );

  scc_registers #(
    .DIFF_TAPS (DIFF_TAPS)
  ) u_registers (
    .clk           (cfg_clock),
    .rst_n         (cfg_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_reset_n  (core_reset_n),
    .status_core   (status_core),
    .release_cycle (release_cycle),
    .core_cycles   (core_cycles),
    .pilot_level   (pilot_level),
    .harmonic_i    (harmonic_i),
    .harmonic_q    (harmonic_q),
    .loop_enable     (loop_enable),
    .pilot_index     (pilot_index),
    .loop_shift      (loop_shift),
    .fill_toggle     (cfg_fill_toggle),
    .clear_toggle    (cfg_clear_toggle),
    .clear_mask      (cfg_clear_mask),
    .harmonic_toggle (cfg_harmonic_toggle),
    .harmonic_index  (cfg_harmonic_index),
    .harmonic_data   (cfg_harmonic_data)
  );

endmodule
