// Hash of one 8-byte window
module hasher (
  input  logic [63:0] window,
  output logic [15:0] hash
);

  logic [15:0] chunk0;
  logic [15:0] chunk1;
  logic [15:0] chunk2;
  logic [15:0] chunk3;

  assign chunk0 = window[15:0];
  assign chunk1 = window[31:16];
  assign chunk2 = window[47:32];
  assign chunk3 = window[63:48];

  // Chunks rotated left by 0, 5, 10 and 15
  assign hash = chunk0
              ^ {chunk1[10:0], chunk1[15:11]}
              ^ {chunk2[5:0], chunk2[15:6]}
              ^ {chunk3[0], chunk3[15:1]};

endmodule
