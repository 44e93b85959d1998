// Beat framing and lane to row mapping of one code block at a time.
module hcb_deint
  import hcb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // block start from the segment manager
  input  logic                             fe_start,
  output logic                             fe_ready,
  input  block_t                           fe_blk,
  input  logic                             fe_seg,
  input  logic                             fe_drop,
  output logic                             fe_done,
  output logic                             fe_framing,
  output logic [TAG_W-1:0]                 fe_tag,

  // beats from the LLR port register
  input  logic                             beat_valid,
  output logic                             beat_ready,
  input  logic [LANES*LLR_W-1:0]           beat_data,
  input  logic                             beat_first,
  input  logic                             beat_last,
  output logic                             blk_open,

  // block parameters to the rows
  output logic                             row_load,
  output logic [ROWS-1:0][POS_W-1:0]       row_start,
  output logic [POS_W-1:0]                 row_ncb,
  output logic [POS_W-1:0]                 row_fstart,
  output logic [POS_W-1:0]                 row_fend,
  output logic                             row_seg,
  output logic                             row_large,

  // chunks to the rows
  output logic                             ch_valid,
  input  logic [ROWS-1:0]                  ch_ready,
  output logic [ROWS-1:0][4:0]             ch_count,
  output logic [ROWS-1:0][LANES*LLR_W-1:0] ch_llr,
  output logic                             ch_end,
  input  logic [ROWS-1:0]                  row_idle
);

  assign fe_ready = 1'b0;
  assign fe_done = 1'b0;
  assign fe_framing = 1'b0;
  assign fe_tag = '0;
  assign beat_ready = 1'b0;
  assign blk_open = 1'b0;
  assign row_load = 1'b0;
  assign row_start = '0;
  assign row_ncb = '0;
  assign row_fstart = '0;
  assign row_fend = '0;
  assign row_seg = 1'b0;
  assign row_large = 1'b0;
  assign ch_valid = 1'b0;
  assign ch_count = '0;
  assign ch_llr = '0;
  assign ch_end = 1'b0;

endmodule
