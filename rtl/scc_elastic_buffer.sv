// Elastic buffer of one lane: register file and the pointer and flag synchronizers
module scc_elastic_buffer
  import scc_pkg::*;
(
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [POINTER_BITS-1:0] write_address,
  input  logic [BLOCK_BITS-1:0]   write_data,
  input  logic [POINTER_BITS-1:0] write_pointer_gray,
  input  logic                    locked,
  output logic [POINTER_BITS-1:0] read_pointer_sync,
  output logic                    release_sync,
  output logic                    relock_sync,
  input  logic                    read_clk,
  input  logic                    read_enable,
  input  logic [POINTER_BITS-1:0] read_address,
  output logic [BLOCK_BITS-1:0]   read_data,
  output logic [POINTER_BITS-1:0] write_pointer_sync,
  output logic                    locked_sync,
  input  logic [POINTER_BITS-1:0] read_pointer_gray,
  input  logic                    release_flag,
  input  logic                    relock_flag
);

  // storage
  scc_regfile_64x64 u_storage (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // lane to core
  logic [POINTER_BITS-1:0] write_pointer_sync_gray;

  scc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_sync_gray)
  );

  scc_sync #(
    .WIDTH (1)
  ) u_locked_sync (
    .clk (read_clk),
    .d   (locked),
    .q   (locked_sync)
  );

  // core to lane
  logic [POINTER_BITS-1:0] read_pointer_sync_gray;

  scc_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_sync_gray)
  );

  scc_sync #(
    .WIDTH (1)
  ) u_release_sync (
    .clk (write_clk),
    .d   (release_flag),
    .q   (release_sync)
  );

  scc_sync #(
    .WIDTH (1)
  ) u_relock_sync (
    .clk (write_clk),
    .d   (relock_flag),
    .q   (relock_sync)
  );

  // Gray to binary
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_binary
    assign write_pointer_sync[bit_index] = ^write_pointer_sync_gray[POINTER_BITS-1:bit_index];
    assign read_pointer_sync[bit_index] = ^read_pointer_sync_gray[POINTER_BITS-1:bit_index];
  end

endmodule
