// Release of the eight elastic buffers and the aligned sample stream
//
// After a core reset or a dropped release the readers are parked, first holding their read pointers
// and then clearing them to address 0. Once armed, the buffers are released in the first cycle after
// every lane is locked and has written 4 to 31 blocks of the same multiblock pair, and the release
// drops when a lane leaves lock, stops or runs short. The sample stream leaves three cycles after
// the release cycle as registers.
module scc_aligner
  import scc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [POINTER_BITS-1:0]      write_pointer_sync [LANES],
  input  logic [LANES-1:0]             locked_sync,
  output logic [POINTER_BITS-1:0]      read_pointer_gray [LANES],
  output logic [LANES-1:0]             release_flag,
  output logic [LANES-1:0]             relock_flag,
  output logic [LANES-1:0]             read_enable,
  output logic [POINTER_BITS-1:0]      read_address [LANES],
  input  logic [BLOCK_BITS-1:0]        read_data [LANES],

  output logic                         stream_active,
  output logic                         sample_valid,
  output logic                         sample_first,
  output logic [WORD_BITS-1:0]         sample_word,
  output logic [WAVE_ADDRESS_BITS-1:0] sample_index,

  output logic [LANES-1:0]             lane_ok,
  output logic                         released,
  output logic                         skew_error_set,
  output logic                         release_dropped_set,
  output logic                         lane_stopped_set,
  output logic [31:0]                  release_cycle,
  output logic [31:0]                  core_cycles
);

  localparam int PARK_CYCLES = 32;
  localparam int SKEW_CYCLES = 1024;

  typedef enum logic [1:0] {
    PARK_HOLD,
    PARK_CLEAR,
    ARMED,
    RELEASED
  } release_state_t;

  // lane strips
  logic                 release_next;
  logic                 park_clear;
  logic [LANES-1:0]     in_window;
  logic [LANES-1:0]     underflow;
  logic [LANES-1:0]     stop_detected;
  logic [11:0]          lane_sample [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    scc_lane_reader u_reader (
      .clk                (clk),
      .rst_n              (rst_n),
      .release_next       (release_next),
      .park_clear         (park_clear),
      .write_pointer_sync (write_pointer_sync[lane]),
      .locked_sync        (locked_sync[lane]),
      .read_pointer_gray  (read_pointer_gray[lane]),
      .release_flag       (release_flag[lane]),
      .relock_flag        (relock_flag[lane]),
      .read_enable        (read_enable[lane]),
      .read_address       (read_address[lane]),
      .read_data          (read_data[lane]),
      .sample             (lane_sample[lane]),
      .lane_ok            (lane_ok[lane]),
      .in_window          (in_window[lane]),
      .underflow          (underflow[lane]),
      .stop_detected      (stop_detected[lane])
    );

    assign sample_word[16*lane +: 16] = {lane_sample[lane], 4'b0000};
  end

  // release state machine
  release_state_t                   state_q;
  logic [$clog2(PARK_CYCLES)-1:0]   park_count_q;
  logic                             all_in_window;
  logic                             drop;
  logic                             park_done;

  assign all_in_window = &in_window;
  assign drop = ~(&lane_ok) | (|underflow);
  assign park_done = (park_count_q == $clog2(PARK_CYCLES)'(PARK_CYCLES - 1));
  assign park_clear = (state_q == PARK_CLEAR);
  assign release_next = ((state_q == ARMED) & all_in_window) | ((state_q == RELEASED) & ~drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= PARK_HOLD;
      park_count_q <= '0;
    end else begin
      park_count_q <= ((state_q == PARK_HOLD) | (state_q == PARK_CLEAR)) ? park_count_q + 1'b1 : '0;
      case (state_q)
        PARK_HOLD: begin
          if (park_done) begin
            state_q <= PARK_CLEAR;
          end
        end
        PARK_CLEAR: begin
          if (park_done) begin
            state_q <= ARMED;
          end
        end
        ARMED: begin
          if (all_in_window) begin
            state_q <= RELEASED;
          end
        end
        default: begin
          if (drop) begin
            state_q <= PARK_HOLD;
          end
        end
      endcase
    end
  end

  // release copies for the status and the corrector
  logic released_q;
  logic stream_active_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      stream_active_q <= 1'b0;
    end else begin
      released_q <= release_next;
      stream_active_q <= release_next;
    end
  end

  assign released = released_q;
  assign stream_active = stream_active_q;

  // sample stream valid, first word and word index
  logic                         read_valid_q;
  logic                         word_valid_q;
  logic                         sample_valid_q;
  logic                         sample_first_q;
  logic [WAVE_ADDRESS_BITS-1:0] sample_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      sample_valid_q <= 1'b0;
      sample_first_q <= 1'b0;
      sample_index_q <= '0;
    end else begin
      read_valid_q <= released_q;
      word_valid_q <= read_valid_q & released_q;
      sample_valid_q <= word_valid_q & released_q;
      sample_first_q <= word_valid_q & released_q & ~sample_valid_q;
      if (word_valid_q & released_q) begin
        sample_index_q <= sample_valid_q ? sample_index_q + 1'b1 : '0;
      end
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_first = sample_first_q;
  assign sample_index = sample_index_q;

  // The cycle counter counts in two halves, the upper one stepping on a registered flag that the lower
  // half is about to wrap, so that no carry runs through all 32 bits in one cycle.
  logic [15:0] cycles_low_q;
  logic [15:0] cycles_high_q;
  logic        low_full_q;
  logic [31:0] release_cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_low_q <= '0;
      cycles_high_q <= '0;
      low_full_q <= 1'b0;
      release_cycle_q <= '0;
    end else begin
      cycles_low_q <= cycles_low_q + 1'b1;
      low_full_q <= (cycles_low_q == 16'hFFFE);
      if (low_full_q) begin
        cycles_high_q <= cycles_high_q + 1'b1;
      end
      if (released_q & ~read_valid_q) begin
        release_cycle_q <= {cycles_high_q, cycles_low_q};
      end
    end
  end

  assign core_cycles = {cycles_high_q, cycles_low_q};
  assign release_cycle = release_cycle_q;

  // skew timer
  logic [$clog2(SKEW_CYCLES)-1:0] skew_count_q;
  logic                           waiting;

  assign waiting = (state_q == ARMED) & (&lane_ok) & ~all_in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_count_q <= '0;
    end else begin
      skew_count_q <= waiting ? skew_count_q + 1'b1 : '0;
    end
  end

  // status pulses
  logic skew_error_q;
  logic release_dropped_q;
  logic lane_stopped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_error_q <= 1'b0;
      release_dropped_q <= 1'b0;
      lane_stopped_q <= 1'b0;
    end else begin
      skew_error_q <= waiting & (&skew_count_q);
      release_dropped_q <= (state_q == RELEASED) & drop;
      lane_stopped_q <= |stop_detected;
    end
  end

  assign skew_error_set = skew_error_q;
  assign release_dropped_set = release_dropped_q;
  assign lane_stopped_set = lane_stopped_q;

endmodule
