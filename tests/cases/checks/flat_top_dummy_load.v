module flat_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire between;
  wire between_buffered;
  wire dangling;

  flat_block u_west (.clk(clk), .d(data_in), .q(between));
  BUFx2_ASAP7_75t_R u_repeater (.A(between), .Y(between_buffered));
  BUFx2_ASAP7_75t_R u_dummy_load (.A(between), .Y(dangling));
  flat_block u_east (.clk(clk), .d(between_buffered), .q(data_out));
endmodule
