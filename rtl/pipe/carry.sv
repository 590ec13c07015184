module carry #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic                         clk,
  input  logic [WIDTH-1:0]             d,
  output logic [DEPTH:1][WIDTH-1:0]    q
);

  always_ff @(posedge clk) begin
    q[1] <= d;
    for (int i = 2; i <= DEPTH; i++) begin
      q[i] <= q[i-1];
    end
  end

endmodule
