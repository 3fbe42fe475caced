// Pack stage, cycle 11. Page bytes fill the beat from byte 0 and the next record
// bytes follow them, shifted up by the page byte count. Without a page beat, a beat
// of record bytes alone is sent while a record waits.
module token_packer (
  input  logic         move,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic         epoch_valid,
  input  logic [15:0]  epoch_number,
  input  logic [2:0]   token_count,
  input  logic [255:0] lane_value,
  input  logic [31:0]  lane_token,
  input  logic [31:0]  lane_valid,
  input  logic [5:0]   page_bytes,
  input  logic [5:0]   free_bytes,
  input  logic [255:0] record_window,
  input  logic [5:0]   record_count,
  output logic         push,
  output logic [255:0] push_tdata,
  output logic [31:0]  push_tkeep,
  output logic [55:0]  push_tuser,
  output logic         push_tlast,
  output logic [5:0]   record_take,
  output logic         stat_beat,
  output logic         stat_page,
  output logic [2:0]   stat_tokens,
  output logic [5:0]   stat_matched,
  output logic [5:0]   stat_literals
);

  logic               record_only;
  logic [5:0]         offset;
  logic [5:0]         room;
  logic [5:0]         take;
  logic [31:0]        record_mask;
  logic [6:0][255:0]  record_level;
  logic [6:0][31:0]   mask_level;
  logic [5:0]         record_start;
  logic [5:0]         literals;

  assign record_only = ~beat_valid & (record_count != '0);
  assign push = move & (beat_valid | record_only);

  // Record bytes taken by this beat
  assign offset = beat_valid ? page_bytes : 6'd0;
  assign room = beat_valid ? free_bytes : 6'd32;
  assign take = record_count < room ? record_count : room;
  assign record_take = push ? take : 6'd0;

  // Record window shifted up behind the page bytes
  for (genvar i = 0; i < 32; i++) begin : record_byte
    assign record_mask[i] = 6'(i) < record_count;
  end

  assign record_level[0] = record_window;
  assign mask_level[0] = record_mask;

  for (genvar k = 0; k < 5; k++) begin : shift_level
    assign record_level[k+1] = offset[k] ? record_level[k] << (8 * (1 << k)) : record_level[k];
    assign mask_level[k+1] = offset[k] ? mask_level[k] << (1 << k) : mask_level[k];
  end

  // A full page beat leaves no room
  assign record_level[6] = offset[5] ? 256'd0 : record_level[5];
  assign mask_level[6] = offset[5] ? 32'd0 : mask_level[5];

  // Output beat
  assign record_start = !beat_valid ? 6'd0 : take != '0 ? page_bytes : 6'd32;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      push_tdata[8*i+:8] = ({8{beat_valid & lane_valid[i]}} & lane_value[8*i+:8])
                         | ({8{mask_level[6][i]}} & record_level[6][8*i+:8]);
    end
  end

  assign push_tkeep = ({32{beat_valid}} & lane_valid) | mask_level[6];
  assign push_tuser = {beat_valid,
                       beat_valid & epoch_valid,
                       beat_valid & epoch_valid ? epoch_number : 16'h0000,
                       record_start,
                       beat_valid ? lane_token : 32'h0000_0000};
  assign push_tlast = beat_valid & beat_last;

  // Statistics of the packed page beat
  assign literals = page_bytes - {1'b0, token_count, 2'b00};
  assign stat_beat = move & beat_valid;
  assign stat_page = stat_beat & beat_last;
  assign stat_tokens = stat_beat ? token_count : 3'd0;
  assign stat_literals = stat_beat ? literals : 6'd0;
  assign stat_matched = stat_beat ? 6'd32 - literals : 6'd0;

endmodule
