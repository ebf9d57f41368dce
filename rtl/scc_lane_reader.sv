// Per-lane strip of the aligner: buffer reader, lane flags and read pointer
//
// Each lane strip keeps its own copy of the release register and reads one buffer word every four cycles
// from address 0 on, shifting out one sample per cycle. It also registers the lane's flags for the
// release decision (locked, in the release window, underflow) and detects a write pointer that has
// stopped, which raises a relock request held until the lane reports unlocked, across a core reset too.
module scc_lane_reader
  import scc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    release_next,
  input  logic                    park_clear,

  input  logic [POINTER_BITS-1:0] write_pointer_sync,
  input  logic                    locked_sync,
  output logic [POINTER_BITS-1:0] read_pointer_gray,
  output logic                    release_flag,
  output logic                    relock_flag,

  output logic                    read_enable,
  output logic [POINTER_BITS-1:0] read_address,
  input  logic [BLOCK_BITS-1:0]   read_data,

  output logic [11:0]             sample,
  output logic                    lane_ok,
  output logic                    in_window,
  output logic                    underflow,
  output logic                    stop_detected
);

  localparam int STOP_CYCLES = 12;
  localparam int WINDOW_LOW = 4;
  localparam int WINDOW_HIGH = 31;
  localparam int UNDERFLOW_BLOCKS = 2;

  // release copy and word phase
  logic       release_q;
  logic [1:0] phase_q;
  logic       read_enable_q;
  logic       load_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      read_enable_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      phase_q <= release_q ? phase_q + 2'd1 : 2'd0;
      read_enable_q <= release_next & (~release_q | (phase_q == 2'd3));
      load_q <= read_enable_q;
    end
  end

  assign release_flag = release_q;
  assign read_enable = read_enable_q;

  // read address
  logic [POINTER_BITS-1:0] address_q;
  logic [POINTER_BITS-1:0] address_next;

  assign address_next = address_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
    end else if (!release_q) begin
      address_q <= '0;
    end else if (read_enable_q) begin
      address_q <= address_next;
    end
  end

  assign read_address = address_q;

  // The Gray pointer has no reset and holds while rst_n is low, so that a core reset never moves it
  // in the cycle in which the release flag falls and the lane may still compare against it.
  (* keep *)
  logic [POINTER_BITS-1:0] gray_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (release_q && read_enable_q) begin
        gray_q <= address_next ^ (address_next >> 1);
      end else if (park_clear) begin
        gray_q <= '0;
      end
    end
  end

  assign read_pointer_gray = gray_q;

  // word and sample registers
  logic [11:0] word_q [4];
  logic [11:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        word_q[i] <= '0;
      end
      sample_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        word_q[i] <= load_q ? read_data[63 - 16*i -: 12] : word_q[i+1];
      end
      word_q[3] <= read_data[15:4];
      sample_q <= word_q[0];
    end
  end

  assign sample = sample_q;

  // stopped write pointer
  logic [POINTER_BITS-1:0] previous_pointer_q;
  logic [3:0]              still_count_q;
  logic                    relock_q;
  logic                    watching;
  logic                    still;
  logic                    stop_now;

  assign watching = locked_sync & ~relock_q;
  assign still = (write_pointer_sync == previous_pointer_q);
  assign stop_now = watching & still & (still_count_q == 4'(STOP_CYCLES - 1));

  // The stop watch and the relock request have no reset and run through a core reset. A lane whose
  // clock stops before or during the reset is still sent to hunt, and its request still stands until
  // it reports unlocked. Both clear once the lane reports unlocked, as after its own reset.
  always_ff @(posedge clk) begin
    previous_pointer_q <= write_pointer_sync;
    still_count_q <= (watching & still & ~stop_now) ? still_count_q + 4'd1 : 4'd0;
    relock_q <= stop_now | (relock_q & locked_sync);
  end

  assign relock_flag = relock_q;
  assign stop_detected = stop_now;

  // lane flags for the release decision
  logic [POINTER_BITS-1:0] occupancy;
  logic                    lane_ok_q;
  logic                    in_window_q;
  logic                    underflow_q;

  assign occupancy = write_pointer_sync - address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ok_q <= 1'b0;
      in_window_q <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      lane_ok_q <= watching & ~stop_now;
      in_window_q <= watching & ~stop_now & (write_pointer_sync >= POINTER_BITS'(WINDOW_LOW))
                     & (write_pointer_sync <= POINTER_BITS'(WINDOW_HIGH));
      underflow_q <= release_q & (occupancy < POINTER_BITS'(UNDERFLOW_BLOCKS));
    end
  end

  assign lane_ok = lane_ok_q;
  assign in_window = in_window_q;
  assign underflow = underflow_q;

endmodule
