// One SRAM bank with its request FIFO, port scheduler and combine pipeline.
module hcb_bank
  import hcb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // COMBINE REQUESTS
  input  logic cb_valid,
  input  logic [ADDR_W-1:0] cb_addr,
  input  logic cb_seg,
  input  logic [LANES*LLR_W-1:0] cb_data,
  input  logic [LANES-1:0] cb_mask,
  output logic cb_credit,

  // DRAIN READS
  input  logic dr_valid,
  input  logic [ADDR_W-1:0] dr_addr,
  input  logic [$clog2(RETURN_DEPTH)-1:0] dr_slot,
  output logic dr_rvalid,
  output logic [LANES*SOFT_W-1:0] dr_rdata,
  output logic [$clog2(RETURN_DEPTH)-1:0] dr_rslot,

  // FILL WRITES
  input  logic fw_valid,
  output logic fw_ready,
  input  logic [ADDR_W-1:0] fw_addr,
  input  logic [LANES*SOFT_W-1:0] fw_data,

  // FLUSH
  input  logic fl_valid,
  input  logic fl_seg,
  input  logic fl_all,

  // WRITE DONE
  output logic wr_done,
  output logic wr_done_seg
);

  assign cb_credit = 1'b0;
  assign dr_rvalid = 1'b0;
  assign dr_rdata = '0;
  assign dr_rslot = '0;
  assign fw_ready = 1'b0;
  assign wr_done = 1'b0;
  assign wr_done_seg = 1'b0;

endmodule
