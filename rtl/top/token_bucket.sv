module token_bucket
  import lisp_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  bucket_t setting,
  input  logic    request,
  output logic    pass
);

  logic [15:0] tokens;
  logic [15:0] cycles;
  logic        bucket_on;
  logic        has_token;
  logic        spend;
  logic        refill;
  logic [16:0] cycles_plus;
  logic        above_burst;
  logic        at_burst;
  logic [15:0] keep_value;
  logic [15:0] minus_value;
  logic [15:0] plus_value;

  assign bucket_on = setting.interval != 16'd0;
  assign has_token = tokens != 16'd0;
  assign pass = request && (!bucket_on || has_token);
  assign spend = request && has_token;

  // refill in the cycle in which cycles >= interval - 1
  assign cycles_plus = {1'b0, cycles} + 17'd1;
  assign refill = cycles_plus >= {1'b0, setting.interval};

  // min(tokens - 1, burst), min(tokens, burst) and min(tokens + 1, burst)
  // all follow from one compare, and are ready before the late request
  assign above_burst = tokens > setting.burst;
  assign at_burst = tokens == setting.burst;
  assign keep_value = above_burst ? setting.burst : tokens;
  assign minus_value = above_burst ? setting.burst : tokens - 16'd1;
  assign plus_value = (above_burst || at_burst) ? setting.burst : tokens + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !bucket_on) begin
      tokens <= 16'd0;
      cycles <= 16'd0;
    end else begin
      cycles <= refill ? 16'd0 : cycles_plus[15:0];
      case ({spend, refill})
        2'b10: tokens <= minus_value;
        2'b01: tokens <= plus_value;
        default: tokens <= keep_value;
      endcase
    end
  end

endmodule
