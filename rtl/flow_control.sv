// Registered stall from the east output
module flow_control (
  input  logic clk,
  input  logic reset_n,
  input  logic out_tready,
  input  logic output_valid_next,
  input  logic skid_held_next,
  output logic move
);

  logic stall_q;

  // The stall register samples out_tready at the east edge. It rises on an edge where
  // a beat stays in the output register, so no beat enters after an out_tready dip
  // until the skid buffer has drained, and later beats keep the full 12 cycles. An
  // empty pipeline is never stalled, so it keeps moving while out_tready is low.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= skid_held_next | (output_valid_next & ~out_tready);
    end
  end

  assign move = ~stall_q;

endmodule
