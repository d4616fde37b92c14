// Two register stages on the neighbour's receive-tone bus.
module vpc_pass #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // The neighbour's pipeline budget counts on exactly two stages, and the
  // bus must keep flowing while the slice is held in reset, so there is no
  // reset and no enable here.
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
