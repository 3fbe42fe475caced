// Compare stage, cycle 7. Each candidate line is compared with the input bytes from
// its window's position, giving a run mask of leading equal bytes. A window at byte 24
// that matches all of its 8 bytes keeps its line, and the next beat of the page
// compares its bytes 0 to 7 with bytes 8 to 15 of that line.
module comparator #(
  parameter int HASH_POSITIONS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 move,
  input  logic                                 beat_valid,
  input  logic                                 beat_last,
  input  logic [255:0]                         beat_data,
  input  logic [HASH_POSITIONS-1:0]            candidate_valid,
  input  logic [HASH_POSITIONS-1:0][9:0]       candidate_line,
  input  logic [HASH_POSITIONS-1:0][127:0]     candidate_bytes,
  output logic [HASH_POSITIONS-1:0][15:0]      window_run,
  output logic [HASH_POSITIONS-1:0][4:0]       window_length,
  output logic [HASH_POSITIONS-1:0][9:0]       window_line,
  output logic [7:0]                           continuation_run,
  output logic [4:0]                           continuation_length,
  output logic [9:0]                           continuation_line
);

  localparam int STEP = ((32 / HASH_POSITIONS) / 8) * 8;
  localparam int LAST = (HASH_POSITIONS - 1) * STEP;
  localparam bit CONTINUATION = LAST == 24;

  logic [HASH_POSITIONS-1:0][15:0] equal;
  logic [HASH_POSITIONS-1:0][15:0] run;
  logic [HASH_POSITIONS-1:0][15:0] run_end;
  logic [HASH_POSITIONS-1:0][4:0]  length;

  // Byte compares, cut at the end of the beat
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : window
    for (genvar d = 0; d < 16; d++) begin : byte_compare
      if (j * STEP + d < 32) begin : within_beat
        assign equal[j][d] = beat_data[8*(j*STEP+d)+:8] == candidate_bytes[j][8*d+:8];
      end else begin : past_beat
        assign equal[j][d] = 1'b0;
      end
    end
  end

  // Leading equal bytes as a run mask and a length
  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : window_run_length
    for (genvar d = 0; d < 16; d++) begin : run_byte
      assign run[j][d] = candidate_valid[j] & (&equal[j][d:0]);
    end

    assign run_end[j] = run[j] & ~(run[j] >> 1);

    always_comb begin
      length[j] = '0;
      for (int d = 0; d < 16; d++) begin
        length[j] = length[j] | ({5{run_end[j][d]}} & 5'(d + 1));
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (move) begin
      window_run <= run;
      window_length <= length;
      window_line <= candidate_line;
    end
  end

  // Continuation across beats
  if (CONTINUATION) begin : continuation
    logic        hold_valid;
    logic [63:0] hold_bytes;
    logic [9:0]  hold_line;
    logic [7:0]  hold_equal;
    logic [7:0]  hold_run;
    logic [7:0]  hold_end;
    logic [4:0]  hold_length;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        hold_valid <= 1'b0;
      end else if (move && beat_valid) begin
        hold_valid <= ~beat_last & run[HASH_POSITIONS-1][7];
      end
    end

    always_ff @(posedge clk) begin
      if (move && beat_valid) begin
        hold_bytes <= candidate_bytes[HASH_POSITIONS-1][127:64];
        hold_line <= candidate_line[HASH_POSITIONS-1];
      end
    end

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        hold_equal[d] = beat_data[8*d+:8] == hold_bytes[8*d+:8];
      end
      for (int d = 0; d < 8; d++) begin
        hold_run[d] = hold_valid & (&(hold_equal | ~(8'hff >> (7 - d))));
      end
      hold_end = hold_run & ~(hold_run >> 1);
      hold_length = '0;
      for (int d = 0; d < 8; d++) begin
        hold_length = hold_length | ({5{hold_end[d]}} & 5'(d + 1));
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        continuation_run <= hold_run;
        continuation_length <= hold_length;
        continuation_line <= hold_line;
      end
    end
  end else begin : no_continuation
    assign continuation_run = '0;
    assign continuation_length = '0;
    assign continuation_line = '0;
  end

endmodule
