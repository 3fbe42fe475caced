// Resolve stage, cycle 8. The continuation is taken first and then the candidates in
// position order, and a match is dropped when its first byte is already covered.
// Each accepted match puts its 4-byte token over its first bytes and marks the rest
// of its bytes as removed, so compaction only has to close the gaps.
module match_resolver #(
  parameter int HASH_POSITIONS = 4
) (
  input  logic                            clk,
  input  logic                            move,
  input  logic [255:0]                    beat_data,
  input  logic [HASH_POSITIONS-1:0][15:0] window_run,
  input  logic [HASH_POSITIONS-1:0][4:0]  window_length,
  input  logic [HASH_POSITIONS-1:0][9:0]  window_line,
  input  logic [7:0]                      continuation_run,
  input  logic [4:0]                      continuation_length,
  input  logic [9:0]                      continuation_line,
  output logic [255:0]                    byte_value,
  output logic [31:0]                     byte_keep,
  output logic [31:0]                     byte_token,
  output logic [2:0]                      token_count
);

  localparam int STEP = ((32 / HASH_POSITIONS) / 8) * 8;

  logic                      continuation_accept;
  logic [HASH_POSITIONS-1:0] accept;
  logic [31:0]               covered;
  logic [31:0]               token_mask;
  logic [255:0]              token_bytes;
  logic [255:0]              value;
  logic [2:0]                count;

  // Continuation of at least 5 bytes, then candidates whose first byte is free
  logic [HASH_POSITIONS:0][31:0]  covered_after;
  logic [HASH_POSITIONS:0][31:0]  mask_after;
  logic [HASH_POSITIONS:0][255:0] bytes_after;

  assign continuation_accept = continuation_run[4];
  assign covered_after[0] = continuation_accept ? {24'h000000, continuation_run} : 32'h0000_0000;
  assign mask_after[0] = continuation_accept ? 32'h0000_000f : 32'h0000_0000;
  assign bytes_after[0] = continuation_accept ? {224'd0, 16'h0000, continuation_length, 1'b1, continuation_line} : 256'd0;

  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : candidate
    logic [31:0]  span;
    logic [31:0]  token_word;

    assign span = {16'h0000, window_run[j]} << (j * STEP);
    assign token_word = {16'h0000, window_length[j], 1'b0, window_line[j]};
    assign accept[j] = window_run[j][7] & ~covered_after[j][j*STEP];
    assign covered_after[j+1] = accept[j] ? covered_after[j] | span : covered_after[j];
    assign mask_after[j+1] = accept[j] ? mask_after[j] | (32'h0000_000f << (j * STEP)) : mask_after[j];
    assign bytes_after[j+1] = accept[j] ? bytes_after[j] | ({224'd0, token_word} << (8 * j * STEP)) : bytes_after[j];
  end

  assign covered = covered_after[HASH_POSITIONS];
  assign token_mask = mask_after[HASH_POSITIONS];
  assign token_bytes = bytes_after[HASH_POSITIONS];

  // Token bytes over literals
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      value[8*i+:8] = token_mask[i] ? token_bytes[8*i+:8] : beat_data[8*i+:8];
    end
  end

  always_comb begin
    count = 3'(continuation_accept);
    for (int j = 0; j < HASH_POSITIONS; j++) begin
      count = count + 3'(accept[j]);
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (move) begin
      byte_value <= value;
      byte_keep <= ~covered | token_mask;
      byte_token <= token_mask;
      token_count <= count;
    end
  end

endmodule
