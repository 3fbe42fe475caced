// Reset synchronizer that asserts at once and releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first;
  logic second;

  // These two flops are the only ones with an asynchronous reset, and they stay off the scan chains
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan tests drive the reset pin straight through
  assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
