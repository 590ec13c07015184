module punt_fifo
  import lisp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [PUNT_KEEP_W-1:0] push_data,
  input  logic                   pop,
  output logic [PUNT_KEEP_W-1:0] head,
  output logic                   full,
  output logic                   occupied,
  output logic [3:0]             level
);

  logic [PUNT_KEEP_W-1:0] entries [PUNT_FIFO_DEPTH];
  logic [2:0]             write_ptr;
  logic [2:0]             read_ptr;
  logic [3:0]             level_next;

  assign head = entries[read_ptr];
  assign full = level[3];
  assign level_next = level + {3'd0, push} - {3'd0, pop};

  // one clock gate per entry instead of an enable on every bit
  for (genvar i = 0; i < PUNT_FIFO_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [PUNT_KEEP_W-1:0] entry;

    clock_gate u_gate (
      .clk    (clk),
      .enable (push && (write_ptr == 3'(i))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      level <= 4'd0;
      occupied <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      level <= level_next;
      // registered apart from level, so the arbiter starts from a flop
      occupied <= level_next != 4'd0;
    end
  end

endmodule
