module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  output logic [31:0] value
);

  logic count_clk;

  clock_gate u_gate (
    .clk    (clk),
    .enable (event_pulse || !rst_n),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else begin
      value <= value + 32'd1;
    end
  end

endmodule
