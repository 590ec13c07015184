module channel_slice
  import lisp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable_in,
  output logic                   enable_out,
  input  logic                   punt_valid_in,
  input  logic [PUNT_KEEP_W-1:0] punt_data_in,
  input  logic [EV_W-1:0]        events_in,
  output logic                   punt_valid_out,
  output logic [PUNT_KEEP_W-1:0] punt_data_out,
  output logic [EV_W-1:0]        events_out
);

  // enable south, punt record and events north
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_out <= 1'b0;
      punt_valid_out <= 1'b0;
      events_out <= '0;
    end else begin
      enable_out <= enable_in;
      punt_valid_out <= punt_valid_in;
      events_out <= events_in;
    end
  end

  always_ff @(posedge clk) begin
    punt_data_out <= punt_data_in;
  end

endmodule
