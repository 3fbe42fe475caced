// Statistics counters, 32 bits each, wrapping
module counters (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         stat_page,
  input  logic         stat_beat,
  input  logic [2:0]   stat_tokens,
  input  logic [5:0]   stat_matched,
  input  logic [5:0]   stat_literals,
  input  logic [2:0]   stat_dropped,
  input  logic         sample_dropped,
  input  logic         promotion,
  input  logic         swap_refused,
  input  logic         swap,
  output logic [319:0] counts
);

  // Strobes are registered first, so the adders start from flops near them
  logic [5:0] step [10];
  logic [5:0] step_next [10];

  assign step_next[0] = {5'd0, stat_page};
  assign step_next[1] = {5'd0, stat_beat};
  assign step_next[2] = {3'd0, stat_tokens};
  assign step_next[3] = stat_matched;
  assign step_next[4] = stat_literals;
  assign step_next[5] = {3'd0, stat_dropped};
  assign step_next[6] = {5'd0, sample_dropped};
  assign step_next[7] = {5'd0, promotion};
  assign step_next[8] = {5'd0, swap_refused};
  assign step_next[9] = {5'd0, swap};

  // A count shows its value with the step registered at the last edge added, so that the
  // counters belong to the same cycle as the state that changes on the edge of each event
  for (genvar i = 0; i < 10; i++) begin : counter
    logic        counter_clk;
    logic [31:0] value;
    logic [31:0] value_next;

    assign value_next = value + {26'd0, step[i]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        step[i] <= 6'd0;
      end else begin
        step[i] <= step_next[i];
      end
    end

    clock_gate gate (
      .clk      (clk),
      .enable   ((step[i] != 6'd0) | ~reset_n),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        value <= 32'd0;
      end else begin
        value <= value_next;
      end
    end

    assign counts[32*i +: 32] = value_next;
  end

endmodule
