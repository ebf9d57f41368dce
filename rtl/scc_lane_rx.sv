// Lane receiver: input registers, header check, descrambler, multiblock lock and buffer writer.
// In hunt the lane looks for the stream bits 0, p, 1, 0 on four valid blocks, which end on block 0 of
// a multiblock of parity 1 - p. It then writes block b of a multiblock of parity p to address 32 p + b,
// so the write pointer is also the place of the next block in the multiblock pair, and the marker
// checks of confirm and locked read it directly. A gap in rx_valid holds everything but the relock.
module scc_lane_rx
  import scc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [65:0]             rx_data,
  input  logic                    rx_valid,
  output logic                    write_enable,
  output logic [POINTER_BITS-1:0] write_address,
  output logic [BLOCK_BITS-1:0]   write_data,
  output logic [POINTER_BITS-1:0] write_pointer_gray,
  output logic                    locked,
  input  logic [POINTER_BITS-1:0] read_pointer_sync,
  input  logic                    release_sync,
  input  logic                    relock_sync
);

  localparam int PLACE_BITS = POINTER_BITS - 1;

  // input registers
  logic [65:0] block;
  logic        block_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= '0;
      block_valid <= 1'b0;
    end else begin
      block <= rx_data;
      block_valid <= rx_valid;
    end
  end

  // sync header
  logic header_ok;
  logic stream_bit;

  assign header_ok = block[65] ^ block[64];
  assign stream_bit = block[65];

  // descrambler
  logic [BLOCK_BITS-1:0] plain;

  scc_descrambler u_descrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (block_valid),
    .scrambled (block[BLOCK_BITS-1:0]),
    .plain     (plain)
  );

  // The marker history runs in every state, so blocks seen before a drop count
  // towards the next acquisition. Newest block in bit 0.
  logic [2:0] history_ok;
  logic [2:0] history_bit;
  logic       pattern_found;
  logic       acquired_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ok <= '0;
      history_bit <= '0;
    end else if (block_valid) begin
      history_ok <= {history_ok[1:0], header_ok};
      history_bit <= {history_bit[1:0], stream_bit};
    end
  end

  assign pattern_found = history_ok[2] & ~history_bit[2] & history_ok[1] & history_ok[0] & history_bit[0] & header_ok & ~stream_bit;
  assign acquired_parity = ~history_bit[1];

  // release qualification
  logic [2:0] release_history;
  logic       release_qualified;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[1:0], release_sync};
    end
  end

  assign release_qualified = release_sync & (&release_history);

  // block checks at the write pointer
  logic                    confirming;
  logic                    hunting;
  logic [POINTER_BITS-1:0] pointer;
  logic [1:0]              error_count;
  logic [1:0]              error_base;
  logic                    block_0;
  logic                    block_30;
  logic                    block_31;
  logic                    marker_error;
  logic                    error_limit;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    overflow;
  logic                    acquire;
  logic                    accept;
  logic                    drop;

  assign hunting = ~confirming & ~locked;
  assign block_0 = (pointer[PLACE_BITS-1:0] == PLACE_BITS'(0));
  assign block_30 = (pointer[PLACE_BITS-1:0] == PLACE_BITS'(30));
  assign block_31 = (pointer[PLACE_BITS-1:0] == PLACE_BITS'(31));
  assign marker_error = block_30 & (~header_ok | (stream_bit ^ pointer[PLACE_BITS])) | block_31 & (~header_ok | ~stream_bit);
  assign error_base = block_0 ? 2'd0 : error_count;
  assign error_limit = locked & ~header_ok & (error_base == 2'd3);
  assign occupancy = pointer - read_pointer_sync;
  assign overflow = release_qualified & (&occupancy[POINTER_BITS-1:2]);

  assign acquire = block_valid & ~relock_sync & hunting & pattern_found;
  assign accept = block_valid & ~relock_sync & ~hunting & ~marker_error & ~error_limit & ~overflow;
  assign drop = block_valid & ~hunting & (marker_error | error_limit | overflow);

  // lock state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirming <= 1'b0;
      locked <= 1'b0;
    end else if (relock_sync) begin
      confirming <= 1'b0;
      locked <= 1'b0;
    end else if (acquire) begin
      confirming <= 1'b1;
    end else if (drop) begin
      confirming <= 1'b0;
      locked <= 1'b0;
    end else if (accept && confirming && block_31) begin
      confirming <= 1'b0;
      locked <= 1'b1;
    end
  end

  // header errors from block 0 of each multiblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (acquire) begin
      error_count <= '0;
    end else if (accept) begin
      error_count <= error_base + {1'b0, ~header_ok};
    end
  end

  // write pointer
  logic [POINTER_BITS-1:0] pointer_next;

  always_comb begin
    pointer_next = pointer;
    if (acquire) begin
      pointer_next = {acquired_parity, PLACE_BITS'(1)};
    end else if (accept) begin
      pointer_next = pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // The Gray register's top bit equals the pointer's, and synthesis would
  // merge the two, so the synchronizer would sample a register that also feeds
  // logic. keep holds it apart as the crossing's own launch register.
  // In a reset it clears one cycle after the lock flag, so the core sees the
  // lane unlocked before any jump of several bits reaches it.
  (* keep *)
  logic [POINTER_BITS-1:0] pointer_gray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!locked) begin
        pointer_gray <= '0;
      end
    end else begin
      pointer_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  assign write_pointer_gray = pointer_gray;

  // buffer write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= acquire | accept;
      write_address <= acquire ? {acquired_parity, PLACE_BITS'(0)} : pointer;
      write_data <= plain;
    end
  end

endmodule
