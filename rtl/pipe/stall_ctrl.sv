module stall_ctrl #(
  parameter int REPLICAS = 2,
  parameter int GATES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                stall_request,
  output logic [REPLICAS-1:0] advance,
  output logic [GATES-1:0]    gclk
);

  // one copy of the registered stall per region to limit fan-out
  for (genvar r = 0; r < REPLICAS; r++) begin : g_copy
    stall_copy u_copy (
      .clk          (clk),
      .rst_n        (rst_n),
      .stall_request(stall_request),
      .advance      (advance[r])
    );
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    clock_gate u_gate (
      .clk    (clk),
      .enable (advance[g] || !rst_n),
      .scan_en(scan_en),
      .gclk   (gclk[g])
    );
  end

endmodule
