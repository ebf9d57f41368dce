// Ping-pong waveform banks: the corrector reads the active bank while the synthesizer fills the other
//
// A completed fill makes the swap pending, and the banks swap on the next read of address 0 (the start
// of a spur period) or in any cycle without a read, that read already using the new bank. Each bank
// has a valid bit, cleared by reset and by the start of a fill into it. The RAM pins are driven from
// registers and the read data is registered, so a read returns its word and valid bit three cycles
// after it is requested.
module scc_waveform_banks
  import scc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         read_enable,
  input  logic [WAVE_ADDRESS_BITS-1:0] read_address,
  output logic [WORD_BITS-1:0]         read_word,
  output logic                         read_valid,

  input  logic                         fill_start,
  input  logic                         fill_write,
  input  logic [WAVE_ADDRESS_BITS-1:0] fill_address,
  input  logic [WORD_BITS-1:0]         fill_word,
  input  logic                         fill_done,
  output logic                         swap_pending,
  output logic                         active_valid
);

  // bank state
  logic       active_q;
  logic [1:0] bank_valid_q;
  logic       swap_pending_q;
  logic       swap;
  logic       read_bank;

  assign swap = swap_pending_q & (~read_enable | (read_address == '0));
  assign read_bank = active_q ^ swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      bank_valid_q <= '0;
      swap_pending_q <= 1'b0;
    end else begin
      active_q <= read_bank;
      swap_pending_q <= fill_done | (swap_pending_q & ~swap);
      if (fill_start) begin
        bank_valid_q[~active_q] <= 1'b0;
      end else if (fill_done) begin
        bank_valid_q[~active_q] <= 1'b1;
      end
    end
  end

  assign swap_pending = swap_pending_q;
  assign active_valid = bank_valid_q[active_q];

  // pin registers
  logic                         enable_q [2];
  logic                         write_enable_q [2];
  logic [WAVE_ADDRESS_BITS-1:0] address_q [2];
  logic [WORD_BITS-1:0]         write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b] <= 1'b0;
        write_enable_q[b] <= 1'b0;
        address_q[b] <= '0;
      end
      write_data_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        enable_q[b] <= (read_bank == 1'(b)) ? read_enable : fill_write;
        write_enable_q[b] <= (read_bank != 1'(b)) & fill_write;
        address_q[b] <= (read_bank == 1'(b)) ? read_address : fill_address;
      end
      write_data_q <= fill_word;
    end
  end

  // macros
  logic [WORD_BITS-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    scc_ram_256x128 u_ram (
      .clk          (clk),
      .enable       (enable_q[b]),
      .write_enable (write_enable_q[b]),
      .address      (address_q[b]),
      .write_data   (write_data_q),
      .read_data    (bank_data[b])
    );
  end

  // read pipeline: pins, macro output, output register
  logic                 pin_bank_q;
  logic                 pin_valid_q;
  logic                 data_bank_q;
  logic                 data_valid_q;
  logic [WORD_BITS-1:0] read_word_q;
  logic                 read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_bank_q <= 1'b0;
      pin_valid_q <= 1'b0;
      data_bank_q <= 1'b0;
      data_valid_q <= 1'b0;
      read_word_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      pin_bank_q <= read_bank;
      pin_valid_q <= read_enable & bank_valid_q[read_bank];
      data_bank_q <= pin_bank_q;
      data_valid_q <= pin_valid_q;
      read_word_q <= bank_data[data_bank_q];
      read_valid_q <= data_valid_q;
    end
  end

  assign read_word = read_word_q;
  assign read_valid = read_valid_q;

endmodule
