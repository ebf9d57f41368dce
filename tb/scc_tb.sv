// Evaporite-SCC top-level testbench, written from the interface specification

package scc_tb_pkg;

  localparam real PI = 3.14159265358979323846;

  typedef longint unsigned u64;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_PILOT = 8'h08;
  localparam logic [7:0] ADDR_LOOP_SHIFT = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_RELEASE_CYCLE = 8'h14;
  localparam logic [7:0] ADDR_CORE_CYCLES = 8'h18;
  localparam logic [7:0] ADDR_PILOT_LEVEL = 8'h1C;
  localparam logic [7:0] ADDR_HARMONIC = 8'h20;

  // STATUS fields
  localparam int BIT_RELEASED = 8;
  localparam int BIT_WAVE_VALID = 9;
  localparam int BIT_LOOP_SETTLING = 10;
  localparam int BIT_FILL_BUSY = 11;
  localparam int BIT_SKEW_ERROR = 16;
  localparam int BIT_RELEASE_DROPPED = 17;
  localparam int BIT_LANE_STOPPED = 18;
  localparam int BIT_PILOT_REJECTED = 19;

  localparam logic [31:0] CONTROL_LOOP_EN = 32'h0000_0001;
  localparam logic [31:0] CONTROL_FILL = 32'h0000_0100;

  // LOOP_SHIFT after a register reset
  localparam logic [31:0] LOOP_SHIFT_RESET = 32'd13;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int PAIR_SAMPLES = 2048;
  localparam int PAIR_WORDS = 256;

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint round_real(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(0.5 - value));
  endfunction

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // SIN[q] = round(32767 sin(2 pi q / 2048))
  function automatic int sine_entry(int q);
    return int'(round_real(32767.0 * $sin(2.0 * PI * real'(q) / 2048.0)));
  endfunction

  function automatic int diff_coefficient(int taps, int k);
    int table_5 [2] = '{10923, -1365};
    int table_7 [3] = '{12288, -2458, 273};
    int table_9 [4] = '{13107, -3277, 624, -59};
    int table_11 [5] = '{13653, -3901, 975, -163, 13};
    if (k < 1 || k > (taps - 1) / 2)
      return 0;
    if (taps == 5)
      return table_5[k - 1];
    if (taps == 7)
      return table_7[k - 1];
    if (taps == 9)
      return table_9[k - 1];
    return table_11[k - 1];
  endfunction

  function automatic int highest_pilot(int taps);
    case (taps)
      5: return 7;
      7: return 11;
      9: return 13;
      11: return 15;
      default: return 0;
    endcase
  endfunction

  // differentiator gain against the ideal derivative at w radians per sample
  function automatic real diff_gain(int taps, real w);
    real sum;
    sum = 0.0;
    for (int k = 1; k <= (taps - 1) / 2; k++)
      sum = sum + real'(diff_coefficient(taps, k)) * $sin(real'(k) * w);
    return 2.0 * sum / 16384.0 / w;
  endfunction

  // Self-synchronous 1 + x^39 + x^58 scrambler. Bit 63 is first in time, so with the previous block in
  // 127:64 the taps of bit k are bits k+39 and k+58, and bits 63:25 depend only on the previous block.
  function automatic logic [63:0] scramble(logic [63:0] plain, logic [63:0] previous);
    logic [127:0] stream;
    stream = {previous, 64'd0};
    stream[63:25] = plain[63:25] ^ stream[102:64] ^ stream[121:83];
    stream[24:0] = plain[24:0] ^ stream[63:39] ^ stream[82:58];
    return stream[63:0];
  endfunction

  function automatic bit stream_bit_of(longint block);
    if (block % 32 == 31)
      return 1'b1;
    if (block % 32 == 30)
      return 1'((block / 32) % 2);
    return 1'b0;
  endfunction

endpackage

module scc_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import scc_tb_pkg::*;

  localparam int LANES = 8;
  localparam int RING_BITS = 16;
  localparam int RING_SIZE = 1 << RING_BITS;
  localparam longint BLOCK_START = 1024;
  localparam longint DRIVE_DELAY_PS = 100;
  localparam int ERROR_LIMIT = 40;

  // lane blocks settle at the largest input delay after the rising edge that launches them
  localparam longint LANE_SETTLE_PS = 1800;
  localparam int LANE_HIGH_PERCENT = 40;

  localparam int ADC_RANDOM = 0;
  localparam int ADC_TONES = 1;

  localparam int MODE_EXACT = 0;
  localparam int MODE_BOUNDED = 1;

  localparam int INJECT_HEADER_00 = 1;
  localparam int INJECT_HEADER_11 = 2;
  localparam int INJECT_FLIP_BIT = 3;

  // Loop runs preload this fraction of the spur, so that a few computations show convergence. The preload
  // alone lowers the sidebands by only 18 dB, so the 20 dB check still needs the loop.
  localparam real PRELOAD_FRACTION = 0.875;

  // run settings
  string test_name = "workload";
  longint unsigned seed = 1;
  real period_ns = 1.0;
  longint core_half_ps = 500;
  longint core_period_ps = 1000;
  longint lane_period_nominal_ps = 4000;
  bit bench_started = 1'b0;
  longint watchdog_limit_ps = 64'd400_000_000;
  longint unsigned random_state = 0;
  int error_count = 0;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic rx_clk [LANES];
  logic rx_rst_n [LANES];
  logic [65:0] rx_data [LANES];
  logic rx_valid [LANES];

  wire [127:0] ddc_data;
  wire ddc_valid;

  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  scc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_clk_0      (rx_clk[0]),
    .rx_rst_n_0    (rx_rst_n[0]),
    .rx_data_0     (rx_data[0]),
    .rx_valid_0    (rx_valid[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .rx_data_1     (rx_data[1]),
    .rx_valid_1    (rx_valid[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .rx_data_2     (rx_data[2]),
    .rx_valid_2    (rx_valid[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .rx_data_3     (rx_data[3]),
    .rx_valid_3    (rx_valid[3]),
    .rx_clk_4      (rx_clk[4]),
    .rx_rst_n_4    (rx_rst_n[4]),
    .rx_data_4     (rx_data[4]),
    .rx_valid_4    (rx_valid[4]),
    .rx_clk_5      (rx_clk[5]),
    .rx_rst_n_5    (rx_rst_n[5]),
    .rx_data_5     (rx_data[5]),
    .rx_valid_5    (rx_valid[5]),
    .rx_clk_6      (rx_clk[6]),
    .rx_rst_n_6    (rx_rst_n[6]),
    .rx_data_6     (rx_data[6]),
    .rx_valid_6    (rx_valid[6]),
    .rx_clk_7      (rx_clk[7]),
    .rx_rst_n_7    (rx_rst_n[7]),
    .rx_data_7     (rx_data[7]),
    .rx_valid_7    (rx_valid[7]),
    .ddc_data      (ddc_data),
    .ddc_valid     (ddc_valid),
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
    .s_axi_rready  (s_axi_rready)
  );

  // reporting

  function automatic real now_ns();
    return real'($time) / 1000.0;
  endfunction

  task automatic finish_run();
    int latency_max;
    latency_max = -1;
    foreach (latencies[index])
      if (latencies[index] > latency_max)
        latency_max = latencies[index];
    if (latency_max >= 0)
      $display("FIGURE release_latency_cycles %0d", latency_max);
    else
      fail("no release latency was measured");
    if (test_name == "workload" && throughput_cycles > 0)
      $display("FIGURE samples_per_cycle %0.3f", 8.0 * real'(throughput_words) / real'(throughput_cycles));
    $display("run %s: %0d releases, %0d words checked exactly, %0d words within the correction bound",
             test_name, release_count, words_exact, words_bounded);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", now_ns(), message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", now_ns(), message);
  endfunction

  function automatic longint unsigned next_random();
    random_state = mix64(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % u64'(high - low + 1));
  endfunction

  // core and register clocks, and the two-stage reset synchronizers as the specification states them

  longint core_edges = 0;
  longint cfg_edges = 0;
  longint last_cfg_posedge_ps = -1000;
  longint last_core_posedge_ps = -1000;
  // The design's reset synchronizers start in an unknown state, so the
  // models start out of reset and count a reset only after two edges with
  // the pin low, as the hardware does from any start.
  bit core_sync0 = 1'b1;
  bit core_sync1 = 1'b1;
  bit core_reset_previous = 1'b1;
  bit core_reset_acted = 1'b0;
  bit core_reset_settled = 1'b0;
  longint core_count = -1;
  int core_reset_epoch = 0;
  bit cfg_sync0 = 1'b1;
  bit cfg_sync1 = 1'b1;
  bit cfg_reset_previous = 1'b1;
  bit cfg_reset_acted = 1'b0;
  longint cfg_reset_fall_edge = 0;

  initial begin
    wait (bench_started);
    #(core_half_ps);
    forever begin
      core_edges++;

      // register domain on every other core edge
      if (core_edges % 2 == 1) begin
        cfg_edges++;
        last_cfg_posedge_ps = $time;
        cfg_reset_previous = !cfg_sync1;
        cfg_sync1 = cfg_sync0;
        cfg_sync0 = cfg_rst_n;
        if (!cfg_sync1)
          cfg_reset_acted = 1'b1;
      end

      // the counter is 0 in the first cycle out of reset
      core_reset_previous = !core_sync1;
      core_sync1 = core_sync0;
      core_sync0 = core_rst_n;
      if (!core_sync1) begin
        core_reset_acted = 1'b1;
        if (!core_reset_previous)
          core_reset_epoch++;
        core_count = -1;
      end else begin
        core_count++;
      end

      last_core_posedge_ps = $time;
      core_clk = 1'b1;
      cfg_clk = (core_edges % 2 == 1);
      #(core_half_ps);
      core_clk = 1'b0;
      #(core_half_ps);
    end
  end

  task automatic wait_ps(longint delay);
    #(delay);
  endtask

  task automatic wait_ns(real delay);
    #(round_real(delay * 1000.0));
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // inputs change at 100 ps after a register clock edge
  task automatic cfg_drive_slot();
    if (cfg_clk == 1'b1 && $time - last_cfg_posedge_ps < DRIVE_DELAY_PS) begin
      #(DRIVE_DELAY_PS - ($time - last_cfg_posedge_ps));
    end else begin
      @(posedge cfg_clk);
      #(DRIVE_DELAY_PS);
    end
  endtask

  // outputs are sampled half a core cycle before a register clock edge
  task automatic cfg_sample_slot();
    @(negedge core_clk);
    while (cfg_clk != 1'b0)
      @(negedge core_clk);
  endtask

  // ADC model with random samples, or two tones sampled with a periodic timing error

  int adc_mode = ADC_RANDOM;
  longint unsigned data_seed = 0;
  real tone_amplitude [2];
  int tone_index [2];
  real tone_phase [2];
  real spur_i [8];
  real spur_q [8];
  real spur_table [PAIR_SAMPLES];
  bit spur_on = 1'b0;
  int dither_span = 2;
  bit analog_noise = 1'b0;
  shortint ring_word [RING_SIZE];
  longint generated_blocks = BLOCK_START - 96;

  function automatic void update_spur_table();
    for (int k = 0; k < PAIR_SAMPLES; k++) begin
      real tau;
      tau = 0.0;
      for (int h = 1; h <= 8; h++) begin
        real angle;
        angle = 2.0 * PI * real'((h * (k - 16 + PAIR_SAMPLES)) % PAIR_SAMPLES) / real'(PAIR_SAMPLES);
        tau = tau + spur_i[h - 1] * $cos(angle) - spur_q[h - 1] * $sin(angle);
      end
      spur_table[k] = tau / 262144.0;
    end
  endfunction

  function automatic real tone_value(longint n, real offset);
    real value;
    real place;
    value = 0.0;
    place = real'(n % 64) + offset;
    for (int tone = 0; tone < 2; tone++)
      if (tone_amplitude[tone] != 0.0)
        value = value + tone_amplitude[tone] * $sin(2.0 * PI * real'(tone_index[tone]) * place / 64.0 + tone_phase[tone]);
    return value;
  endfunction

  function automatic int dither_value(longint n);
    if (dither_span == 0)
      return 0;
    return int'(mix64(u64'(n) ^ data_seed ^ 64'h5DEE_CE66_D000_0001) % u64'(2 * dither_span + 1)) - dither_span;
  endfunction

  // Triangular noise of 2 steps peak to peak ahead of the ADC's rounding. It leaves a quantization error whose
  // mean and power do not depend on the signal, 0.5 steps rms in all, so that nothing repeats with the spur.
  function automatic real noise_value(longint n);
    longint unsigned first;
    longint unsigned second;
    if (!analog_noise)
      return 0.0;
    first = mix64(u64'(n) ^ data_seed ^ 64'hA11A_0E5E_0000_0007) >> 11;
    second = mix64(u64'(n) ^ data_seed ^ 64'h0E5E_A11A_0000_000B) >> 11;
    return real'(first + second) / 9007199254740992.0 - 1.0;
  endfunction

  function automatic int adc_sample(longint n);
    longint unsigned random_bits;
    longint value;
    if (adc_mode == ADC_RANDOM) begin
      random_bits = mix64(u64'(n) ^ data_seed);
      return int'(random_bits % 4096) - 2048;
    end
    value = round_real(tone_value(n, spur_on ? spur_table[n % PAIR_SAMPLES] : 0.0) + noise_value(n)) + dither_value(n);
    return int'(saturate(value, 12));
  endfunction

  // the value without the timing error, for the residual
  function automatic real ideal_value(longint n);
    return tone_value(n, 0.0) + noise_value(n) + real'(dither_value(n));
  endfunction

  function automatic void ensure_blocks(longint block);
    while (generated_blocks <= block) begin
      for (int word = 0; word < 4; word++)
        for (int phase = 0; phase < LANES; phase++) begin
          longint n;
          int sample;
          longint unsigned junk;
          n = 8 * (4 * generated_blocks + word) + phase;
          sample = adc_sample(n);
          junk = mix64(u64'(n) ^ data_seed ^ 64'h0F0F_1234_5678_9ABC);
          ring_word[int'(n % RING_SIZE)] = shortint'({sample[11:0], junk[3:0]});
        end
      generated_blocks++;
    end
  endfunction

  // the 16-bit value that the block sees for sample n, bits 3:0 cleared; the lanes generate ahead of it
  function automatic longint sample16(longint n);
    shortint word;
    word = ring_word[int'(n % RING_SIZE)];
    return longint'(shortint'(word & 16'hFFF0));
  endfunction

  function automatic bit sample_available(longint n);
    return (n < 32 * generated_blocks) && (n >= 32 * generated_blocks - RING_SIZE + 64);
  endfunction

  // lane sources, 64b/66b blocks on wandering recovered clocks

  longint lane_delay_ps [LANES];
  longint lane_period_ps [LANES];
  int lane_high_percent [LANES];
  longint lane_wander_amplitude_ps [LANES];
  longint lane_wander_period [LANES];
  real lane_wander_phase [LANES];
  bit lane_clock_stopped [LANES];
  bit lane_hold [LANES];
  longint lane_hold_until [LANES];
  int lane_gap [LANES];
  int lane_stretch_edges [LANES];
  bit lane_resync [LANES];
  longint lane_next_block [LANES];
  logic [63:0] lane_scrambler [LANES];
  longint lane_last_block_sent [LANES];
  longint lane_last_sent_ps [LANES];
  longint lane_last_edge_ps [LANES];
  bit lane_sync0 [LANES];
  bit lane_sync1 [LANES];
  longint inject_block [LANES][16];
  int inject_kind [LANES][16];

  // Event controls on rx_clk[lane] with a variable index are avoided, because Verilator shares the index
  // between the processes that wait. Edges are counted per lane instead.
  longint lane_edge_count [LANES];
  event lane_edge;

  task automatic wait_lane_edge(int lane);
    longint start;
    start = lane_edge_count[lane];
    while (lane_edge_count[lane] == start)
      @(lane_edge);
  endtask

  function automatic longint wander_ps(int lane, longint slot);
    real angle;
    if (lane_wander_amplitude_ps[lane] == 0)
      return 0;
    angle = 2.0 * PI * real'(slot % lane_wander_period[lane]) / real'(lane_wander_period[lane]) + lane_wander_phase[lane];
    return round_real(real'(lane_wander_amplitude_ps[lane]) * $sin(angle));
  endfunction

  function automatic longint nominal_block(int lane, longint nominal_ps);
    return BLOCK_START + floor_div(nominal_ps - lane_delay_ps[lane] + lane_period_nominal_ps / 2, lane_period_nominal_ps);
  endfunction

  function automatic void schedule_injection(int lane, longint block, int kind);
    for (int slot = 0; slot < 16; slot++)
      if (inject_kind[lane][slot] == 0) begin
        inject_block[lane][slot] = block;
        inject_kind[lane][slot] = kind;
        return;
      end
    fail("injection table full");
  endfunction

  function automatic logic [65:0] build_block(int lane, longint block, output bit header_ok, output bit stream_bit);
    logic [63:0] plain;
    logic [63:0] scrambled;
    logic [1:0] header;
    ensure_blocks(block);
    for (int word = 0; word < 4; word++) begin
      longint n;
      n = 8 * (4 * block + word) + lane;
      plain[63 - 16 * word -: 16] = ring_word[int'(n % RING_SIZE)];
    end
    scrambled = scramble(plain, lane_scrambler[lane]);
    lane_scrambler[lane] = scrambled;
    stream_bit = stream_bit_of(block);
    header = stream_bit ? 2'b10 : 2'b01;
    header_ok = 1'b1;
    for (int slot = 0; slot < 16; slot++)
      if (inject_kind[lane][slot] != 0 && inject_block[lane][slot] == block) begin
        case (inject_kind[lane][slot])
          INJECT_HEADER_00: begin
            header = 2'b00;
            header_ok = 1'b0;
          end
          INJECT_HEADER_11: begin
            header = 2'b11;
            header_ok = 1'b0;
          end
          default: begin
            stream_bit = !stream_bit;
            header = stream_bit ? 2'b10 : 2'b01;
          end
        endcase
        inject_kind[lane][slot] = 0;
      end
    return {header, scrambled};
  endfunction

  task automatic lane_present(int lane, longint nominal_ps, longint sample_ps);
    longint block;
    logic [65:0] word;
    bit header_ok;
    bit stream_bit;
    if (lane_resync[lane]) begin
      lane_next_block[lane] = nominal_block(lane, nominal_ps);
      lane_resync[lane] = 1'b0;
    end
    if (lane_gap[lane] > 0 && !lane_clock_stopped[lane]) begin
      lane_gap[lane]--;
      rx_valid[lane] = 1'b0;
      return;
    end
    block = lane_next_block[lane];
    lane_next_block[lane]++;
    if (lane_hold[lane] && block >= lane_hold_until[lane])
      lane_hold[lane] = 1'b0;
    word = build_block(lane, block, header_ok, stream_bit);
    rx_data[lane] = word;
    if (lane_clock_stopped[lane] || lane_hold[lane]) begin
      rx_valid[lane] = 1'b0;
      return;
    end
    rx_valid[lane] = 1'b1;
    lane_last_block_sent[lane] = block;
    lane_last_sent_ps[lane] = sample_ps;
    if (lane_sync0[lane] && lane_sync1[lane] && rx_rst_n[lane])
      model_block(lane, header_ok, stream_bit, block, sample_ps);
  endtask

  // pins of a stopped lane hold, others carry unrelated bits until the block settles
  function automatic void lane_unsettled(int lane, longint slot);
    longint unsigned bits;
    if (lane_clock_stopped[lane])
      return;
    bits = mix64(u64'(slot) ^ (u64'(lane) << 48) ^ data_seed ^ 64'h3C96_A50F_71E2_D84B);
    rx_data[lane] = {bits[63:62], bits ^ 64'h9E37_79B9_7F4A_7C15};
    rx_valid[lane] = bits[31];
  endfunction

  task automatic lane_source(int lane);
    longint nominal_ps;
    longint edge_ps;
    longint launch_ps;
    longint fall_ps;
    longint settle_ps;
    longint next_nominal_ps;
    longint next_edge_ps;
    longint slot;
    slot = 0;
    nominal_ps = $time + lane_delay_ps[lane] % lane_period_nominal_ps + lane_period_nominal_ps;
    lane_next_block[lane] = nominal_block(lane, nominal_ps) + 1;
    forever begin
      edge_ps = nominal_ps + wander_ps(lane, slot);
      if (edge_ps > $time)
        #(edge_ps - $time);
      launch_ps = $time;
      if (!lane_clock_stopped[lane]) begin
        lane_sync1[lane] = lane_sync0[lane];
        lane_sync0[lane] = rx_rst_n[lane];
        lane_last_edge_ps[lane] = $time;
        rx_clk[lane] = 1'b1;
        lane_edge_count[lane]++;
        ->lane_edge;
      end
      next_nominal_ps = nominal_ps + lane_period_ps[lane];

      // one long cycle, ending 300 ps after the given count of core clock edges, and the lane's delay follows it
      if (lane_stretch_edges[lane] > 0 && !lane_clock_stopped[lane]) begin
        longint stretched_ps;
        stretched_ps = last_core_posedge_ps + longint'(lane_stretch_edges[lane]) * core_period_ps + 300
                       - wander_ps(lane, slot + 1);
        lane_delay_ps[lane] += stretched_ps - next_nominal_ps;
        next_nominal_ps = stretched_ps;
        lane_stretch_edges[lane] = 0;
      end
      next_edge_ps = next_nominal_ps + wander_ps(lane, slot + 1);
      fall_ps = launch_ps + (next_edge_ps - launch_ps) * longint'(lane_high_percent[lane]) / 100;
      settle_ps = launch_ps + LANE_SETTLE_PS;

      // A clock that falls before the block settles meets the unsettled bits, which only a capture on the
      // falling edge would take in.
      if (fall_ps < settle_ps) begin
        #(fall_ps - $time);
        lane_unsettled(lane, slot);
        rx_clk[lane] = 1'b0;
        #(settle_ps - $time);
        lane_present(lane, next_nominal_ps, next_edge_ps);
      end else begin
        #(settle_ps - $time);
        lane_present(lane, next_nominal_ps, next_edge_ps);
        #(fall_ps - $time);
        rx_clk[lane] = 1'b0;
      end
      nominal_ps = next_nominal_ps;
      slot++;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_source
    initial begin
      wait (bench_started);
      lane_source(lane);
    end
  end

  // lane reset of the given length in rx_clk cycles, with the clock running
  task automatic lane_reset_pulse(int lane, int cycles);
    wait_lane_edge(lane);
    #(lane_period_nominal_ps / 4);
    rx_rst_n[lane] = 1'b0;
    model_reset(lane);
    lane_reset_fall_ps[lane] = $time;
    repeat (cycles) wait_lane_edge(lane);
    #(lane_period_nominal_ps / 4);
    rx_rst_n[lane] = 1'b1;
  endtask

  longint lane_reset_fall_ps [LANES];

  // lane lock model from the Lock table

  localparam int HUNT = 0;
  localparam int CONFIRM = 1;
  localparam int LOCKED = 2;

  int model_state [LANES];
  logic [3:0] model_history_ok [LANES];
  logic [3:0] model_history_bit [LANES];
  int model_block_number [LANES];
  int model_parity [LANES];
  int model_errors [LANES];
  bit model_reported [LANES];
  bit model_previous [LANES];
  longint model_change_ps [LANES];
  longint model_lock_block [LANES];
  bit model_relock [LANES];

  function automatic void model_report(int lane, bit value, longint time_ps);
    if (model_reported[lane] != value) begin
      model_previous[lane] = model_reported[lane];
      model_reported[lane] = value;
      model_change_ps[lane] = time_ps;
    end
  endfunction

  function automatic void model_to_hunt(int lane, longint time_ps);
    model_state[lane] = HUNT;
    model_history_ok[lane] = 4'b0000;
    model_history_bit[lane] = 4'b0000;
    model_report(lane, 1'b0, time_ps);
  endfunction

  function automatic void model_reset(int lane);
    model_relock[lane] = 1'b0;
    model_to_hunt(lane, $time);
  endfunction

  // The core answers a stop of a locked lane with a relock request, which the lane takes with its first
  // blocks after the return. It is held for a few blocks, so the model is exact only when no stream
  // pattern ends within about 8 blocks of the return, and otherwise may lock a multiblock before the lane.
  function automatic void model_stop(int lane);
    model_relock[lane] = model_reported[lane];
  endfunction

  function automatic void model_block(int lane, bit header_ok, bit stream_bit, longint block, longint time_ps);
    if (model_relock[lane]) begin
      model_relock[lane] = 1'b0;
      model_to_hunt(lane, time_ps);
    end
    model_history_ok[lane] = {model_history_ok[lane][2:0], header_ok};
    model_history_bit[lane] = {model_history_bit[lane][2:0], stream_bit};
    case (model_state[lane])
      HUNT: begin
        if (model_history_ok[lane] == 4'b1111 && model_history_bit[lane][3] == 1'b0
            && model_history_bit[lane][1] == 1'b1 && model_history_bit[lane][0] == 1'b0) begin
          model_state[lane] = CONFIRM;
          model_block_number[lane] = 0;
          model_parity[lane] = 1 - int'(model_history_bit[lane][2]);
        end
      end
      CONFIRM: begin
        model_block_number[lane]++;
        if (model_block_number[lane] == 30 && (!header_ok || int'(stream_bit) != model_parity[lane]))
          model_to_hunt(lane, time_ps);
        else if (model_block_number[lane] == 31) begin
          if (!header_ok || !stream_bit)
            model_to_hunt(lane, time_ps);
          else
            model_state[lane] = LOCKED;
        end
      end
      default: begin
        model_block_number[lane] = (model_block_number[lane] + 1) % 32;
        if (model_block_number[lane] == 0) begin
          model_parity[lane] = 1 - model_parity[lane];
          model_errors[lane] = 0;
          if (!model_reported[lane]) begin
            model_report(lane, 1'b1, time_ps);
            model_lock_block[lane] = block;
          end
        end
        if (model_block_number[lane] <= 29) begin
          if (!header_ok) begin
            model_errors[lane]++;
            if (model_errors[lane] == 4)
              model_to_hunt(lane, time_ps);
          end
        end else if (model_block_number[lane] == 30) begin
          if (!header_ok || int'(stream_bit) != model_parity[lane])
            model_to_hunt(lane, time_ps);
        end else if (!header_ok || !stream_bit) begin
          model_to_hunt(lane, time_ps);
        end
      end
    endcase
  endfunction

  // AXI4-Lite master, one write and one read at a time

  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  bit write_aborted = 1'b0;
  bit write_request = 1'b0;
  bit write_done = 1'b0;
  bit read_request = 1'b0;
  int read_waiting = 0;
  bit read_done = 1'b0;
  logic [7:0] request_write_address = '0;
  logic [31:0] request_write_data = '0;
  logic [3:0] request_write_strobe = '0;
  int request_address_delay = 0;
  int request_data_delay = 0;
  int request_response_delay = 0;
  logic [1:0] result_write_response = '0;
  logic [7:0] request_read_address = '0;
  int request_read_delay = 0;
  logic [31:0] result_read_data = '0;
  longint write_accept_edge = -1;
  longint write_accept_ps = -1;
  event write_accepted;
  longint read_accept_edge = -1;
  longint read_accept_ps = -1;
  longint read_accept_core_count = -1;
  event read_accepted;
  bit harmonic_shadow_valid = 1'b1;
  int shadow_i [8];
  int shadow_q [8];
  bit loop_enabled = 1'b0;

  function automatic bit is_command(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    if (address >= ADDR_HARMONIC && address <= ADDR_HARMONIC + 8'h1C && strobe != 4'b0000)
      return 1'b1;
    return address == ADDR_CONTROL && strobe[1] && data[8];
  endfunction

  task automatic serve_write();
    int cycle;
    bit address_done;
    bit data_done;
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    bit core_in_reset;
    bit accepted_in_reset;
    logic [1:0] expected;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    int address_delay;
    int data_delay;
    int response_delay;
    address = request_write_address;
    data = request_write_data;
    strobe = request_write_strobe;
    address_delay = request_address_delay;
    data_delay = request_data_delay;
    response_delay = request_response_delay;
    write_aborted = 1'b0;
    response = 2'bxx;
    accepted_in_reset = 1'b0;
    cfg_drive_slot();
    cycle = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      if (!address_done && cycle >= address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && cycle >= data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      cfg_sample_slot();
      address_handshake = s_axi_awvalid && s_axi_awready;
      data_handshake = s_axi_wvalid && s_axi_wready;
      core_in_reset = !core_sync1;
      cfg_drive_slot();
      if (address_handshake) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_handshake) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        accepted_in_reset = core_in_reset;
        write_accept_edge = cfg_edges;
        write_accept_ps = $time - DRIVE_DELAY_PS;
        ->write_accepted;
        if (is_command(address, data, strobe) && !core_in_reset && address >= ADDR_HARMONIC && !loop_enabled)
          shadow_update(int'((address - ADDR_HARMONIC) / 4), data, strobe);
      end
      cycle++;
      if (!cfg_rst_n || cycle > 200) begin
        if (cfg_rst_n)
          fail($sformatf("write to 0x%02h was not accepted in 200 cycles", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_aborted = 1'b1;
        result_write_response = response;
        return;
      end
    end
    cycle = 0;
    forever begin
      s_axi_bready = (cycle >= response_delay);
      cfg_sample_slot();
      response_handshake = s_axi_bvalid && s_axi_bready;
      if (response_handshake)
        response = s_axi_bresp;
      cfg_drive_slot();
      cycle++;
      if (response_handshake)
        break;
      if (!cfg_rst_n || cycle > 200) begin
        if (cfg_rst_n)
          fail($sformatf("no write response for 0x%02h in 200 cycles", address));
        s_axi_bready = 1'b0;
        write_aborted = 1'b1;
        result_write_response = response;
        return;
      end
    end
    s_axi_bready = 1'b0;
    expected = (is_command(address, data, strobe) && accepted_in_reset) ? RESP_SLVERR : RESP_OKAY;
    if (response !== expected)
      fail($sformatf("write to 0x%02h data 0x%08h strobe %b: response %b, expected %b (core %s at acceptance)",
                     address, data, strobe, response, expected, accepted_in_reset ? "in reset" : "out of reset"));
    result_write_response = response;
  endtask

  task automatic serve_read();
    int cycle;
    bit address_handshake;
    bit response_handshake;
    longint count_at_accept;
    logic [7:0] address;
    logic [31:0] data;
    int response_delay;
    address = request_read_address;
    response_delay = request_read_delay;
    data = 'x;
    result_read_data = 'x;
    cfg_drive_slot();
    cycle = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      cfg_sample_slot();
      address_handshake = s_axi_arready;
      count_at_accept = core_count;
      cfg_drive_slot();
      cycle++;
      if (address_handshake)
        break;
      if (!cfg_rst_n || cycle > 200) begin
        if (cfg_rst_n)
          fail($sformatf("read of 0x%02h was not accepted in 200 cycles", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    read_accept_edge = cfg_edges;
    read_accept_ps = $time - DRIVE_DELAY_PS;
    read_accept_core_count = count_at_accept;
    ->read_accepted;
    cycle = 0;
    forever begin
      s_axi_rready = (cycle >= response_delay);
      cfg_sample_slot();
      response_handshake = s_axi_rvalid && s_axi_rready;
      if (response_handshake) begin
        data = s_axi_rdata;
        if (s_axi_rresp !== RESP_OKAY)
          fail($sformatf("read of 0x%02h answered %b", address, s_axi_rresp));
      end
      cfg_drive_slot();
      cycle++;
      if (response_handshake)
        break;
      if (!cfg_rst_n || cycle > 200) begin
        if (cfg_rst_n)
          fail($sformatf("no read data for 0x%02h in 200 cycles", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b0;
    result_read_data = data;
  endtask

  // requests go to one write process and one read process
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    while (write_busy)
      @(posedge cfg_clk);
    write_busy = 1'b1;
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    request_address_delay = address_delay;
    request_data_delay = data_delay;
    request_response_delay = response_delay;
    write_done = 1'b0;
    write_request = 1'b1;
    wait (write_done);
    response = result_write_response;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input int response_delay = 0);
    read_waiting++;
    while (read_busy)
      @(posedge cfg_clk);
    read_waiting--;
    read_busy = 1'b1;
    request_read_address = address;
    request_read_delay = response_delay;
    read_done = 1'b0;
    read_request = 1'b1;
    wait (read_done);
    data = result_read_data;
    read_busy = 1'b0;
  endtask

  initial begin
    wait (bench_started);
    forever begin
      wait (write_request);
      write_request = 1'b0;
      serve_write();
      write_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    forever begin
      wait (read_request);
      read_request = 1'b0;
      serve_read();
      read_done = 1'b1;
    end
  end

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    axi_read(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value,
                     expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDR_STATUS, status);
  endtask

  function automatic void shadow_update(int index, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = {shadow_q[index][15:0], shadow_i[index][15:0]};
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index])
        value[8 * byte_index +: 8] = data[8 * byte_index +: 8];
    shadow_i[index] = int'(signed'(value[15:0]));
    shadow_q[index] = int'(signed'(value[31:16]));
  endfunction

  function automatic void shadow_clear();
    for (int h = 0; h < 8; h++) begin
      shadow_i[h] = 0;
      shadow_q[h] = 0;
    end
  endfunction

  task automatic write_harmonics(int values_i [8], int values_q [8]);
    for (int h = 0; h < 8; h++)
      write_register(ADDR_HARMONIC + 8'(4 * h), {16'(values_q[h]), 16'(values_i[h])});
  endtask

  task automatic read_harmonics(output int values_i [8], output int values_q [8]);
    logic [31:0] value;
    for (int h = 0; h < 8; h++) begin
      axi_read(ADDR_HARMONIC + 8'(4 * h), value);
      values_i[h] = int'(signed'(value[15:0]));
      values_q[h] = int'(signed'(value[31:16]));
    end
  endtask

  task automatic expect_harmonics_shadow(string what);
    int values_i [8];
    int values_q [8];
    read_harmonics(values_i, values_q);
    for (int h = 0; h < 8; h++)
      if (values_i[h] != shadow_i[h] || values_q[h] != shadow_q[h])
        fail($sformatf("%s: HARMONIC%0d reads I %0d Q %0d, expected I %0d Q %0d", what, h + 1, values_i[h],
                       values_q[h], shadow_i[h], shadow_q[h]));
  endtask

  // AXI protocol monitor, and no transfer while the register block is in reset

  longint monitor_writes_open = 0;
  longint monitor_reads_open = 0;
  longint monitor_address_count = 0;
  longint monitor_data_count = 0;
  bit monitor_previous_bvalid = 1'b0;
  bit monitor_previous_bready = 1'b0;
  logic [1:0] monitor_previous_bresp = '0;
  bit monitor_previous_rvalid = 1'b0;
  bit monitor_previous_rready = 1'b0;
  logic [31:0] monitor_previous_rdata = '0;
  logic [1:0] monitor_previous_rresp = '0;

  task automatic axi_monitor_step();
    bit in_reset;
    in_reset = !cfg_sync1;
    if (!cfg_reset_acted)
      return;
    if (in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("ready while the register block is in reset (awready %b wready %b arready %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      if (cfg_reset_previous && (s_axi_bvalid || s_axi_rvalid))
        fail("a response is presented while the register block is in reset");
      monitor_writes_open = 0;
      monitor_reads_open = 0;
      monitor_address_count = 0;
      monitor_data_count = 0;
      monitor_previous_bvalid = 1'b0;
      monitor_previous_rvalid = 1'b0;
      return;
    end

    // responses only for accepted requests, held until taken
    if (monitor_previous_bvalid && !monitor_previous_bready) begin
      if (!s_axi_bvalid || s_axi_bresp !== monitor_previous_bresp)
        fail("write response changed before it was taken");
    end
    if (monitor_previous_rvalid && !monitor_previous_rready) begin
      if (!s_axi_rvalid || s_axi_rdata !== monitor_previous_rdata || s_axi_rresp !== monitor_previous_rresp)
        fail("read data changed before it was taken");
    end
    if (s_axi_bvalid && monitor_writes_open == 0)
      fail("write response with no write accepted");
    if (s_axi_rvalid && monitor_reads_open == 0)
      fail("read data with no read accepted");

    // handshakes at the coming edge
    if (s_axi_awvalid && s_axi_awready)
      monitor_address_count++;
    if (s_axi_wvalid && s_axi_wready)
      monitor_data_count++;
    if (s_axi_bvalid && s_axi_bready)
      monitor_writes_open--;
    if (s_axi_rvalid && s_axi_rready)
      monitor_reads_open--;
    while (monitor_address_count > 0 && monitor_data_count > 0) begin
      monitor_address_count--;
      monitor_data_count--;
      monitor_writes_open++;
    end
    if (s_axi_arvalid && s_axi_arready)
      monitor_reads_open++;
    monitor_previous_bvalid = s_axi_bvalid;
    monitor_previous_bready = s_axi_bready;
    monitor_previous_bresp = s_axi_bresp;
    monitor_previous_rvalid = s_axi_rvalid;
    monitor_previous_rready = s_axi_rready;
    monitor_previous_rdata = s_axi_rdata;
    monitor_previous_rresp = s_axi_rresp;
  endtask

  initial begin
    wait (bench_started);
    forever begin
      cfg_sample_slot();
      axi_monitor_step();
    end
  end

  // output model with the waveform, differentiator and output formula of the specification

  int diff_taps = 7;
  int diff_half = 3;
  int diff_c [6];
  int sine_table [PAIR_SAMPLES];
  real cos_real [PAIR_SAMPLES];
  real sin_real [PAIR_SAMPLES];
  localparam int WAVE_SLOTS = 24;
  int wave_table [WAVE_SLOTS][PAIR_SAMPLES];
  int wave_count = 0;
  int wave_current = -1;
  int wave_queue [$];
  int swap_count = 0;
  longint last_swap_ps = 0;

  function automatic void set_diff_taps(int taps);
    diff_taps = taps;
    diff_half = (taps - 1) / 2;
    for (int k = 1; k <= 5; k++)
      diff_c[k] = (k <= diff_half) ? diff_coefficient(taps, k) : 0;
  endfunction

  function automatic int new_waveform(int values_i [8], int values_q [8]);
    int id;
    id = wave_count % WAVE_SLOTS;
    wave_count++;
    for (int k = 0; k < PAIR_SAMPLES; k++) begin
      longint sum;
      sum = 0;
      for (int h = 1; h <= 8; h++) begin
        int q;
        q = (h * (k - 16 + PAIR_SAMPLES)) % PAIR_SAMPLES;
        sum = sum + longint'(values_i[h - 1]) * sine_table[(q + 512) % PAIR_SAMPLES]
                  - longint'(values_q[h - 1]) * sine_table[q];
      end
      wave_table[id][k] = int'(saturate((sum + 16384) >>> 15, 16));
    end
    return id;
  endfunction

  function automatic bit waves_equal(int first, int second);
    for (int k = 0; k < PAIR_SAMPLES; k++)
      if ((first < 0 ? 0 : wave_table[first][k]) != (second < 0 ? 0 : wave_table[second][k]))
        return 1'b0;
    return 1'b1;
  endfunction

  // the waveform of the harmonics that the bench has written, expected after the next computation
  function automatic void expect_waveform();
    wave_queue.push_back(new_waveform(shadow_i, shadow_q));
  endfunction

  function automatic void forget_waveforms();
    wave_current = -1;
    wave_queue.delete();
  endfunction

  function automatic longint sample_or_zero(longint n, longint release_n);
    if (n < release_n)
      return 0;
    return sample16(n);
  endfunction

  function automatic longint derivative(longint n, longint release_n);
    longint sum;
    sum = 0;
    for (int k = 1; k <= diff_half; k++)
      sum = sum + longint'(diff_c[k]) * (sample_or_zero(n + k, release_n) - sample_or_zero(n - k, release_n));
    return saturate((sum + 8192) >>> 14, 18);
  endfunction

  function automatic logic [127:0] expected_word(longint start_n, longint release_n, int wave_id);
    logic [127:0] word;
    for (int phase = 0; phase < 8; phase++) begin
      longint n;
      longint error_value;
      longint correction;
      longint value;
      n = start_n + phase;
      error_value = (wave_id < 0) ? 0 : longint'(wave_table[wave_id][int'((n - release_n) % PAIR_SAMPLES)]);
      correction = (error_value * derivative(n, release_n) + 131072) >>> 18;
      value = saturate(sample16(n) - correction, 16);
      word[16 * phase +: 16] = value[15:0];
    end
    return word;
  endfunction

  // with an unknown waveform, |W| <= 2^15 bounds the correction by |d|/8
  function automatic bit bounded_word_ok(longint start_n, longint release_n, logic [127:0] data, output string detail);
    for (int phase = 0; phase < 8; phase++) begin
      longint n;
      longint x;
      longint y;
      longint d;
      longint difference;
      n = start_n + phase;
      x = sample16(n);
      y = longint'(signed'(data[16 * phase +: 16]));
      d = derivative(n, release_n);
      difference = (y > x) ? y - x : x - y;
      if (difference > (d < 0 ? -d : d) / 8 + 2) begin
        detail = $sformatf("sample %0d (phase %0d): %0d, input %0d, derivative %0d", n, phase, y, x, d);
        return 1'b0;
      end
    end
    detail = "";
    return 1'b1;
  endfunction

  function automatic bit word_matches(longint start_n, longint release_n, logic [127:0] data);
    string detail;
    if (check_mode == MODE_BOUNDED)
      return bounded_word_ok(start_n, release_n, data, detail);
    if (data == expected_word(start_n, release_n, wave_current))
      return 1'b1;
    return wave_queue.size() > 0 && data == expected_word(start_n, release_n, wave_queue[0]);
  endfunction

  // Bit-true pilot estimator and sideband accumulator, ported from the reference model's bit-true path. The
  // model is armed before a core reset and takes the output words of the next release, which the estimator
  // also sees. The first window after the release that has both of its frames restarts the average, the 65
  // windows from it are held, and the accumulator takes every later one while LOOP_EN is 1.
  // harmonic_history[k] holds the harmonics after k windows.
  localparam int EXACT_WINDOWS = 1024;
  localparam int EXACT_SEARCH = 20;
  localparam int ROTATION_REAL [8] = '{1, 1, 0, -1, -1, -1, 0, 1};
  localparam int ROTATION_IMAGINARY [8] = '{0, -1, -1, -1, 0, 1, 1, 1};
  localparam int ARCTANGENT [14] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5};

  bit exact_armed = 1'b0;
  bit exact_active = 1'b0;
  int exact_pilot = 4;
  int exact_shift = 12;
  int exact_words = 0;
  int exact_windows = 0;
  int exact_accepted = 0;
  longint exact_frame [2][4][8];
  longint exact_average [2];
  longint exact_i [8];
  longint exact_q [8];
  int level_history [EXACT_WINDOWS];
  int harmonic_history [EXACT_WINDOWS][16];

  function automatic longint wrap_bits(longint value, int bits);
    value = value & ((longint'(1) <<< bits) - 1);
    return (value >= (longint'(1) <<< (bits - 1))) ? value - (longint'(1) <<< bits) : value;
  endfunction

  function automatic int twiddle(int q, bit sine);
    int value;
    value = sine ? sine_table[32 * q] : sine_table[(32 * q + 512) % PAIR_SAMPLES];
    return int'(floor_div(254 * longint'(value) + 32767, 65534));
  endfunction

  // A and B of one phase over the four words of a frame: the sums of rot_t x_t and of t rot_t x_t with
  // rot_t = exp(-j pi m (t + shifted) / 4). For an odd pilot the odd group is diagonal and its 1/sqrt(2) is
  // 181/256, rounded once.
  function automatic void phase_moments(int slot, int phase, int pilot, output longint moments [4]);
    int shifted;
    int e [4];
    shifted = (phase > 4) ? 1 : 0;
    for (int t = 0; t < 4; t++)
      e[t] = ((pilot % 8) * ((t + shifted) % 8)) % 8;
    for (int weighted = 0; weighted < 2; weighted++)
      for (int part = 0; part < 2; part++) begin
        longint even;
        longint odd;
        even = 0;
        odd = 0;
        for (int t = 0; t < 4; t++) begin
          longint term;
          term = longint'((weighted != 0) ? t : 1) * ((part == 0) ? ROTATION_REAL[e[t]] : ROTATION_IMAGINARY[e[t]])
                 * exact_frame[slot][t][phase];
          if ((t + shifted) % 2 == 0)
            even += term;
          else
            odd += term;
        end
        if (pilot % 2 == 1)
          odd = (181 * odd + 128) >>> 8;
        moments[2 * weighted + part] = wrap_bits(even + odd, 19);
      end
  endfunction

  // Window j from the rising half of the frame at 32 j - 16 and the falling half of the frame at 32 j + 16,
  // which weights sample 32 j + 16 + d by 32 - |d|. The frames lie 32 samples apart, which turns an odd pilot
  // by half a turn.
  function automatic void window_phasor(int pilot, int j, int previous, int current, output longint z_re,
                                        output longint z_im);
    longint column [8][2];
    longint sign;
    longint step;
    step = (pilot % 2 == 1) ? -1 : 1;
    for (int phase = 0; phase < 8; phase++) begin
      longint earlier [4];
      longint later [4];
      phase_moments(previous, phase, pilot, earlier);
      phase_moments(current, phase, pilot, later);
      for (int part = 0; part < 2; part++) begin
        longint rising;
        longint falling;
        rising = phase * earlier[part] + 8 * earlier[2 + part];
        falling = 32 * later[part] - (phase * later[part] + 8 * later[2 + part]);
        column[phase][part] = (falling + step * rising + 8) >>> 4;
      end
    end
    sign = (pilot % 2 == 1 && j % 2 == 1) ? -1 : 1;
    z_re = 0;
    z_im = 0;
    for (int slot = 0; slot < 4; slot++) begin
      longint second_re;
      longint second_im;
      int q;
      second_re = (slot < 3) ? column[7 - slot][0] : 0;
      second_im = (slot < 3) ? column[7 - slot][1] : 0;
      q = (pilot * (slot + 1)) % 64;
      z_re += sign * (twiddle(q, 1'b0) * (column[slot + 1][0] + second_re)
                      + twiddle(q, 1'b1) * (column[slot + 1][1] - second_im));
      z_im += sign * (twiddle(q, 1'b0) * (column[slot + 1][1] + second_im)
                      - twiddle(q, 1'b1) * (column[slot + 1][0] - second_re));
    end
    z_re = wrap_bits(z_re + 127 * wrap_bits(sign * column[0][0], 20), 31);
    z_im = wrap_bits(z_im + 127 * wrap_bits(sign * column[0][1], 20), 31);
  endfunction

  // folded vectoring CORDIC: y as a sign and a ones' complement magnitude, a second pass on 14 bits
  function automatic void cordic(longint x, longint y, output longint angle, output longint size_out);
    longint inner;
    longint narrow;
    longint angle_mask;
    longint vx;
    longint vy;
    longint z;
    longint size;
    longint difference;
    longint down;
    longint flip;
    inner = (longint'(1) <<< 19) - 1;
    narrow = (longint'(1) <<< 14) - 1;
    angle_mask = (longint'(1) <<< 18) - 1;
    if (x >= 0) begin
      vx = (x <<< 1) & inner;
      vy = (y <<< 1) & inner;
      z = 0;
    end else if (y >= 0) begin
      vx = (y <<< 1) & inner;
      vy = -(x <<< 1) & inner;
      z = longint'(1) <<< 16;
    end else begin
      vx = -(y <<< 1) & inner;
      vy = (x <<< 1) & inner;
      z = -(longint'(1) <<< 16) & angle_mask;
    end
    down = vy >>> 18;
    size = (down != 0) ? vy ^ inner : vy;
    for (int s = 0; s < 7; s++) begin
      z = (z + ((down != 0) ? -ARCTANGENT[s] : ARCTANGENT[s])) & angle_mask;
      difference = (size + (~(vx >>> s) & inner) + 1) & inner;
      flip = difference >>> 18;
      vx = (vx + (size >>> s)) & inner;
      size = (flip != 0) ? difference ^ inner : difference;
      down = down ^ flip;
    end
    for (int s = 0; s < 7; s++) begin
      z = (z + ((down != 0) ? -ARCTANGENT[s + 7] : ARCTANGENT[s + 7]) + ((s == 6) ? 2 : 0)) & angle_mask;
      difference = ((size & narrow) + (~(vx >>> (s + 7)) & narrow) + 1) & narrow;
      flip = difference >>> 13;
      size = (flip != 0) ? difference ^ narrow : difference;
      down = down ^ flip;
    end
    angle = z >>> 2;
    size_out = (vx >>> 1) & 64'h1_FFFF;
  endfunction

  // sign bits that two 32-bit values share below their sign bit
  function automatic int spare_signs(longint a, longint b);
    longint spread;
    spread = ((a ^ (a >>> 31)) | (b ^ (b >>> 31))) & 64'h7FFF_FFFF;
    for (int position = 30; position >= 0; position--)
      if (((spread >>> position) & 1) != 0)
        return 30 - position;
    return 0;
  endfunction

  function automatic longint normalized(longint value, int shift);
    return wrap_bits(((value <<< shift) & 64'hFFFF_FFFF) >>> 16, 16);
  endfunction

  function automatic void exact_start(int pilot, int shift);
    exact_armed = 1'b1;
    exact_active = 1'b0;
    exact_pilot = pilot;
    exact_shift = shift;
  endfunction

  function automatic void exact_begin();
    exact_armed = 1'b0;
    exact_active = 1'b1;
    exact_words = 0;
    exact_windows = 0;
    exact_accepted = 0;
    for (int h = 0; h < 8; h++) begin
      exact_i[h] = 0;
      exact_q[h] = 0;
    end
    for (int k = 0; k < 16; k++)
      harmonic_history[0][k] = 0;
  endfunction

  function automatic void exact_window(int j, int previous, int current);
    longint z [2];
    longint angle_average;
    longint angle_window;
    longint magnitude;
    longint level;
    longint theta;
    longint r;
    int shift;
    window_phasor(exact_pilot, j, previous, current, z[0], z[1]);

    // the average enters the CORDIC before this window's update
    shift = spare_signs(exact_average[0], exact_average[1]);
    cordic(normalized(exact_average[0], shift), normalized(exact_average[1], shift), angle_average, magnitude);
    level = (magnitude <<< 3) >>> shift;
    level_history[exact_windows] = (level > 65535) ? 65535 : int'(level);
    if (exact_windows == 0) begin
      exact_average[0] = wrap_bits((z[0] >>> 9) <<< 10, 32);
      exact_average[1] = wrap_bits((z[1] >>> 9) <<< 10, 32);
    end else begin
      for (int part = 0; part < 2; part++)
        exact_average[part] = wrap_bits(exact_average[part] + wrap_bits((z[part] >>> 9) - (exact_average[part] >>> 10)
                                        - (((exact_average[part] & 1023) != 0) ? 1 : 0), 23), 32);
    end

    // phase about the average, clamped, times round(65536 / m) over 256
    shift = spare_signs(z[0], z[1]);
    cordic(normalized(z[0], shift), normalized(z[1], shift), angle_window, magnitude);
    theta = (exact_windows == 0) ? 0 : wrap_bits(angle_window - angle_average, 16);
    theta = (theta > 4095) ? 4095 : (theta < -4096) ? -4096 : theta;
    r = saturate((theta * floor_div(131072 + exact_pilot, 2 * exact_pilot)) >>> 8, 16);
    exact_windows++;
    if (exact_windows <= 65 || exact_accepted + 1 >= EXACT_WINDOWS)
      return;

    // accumulator
    for (int h = 1; h <= 8; h++) begin
      int q;
      q = (h * j) % 64;
      exact_i[h - 1] = saturate(exact_i[h - 1] + ((r * sine_table[(32 * q + 512) % PAIR_SAMPLES]) >>> (exact_shift - 1)),
                                32);
      exact_q[h - 1] = saturate(exact_q[h - 1] - ((r * sine_table[32 * q]) >>> (exact_shift - 1)), 32);
    end
    exact_accepted++;
    for (int h = 0; h < 8; h++) begin
      harmonic_history[exact_accepted][h] = int'(exact_i[h] >>> 16);
      harmonic_history[exact_accepted][8 + h] = int'(exact_q[h] >>> 16);
    end
  endfunction

  function automatic void exact_word(longint start_n, logic [127:0] data);
    longint index;
    longint frame;
    index = (start_n - out_release_n) / 8;
    if (index != exact_words) begin
      fail($sformatf("bit-true estimator: output word %0d after the release arrived as word %0d", index, exact_words));
      exact_active = 1'b0;
      return;
    end
    exact_words++;

    // frames start at words 4 f + 2, and frame f completes window f
    if (index < 2)
      return;
    frame = (index - 2) / 4;
    for (int phase = 0; phase < 8; phase++)
      exact_frame[frame % 2][(index - 2) % 4][phase] = longint'(signed'(data[16 * phase +: 16]));
    if ((index - 2) % 4 == 3 && frame > 0 && exact_windows < EXACT_WINDOWS)
      exact_window(int'(frame % 64), int'((frame - 1) % 2), int'(frame % 2));
  endfunction

  // output checker, alignment at every release and then every word in order

  int check_mode = MODE_EXACT;
  bit forget_at_drop = 1'b0;
  int releases_at_reset = 0;
  bit out_previous_valid = 1'b0;
  bit out_aligned = 1'b0;
  bit out_align_failed = 1'b0;
  longint out_next_n = 0;
  longint out_release_n = 0;
  longint align_candidates [$];
  logic [127:0] align_words [$];
  bit period_current_ok = 1'b1;
  bit period_next_ok = 1'b0;
  bit period_reported = 1'b0;
  int bounded_reports = 0;
  int release_count = 0;
  int drop_count = 0;
  longint words_exact = 0;
  longint words_bounded = 0;
  longint last_rise_ps = 0;
  longint last_rise_count = 0;
  longint last_fall_ps = 0;
  longint last_fall_count = -1;
  int last_fall_epoch = -1;
  longint throughput_words = 0;
  longint throughput_cycles = 0;
  longint throughput_first_count = -1;
  int throughput_epoch = -1;
  int latencies [$];
  longint latency_pending [$];
  int latency_epoch [$];
  longint latency_previous_fall [$];
  bit latency_busy = 1'b0;

  // sideband measurement over whole spur periods
  bit measure_request = 1'b0;
  bit measure_active = 1'b0;
  bit measure_done = 1'b0;
  int measure_words_needed = 0;
  int measure_words = 0;
  int measure_bins = 0;
  int measure_bin [32];
  real measure_re [32];
  real measure_im [32];
  real measure_square = 0.0;
  real measure_power = 0.0;
  real measure_rms = 0.0;

  function automatic void measure_start();
    measure_bins = 0;
    for (int tone = 0; tone < 2; tone++)
      if (tone_amplitude[tone] != 0.0)
        for (int h = 1; h <= 8; h++) begin
          measure_bin[measure_bins] = (32 * tone_index[tone] + h) % PAIR_SAMPLES;
          measure_bin[measure_bins + 1] = (32 * tone_index[tone] - h + PAIR_SAMPLES) % PAIR_SAMPLES;
          measure_bins += 2;
        end
    for (int bin = 0; bin < 32; bin++) begin
      measure_re[bin] = 0.0;
      measure_im[bin] = 0.0;
    end
    measure_square = 0.0;
    measure_words = 0;
    measure_active = 1'b1;
    measure_request = 1'b0;
  endfunction

  function automatic void measure_word(longint start_n, logic [127:0] data);
    real length;
    for (int phase = 0; phase < 8; phase++) begin
      longint n;
      real residual;
      n = start_n + phase;
      residual = real'(longint'(signed'(data[16 * phase +: 16]))) / 16.0 - ideal_value(n);
      measure_square += residual * residual;
      for (int bin = 0; bin < measure_bins; bin++) begin
        int index;
        index = int'((longint'(measure_bin[bin]) * n) % PAIR_SAMPLES);
        measure_re[bin] += residual * cos_real[index];
        measure_im[bin] -= residual * sin_real[index];
      end
    end
    measure_words++;
    if (measure_words == measure_words_needed) begin
      length = 8.0 * real'(measure_words);
      measure_power = 0.0;
      for (int bin = 0; bin < measure_bins; bin++)
        measure_power += 2.0 * (measure_re[bin] * measure_re[bin] + measure_im[bin] * measure_im[bin]) / (length * length);
      measure_rms = $sqrt(measure_square / length);
      measure_active = 1'b0;
      measure_done = 1'b1;
    end
  endfunction

  function automatic void resolve_period();
    if (wave_queue.size() == 0)
      return;
    if (!period_current_ok && period_next_ok) begin
      wave_current = wave_queue.pop_front();
      swap_count++;
      last_swap_ps = $time;
    end else if (period_current_ok && period_next_ok && waves_equal(wave_current, wave_queue[0])) begin
      wave_current = wave_queue.pop_front();
      swap_count++;
      last_swap_ps = $time;
    end
  endfunction

  function automatic void start_period(longint start_n);
    if ((start_n - out_release_n) % PAIR_SAMPLES == 0) begin
      period_current_ok = 1'b1;
      period_next_ok = wave_queue.size() > 0;
      period_reported = 1'b0;
    end
  endfunction

  function automatic void report_mismatch(longint start_n, logic [127:0] data);
    logic [127:0] current;
    string text;
    current = expected_word(start_n, out_release_n, wave_current);
    text = $sformatf("output word of samples %0d to %0d (place %0d of the pair, %0d words after the release) differs:",
                     start_n, start_n + 7, start_n % PAIR_SAMPLES, (start_n - out_release_n) / 8);
    for (int phase = 0; phase < 8; phase++)
      if (data[16 * phase +: 16] != current[16 * phase +: 16])
        text = {text, $sformatf(" phase %0d seen %0d expected %0d (input %0d);", phase,
                                int'(signed'(data[16 * phase +: 16])), int'(signed'(current[16 * phase +: 16])),
                                sample16(start_n + phase))};
    if (wave_queue.size() > 0)
      text = {text, " nor does it match the next waveform"};
    text = {text, wave_current < 0 ? " (no waveform)" : $sformatf(" (waveform %0d)", wave_current)};
    fail(text);
  endfunction

  function automatic void check_word(logic [127:0] data);
    longint start_n;
    bit current_ok;
    bit next_ok;
    string detail;
    start_n = out_next_n;
    out_next_n += 8;
    if (!sample_available(start_n - 8) || !sample_available(start_n + 7 + diff_half)) begin
      fail($sformatf("the output word of samples %0d to %0d lies outside the samples that the lanes have sent",
                     start_n, start_n + 7));
      out_align_failed = 1'b1;
      out_aligned = 1'b0;
      return;
    end
    if (throughput_epoch == core_reset_epoch)
      throughput_words++;
    if (exact_active)
      exact_word(start_n, data);
    if (check_mode == MODE_EXACT) begin
      start_period(start_n);
      current_ok = (data == expected_word(start_n, out_release_n, wave_current));
      next_ok = period_next_ok && (data == expected_word(start_n, out_release_n, wave_queue[0]));
      period_current_ok &= current_ok;
      period_next_ok &= next_ok;
      if (!period_current_ok && !period_next_ok) begin
        if (!period_reported)
          report_mismatch(start_n, data);
        period_reported = 1'b1;
      end else begin
        words_exact++;
      end
      if ((start_n - out_release_n) % PAIR_SAMPLES == PAIR_SAMPLES - 8)
        resolve_period();
    end else begin
      if (!bounded_word_ok(start_n, out_release_n, data, detail)) begin
        if (bounded_reports < 5)
          fail({"corrected output further from its input than the correction can move it: ", detail});
        bounded_reports++;
      end else begin
        words_bounded++;
      end
    end
    if (measure_request && !measure_active && (start_n % PAIR_SAMPLES == 0))
      measure_start();
    if (measure_active)
      measure_word(start_n, data);
  endfunction

  function automatic void handle_rise();
    longint latest;
    release_count++;
    last_rise_ps = $time;
    last_rise_count = core_count;
    latency_pending.push_back(core_count);
    latency_epoch.push_back(core_reset_epoch);
    latency_previous_fall.push_back(last_fall_epoch == core_reset_epoch ? last_fall_count : -1);
    if (throughput_epoch != core_reset_epoch || throughput_first_count < 0) begin
      throughput_epoch = core_reset_epoch;
      throughput_first_count = core_count;
    end
    out_aligned = 1'b0;
    out_align_failed = 1'b0;
    if (exact_armed)
      exact_begin();
    align_words.delete();
    align_candidates.delete();
    latest = floor_div(32 * generated_blocks - 1, PAIR_SAMPLES);
    for (longint pair = latest; pair > latest - 30; pair--)
      if (sample_available(PAIR_SAMPLES * pair - 8) && sample_available(PAIR_SAMPLES * pair + 64))
        align_candidates.push_back(PAIR_SAMPLES * pair);
  endfunction

  function automatic void handle_fall();
    drop_count++;
    if (exact_active) begin
      fail("bit-true estimator: the release dropped while its words were followed");
      exact_active = 1'b0;
    end
    last_fall_ps = $time;
    last_fall_count = core_count;
    last_fall_epoch = core_reset_epoch;
    if (out_aligned && check_mode == MODE_EXACT)
      resolve_period();
    out_aligned = 1'b0;
    if (measure_active) begin
      measure_active = 1'b0;
      measure_request = 1'b1;
    end
    if (forget_at_drop) begin
      forget_waveforms();
      check_mode = MODE_EXACT;
      forget_at_drop = 1'b0;
    end
  endfunction

  // a core reset clears the waveforms, but the words already in the pipeline still leave with the old one
  function automatic void core_reset_expected();
    if (out_previous_valid) begin
      forget_at_drop = 1'b1;
    end else begin
      forget_waveforms();
      check_mode = MODE_EXACT;
    end
  endfunction

  function automatic void align_step(logic [127:0] data);
    longint kept [$];
    int index;
    align_words.push_back(data);
    index = align_words.size() - 1;
    foreach (align_candidates[candidate])
      if (word_matches(align_candidates[candidate] + 8 * index, align_candidates[candidate], data))
        kept.push_back(align_candidates[candidate]);
    align_candidates = kept;
    if (align_candidates.size() == 0) begin
      fail($sformatf("the first %0d words after the release at %0.3f ns match no multiblock pair of the lanes (first word %032h, latest pair starts with %032h)",
                     align_words.size(), real'(last_rise_ps) / 1000.0, align_words[0],
                     expected_word(PAIR_SAMPLES * floor_div(32 * generated_blocks - 1, PAIR_SAMPLES) - PAIR_SAMPLES,
                                   PAIR_SAMPLES * floor_div(32 * generated_blocks - 1, PAIR_SAMPLES) - PAIR_SAMPLES, -1)));
      out_align_failed = 1'b1;
      return;
    end
    if (align_candidates.size() == 1) begin
      out_aligned = 1'b1;
      out_release_n = align_candidates[0];
      out_next_n = out_release_n;
      period_current_ok = 1'b1;
      period_next_ok = wave_queue.size() > 0;
      period_reported = 1'b0;
      foreach (align_words[word])
        check_word(align_words[word]);
      return;
    end
    if (align_words.size() >= 8) begin
      fail("the words after a release match more than one multiblock pair");
      out_align_failed = 1'b1;
    end
  endfunction

  task automatic output_monitor_step();
    bit valid;
    logic [127:0] data;
    valid = ddc_valid;
    data = ddc_data;
    if (!core_reset_acted)
      return;

    // The outputs keep their power-up values until the first edge in reset
    // has passed, so checking starts one edge later.
    if (!core_reset_settled) begin
      if (core_sync1 || !core_reset_previous)
        return;
      core_reset_settled = 1'b1;
    end
    if ($isunknown(valid)) begin
      fail("ddc_valid is unknown");
      valid = 1'b0;
    end
    if (!core_sync1 && core_reset_previous && valid)
      fail("ddc_valid is 1 while the core is in reset");
    if (valid && throughput_epoch == core_reset_epoch && throughput_first_count >= 0)
      throughput_cycles = core_count - throughput_first_count + 1;
    if (!valid) begin
      if (data !== '0)
        fail($sformatf("ddc_data is %032h while ddc_valid is 0", data));
      if (out_previous_valid)
        handle_fall();
    end else begin
      if (!out_previous_valid)
        handle_rise();
      if (out_aligned)
        check_word(data);
      else if (!out_align_failed)
        align_step(data);
    end
    out_previous_valid = valid;
  endtask

  initial begin
    wait (bench_started);
    forever begin
      @(negedge core_clk);
      output_monitor_step();
    end
  end

  // release latency from RELEASE_CYCLE after every release
  initial begin
    logic [31:0] value;
    longint first;
    longint previous_fall;
    int epoch;
    int latency;
    wait (bench_started);
    forever begin
      wait (latency_pending.size() > 0);
      latency_busy = 1'b1;
      axi_read(ADDR_RELEASE_CYCLE, value);
      first = latency_pending.pop_front();
      epoch = latency_epoch.pop_front();
      previous_fall = latency_previous_fall.pop_front();
      if (epoch == core_reset_epoch && latency_pending.size() == 0 && !$isunknown(value)) begin
        latency = int'(first - longint'(value));
        latencies.push_back(latency);
        $display("release at core cycle %0d, first valid word at cycle %0d: latency %0d cycles", value, first, latency);
        if (latency != 11)
          fail($sformatf("release latency %0d cycles, the specification gives exactly 11", latency));
        if (value < 64)
          fail($sformatf("released at core cycle %0d, less than 64 cycles after the core reset", value));
        if (previous_fall >= 0 && longint'(value) < previous_fall + 62)
          fail($sformatf("released again at cycle %0d, less than 64 cycles after the drop that ddc_valid showed at cycle %0d",
                         value, previous_fall));
      end
      latency_busy = 1'b0;
    end
  end

  task automatic wait_latency_idle();
    while (latency_busy || latency_pending.size() > 0)
      @(posedge cfg_clk);
  endtask

  // STATUS poller comparing LANE_LOCKED with the lock model, allowing for the core's synchronizers

  bit lane_poll_enable = 1'b0;
  bit lane_poll_strict [LANES];
  longint lane_poll_lag_ps = 60_000;
  logic [31:0] poll_status = '0;
  longint poll_status_ps = 0;
  longint poll_count = 0;
  longint lane_seen_rise_ps [LANES];
  longint lane_seen_fall_ps [LANES];

  initial begin
    logic [31:0] value;
    logic [31:0] previous;
    longint accepted_ps;
    wait (bench_started);
    previous = '0;
    forever begin
      if (!lane_poll_enable) begin
        @(posedge cfg_clk);
        continue;
      end
      // the tests' own reads go first
      while (read_waiting > 0 || read_busy)
        @(posedge cfg_clk);
      axi_read(ADDR_STATUS, value);
      accepted_ps = read_accept_ps;
      if (!cfg_rst_n || $isunknown(value))
        continue;
      for (int lane = 0; lane < LANES; lane++) begin
        if (value[lane] && !previous[lane])
          lane_seen_rise_ps[lane] = accepted_ps;
        if (!value[lane] && previous[lane])
          lane_seen_fall_ps[lane] = accepted_ps;
        if (lane_poll_strict[lane] && value[lane] != model_reported[lane]
            && !(model_change_ps[lane] >= accepted_ps - lane_poll_lag_ps && value[lane] == model_previous[lane]))
          fail($sformatf("LANE_LOCKED[%0d] reads %b, but the lane has %s since %0.3f ns", lane, value[lane],
                         model_reported[lane] ? "been locked" : "been out of lock",
                         real'(model_change_ps[lane]) / 1000.0));
      end
      previous = value;
      poll_status = value;
      poll_status_ps = accepted_ps;
      poll_count++;
    end
  end

  function automatic void set_poll_strict(bit value);
    for (int lane = 0; lane < LANES; lane++)
      lane_poll_strict[lane] = value;
  endfunction

  // lane profiles

  function automatic void lane_defaults();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_clk[lane] = 1'b0;
      rx_rst_n[lane] = 1'b0;
      rx_data[lane] = '0;
      rx_valid[lane] = 1'b0;
      lane_delay_ps[lane] = 2300;
      lane_period_ps[lane] = lane_period_nominal_ps;
      lane_high_percent[lane] = LANE_HIGH_PERCENT;
      lane_wander_amplitude_ps[lane] = 0;
      lane_wander_period[lane] = 1000;
      lane_wander_phase[lane] = 0.0;
      lane_clock_stopped[lane] = 1'b0;
      lane_hold[lane] = 1'b0;
      lane_hold_until[lane] = 0;
      lane_gap[lane] = 0;
      lane_stretch_edges[lane] = 0;
      lane_resync[lane] = 1'b0;
      lane_next_block[lane] = 0;
      lane_scrambler[lane] = next_random();
      lane_last_block_sent[lane] = 0;
      lane_last_sent_ps[lane] = 0;
      lane_last_edge_ps[lane] = 0;
      lane_edge_count[lane] = 0;
      lane_sync0[lane] = 1'b0;
      lane_sync1[lane] = 1'b0;
      lane_reset_fall_ps[lane] = 0;
      lane_poll_strict[lane] = 1'b0;
      lane_seen_rise_ps[lane] = 0;
      lane_seen_fall_ps[lane] = 0;
      model_state[lane] = HUNT;
      model_history_ok[lane] = '0;
      model_history_bit[lane] = '0;
      model_block_number[lane] = 0;
      model_parity[lane] = 0;
      model_errors[lane] = 0;
      model_reported[lane] = 1'b0;
      model_previous[lane] = 1'b0;
      model_change_ps[lane] = 0;
      model_lock_block[lane] = 0;
      model_relock[lane] = 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        inject_block[lane][slot] = 0;
        inject_kind[lane][slot] = 0;
      end
    end
  endfunction

  function automatic void set_wander(longint amplitude_ps);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wander_amplitude_ps[lane] = amplitude_ps;
      lane_wander_period[lane] = random_range(600, 3000);
      lane_wander_phase[lane] = 2.0 * PI * real'(random_range(0, 999)) / 1000.0;
    end
  endfunction

  // 64 ns between the earliest and the latest lane, wander included
  function automatic void profile_wide();
    longint delays [LANES] = '{1500, 65100, 25700, 43900, 11400, 59600, 35200, 19800};
    for (int lane = 0; lane < LANES; lane++)
      lane_delay_ps[lane] = delays[lane];
    set_wander(200);
  endfunction

  function automatic void profile_moderate();
    for (int lane = 0; lane < LANES; lane++)
      lane_delay_ps[lane] = 1000 + random_range(0, 40000);
    set_wander(150);
  endfunction

  // skew in whole blocks with one phase for every lane, which halves the simulator's time steps
  function automatic void profile_blocks();
    for (int lane = 0; lane < LANES; lane++)
      lane_delay_ps[lane] = 2300 + longint'(random_range(0, 10)) * lane_period_nominal_ps;
  endfunction

  function automatic void profile_zero();
    for (int lane = 0; lane < LANES; lane++)
      lane_delay_ps[lane] = 2300;
  endfunction

  // fixed phases, half of the lanes on each register clock parity
  function automatic void profile_fixed();
    longint delays [LANES] = '{2300, 5300, 9300, 14300, 17300, 22300, 26300, 31300};
    for (int lane = 0; lane < LANES; lane++)
      lane_delay_ps[lane] = delays[lane];
  endfunction

  function automatic void tones(int first_index, real first_amplitude, real first_phase, int second_index,
                                real second_amplitude, real second_phase);
    adc_mode = ADC_TONES;
    tone_index[0] = first_index;
    tone_amplitude[0] = first_amplitude;
    tone_phase[0] = first_phase;
    tone_index[1] = second_index;
    tone_amplitude[1] = second_amplitude;
    tone_phase[1] = second_phase;
  endfunction

  // three harmonics of the spur, about 4.9 ps, 1.9 ps and 1.4 ps
  function automatic void spur_default();
    for (int h = 0; h < 8; h++) begin
      spur_i[h] = 0.0;
      spur_q[h] = 0.0;
    end
    spur_i[0] = 9000.0;
    spur_q[0] = -5000.0;
    spur_q[2] = 4000.0;
    spur_i[5] = -2500.0;
    spur_q[5] = 1500.0;
    spur_on = 1'b1;
    update_spur_table();
  endfunction

  // common steps

  task automatic release_lane_reset(int lane);
    wait_lane_edge(lane);
    #(lane_period_nominal_ps / 4);
    rx_rst_n[lane] = 1'b1;
  endtask

  task automatic check_core_cycles(string what);
    logic [31:0] value;
    longint expected;
    axi_read(ADDR_CORE_CYCLES, value);
    expected = read_accept_core_count;
    if (longint'(value) > expected || longint'(value) < expected - 3)
      fail($sformatf("%s: CORE_CYCLES reads %0d in a read accepted at core cycle %0d", what, value, expected));
  endtask

  task automatic check_reset_values(string what, bit cfg_included);
    logic [31:0] value;
    if (cfg_included) begin
      expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, what);
      expect_register(ADDR_PILOT, 32'd4, 32'h1F, what);
      expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, what);
      expect_register(ADDR_STATUS, 32'h0, 32'h000F_0000, what);
    end
    expect_register(ADDR_STATUS, 32'h0, 32'h0000_0B00, what);
    expect_register(ADDR_RELEASE_CYCLE, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(ADDR_PILOT_LEVEL, 32'h0, 32'h0000_FFFF, what);
    for (int h = 0; h < 8; h++)
      expect_register(ADDR_HARMONIC + 8'(4 * h), 32'h0, 32'hFFFF_FFFF, what);
    check_core_cycles(what);
  endtask

  task automatic start_up();
    logic [31:0] value;
    wait_ns(60);
    @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int index = lane;
      fork
        release_lane_reset(index);
      join_none
    end
    wait_ns(40);
    read_register(ADDR_ID, value);
    if (value[31:8] !== 24'h53_4301)
      fail($sformatf("ID reads 0x%08h", value));
    if (highest_pilot(int'(value[7:0])) == 0) begin
      fail($sformatf("ID gives DIFF_TAPS %0d, not one of 5, 7, 9 and 11", value[7:0]));
      set_diff_taps(7);
    end else begin
      set_diff_taps(int'(value[7:0]));
    end
    $display("DIFF_TAPS %0d, highest pilot value %0d", diff_taps, highest_pilot(diff_taps));
    check_reset_values("after power-up", 1'b1);
    expect_register(ADDR_STATUS, 32'h400, 32'h400, "LOOP_SETTLING after power-up");
  endtask

  task automatic wait_release(real timeout_ns, output bit released);
    wait_release_since(release_count, timeout_ns, released);
  endtask

  task automatic wait_release_since(int start, real timeout_ns, output bit released);
    logic [31:0] status;
    longint deadline;
    deadline = $time + round_real(timeout_ns * 1000.0);
    while (!(release_count > start && out_aligned) && !out_align_failed && $time < deadline)
      @(posedge core_clk);
    released = (release_count > start && out_aligned);
    if (!released && !out_align_failed) begin
      read_status(status);
      fail($sformatf("no release within %0.0f ns (STATUS 0x%08h)", timeout_ns, status));
    end
  endtask

  task automatic wait_status(int field, bit value, real timeout_ns, string what, output bit seen);
    logic [31:0] status;
    longint deadline;
    deadline = $time + round_real(timeout_ns * 1000.0);
    seen = 1'b0;
    while ($time < deadline) begin
      read_status(status);
      if (status[field] == value) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not become %b within %0.0f ns", what, field, value, timeout_ns));
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    expect_register(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic clear_status(int field);
    write_register(ADDR_STATUS, 32'h1 << field);
  endtask

  // FILL with the harmonics as written, then wait for the swap and the period that shows it
  task automatic fill_and_wait(output longint busy_ps);
    logic [31:0] status;
    longint start;
    longint deadline;
    expect_waveform();
    write_register(ADDR_CONTROL, CONTROL_FILL | (loop_enabled ? CONTROL_LOOP_EN : 32'h0));
    start = write_accept_ps;
    read_status(status);
    if (!status[BIT_FILL_BUSY])
      fail("FILL_BUSY reads 0 right after a FILL command");
    deadline = start + 64'd20_400_000;
    while (status[BIT_FILL_BUSY] && $time < deadline)
      read_status(status);
    busy_ps = read_accept_ps - start;
    if (status[BIT_FILL_BUSY])
      fail("FILL_BUSY still 1 20,400 ns after a FILL, past 20,000 cycles and a spur period");
    if (!status[BIT_WAVE_VALID])
      fail("WAVE_VALID reads 0 after a computation ended");
    wait_core_cycles(300);
    if (out_aligned && check_mode == MODE_EXACT && wave_queue.size() != 0)
      fail("the output did not change to the computed waveform at a period start after FILL_BUSY fell");
  endtask

  task automatic measure_sidebands(int periods, output real power, output real rms);
    longint deadline;
    measure_words_needed = periods * PAIR_WORDS;
    measure_done = 1'b0;
    measure_request = 1'b1;
    deadline = $time + longint'(periods + 2) * PAIR_WORDS * core_period_ps + 64'd2_000_000;
    while (!measure_done && $time < deadline)
      @(posedge core_clk);
    if (!measure_done)
      fail("sideband measurement did not complete");
    power = measure_power;
    rms = measure_rms;
  endtask

  function automatic int choose_loop_shift(longint fill_ps);
    real periods;
    real best;
    int shift;
    periods = real'(fill_ps) / real'(core_period_ps) / real'(PAIR_WORDS);
    shift = 12;
    best = 1.0e9;
    for (int candidate = 12; candidate <= 24; candidate++) begin
      real gain;
      real distance;
      gain = periods * 32.0 / real'(longint'(1) << candidate);
      distance = $ln(gain / 0.3);
      if (distance < 0.0)
        distance = -distance;
      if (distance < best) begin
        best = distance;
        shift = candidate;
      end
    end
    $display("computation and swap take %0.0f ns (%0.1f spur periods), LOOP_SHIFT %0d gives %0.2f per computation",
             real'(fill_ps) / 1000.0, periods, shift, periods * 32.0 / real'(longint'(1) << shift));
    return shift;
  endfunction

  function automatic real spur_largest();
    real largest;
    largest = 0.0;
    for (int h = 0; h < 8; h++) begin
      if (magnitude(spur_i[h]) > largest)
        largest = magnitude(spur_i[h]);
      if (magnitude(spur_q[h]) > largest)
        largest = magnitude(spur_q[h]);
    end
    return largest;
  endfunction

  // Loop model. Each spur period adds 32 r / 2^LOOP_SHIFT of the residual to every harmonic, and a computation
  // applies the harmonics of its start when it swaps. The cases take the gain 3% either way, for the 2% allowed in
  // the measured error, and the swaps about a period either way. A check accepts anything between them.
  localparam int MODEL_CASES = 27;
  real model_learned [MODEL_CASES][16];
  real model_applied [MODEL_CASES][16];
  real model_snapshot [MODEL_CASES][16];
  real model_scale [MODEL_CASES];
  longint model_next_swap_ps [MODEL_CASES];
  longint model_interval_ps [MODEL_CASES];
  real model_target [16];
  real model_rate = 0.0;
  int model_shift = 13;
  longint model_time_ps = 0;
  bit model_hold = 1'b0;

  // the spur in harmonic units is the applied one over the differentiator's gain at the pilot
  function automatic void model_pilot(int pilot);
    real gain;
    gain = diff_gain(diff_taps, 2.0 * PI * real'(pilot) / 64.0);
    for (int h = 0; h < 8; h++) begin
      model_target[h] = spur_on ? spur_i[h] / gain : 0.0;
      model_target[8 + h] = spur_on ? spur_q[h] / gain : 0.0;
    end
    model_rate = gain * 32.0 / real'(longint'(1) << model_shift) / real'(PAIR_WORDS * core_period_ps);
  endfunction

  function automatic longint swap_spread_ps();
    return longint'(PAIR_WORDS + 50) * core_period_ps;
  endfunction

  function automatic void model_start(int values_i [8], int values_q [8], int shift, int pilot, longint start_ps,
                                      longint first_swap_early_ps, longint first_swap_late_ps, longint interval_ps,
                                      bit hold);
    model_shift = shift;
    model_pilot(pilot);
    model_time_ps = start_ps;
    model_hold = hold;
    for (int c = 0; c < MODEL_CASES; c++) begin
      model_scale[c] = 0.97 + 0.03 * real'(c % 3);
      model_interval_ps[c] = interval_ps + longint'((c / 3) % 3 - 1) * swap_spread_ps();
      model_next_swap_ps[c] = first_swap_early_ps + (first_swap_late_ps - first_swap_early_ps) * longint'(c / 9) / 2;
      for (int h = 0; h < 8; h++) begin
        model_learned[c][h] = real'(values_i[h]);
        model_learned[c][8 + h] = real'(values_q[h]);
      end
      model_applied[c] = model_learned[c];
      model_snapshot[c] = model_learned[c];
    end
  endfunction

  function automatic void model_advance(longint to_ps);
    if (to_ps <= model_time_ps)
      return;
    for (int c = 0; c < MODEL_CASES; c++) begin
      longint time_ps;
      time_ps = model_time_ps;
      while (time_ps < to_ps) begin
        longint until_ps;
        until_ps = (model_next_swap_ps[c] < to_ps) ? model_next_swap_ps[c] : to_ps;
        if (!model_hold)
          for (int k = 0; k < 16; k++)
            model_learned[c][k] += model_rate * model_scale[c] * real'(until_ps - time_ps)
                                   * (model_target[k] - model_applied[c][k]);
        time_ps = until_ps;
        if (time_ps == model_next_swap_ps[c]) begin
          model_applied[c] = model_snapshot[c];
          model_snapshot[c] = model_learned[c];
          model_next_swap_ps[c] += model_interval_ps[c];
        end
      end
    end
    model_time_ps = to_ps;
  endfunction

  // the loop holds while LOOP_SETTLING is 1, and the swaps go on
  function automatic void model_set_hold(longint time_ps, bit hold);
    model_advance(time_ps);
    model_hold = hold;
  endfunction

  function automatic void model_set_pilot(longint time_ps, int pilot);
    model_advance(time_ps);
    model_pilot(pilot);
  endfunction

  function automatic void model_bounds(inout real low [16], inout real high [16], input bit first);
    for (int k = 0; k < 16; k++)
      for (int c = 0; c < MODEL_CASES; c++) begin
        if ((first && c == 0) || model_learned[c][k] < low[k])
          low[k] = model_learned[c][k];
        if ((first && c == 0) || model_learned[c][k] > high[k])
          high[k] = model_learned[c][k];
      end
  endfunction

  // learned harmonics against the model, over the time that the reads take
  task automatic check_learned(string what);
    int values_i [8];
    int values_q [8];
    real low [16];
    real high [16];
    real tolerance;
    model_advance($time);
    model_bounds(low, high, 1'b1);
    read_harmonics(values_i, values_q);
    model_advance($time);
    model_bounds(low, high, 1'b0);
    tolerance = 0.02 * spur_largest() + 100.0;
    for (int h = 0; h < 8; h++) begin
      $display("%s: harmonic %0d learned I %6d Q %6d, loop model I %8.1f to %8.1f Q %8.1f to %8.1f", what, h + 1,
               values_i[h], values_q[h], low[h], high[h], low[8 + h], high[8 + h]);
      if (real'(values_i[h]) < low[h] - tolerance || real'(values_i[h]) > high[h] + tolerance
          || real'(values_q[h]) < low[8 + h] - tolerance || real'(values_q[h]) > high[8 + h] + tolerance)
        fail($sformatf("%s: harmonic %0d is I %0d Q %0d, the loop model gives I %0.1f to %0.1f and Q %0.1f to %0.1f, within %0.0f",
                       what, h + 1, values_i[h], values_q[h], low[h], high[h], low[8 + h], high[8 + h], tolerance));
    end
  endtask

  // harmonics at the preload fraction of the spur, written and computed with the loop off
  task automatic preload_harmonics(int pilot, output longint fill_ps);
    model_shift = 13;
    model_pilot(pilot);
    for (int h = 0; h < 8; h++) begin
      shadow_i[h] = int'(round_real(PRELOAD_FRACTION * model_target[h]));
      shadow_q[h] = int'(round_real(PRELOAD_FRACTION * model_target[8 + h]));
    end
    write_shadow_harmonics();
    fill_and_wait(fill_ps);
  endtask

  task automatic wait_until(longint time_ps);
    if (time_ps > $time)
      #(time_ps - $time);
  endtask

  task automatic set_loop(bit enable);
    loop_enabled = enable;
    write_register(ADDR_CONTROL, enable ? CONTROL_LOOP_EN : 32'h0);
  endtask

  // sustained workload at 64 ns of lane skew, the loop at its reset gain on a spur, the pilot and a second tone

  task automatic test_workload();
    bit released;
    longint fill_ps;
    longint loop_on_ps;
    real before_power;
    real before_rms;
    real after_power;
    real after_rms;
    real reduction;
    start_up();
    wait_release_since(0, 4000.0, released);
    if (!released)
      return;

    // spur before correction, while the preload is computed and the output is exactly the input
    fork
      measure_sidebands(4, before_power, before_rms);
      preload_harmonics(tone_index[0], fill_ps);
    join
    $display("before correction: spur sidebands %0.4f LSB^2, residual %0.3f LSB rms", before_power, before_rms);
    expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, "LOOP_SHIFT left at its reset value");
    expect_status(32'h0, 32'h1 << BIT_LOOP_SETTLING, "LOOP_SETTLING before the loop starts");
    $display("%0d words matched the transmitted samples exactly before the loop started", words_exact);
    if (words_exact < 2 * PAIR_WORDS)
      fail("too few words were checked exactly before the loop started");

    // loop on, three computations, the last one applying half of the preload's error
    check_mode = MODE_BOUNDED;
    set_loop(1'b1);
    loop_on_ps = write_accept_ps;
    model_start(shadow_i, shadow_q, int'(LOOP_SHIFT_RESET), tone_index[0], loop_on_ps,
                loop_on_ps + fill_ps - swap_spread_ps(), loop_on_ps + fill_ps + swap_spread_ps(), fill_ps, 1'b0);
    wait_until(loop_on_ps + 3 * fill_ps + 64'd2_000_000);
    check_learned("workload");
    measure_sidebands(4, after_power, after_rms);
    reduction = 10.0 * $log10(before_power / (after_power > 1.0e-12 ? after_power : 1.0e-12));
    $display("after correction: spur sidebands %0.4f LSB^2, residual %0.3f LSB rms, reduction %0.1f dB", after_power,
             after_rms, reduction);
    if (reduction < 20.0)
      fail($sformatf("spur sidebands reduced by %0.1f dB, less than 20 dB", reduction));
    expect_status(32'h0000_01FF, 32'h000F_01FF, "STATUS at the end of the workload");
    if (drop_count != 0)
      fail($sformatf("the release dropped %0d times during the workload", drop_count));
  endtask

  // zero skew, exact output, FILL with software harmonics, merged FILL and HARMONIC writes meeting FILL

  function automatic void random_harmonics(int limit);
    for (int h = 0; h < 8; h++) begin
      shadow_i[h] = random_range(-limit, limit);
      shadow_q[h] = random_range(-limit, limit);
    end
  endfunction

  task automatic write_shadow_harmonics();
    int values_i [8];
    int values_q [8];
    values_i = shadow_i;
    values_q = shadow_q;
    write_harmonics(values_i, values_q);
  endtask

  task automatic wait_fill_idle(longint start_ps, longint limit_ps, string what, output longint busy_ps);
    logic [31:0] status;
    read_status(status);
    while (status[BIT_FILL_BUSY] && $time < start_ps + limit_ps)
      read_status(status);
    busy_ps = read_accept_ps - start_ps;
    if (status[BIT_FILL_BUSY])
      fail($sformatf("%s: FILL_BUSY still 1 after %0.0f ns", what, real'(limit_ps) / 1000.0));
  endtask

  task automatic test_zero_skew();
    bit released;
    longint single_ps;
    longint busy_ps;
    longint start_ps;
    int wave_d;
    int wave_e;
    int drops;
    logic [31:0] status;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    wait_core_cycles(200);

    // full-scale software harmonics and one computation, saturating the waveform and the output
    for (int h = 0; h < 8; h++) begin
      shadow_i[h] = (h % 2 == 0) ? 32767 : -32768;
      shadow_q[h] = (h % 3 == 0) ? -32768 : 32767;
    end
    write_shadow_harmonics();
    expect_harmonics_shadow("HARMONIC read back");
    fill_and_wait(single_ps);
    $display("one computation with its swap: %0.0f ns", real'(single_ps) / 1000.0);
    expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, "CONTROL after FILL");

    // HARMONIC writes during a computation reach only the next one
    random_harmonics(12000);
    write_shadow_harmonics();
    expect_waveform();
    write_register(ADDR_CONTROL, CONTROL_FILL);
    start_ps = write_accept_ps;
    read_status(status);
    if (!status[BIT_FILL_BUSY])
      fail("FILL_BUSY reads 0 right after a FILL command");
    random_harmonics(12000);
    write_shadow_harmonics();
    expect_harmonics_shadow("HARMONIC written during a computation");
    wait_fill_idle(start_ps, 64'd20_400_000, "computation with harmonics written meanwhile", busy_ps);
    wait_core_cycles(300);
    if (wave_queue.size() != 0)
      fail("the computation's waveform did not reach the output");

    // FILL during a computation: one more computation, with the harmonics at its start. The first one uses the
    // harmonics written during the computation above.
    expect_waveform();
    wave_d = wave_queue[wave_queue.size() - 1];
    write_register(ADDR_CONTROL, CONTROL_FILL);
    start_ps = write_accept_ps;
    random_harmonics(12000);
    write_shadow_harmonics();
    write_register(ADDR_CONTROL, CONTROL_FILL);
    write_register(ADDR_CONTROL, CONTROL_FILL);
    write_register(ADDR_CONTROL, CONTROL_FILL);
    expect_waveform();
    wave_e = wave_queue[wave_queue.size() - 1];
    while (wave_current != wave_d && $time < start_ps + 64'd21_000_000)
      @(posedge core_clk);
    if (wave_current != wave_d)
      fail("the first of the merged computations did not reach the output");
    random_harmonics(12000);
    write_shadow_harmonics();

    // Bank 1 is active and the merged computation fills bank 0. A lane reset takes the stream down for
    // part of it, and the words written meanwhile must still reach the output exactly.
    drops = drop_count;
    lane_reset_pulse(5, 8);
    wait_release(2500.0, released);
    if (drop_count == drops)
      fail("lane 5 reset during a computation: the release did not drop");
    clear_status(BIT_RELEASE_DROPPED);
    wait_fill_idle(start_ps, 2 * single_ps + 64'd21_000_000, "merged FILL commands", busy_ps);
    if (busy_ps > 2 * single_ps + 64'd1_000_000)
      fail($sformatf("merged FILL commands kept FILL_BUSY for %0.0f ns, more than two computations of %0.0f ns",
                     real'(busy_ps) / 1000.0, real'(single_ps) / 1000.0));
    wait_core_cycles(300);
    if (wave_current != wave_e || wave_queue.size() != 0)
      fail("the merged computation did not use the harmonics at its start");
    wait_core_cycles(2000);
    expect_status(32'h0000_0200, 32'h0000_0A00, "no third computation after merged FILL commands");
    wait_core_cycles(600);
    expect_status(32'h0000_01FF, 32'h000F_01FF, "STATUS at the end");
    if (drop_count != 1)
      fail($sformatf("the release dropped %0d times at zero skew, once expected for the lane reset", drop_count));
  endtask

  // each lane reset alone in traffic, with a waveform applied

  task automatic test_lane_reset();
    bit released;
    longint busy_ps;
    int order [LANES];
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    random_harmonics(12000);
    write_shadow_harmonics();
    fill_and_wait(busy_ps);
    lane_poll_enable = 1'b1;
    set_poll_strict(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other;
      int keep;
      other = random_range(0, lane);
      keep = order[lane];
      order[lane] = order[other];
      order[other] = keep;
    end
    foreach (order[index]) begin
      int lane;
      int drops;
      int phase;
      lane = order[index];
      wait_ns(real'(random_range(100, 300)));
      phase = random_range(2, 14);
      while (lane_next_block[lane] % 32 != phase)
        wait_lane_edge(lane);
      drops = drop_count;

      // rx_valid stays 1, so a block arrives in the first cycle after the reset
      lane_reset_pulse(lane, 8);
      wait_release(2500.0, released);
      if (drop_count == drops)
        fail($sformatf("lane %0d reset: the release did not drop", lane));
      else if (last_fall_ps - lane_reset_fall_ps[lane] > 64'd34_000)
        fail($sformatf("lane %0d reset: ddc_valid fell %0.3f ns after the reset, later than 8 lane cycles", lane,
                       real'(last_fall_ps - lane_reset_fall_ps[lane]) / 1000.0));
      expect_harmonics_shadow($sformatf("harmonics after the reset of lane %0d", lane));
      expect_status(32'h0002_03FF, 32'h000F_0BFF, $sformatf("STATUS after the reset of lane %0d", lane));
      clear_status(BIT_RELEASE_DROPPED);
      expect_status(32'h0, 32'h1 << BIT_RELEASE_DROPPED, "RELEASE_DROPPED after its clear");
    end
    lane_poll_enable = 1'b0;
  endtask

  // Harmonics and PILOT_LEVEL against the bit-true model. LOOP_EN fell when the model had taken stop_windows
  // windows, so the harmonics hold those of some window k shortly before. The accumulator updates the pairs of
  // harmonics in four consecutive slots, so the pairs after the fall may still hold window k - 1.
  task automatic check_exact_loop(int stop_windows);
    int values_i [8];
    int values_q [8];
    logic [31:0] level;
    int read_windows;
    int found;
    int split_found;
    int latest;
    int shown;
    read_harmonics(values_i, values_q);
    read_register(ADDR_PILOT_LEVEL, level);
    read_windows = exact_windows;
    exact_active = 1'b0;
    latest = (stop_windows - 65 < exact_accepted) ? stop_windows - 65 : exact_accepted;
    found = -1;
    split_found = 0;
    for (int k = latest; k > latest - EXACT_SEARCH && k > 0 && found < 0; k--)
      for (int split = 4; split > 0 && found < 0; split--) begin
        bit same;
        same = 1'b1;
        for (int h = 0; h < 8; h++) begin
          int row;
          row = (h / 2 < split) ? k : k - 1;
          if (values_i[h] != harmonic_history[row][h] || values_q[h] != harmonic_history[row][8 + h])
            same = 1'b0;
        end
        if (same) begin
          found = k;
          split_found = split;
        end
      end
    shown = (found >= 0) ? found : (latest > 0 ? latest : 0);
    for (int h = 0; h < 8; h++)
      $display("bit-true loop: harmonic %0d reads I %6d Q %6d, the model gives I %6d Q %6d after window %0d", h + 1,
               values_i[h], values_q[h], harmonic_history[shown][h], harmonic_history[shown][8 + h], shown);
    if (found < 0)
      fail($sformatf("bit-true loop: the harmonics equal the model after none of the %0d windows before LOOP_EN fell",
                     EXACT_SEARCH));
    else
      $display("bit-true loop: harmonics equal the model after %0d accepted windows (%0d of 4 slots of the last)",
               found, split_found);
    found = -1;
    for (int window = read_windows - 1; window >= read_windows - 24 && window > 65 && found < 0; window--)
      if (level[15:0] == 16'(level_history[window]))
        found = window;
    if (found < 0)
      fail($sformatf("bit-true loop: PILOT_LEVEL reads %0d, the model gives %0d to %0d in the last 24 windows",
                     level[15:0], level_history[read_windows - 24], level_history[read_windows - 1]));
    else
      $display("bit-true loop: PILOT_LEVEL %0d equals the model's after window %0d of %0d", level[15:0], found,
               read_windows);
  endtask

  // core reset alone in traffic, with SLVERR inside it and a HARMONIC write in its first cycle after

  task automatic test_core_reset();
    int releases;
    bit released;
    bit seen;
    longint busy_ps;
    logic [1:0] response;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    write_register(ADDR_PILOT, 32'd6);
    write_register(ADDR_LOOP_SHIFT, 32'd20);
    random_harmonics(12000);
    write_shadow_harmonics();
    fill_and_wait(busy_ps);
    wait_status(BIT_LOOP_SETTLING, 1'b0, 2000.0, "settling after the PILOT write", seen);
    for (int variant = 0; variant < 2; variant++) begin
      int value;
      wait_ns(real'(random_range(200, 400)));
      @(posedge core_clk);
      while (core_edges % 2 != variant)
        @(posedge core_clk);
      #(core_period_ps * 3 / 10);
      core_rst_n = 1'b0;
      releases = release_count;
      shadow_clear();
      core_reset_expected();
      fork
        begin
          wait_ns(3.0);
          axi_write(ADDR_CONTROL, CONTROL_FILL, 4'hF, response);
          axi_write(ADDR_HARMONIC + 8'h04, 32'h1234_4321, 4'hF, response);
        end
        begin
          repeat (16) @(posedge core_clk);
          #(core_period_ps * 3 / 10);
          core_rst_n = 1'b1;
        end
      join
      wait (core_sync1 == 1'b1);

      // first register cycle after the core reset
      value = random_range(-30000, 30000);
      write_register(ADDR_HARMONIC + 8'h10, {16'(-value), 16'(value)});
      expect_harmonics_shadow("harmonics after a core reset");
      expect_status(32'h0000_0400, 32'h0000_0E00, "STATUS after a core reset");
      expect_register(ADDR_PILOT, 32'd6, 32'h1F, "PILOT after a core reset");
      expect_register(ADDR_LOOP_SHIFT, 32'd20, 32'h1F, "LOOP_SHIFT after a core reset");
      check_core_cycles("after a core reset");
      wait_core_cycles(30);
      expect_status(32'h0000_00FF, 32'h0000_00FF, "lanes stay locked through a core reset");
      wait_release_since(releases, 2000.0, released);
      if (!released)
        return;
      wait_status(BIT_LOOP_SETTLING, 1'b0, 1500.0, "settling after a core reset", seen);
      fill_and_wait(busy_ps);
      wait_core_cycles(300);
    end

    // The loop from zero after a core reset, at an odd pilot with a spur, compared bit for bit. The waveform
    // stays invalid for the whole check, so the estimator sees the input samples.
    tones(5, 1000.0, 0.4, 9, 500.0, 1.1);
    spur_default();
    write_register(ADDR_PILOT, 32'd5);
    write_register(ADDR_LOOP_SHIFT, 32'd12);
    set_loop(1'b1);
    wait_ns(200.0);
    @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b0;
    releases = release_count;
    shadow_clear();
    core_reset_expected();
    exact_start(5, 12);
    repeat (16) @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b1;
    wait_release_since(releases, 2000.0, released);
    if (!released)
      return;
    while (exact_windows < 65 + 160 && exact_active)
      @(posedge core_clk);
    set_loop(1'b0);
    check_exact_loop(exact_windows);
  endtask

  // register reset alone in traffic, with transfers in progress and an access in its first cycle after

  task automatic access_after_cfg_reset(logic [7:0] read_address, output logic [31:0] read_data,
                                        input logic [7:0] write_address, input logic [31:0] write_data);
    longint first_edge;
    longint read_edge;
    longint address_edge;
    longint data_edge;
    bit read_done;
    bit write_done;
    bit ar;
    bit aw;
    bit w;
    bit b;
    bit r;
    @(posedge cfg_clk);
    first_edge = cfg_edges;
    #(DRIVE_DELAY_PS);
    s_axi_araddr = read_address;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    read_edge = -1;
    address_edge = -1;
    data_edge = -1;
    read_done = 1'b0;
    write_done = 1'b0;
    for (int cycle = 0; cycle < 30 && !(read_done && write_done); cycle++) begin
      cfg_sample_slot();
      ar = s_axi_arvalid && s_axi_arready;
      aw = s_axi_awvalid && s_axi_awready;
      w = s_axi_wvalid && s_axi_wready;
      b = s_axi_bvalid && s_axi_bready;
      r = s_axi_rvalid && s_axi_rready;
      if (r) begin
        read_data = s_axi_rdata;
        if (s_axi_rresp !== RESP_OKAY)
          fail("read in the first cycle after the register reset answered with an error");
      end
      if (b && s_axi_bresp !== RESP_OKAY)
        fail("write in the first cycle after the register reset answered with an error");
      cfg_drive_slot();
      if (ar) begin
        s_axi_arvalid = 1'b0;
        read_edge = cfg_edges;
      end
      if (aw) begin
        s_axi_awvalid = 1'b0;
        address_edge = cfg_edges;
      end
      if (w) begin
        s_axi_wvalid = 1'b0;
        data_edge = cfg_edges;
      end
      if (b) begin
        s_axi_bready = 1'b0;
        write_done = 1'b1;
      end
      if (r) begin
        s_axi_rready = 1'b0;
        read_done = 1'b1;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (read_edge != first_edge + 2 || address_edge != first_edge + 2 || data_edge != first_edge + 2)
      fail($sformatf("accesses presented from the first cycle out of register reset (edge 2 after cfg_rst_n rose) were accepted at edges %0d, %0d and %0d (read, write address, write data), not at edge 3",
                     read_edge - first_edge + 1, address_edge - first_edge + 1, data_edge - first_edge + 1));
    if (!(read_done && write_done))
      fail("accesses after the register reset did not complete");
  endtask

  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #(DRIVE_DELAY_PS);
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    #(core_period_ps * 7 / 10 - DRIVE_DELAY_PS);
    cfg_rst_n = 1'b0;
    loop_enabled = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #(core_period_ps * 7 / 10);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    bit released;
    bit seen;
    bit ar;
    bit aw;
    longint busy_ps;
    int drops;
    logic [31:0] value;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    random_harmonics(12000);
    write_shadow_harmonics();
    fill_and_wait(busy_ps);
    write_register(ADDR_PILOT, 32'd6);
    write_register(ADDR_LOOP_SHIFT, 32'd18);
    write_register(ADDR_PILOT, 32'd0);
    expect_register(ADDR_PILOT, 32'd6, 32'h1F, "PILOT after a refused value");
    lane_reset_pulse(2, 8);
    wait_release(2500.0, released);
    expect_status(32'h000A_0000, 32'h000F_0000, "sticky bits before the register reset");
    wait_status(BIT_LOOP_SETTLING, 1'b0, 2000.0, "settling after the PILOT write", seen);
    wait_latency_idle();
    drops = drop_count;

    // a read waiting for rready, and a write that has sent only its address
    while (read_busy || write_busy)
      @(posedge cfg_clk);
    read_busy = 1'b1;
    write_busy = 1'b1;
    cfg_drive_slot();
    s_axi_araddr = ADDR_STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_awaddr = ADDR_LOOP_SHIFT;
    s_axi_awvalid = 1'b1;
    for (int cycle = 0; cycle < 20 && (s_axi_arvalid || s_axi_awvalid); cycle++) begin
      cfg_sample_slot();
      ar = s_axi_arvalid && s_axi_arready;
      aw = s_axi_awvalid && s_axi_awready;
      cfg_drive_slot();
      if (ar)
        s_axi_arvalid = 1'b0;
      if (aw)
        s_axi_awvalid = 1'b0;
    end
    if (s_axi_arvalid || s_axi_awvalid)
      fail("the transfers meant to be in progress at the register reset were not accepted");
    repeat (3) @(posedge cfg_clk);
    cfg_reset_pulse();
    access_after_cfg_reset(ADDR_ID, value, ADDR_LOOP_SHIFT, 32'd21);
    if (value[31:8] !== 24'h53_4301)
      fail($sformatf("ID read in the first cycle after the register reset gives 0x%08h", value));
    read_busy = 1'b0;
    write_busy = 1'b0;

    // registers back to their reset values, the core untouched
    expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, "CONTROL after the register reset");
    expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after the register reset");
    expect_register(ADDR_LOOP_SHIFT, 32'd21, 32'h1F, "LOOP_SHIFT written in the first cycle after the register reset");
    expect_status(32'h0000_07FF, 32'h000F_0FFF, "STATUS after the register reset");
    expect_harmonics_shadow("harmonics after the register reset");
    wait_status(BIT_LOOP_SETTLING, 1'b0, 2000.0, "settling after PILOT returned to its reset value", seen);
    wait_core_cycles(600);
    if (drop_count != drops)
      fail("the release dropped at a register reset");
    expect_status(32'h0000_03FF, 32'h000F_0FFF, "STATUS at the end");
  endtask

  // every reset together at its minimum length, from a random state and in each cycle of a crossing

  task automatic random_activity(real duration_ns);
    longint deadline;
    logic [31:0] value;
    check_mode = MODE_BOUNDED;
    deadline = $time + round_real(duration_ns * 1000.0);
    while ($time < deadline) begin
      case (random_range(0, 7))
        0: write_register(ADDR_HARMONIC + 8'(4 * random_range(0, 7)), 32'(next_random()));
        1: write_register(ADDR_CONTROL, CONTROL_FILL | (loop_enabled ? CONTROL_LOOP_EN : 32'h0));
        2: set_loop(!loop_enabled);
        3: write_register(ADDR_PILOT, 32'(random_range(1, highest_pilot(diff_taps))));
        4: write_register(ADDR_LOOP_SHIFT, 32'(random_range(0, 31)));
        5: write_register(ADDR_STATUS, 32'h000F_0000);
        6: read_register(ADDR_HARMONIC + 8'(4 * random_range(0, 7)), value);
        default: read_status(value);
      endcase
    end
  endtask

  task automatic release_after(int kind, int lane, longint delay_ps);
    case (kind)
      0: repeat (8) @(posedge cfg_clk);
      1: repeat (16) @(posedge core_clk);
      default: repeat (8) wait_lane_edge(lane);
    endcase
    #(delay_ps);
    case (kind)
      0: cfg_rst_n = 1'b1;
      1: core_rst_n = 1'b1;
      default: rx_rst_n[lane] = 1'b1;
    endcase
  endtask

  // The resets fall at any point of a cycle, but the AXI master changes only at its drive slot, where the
  // transfer in progress sees the register reset and ends. Dropping a ready here, after the sample slot, would
  // count a handshake that the block does not see.
  task automatic all_resets_pulse();
    releases_at_reset = release_count;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane] = 1'b0;
      model_reset(lane);
    end
    loop_enabled = 1'b0;
    shadow_clear();
    core_reset_expected();
    fork
      release_after(0, 0, core_period_ps * 3 / 10);
      release_after(1, 0, core_period_ps * 3 / 10);
      release_after(2, 0, lane_period_nominal_ps / 4);
      release_after(2, 1, lane_period_nominal_ps / 4);
      release_after(2, 2, lane_period_nominal_ps / 4);
      release_after(2, 3, lane_period_nominal_ps / 4);
      release_after(2, 4, lane_period_nominal_ps / 4);
      release_after(2, 5, lane_period_nominal_ps / 4);
      release_after(2, 6, lane_period_nominal_ps / 4);
      release_after(2, 7, lane_period_nominal_ps / 4);
    join_none
  endtask

  task automatic test_all_resets();
    bit released;
    logic [31:0] value;
    logic [1:0] response;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    for (int variant = 0; variant < 18; variant++) begin
      longint offset;
      random_activity(real'(random_range(300, 700)));

      // offset of the resets within a cycle, never on one of its edges
      offset = longint'(random_range(1, 9)) * core_period_ps / 10;
      if (offset == core_period_ps / 2)
        offset = offset + core_period_ps / 10;
      wait_latency_idle();

      // cfg to core, a FILL command or a HARMONIC write, reset 0 to 3 cycles after acceptance
      if (variant < 8) begin
        fork
          axi_write(variant < 4 ? ADDR_CONTROL : ADDR_HARMONIC + 8'h08,
                    variant < 4 ? CONTROL_FILL : 32'h7FFF_8000, 4'hF, response);
          begin
            @(write_accepted);
            #(longint'(variant % 4) * core_period_ps + offset - DRIVE_DELAY_PS);
            all_resets_pulse();
          end
        join
      end else if (variant < 12) begin
        // lane to core, the write pointer after a lane clock edge
        wait_lane_edge(variant % LANES);
        #(longint'(variant - 8) * core_period_ps + offset % core_period_ps);
        all_resets_pulse();
      end else if (variant < 16) begin
        // core to lane, the read pointer in each cycle of its four-cycle step
        @(posedge core_clk);
        while ((core_count - (last_rise_count - 11)) % 4 != variant - 12)
          @(posedge core_clk);
        #(offset % core_period_ps);
        all_resets_pulse();
      end else begin
        // core to cfg, a STATUS read
        fork
          read_status(value);
          begin
            @(read_accepted);
            #(longint'(variant - 16) * core_period_ps + offset - DRIVE_DELAY_PS);
            all_resets_pulse();
          end
        join
      end
      wait (cfg_rst_n == 1'b1);
      access_after_cfg_reset(ADDR_STATUS, value, ADDR_LOOP_SHIFT, 32'd17);
      wait (core_rst_n == 1'b1);
      wait_core_cycles(4);
      expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, "CONTROL after every reset");
      expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after every reset");
      expect_register(ADDR_LOOP_SHIFT, 32'd17, 32'h1F, "LOOP_SHIFT written in the first cycle after every reset");
      expect_status(32'h0, 32'h000F_0B00, "STATUS after every reset");
      for (int h = 0; h < 8; h++)
        expect_register(ADDR_HARMONIC + 8'(4 * h), 32'h0, 32'hFFFF_FFFF, "harmonics after every reset");
      expect_register(ADDR_RELEASE_CYCLE, 32'h0, 32'hFFFF_FFFF, "RELEASE_CYCLE after every reset");
      wait_release_since(releases_at_reset, 3000.0, released);
      if (!released)
        return;
      wait_core_cycles(300);
      expect_status(32'h0, 32'h0000_0A00, "no computation after every reset");
    end
  endtask

  // acquisition at every block phase, lock loss and relock with header and stream bit errors

  task automatic acquire_from(int lane, int phase, int parity, int variant);
    bit released;
    longint start;
    longint hunt;
    start = lane_next_block[lane] + 20;
    while (start % 32 != phase || (start / 32) % 2 != parity)
      start++;
    lane_hold_until[lane] = start;
    lane_hold[lane] = 1'b1;
    lane_reset_pulse(lane, 8);

    // the hunt multiblock is the one whose blocks 29 to 31 all arrive
    hunt = (phase <= 29) ? start / 32 : start / 32 + 1;
    case (variant)
      1: schedule_injection(lane, 32 * hunt + 30, INJECT_HEADER_00);
      2: schedule_injection(lane, 32 * (hunt + 1) + 30, INJECT_HEADER_11);
      3: schedule_injection(lane, 32 * (hunt + 1) + 30, INJECT_FLIP_BIT);
      4: schedule_injection(lane, 32 * (hunt + 1) + 31, INJECT_HEADER_00);
      default: ;
    endcase
    wait_release(3000.0, released);
    if (!released)
      return;
    if (model_lock_block[lane] != 32 * (hunt + 2 + (variant == 1 ? 1 : 0) + (variant >= 2 ? 2 : 0)))
      note($sformatf("lane %0d from block %0d: the lock model locked at block %0d", lane, phase,
                     model_lock_block[lane] % 32));
    if (lane_seen_rise_ps[lane] < model_change_ps[lane])
      fail($sformatf("lane %0d starting at block %0d of a parity-%0d multiblock (variant %0d) reported lock before it was due",
                     lane, phase, parity, variant));
    wait_core_cycles(160);
  endtask

  task automatic lock_loss(int lane, int case_index);
    bit released;
    longint multiblock;
    int drops;
    bit loses;
    multiblock = lane_next_block[lane] / 32 + 2;
    loses = 1'b1;
    case (case_index)
      0: begin
        schedule_injection(lane, 32 * multiblock + 2, INJECT_HEADER_00);
        schedule_injection(lane, 32 * multiblock + 9, INJECT_HEADER_11);
        schedule_injection(lane, 32 * multiblock + 17, INJECT_HEADER_00);
        loses = 1'b0;
      end
      1: begin
        schedule_injection(lane, 32 * multiblock + 27, INJECT_HEADER_00);
        schedule_injection(lane, 32 * multiblock + 28, INJECT_HEADER_11);
        schedule_injection(lane, 32 * multiblock + 29, INJECT_HEADER_00);
        schedule_injection(lane, 32 * multiblock + 32, INJECT_HEADER_11);
        loses = 1'b0;
      end
      2: begin
        schedule_injection(lane, 32 * multiblock + 3, INJECT_HEADER_00);
        schedule_injection(lane, 32 * multiblock + 8, INJECT_HEADER_00);
        schedule_injection(lane, 32 * multiblock + 13, INJECT_HEADER_11);
        schedule_injection(lane, 32 * multiblock + 21, INJECT_HEADER_00);
      end
      3: schedule_injection(lane, 32 * multiblock + 30, INJECT_HEADER_11);
      4: schedule_injection(lane, 32 * multiblock + 31, INJECT_HEADER_00);
      5: schedule_injection(lane, 32 * multiblock + 30, INJECT_FLIP_BIT);
      6: schedule_injection(lane, 32 * multiblock + 31, INJECT_FLIP_BIT);
      default: begin
        schedule_injection(lane, 32 * multiblock + 10, INJECT_FLIP_BIT);
        loses = 1'b0;
      end
    endcase
    drops = drop_count;
    while (lane_next_block[lane] < 32 * multiblock)
      wait_lane_edge(lane);
    if (loses) begin
      lane_poll_strict[lane] = 1'b0;
      while (model_reported[lane] && lane_next_block[lane] < 32 * (multiblock + 2))
        wait_lane_edge(lane);
      if (model_reported[lane])
        fail("the lock model did not drop lock");
      wait_ns(60.0);
      if (lane_seen_fall_ps[lane] < model_change_ps[lane] || lane_seen_fall_ps[lane] > model_change_ps[lane] + lane_poll_lag_ps)
        fail($sformatf("lane %0d case %0d: LANE_LOCKED did not fall within 60 ns of the block that breaks lock", lane,
                       case_index));
      if (drop_count == drops)
        fail($sformatf("lane %0d case %0d: the release did not drop", lane, case_index));
      else if (last_fall_ps > model_change_ps[lane] + 64'd34_000)
        fail($sformatf("lane %0d case %0d: ddc_valid fell %0.3f ns after the block that breaks lock", lane, case_index,
                       real'(last_fall_ps - model_change_ps[lane]) / 1000.0));
      wait_release(3000.0, released);
      wait_ns(60.0);
      lane_poll_strict[lane] = 1'b1;
    end else begin
      while (lane_next_block[lane] < 32 * (multiblock + 2))
        wait_lane_edge(lane);
      wait_ns(60.0);
      if (drop_count != drops)
        fail($sformatf("lane %0d case %0d: the release dropped on errors that keep lock", lane, case_index));
    end
  endtask

  task automatic test_lock();
    bit released;
    int drops;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    lane_poll_enable = 1'b1;
    wait_ns(100.0);
    set_poll_strict(1'b1);

    // every block phase, both parities near the multiblock end, and errors in hunt and confirm
    for (int phase = 0; phase < 32; phase++)
      acquire_from(phase % LANES, phase, phase % 2, 0);
    acquire_from(1, 29, 0, 0);
    acquire_from(2, 30, 1, 0);
    acquire_from(3, 31, 0, 0);
    acquire_from(4, 0, 0, 0);
    acquire_from(5, 5, 0, 1);
    acquire_from(6, 29, 1, 1);
    acquire_from(7, 31, 1, 1);
    acquire_from(0, 20, 1, 2);
    acquire_from(1, 10, 0, 3);
    acquire_from(2, 31, 1, 4);

    // errors while locked
    for (int case_index = 0; case_index < 8; case_index++)
      lock_loss(random_range(0, LANES - 1), case_index);

    // the header error limit of every lane, and errors on both sides of a multiblock start
    for (int lane = 0; lane < LANES; lane++) begin
      lock_loss(lane, 2);
      lock_loss(lane, 1);
    end

    // a one-cycle gap in rx_valid delays the lane by one block
    drops = drop_count;
    lane_gap[3] = 1;
    wait_ns(600.0);
    lane_gap[6] = 1;
    wait_ns(600.0);
    if (drop_count != drops)
      fail("a one-cycle gap in rx_valid dropped the release");
    lane_poll_enable = 1'b0;
  endtask

  // lane faults, from stopped clocks to skew beyond the window

  task automatic clear_sticky();
    write_register(ADDR_STATUS, 32'h000F_0000);
    expect_status(32'h0, 32'h000F_0000, "sticky bits after their clear");
  endtask

  function automatic longint unread_blocks(int lane);
    longint fetched;
    fetched = floor_div(last_fall_count - (last_rise_count - 11), 4) + 1;
    return lane_last_block_sent[lane] + 1 - out_release_n / 32 - fetched;
  endfunction

  // the release that follows a stop must come after the lane's fresh lock
  function automatic void check_fresh_lock(int lane, longint return_ps, string what);
    longint release_ps;
    release_ps = last_rise_ps - 11 * core_period_ps;
    if (!model_reported[lane] || model_change_ps[lane] < return_ps)
      fail($sformatf("%s: released at %0.3f ns, but lane %0d has not locked afresh since its clock returned at %0.3f ns",
                     what, real'(release_ps) / 1000.0, lane, real'(return_ps) / 1000.0));
    else if (model_change_ps[lane] > release_ps)
      fail($sformatf("%s: released at %0.3f ns, before lane %0d locked afresh at %0.3f ns", what,
                     real'(release_ps) / 1000.0, lane, real'(model_change_ps[lane]) / 1000.0));
  endfunction

  task automatic stop_lane(int lane, real duration_ns, string what);
    bit released;
    int drops;
    int releases;
    longint stop_ps;
    longint return_ps;
    drops = drop_count;
    releases = release_count;
    wait_lane_edge(lane);
    #(lane_period_nominal_ps / 4);
    lane_clock_stopped[lane] = 1'b1;
    model_stop(lane);
    stop_ps = lane_last_edge_ps[lane];
    if (duration_ns > 200.0) begin
      wait_ns(150.0);
      expect_status(32'h0006_0000, 32'h0006_0100 | (32'h1 << lane), {what, ": STATUS while the clock is stopped"});
      wait_ns(duration_ns - 150.0 - real'($time - stop_ps) / 1000.0);
    end else begin
      wait_ns(duration_ns);
    end
    if (drop_count == drops)
      fail({what, ": the release did not drop"});
    else if (last_fall_ps - stop_ps > 64'd30_000)
      fail($sformatf("%s: ddc_valid fell %0.3f ns after the last lane clock edge", what,
                     real'(last_fall_ps - stop_ps) / 1000.0));
    if (release_count != releases)
      fail({what, ": released while the lane clock was stopped"});
    lane_clock_stopped[lane] = 1'b0;
    return_ps = $time;
    wait_release(3000.0, released);
    if (!released)
      return;
    if (last_rise_ps - 11 * core_period_ps < return_ps + 32 * lane_period_nominal_ps)
      fail($sformatf("%s: released %0.3f ns after the clock returned, before the lane could lock afresh", what,
                     real'(last_rise_ps - 11 * core_period_ps - return_ps) / 1000.0));
    check_fresh_lock(lane, return_ps, what);
    expect_status(32'h0006_0000, 32'h000F_0000, {what, ": sticky bits"});
    clear_sticky();
  endtask

  // core reset of the given length from the first core edge after fall_ps
  bit core_reset_busy = 1'b0;
  longint core_reset_fall_ps = 0;
  longint core_reset_rise_ps = 0;

  task automatic core_reset_at(longint fall_ps, int cycles);
    core_reset_busy = 1'b1;
    if (fall_ps > $time)
      #(fall_ps - $time);
    @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b0;
    core_reset_fall_ps = $time;
    shadow_clear();
    core_reset_expected();
    repeat (cycles) @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b1;
    core_reset_rise_ps = $time;
    core_reset_busy = 1'b0;
  endtask

  // A lane clock stop that meets a core reset. The clock stops after the lane's block at pair address 63,
  // and its first block after the return is 66 blocks on, so a lane that kept its old count would write
  // every block one address early. The reset starts reset_offset_ns after the stop, or before it when negative.
  task automatic stop_across_core_reset(int lane, real reset_offset_ns, int reset_cycles, string what);
    bit released;
    int drops;
    int releases;
    longint stop_ps;
    longint return_ps;
    string lock_text;
    drops = drop_count;
    releases = release_count;

    // two blocks ahead of the stop
    wait_lane_edge(lane);
    while (lane_last_block_sent[lane] % 64 != 61)
      wait_lane_edge(lane);
    fork
      core_reset_at($time + 2 * lane_period_nominal_ps + 1000 + round_real(reset_offset_ns * 1000.0) - core_period_ps,
                    reset_cycles);
    join_none
    wait_lane_edge(lane);
    wait_lane_edge(lane);
    if (lane_last_block_sent[lane] % 64 != 63)
      fail($sformatf("%s: the lane's clock stopped after block %0d of the pair, not 63", what,
                     lane_last_block_sent[lane] % 64));
    #(lane_period_nominal_ps / 4);
    lane_clock_stopped[lane] = 1'b1;
    model_stop(lane);
    stop_ps = lane_last_edge_ps[lane];

    // seen before the reset: dropped, LANE_STOPPED and the relock request
    if (reset_offset_ns > 200.0) begin
      wait_ns(150.0);
      if (drop_count == drops)
        fail({what, ": the release did not drop"});
      expect_status(32'h0006_0000, 32'h0006_0100 | (32'h1 << lane), {what, ": STATUS while the clock is stopped"});
    end

    // The blocks of the stop are lost, and the first one after it is 66 blocks on.
    wait_ps(stop_ps + 65 * lane_period_nominal_ps + 500 - $time);
    lane_clock_stopped[lane] = 1'b0;
    return_ps = $time;
    while (core_reset_busy)
      @(posedge core_clk);
    wait (core_sync1 == 1'b1);
    wait_core_cycles(30);
    expect_status(32'h0000_00FF & ~(32'h1 << lane), 32'h0007_01FF,
                  {what, ": STATUS after the core reset, the stopped lane out and the others locked"});
    wait_release_since(releases, 3000.0, released);
    if (model_reported[lane])
      lock_text = "locked afresh at";
    else
      lock_text = "out of lock since";
    $display("%s: clock stopped at %0.3f ns, core reset from %0.3f to %0.3f ns, clock back at %0.3f ns, lane %s %0.3f ns, released at %0.3f ns",
             what, real'(stop_ps) / 1000.0, real'(core_reset_fall_ps) / 1000.0, real'(core_reset_rise_ps) / 1000.0,
             real'(return_ps) / 1000.0, lock_text, real'(model_change_ps[lane]) / 1000.0,
             real'(last_rise_ps - 11 * core_period_ps) / 1000.0);
    if (release_count > releases)
      check_fresh_lock(lane, return_ps, what);
    if (!released)
      return;
    expect_status(32'h0000_01FF, 32'h0007_01FF, {what, ": STATUS after the release"});
  endtask

  // The lane's write pointer steps at two lane clock edges with the given number of core clock edges between
  // them, from one long lane clock cycle. Twelve edges leave 11 cycles in which the synchronized pointer has
  // not moved.
  task automatic hold_pointer(int lane, int edges);
    if (edges > 12)
      model_stop(lane);
    lane_stretch_edges[lane] = edges;
    while (lane_stretch_edges[lane] != 0)
      wait_lane_edge(lane);
    wait_lane_edge(lane);
  endtask

  task automatic test_lane_fault();
    bit released;
    bit seen;
    longint busy_ps;
    longint gap_end_ps;
    longint unread;
    longint not_all_ps;
    longint first_all_ps;
    longint skew_ps;
    longint deadline;
    int drops;
    int releases;
    logic [31:0] status;
    start_up();
    wait_release_since(0, 4000.0, released);
    if (!released)
      return;
    random_harmonics(12000);
    write_shadow_harmonics();
    fill_and_wait(busy_ps);

    // stopped lane clocks: the earliest lane for long, a middle one briefly
    stop_lane(0, 400.0, "lane 0 clock stopped for 400 ns");
    stop_lane(4, 24.0, "lane 4 clock stopped for 24 ns");

    // a gap of four cycles in rx_valid is a stopped lane
    drops = drop_count;
    model_stop(6);
    lane_gap[6] = 4;
    wait (lane_gap[6] == 0);
    gap_end_ps = $time;
    wait_release(3000.0, released);
    if (drop_count == drops)
      fail("a four-cycle gap in rx_valid did not drop the release");
    else if (last_rise_ps - 11 * core_period_ps < gap_end_ps + 32 * lane_period_nominal_ps)
      fail("released after a four-cycle gap before the lane could lock afresh");
    expect_status(32'h0006_0000, 32'h000F_0000, "sticky bits after a four-cycle gap");
    clear_sticky();

    // overflow of the earliest lane running 5% fast
    drops = drop_count;
    lane_period_ps[0] = lane_period_nominal_ps * 95 / 100;
    deadline = $time + 64'd8_000_000;
    while (drop_count == drops && $time < deadline)
      @(posedge core_clk);
    unread = unread_blocks(0);
    lane_period_ps[0] = lane_period_nominal_ps;
    if (drop_count == drops)
      fail("a fast lane never overflowed its buffer");
    else if (unread < 56 || unread > 66)
      fail($sformatf("overflow dropped the release with %0d unread blocks, not near 60", unread));
    else
      $display("overflow dropped the release with %0d blocks unread", unread);
    expect_status(32'h0002_0000, 32'h0006_0001, "STATUS after the overflow");
    lane_resync[0] = 1'b1;
    lane_reset_pulse(0, 8);
    wait_release(3000.0, released);
    clear_sticky();

    // underflow of the latest lane running 5% slow
    drops = drop_count;
    lane_period_ps[1] = lane_period_nominal_ps * 105 / 100;
    deadline = $time + 64'd4_000_000;
    while (drop_count == drops && $time < deadline)
      @(posedge core_clk);
    unread = unread_blocks(1);
    lane_period_ps[1] = lane_period_nominal_ps;
    if (drop_count == drops)
      fail("a slow lane never underflowed its buffer");
    else if (unread < 0 || unread > 3)
      fail($sformatf("underflow dropped the release with %0d unread blocks, not below 2", unread));
    else
      $display("underflow dropped the release with %0d blocks unread", unread);
    expect_status(32'h0002_00FF, 32'h0006_01FF, "STATUS after the underflow");
    wait_release(3000.0, released);
    clear_sticky();

    // 30 blocks of skew give no release, and SKEW_ERROR 1,024 cycles after every lane is locked
    releases = release_count;
    lane_delay_ps[1] = lane_delay_ps[0] + 30 * lane_period_nominal_ps;
    lane_resync[1] = 1'b1;
    lane_reset_pulse(1, 8);
    wait_ns(20.0);
    releases = release_count;
    not_all_ps = $time;
    first_all_ps = -1;
    skew_ps = -1;
    deadline = $time + 64'd8_000_000;
    while (skew_ps < 0 && $time < deadline) begin
      read_status(status);
      if (status[7:0] != 8'hFF) begin
        not_all_ps = read_accept_ps;
        first_all_ps = -1;
      end else if (first_all_ps < 0) begin
        first_all_ps = read_accept_ps;
      end
      if (status[BIT_SKEW_ERROR])
        skew_ps = read_accept_ps;
    end
    if (skew_ps < 0)
      fail("SKEW_ERROR was not set with 30 blocks of lane skew");
    else if (first_all_ps < 0 || skew_ps < not_all_ps + 1004 * core_period_ps || skew_ps > first_all_ps + 1124 * core_period_ps)
      fail($sformatf("SKEW_ERROR set %0.0f ns after the lanes were last seen not all locked, %0.0f ns after all were seen locked, not 1,024 cycles",
                     real'(skew_ps - not_all_ps) / 1000.0, real'(skew_ps - first_all_ps) / 1000.0));
    else
      $display("SKEW_ERROR set %0.0f ns after every lane was seen locked", real'(skew_ps - first_all_ps) / 1000.0);
    if (release_count != releases)
      fail("released with 30 blocks of lane skew");
    expect_status(32'h0, 32'h0000_0100, "RELEASED with 30 blocks of skew");
    clear_status(BIT_SKEW_ERROR);
    lane_delay_ps[1] = 65100;
    lane_resync[1] = 1'b1;
    lane_reset_pulse(1, 8);
    wait_release(3000.0, released);
    wait_core_cycles(300);

    // lane clock stops before and during a core reset
    clear_sticky();
    stop_across_core_reset(2, 240.0, 16, "lane 2 stopped 240 ns before a core reset of 16 cycles");
    wait_core_cycles(300);
    stop_across_core_reset(5, -6.5, 270, "lane 5 stopped inside a core reset of 270 cycles");
    wait_core_cycles(300);
  endtask

  // the loop running at pilot 4, a PILOT write to the pilot near 180 degrees, then a core reset alone

  task automatic wait_settled(string what);
    bit seen;
    wait_status(BIT_LOOP_SETTLING, 1'b0, 3000.0, what, seen);
  endtask

  task automatic test_loop_restart();
    bit released;
    longint fill_ps;
    longint loop_on_ps;
    longint reset_end_ps;
    longint settled_ps;
    int shift;
    int second;
    int held_i [8];
    int held_q [8];
    int values_i [8];
    int values_q [8];
    int zeros [8];
    bit limit_i;
    bit limit_q;
    real before_power;
    real before_rms;
    real after_power;
    real after_rms;
    logic [31:0] status;
    start_up();
    second = tone_index[1];
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;
    fork
      measure_sidebands(4, before_power, before_rms);
      preload_harmonics(4, fill_ps);
    join
    shift = choose_loop_shift(fill_ps);
    write_register(ADDR_LOOP_SHIFT, 32'(shift));

    // loop on at pilot 4
    check_mode = MODE_BOUNDED;
    set_loop(1'b1);
    loop_on_ps = write_accept_ps;
    model_start(shadow_i, shadow_q, shift, 4, loop_on_ps, loop_on_ps + fill_ps - swap_spread_ps(),
                loop_on_ps + fill_ps + swap_spread_ps(), fill_ps, 1'b0);
    wait_until(loop_on_ps + fill_ps + fill_ps / 2);
    check_learned("pilot 4");

    // PILOT write while the harmonics still move, the second tone as the pilot 179.8 degrees from the NCO
    write_register(ADDR_PILOT, 32'(second));
    model_set_pilot(write_accept_ps, second);
    model_set_hold(write_accept_ps, 1'b1);
    read_status(status);
    if (!status[BIT_LOOP_SETTLING])
      fail("LOOP_SETTLING reads 0 right after a PILOT write while the loop runs");

    // Reading the harmonics takes eight accesses, so the loop may resume during them. Only values read before a
    // STATUS read that still shows LOOP_SETTLING are judged.
    read_harmonics(held_i, held_q);
    read_status(status);
    while (status[BIT_LOOP_SETTLING]) begin
      read_harmonics(values_i, values_q);
      read_status(status);
      if (status[BIT_LOOP_SETTLING] && (values_i != held_i || values_q != held_q))
        fail("the harmonics changed while the loop was settling after a PILOT write");
    end
    model_set_hold(read_accept_ps, 1'b0);
    wait_until(loop_on_ps + 2 * fill_ps + fill_ps / 4);
    check_learned("pilot near 180 degrees, one computation after the PILOT write");
    wait_until(loop_on_ps + 3 * fill_ps + 64'd2_000_000);
    check_learned("pilot near 180 degrees, two computations after the PILOT write");
    measure_sidebands(4, after_power, after_rms);
    $display("sidebands %0.4f LSB^2 before correction, %0.4f LSB^2 after the PILOT write (%0.1f dB)", before_power,
             after_power, 10.0 * $log10(before_power / (after_power > 1.0e-12 ? after_power : 1.0e-12)));
    if (after_power * 100.0 > before_power)
      fail("spur sidebands not reduced by 20 dB after the PILOT write");

    // core reset alone clears harmonics and waveform, then the loop learns again from zero
    shadow_clear();
    @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b0;
    releases_at_reset = release_count;
    core_reset_expected();
    repeat (16) @(posedge core_clk);
    #(core_period_ps * 3 / 10);
    core_rst_n = 1'b1;
    wait (core_sync1 == 1'b1);
    reset_end_ps = $time;
    read_harmonics(values_i, values_q);
    for (int h = 0; h < 8; h++)
      if (values_i[h] != 0 || values_q[h] != 0)
        fail($sformatf("harmonic %0d not cleared by the core reset", h + 1));
    expect_register(ADDR_PILOT, 32'(second), 32'h1F, "PILOT through a core reset");
    expect_status(32'h400, 32'h600, "WAVE_VALID and LOOP_SETTLING after a core reset");
    wait_release_since(releases_at_reset, 2000.0, released);
    if (!released)
      return;
    wait_settled("settling after the core reset");
    settled_ps = read_accept_ps;
    check_mode = MODE_BOUNDED;
    foreach (zeros[h])
      zeros[h] = 0;
    model_start(zeros, zeros, shift, second, reset_end_ps, reset_end_ps + fill_ps - swap_spread_ps(),
                settled_ps + fill_ps + swap_spread_ps(), fill_ps, 1'b1);
    model_set_hold(settled_ps, 1'b0);
    wait_until(settled_ps + 4 * fill_ps + 64'd2_000_000);
    check_learned("after a core reset");

    // Accumulators at both limits. Harmonic 1 starts just inside full scale under a zero waveform, so the loop
    // drives I up and Q down against them until its first computation is applied. Within a spur period the
    // updates swing both ways, so a saturated harmonic reads at its limit or a few steps inside it.
    set_loop(1'b0);
    wait_fill_idle($time, 64'd41_000_000, "last computation of the loop", fill_ps);
    shadow_clear();
    write_shadow_harmonics();
    fill_and_wait(fill_ps);
    shadow_i[0] = 32700;
    shadow_q[0] = -32700;
    write_shadow_harmonics();
    set_loop(1'b1);
    wait_core_cycles(2000);
    limit_i = 1'b0;
    limit_q = 1'b0;
    for (int read_index = 0; read_index < 8; read_index++) begin
      wait_core_cycles(1000);
      read_harmonics(values_i, values_q);
      limit_i |= values_i[0] == 32767;
      limit_q |= values_q[0] == -32768;
      if (values_i[0] < 32767 - 64 || values_q[0] > -32768 + 64)
        fail($sformatf("harmonic 1 driven past full scale reads I %0d Q %0d, not near I 32767 Q -32768",
                       values_i[0], values_q[0]));
    end
    if (!limit_i || !limit_q)
      fail("harmonic 1 driven past full scale never read I 32767 and Q -32768");
    if (drop_count != 0 && release_count != 2)
      fail("the release dropped outside the core reset");
  endtask

  // nothing learned without a spur at two grid pilots, and refused PILOT and LOOP_SHIFT values

  task automatic check_quiet(int pilot, string what);
    int values_i [8];
    int values_q [8];
    read_harmonics(values_i, values_q);
    for (int h = 0; h < 8; h++)
      if (values_i[h] > 100 || values_i[h] < -100 || values_q[h] > 100 || values_q[h] < -100)
        fail($sformatf("%s: harmonic %0d learned I %0d Q %0d with no spur at pilot %0d", what, h + 1, values_i[h],
                       values_q[h], pilot));
  endtask

  // PILOT_LEVEL is proportional to the pilot's amplitude at every pilot value and phase. The specification gives
  // no accuracy for it, so we allow 1%, half of what it allows the measured error.
  localparam real LEVEL_TOLERANCE = 0.01;

  task automatic test_no_spur();
    bit released;
    int second;
    int highest;
    logic [31:0] level_first;
    logic [31:0] level_second;
    logic [31:0] level_third;
    logic [31:0] status;
    real ratio;
    start_up();
    second = tone_index[1];
    highest = highest_pilot(diff_taps);
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;

    // The highest accepted gain makes a false harmonic grow fastest. Over the 24,000 cycles at each pilot it
    // reaches about three quarters of the false error.
    write_register(ADDR_LOOP_SHIFT, 32'd12);
    wait_settled("settling at power-up");
    check_mode = MODE_BOUNDED;
    set_loop(1'b1);
    for (int step = 0; step < 2; step++) begin
      wait_core_cycles(12000);
      check_quiet(4, $sformatf("pilot 4, step %0d", step));
    end
    read_register(ADDR_PILOT_LEVEL, level_first);

    // refused values leave the loop running
    write_register(ADDR_PILOT, 32'(highest + 1));
    expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after a value above the highest");
    expect_status(32'h1 << BIT_PILOT_REJECTED, (32'h1 << BIT_PILOT_REJECTED) | (32'h1 << BIT_LOOP_SETTLING),
                  "PILOT_REJECTED after a value above the highest");
    clear_status(BIT_PILOT_REJECTED);
    expect_status(32'h0, 32'h1 << BIT_PILOT_REJECTED, "PILOT_REJECTED after its clear");
    write_register(ADDR_PILOT, 32'd0);
    write_register(ADDR_PILOT, 32'd31);
    expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after 0 and 31");
    expect_status(32'h1 << BIT_PILOT_REJECTED, (32'h1 << BIT_PILOT_REJECTED) | (32'h1 << BIT_LOOP_SETTLING),
                  "PILOT_REJECTED after 0 and 31");
    clear_status(BIT_PILOT_REJECTED);
    write_register(ADDR_LOOP_SHIFT, 32'd0);
    write_register(ADDR_LOOP_SHIFT, 32'd11);
    write_register(ADDR_LOOP_SHIFT, 32'd25);
    write_register(ADDR_LOOP_SHIFT, 32'd31);
    expect_register(ADDR_LOOP_SHIFT, 32'd12, 32'h1F, "LOOP_SHIFT after values outside 12 to 24");

    // the second grid pilot
    write_register(ADDR_PILOT, 32'(second));
    expect_status(32'h400, 32'h400, "LOOP_SETTLING after a PILOT write");
    wait_settled("settling at the second pilot");
    for (int step = 0; step < 2; step++) begin
      wait_core_cycles(12000);
      check_quiet(second, $sformatf("pilot %0d, step %0d", second, step));
    end
    read_register(ADDR_PILOT_LEVEL, level_second);
    ratio = real'(level_first[15:0]) / (level_second[15:0] == 0 ? 1.0 : real'(level_second[15:0]));
    $display("PILOT_LEVEL %0d at pilot 4 (amplitude %0.0f), %0d at pilot %0d (amplitude %0.0f)", level_first[15:0],
             tone_amplitude[0], level_second[15:0], second, tone_amplitude[1]);
    if (magnitude(ratio - tone_amplitude[0] / tone_amplitude[1])
        > LEVEL_TOLERANCE * tone_amplitude[0] / tone_amplitude[1])
      fail($sformatf("PILOT_LEVEL ratio %0.4f between the pilots, their amplitudes are in ratio %0.4f", ratio,
                     tone_amplitude[0] / tone_amplitude[1]));

    // pilot 4 again, a quarter turn later, with the loop off so that the phase step teaches it nothing
    set_loop(1'b0);
    tone_phase[0] = tone_phase[0] + PI / 2.0;
    wait_ns(1500.0);
    write_register(ADDR_PILOT, 32'd4);
    wait_settled("settling at pilot 4 a quarter turn later");
    read_register(ADDR_PILOT_LEVEL, level_third);
    ratio = real'(level_third[15:0]) / (level_first[15:0] == 0 ? 1.0 : real'(level_first[15:0]));
    $display("PILOT_LEVEL %0d at pilot 4 a quarter turn later, %0.4f of the first", level_third[15:0], ratio);
    if (magnitude(ratio - 1.0) > LEVEL_TOLERANCE)
      fail($sformatf("PILOT_LEVEL changed by a factor %0.4f with the pilot's phase alone", ratio));
    if (drop_count != 0)
      fail("the release dropped");
  endtask

  // Measured error against the true residual, from the movement of one harmonic with the loop on

  // Update of harmonic h over one spur period if every window measured exactly the mean timing error of its
  // samples, that is the spur less the applied waveform times the differentiator's gain at the pilot. Window j
  // weights sample 32 j + 16 + d by 32 - |d|.
  function automatic void true_update(int h, int shift, int pilot, int wave_id, output real update_i,
                                      output real update_q);
    real gain;
    real scale;
    gain = diff_gain(diff_taps, 2.0 * PI * real'(pilot) / 64.0);
    scale = 1.0 / (real'(longint'(1) << (shift - 1)) * 65536.0);
    update_i = 0.0;
    update_q = 0.0;
    for (int j = 0; j < 64; j++) begin
      real mean;
      int q;
      mean = 0.0;
      for (int d = -31; d <= 31; d++) begin
        int k;
        k = (32 * j + 16 + d + PAIR_SAMPLES) % PAIR_SAMPLES;
        mean += real'(32 - (d < 0 ? -d : d))
                * (spur_table[k] * 262144.0 - gain * ((wave_id < 0) ? 0.0 : real'(wave_table[wave_id][k])));
      end
      mean = mean / 1024.0;
      q = (h * j) % 64;
      update_i += mean * real'(sine_table[(32 * q + 512) % PAIR_SAMPLES]) * scale;
      update_q -= mean * real'(sine_table[32 * q]) * scale;
    end
  endfunction

  // Over many windows the noise adds up as in 32-sample sums, which give the pilot 16 a against 4 sigma in each
  // part, so each error sample counts sigma / (4 a) radians (sigma is the noise and quantization in 12-bit steps)
  function automatic real window_noise(int pilot, real amplitude);
    real sigma;
    sigma = analog_noise ? 0.5 : $sqrt(1.0 / 12.0 + real'(dither_span * (dither_span + 1)) / 3.0);
    return sigma / (4.0 * amplitude) / (2.0 * PI * real'(pilot) / 64.0) * 262144.0;
  endfunction

  // harmonic units per unit of error sample and window, at full scale of COS64
  function automatic real update_scale(int shift);
    return 32767.0 / (real'(longint'(1) << (shift - 1)) * 65536.0);
  endfunction

  task automatic read_harmonic(int h, output int value_i, output int value_q, output longint accept_ps);
    logic [31:0] value;
    read_register(ADDR_HARMONIC + 8'(4 * (h - 1)), value);
    accept_ps = read_accept_ps;
    value_i = int'(signed'(value[15:0]));
    value_q = int'(signed'(value[31:16]));
  endtask

  // The two reads are a whole number of spur periods apart, so they see the same place in the period and the
  // windows between them are periods x 64, give or take the returned count of windows.
  task automatic loop_movement(int h, int periods, output real moved_i, output real moved_q, output int spare);
    int first_i;
    int first_q;
    int last_i;
    int last_q;
    longint issue_ps;
    longint first_ps;
    longint last_ps;
    longint target_ps;
    set_loop(1'b1);
    wait_core_cycles(400);
    issue_ps = $time;
    read_harmonic(h, first_i, first_q, first_ps);
    target_ps = first_ps + longint'(periods) * PAIR_WORDS * core_period_ps;
    wait_until(target_ps - (first_ps - issue_ps));
    read_harmonic(h, last_i, last_q, last_ps);
    set_loop(1'b0);
    moved_i = real'(last_i - first_i);
    moved_q = real'(last_q - first_q);
    spare = 1 + int'(magnitude(real'(last_ps - target_ps)) / real'(4 * core_period_ps));
    $display("harmonic %0d moved from I %0d Q %0d to I %0d Q %0d in %0d spur periods (second read %0d ns off)", h,
             first_i, first_q, last_i, last_q, periods, (last_ps - target_ps) / 1000);
  endtask

  task automatic prepare_spur(int h, real value_i, real value_q);
    for (int k = 0; k < 8; k++) begin
      spur_i[k] = 0.0;
      spur_q[k] = 0.0;
    end
    spur_i[h - 1] = value_i;
    spur_q[h - 1] = value_q;
    spur_on = 1'b1;
    update_spur_table();
  endtask

  // Pilot 1 alone at -20 dBFS with the spur on harmonic 2 and the spur over g applied, so the true residual is
  // near zero. The measured residual is the harmonic's movement over 56 spur periods.
  localparam int APPLIED_HARMONIC = 2;
  localparam int APPLIED_PERIODS = 56;

  task automatic test_applied_residual();
    longint busy_ps;
    real gain;
    real true_i;
    real true_q;
    real moved_i;
    real moved_q;
    real per_window;
    real spread;
    real error;
    real bound;
    int wave_id;
    int spare;
    int windows;
    wait_fill_idle($time, 64'd41_000_000, "computation before the pilot 1 case", busy_ps);
    tones(1, 3277.0 / 16.0, 0.8, 10, 0.0, 0.0);
    dither_span = 0;
    analog_noise = 1'b1;
    prepare_spur(APPLIED_HARMONIC, 1800.0, -1700.0);
    write_register(ADDR_PILOT, 32'd1);
    gain = diff_gain(diff_taps, 2.0 * PI / 64.0);
    shadow_clear();
    shadow_i[APPLIED_HARMONIC - 1] = int'(round_real(spur_i[APPLIED_HARMONIC - 1] / gain));
    shadow_q[APPLIED_HARMONIC - 1] = int'(round_real(spur_q[APPLIED_HARMONIC - 1] / gain));
    write_shadow_harmonics();
    fill_and_wait(busy_ps);
    wave_id = new_waveform(shadow_i, shadow_q);
    wait_settled("settling at pilot 1");
    loop_movement(APPLIED_HARMONIC, APPLIED_PERIODS, moved_i, moved_q, spare);

    // The measured error may differ from the true one by 2% of it plus noise. The noise of each error sample,
    // summed over the windows with COS64 and SIN64, stays within 4 sigma of the vector but for 1 run in 3,000,
    // and each window that the reads may have miscounted adds one update.
    windows = 64 * APPLIED_PERIODS;
    true_update(APPLIED_HARMONIC, 12, 1, wave_id, true_i, true_q);
    true_i *= real'(APPLIED_PERIODS);
    true_q *= real'(APPLIED_PERIODS);
    per_window = update_scale(12) * real'(windows) / 2.0;
    spread = window_noise(1, 3277.0 / 16.0);
    error = $sqrt((moved_i - true_i) * (moved_i - true_i) + (moved_q - true_q) * (moved_q - true_q));
    bound = 0.02 * $sqrt(true_i * true_i + true_q * true_q) + 4.0 * spread * update_scale(12) * $sqrt(real'(windows) / 2.0)
            + real'(spare) * (4.0 * spread + 2.0 * spur_largest()) * update_scale(12) + 2.0;
    $display("pilot 1: measured residual of harmonic %0d I %0.1f Q %0.1f, true I %0.1f Q %0.1f, spur I %0.0f Q %0.0f, applied I %0d Q %0d with g %0.5f",
             APPLIED_HARMONIC, moved_i / per_window, moved_q / per_window, true_i / per_window, true_q / per_window,
             spur_i[APPLIED_HARMONIC - 1], spur_q[APPLIED_HARMONIC - 1], shadow_i[APPLIED_HARMONIC - 1],
             shadow_q[APPLIED_HARMONIC - 1], gain);
    $display("pilot 1: measured less true residual %0.1f, allowed %0.1f (units of 2^-18 samples)", error / per_window,
             bound / per_window);
    if (error > bound)
      fail($sformatf("pilot 1 with the waveform applied: measured residual of harmonic %0d is I %0.1f Q %0.1f, the true one I %0.1f Q %0.1f, %0.1f apart against %0.1f allowed",
                     APPLIED_HARMONIC, moved_i / per_window, moved_q / per_window, true_i / per_window,
                     true_q / per_window, error / per_window, bound / per_window));
  endtask

  // Pilot 4 at -20 dBFS and a -6 dBFS tone at 1.25 GHz, on a null of the window, with the spur on harmonic 6
  // under a zero waveform. The loop's update must point along the true residual.
  localparam int NULL_HARMONIC = 6;
  localparam int NULL_PERIODS = 32;

  task automatic test_null_tone_direction();
    longint busy_ps;
    real true_i;
    real true_q;
    real moved_i;
    real moved_q;
    real size;
    real along;
    real across;
    real allowed;
    real spread;
    int spare;
    wait_fill_idle($time, 64'd41_000_000, "computation before the null tone case", busy_ps);
    tones(4, 3277.0 / 16.0, 0.3, 10, 1024.0, 1.7);
    dither_span = 0;
    analog_noise = 1'b1;
    prepare_spur(NULL_HARMONIC, 8000.0, 0.0);
    write_register(ADDR_PILOT, 32'd4);
    shadow_clear();
    write_shadow_harmonics();
    fill_and_wait(busy_ps);
    wait_settled("settling at pilot 4 with the tone on a null");
    loop_movement(NULL_HARMONIC, NULL_PERIODS, moved_i, moved_q, spare);

    // 2% of the update may lie in quadrature, and the noise adds 4 sigma of one part as above
    true_update(NULL_HARMONIC, 12, 4, -1, true_i, true_q);
    true_i *= real'(NULL_PERIODS);
    true_q *= real'(NULL_PERIODS);
    size = $sqrt(true_i * true_i + true_q * true_q);
    along = (moved_i * true_i + moved_q * true_q) / (size * size);
    across = (moved_q * true_i - moved_i * true_q) / (size * size);
    spread = window_noise(4, 3277.0 / 16.0);
    allowed = 0.02 + (4.0 * spread * update_scale(12) * $sqrt(real'(32 * NULL_PERIODS))
                      + real'(spare) * (4.0 * spread + 2.0 * spur_largest()) * update_scale(12) + 2.0) / size;
    $display("tone on a null: harmonic %0d moved I %0.0f Q %0.0f, a true measurement gives I %0.1f Q %0.1f, %0.4f along it and %0.4f across, %0.4f allowed across",
             NULL_HARMONIC, moved_i, moved_q, true_i, true_q, along, across, allowed);
    if (magnitude(across) > allowed)
      fail($sformatf("tone on a null of the window: the update of harmonic %0d has %0.1f%% of the true one in quadrature, %0.1f%% allowed",
                     NULL_HARMONIC, 100.0 * across, 100.0 * allowed));
  endtask

  // register map, strobes, orderings and the outcomes where requests meet

  task automatic read_write_same_cycle(logic [7:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                       logic [31:0] mask, string what);
    logic [31:0] value;
    logic [1:0] response;
    longint read_edge;
    longint write_edge;
    int read_wait;
    int write_wait;
    read_wait = 0;
    write_wait = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_latency_idle();
      @(posedge cfg_clk);
      fork
        begin
          axi_write(address, new_value, 4'hF, response, write_wait, write_wait);
          write_edge = write_accept_edge;
        end
        begin
          repeat (read_wait) @(posedge cfg_clk);
          axi_read(address, value);
          read_edge = read_accept_edge;
        end
      join
      if (read_edge == write_edge) begin
        if ((value & mask) !== (old_value & mask))
          fail($sformatf("%s: a read accepted with a write in the same cycle returned 0x%08h, not the value before the write 0x%08h",
                         what, value, old_value));
        expect_register(address, new_value, mask, {what, ": value after the write"});
        return;
      end
      if (read_edge < write_edge)
        read_wait += int'(write_edge - read_edge);
      else
        write_wait += int'(read_edge - write_edge);
      write_register(address, old_value);
    end
    fail({what, ": a read and a write could not be accepted in the same cycle"});
  endtask

  // W1C of RELEASE_DROPPED in the same cycle as a STATUS read, swept across the cycle in which a lane reset sets it
  int clear_same_cycle_trials = 0;
  int clear_before_set = 0;
  int clear_after_set = 0;

  task automatic status_clear_trial(int lane, int offset, output longint first_seen);
    bit released;
    longint base;
    longint read_edge;
    longint write_edge;
    logic [31:0] value;
    logic [31:0] final_value;
    logic [1:0] response;
    int releases;
    clear_sticky();
    wait_latency_idle();
    releases = release_count;
    fork
      lane_reset_pulse(lane, 8);
    join_none
    while (rx_rst_n[lane] != 1'b0)
      @(posedge core_clk);
    base = cfg_edges;
    first_seen = -1;
    if (offset < 0) begin
      // reference run with STATUS read back to back
      for (int read_index = 0; read_index < 40 && first_seen < 0; read_index++) begin
        read_status(value);
        if (value[BIT_RELEASE_DROPPED])
          first_seen = read_accept_edge - base;
      end
    end else begin
      while (cfg_edges < base + offset - 1)
        @(posedge cfg_clk);
      fork
        begin
          axi_write(ADDR_STATUS, 32'h1 << BIT_RELEASE_DROPPED, 4'hF, response);
          write_edge = write_accept_edge;
        end
        begin
          axi_read(ADDR_STATUS, value);
          read_edge = read_accept_edge;
        end
      join
      wait_ns(300.0);
      read_status(final_value);
      $display("STATUS clear %0d cycles after the reset of lane %0d: read at %0d, write at %0d, RELEASE_DROPPED %b before, %b after",
               offset, lane, read_edge - base, write_edge - base, value[BIT_RELEASE_DROPPED],
               final_value[BIT_RELEASE_DROPPED]);
      if (read_edge == write_edge) begin
        clear_same_cycle_trials++;
        if (!value[BIT_RELEASE_DROPPED] && !final_value[BIT_RELEASE_DROPPED])
          fail($sformatf("a STATUS clear %0d cycles after lane %0d's reset lost the RELEASE_DROPPED that the reset set",
                         offset, lane));
        if (value[BIT_RELEASE_DROPPED] && final_value[BIT_RELEASE_DROPPED])
          fail("a STATUS clear after RELEASE_DROPPED was set did not clear it");
        if (value[BIT_RELEASE_DROPPED])
          clear_after_set++;
        else
          clear_before_set++;
      end
    end
    wait_release_since(releases, 3000.0, released);
  endtask

  task automatic test_axi();
    bit released;
    logic [31:0] value;
    logic [1:0] response;
    longint first_seen;
    longint reference;
    longint accepted;
    int orders [6][3] = '{'{0, 0, 0}, '{0, 1, 0}, '{0, 3, 2}, '{1, 0, 0}, '{3, 0, 4}, '{2, 2, 1}};
    int shift_writes [8] = '{24, 25, 31, 12, 11, 1, 0, 23};
    int shift_now;
    int drops;
    start_up();
    wait_release_since(0, 3000.0, released);
    if (!released)
      return;

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, 32'h5343_0100 | 32'(diff_taps), 32'hFFFF_FFFF, "ID after a write");
    write_register(ADDR_RELEASE_CYCLE, 32'h0);
    write_register(8'h40, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'hFFFF_FFFF);
    expect_register(8'h40, 32'h0, 32'hFFFF_FFFF, "unmapped 0x40");
    expect_register(8'h80, 32'h0, 32'hFFFF_FFFF, "unmapped 0x80");
    expect_register(8'hFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFC");
    expect_register(ADDR_CONTROL, 32'h0, CONTROL_LOOP_EN | CONTROL_FILL, "CONTROL after unmapped writes");
    expect_register(ADDR_PILOT, 32'd4, 32'h1F, "PILOT after unmapped writes");
    expect_register(ADDR_LOOP_SHIFT, LOOP_SHIFT_RESET, 32'h1F, "LOOP_SHIFT after unmapped writes");
    expect_harmonics_shadow("harmonics after unmapped writes");

    // address and data in either order, and a slow response channel
    foreach (orders[index]) begin
      axi_write(ADDR_LOOP_SHIFT, 32'(14 + index), 4'hF, response, orders[index][0], orders[index][1],
                orders[index][2]);
      expect_register(ADDR_LOOP_SHIFT, 32'(14 + index), 32'h1F, $sformatf("LOOP_SHIFT written with order %0d", index));
    end

    // read data held for a slow master, with the value of the handshake cycle
    wait_latency_idle();
    axi_read(ADDR_CORE_CYCLES, value, 12);
    accepted = read_accept_core_count;
    if (longint'(value) > accepted || longint'(value) < accepted - 3)
      fail($sformatf("CORE_CYCLES read held for 12 cycles gives %0d, the handshake was in cycle %0d", value, accepted));

    // byte strobes
    write_register(ADDR_LOOP_SHIFT, 32'd22, 4'b0000);
    write_register(ADDR_LOOP_SHIFT, 32'd22, 4'b1110);
    expect_register(ADDR_LOOP_SHIFT, 32'd19, 32'h1F, "LOOP_SHIFT after writes without byte 0");
    write_register(ADDR_LOOP_SHIFT, 32'd22, 4'b0001);
    expect_register(ADDR_LOOP_SHIFT, 32'd22, 32'h1F, "LOOP_SHIFT after a write of byte 0");
    write_register(ADDR_HARMONIC, 32'h1234_5678);
    write_register(ADDR_HARMONIC, 32'hAAAA_BBBB, 4'b0011);
    write_register(ADDR_HARMONIC, 32'hCCDD_EEFF, 4'b0100);
    write_register(ADDR_HARMONIC, 32'h0000_00EE, 4'b0001);
    expect_harmonics_shadow("HARMONIC1 written byte by byte");
    write_register(ADDR_CONTROL, CONTROL_FILL, 4'b0001);
    wait_core_cycles(100);
    expect_status(32'h0, 32'h0000_0A00, "FILL written without its byte");
    write_register(ADDR_PILOT, 32'd0);
    write_register(ADDR_STATUS, 32'h1 << BIT_PILOT_REJECTED, 4'b1011);
    expect_status(32'h1 << BIT_PILOT_REJECTED, 32'h1 << BIT_PILOT_REJECTED, "PILOT_REJECTED after a clear without its byte");
    write_register(ADDR_STATUS, 32'h1 << BIT_PILOT_REJECTED, 4'b0100);
    expect_status(32'h0, 32'h1 << BIT_PILOT_REJECTED, "PILOT_REJECTED after its clear");

    // LOOP_SHIFT takes 12 to 24, and ignores other values without setting PILOT_REJECTED
    shift_now = 22;
    foreach (shift_writes[index]) begin
      if (shift_writes[index] >= 12 && shift_writes[index] <= 24)
        shift_now = shift_writes[index];
      write_register(ADDR_LOOP_SHIFT, 32'(shift_writes[index]));
      expect_register(ADDR_LOOP_SHIFT, 32'(shift_now), 32'h1F,
                      $sformatf("LOOP_SHIFT after a write of %0d", shift_writes[index]));
    end
    expect_status(32'h0, 32'h1 << BIT_PILOT_REJECTED, "PILOT_REJECTED after refused LOOP_SHIFT values");

    // a read and a write of one register in the same cycle
    read_write_same_cycle(ADDR_LOOP_SHIFT, 32'd23, 32'd13, 32'h1F, "LOOP_SHIFT");
    read_write_same_cycle(ADDR_PILOT, 32'd4, 32'd6, 32'h1F, "PILOT");
    read_write_same_cycle(ADDR_HARMONIC + 8'h04, 32'h0, 32'h0BAD_F00D, 32'hFFFF_FFFF, "HARMONIC2");
    shadow_update(1, 32'h0BAD_F00D, 4'hF);

    // a STATUS clear in the cycle in which the core sets the bit
    for (int lane = 0; lane < 2; lane++) begin
      status_clear_trial(lane, -1, first_seen);
      if (first_seen < 0) begin
        fail($sformatf("RELEASE_DROPPED not seen after the reset of lane %0d", lane));
        continue;
      end
      $display("RELEASE_DROPPED first read %0d register cycles after the reset of lane %0d", first_seen, lane);
      reference = first_seen;
      for (longint offset = reference - 5; offset <= reference + 1; offset++)
        status_clear_trial(lane, int'(offset), first_seen);
    end
    $display("STATUS clear against set: %0d trials in the same cycle as a read, %0d before the set, %0d after it",
             clear_same_cycle_trials, clear_before_set, clear_after_set);
    if (clear_same_cycle_trials == 0)
      fail("no STATUS clear was accepted in the same cycle as a STATUS read");
    if (clear_before_set == 0 || clear_after_set == 0)
      fail("the STATUS clear sweep did not reach both sides of the set");

    // a HARMONIC write while LOOP_EN is 1 is ignored; the harmonics hold while the loop settles
    write_register(ADDR_PILOT, 32'd4);
    expect_status(32'h400, 32'h400, "LOOP_SETTLING after a PILOT write");
    expect_waveform();
    set_loop(1'b1);
    axi_write(ADDR_HARMONIC + 8'h08, 32'h1111_2222, 4'hF, response);
    expect_harmonics_shadow("HARMONIC write while LOOP_EN is 1");
    expect_status(32'h400, 32'h400, "LOOP_SETTLING still 1");
    set_loop(1'b0);
    wait_fill_idle($time, 64'd41_000_000, "computation started by LOOP_EN", accepted);
    wait_core_cycles(300);
    if (wave_queue.size() != 0)
      fail("the waveform computed while LOOP_EN was 1 did not reach the output");

    // Write pointers held just short of a stop and just long enough for one. These lanes lead the latest by
    // four blocks or more, so the two blocks that each hold costs them leave no underflow.
    clear_sticky();
    for (int lane = 0; lane < 4; lane++) begin
      drops = drop_count;
      hold_pointer(lane, 12);
      wait_ns(100.0);
      if (drop_count != drops)
        fail($sformatf("lane %0d: the release dropped on a write pointer that stood still for 11 core cycles", lane));
    end
    expect_status(32'h0000_01FF, 32'h0006_01FF, "STATUS after write pointers that stood still for 11 core cycles");
    drops = drop_count;
    hold_pointer(1, 13);
    wait_ns(100.0);
    if (drop_count == drops)
      fail("lane 1: the release stayed up with a write pointer that stood still for 12 core cycles");
    expect_status(32'h0006_0000, 32'h0006_0000, "sticky bits after a write pointer that stood still for 12 core cycles");
    wait_release(3000.0, released);
    clear_sticky();
  endtask

  // run selection

  function automatic void configure_run();
    case (test_name)
      "workload": begin
        profile_wide();
        tones(4, 1000.0, 0.65, 10, 700.0, 2.1);
        spur_default();
        watchdog_limit_ps = 64'd3_000_000_000;
      end
      "zero_skew": begin
        profile_zero();

        // the other end of the lane clock's duty cycle on the odd lanes
        for (int lane = 1; lane < LANES; lane += 2)
          lane_high_percent[lane] = 60;
      end
      "lane_fault": profile_wide();
      "loop_restart": begin
        profile_blocks();
        tones(4, 1000.0, 0.9, 10, 1000.0, 269.8 * PI / 180.0);
        spur_default();
        watchdog_limit_ps = 64'd4_000_000_000;
      end
      "no_spur": begin
        profile_blocks();
        tones(4, 1200.0, 0.3, 10, 600.0, 1.7);
        watchdog_limit_ps = 64'd3_000_000_000;
      end
      "axi": profile_fixed();
      default: profile_moderate();
    endcase
  endfunction

  initial begin
    automatic int seed_value = 1;
    automatic longint unsigned name_hash = 0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_value))
      seed = u64'(seed_value);
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps = round_real(period_ns * 500.0);
    core_period_ps = 2 * core_half_ps;
    lane_period_nominal_ps = 4 * core_period_ps;
    for (int index = 0; index < test_name.len(); index++)
      name_hash = mix64(name_hash ^ u64'(test_name[index]));
    random_state = mix64(seed ^ name_hash);
    data_seed = next_random();
    for (int q = 0; q < PAIR_SAMPLES; q++) begin
      sine_table[q] = sine_entry(q);
      cos_real[q] = $cos(2.0 * PI * real'(q) / real'(PAIR_SAMPLES));
      sin_real[q] = $sin(2.0 * PI * real'(q) / real'(PAIR_SAMPLES));
      spur_table[q] = 0.0;
    end
    for (int h = 0; h < 8; h++) begin
      spur_i[h] = 0.0;
      spur_q[h] = 0.0;
    end
    for (int tone = 0; tone < 2; tone++) begin
      tone_amplitude[tone] = 0.0;
      tone_index[tone] = 4;
      tone_phase[tone] = 0.0;
    end
    set_diff_taps(7);
    shadow_clear();
    lane_defaults();
    watchdog_limit_ps = 64'd600_000_000;
    configure_run();
    $display("run %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "zero_skew", "lane_reset", "core_reset", "cfg_reset", "all_resets", "lock",
                            "lane_fault", "loop_restart", "no_spur", "axi"})) begin
      $display("ERROR: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    bench_started = 1'b1;
  end

  // one process per run
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "zero_skew") begin
      test_zero_skew();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lane_reset") begin
      test_lane_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "all_resets") begin
      test_all_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lock") begin
      test_lock();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lane_fault") begin
      test_lane_fault();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "loop_restart") begin
      test_loop_restart();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "no_spur") begin
      test_no_spur();
      test_applied_residual();
      test_null_tone_direction();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    forever begin
      #(64'd1_000_000);
      if ($time > watchdog_limit_ps) begin
        error_count++;
        $display("ERROR at %0.3f ns: watchdog, the run did not finish in time", now_ns());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
