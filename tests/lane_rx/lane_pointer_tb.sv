// Lane receiver alone: a Gray write pointer move of several bits only while the lane is already unlocked
module lane_pointer_tb;
  timeunit 1ns;
  timeprecision 100ps;
  import scc_pkg::*;

  localparam int MIN_LOCKS = 100;
  localparam int MIN_LOCKED_RESETS = 40;
  localparam int MIN_WIDE_RESETS = 20;
  localparam int MIN_OVERFLOWS = 5;
  localparam int REPORT_LIMIT = 5;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [65:0]             rx_data = '0;
  logic                    rx_valid = 1'b0;
  logic [POINTER_BITS-1:0] read_pointer_sync = '0;
  logic                    release_sync = 1'b0;
  logic                    relock_sync = 1'b0;
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_address;
  logic [BLOCK_BITS-1:0]   write_data;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic                    locked;

  scc_lane_rx dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .locked             (locked),
    .read_pointer_sync  (read_pointer_sync),
    .release_sync       (release_sync),
    .relock_sync        (relock_sync)
  );

  // rx_clk at 250 MHz
  always #2 clk = ~clk;

  integer seed = 1;
  integer cycles = 50000;

  function automatic int random_range(int low, int high);
    int value;
    value = $random(seed);
    if (value < 0)
      value = -value;
    return low + value % (high - low + 1);
  endfunction

  function automatic int ones(logic [POINTER_BITS-1:0] value);
    int count;
    count = 0;
    for (int i = 0; i < POINTER_BITS; i++)
      count += value[i];
    return count;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    for (int i = 0; i < POINTER_BITS; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // check at every rx_clk edge
  logic [POINTER_BITS-1:0] gray_before;
  logic                    locked_before;
  int                      edges = 0;
  int                      violations = 0;
  int                      wide_moves = 0;
  int                      locks = 0;
  string                   first_violation = "";

  always @(posedge clk) begin
    gray_before <= write_pointer_gray;
    locked_before <= locked;
  end

  always @(negedge clk) begin
    edges++;
    if (locked && !locked_before)
      locks++;
    if (edges > 1 && ones(write_pointer_gray ^ gray_before) > 1) begin
      wide_moves++;
      if (locked_before) begin
        string text;
        text = $sformatf("write_pointer_gray moved from %06b to %06b (%0d bits) at the edge at %0.1f ns while locked was 1 in the cycle before",
                         gray_before, write_pointer_gray, ones(write_pointer_gray ^ gray_before), $realtime - 2.0);
        if (violations == 0)
          first_violation = text;
        if (violations < REPORT_LIMIT)
          $display("violation: %s", text);
        violations++;
      end
    end
  end

  // 64b/66b stream as the ADC die sends it
  longint      next_block = 0;
  logic [63:0] scrambler = '0;
  int          gap_left = 0;
  int          header_error_rate = 400;

  // 1 + x^39 + x^58 with bit 63 first in time, so bits 63:25 take both taps from the previous block
  function automatic logic [63:0] scramble(logic [63:0] plain, logic [63:0] previous);
    logic [63:0] scrambled;
    scrambled[63:25] = plain[63:25] ^ previous[38:0] ^ previous[57:19];
    scrambled[24:0] = plain[24:0] ^ scrambled[63:39] ^ {previous[18:0], scrambled[63:58]};
    return scrambled;
  endfunction

  function automatic bit stream_bit_of(longint block);
    if (block % 32 == 31)
      return 1'b1;
    if (block % 32 == 30)
      return 1'((block / 32) % 2);
    return 1'b0;
  endfunction

  task automatic present_block();
    logic [63:0] plain;
    logic [1:0]  header;
    bit          stream_bit;
    if (gap_left > 0) begin
      gap_left--;
      rx_valid = 1'b0;
      rx_data = {$random(seed), $random(seed), $random(seed)};
      return;
    end
    plain = {$random(seed), $random(seed)};
    scrambler = scramble(plain, scrambler);
    stream_bit = stream_bit_of(next_block);
    header = stream_bit ? 2'b10 : 2'b01;
    if (random_range(1, header_error_rate) == 1)
      header = random_range(0, 1) ? 2'b00 : 2'b11;
    rx_data = {header, scrambler};
    rx_valid = 1'b1;
    next_block++;

    // a slip of the stream or a gap now and then
    if (random_range(1, 3000) == 1)
      next_block += random_range(1, 40);
    if (random_range(1, 500) == 1)
      gap_left = random_range(1, 6);
  endtask

  // the core's side: release, a read pointer some blocks behind the writer, and relock requests
  int release_left = 200;
  int lag = 16;
  int freeze_left = 0;
  int relock_left = 0;
  int overflows = 0;

  task automatic drive_core();
    if (release_left == 0) begin
      release_sync = ~release_sync;
      release_left = release_sync ? random_range(200, 3000) : random_range(20, 400);
      lag = random_range(6, 40);
      freeze_left = 0;
    end
    release_left--;
    if (release_sync && freeze_left == 0 && random_range(1, 2000) == 1)
      freeze_left = random_range(40, 90);
    if (freeze_left > 0)
      freeze_left--;
    else
      read_pointer_sync = gray_to_binary(write_pointer_gray) - POINTER_BITS'(lag);
    if (relock_left > 0) begin
      relock_left--;
      relock_sync = (relock_left > 0);
    end else if (random_range(1, 4000) == 1) begin
      relock_left = random_range(3, 9);
      relock_sync = 1'b1;
    end
  endtask

  // lane resets of 8 to 24 cycles, mostly while the lane is locked
  int reset_left = 0;
  int locked_for = 0;
  int locked_target = 20;
  int locked_resets = 0;
  int wide_resets = 0;

  task automatic drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      rst_n = (reset_left == 0);
      return;
    end
    locked_for = locked ? locked_for + 1 : 0;
    if ((locked && locked_for == locked_target) || random_range(1, 5000) == 1) begin
      if (locked) begin
        locked_resets++;
        if (ones(write_pointer_gray) > 1)
          wide_resets++;
      end
      reset_left = random_range(8, 24);
      locked_target = random_range(1, 300);
      rst_n = 1'b0;
    end
  endtask

  // overflow: the lane drops lock while the read pointer is held
  always @(negedge locked)
    if (release_sync && freeze_left > 0 && rst_n && !relock_sync)
      overflows++;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      drive_reset();
      drive_core();
      present_block();
    end

    if (violations > 0) begin
      $display("LANE POINTER FAIL: %0d multi-bit moves of the Gray write pointer with the lane locked in the cycle before; first: %s",
               violations, first_violation);
      $fatal(0);
    end
    if (locks < MIN_LOCKS || locked_resets < MIN_LOCKED_RESETS || wide_resets < MIN_WIDE_RESETS
        || overflows < MIN_OVERFLOWS) begin
      $display("LANE POINTER FAIL: too little reached: %0d locks (at least %0d), %0d resets while locked (%0d), %0d of them with two or more Gray bits set (%0d), %0d overflows (%0d)",
               locks, MIN_LOCKS, locked_resets, MIN_LOCKED_RESETS, wide_resets, MIN_WIDE_RESETS, overflows,
               MIN_OVERFLOWS);
      $fatal(0);
    end
    $display("LANE POINTER PASS: %0d edges, %0d locks, %0d resets while locked (%0d with two or more Gray bits set), %0d overflows, %0d multi-bit moves, each with the lane already unlocked",
             edges, locks, locked_resets, wide_resets, overflows, wide_moves);
    $finish;
  end

endmodule
