// Stage registers that carry a field along the pipeline
module delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             move,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (RESET && !reset_n) begin
      stage <= '0;
    end else if (move) begin
      stage[0] <= d;
      for (int s = 1; s < DEPTH; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
