// Two-way select on a late input, kept as a module of its own so that synthesis leaves it as the last gate.
module hcb_late_select #(
  parameter int WIDTH = 1
) (
  input  logic select,
  input  logic [WIDTH-1:0] high,   // taken with select high
  input  logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] out
);

  assign out = select ? high : low;

endmodule
