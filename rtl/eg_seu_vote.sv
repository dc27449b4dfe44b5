// Bitwise two-of-three majority vote

module eg_seu_vote #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] copy0,
  input  logic [WIDTH-1:0] copy1,
  input  logic [WIDTH-1:0] copy2,
  output logic [WIDTH-1:0] vote
);

  assign vote = (copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2);

endmodule
