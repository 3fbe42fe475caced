// Nantucket-CMP compression engine. Pages enter on the west stream, are hashed,
// looked up in the bucket and dictionary banks and compared, and leave on the east
// stream as literals, tokens and record bytes, 12 cycles after they entered. The
// training control fills the idle dictionary epoch in bank cycles that lookups leave free.
module nantucket #(
  parameter int HASH_POSITIONS = 3
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [255:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tlast,
  output logic         in_tready,
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic [55:0]  out_tuser,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_frame,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_frame
);

  localparam int STEP = ((32 / HASH_POSITIONS) / 8) * 8;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;

  reset_sync core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n)
  );

  reset_sync ring_reset (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(ring_reset_n)
  );

  // The core reset as the ring side sees it. It asserts at once with rst_n, so the ring refuses
  // writes and counter reads from the start of a core reset. It releases on the second ring_clk
  // edge after rst_n rises, at least one ring_clk period later, by when the core's synchronizer
  // has released on its second clk edge.
  reset_sync core_reset_ring (
    .clk        (ring_clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(ring_core_reset_n)
  );

  // Flow control
  logic move;
  logic output_valid;
  logic output_valid_next;
  logic skid_held_next;

  flow_control flow (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .out_tready       (out_tready),
    .output_valid_next(output_valid_next),
    .skid_held_next   (skid_held_next),
    .move             (move)
  );

  // Training control interface
  logic          active_half;
  logic          epoch_valid;
  logic [15:0]   epoch_number;
  logic          clearing;
  logic          record_hold_input;
  logic [255:0]  record_window;
  logic [5:0]    record_count;
  logic [7:0]    dict_trainer_req;
  logic [7:0]    dict_trainer_force;
  logic [7:0]    dict_trainer_we;
  logic [63:0]   dict_trainer_addr;
  logic [1023:0] dict_trainer_wdata;
  logic [3:0]    bucket_trainer_req;
  logic [3:0]    bucket_trainer_force;
  logic [3:0]    bucket_trainer_we;
  logic [31:0]   bucket_trainer_addr;
  logic [255:0]  bucket_trainer_wdata;
  logic [7:0]    dict_trainer_grant;
  logic [3:0]    bucket_trainer_grant;
  logic [1023:0] dict_rd_data;
  logic [255:0]  bucket_rd_data;
  logic [1:0]    half_busy;
  logic          page_boundary;
  logic [2:0]    stat_dropped;
  logic          stat_beat;
  logic          stat_page;
  logic [2:0]    stat_tokens;
  logic [5:0]    stat_matched;
  logic [5:0]    stat_literals;
  logic [5:0]    record_take;

  // Cycle 0, west input register
  logic         input_valid;
  logic         input_first;
  logic         input_last;
  logic [255:0] input_data;

  input_stage west (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .move             (move),
    .clearing         (clearing),
    .record_hold_input(record_hold_input),
    .in_tdata         (in_tdata),
    .in_tvalid        (in_tvalid),
    .in_tlast         (in_tlast),
    .in_tready        (in_tready),
    .beat_valid       (input_valid),
    .beat_first       (input_first),
    .beat_last        (input_last),
    .beat_data        (input_data),
    .page_boundary    (page_boundary)
  );

  // Beat qualifiers and data along the pipeline
  logic [2:0]   hash_tag;
  logic [2:0]   bucket_tag;
  logic [2:0]   lookup_tag;
  logic [1:0]   compare_tag;
  logic [1:0]   pack_tag;
  logic [255:0] hash_data;
  logic [255:0] compare_data;
  logic [255:0] resolve_data;

  delay_line #(.WIDTH(3), .DEPTH(1), .RESET(1'b1)) tag_to_hash (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      ({input_valid, input_first, input_last}),
    .q      (hash_tag)
  );

  delay_line #(.WIDTH(3), .DEPTH(1), .RESET(1'b1)) tag_to_bucket (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (hash_tag),
    .q      (bucket_tag)
  );

  delay_line #(.WIDTH(3), .DEPTH(1), .RESET(1'b1)) tag_to_lookup (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (bucket_tag),
    .q      (lookup_tag)
  );

  delay_line #(.WIDTH(2), .DEPTH(3), .RESET(1'b1)) tag_to_compare (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      ({lookup_tag[2], lookup_tag[0]}),
    .q      (compare_tag)
  );

  delay_line #(.WIDTH(2), .DEPTH(4), .RESET(1'b1)) tag_to_pack (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (compare_tag),
    .q      (pack_tag)
  );

  delay_line #(.WIDTH(256), .DEPTH(1)) data_to_hash (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (input_data),
    .q      (hash_data)
  );

  delay_line #(.WIDTH(256), .DEPTH(5)) data_to_compare (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (hash_data),
    .q      (compare_data)
  );

  delay_line #(.WIDTH(256), .DEPTH(1)) data_to_resolve (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (compare_data),
    .q      (resolve_data)
  );

  // Trainer samples leave the hash stage
  logic sample_valid;

  assign sample_valid = move & hash_tag[2];

  // Cycle 1, window hashes
  logic [HASH_POSITIONS-1:0][15:0] window_hash;

  for (genvar j = 0; j < HASH_POSITIONS; j++) begin : position
    hasher window_hasher (
      .window(input_data[8*j*STEP+:64]),
      .hash  (window_hash[j])
    );
  end

  // Cycles 2 and 3, bucket lookup
  logic                               page_without_epoch;
  logic                               bucket_request;
  logic [HASH_POSITIONS-1:0]          window_read;
  logic [HASH_POSITIONS-1:0][1:0]     window_hit;
  logic [HASH_POSITIONS-1:0][1:0][9:0] window_line;

  // A beat of a page that is known to have no valid epoch reads no bucket, which leaves
  // the banks to the trainer. It is known when the page open at dictionary arbitration
  // has no epoch and no page ends in the two stages between.
  assign bucket_request = hash_tag[2]
                        & ~(page_without_epoch
                            & ~(bucket_tag[2] & bucket_tag[0])
                            & ~(lookup_tag[2] & lookup_tag[0]));

  bucket_lookup #(.HASH_POSITIONS(HASH_POSITIONS)) buckets (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .move              (move),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .window_hash       (window_hash),
    .beat_valid        (bucket_request),
    .trainer_request   (bucket_trainer_req),
    .trainer_force     (bucket_trainer_force),
    .trainer_write     (bucket_trainer_we),
    .trainer_address   (bucket_trainer_addr),
    .trainer_write_data(bucket_trainer_wdata),
    .trainer_grant     (bucket_trainer_grant),
    .read_data         (bucket_rd_data),
    .window_read       (window_read),
    .window_hit        (window_hit),
    .window_line       (window_line)
  );

  // Cycles 4 to 6, dictionary fetch
  logic [HASH_POSITIONS-1:0]        candidate_valid;
  logic [HASH_POSITIONS-1:0][9:0]   candidate_line;
  logic [HASH_POSITIONS-1:0][127:0] candidate_bytes;
  logic                             compare_epoch_valid;
  logic [15:0]                      compare_epoch_number;

  dictionary_fetch #(.HASH_POSITIONS(HASH_POSITIONS)) dictionary (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .move              (move),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .beat_valid        (lookup_tag[2]),
    .beat_first        (lookup_tag[1]),
    .beat_last         (lookup_tag[0]),
    .window_read       (window_read),
    .window_hit        (window_hit),
    .window_line       (window_line),
    .active_half       (active_half),
    .epoch_valid       (epoch_valid),
    .epoch_number      (epoch_number),
    .trainer_request   (dict_trainer_req),
    .trainer_force     (dict_trainer_force),
    .trainer_write     (dict_trainer_we),
    .trainer_address   (dict_trainer_addr),
    .trainer_write_data(dict_trainer_wdata),
    .trainer_grant     (dict_trainer_grant),
    .read_data         (dict_rd_data),
    .half_busy         (half_busy),
    .page_without_epoch(page_without_epoch),
    .dropped           (stat_dropped),
    .candidate_valid   (candidate_valid),
    .candidate_line    (candidate_line),
    .candidate_bytes   (candidate_bytes),
    .beat_epoch_valid  (compare_epoch_valid),
    .beat_epoch_number (compare_epoch_number)
  );

  // Page epoch on to the packer
  logic [16:0] pack_epoch;

  delay_line #(.WIDTH(17), .DEPTH(4)) epoch_to_pack (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      ({compare_epoch_valid, compare_epoch_number}),
    .q      (pack_epoch)
  );

  // Cycle 7, compare
  logic [HASH_POSITIONS-1:0][15:0] window_run;
  logic [HASH_POSITIONS-1:0][4:0]  window_length;
  logic [HASH_POSITIONS-1:0][9:0]  match_line;
  logic [7:0]                      continuation_run;
  logic [4:0]                      continuation_length;
  logic [9:0]                      continuation_line;

  comparator #(.HASH_POSITIONS(HASH_POSITIONS)) compare (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .move               (move),
    .beat_valid         (compare_tag[1]),
    .beat_last          (compare_tag[0]),
    .beat_data          (compare_data),
    .candidate_valid    (candidate_valid),
    .candidate_line     (candidate_line),
    .candidate_bytes    (candidate_bytes),
    .window_run         (window_run),
    .window_length      (window_length),
    .window_line        (match_line),
    .continuation_run   (continuation_run),
    .continuation_length(continuation_length),
    .continuation_line  (continuation_line)
  );

  // Cycle 8, resolve
  logic [255:0] byte_value;
  logic [31:0]  byte_keep;
  logic [31:0]  byte_token;
  logic [2:0]   token_count;
  logic [2:0]   pack_tokens;

  match_resolver #(.HASH_POSITIONS(HASH_POSITIONS)) resolve (
    .clk                (clk),
    .move               (move),
    .beat_data          (resolve_data),
    .window_run         (window_run),
    .window_length      (window_length),
    .window_line        (match_line),
    .continuation_run   (continuation_run),
    .continuation_length(continuation_length),
    .continuation_line  (continuation_line),
    .byte_value         (byte_value),
    .byte_keep          (byte_keep),
    .byte_token         (byte_token),
    .token_count        (token_count)
  );

  delay_line #(.WIDTH(3), .DEPTH(2)) tokens_to_pack (
    .clk    (clk),
    .reset_n(core_reset_n),
    .move   (move),
    .d      (token_count),
    .q      (pack_tokens)
  );

  // Cycles 9 and 10, compaction
  logic [255:0] lane_value;
  logic [31:0]  lane_token;
  logic [31:0]  lane_valid;
  logic [5:0]   page_bytes;
  logic [5:0]   free_bytes;

  literal_compactor compact (
    .clk       (clk),
    .move      (move),
    .byte_value(byte_value),
    .byte_keep (byte_keep),
    .byte_token(byte_token),
    .lane_value(lane_value),
    .lane_token(lane_token),
    .lane_valid(lane_valid),
    .page_bytes(page_bytes),
    .free_bytes(free_bytes)
  );

  // Cycle 11, pack into the east output register
  logic         push;
  logic [255:0] push_tdata;
  logic [31:0]  push_tkeep;
  logic [55:0]  push_tuser;
  logic         push_tlast;

  token_packer pack (
    .move         (move),
    .beat_valid   (pack_tag[1]),
    .beat_last    (pack_tag[0]),
    .epoch_valid  (pack_epoch[16]),
    .epoch_number (pack_epoch[15:0]),
    .token_count  (pack_tokens),
    .lane_value   (lane_value),
    .lane_token   (lane_token),
    .lane_valid   (lane_valid),
    .page_bytes   (page_bytes),
    .free_bytes   (free_bytes),
    .record_window(record_window),
    .record_count (record_count),
    .push         (push),
    .push_tdata   (push_tdata),
    .push_tkeep   (push_tkeep),
    .push_tuser   (push_tuser),
    .push_tlast   (push_tlast),
    .record_take  (record_take),
    .stat_beat    (stat_beat),
    .stat_page    (stat_page),
    .stat_tokens  (stat_tokens),
    .stat_matched (stat_matched),
    .stat_literals(stat_literals)
  );

  // East output register and skid buffer
  logic [344:0] output_beat;

  skid_buffer #(.WIDTH(345)) east (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .push      (push),
    .push_data ({push_tlast, push_tuser, push_tkeep, push_tdata}),
    .pop       (out_tvalid & out_tready),
    .out_valid (output_valid),
    .out_data  (output_beat),
    .valid_next(output_valid_next),
    .held_next (skid_held_next)
  );

  // The synchronized reset drops out_tvalid at once
  assign out_tvalid = output_valid & core_reset_n;
  assign {out_tlast, out_tuser, out_tkeep, out_tdata} = output_beat;

  // Trainer, epochs, record and register ring
  training_control control (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .ring_clk            (ring_clk),
    .ring_reset_n        (ring_reset_n),
    .ring_core_reset_n   (ring_core_reset_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .ring_in_valid       (ring_in_valid),
    .ring_in_frame       (ring_in_frame),
    .ring_out_valid      (ring_out_valid),
    .ring_out_frame      (ring_out_frame),
    .move                (move),
    .sample_valid        (sample_valid),
    .sample_data         (hash_data),
    .half_busy           (half_busy),
    .stat_beat           (stat_beat),
    .stat_page           (stat_page),
    .stat_tokens         (stat_tokens),
    .stat_matched        (stat_matched),
    .stat_literals       (stat_literals),
    .stat_dropped        (stat_dropped),
    .record_take         (record_take),
    .page_boundary       (page_boundary),
    .dict_trainer_grant  (dict_trainer_grant),
    .bucket_trainer_grant(bucket_trainer_grant),
    .dict_rd_data        (dict_rd_data),
    .bucket_rd_data      (bucket_rd_data),
    .active_half         (active_half),
    .epoch_valid         (epoch_valid),
    .epoch_number        (epoch_number),
    .clearing            (clearing),
    .record_hold_input   (record_hold_input),
    .record_window       (record_window),
    .record_count        (record_count),
    .dict_trainer_req    (dict_trainer_req),
    .dict_trainer_force  (dict_trainer_force),
    .dict_trainer_we     (dict_trainer_we),
    .dict_trainer_addr   (dict_trainer_addr),
    .dict_trainer_wdata  (dict_trainer_wdata),
    .bucket_trainer_req  (bucket_trainer_req),
    .bucket_trainer_force(bucket_trainer_force),
    .bucket_trainer_we   (bucket_trainer_we),
    .bucket_trainer_addr (bucket_trainer_addr),
    .bucket_trainer_wdata(bucket_trainer_wdata)
  );

endmodule
