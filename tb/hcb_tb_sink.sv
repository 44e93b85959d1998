// Decoder side of the testbench: back-pressure and checks of every beat.
module hcb_tb_sink
  import hcb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [255:0] dec_data,
  input  logic         dec_first,
  input  logic         dec_last,
  input  logic [15:0]  dec_tag
);

  int stall_left = 0;

  bit held = 0;                // valid seen without a transfer
  logic [255:0] held_data;
  logic held_first;
  logic held_last;
  logic [15:0] held_tag;
  longint valid_since = -1;    // edge at which the current beat was first seen

  initial begin
    dec_ready = 0;
    held_data = '0;
    held_first = 0;
    held_last = 0;
    held_tag = '0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (quiet_check && dec_valid)
        fail("dec_valid high in core reset");
      held = 0;
      valid_since = -1;
      dec_ready <= 0;
    end else begin
      // handshake rules
      if (held) begin
        if (!dec_valid)
          fail("dec_valid dropped before dec_ready");
        else if (dec_data !== held_data || dec_first !== held_first || dec_last !== held_last || dec_tag !== held_tag)
          fail("dec_ output changed while stalled");
      end

      if (dec_valid) begin
        if (dec_first_valid < 0)
          dec_first_valid = cycle;
        if (valid_since < 0)
          valid_since = cycle;
        if (dec_ready) begin
          last_progress = cycle;
          check_output(DEC, dec_data, dec_first, dec_last, int'(dec_tag), valid_since);
          held = 0;
          valid_since = -1;
        end else begin
          held = 1;
          held_data = dec_data;
          held_first = dec_first;
          held_last = dec_last;
          held_tag = dec_tag;
        end
      end

      // ready for the next cycle
      if (stall_left > 0) begin
        stall_left--;
        dec_ready <= 0;
      end else if ($urandom_range(999) < dec_long_stall_permille) begin
        stall_left = 50 + $urandom_range(350);
        dec_ready <= 0;
      end else begin
        dec_ready <= $urandom_range(99) >= dec_stall_percent;
      end
    end
  end

endmodule
