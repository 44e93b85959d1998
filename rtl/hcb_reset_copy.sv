// Registered copy of a domain's synchronous reset for the tree of one unit.
module hcb_reset_copy (
  input  logic clk,
  input  logic rst_in_n,   // domain reset, on clock edges
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_in_n;
  end

endmodule
