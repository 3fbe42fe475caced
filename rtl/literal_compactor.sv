// Compaction over cycles 9 and 10. Cycle 9 counts the removed bytes ahead of each
// byte with a parallel prefix sum. Cycle 10 moves each kept byte down by that count
// in a log shifter, one bit of the count per level from the lowest, so two kept bytes
// never meet in a lane.
module literal_compactor (
  input  logic         clk,
  input  logic         move,
  input  logic [255:0] byte_value,
  input  logic [31:0]  byte_keep,
  input  logic [31:0]  byte_token,
  output logic [255:0] lane_value,
  output logic [31:0]  lane_token,
  output logic [31:0]  lane_valid,
  output logic [5:0]   page_bytes,
  output logic [5:0]   free_bytes
);

  // Prefix counts of removed bytes
  logic [5:0][31:0][5:0] prefix;
  logic [31:0][5:0]      removed_before;
  logic [5:0]            removed_total;
  logic [31:0][4:0]      shift_amount;

  for (genvar i = 0; i < 32; i++) begin : removed
    assign prefix[0][i] = {5'd0, ~byte_keep[i]};
  end

  for (genvar l = 0; l < 5; l++) begin : prefix_level
    for (genvar i = 0; i < 32; i++) begin : count
      if (i >= (1 << l)) begin : sum
        assign prefix[l+1][i] = prefix[l][i] + prefix[l][i-(1<<l)];
      end else begin : copy
        assign prefix[l+1][i] = prefix[l][i];
      end
    end
  end

  assign removed_before = prefix[5] << 6;
  assign removed_total = prefix[5][31];

  for (genvar i = 0; i < 32; i++) begin : shift_byte
    assign shift_amount[i] = removed_before[i][4:0];
  end

  // Cycle 9 register
  logic [255:0]     count_value;
  logic [31:0]      count_token;
  logic [31:0]      count_keep;
  logic [31:0][4:0] count_shift;
  logic [5:0]       count_bytes;

  always_ff @(posedge clk) begin
    if (move) begin
      count_value <= byte_value;
      count_token <= byte_token;
      count_keep <= byte_keep;
      count_shift <= shift_amount;
      count_bytes <= 6'd32 - removed_total;
    end
  end

  // Log shifter
  logic [5:0][255:0]     level_value;
  logic [5:0][31:0]      level_token;
  logic [5:0][31:0]      level_valid;
  logic [4:0][31:0][4:0] level_shift;
  logic [4:0][31:0]      moving;
  logic [4:0][31:0]      staying;
  logic [4:0][31:0]      arriving;

  assign level_value[0] = count_value;
  assign level_token[0] = count_token;
  assign level_valid[0] = count_keep;
  assign level_shift[0] = count_shift;

  for (genvar k = 0; k < 5; k++) begin : shift_level
    for (genvar x = 0; x < 32; x++) begin : lane
      assign moving[k][x] = level_valid[k][x] & level_shift[k][x][k];
    end

    // Shift counts travel with their bytes while bits remain
    if (k < 4) begin : count_move
      for (genvar x = 0; x < 32; x++) begin : lane
        if (x + (1 << k) < 32) begin : shifted
          assign level_shift[k+1][x] = ({5{staying[k][x]}} & level_shift[k][x])
                                     | ({5{arriving[k][x]}} & level_shift[k][x+(1<<k)]);
        end else begin : top
          assign level_shift[k+1][x] = {5{staying[k][x]}} & level_shift[k][x];
        end
      end
    end

    assign staying[k] = level_valid[k] & ~moving[k];
    assign arriving[k] = moving[k] >> (1 << k);
    assign level_valid[k+1] = staying[k] | arriving[k];

    for (genvar x = 0; x < 32; x++) begin : lane_move
      if (x + (1 << k) < 32) begin : shifted
        assign level_value[k+1][8*x+:8] = ({8{staying[k][x]}} & level_value[k][8*x+:8])
                                        | ({8{arriving[k][x]}} & level_value[k][8*(x+(1<<k))+:8]);
        assign level_token[k+1][x] = (staying[k][x] & level_token[k][x])
                                   | (arriving[k][x] & level_token[k][x+(1<<k)]);
      end else begin : top
        assign level_value[k+1][8*x+:8] = {8{staying[k][x]}} & level_value[k][8*x+:8];
        assign level_token[k+1][x] = staying[k][x] & level_token[k][x];
      end
    end
  end

  // Cycle 10 register
  always_ff @(posedge clk) begin
    if (move) begin
      lane_value <= level_value[5];
      lane_token <= level_token[5];
      lane_valid <= level_valid[5];
      page_bytes <= count_bytes;
      free_bytes <= 6'd32 - count_bytes;
    end
  end

endmodule
