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

  // has_token is kept as a register equal to tokens != 0. The zero test of each
  // candidate value is made from registers, so the late spend and refill only
  // select among them.
  logic burst_nonzero;
  logic keep_nonzero;
  logic minus_nonzero;
  logic plus_nonzero;
  logic has_token_next;

  assign burst_nonzero = setting.burst != 16'd0;
  assign keep_nonzero = above_burst ? burst_nonzero : tokens != 16'd0;
  assign minus_nonzero = above_burst ? burst_nonzero : tokens != 16'd1;
  assign plus_nonzero = (above_burst || at_burst) ? burst_nonzero : tokens != 16'hFFFF;

  always_comb begin
    case ({spend, refill})
      2'b10: has_token_next = minus_nonzero;
      2'b01: has_token_next = plus_nonzero;
      default: has_token_next = keep_nonzero;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bucket_on) begin
      tokens <= 16'd0;
      cycles <= 16'd0;
      has_token <= 1'b0;
    end else begin
      has_token <= has_token_next;
      cycles <= refill ? 16'd0 : cycles_plus[15:0];
      case ({spend, refill})
        2'b10: tokens <= minus_value;
        2'b01: tokens <= plus_value;
        default: tokens <= keep_value;
      endcase
    end
  end

endmodule
