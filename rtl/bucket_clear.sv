// Clear of the idle half of every bucket word, one read-modify-write per word and bank
module bucket_clear (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [3:0]  granted,
  output logic [3:0]  load,
  output logic [3:0]  load_write,
  output logic [31:0] address,
  output logic        busy
);

  logic [3:0] running;
  logic [3:0] writing;
  logic [7:0] word [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    logic last;

    assign last = writing[b] & (word[b] == 8'hff);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        running[b] <= 1'b0;
        writing[b] <= 1'b0;
        word[b] <= 8'd0;
      end else if (start) begin
        running[b] <= 1'b1;
        writing[b] <= 1'b0;
        word[b] <= 8'd0;
      end else if (running[b] & granted[b]) begin
        running[b] <= ~last;
        writing[b] <= ~writing[b];
        if (writing[b]) begin
          word[b] <= word[b] + 8'd1;
        end
      end
    end

    // The next access is loaded in the cycle that follows the grant of the last one
    assign load[b] = start | (running[b] & granted[b] & ~last);
    assign load_write[b] = running[b] & ~writing[b];
    assign address[8*b +: 8] = start ? 8'd0 : (writing[b] ? word[b] + 8'd1 : word[b]);
  end

  assign busy = |running;

endmodule
