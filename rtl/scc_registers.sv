// AXI4-Lite slave and register map on cfg_clk. A write is performed in the cycle after both its
// address and its data are held, and its response follows. A read takes the value of the register
// in the cycle of its address handshake. Commands reach the core as toggles, which the core's own
// reset clears, so that a register reset alone never looks like a command.
module scc_registers
  import scc_pkg::*;
#(
  parameter int DIFF_TAPS = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        core_reset_n,
  input  logic [31:0] status_core,
  input  logic [31:0] release_cycle,
  input  logic [31:0] core_cycles,
  input  logic [15:0] pilot_level,
  input  logic [15:0] harmonic_i [HARMONICS],
  input  logic [15:0] harmonic_q [HARMONICS],

  output logic        loop_enable,
  output logic [4:0]  pilot_index,
  output logic [4:0]  loop_shift,
  output logic        fill_toggle,
  output logic        clear_toggle,
  output logic [31:0] clear_mask,
  output logic        harmonic_toggle,
  output logic [2:0]  harmonic_index,
  output logic [31:0] harmonic_data
);

  // word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_PILOT = 6'h02;
  localparam logic [5:0] WORD_LOOP_SHIFT = 6'h03;
  localparam logic [5:0] WORD_STATUS = 6'h04;
  localparam logic [5:0] WORD_RELEASE_CYCLE = 6'h05;
  localparam logic [5:0] WORD_CORE_CYCLES = 6'h06;
  localparam logic [5:0] WORD_PILOT_LEVEL = 6'h07;

  // fields
  localparam logic [31:0] ID_VALUE = {16'h5343, 8'h01, 8'(DIFF_TAPS)};
  localparam logic [4:0] PILOT_RESET = 5'd4;
  localparam logic [4:0] PILOT_HIGHEST = (DIFF_TAPS == 5) ? 5'd7 : (DIFF_TAPS == 7) ? 5'd11 : (DIFF_TAPS == 9) ? 5'd13 : 5'd15;
  localparam logic [4:0] LOOP_SHIFT_RESET = 5'd13;
  localparam logic [4:0] LOOP_SHIFT_LOWEST = 5'd12;
  localparam logic [4:0] LOOP_SHIFT_HIGHEST = 5'd24;
  localparam int CONTROL_FILL = 8;
  localparam int STATUS_PILOT_REJECTED = 19;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // Handshake outputs are registers gated by the synchronized reset, so that they fall in the
  // first cycle of a reset. The readies reset to their idle value 1, so that an access is
  // accepted in the first cycle out of reset.
  logic address_ready;
  logic data_ready;
  logic response_valid;
  logic read_ready;
  logic read_valid;

  assign s_axi_awready = address_ready & rst_n;
  assign s_axi_wready = data_ready & rst_n;
  assign s_axi_bvalid = response_valid & rst_n;
  assign s_axi_arready = read_ready & rst_n;
  assign s_axi_rvalid = read_valid & rst_n;

  // write channel
  logic        address_held;
  logic        data_held;
  logic [5:0]  write_word;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        write_perform;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_valid_next;
  logic        write_error;

  assign write_perform = address_held & data_held;
  assign address_held_next = (s_axi_awvalid & s_axi_awready) | (address_held & ~write_perform);
  assign data_held_next = (s_axi_wvalid & s_axi_wready) | (data_held & ~write_perform);
  assign response_valid_next = write_perform | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_word <= '0;
      write_value <= '0;
      write_strobe <= '0;
      address_ready <= 1'b1;
      data_ready <= 1'b1;
      response_valid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_word <= s_axi_awaddr[7:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_value <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      address_ready <= ~address_held_next & ~response_valid_next;
      data_ready <= ~data_held_next & ~response_valid_next;
      response_valid <= response_valid_next;
      if (write_perform) begin
        s_axi_bresp <= {write_error, 1'b0};
      end
    end
  end

  // decode of the held write
  logic [31:0] write_mask;
  logic        write_control;
  logic        write_pilot;
  logic        write_loop_shift;
  logic        write_status;
  logic        write_harmonic;
  logic        fill_command;
  logic        pilot_in_range;
  logic        loop_shift_in_range;
  logic        write_accepted;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_control = write_perform & (write_word == WORD_CONTROL);
  assign write_pilot = write_perform & (write_word == WORD_PILOT);
  assign write_loop_shift = write_perform & (write_word == WORD_LOOP_SHIFT);
  assign write_status = write_perform & (write_word == WORD_STATUS);
  assign write_harmonic = write_perform & (write_word[5:3] == 3'b001);
  assign fill_command = write_control & write_strobe[1] & write_value[CONTROL_FILL];
  assign pilot_in_range = (write_value[4:0] != 5'd0) & (write_value[4:0] <= PILOT_HIGHEST);
  // Shifts below 12 are refused, because a new waveform is applied only about every 65 spur
  // periods and the loop is unstable with a larger gain.
  assign loop_shift_in_range = (write_value[4:0] >= LOOP_SHIFT_LOWEST) & (write_value[4:0] <= LOOP_SHIFT_HIGHEST);

  // A write that gets SLVERR changes nothing, including the LOOP_EN bit of a FILL write.
  assign write_error = ~core_reset_n & (write_harmonic | fill_command);
  assign write_accepted = ~write_error;

  // configuration
  logic pilot_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      pilot_index <= PILOT_RESET;
      loop_shift <= LOOP_SHIFT_RESET;
      pilot_rejected <= 1'b0;
    end else begin
      if (write_control && write_accepted && write_strobe[0]) begin
        loop_enable <= write_value[0];
      end
      if (write_pilot && write_strobe[0]) begin
        if (pilot_in_range) begin
          pilot_index <= write_value[4:0];
        end else begin
          pilot_rejected <= 1'b1;
        end
      end
      if (write_loop_shift && write_strobe[0] && loop_shift_in_range) begin
        loop_shift <= write_value[4:0];
      end
      if (write_status && write_strobe[2] && write_value[STATUS_PILOT_REJECTED]) begin
        pilot_rejected <= 1'b0;
      end
    end
  end

  // commands to the core
  logic [31:0] harmonic_current;

  assign harmonic_current = {harmonic_q[write_word[2:0]], harmonic_i[write_word[2:0]]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_mask <= '0;
      harmonic_index <= '0;
      harmonic_data <= '0;
    end else begin
      if (write_status && write_strobe[2]) begin
        clear_mask <= write_value & write_mask;
      end
      if (write_harmonic && write_accepted && !loop_enable && (|write_strobe)) begin
        harmonic_index <= write_word[2:0];
        harmonic_data <= (write_value & write_mask) | (harmonic_current & ~write_mask);
      end
    end
  end

  // The toggles follow the core reset, not this block's own, because the core keeps its last
  // value of each toggle through a register reset and would take a change as a command.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      harmonic_toggle <= 1'b0;
    end else begin
      if (fill_command) begin
        fill_toggle <= ~fill_toggle;
      end
      if (write_status && write_strobe[2]) begin
        clear_toggle <= ~clear_toggle;
      end
      if (write_harmonic && !loop_enable && (|write_strobe)) begin
        harmonic_toggle <= ~harmonic_toggle;
      end
    end
  end

  // read channel
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_valid_next;

  assign read_word = s_axi_araddr[7:2];
  assign read_valid_next = (s_axi_arvalid & s_axi_arready) | (s_axi_rvalid & ~s_axi_rready);

  always_comb begin
    read_value = '0;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONTROL: read_value = {31'd0, loop_enable};
      WORD_PILOT: read_value = {27'd0, pilot_index};
      WORD_LOOP_SHIFT: read_value = {27'd0, loop_shift};
      WORD_STATUS: read_value = {12'd0, pilot_rejected, status_core[18:0]};
      WORD_RELEASE_CYCLE: read_value = release_cycle;
      WORD_CORE_CYCLES: read_value = core_cycles;
      WORD_PILOT_LEVEL: read_value = {16'd0, pilot_level};
      default: begin
        if (read_word[5:3] == 3'b001) begin
          read_value = {harmonic_q[read_word[2:0]], harmonic_i[read_word[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b1;
      read_valid <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      read_ready <= ~read_valid_next;
      read_valid <= read_valid_next;
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_rdata <= read_value;
      end
    end
  end

  assign s_axi_rresp = RESPONSE_OKAY;

endmodule
