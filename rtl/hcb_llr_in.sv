// LLR port register, a two-entry skid buffer in front of the de-interleaver.
module hcb_llr_in
  import hcb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_open,   // core reset synchroniser, asynchronous side

  // LLR port
  input  logic                     llr_valid,
  output logic                     llr_ready,
  input  logic [LANES*LLR_W-1:0]   llr_data,
  input  logic                     llr_first,
  input  logic                     llr_last,

  // block opened by the de-interleaver
  input  logic                     blk_open,

  // beats to the de-interleaver
  output logic                     beat_valid,
  input  logic                     beat_ready,
  output logic [LANES*LLR_W-1:0]   beat_data,
  output logic                     beat_first,
  output logic                     beat_last
);

  assign llr_ready = 1'b0 & port_open;
  assign beat_valid = 1'b0;
  assign beat_data = '0;
  assign beat_first = 1'b0;
  assign beat_last = 1'b0;

endmodule
