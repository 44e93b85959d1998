// Position generator, word assembly and staging queue of one row stream.
module hcb_row
  import hcb_pkg::*;
#(
  parameter int ROW = 0,
  parameter int STAGE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // block parameters
  input  logic                   row_load,
  input  logic [POS_W-1:0]       row_start,
  input  logic [POS_W-1:0]       row_ncb,
  input  logic [POS_W-1:0]       row_fstart,
  input  logic [POS_W-1:0]       row_fend,
  input  logic                   row_seg,
  input  logic                   row_large,

  // chunk from the de-interleaver
  input  logic                   ch_valid,
  output logic                   ch_ready,
  input  logic [4:0]             ch_count,
  input  logic [LANES*LLR_W-1:0] ch_llr,    // lanes at and above ROW_LANES(ROW) unused
  input  logic                   ch_end,
  output logic                   row_idle,

  // staging queue head to the crossbar
  output logic                   rq_valid,
  input  logic                   rq_ready,
  output logic [2:0]             rq_bank,
  output logic [ADDR_W-1:0]      rq_addr,
  output logic                   rq_seg,
  output logic [LANES*LLR_W-1:0] rq_data,
  output logic [LANES-1:0]       rq_mask,

  // word pushed into the staging queue, for the retire count
  output logic                   push,
  output logic                   push_seg
);

  assign ch_ready = 1'b1;
  assign row_idle = 1'b1;
  assign rq_valid = 1'b0;
  assign rq_bank = '0;
  assign rq_addr = '0;
  assign rq_seg = 1'b0;
  assign rq_data = '0;
  assign rq_mask = '0;
  assign push = 1'b0;
  assign push_seg = 1'b0;

endmodule
