module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // sklansky tree, so that the carry depth grows with log2 of the width
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]           half_sum;

  assign half_sum = a ^ b;

  assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_bits[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int J = ((i >> level) << level) - 1;
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][J]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][J];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
