// Descriptor check and block record arithmetic on one shared divider.
module hcb_setup
  import hcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // descriptors from the port FIFO
  input  logic                 setup_valid,
  output logic                 setup_ready,
  input  logic [D_TAG+TAG_W-1:0] setup_desc,

  // block records to the segment manager
  output logic                 blk_valid,
  input  logic                 blk_ready,
  output block_t               blk,

  output logic                 busy           // a descriptor or a record is held
);

  assign setup_ready = 1'b0;
  assign blk_valid = 1'b0;
  assign blk = '0;
  assign busy = 1'b0;

endmodule
