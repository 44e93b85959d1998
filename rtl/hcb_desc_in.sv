// Descriptor port register and FIFO of two descriptors.
module hcb_desc_in
  import hcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_open,     // core reset synchroniser, asynchronous side
  input  logic                 ctrl_hold,

  // descriptor port
  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [127:0]         desc_data,

  // descriptors to the setup unit
  output logic                 setup_valid,
  input  logic                 setup_ready,
  output logic [D_TAG+TAG_W-1:0] setup_desc
);

  localparam int DESC_W = D_TAG + TAG_W;

  logic [1:0][DESC_W-1:0] entry;
  logic write_ptr;
  logic read_ptr;
  logic [1:0] count;
  logic not_full;

  logic accept;
  logic pop;
  logic [1:0] count_next;

  assign desc_ready = not_full & port_open & ~ctrl_hold;
  assign accept = desc_valid & desc_ready;
  assign pop = setup_valid & setup_ready;
  assign count_next = count + 2'(accept) - 2'(pop);

  // ENTRIES

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    hcb_clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && write_ptr == 1'(e)),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    logic [DESC_W-1:0] stored;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= desc_data[DESC_W-1:0];
      end
    end

    assign entry[e] = stored;
  end

  // POINTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      not_full <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
      not_full <= count_next != 2'd2;
    end
  end

  assign setup_valid = count != 2'd0;
  assign setup_desc = entry[read_ptr];

endmodule
