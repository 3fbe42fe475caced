// Two-flop synchronizer for one level signal
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // These flops have no reset. They follow the source within two edges, and a reset would
  // hide the far side's state from the handshake that reads it.
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
