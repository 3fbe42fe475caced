// Training and control unit: trainer, epochs, record, counters and the register ring
module training_control (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          ring_clk,
  input  logic          ring_reset_n,
  input  logic          ring_core_reset_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_frame,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_frame,
  input  logic          move,
  input  logic          sample_valid,
  input  logic [255:0]  sample_data,
  input  logic [1:0]    half_busy,
  input  logic          stat_beat,
  input  logic          stat_page,
  input  logic [2:0]    stat_tokens,
  input  logic [5:0]    stat_matched,
  input  logic [5:0]    stat_literals,
  input  logic [2:0]    stat_dropped,
  input  logic [5:0]    record_take,
  input  logic          page_boundary,
  input  logic [7:0]    dict_trainer_grant,
  input  logic [3:0]    bucket_trainer_grant,
  input  logic [1023:0] dict_rd_data,
  input  logic [255:0]  bucket_rd_data,
  output logic          active_half,
  output logic          epoch_valid,
  output logic [15:0]   epoch_number,
  output logic          clearing,
  output logic          record_hold_input,
  output logic [255:0]  record_window,
  output logic [5:0]    record_count,
  output logic [7:0]    dict_trainer_req,
  output logic [7:0]    dict_trainer_force,
  output logic [7:0]    dict_trainer_we,
  output logic [63:0]   dict_trainer_addr,
  output logic [1023:0] dict_trainer_wdata,
  output logic [3:0]    bucket_trainer_req,
  output logic [3:0]    bucket_trainer_force,
  output logic [3:0]    bucket_trainer_we,
  output logic [31:0]   bucket_trainer_addr,
  output logic [255:0]  bucket_trainer_wdata
);

  // Register ring and crossing
  logic         crossing_busy;
  logic         core_in_reset;
  logic [364:0] ring_snapshot;
  logic         snapshot_held;
  logic         launch;
  logic [2:0]   launch_address;
  logic [15:0]  launch_data;
  logic [364:0] core_state;
  logic [7:0]   threshold;
  logic [3:0]   sample_shift;
  logic [15:0]  epoch_limit;
  logic         record_hold;
  logic         base_write;
  logic [15:0]  base_value;
  logic         swap_command;

  ring_node node (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_frame (ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .crossing_busy (crossing_busy),
    .core_in_reset (core_in_reset),
    .snapshot      (ring_snapshot),
    .snapshot_held (snapshot_held),
    .launch        (launch),
    .launch_address(launch_address),
    .launch_data   (launch_data)
  );

  config_crossing crossing (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_core_reset_n(ring_core_reset_n),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .launch           (launch),
    .launch_address   (launch_address),
    .launch_data      (launch_data),
    .busy             (crossing_busy),
    .core_in_reset    (core_in_reset),
    .ring_snapshot    (ring_snapshot),
    .snapshot_held    (snapshot_held),
    .core_state       (core_state),
    .threshold        (threshold),
    .sample_shift     (sample_shift),
    .epoch_limit      (epoch_limit),
    .record_hold      (record_hold),
    .base_write       (base_write),
    .base_value       (base_value),
    .swap_command     (swap_command)
  );

  // Epochs
  logic        clear_all_start;
  logic        filling;
  logic        record_start;
  logic        idle_clear_start;
  logic [15:0] next_epoch;
  logic        base_loaded;
  logic [15:0] record_epoch;
  logic        swap;
  logic        swap_refused;
  logic [10:0] wp;
  logic        clear_busy;
  logic        promotion_idle;
  logic        record_done;

  epoch_control epochs (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .swap_command     (swap_command),
    .base_write       (base_write),
    .base_value       (base_value),
    .epoch_limit      (epoch_limit),
    .record_hold      (record_hold),
    .page_boundary    (page_boundary),
    .half_busy        (half_busy),
    .wp               (wp),
    .clear_busy       (clear_busy),
    .promotion_idle   (promotion_idle),
    .record_done      (record_done),
    .clear_all_start  (clear_all_start),
    .clearing         (clearing),
    .filling          (filling),
    .record_start     (record_start),
    .idle_clear_start (idle_clear_start),
    .active_half      (active_half),
    .epoch_valid      (epoch_valid),
    .epoch_number     (epoch_number),
    .next_epoch       (next_epoch),
    .base_loaded      (base_loaded),
    .record_epoch     (record_epoch),
    .swap             (swap),
    .swap_refused     (swap_refused),
    .record_hold_input(record_hold_input)
  );

  // Trainer and record
  logic [7:0] record_load;
  logic [7:0] record_address;
  logic [7:0] dict_granted;
  logic       promotion;
  logic       sample_dropped;

  trainer trainer (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .move             (move),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .threshold        (threshold),
    .sample_shift     (sample_shift),
    .active_half      (active_half),
    .filling          (filling),
    .clear_all_start  (clear_all_start),
    .idle_clear_start (idle_clear_start),
    .record_load      (record_load),
    .record_address   (record_address),
    .dict_grant       (dict_trainer_grant),
    .bucket_grant     (bucket_trainer_grant),
    .bucket_rd_data   (bucket_rd_data),
    .dict_request     (dict_trainer_req),
    .dict_force       (dict_trainer_force),
    .dict_write       (dict_trainer_we),
    .dict_address     (dict_trainer_addr),
    .dict_write_data  (dict_trainer_wdata),
    .bucket_request   (bucket_trainer_req),
    .bucket_force     (bucket_trainer_force),
    .bucket_write     (bucket_trainer_we),
    .bucket_address   (bucket_trainer_addr),
    .bucket_write_data(bucket_trainer_wdata),
    .dict_granted     (dict_granted),
    .wp               (wp),
    .clear_busy       (clear_busy),
    .promotion_idle   (promotion_idle),
    .promotion        (promotion),
    .sample_dropped   (sample_dropped)
  );

  record_buffer record (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .start        (record_start),
    .epoch        (record_epoch),
    .lines        (wp),
    .half         (~active_half),
    .port_granted (dict_granted),
    .dict_rd_data (dict_rd_data),
    .record_take  (record_take),
    .read_load    (record_load),
    .read_address (record_address),
    .record_window(record_window),
    .record_count (record_count),
    .done         (record_done)
  );

  // Counters and the state that a snapshot copies
  logic [319:0] counts;

  counters counters (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .stat_page     (stat_page),
    .stat_beat     (stat_beat),
    .stat_tokens   (stat_tokens),
    .stat_matched  (stat_matched),
    .stat_literals (stat_literals),
    .stat_dropped  (stat_dropped),
    .sample_dropped(sample_dropped),
    .promotion     (promotion),
    .swap_refused  (swap_refused),
    .swap          (swap),
    .counts        (counts)
  );

  assign core_state = {next_epoch, wp, base_loaded, epoch_valid, epoch_number, counts};

endmodule
