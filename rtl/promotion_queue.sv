// Two-entry queue of strings waiting for promotion, whose head is the one being promoted
module promotion_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_string,
  input  logic [15:0]  push_hash,
  input  logic         pop,
  input  logic         flush,
  input  logic         head_busy,
  output logic         head_valid,
  output logic         full,
  output logic [127:0] head_string,
  output logic [15:0]  head_hash
);

  logic [1:0]   count;
  logic [1:0]   kept;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;
  logic [127:0] tail_string;
  logic [15:0]  tail_hash;

  assign head_valid = count != 2'd0;
  assign full = count == 2'd2;

  // A flush keeps only a head whose promotion has started
  assign kept = flush ? {1'b0, head_busy & head_valid} : count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, push} - {1'b0, pop};
    end
  end

  // Entries, never pushed while full
  assign head_load = (push & ((kept == 2'd0) | pop)) | (pop & (kept == 2'd2));
  assign tail_load = push & (kept == 2'd1) & ~pop;

  // The head starts at zero after reset, because it is the dictionary write data during the macro clear
  clock_gate head_gate (
    .clk      (clk),
    .enable   (head_load | ~reset_n),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  clock_gate tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n) begin
      head_string <= 128'd0;
      head_hash <= 16'd0;
    end else if (push) begin
      head_string <= push_string;
      head_hash <= push_hash;
    end else begin
      head_string <= tail_string;
      head_hash <= tail_hash;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_string <= push_string;
    tail_hash <= push_hash;
  end

endmodule
